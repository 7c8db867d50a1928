Release 4.0
===========

Release 4.0 holds two macros. ``castlegar_dfe`` is release 3.0's layout,
built again from the same sources, and ``castlegar_dfe_lr`` is the new
long-reach derivative, built from those sources with the define
``CASTLEGAR_LONG_REACH``. The derivative's echo windows reach 1024 output
samples in four RM_IHPSG13_1P_1024x16_c2_bm_bist SRAMs, and everything
else (ports, clocks, modes, taps, register map and cycles at the ports) is
the base's. The figures come from the release run (section Verdict) unless
the text names another run.

Outline of the derivative
-------------------------

The AFE in the notch stays the base's, so the derivative keeps the base's
width (1592.64 um) and notch (530.88 x 536.76 um), and only the height was
derived, from 54% starting utilization over the L's core, as the base's
outline was. Its synthesis gave:

=========================================  =============
synthesized cells (44,911)                 687,240 um2
scan twins of the flip-flops               91,402 um2
four 1024x16 SRAMs                         318,695 um2
starting area                              1,097,337 um2
L core needed at 54%                       2,032,106 um2
=========================================  =============

On the row grid of 3.78 um that is 396 rows, a die of 1592.64 x
1496.88 um (bounding box 2,383,991 um2 against the limit of 2,402,000) with
the notch at (0, 960.12) um. Its L core is 2,033,195 um2, and the starting
utilization 54.0% (53.97%). Only 1,089 um2 of core are left over at 54%, so
a little more logic would derive 397 rows, and the height is pinned in
``flow/settings_lr.tcl``. The floorplan check now also fails a die over
the limits' area and any row position more than 175 um from a spare
cluster. ``make LEVEL=castlegar_dfe_lr check-outline-bad`` sees a die one
row taller fail with 22 misses.

The SRAMs stand in the base's x slots (10.08, 287.04, 1068.96 and
1345.44 um) at y 11.34 um, mirrored as in the base, with their pins to the
north. The notch pins keep their offsets from the notch's inner corner, the
south pins stay where they were, and ``vid_`` stands at the L's centroid
height, 683.27 um. ``doc/afe_pins_lr.rst`` gives the base's order and
offsets (``flow/pin_table.py --match``, which failed on a copy with one
offset changed).

The coordinates that belonged to the base's die now come from the level's
outline (design review finding H3). The spare grid is 9 x 8 points with 51
clusters and 567 cells (1.16% of the placed cells). Its lowest clusters over
the SRAM columns stand at y 468.72 um, above the keep-out's top at
367.8 um, and its top cluster beside the notch at 839.16 um. No placed cell
lies more than 138.6 um from a cluster (139.9 um routed), and no row
position more than 143.1 um, against 175 um. The fill window at the notch
is taken from the die's northwest corner, (0, 696.88) to (800, 1496.88) um
(the base's stays (0, 541.9) to (800, 1341.9) um, with the same fill as
before), and the IR check has 182 feed points per net up to y 1435 um
(the base keeps its 161).

Trial at placement
------------------

The derivative went through placement with the flow at 6.667 ns, and
``make path-classes`` sorted its setup endpoints beside the base's (stage
``8_detail``, slow corner, placement wires, ideal clocks):

=============================  ====================  ====================
path class                     castlegar_dfe_lr      castlegar_dfe
                               endpoints, worst      endpoints, worst
=============================  ====================  ====================
feedback loop and output sum   454, +0.571 ns        454, +0.633 ns
echo windows, other            1,777, +0.572 ns      1,747, +0.635 ns
error unit                     557, +0.577 ns        558, +0.641 ns
multipliers                    912, +0.586 ns        912, +0.608 ns
ports                          563, +0.783 ns        559, +0.812 ns
reset release                  10,550, +0.844 ns     10,518, +0.713 ns
clock-gate enables             165, +1.959 ns        161, +1.868 ns
SRAM read                      40, +4.447 ns         40, +4.950 ns
scan enable                    6,420, +21.366 ns     6,389, +22.136 ns
=============================  ====================  ====================

Nothing came under the 0.25 ns margin. The placed WNS was +0.572 ns at
150 MHz and +2.238 ns at 120 MHz (base +0.608 and +2.274 ns), with the
worst paths of the echo multipliers' selects, the combiner and the error
unit within 25 ps of one another. The SRAM read lost 0.5 ns to the 1024x16's
larger clock-to-output and keeps 4.4 ns with its two cycles. Cells
and SRAMs fill 55.5% of the L's core after placement. Global routing left 8
gcell edges over their adjusted capacity, 5 after repair, all with free
tracks (base 2 and 3).

On the routed layout, with the flow's extraction at slow, ``func150`` kept
+0.282 ns and ``func`` +1.948 ns (base +0.391 and +2.057 ns). The limit
moved to the feedforward multipliers' products at the top of the L, with
the combiner next (+0.329 ns). The tree and the timing repair added about
59,000 um2 of cells (base 26,000), to 58.4% utilization.

Fixes and their gains
---------------------

*Fill at the notch window.* The first full sign-off of the derivative
(working build of 6bdbd4c, fill with the base's rules) gave
``SIGNOFF FAIL``, with 28 checks passed::

    FAIL  drc          3 of 9 items passed, 4102 s
            fail rule/AFil.g2: 1 of '5.6. AFil.g2: Min. Activ coverage ratio for any
                 800.0 x 800.0 µm2 chip area [%]: 25.00.' at (400.00, 1096.88) in castlegar_dfe_lr
            fail rule/M1Fil.h: 1 of '5.18. M1Fil.h: ...' at (400.00, 1096.88)
            fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: ...' at (400.00, 1096.88)
            fail rule/M3Fil.h: 1 of '5.18. M3Fil.h: ...' at (400.00, 1096.88)
            fail rule/M4Fil.h: 1 of '5.18. M4Fil.h: ...' at (400.00, 1096.88)
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
    ERROR rebuilt      0 of 1 items passed, 0 s
            error run: rebuilt.committed: there is no file doc/afe_pins_lr.rst
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for castlegar_dfe_lr: run once with --record, and commit it

The derivative's window at the notch holds the same notch as the base's,
but at 150 MHz its fill stage spares 17,790 nets that are close to
critical, against the base's 10,355, and no fill goes above or below them.
With the base's rules, where only Metal2 and Metal3 keep the kit's distance
from those nets in that window, Metal2 to Metal4 stayed under 25% of the
window. ``flow/fill_rules_lr.toml`` (commit 90121b8) gives Metal4 the same
local rule as Metal2 and Metal3 there and lets the fill lie over and under
the spared wires. Measured by ``make density``:

=======  ==============================  ==============================
layer    base's rules (whole / L part)   own rules (whole / L part)
=======  ==============================  ==============================
Metal2   24.92 / 44.92%                  25.66 / 46.26%
Metal3   23.80 / 42.91%                  25.80 / 46.50%
Metal4   23.86 / 43.01%                  28.92 / 52.12%
=======  ==============================  ==============================

Its cost in timing, by ``make fill-timing`` with the fill as grounded metal:

======================================  ==========  ==========
figure                                  no fill     with fill
======================================  ==========  ==========
setup, ``func150`` at slow              +0.369 ns   +0.294 ns
setup, ``func`` at slow                 +2.035 ns   +1.960 ns
setup, ``shift`` at slow                +1.185 ns   +1.050 ns
hold at fast, every mode                +0.116 ns   +0.119 ns
core_clk skew at slow, whole block      0.332 ns    0.328 ns
======================================  ==========  ==========

Every mode and corner stays within the repair margins of 0.25 and 0.1 ns.
Activ and Metal1 in the window (22.07% and 22.11% of the whole window,
39.77% and 39.87% of the part in the L) and TopMetal2 stay open, with their
rows in ``signoff/pending``, as in the base. ``doc/afe_pins_lr.rst`` was
committed (010438e), and the record run below wrote the derivative's
figures into ``runs/signoff.csv``.

*SRAM clock.* Each derivative SRAM is clocked through its own clock gate,
open only for the read and the capture and write edges (design review
finding H5), and the multicycle path of 2 and 1 cycles from
``*store.macro/A_CLK`` carries over. Sign-off counts 3 multicycle paths and
13 exceptions, as for the base, and notes that it does not prove the
multicycle paths itself. The window's assertion holds them in every bench
run.

*Four-state runs.* The select-register assertions of the multipliers
failed in the four-state runs, because clock edges come before the first
reset and the selects start unknown. They now wait for known values
(commit c9b9ca2), and the four-state runs pass at both levels. The base's
netlist is unchanged by it.

*Long-reach vectors.* The derivative's ``echo_delays`` case first held the
model's guess for the landing period of its unpaused commit (1629). Measured
on the derivative's RTL at 120 MHz it lands in period 1628, and the vectors
now hold that (commit 90a3329). Its copy with the landing measured at
6.667 ns (period 1629) is ``tests/cases/long_reach_150/echo_delays``.

Record run
----------

The record run (``signoff run signoff/castlegar_dfe_lr.toml --record``) on
the final layout with the new fill, with structure, placement, slack,
corners, exceptions, constrained, sdc, bench, power, routing and
parasitics, gave:

::

    PASS  slack        60 of 60 items passed, 320 s
    PASS  power        4 of 4 items passed, 341 s
    PASS  exceptions   3 of 3 items passed, 447 s
            note: not proved here, and so in need of the project's proof or assertion: the
                 multicycle paths, or false paths inside one clock, at constraints/echo_sram.sdc:11,
                 constraints/echo_sram.sdc:13
    PASS  routing      6 of 6 items passed, 1492 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_output_msps=30.001 ... cell_area_um2=8.6926e+05 ... power_mw=28.116
        period_ns=8.333 setup_slack_ns=0.3694 hold_slack_ns=0.1163 ... multicycles=3
    SIGNOFF PARTIAL castlegar_dfe_lr (not signed off): 11 passed; not applicable: record; ...

Its timing, power and bench figures are those of the first run, since
sign-off's extraction leaves the fill out and the fill is all that changed.
The figures are committed in ``runs/signoff.csv``.

Power by class
--------------

``make LEVEL=castlegar_dfe_lr power-breakdown`` on the record run's table,
beside the base's breakdown from the release run, which gives release 3.0's
26.86 mW to the last digit (cell counts in parentheses):

===========================  =================  ====================
class, mW at 120 MHz         ``castlegar_dfe``  ``castlegar_dfe_lr``
===========================  =================  ====================
registers                    12.09              12.18
clock tree                   4.36 (1,154)       6.21 (1,653)
clock gates                  0.50 (142)         0.52 (146)
combinational                6.16               5.89
timing-repair buffers        1.36               1.68
SRAMs                        2.35               1.60
decap and fill               0.04               0.04
total                        26.86              28.12
===========================  =================  ====================

The derivative draws 1.26 mW more than the base at 120 MHz, under its goal
of 29.0 mW. The clock tree accounts for 1.85 mW of it. The derivative's
trees have 499 more cells than the base's, and they are not trimmed to the
base's mean arrival. The plan expected the 1024x16 SRAMs to add about
0.9 mW (38% more per access by the kit's typical Liberty), but they draw
1.60 mW against the base's 2.35 mW. In sign-off's table the SRAMs' power
follows their clock edges. Per SRAM and edge it gives the base 4.9 pJ, with
four edges in each output period, and the derivative 6.7 pJ, with the two
edges that its gates let through. That is 36% more per edge, close to the
38% of the Liberty, so the gates' halving of the edges outweighs the larger
macro in the table. The kit's Liberty gives an edge with the enable low
almost no energy, and we have not checked whether the table's charge for
the idle edges is real, so the SRAMs' true saving may be smaller. 97.7% of the
registers are behind a clock gate, as in the base. Eight clock gates clock
no register: the base's four phase 0 gates of the echo windows, and the four
SRAM gates, which clock only their SRAMs.

The base
--------

The base was built again from the sources without the define and compared
with release 3.0's build. The synthesized netlist ``castlegar_dfe.v`` is
equal (``cmp``), as are its register list, outline, pins and SRAM places,
the DEF of every stage from ``1_floorplan`` to ``13_fill``, the final DEF,
the final netlist and the fill boxes. The final GDS differed in 852 bytes,
all of them the build dates in the 213 BGNLIB and BGNSTR records, which
release 3.0's stream stamped with the time of the build, so that no rebuild
could match its file. With those fields zeroed the files are equal.
``flow/gds.py`` now writes no dates (commit a1ac487), so rebuilds are equal
byte for byte.

The base's placed path classes are those of release 3.0 (multipliers
+0.608 ns, SRAM read +4.950 ns). Its twelve bench runs pass on release 3.0's
synthesized and final netlists, with two-state and four-state simulation.

Broken copies
-------------

``make sram-schedule-bad`` (in CI) runs three broken copies, and each must
stop on its own assertion. The base's read on the phase 2 edge stops with
"capture not two cycles after its read", the base's feedforward selects a
phase late stop with "select register apart from the phase", and the
derivative's SRAM clock gate left open stops with::

    [6655000] %Error: echo_window.sv:174: Assertion failed in castlegar_dfe_tb.dut.echo[0].u_window:
        echo window SRAM: clock edge between a read and its capture

Function
--------

The model takes the echo depth as a parameter (512 or 1024), and every base
case regenerates byte for byte. The derivative has its own ``workload``,
``echo_delays`` and ``valid_drops`` under ``tests/cases/long_reach``. Its
workload puts echoes at 620 and 990 samples and sets delays
of 616, 986, 300 and 1024. The windows train on them in blind mode once they
arrive: the line error falls from 162,961 at line 320 to about 17,000 to
25,000 at the end, against 376,016 with the windows moved away.
``echo_delays`` writes 1023, 1024, 1025, 0x800, 0xFFFFFFFF, 15 and 16,
checks the forced zeros until period 1023 and 1024, and commits delays near
1024 while the engine runs, with a write behind the commit. ``valid_drops``
stalls the input in periods 1020 to 1031, across the SRAM pointer's wrap.
Both levels run the same twelve run names, and the clamp words 1023, 1024,
1025, 0x7FF, 0x800, 0x810 and 0xFFFFFFFF catch a clamp on the field's bits
at either depth.

Verdict
-------

The release run, ``make signoff`` on a clean checkout of 430a837,
built both macros from synthesis side by side, passed every own check at
both levels (``make checks``) and gave on the derivative's main
configuration::

    SIGNOFF OPEN castlegar_dfe_lr (not signed off): 30 passed; open: drc;
        not applicable: frozen, levels, faults
    OPEN  drc          3 of 6 items passed, 4120 s
            fail rule/AFil.g2: 1 of '5.6. AFil.g2: ...' at (400.00, 1096.88) in castlegar_dfe_lr
            fail rule/M1Fil.h: 1 of '5.18. M1Fil.h: ...' at (400.00, 1096.88) in castlegar_dfe_lr
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... synth_cells=44911 ... power_mw=28.116 period_ns=8.333
        setup_slack_ns=0.3694 hold_slack_ns=0.1163 ... multicycles=3

The three markers are the listed density rows. The base's configuration
gave ``SIGNOFF OPEN castlegar_dfe`` with 30 checks passed and the same three
rules open at (400.00, 941.90), with release 3.0's figures to the last digit
(26.856 mW, setup +0.47737 ns, hold +0.1256 ns, 44,904 synthesized cells).

The 150 MHz configurations (``make signoff-150``: lock, bench, placement,
power, IR drop and goals) gave on the derivative::

    SIGNOFF PARTIAL castlegar_dfe_lr_150 (not signed off): 6 passed; not run: ...
    PASS  power        4 of 4 items passed, 397 s
    PASS  ir           2 of 2 items passed, 769 s
            note: static, with ideal supplies: VDD at the 182 points of power.sources; ...
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... power_mw=34.96

The derivative's IR drop is 0.047% at 120 MHz (0.567 mV on VDD) and
0.059% at 150 MHz (0.707 mV), and its long-reach workload ran bit-exact at
6.667 ns for the power figure, at 37.498 Msps with latencies of 5 and 9
cycles. The base's 150 MHz configuration gave release 3.0's 33.397 mW and
0.1125%. The whole run took 6154 s (1 h 43 min) with the two levels side by
side, and ``make signoff`` ended with exit 0.

Release 3.0's base against the derivative
-----------------------------------------

Figures of release 3.0's release run and of release 4.0's for the
derivative (configurations ``castlegar_dfe_lr`` and ``castlegar_dfe_lr_150``,
``make checks`` and the power breakdown). Release 4.0's base repeats
release 3.0's column.

==============================================  =============================  ========================
figure                                          release 3.0 ``castlegar_dfe``  ``castlegar_dfe_lr``
==============================================  =============================  ========================
setup at slow, ``func150`` (6.667 ns)           +0.477 ns                      +0.369 ns
setup at slow, ``func`` / ``shift``             +2.143 / +2.663 ns             +2.035 / +1.185 ns
hold at fast, every mode                        +0.126 ns                      +0.116 ns
setup / hold with fill (``func150``)            +0.390 / +0.127 ns             +0.294 / +0.119 ns
clock skew, core_clk / hclk (slow)              0.209 / 0.320 ns               0.367 / 0.309 ns
mean arrival core_clk, slow/typ/fast            1.452 / 0.893 / 0.575 ns       1.536 / 0.957 / 0.628 ns
mean arrival hclk, slow/typ/fast                0.756 / 0.479 / 0.318 ns       0.726 / 0.456 / 0.301 ns
port-register skew                              0.173 ns                       0.184 ns
workload power, 120 MHz                         26.86 mW (goal 28.0)           28.12 mW (goal 29.0)
workload power, 150 MHz                         33.40 mW (goal 35.0)           34.96 mW (goal 36.0)
IR drop, 120 / 150 MHz                          0.090 / 0.112%                 0.047 / 0.059%
registers / clock tree / combinational          12.09 / 4.36 / 6.16 mW         12.18 / 6.21 / 5.89 mW
timing-repair buffers / SRAMs                   1.36 / 2.35 mW                 1.68 / 1.60 mW
clock tree cells                                1,154                          1,653
registers behind a clock gate                   97.7%                          97.7%
synthesized cells / registers                   44,904 / 6,194                 44,911 / 6,218
placed cells                                    51,491                         54,243
die                                             1592.64 x 1341.9 um            1592.64 x 1496.88 um
starting utilization                            53.5%                          54.0%
wire length                                     2.70 m                         2.68 m
throughput, 120 / 150 MHz                       30.001 / 37.498 Msps           30.001 / 37.498 Msps
latency, vid / te                               5 / 9 cycles                   5 / 9 cycles
coverage, lines / branches                      99.7 / 99.6%                   99.7 / 99.6%
mutants, all / control, by the testbench alone  96.7 / 100%                    100 / 100%
rtl check points on random cycles               389 of 19,008                  400 of 19,092
exceptions / multicycle paths                   13 / 3                         13 / 3
DRC markers                                     3 (density, listed)            3 (density, listed)
LVS, antennas                                   clean, 0                       clean, 0
stricter antenna deck                           0 markers                      0 markers
==============================================  =============================  ========================

Failed or unchecked
-------------------

- The first full sign-off of the derivative failed DRC on Metal2 to Metal4
  in the window at the notch. With the new fill the three layers are over
  25% by ``make density``, and the release run's DRC finds only the listed
  markers.
- Activ and Metal1 in the window at the notch and TopMetal2 stay open at
  both levels (``signoff/pending``). The AFE must bring 6.6% Activ and 6.5%
  Metal1 in its part of the derivative's window.
- The 'tool:' row on fill extraction stands at both levels. On the
  derivative, sign-off's SPEFs with two different fills (310,763 and
  310,810 shapes) are the same apart from their date line, and
  ``make fill-timing`` stands in for sign-off's slack with fill.
- ``bench_150``: at 6.667 ns ``commit_mid`` fails at both levels and so
  does the derivative's ``echo_delays``, because their vectors hold the
  landing periods measured at 120 MHz (1739 and 1628, against 1742 and
  1629). Their copies with the landing measured at 6.667 ns pass in
  ``make bench-150-extra``. Sign-off runs the bench at 8.333 ns.
- The rtl check rests 400 of 19,092 compare points of the derivative on
  random cycles (the base: 389 of 19,008).
- The base's free-running SRAM clock leaves 0.1 ns between the end of the
  512x16's read at slow (6.56 ns by its Liberty, before the 5% OCV derate)
  and the idle phase 2 edge at 150 MHz. With the derate the read would end
  at about 6.88 ns, after that edge. The plan kept the base unchanged, and
  no check holds this margin (design review finding H5).
- The derivative's SRAMs show less power than the plan expected, since
  sign-off's table charges them by clock edge. Whether the idle edges of
  the base's free-running SRAM clock cost what the table charges was not
  checked (section *Power by class*).
- CI (``.ci/run``, 14 steps, the two levels side by side) passed on a clean
  checkout of 430a837 in 3253 s while the release run loaded the machine,
  and on one of f3b0744 in 1014 s beside the end of the release run. It was
  not timed on an idle machine.
- ``signoff run --release`` was not run, since it does not accept the
  listed density markers.
- The derivative's ``hclk`` skew at slow (0.309 ns) is above the 0.3 ns that
  the tree builder aims at, within 0.6 ns, as in the base.
- At 54% the derivative's outline leaves 1,089 um2 of core, so its height is
  pinned, and a larger netlist would have to be judged against 55% in the
  same outline.
- The stricter antenna deck (``make LEVEL=castlegar_dfe_lr antenna-strict``)
  found 0 markers on its 31 rules on the derivative's GDS, in the same trial
  checkout, in about 23 minutes. It is not part of ``make signoff``.
