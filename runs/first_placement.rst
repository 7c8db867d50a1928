First placement at 8 echo taps
==============================

This run took the 8-tap netlist of the trial synthesis (RTL at 16e935e)
through floorplan, scan swap, pins, SRAMs, power grid, global placement,
scan stitching and detailed placement. It fixes the outline arithmetic and
gives the first placed timing.

Outline
-------

The L's core must hold the placed cells and the SRAMs at 54%. The placed
cells are the synthesized area, plus what the scan twins add to each
flip-flop, plus 17.5% for the clock tree, buffering and repair (the middle
of the 15 to 20% that this kit has shown):

=========================================  ============
synthesized cells                          720,962 um2
scan twins (6,537 flip-flops)              95,314 um2
after 17.5% growth                         959,125 um2
SRAMs                                      181,237 um2
L core needed at 54%                       2,111,781 um2
=========================================  ============

With H = 0.831 W (the plan's core box of 1.54 x 1.28 mm), a notch of W/3 x
2H/5 and a core inset of 10.08 um in x and 11.34 um in y on every edge of
the die, the notch's edges too, the L's core area is
(W - 20.16)(H - 22.68) - 2WH/15. W is rounded up to three sites and H to
five rows, so that every corner lies on the site and row grid. The smallest
such die is 1729.44 x 1455.3 um, with an L core of 2,113,168 um2 and a notch
of 576.48 x 582.12 um.

Pins
----

The AFE side's pin order, as the router is to meet it:

=====================  ==================  ===========================================
edge                   first pin           order
=====================  ==================  ===========================================
notch east edge        y = 932.4 um        in_sample[9] .. in_sample[0], in_valid,
                                           core_clk, core_rst_n, northwards
notch south edge       x = 518.4 um        te_data[0] .. te_data[11], te_valid,
                                           westwards
=====================  ==================  ===========================================

Both groups start 59 um from the notch's inner corner and step by about
4.8 um on Metal3 (east edge) and Metal2 (south edge). Video leaves on the
east edge around the L's centroid (vid_data[0] at y = 634.2 um), and the
AHB-Lite and scan pins take the south edge between the SRAM pairs at a
4.8 um pitch.

SRAMs and grid
--------------

The SRAMs of windows 0 and 1 stand at x = 10.08 and 287.04 um, those of
windows 2 and 3 at 1205.76 and 1482.24 um, all on the core's south edge,
turned MX and R180 so that their pins face north. Rows are cut 20 um around
them, and Metal5 is obstructed over them for signals. Metal5 straps 2 um
wide at a 20 um pitch cross their Metal4 supply pins. TopMetal1 straps, 5 um
wide at a 75.6 um pitch for each net, are the block's VDD and VSS pins and
meet the Metal1 rails directly. The grid leaves the notch alone, and
check_power_grid finds both nets in one piece.

Timing
------

Placed timing is at the slow corner, with ideal clocks, 5% derates and
0.25 ns of setup uncertainty on core_clk, on placement estimates of the
wires:

=============================================================  ========
worst core_clk path                                            slack ns
=============================================================  ========
u_sample_input.phase[1] to u_feedforward multiplier product    +0.601
u_sample_input.phase[4] to u_feedback multiplier product       +0.603
u_sample_input.phase[11] to echo window 0 multiplier product   +0.619
u_combiner.data to u_feedback.loop_sum (tap 1 loop)            +0.658
echo window SRAM A_DOUT to its capture register                +0.709
u_error_unit.step_fb to u_fb_bank updaters                     +0.776
=============================================================  ========

WNS is +0.601 ns and TNS 0 (hclk +3.1 ns). Hold reads -0.44 ns at ideal
clocks, which the tree and hold repair are to settle. The longest paths all
start at a copy of the phase register and run through the operand select of
a multiplier into its product register, about 30 cells deep, so a further
copy or a pipeline stage in the select is the first place to look if the
tree takes the margin. A trial global route with the layer adjustments of
the closing notes (0.65, 0.5, 0.15, 0.15 on Metal2 to Metal5) left 4 gcell
edges over their adjusted capacity and none over the real one.

Checks
------

=========================================  ==========================================
check                                      result
=========================================  ==========================================
early sign-off on the placed DEF           PARTIAL: lock, constrained, exceptions, sdc pass
equivalence with the RTL (scan_en low)     equivalent
floorplan and scan check                   0 misses: 48.6% placed over the L, 9 chains
floorplan check on a damaged copy          2 misses, exit 1 (see below)
sign-off placement, macros, grid           pass, on the placed DEF
sign-off crossings                         pass, 6 of 6 (shift mode not searched)
sign-off structure                         htrans[0] unread, now listed under [[allow]]
=========================================  ==========================================

Sign-off reports die and core areas of the L's bounding box (2,516,874 and
2,448,749 um2), so its utilization reads lower than ours, which counts over
the L.

To see the floorplan check fail, a copy of the DEF had window 2's SRAM turned
to N and vid_data[0] moved to the south edge. It reported::

    MISS echo[2].u_window.store.macro faces N: its pins point away from its window
    MISS pin vid_data[0] is on the south side, not the east
    floorplan check: 2 misses

Not checked in this run: clock tree, hold repair, routing, antennas, IR drop
and every sign-off check after placement.
