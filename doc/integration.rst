Castlegar-DFE chip integration
==============================

``castlegar_dfe`` is delivered as one flat hard macro in the shape of an L.
Its notch, at the northwest corner, is left to the channel's AFE and ADC, so
the samples come in and the timing error goes out on the two edges of the
notch. The block routes on Metal1 to TopMetal1 and leaves TopMetal2 to the
chip, whose supply straps cross it there. This page gives what the chip needs
to place, supply and time the block.

.. image:: castlegar_dfe_layout.png
   :alt: The routed block, with the notch at the top left and the four SRAMs on the south edge

Outline
-------

The die is a W x H rectangle less a notch of W/3 x 2H/5 at its northwest
corner. W and H follow from the synthesized area, so they move a little
with the RTL. The figures of the present build are:

====================  =====================================
die (W x H)           1707.84 x 1436.4 um
notch                 x 0 .. 569.28, y 861.84 .. 1436.4 um
core inset            10.08 um in x, 11.34 um in y, from every edge
SRAMs                 four RM_IHPSG13_1P_512x16_c2_bm_bist on the south edge
====================  =====================================

The LEF has SIZE W BY H, an OVERLAP polygon of the L, and obstructions on
Metal1 to TopMetal1 over the L alone. Nothing of the block lies in the
notch, on any layer.

Pins
----

Signal pins are 1 um deep and stand on the die edge. Pins on east-facing
edges are on Metal3, pins on south-facing edges on Metal2.

================  ===========================================================
edge              pins
================  ===========================================================
notch east edge   ``in_sample``, ``in_valid``, ``core_clk``, ``core_rst_n``
notch south edge  ``te_data``, ``te_valid``
die east edge     ``vid_data``, ``vid_valid``, around the L's centroid
die south edge    ``hclk``, ``hresetn``, AHB-Lite, ``scan_*``, between the
                  SRAM pairs
================  ===========================================================

The AFE side sees the pins in this order, at a pitch of about 4.8 um:

====================  =========================  ===============================
edge                  first pin                  order
====================  =========================  ===============================
notch east, going     ``in_sample[9]`` at        ``in_sample[9]`` ..
north                 y = 921.06 um              ``in_sample[0]``, ``in_valid``,
                                                 ``core_clk``, ``core_rst_n``
notch south, going    ``te_data[0]`` at          ``te_data[0]`` ..
west                  x = 511.2 um               ``te_data[11]``, ``te_valid``
====================  =========================  ===============================

On the south edge the AHB-Lite write and read data are interleaved bit by
bit (``hwdata[0]``, ``hrdata[0]``, ``hwdata[1]`` ..), so that a bus from
the fabric reaches them without crossing itself.

Supply
------

VDD and VSS are the block's TopMetal1 straps, 5 um wide and running north to
south over the whole L. Each net has a strap every 75.6 um, and the two nets
alternate 37.8 um apart (VSS at x = 30.08 + 75.6k, VDD at x = 67.88 + 75.6k).
Straps west of the notch stop below it.

We assume that the chip's TopMetal2 straps cross the block from west to east
as a VDD and VSS pair every 150 um, with VDD at y = 75 + 150k um and VSS
10 um above it, and that each crossing of a strap of the same net is joined
by TopVia2. The block's IR drop was signed off with the supply fed at exactly
these crossings, so a chip grid with a wider pitch, or one that joins fewer
crossings, needs the drop checked again.

Clocks and timing views
-----------------------

``core_clk`` enters on the notch's east edge and runs on a trunk to a root
buffer near the L's centroid, from which the tree is balanced. ``hclk``
enters on the south edge. The chip balances its own clocks against the
block's insertion delay, which is the mean arrival at the registers:

===========  ==========  =========  ==========
clock        slow        typical    fast
===========  ==========  =========  ==========
core_clk     1.42 ns     0.88 ns    0.58 ns
hclk         0.79 ns     0.49 ns    0.31 ns
===========  ==========  =========  ==========

The skew at the registers is at most 0.15 ns (core_clk, slow corner,
sign-off run 2), and the SRAM clock pins are reached about 0.2 ns before the
registers' mean. The port budgets count from this mean arrival.

``make views`` writes the hand-off views to ``build/flow/views/``:

===============================  ==============================================
file                             contents
===============================  ==============================================
``castlegar_dfe.gds``            layout, with the kit's cells and SRAMs merged
``castlegar_dfe.lef``            L-shaped abstract with antenna figures on pins
``castlegar_dfe_slow.lib``       timing model at 1.08 V, 125 C
``castlegar_dfe_fast.lib``       timing model at 1.32 V, -40 C
``castlegar_dfe.v``              routed netlist
``castlegar_dfe_slow.spef``      parasitics, capacitance at 1.12 of nominal
``castlegar_dfe_fast.spef``      parasitics, capacitance at 0.88 of nominal
``castlegar_dfe.sdc``            functional constraints as the models were timed
===============================  ==============================================

Each timing model was written in a session with its corner alone, and from
constraints without a driving cell on the inputs, so that the chip's own
drivers time the ports. The models are of the functional mode: the chip must
hold ``scan_mode`` and ``scan_en`` low in operation.
