Castlegar-DFE chip integration
==============================

``castlegar_dfe`` is delivered as one flat hard macro in the shape of an L.
The chip places it four times, each copy around its channel's AFE and ADC,
which sit in the notch at the northwest corner. The samples come in and the
timing error goes out on the two edges of the notch. The block routes on
Metal1 to TopMetal1 and leaves TopMetal2 to the chip, whose supply straps
cross it there. This page gives what the chip needs to place, supply, clock,
reset, test and time the block.

From release 4.0 on there is a second macro, the long-reach derivative
``castlegar_dfe_lr``, for channels whose echoes come later than the base's
512 output samples. It takes the base's AFE in the same notch, with the same
pins in the same order, and only its height and echo depth differ. Section
*The long-reach derivative* gives its own figures, and everything else on
this page holds for both macros.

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

VDD and VSS are the block's TopMetal1 straps, 10.5 um wide and running north
to south over the L. Each net has a strap every 75.6 um, and the two nets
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
these crossings, against 2% per rail. The worst rail drops 0.069% (0.82 mV)
on the workload at 120 MHz and 0.086% (1.03 mV) at 150 MHz.

The rows carry decap cells in every site that logic, spare cells and the
ECO's buffers leave free, 46,129 sg13g2_decap_8 and 9,578 sg13g2_decap_4.
From the kit's models at 1.2 V and 25 C they hold 35.5 fF and 17.9 fF each,
so the block adds 1.81 nF between VDD and VSS (``make decap``). The SRAMs'
own capacitance comes on top.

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

``core_clk`` runs at 120 MHz or, from release 3.0 on, at 150 MHz, as the
chip chooses for each channel. ``hclk`` stays at 50 MHz in both grades.

The chip balances its own clocks against the block's insertion delay, which
is the mean arrival at the registers. Releases 2.0, 3.0, 4.1 and 4.2 keep
release 1.2's within 50 ps for ``core_clk`` and 100 ps for ``hclk`` at
every corner, so a chip that was balanced for release 1.2 takes any of them
as it is:

===========  =======  ==========  ==========  ==========
clock        release  slow        typical     fast
===========  =======  ==========  ==========  ==========
core_clk     1.2      1.42 ns     0.88 ns     0.58 ns
core_clk     2.0      1.45 ns     0.90 ns     0.58 ns
core_clk     3.0      1.45 ns     0.89 ns     0.58 ns
core_clk     4.1      1.44 ns     0.89 ns     0.58 ns
core_clk     4.2      1.44 ns     0.89 ns     0.57 ns
hclk         1.2      0.73 ns     0.46 ns     0.31 ns
hclk         2.0      0.75 ns     0.47 ns     0.32 ns
hclk         3.0      0.76 ns     0.48 ns     0.32 ns
hclk         4.1      0.77 ns     0.49 ns     0.32 ns
hclk         4.2      0.75 ns     0.48 ns     0.32 ns
===========  =======  ==========  ==========  ==========

``make check-clocks`` holds these targets, and the timing models carry the
same insertion delay as their clock tree paths. In release 4.2 the skew at
the registers is at most 0.32 ns (hclk, slow corner, by
``make check-clocks``; core_clk 0.25 ns), and the SRAM clock pins are
reached 0.06 to 0.10 ns before the registers' mean at the slow corner. The
clock reaches the registers on port paths with a spread of 190 ps
(sign-off's port-register skew). The port budgets
count from the mean arrival. The clock trees include the spare flops.

The tree of release 2.0 is planned for power. Its leaf buffers are small,
a cluster still holds at most eight sinks, and the clock gates sit at their
register groups. The ``hclk`` tree is built of inverters by the flow's own
script, and its root at the pin is an sg13g2_inv_16, so the ``hclk`` pin
now loads the chip's driver with 44.5 fF against release 1.2's 19.6 fF
(``core_clk``: 61.7 fF against 57.3 fF). The held root and trunk cells were
sized so that the insertion delay stays at release 1.2's. Section Releases
compares its cells and power with release 1.2's.

In release 3.0 the branches behind the ``core_clk`` gates are built the same
way, an inverter beside each gate and inverting leaves, which release 4.1
holds while the tree builder runs, and the tree stage trims the held trunk
and root. The ``core_clk`` pin
therefore loads the chip's driver with 52.9 fF against release 2.0's
63.2 fF, and ``hclk`` with 45.7 fF against 44.6 fF (both from the slow
functional models).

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
       2 wait states at every phase and at both grades, because the core is
       not yet ready. A preload that is waiting for a boundary when the reset
       asserts also ends with ERROR, 5 to 6 hclk cycles after the assertion
       (12 to 15 core cycles at 120 MHz, 15 to 18 at 150 MHz; 34 from the
       access's start in the testbench, whose reset comes 20 core cycles
       after it).
   * - ``hresetn``
     - The AHB slave and the handshakes reset. The configuration registers
       keep their contents through the reset and are then loaded with their
       defaults. The core keeps running on its own configuration and
       coefficients, and ``DIFFERS`` stays high until the next commit.
     - An access to a listed register other than a coefficient, presented
       in the cycle after the release and so taken on the first edge after
       it, is answered after 10 wait states, and one taken on the second
       edge after 9, at every phase and at both grades, while the registers
       are loaded with their defaults. A coefficient access then also takes
       the wait states that its handshake adds (*Castlegar-DFE interface*,
       section Response times), and an address that is not listed gets
       ERROR after 2 and 1 wait states. Only hclk edges count there, and a
       transfer that the reset cut short drains long before. An assertion of ``hresetn`` in the cycle after an
       access taken on the first edge forces OKAY from the next edge.

The testbench prints these figures for the first access after each
release, counting the first cycle of an ERROR as a wait state. Their ranges follow from the synchronizers: the fabric answers the
coefficient access from its own copy of the core's ready level, the loading
of the defaults counts hclk edges only, and the preload's ERROR follows the
assertion through two synchronizer stages and the two ERROR cycles. Software should wait for
``CORE_READY`` before a coefficient access, and for ``NEEDED`` to fall
before it expects video.

Test
----

The flip-flops are scan flip-flops stitched into nine chains, each on one
clock, so no chain needs a lockup latch:

=====  ==========  =========  ================================
chain  clock       registers  ports
=====  ==========  =========  ================================
0      core_clk    707        ``scan_in[0]``, ``scan_out[0]``
1      core_clk    708        ``scan_in[1]``, ``scan_out[1]``
2      core_clk    708        ``scan_in[2]``, ``scan_out[2]``
3      core_clk    708        ``scan_in[3]``, ``scan_out[3]``
4      core_clk    708        ``scan_in[4]``, ``scan_out[4]``
5      core_clk    708        ``scan_in[5]``, ``scan_out[5]``
6      core_clk    708        ``scan_in[6]``, ``scan_out[6]``
7      core_clk    708        ``scan_in[7]``, ``scan_out[7]``
8      hclk        585        ``scan_in[8]``, ``scan_out[8]``
=====  ==========  =========  ================================

The counts are those of release 3.0, whose multipliers carry 72 select
registers more than release 2.0's, and they include the 54 spare flops,
which are stitched with their neighbours. No chain ends on a register that
drives an output port, so every scan output has a signal of its own
(release 2.0's chain 8 ended on the register of ``hrdata[17]``). The chains shift at 25 MHz, with
``core_clk`` and ``hclk`` pulsed together and 10 ns of each 40 ns period
left to the tester on every port. ``make check-scan`` shifts a pattern
through every chain of the routed netlist. The test pins must hold these
levels:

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

Spare cells
-----------

The block carries 534 spare cells for metal-only fixes, about 1% of its
placed cells, in 48 clusters spread over the L. The clusters stand on a grid
of 9 columns and 7 rows over the core, about 175 by 189 um apart, and a grid
point is used only where rows reach 25 um all round it. So no cluster lies
in the notch, in an SRAM keep-out or at the core's edge, and every logic
cell lies within 143 um of a cluster. Each cluster contains:

======================  =====  =============================================
cell                    count  connection
======================  =====  =============================================
``sg13g2_nand2_1``      2      inputs tied low, output open
``sg13g2_nor2_1``       2      inputs tied low, output open
``sg13g2_inv_1``        2      input tied low, output open
``sg13g2_mux2_1``       1      A0, A1 and S tied low, output open
``sg13g2_sdfrbpq_1``    1      on core_clk, D low, RESET_B high, in a chain
``sg13g2_tielo``        2      seven or eight inputs each
``sg13g2_tiehi``        1      RESET_B of the cluster's flops
======================  =====  =============================================

Clusters 1, 2, 6, 7, 8 and 11, in the west arm, have a second flop on
``hclk``, on chain 8. Release 1.1 chose them where the AHB registers were at
least a quarter of the registers within 60 um of the grid point. Later
releases keep that choice, so that the spare set stays the same when the
logic around it moves. The cells are named ``spare_<cluster>_<kind>_<n>``
and their tie nets ``spare_<cluster>_low_<n>`` and
``spare_<cluster>_high_0``. Clusters are numbered west to east, and south to
north within a column:

============  ========  =====================  =================
column x      clusters  rows y                 core_clk flops on
============  ========  =====================  =================
97 um         0 .. 2    291, 480, 669 um       chain 0
272 um        3 .. 5    291, 480, 669 um       chain 0
447 um        6 .. 8    291, 480, 669 um       chain 1
622 um        9 .. 15   102, then 291 .. 1236  chain 1 (9), 2
796 um        16 .. 22  102, then 291 .. 1236  chain 3
971 um        23 .. 29  102, then 291 .. 1236  chain 4
1146 um       30 .. 35  291 .. 1236 um         chain 5
1320 um       36 .. 41  291 .. 1236 um         chain 6
1495 um       42 .. 47  291 .. 1236 um         chain 7
============  ========  =====================  =================

The gates, the tie cells and their nets are held with ``set_dont_touch``
from placement on, and the flops from the clock tree on, because the tree
builder stops at a held flop on its clock. No repair step has sized, moved
or removed them.

A fix with a spare gate opens the tie net at the inputs it needs and wires
them and the output to the logic, on metal only. A spare flop needs no
clock wiring, because its clock pin is already a leaf of the ``core_clk``
or ``hclk`` tree, balanced with the other registers. The fix moves D from
the tie to the new data, and RESET_B to the domain's synchronized reset if
the register must reset. SCE stays on ``scan_en``, and SCD and Q stay in the
chain, so the chain keeps its length and order and the new register is
scan-tested with the rest. A register with an enable takes the cluster's
MUX2 as its hold mux. Until a fix uses them, the spare flops feed only scan
data inputs, so with ``scan_en`` low they are outside the equivalence
checks.

Releases
--------

The chip can take any of eight releases of ``castlegar_dfe``, all in the
same outline with the same pins, pin order and supply straps. Releases 1.0
to 1.2 share their clock trees, releases 2.0 and 3.0 each have a new tree
with the same insertion delay (section Clocks), release 4.0 holds
release 3.0's layout unchanged beside the first ``castlegar_dfe_lr``, and
releases 4.1 and 4.2 each lay out both macros again:

.. list-table::
   :header-rows: 1
   :widths: 9 16 14 61

   * - release
     - commit
     - ``ID``
     - contents
   * - 1.0
     - 531a181
     - 0xCA5D0006
     - the signed-off block, with no fill, decap or spare cells
   * - 1.1
     - 9680181
     - 0xCA5D0006
     - the same RTL with decap, 534 spare cells and metal fill in the block,
       and timing views of scan shift
   * - 1.2
     - 04a0f88
     - 0xCA5D0106
     - revision 01 of release 1.1's layout: ``STATUS.LOCK_LOST`` and the
       revision in ``ID``, on 18 spare cells
   * - 2.0
     - de36683
     - 0xCA5D0106
     - new base layers for power, with revision 01 in the RTL, held data
       behind clock gates, a clock tree planned for power and all 534 spare
       cells free
   * - 3.0
     - 6c02110
     - 0xCA5D0106
     - new base layers for a 150 MHz grade beside 120 MHz, with the SRAM read
       over two cycles and local operand selects
   * - 4.0
     - 430a837
     - 0xCA5D0106, 0xCA5E0106
     - both macros: ``castlegar_dfe`` as release 3.0 (the same netlist, DEF
       and GDS), and the long-reach ``castlegar_dfe_lr`` with echo windows of
       1024 samples
   * - 4.1
     - aec5908
     - 0xCA5D0106, 0xCA5E0106
     - both macros laid out again with the mends K1 to K5 of the design
       review: training only on an aligned line, writes held behind a
       waiting ``COMMIT``, OKAY at every assertion of ``hresetn``
   * - 4.2
     - 9033847
     - 0xCA5D0106, 0xCA5E0106
     - both macros laid out again with the mends L1 to L3 of the design
       review: alignment that ends at a ``SYNC_OFFSET`` of 0, an access on
       the first edge after ``hresetn`` that waits and lands, no status copy
       from before a fabric reset

Release 1.2 changes only Metal1 to Metal3, Via1 and Via2 of release 1.1, so
a chip that has release 1.1's base layers takes it as a metal mask change.
Its cells, the fill on Metal4 and above, the LEF's pins and the clock trees
are those of release 1.1, and its Metal2 and Metal3 fill lacks only the
shapes along the new wires. Of the spares, 516 remain, and the routed-layout
check names the 18 that revision 01 took. The spare flops became these
registers:

===================  ==========================================  ========  =====
spare flop           register                                    clock     chain
===================  ==========================================  ========  =====
``spare_8_flop_0``   ``decision_mode_seen``                      core_clk  1
``spare_19_flop_0``  ``lock_lost``                               core_clk  3
``spare_12_flop_0``  ``u_status_transfer.held_status[98]``       core_clk  2
``spare_8_flop_1``   ``u_status_transfer.fabric_status[98]``     hclk      8
===================  ==========================================  ========  =====

They keep their places in their chains, so every chain keeps its length.
This mapping belongs to release 1.2 alone.

Release 2.0 has the function, register map, outline, pins, pin order and
insertion delay of release 1.2, so it takes release 1.2's place in the chip,
with new masks on every layer. Software sees no difference, and ``ID``
reads the same (*Castlegar-DFE interface*, section Registers). Revision 01
is part of its RTL, so the four registers above are ordinary cells of its
netlist, and all 534 spare cells are free again. The held data of the
crossings and the bus registers loads through clock gates
(*Castlegar-DFE specification*, section Held data), and the clock tree is
planned for power. Its workload power at typical must be at most 28.0 mW:

===============================  ===========  ===========
figure                           release 1.2  release 2.0
===============================  ===========  ===========
workload power, typical          34.65 mW     26.50 mW
clock tree cells                 1,154        1,333
clock tree power                 7.40 mW      4.79 mW
starting utilization             53.5%        51.9%
free spare cells                 516          534
===============================  ===========  ===========

The starting utilization falls because the multiplexers of the held data are
gone. Nothing is added to fill the area, and the free sites take decap.

A metal fix of release 2.0 starts from its final database, which make
rebuilds from the release's commit, with its 534 spare cells. Its scripts
start from the metal-only stages of release 1.2 at commit 04a0f88, which
map the spares by query, route only the changed nets with every other net
held, clear the fill along the new wires, and sign off with a configuration
that holds the frozen layers. Those stages and release 1.2's sign-off level
stand at that commit only, and release 1.2 is rebuilt from it.

Release 3.0 has the function, register map, outline, pins, pin order and
insertion delay of release 2.0, so it takes release 2.0's place in the chip,
with new masks on every layer. Software sees no difference, and every port
sees the same cycles. It also runs with ``core_clk`` at 150 MHz, for
receivers whose resampler delivers 75 Msps, and then returns 37.5 Msps. The
echo windows read their SRAMs over two cycles (*Castlegar-DFE
specification*, section Memories), which the constraints of both functional
modes give as a multicycle path from the SRAM clock pins to the capture
registers. That path lies inside the block, and the chip needs nothing for
it. Its workload power at typical is held at both grades:

===============================  ===========  ===========
figure                           release 2.0  release 3.0
===============================  ===========  ===========
workload power, 120 MHz          26.50 mW     26.86 mW
workload power, 150 MHz          32.96 mW     33.40 mW
static IR drop, 150 MHz          0.083%       0.112%
clock tree cells                 1,333        1,154
starting utilization             51.9%        53.5%
===============================  ===========  ===========

The 150 MHz figures of release 2.0 come from its layout with the workload
at 6.667 ns, although that layout does not meet 150 MHz.

Release 4.0 holds both macros. Its ``castlegar_dfe`` is release 3.0's, built
again from the same sources without the long-reach define: the synthesized
netlist, the DEF of every stage and the final DEF are byte for byte release
3.0's, and so is the GDS apart from the build dates that release 3.0's
stream carried in its library and cell headers, which the flow no longer
writes. A chip with release 3.0 keeps its masks for the base. The
derivative is a new macro with its own outline (section *The long-reach
derivative*).

Release 4.1 has release 4.0's ports, pins, pin order, outlines, register
map and ``ID``, and new masks on every layer of both macros. Software sees
the mended behaviour: no training and no timing error without an aligned
sync, configuration writes that wait behind a waiting ``COMMIT``, and an
AHB access on the first hclk edge after ``hresetn`` rises answered OKAY
with no effect (*Castlegar-DFE interface*, section AHB-Lite slave). The
base keeps release 1.2's insertion delay. The derivative's is 143 ps
earlier at slow than release 4.0's (section *Clocks and the SRAM clock*),
so a chip with release 4.0's derivative balances again. The LEF pins and
the AFE pin tables of both macros equal release 4.0's apart from the pins'
antenna figures. Its figures, beside release 4.2's:

===============================  ===============  ===============  ===============  ===============
figure                           base 4.1         base 4.2         derivative 4.1   derivative 4.2
===============================  ===============  ===============  ===============  ===============
workload power, 120 MHz          26.71 mW         26.93 mW         25.82 mW         26.17 mW
workload power, 150 MHz          33.22 mW         33.49 mW         32.10 mW         32.53 mW
static IR drop, 120 / 150 MHz    0.052 / 0.065%   0.069 / 0.086%   0.059 / 0.073%   0.098 / 0.122%
clock tree cells                 1,190            1,235            1,213            1,253
synthesized cells                44,417           44,399           44,140           45,464
starting utilization             53.2%            53.2%            53.5%            54.2%
===============================  ===============  ===============  ===============  ===============

Release 4.2 has release 4.1's ports, pins, pin order, outlines, register
map and ``ID``, and new masks on every layer of both macros. Software sees
the mended behaviour: alignment of the line count that ends where the
wrapped count equals a ``SYNC_OFFSET`` of 0, an AHB access on the first
hclk edge after ``hresetn`` rises that waits for the defaults and lands,
and status copies that never show the core's state from before a fabric
reset (*Castlegar-DFE interface*, section Resets). The base keeps release
1.2's insertion delay. The derivative's is 37 ps later at slow than
release 4.1's, so a chip with release 4.1's derivative balances again.

Sign-off's lock holds the limits of both macros and the case vectors in
``tests/cases/`` as release 4.1 regenerated them, 83 files. Checkouts of
9033847 and aec5908 pass it. On 430a837 it fails on 55 vector files, on 6c02110 also
on ``signoff/castlegar_dfe_lr.limits.toml``, and on de36683, 04a0f88,
9680181 and 531a181 also on ``signoff/castlegar_dfe.limits.toml``. Each
older release keeps the result that its run record gives.

Timing views
------------

``make views`` writes the hand-off views of a level to
``build/<level>/views/`` from its routed layout, so the base's land in
``build/castlegar_dfe/views/`` and, with ``LEVEL=castlegar_dfe_lr``, the
derivative's in ``build/castlegar_dfe_lr/views/``, each file named after
the level's cell. Release 4.2's are built by its release run, a
``make signoff`` on a clean checkout of the commit that the README names
(run record *Release 4.2*). Release 4.1's were built the same way from
aec5908, release 4.0's from 430a837, and releases 3.0 and 2.0 from 6c02110 and de36683, into
``build/flow/views/``. Release 1.2's come
from ``make rev01-views`` on a checkout of 04a0f88, which writes them to
``build/rev01/views/`` from the ECO's layout (run record *Release 1.2*).

====================================  ==========  ===============================================
file                                  mode        contents
====================================  ==========  ===============================================
``castlegar_dfe.gds``                             layout with its fill, the kit's cells and SRAMs
                                                  merged, the L on prBoundary and the metal
                                                  no-fill layers over it
``castlegar_dfe.lef``                             L-shaped abstract with antenna figures on pins
``castlegar_dfe_slow.lib``            functional  timing model at 1.08 V, 125 C
``castlegar_dfe_fast.lib``            functional  timing model at 1.32 V, -40 C
``castlegar_dfe_func150_slow.lib``    150 MHz     timing model at 1.08 V, 125 C
``castlegar_dfe_func150_fast.lib``    150 MHz     timing model at 1.32 V, -40 C
``castlegar_dfe_shift_slow.lib``      scan shift  timing model at 1.08 V, 125 C
``castlegar_dfe_shift_fast.lib``      scan shift  timing model at 1.32 V, -40 C
``castlegar_dfe.v``                               routed netlist, spare cells included
``castlegar_dfe_slow.spef``                       parasitics, capacitance at 1.12 of nominal
``castlegar_dfe_fast.spef``                       parasitics, capacitance at 0.88 of nominal
``castlegar_dfe_func.sdc``            functional  constraints as the models were timed
``castlegar_dfe_func150.sdc``         150 MHz     constraints as the models were timed
``castlegar_dfe_shift.sdc``           scan shift  constraints as the models were timed
``afe_pins.rst``                                  AFE-side pin order, equal to the tables above
====================================  ==========  ===============================================

The functional models hold ``scan_mode`` and ``scan_en`` low and time every
other port with ``core_clk`` at 8.333 ns and ``hclk`` at 20 ns, and the
150 MHz models the same with ``core_clk`` at 6.667 ns. The port budgets are
the same in both grades. The chip
times operation with them and must hold both test inputs low there. For scan
test it reads the shift models instead. They time every port at 25 MHz on
both clocks, with ``scan_en`` and ``scan_mode`` left free and timed on the
tester's 10 ns, so the chip can check that its scan enable meets setup and
hold at every chain and clock gate of the block, against both clocks
(``scan_en`` needs about 3.0 ns of setup to ``core_clk`` and 2.5 ns to
``hclk`` at the slow corner, in the middle of the models' tables). That is
2.2 and 1.2 ns more than in release 2.0, because the layout now times the
scan enable over the 40 ns shift period with the tester's 10 ns, where it
had been timed against the functional core period. Since ``scan_en`` is free in them, the shift
models also hold for capture at 25 MHz. ``htrans[0]`` reaches no gate, so no
model has an arc for it, and ``make views`` fails when any other port has no
arc in any model.

The shift models keep two arcs that the shift constraints set false, since a
timing model drops exceptions with ``-to``: the path from ``hresetn`` to
``hreadyout`` and ``hresp``, which the tester holds still while it shifts,
and, with ``scan_mode`` free, the late clock-to-output of those two ports
takes the functional path (4.18 ns against the early arc's 2.97 ns at
slow, in the middle of the tables). The
chip may set the first false as well. Each model was written in a session
with its corner alone, because with several corners loaded the fast model
would get the slow corner's clock-to-output, and ``make views`` holds every
fast clock-to-output under 0.6 of the slow one (0.37 to 0.41
measured). They were written from constraints without a driving cell on the
inputs, so the chip's own drivers time the ports. The models carry the
insertion delay of each clock as its clock tree path.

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

The chip must still time its own paths to and from the block's pins, with
the models of each mode at both corners, and its clock trees against the
models' insertion delay.

The kit gives the SRAM a fast view at 1.32 V and -55 C only, and it stands
in for -40 C wherever the block was timed at the fast corner. The fast
Liberty was written with that view loaded, although no port arc passes
through an SRAM. The block's fast-corner hold at the SRAM pins (0.34 ns
needed at the address and data inputs) rests on it.

Metal density
-------------

The figures of this section were measured on release 4.2's GDS (``make
density`` on the layout of its release commit). The derivative's are in section *The long-reach derivative*.

The block meets the kit's density rules on its own GDS, apart from Activ and
Metal1 in one window at the notch, and TopMetal2. Decap in the rows brings Activ, GatPoly
and Metal1, the TopMetal1 straps are wide enough for their layer, and
Metal2 to Metal5 carry fill shapes that the flow puts into the database after
the ECO, before extraction. ``make density`` measures every layer that the
kit's density rules bound, over the L and in the rules' 800 um windows at
400 um steps:

=========  ===========  ====================  ========================
layer      global       windows in the L      kit's minimum
=========  ===========  ====================  ========================
Activ      38.7%        37.9 .. 41.2%         35% global, 25% window
GatPoly    23.8%                              15% global
Metal1     39.2%        38.8 .. 41.3%         35% global, 25% window
Metal2     40.6%        35.6 .. 45.7%         35% global, 25% window
Metal3     39.9%        34.3 .. 45.6%         35% global, 25% window
Metal4     43.1%        35.1 .. 46.7%         35% global, 25% window
Metal5     50.1%        40.6 .. 53.9%         35% global, 25% window
TopMetal1  27.2%                              25% global
TopMetal2  0%                                 the chip's layer
=========  ===========  ====================  ========================

No layer is above its maximum (60% global and 75% in a window for the metals,
55% and 65% for Activ, 70% for TopMetal1), and no plate is wide enough to
need slits.

The GDS carries the L as one polygon on prBoundary (189/0), so the kit's deck
measures the global density over the L and not over the bounding box. Its
windows are judged whole, though, with the notch counted as empty. The window
from (0, 541.9) to (800, 1341.9) um is 44.5% notch, so its part inside the L
would need 45% of each layer. Two layers miss there:

=======  =========================  ================  =================
layer    window whole (deck)        part in the L     the AFE must add
=======  =========================  ================  =================
Activ    22.0%                      39.6%             6.8% of its part
Metal1   22.2%                      40.0%             6.3% of its part
=======  =========================  ================  =================

The AFE's part of that window is 284,955 um2 of the notch. Any AFE
layout brings far more than this on Activ and Metal1, and the chip's density
run, which sees the AFE in the notch, judges the window as a whole.

The chip must do one thing with the block's boundary. The kit's deck takes
prBoundary over the seal ring's boundary wherever it finds one, also inside
cells, so four L's on 189/0 would become the chip's density area. The chip
either draws its own prBoundary over the whole die, which then holds the L's
and is the area the deck measures, or deletes 189/0 from the
``castlegar_dfe`` cell when it merges the GDS.

The block's fill is 281,557 shapes of 1 to 5 um on Metal2 to Metal5, 0.42 um
apart (MFil.a1, MFil.a2 and MFil.b). They keep 0.42 um from supply and
ordinary signal wires (MFil.c), and 1 um from clock nets and from the nets
that had less than 0.7 ns of setup slack before fill, with no fill above or
below those nets. In the window at the notch, Metal2 and Metal3 fill keep
only the 0.42 um from clock wires and from those nets, and may lie above
and below them, since Metal3 would miss 25% there otherwise (24.18% of
the window on release 4.2's layout with the wider rule, 25.27% with this
one). None lies in the notch or within 1 um of the outline, and
on Metal1 to Metal4 none lies over an SRAM. The GDS marks the L with the
kit's no-fill layers for Metal1 to TopMetal1 (8/23, 10/23, 30/23, 50/23,
67/23 and 126/23), so the chip's fill adds no metal over the block that its
timing has not seen. Activ and GatPoly are left unmarked, because the kit
allows GatPoly no-fill only up to 400 x 400 um and neither couples to the
block's wiring. The chip's fill may add those two layers in the block's
free areas, which are few since the rows are full.

Sign-off's extraction leaves the database's fill out, so its slack is that of
the block without fill. ``make fill-timing`` extracts the final layout again
with every fill shape as grounded metal and times the three modes at both
corners. The setup slack at the slow corner goes from 0.512 to 0.458 ns at
150 MHz (``func150``), and the hold slack at the fast corner from 0.119 to
0.125 ns, both above the flow's repair margins of 0.25 and 0.1 ns.

``make antenna-strict`` runs a stricter copy of the kit's antenna deck, made
at run time, in which a net counts as protected by a diode only on the layers
below the one that joins it. It found no marker on any of its 31 rules on
the GDS of releases 1.0, 1.1 and 3.0, nor on release 4.1's GDS of either
macro.

The long-reach derivative
-------------------------

``castlegar_dfe_lr`` is built from the base's sources with the define
``CASTLEGAR_LONG_REACH``. Its echo windows reach 1024 output samples
(34.1 us at 30 Msps, 27.3 us at 37.5 Msps) in four
RM_IHPSG13_1P_1024x16_c2_bm_bist SRAMs. Its ports, clocks, modes, resets,
scan test, port budgets and cycles at the ports are the base's, and so is
everything on this page that the sections below do not give again. It is a
new macro and not a drop-in for the base: the chip gives it its own place,
balances its clocks to its own insertion delay and times it with its own
views.

.. image:: castlegar_dfe_lr_layout.png
   :alt: The derivative's routed block, taller than the base, with the notch at the top left and the four 1024x16 SRAMs on the south edge

Outline
~~~~~~~

The derivative keeps the base's width and notch, so the same AFE fits, and
only the height grows. It was derived like the base's, from 54% starting
utilization over the L's core, on whole rows (*Castlegar-DFE
specification*, section *The long-reach derivative*):

====================  ==========================================================
die (W x H)           1592.64 x 1496.88 um, 396 rows (bounding box 2,383,991 um2)
notch                 x 0 .. 530.88, y 960.12 .. 1496.88 um
core inset            10.08 um in x, 11.34 um in y, from every edge
L core                2,033,195 um2
SRAMs                 four RM_IHPSG13_1P_1024x16_c2_bm_bist (236.8 x 336.46 um) on
                      the south edge, in the base's slots at x 10.08, 287.04,
                      1068.96 and 1345.44 um
====================  ==========================================================

The LEF is built as the base's, with the L as its OVERLAP polygon, antenna
figures on every pin and obstructions over the L alone.

Pins
~~~~

Every pin stands on the same edge as in the base, on the same layer and in
the same order. The pins on the notch's two edges keep their offsets from
the notch's inner corner, which is now at (530.88, 960.12) um, so the AFE
side sees exactly the base's pins, 154.98 um further north on the die.
``vid_data`` and ``vid_valid`` stand at the height of the derivative's own
centroid (683.27 um), and the south-edge pins keep their places between the
SRAM pairs. The AFE-side tables are in ``afe_pins_lr.rst``.
``make LEVEL=castlegar_dfe_lr pin-table`` writes them from the pin plan and
fails if their order or any offset differs from ``afe_pins.rst``.

Supply and IR drop
~~~~~~~~~~~~~~~~~~

The TopMetal1 straps stand at the base's x positions, 21 per net. The seven
of each net west of the notch stop at y = 958.48 um, below it, and the
others run the full height of the core. The IR drop was signed off with the
same assumed TopMetal2 grid as the base's, which here gives 182 feed points
per net up to y = 1435 um (the base has 161). The rows hold 51,954
sg13g2_decap_8 and 9,912 sg13g2_decap_4, 2.02 nF (``make decap``).

Clocks and the SRAM clock
~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's clock trees are built for its own outline and are not
trimmed to the base's mean arrival, so the chip balances to these figures
(``make LEVEL=castlegar_dfe_lr check-clocks`` on the final layout):

===========  ======================  ==========  ==========  ==========
clock        macro                   slow        typical     fast
===========  ======================  ==========  ==========  ==========
core_clk     ``castlegar_dfe_lr``    1.430 ns    0.894 ns    0.591 ns
core_clk     ``castlegar_dfe``       1.439 ns    0.889 ns    0.574 ns
hclk         ``castlegar_dfe_lr``    0.762 ns    0.483 ns    0.322 ns
hclk         ``castlegar_dfe``       0.749 ns    0.477 ns    0.319 ns
===========  ======================  ==========  ==========  ==========

The skew at the registers is 0.184 ns on ``core_clk`` and 0.394 ns on
``hclk`` at the slow corner, within 0.6 ns, and the SRAM clock pins are
reached 1.336 to 1.357 ns after the ``core_clk`` pin at slow. The timing
models carry the insertion delay as their clock tree paths.

Each SRAM of the derivative is clocked through a clock gate of its own that
opens only for the read edge (phase 1) and the capture and write edge
(phase 3), because the 1024x16's read at slow lasts longer than one 150 MHz
cycle and its datasheet says nothing of an edge inside an access. The
constraints give both functional modes a multicycle path of 2 (setup) and
1 (hold) from ``*store.macro/A_CLK`` to the capture registers. The path and
the gate lie inside the block, and the chip needs nothing for them.

The base keeps its free-running SRAM clock, and this leaves one listed
margin. By its slow Liberty the
512x16's read ends by 6.56 ns, 0.1 ns before the idle phase 2 edge that
reaches the macro 6.667 ns after the read at 150 MHz. With the timing's 5%
OCV derate on it, the read would end at about 6.88 ns, after that edge. The
release 4.0 plan keeps the base as it is and lists the margin, which no
check holds (*Castlegar-DFE design review*, finding H5).

Power
~~~~~

The derivative's power is measured on the long-reach workload, whose
echoes lie beyond 512 samples, with the sign-off configurations
``castlegar_dfe_lr`` (120 MHz) and ``castlegar_dfe_lr_150`` (150 MHz):

===============================  =================  ======================
figure                           ``castlegar_dfe``  ``castlegar_dfe_lr``
===============================  =================  ======================
workload power, 120 MHz          26.71 mW           25.82 mW (goal 29.0)
workload power, 150 MHz          33.22 mW           32.10 mW (goal 36.0)
static IR drop, 120 MHz          0.052%             0.059%
static IR drop, 150 MHz          0.065%             0.073%
clock tree cells                 1,190              1,213
SRAMs at 120 MHz                 2.35 mW            1.60 mW
===============================  =================  ======================

Software
~~~~~~~~

Software sees the derivative differ from the base in ``ID`` and in the four
echo delay registers, and nowhere else (*Castlegar-DFE interface*, section
*The long-reach derivative*):

==============  =========================  =================  ====================
address         register                   ``castlegar_dfe``  ``castlegar_dfe_lr``
==============  =========================  =================  ====================
0x000           ``ID``                     0xCA5D0106         0xCA5E0106
0x040 .. 0x04C  ``ECHO_DELAYn`` field      [9:0]              [10:0]
0x040 .. 0x04C  ``ECHO_DELAYn`` clamp      16 .. 512          16 .. 1024
0x040 .. 0x04C  ``ECHO_DELAYn`` reset      0x00000200         0x00000400
==============  =========================  =================  ====================

A driver tells the macros apart by ``ID[31:16]``. Both reset every window
to its full reach.

Test and spare cells
~~~~~~~~~~~~~~~~~~~~

The derivative has the base's nine scan chains with the same clocks and
ports, over 6,274 scan flip-flops including 57 spare flops
(``make LEVEL=castlegar_dfe_lr check-scan`` shifts a pattern through each).
Its 567 spare cells stand in 51 clusters on a grid of 9 columns and 8 rows
derived from its own outline. The cells are those of the base's clusters,
and clusters 9, 10, 17, 18, 19 and 26 carry the second flop on ``hclk``.
Every placed cell lies within 138.6 um of a cluster, and every row
position within 142.6 um, against the 175 um
that the floorplan check allows.

Timing views
~~~~~~~~~~~~

``make LEVEL=castlegar_dfe_lr views`` writes the derivative's hand-off
views to ``build/castlegar_dfe_lr/views/``. They are the base's set, named
after its cell, with the same modes, corners and port budgets:

=========================================  ==========  ========================================
file                                       mode        contents
=========================================  ==========  ========================================
``castlegar_dfe_lr.gds``                               layout with its fill, the kit's cells and
                                                       SRAMs merged
``castlegar_dfe_lr.lef``                               L-shaped abstract with antenna figures
``castlegar_dfe_lr_slow.lib``              functional  timing model at 1.08 V, 125 C
``castlegar_dfe_lr_fast.lib``              functional  timing model at 1.32 V, -40 C
``castlegar_dfe_lr_func150_slow.lib``      150 MHz     timing model at 1.08 V, 125 C
``castlegar_dfe_lr_func150_fast.lib``      150 MHz     timing model at 1.32 V, -40 C
``castlegar_dfe_lr_shift_slow.lib``        scan shift  timing model at 1.08 V, 125 C
``castlegar_dfe_lr_shift_fast.lib``        scan shift  timing model at 1.32 V, -40 C
``castlegar_dfe_lr.v``                                 routed netlist, spare cells included
``castlegar_dfe_lr_slow.spef``                         parasitics, capacitance at 1.12 of nominal
``castlegar_dfe_lr_fast.spef``                         parasitics, capacitance at 0.88 of nominal
``castlegar_dfe_lr_func.sdc``              functional  constraints as the models were timed
``castlegar_dfe_lr_func150.sdc``           150 MHz     constraints as the models were timed
``castlegar_dfe_lr_shift.sdc``             scan shift  constraints as the models were timed
``afe_pins.rst``                                       AFE-side pin order, equal to
                                                       ``afe_pins_lr.rst``
=========================================  ==========  ========================================

Metal density
~~~~~~~~~~~~~

Over the L the derivative meets every density rule of the kit, as the
base does (``make LEVEL=castlegar_dfe_lr density`` on the final GDS):

=========  ===========  ====================
layer      global       windows in the L
=========  ===========  ====================
Activ      38.1%        36.6 .. 41.4%
GatPoly    23.8%
Metal1     38.9%        37.8 .. 41.3%
Metal2     42.7%        35.5 .. 45.1%
Metal3     42.9%        34.4 .. 45.8%
Metal4     45.7%        32.9 .. 48.6%
Metal5     53.6%        34.9 .. 55.8%
TopMetal1  27.3%
TopMetal2  0%
=========  ===========  ====================

Its window at the notch runs from (0, 696.88) to (800, 1496.88) um, taken
from the die's northwest corner. It holds the same notch as the base's
window, 44.5% of it, which the kit's deck counts as empty:

=======  ====================  =============  =================
layer    window whole (deck)   part in the L  the AFE must add
=======  ====================  =============  =================
Activ    22.04%                39.74%         6.6% of its part
Metal1   22.16%                39.94%         6.4% of its part
=======  ====================  =============  =================

Metal2 to Metal5 pass the deck's window rule there.

At 150 MHz the derivative's fill spared more nets than the base's in
release 4.0, and with the base's rules of then Metal2 to Metal4 missed 25%
in this window on release 4.0's layout (24.92, 23.80 and 23.86%). In this window its fill
on Metal2 to Metal4 therefore keeps only the kit's distance from clock
wires and spared nets, and may lie above and below them
(``flow/fill_rules_lr.toml``). ``make fill-timing`` times that fill as
grounded metal: the setup slack of ``func150`` at slow goes from 0.551 to
0.370 ns and the hold slack at fast from 0.128 to 0.123 ns, within the
repair margins. Activ and Metal1 miss there as in the base, and the AFE
must bring the rest in its part of the window. TopMetal2 is the chip's.
