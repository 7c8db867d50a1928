Castlegar-DFE chip integration
==============================

``castlegar_dfe`` is delivered as one flat hard macro in the shape of an L.
The chip places it four times, each copy around its channel's AFE and ADC,
which sit in the notch at the northwest corner. The samples come in and the
timing error goes out on the two edges of the notch. The block routes on
Metal1 to TopMetal1 and leaves TopMetal2 to the chip, whose supply straps
cross it there. This page gives what the chip needs to place, supply, clock,
reset, test and time the block.

.. image:: castlegar_dfe_layout.png
   :alt: The routed block, with the notch at the top left and the four SRAMs on the south edge

Outline
-------

The die is a W x H rectangle less a notch of W/3 x 2H/5 at its northwest
corner. The outline was frozen with the RTL:

====================  =====================================
die (W x H)           1592.64 x 1341.9 um
notch                 x 0 .. 530.88, y 805.14 .. 1341.9 um
core inset            10.08 um in x, 11.34 um in y, from every edge
L core                1,789,492 um2
SRAMs                 four RM_IHPSG13_1P_512x16_c2_bm_bist on the south edge
====================  =====================================

The LEF has SIZE W BY H, an OVERLAP polygon of the L, and obstructions on
Metal1 to TopMetal1 over the L alone, with 0.5 um kept free around each
signal pin and 1.64 um around each supply strap. Nothing of the block lies in
the notch or on TopMetal2. Every input pin carries the gate area that its net
reaches and every output pin the diffusion area of its driver, and
``make views`` checks both against the routed layout before it writes the
LEF. ``htrans[0]`` reaches no gate, so it has no gate area.

Pins
----

Signal pins are 1 um deep and stand on the die edge. Pins on east-facing
edges are on Metal3, pins on south-facing edges on Metal2.

================  ===========================================================
edge              pins
================  ===========================================================
notch east edge   ``in_sample``, ``in_valid``, ``core_clk``, ``core_rst_n``
notch south edge  ``te_data``, ``te_valid``
die east edge     ``vid_data``, ``vid_valid``, at the height of the L's centroid
die south edge    ``hclk``, ``hresetn``, AHB-Lite, ``scan_*``, between the
                  SRAM pairs
================  ===========================================================

The AFE side sees the pins below, in order from the notch's inner corner at
(530.88, 805.14) um. The coordinates are pin centres, and the pitch is about
4.8 um, since every pin sits on a routing track. The tables are generated
from the pin plan by ``make pin-table``.

.. include:: afe_pins.rst

On the south edge the AHB-Lite write and read data are interleaved bit by
bit (``hwdata[0]``, ``hrdata[0]``, ``hwdata[1]`` ..), so that a bus from
the fabric reaches them without crossing itself.

Supply
------

VDD and VSS are the block's TopMetal1 straps, 5 um wide and running north to
south over the L. Each net has a strap every 75.6 um, and the two nets
alternate 37.8 um apart:

=====  ==============================  ======
net    strap centres                   straps
=====  ==============================  ======
VSS    x = 30.08 + 75.6k um, k 0..20   21
VDD    x = 67.88 + 75.6k um, k 0..20   21
=====  ==============================  ======

The seven straps of each net west of the notch stop at y = 803.5 um, below
it. The others run from the south edge of the core to its north edge.

We assume that the chip's TopMetal2 straps cross the block from west to east
as a VDD and VSS pair every 150 um, with VDD at y = 75 + 150k um and VSS
10 um above it, and that each crossing of a strap of the same net is joined
by TopVia2. The block's IR drop was signed off with the supply fed at exactly
these crossings, against 2% per rail. The worst rail dropped 0.034%
(0.40 mV, sign-off run 6).

The 2% is the whole drop allowed from the chip's supply to the cells. A chip
grid with another pitch or other positions, or one that joins fewer
crossings, needs the block's drop checked again with the real feed points,
against the share of the 2% that the chip's own grid leaves to the block.

Clocks
------

``core_clk`` enters on the notch's east edge between ``in_valid`` and
``core_rst_n``, next to the samples, so the chip can bring it from the AFE
side alongside them. A trunk with one repeater takes it to a root buffer
near the L's centroid, from which the tree is balanced. ``hclk`` enters on
the south edge with the AHB-Lite pins.

The chip balances its own clocks against the block's insertion delay, which
is the mean arrival at the registers:

===========  ==========  =========  ==========
clock        slow        typical    fast
===========  ==========  =========  ==========
core_clk     1.38 ns     0.86 ns    0.56 ns
hclk         0.89 ns     0.55 ns    0.36 ns
===========  ==========  =========  ==========

The skew at the registers is at most 0.16 ns (core_clk, slow corner, by
``make check-clocks``; sign-off reads 0.14 ns), and the SRAM clock pins are
reached 0.31 to 0.33 ns before the registers' mean at the slow corner. The
clock reaches the registers on port paths with a spread of 37 ps. The port
budgets count from the mean arrival. These figures come from the layout of
sign-off run 6.

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain, so the chip may release them at any time and
in either order. While ``hresetn`` is low the master must drive IDLE, as
AMBA requires, and the slave answers OKAY with ``hreadyout`` high.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - reset alone
     - effect
     - first access after the release
   * - ``core_rst_n``
     - The datapath, coefficients, SRAM pointers, lock state and period
       number reset. ``CORE_READY`` goes low and ``NEEDED`` high. Once the
       core has seen every request low, ``CORE_READY`` rises and the fabric
       sends its current set by itself. The engine ignores ``in_valid`` until
       that set has landed, which clears ``NEEDED``.
     - A coefficient access in the first hclk cycle ends with ERROR after
       3 wait states, because the core is not yet ready. A preload that is
       waiting for a boundary when the reset asserts also ends with ERROR
       (after 34 core cycles in the testbench).
   * - ``hresetn``
     - The AHB slave and the handshakes reset. The configuration registers
       keep their contents through the reset and are then loaded with their
       defaults. The core keeps running on its own configuration and
       coefficients, and ``DIFFERS`` stays high until the next commit.
     - An access in the first hclk cycle is answered after 10 wait states,
       while the registers are loaded with their defaults.

The wait states are those that the testbench prints for an access presented
in the first hclk cycle after each release. Software should wait for
``CORE_READY`` before a coefficient access, and for ``NEEDED`` to fall
before it expects video.

Test
----

The flip-flops are scan flip-flops stitched into nine chains, each on one
clock, so no chain needs a lockup latch:

=====  ==========  =========  ================================
chain  clock       registers  ports
=====  ==========  =========  ================================
0      core_clk    692        ``scan_in[0]``, ``scan_out[0]``
1      core_clk    693        ``scan_in[1]``, ``scan_out[1]``
2      core_clk    692        ``scan_in[2]``, ``scan_out[2]``
3      core_clk    693        ``scan_in[3]``, ``scan_out[3]``
4      core_clk    693        ``scan_in[4]``, ``scan_out[4]``
5      core_clk    692        ``scan_in[5]``, ``scan_out[5]``
6      core_clk    693        ``scan_in[6]``, ``scan_out[6]``
7      core_clk    693        ``scan_in[7]``, ``scan_out[7]``
8      hclk        578        ``scan_in[8]``, ``scan_out[8]``
=====  ==========  =========  ================================

The chains shift at 25 MHz, with ``core_clk`` and ``hclk`` pulsed together
and 10 ns of each 40 ns period left to the tester on every port.
``make check-scan`` shifts a pattern through every chain of the routed
netlist. The test pins must hold these levels:

===========  =============  ===========  ===========================
state        ``scan_mode``  ``scan_en``  ``core_rst_n``, ``hresetn``
===========  =============  ===========  ===========================
operation    0              0            as the chip needs
shift        1              1            1
capture      1              0            1
===========  =============  ===========  ===========================

With ``scan_mode`` high the resets come straight from their ports, so a low
reset during shift clears the chains. The clock gates are open while
``scan_en`` is high.

Scan does not test the four SRAM arrays. Their BIST ports are tied off in
the block, so the arrays can only be exercised through the echo windows in
operation. A scan test treats the SRAMs as black boxes, so their outputs are
unknown in capture and the path from each SRAM's outputs to the registers at
its pins is not tested. The logic that only drives the SRAMs' address, data
and enable pins is not observed either.

Timing views
------------

``make views`` writes the hand-off views to ``build/flow/views/`` from the
routed layout. The views of release 1.0 were built by the release run, a
``make signoff`` on a clean checkout of commit 531a181 (run record
*Release 1.0*).

.. |views-run| replace:: release run
.. |views-commit| replace:: 531a181

===============================  ================================================  ============  ===============
file                             contents                                          run           commit
===============================  ================================================  ============  ===============
``castlegar_dfe.gds``            layout, with the kit's cells and SRAMs merged     |views-run|   |views-commit|
``castlegar_dfe.lef``            L-shaped abstract with antenna figures on pins    |views-run|   |views-commit|
``castlegar_dfe_slow.lib``       functional timing model at 1.08 V, 125 C          |views-run|   |views-commit|
``castlegar_dfe_fast.lib``       functional timing model at 1.32 V, -40 C          |views-run|   |views-commit|
``castlegar_dfe.v``              routed netlist                                    |views-run|   |views-commit|
``castlegar_dfe_slow.spef``      parasitics, capacitance at 1.12 of nominal        |views-run|   |views-commit|
``castlegar_dfe_fast.spef``      parasitics, capacitance at 0.88 of nominal        |views-run|   |views-commit|
``castlegar_dfe_func.sdc``       functional constraints as the models were timed   |views-run|   |views-commit|
``castlegar_dfe_shift.sdc``      scan shift constraints as the block was timed     |views-run|   |views-commit|
``afe_pins.rst``                 AFE-side pin order, equal to the tables above     |views-run|   |views-commit|
===============================  ================================================  ============  ===============

The timing models are of the functional mode, with ``scan_mode`` and
``scan_en`` held low, ``core_clk`` at 8.333 ns and ``hclk`` at 20 ns. Each
was written in a session with its corner alone, because with several corners
loaded the fast model would get the slow corner's clock-to-output. They were
written from constraints without a driving cell on the inputs, so the chip's
own drivers time the ports. The models carry the insertion delay of each
clock as its clock tree path.

The two SDC files give each mode's constraints as the block was timed. Their
port delays count from a register near the mean clock arrival at the slow
corner, which only the netlist and the SPEF contain, so the chip reads them
for its budgets and times against the models. The block was closed with
these budgets for the outside of each port, counted from the mean clock
arrival. The minimum delay of every port is 0 ns.

==================================  ========  ===============  ==========
ports                               clock     functional (ns)  shift (ns)
==================================  ========  ===============  ==========
``in_sample``, ``in_valid``         core_clk  3.3              10
``te_data``, ``te_valid``           core_clk  3.3              10
``vid_data``, ``vid_valid``         core_clk  4.2              10
AHB-Lite inputs and outputs         hclk      9.0              10
``scan_in``, ``scan_out`` 0 to 7    core_clk  2.0              10
``scan_in[8]``, ``scan_out[8]``     hclk      5.0              10
==================================  ========  ===============  ==========

The chip must still time the following:

- Its own paths to and from the block's pins, with the models at both
  corners, and its clock trees against the models' insertion delay.
- Scan shift, which has no model. The chip's paths to the block's pins in
  shift must fit in the tester's 10 ns at 25 MHz.

The models take ``scan_mode`` and ``scan_en`` as constant, so the chip must
hold both low in operation.

The kit gives the SRAM a fast view at 1.32 V and -55 C only, and it stands
in for -40 C wherever the block was timed at the fast corner. The fast
Liberty was written with that view loaded, although no port arc passes
through an SRAM. The block's fast-corner hold at the SRAM pins (0.34 ns
needed at the address and data inputs) rests on it.

Metal density
-------------

The block is delivered without fill. ``make density`` measures every layer
that the kit's density rules bound on the block's GDS, over the L, with the
rules' 800 um windows at 400 um steps taken on their part inside the L. On
the GDS of sign-off run 6:

=========  ===========  ====================  ========================
layer      global       windows               kit's minimum
=========  ===========  ====================  ========================
Activ      34.0%        33.5 .. 36.1%         35% global, 25% window
GatPoly    22.3%                              15% global
Metal1     27.3%        25.9 .. 28.1%         35% global, 25% window
Metal2     10.6%        7.2 .. 12.0%          35% global, 25% window
Metal3     14.2%        10.9 .. 15.8%         35% global, 25% window
Metal4     11.7%        7.0 .. 13.8%          35% global, 25% window
Metal5     9.3%         7.3 .. 11.2%          35% global, 25% window
TopMetal1  13.0%                              25% global
TopMetal2  0%                                 the chip's layer
=========  ===========  ====================  ========================

No layer is above its maximum, and no plate is wide enough to need slits.
Activ, Metal1 to Metal5 and TopMetal1 are under their minimums, so the
chip's fill must add shapes over the block, on the merged GDS, until every
window that covers the block meets the kit's density rules. Metal2 to Metal5
need 10 to 18 points in every window.

We did not fill in the flow, for three reasons. The kit's fill script fills
only inside a seal ring, which is the chip's. Sign-off extracts the block
from its database, so fill in the GDS alone would not be timed. And a trial
on the GDS of the previous outline, with either the kit's fill script or the
router's density fill, left Metal2 to Metal5 at 20 to 26% globally and their
lowest windows at 13 to 20%, so fill in the block would not close the rules
by itself. The chip's
fill will add coupling to the block's wires that the block's timing did not
see. The block's setup margin is 0.38 ns at the slow corner (sign-off run 6),
and this effect has not been measured.

``make antenna-strict`` runs a stricter copy of the kit's antenna deck, made
at run time, in which a net counts as protected by a diode only on the layers
below the one that joins it. On the GDS of sign-off run 6 it found no marker
on any of its 31 rules.
