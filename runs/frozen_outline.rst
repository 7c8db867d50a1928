Closure inside the frozen outline
=================================

The first sign-offs sized the outline with a 17.5% growth allowance on top of
the synthesized cells and their scan twins. That left the starting netlist
filling 46.6% of the L's core and the routed block 49.7%, where the
specification asks for a starting utilization of 54%. The outline is now
derived with no growth term and pinned in the flow's settings: a die of
1592.64 x 1341.9 um with a notch of 530.88 x 536.76 um, and an L core of
1,789,492 um2, 13% smaller than before. These runs took the whole flow onto
it. The RTL changed once on the way (commit aba4577): the clock gates' test
enable is now ``scan_en`` alone.

Before and after
----------------

Run 5 is the last sign-off on the old outline (RTL 0813a4e). Run 6 is the
sign-off of trial c below, on the working tree of commit c27b63f, with
``--record``.

===================================  ====================  ====================
figure                               run 5                 run 6
===================================  ====================  ====================
die (W x H)                          1707.84 x 1436.4 um   1592.64 x 1341.9 um
die bounding box                     2,453,140 um2         2,137,164 um2
L core                               2,058,822 um2         1,789,492 um2
starting utilization over the L      46.6%                 53.5%
placed utilization over the L        49.7%                 57.5%
synthesized cells                    45,890                45,745
placed cells                         52,531                53,484
setup slack, slow (func)             +0.485 ns             +0.380 ns
hold slack, fast (func)              +0.116 ns             +0.129 ns
core_clk skew (sign-off)             0.153 ns              0.144 ns
port-register skew                   0.072 ns              0.037 ns
wire length                          2,540,750 um          2,652,504 um
IR drop, worst rail                  0.035%                0.034%
power, workload at typical           33.9 mW               34.0 mW
DRC, LVS, antennas                   clean                 clean
verdict                              SIGNOFF PASS          SIGNOFF PASS
===================================  ====================  ====================

Placement density and trials
----------------------------

After the scan swap the cells fill 49.6% of the rows beside the SRAMs. The
old target density of 0.62 let the placer pack them into a disc in the middle
of the L. The target is now 0.58, which spreads them over the whole L and
leaves about eight points for the tree and repair. Three trials followed,
each taken to the ECO stage and timed by sign-off's slack check.

=====  ==========================================  ==========  ==========  =========  ==========
trial  change                                      global      ECO, flow   sign-off   sign-off
                                                   route WNS   WNS         setup      hold
=====  ==========================================  ==========  ==========  =========  ==========
a      new outline, density 0.58                   +0.373      +0.068      +0.190     +0.124
b      a, feedback loop region, repair margin      +0.017      +0.055      -0.035     +0.074
       0.25
c      a, repair margin 0.25                       +0.480      +0.312      +0.380     +0.129
=====  ==========================================  ==========  ==========  =========  ==========

Trial a passed, but its worst path ran from the combiner's data register to
a feedback multiplier, 852 um apart:

::

    u_combiner.data[2]  ->  u_feedback.multiplier[2].product[22]
    logic 5.25 ns, buffers 0.79 ns, wire 1.17 ns, slack +0.068 (flow), +0.190 (sign-off)
      0.084  0.527  0.419  2.308 ^ rebuffer1672/Y (sg13g2_inv_1)
      0.075  0.963  0.875  3.588 ^ u_feedback._3420_/Y (sg13g2_nor2_1)

The data register sat at (676, 650) um, pulled west by its loads in the echo
windows, while the feedback filter stood at (1336, 812). Two small cells
drove the long nets. The routed ECO had taken this path from +0.297 to
+0.068 ns while it repaired hold, because repair only keeps a setup margin of
0.05 ns.

Trial b gave the feedback filter, its coefficient bank and the combiner an
inclusive region east of the L's centroid, between the SRAMs' keep-out and
the notch's south edge. It held them together, but the echo windows that had
stood there moved away from their SRAMs, and the region's edge crowded the
routes from the east pair's pins:

::

    trial b: 145 gcell edges exceed the adjusted capacity by 218 tracks
             worst 27 of 17 tracks at (1058, 202), the northwest corner of SRAM 2
    worst path: echo[3].u_window.store.macro/A_DOUT -> echo[3].u_window.captured,
                1049 um, slack +0.075 (flow); sign-off setup -0.035 ns

The region was dropped. Trial c kept trial a's placement and raised the
repair margin to 0.25 ns, so that hold repair no longer spends setup slack
below it. Sizing then mended the long nets, and sign-off read +0.380 ns.

Placement by unit
-----------------

The picture below colours the placed cells of trial c by unit (``make
unit-picture``). Each unit's centroid and the box of its central 90% of cells
come from the table that the same target writes.

.. image:: castlegar_dfe_units.png
   :alt: Placed cells of trial c coloured by unit

=====================  ==================  =================================================
unit                   centroid (um)       against the data flow
=====================  ==================  =================================================
feedforward filter     1253, 1119          north arm, east of its bank
feedforward bank       787, 1124           north arm, along the notch's east edge
feedback filter        1336, 812           east, beside the combiner
combiner               1343, 564           east, its output registers by the video pins
echo windows 0 to 3    796, 136 .. 1400,   round the echo bank, 0 and 1 between the SRAM
                       451                 pairs, 2 and 3 over the east pair
fabric and crossings   294 .. 649, 466     west arm, over the west SRAM pair
error unit             510, 660            west of the centroid, near the timing-error pins
=====================  ==================  =================================================

The filters sit beside their banks, and the combiner and the feedback filter
face the video pins, as the data flow wants. Two units stand elsewhere than
the plan says. The echo windows gather round their shared coefficient bank
instead of standing at their own SRAMs, because a window shares hundreds of
nets with the bank and about thirty with its SRAM. In the flow's timing of
trial a their read paths keep 0.89 ns (window 0) to 1.39 ns at the slow
corner, so no path asks for a window region, and trial b showed what one
costs. The fabric registers
and crossings sit in the west arm instead of between the SRAM pairs. Their
worst path at sign-off, a configuration bit into its core shadow register,
has 6.48 ns of slack, and the global route found no congestion there, so
they get no region either.

Congestion
----------

The global route of trial c left one gcell edge over its adjusted capacity,
with free tracks, at (972, 331) um between the SRAM pairs:

::

    GRT-9010 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    capacity:4 usage:5 congestion:1  bbox = (972.0000, 331.2000) - (979.2000, 338.4000)

Nothing was reported around the SRAM pairs or at the notch's inner corner.
The router's checker again reports the 26 markers where the notch-edge pins
touch the notch, which sign-off's routing check and DRC do not find.

Worst paths at sign-off (run 6)
-------------------------------

::

    setup, func, slow_1p08V_125C
    Startpoint: u_sample_input.phase[4]$_DFFE_PN1P_
    Endpoint: u_feedback.loop_sum[22]$_DFF_PN0_
                                  8.7396   data arrival time
                    -0.2500       9.4339   clock uncertainty
                    -0.3520       9.1198   library setup time
                                  0.3802   slack (MET)

    hold, func, fast_1p32V_m40C
    Startpoint: echo[1].u_window.address[4]$_DFF_PN0_
    Endpoint: echo[1].u_window.store.macro (A_ADDR)
                                  0.9707   data arrival time
                     0.0500       0.5496   clock uncertainty
                     0.3236       0.8421   library hold time
                                  0.1286   slack (MET)

The worst setup path is the phase copy that selects the feedback
multiplier's operands, followed by the loop sum. The worst hold path is an
SRAM address, whose hold time comes from the SRAM's -55 C view.

Checks
------

All 29 checks of run 6 passed (``record`` was written, and ``frozen``,
``rebuilt``, ``levels`` and ``faults`` have nothing to judge). The crossing
check has no scheme 'other' for ``core_rst_n`` in functional mode any more;
the shift-mode entry for both resets stays, with its reason. The rtl check
still rests 389 of 18,783 compare points, the echo multipliers' products, on
20,000 random cycles. The own checks passed on the same layout: floorplan
(starting 53.5%, placed 57.5% over the L), clocks (core_clk skew 0.160 ns at
slow), and the scan shift through all nine chains.

The floorplan check was seen to fail on an outline of the old size: it
reported the starting utilization of 46.5% and the die against the pinned
one, among other misses. The bench's new exact-latency check was seen to fail
on a timing-error reference shifted by one sample (``make
bench-latency-bad``: 89 mismatches, latency 5 against the specified 9).

Density and the stricter antenna deck were run on the run's GDS. The
stricter deck found no marker (31 rules). Density misses the kit's minimums
on Activ, Metal1 to Metal5 and TopMetal1, as the integration notes give in
full; the block is delivered without fill.
