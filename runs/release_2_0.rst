Release 2.0
===========

Release 2.0 is a new set of base layers for ``castlegar_dfe`` that takes
release 1.2's place in the chip: the same function and register map, the
same outline, pins and pin order, and the same mean clock arrival at the
registers within 50 ps (``core_clk``) and 100 ps (``hclk``). Its job was to
bring the workload power at typical from release 1.2's 34.65 mW to at most
28.0 mW, a goal in the sign-off configuration. Unless a row names another
run, the figures come from the release run, ``make signoff`` on a clean
checkout of de36683.

Verdict
-------

The release run took 30 min 14 s on 8 threads. It rebuilt the layout from
synthesis, passed every own check (``make checks``) and gave:

::

    SIGNOFF OPEN castlegar_dfe (not signed off): 30 passed; open: drc;
        not applicable: frozen, levels, faults
    OPEN  drc          3 of 6 items passed, 1430 s
            fail rule/AFil.g2: 1 of '5.6. AFil.g2: Min. Activ coverage ratio for any
                 800.0 x 800.0 µm2 chip area [%]: 25.00.' at (400.00, 941.90)
            fail rule/M1Fil.h: 1 of '5.18. M1Fil.h: ...' at (400.00, 941.90)
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=42363 ... power_mw=26.503 period_ns=8.333
        setup_slack_ns=0.46674 hold_slack_ns=0.097624

The three DRC markers are the listed density rows of the window at the
notch and of TopMetal2, the same rules as in release 1.1 and 1.2. Every
other check passed, the power goal included.

Function first
--------------

Revision 01 is folded into ``rtl/``, the testbench, the model and the
vectors exactly as its patch had them (commit 88d3bb3), and the bench run
``lock_lost`` joins the make targets. The testbench and vectors then equal
the locked ones. ``ID`` stays 0xCA5D0106, since its ``REVISION`` field names
the programming model, which release 2.0 keeps. The level
``castlegar_dfe_rev01``, its ECO scripts and its CI steps left the head.

The lock now holds release 1.2's testbench, so the sign-off of an older
release's checkout stops at the lock check. ``signoff lock`` on a checkout of
04a0f88 (the same on 9680181)::

    fail files: 2 of 51 locked files are missing or changed: tb/castlegar_dfe_tb.sv, tests/cases/echo_delays/actions.hex
    pass pending: 0 pending rows are not on the locked list
    LOCK FAIL

Each older release's own signed result stands in its run record.

Where the power went
--------------------

``scripts/power_breakdown.py`` reads sign-off's per-instance power table
and sums it by class and by unit (``make power-breakdown``). On release
1.2's table it gives sign-off's 34.65 mW. The plan's figures for the clock
tree (7.33 mW, 1,152 buffers) leave out our two trunk buffers (0.075 mW),
which the script counts with the tree, and its 1.1 mW of timing-repair
buffers are the setup buffers alone (``rebuffer*``), where the script also
counts hold, fanout and port buffers. It stops on a line that it cannot
parse, as on a copy of the table with one broken number::

    power_breakdown: bad/value.tsv:70001: switching_w of FILLER_ECO_286_2183 is not a number ('0.0x3')

==========================  =============  =============
class, mW                   release 1.2    release 2.0
==========================  =============  =============
registers                   17.27          11.50
clock tree cells            7.40 (1,154)   4.79 (1,333)
clock gates                 0.45 (111)     0.47 (142)
combinational               5.78           5.95
timing-repair buffers       1.37           1.42
SRAMs                       2.35           2.35
decap and fill              0.04           0.04
total                       34.65          26.50
==========================  =============  =============

The held data of the five units that the plan named:

========================  ====================  ====================
unit, registers and mW    release 1.2           release 2.0
========================  ====================  ====================
configuration transfer    728, 4.83             728, 0.12
AHB registers             398, 1.21             398, 0.06
status transfer           202, 0.79             204, 0.12
coefficient access        124, 0.56             124, 0.04
coefficient port          68, 0.44              68, 0.10
========================  ====================  ====================

Registers behind a clock gate went from 4,530 of 6,119 (74.0%) to 5,982 of
6,122 (97.7%). The ungated rest are the input stage's port registers and
phase copies, bus state, counters, handshake levels, synchronizers and the
54 spare flops.

The changes and their gains
---------------------------

Each change was judged first at the tree stage, with the workload's
activity on the stage's netlist and placement parasitics in the same timer
as sign-off's power check (release 1.2's tree stage gave 35.55 mW there,
0.9 mW above its routed figure), and then by sign-off's power check on the
routed layout.

=========================================================  ===========  ===========
change                                                     tree stage   signed off
=========================================================  ===========  ===========
release 1.2                                                35.55 mW     34.65 mW
held data behind 30 clock gates, stock tree                28.04 mW     27.23 mW
tree for power (gates moved, small leaves, hclk by hand)   not run      26.50 mW
=========================================================  ===========  ===========

*Gating the held data.* The configuration receive register and active set,
the AHB configuration registers (one gate per bus register), ``hrdata``, the
status hold register and fabric copy, and the coefficient access and port
holding registers now load through ``clock_gate`` at their load term, and
their recirculating multiplexers went. A read right behind a write to the
same register takes the written word through a bypass after the register.
Synthesis fell from 45,749 cells (release 1.1's base, 46,068 with revision
01) to 42,363, and starting utilization from 53.5% to 51.9%. The first
sign-off of this netlist with the stock tree gave 27.23 mW: registers 17.27
to 11.52 mW and the tree 7.40 to 5.58 mW, since the leaves behind closed
gates no longer switch. The 12 locked bench runs pass on the gated RTL and,
in sign-off's gate-level runs, on the synthesized and final netlists (24 of
24), the bus and core reset runs and ``preload_mid`` among them (review
finding P3). The 12 four-state runs pass on the RTL and on its synthesized
netlist (``make -f tools/sim.mk xcheck`` and ``xcheck-netlist``, run on the
first build of this RTL). The crossing check passes with the gates in the
load paths. The first sign-off failed three other ways, each fixed before
the next run:

- The window at the notch missed M2Fil.h (Metal2 44.2% of the L's part,
  24.52% of the whole window). With fewer cells and wires there, Metal2
  joins Metal3 in the fill's local rule for that window.
- The mutation check left ``core_config[328]`` (bit 3 of the blind echo
  step) stuck at 1 alive, because every case keeps that bit set. An extra
  bench case, ``lock_switch`` with a blind echo step of 16, catches it
  (954 mismatches); the testbench itself stays as locked.
- The mean clock arrival missed: ``core_clk`` 60 ps and ``hclk`` 315 ps late
  at slow (``make check-clocks``, 2 misses).

*The clock tree.* The builder put three buffer levels in front of the
``hclk`` gates and two behind them, and each gate, a single-strength cell,
drove its leaves over long wires (0.36 ns). Tree-stage variants of the
builder's settings (leaf slew 0.15 to 0.20 ns, gates moved or not, a held
root at the pin) brought the tree's estimated power from 5.97 to 4.41 mW but
never ``hclk`` below 0.995 ns at slow. The ``hclk`` tree is now built by the
stage's own script: an inverting root at the pin, inverting branches of
at most eight gates, one small inverter behind each gate and inverting
leaves of at most eight registers, a copy of the gate with 99 registers,
and the same two inverters behind a stand-in buffer for the registers
without a gate. For ``core_clk`` the builder aims at 0.2 ns of slew with
buf_4 leaves and buf_16 upper levels, and every clock gate is first moved to
the centre of its registers (137 gates, 190 um on average). Routed:

===================================================  ===========  ============  ============
tree (routed)                                        power        core_clk      hclk
                                                                  slow, ns      slow, ns
===================================================  ===========  ============  ============
stock, on the gated netlist                          27.23 mW     1.479         1.047
hclk by hand with an inv_4 root, buf_2 leaves        25.93 mW     1.464         0.894
hclk by hand, inv_16 root, buf_2 leaves              25.99 mW     1.465         0.752
hclk by hand, inv_16 root, buf_4 leaves (released)   26.50 mW     1.447         0.747
===================================================  ===========  ============  ============

The buf_2 leaves saved another 0.5 mW, but left ``core_clk`` 46 ps above
release 1.2 at slow, so buf_4 was taken. An inv_4 leaf over the registers
without a gate, which lie far apart, gave 161 ps of clock slew at typical
(8 pins over sign-off's 150 ps), and an inv_8 there passes. Some early
routed figures of the hand-built tree (0.60 and 0.72 ns for ``hclk``) were
wrong: its inverters and their nets had the same names, so extraction lost
those nets' wires. Sign-off's power check caught it when its netlist read
refused the duplicate names; the nets now carry their own names, and only
runs after that stand in this record.

*Other classes.* The SRAMs already take their enable only in the two cycles
of each output period in which they write and read, and the kit's model
gives an idle clock edge no energy, so their 2.35 mW is the accesses that
the function needs. The multipliers are time-shared and used in every
cycle, and a frozen cycle already stops their registers through the bank
gates, so no operand isolation had a cost to remove. The timing-repair
buffers (1.42 mW) were left to the flow's margins, which release 2.0 keeps.

Clock tree and insertion delay
------------------------------

``make check-clocks`` on the final layout (release 1.2's figures from its
release run):

==========  ======  ===================  ===================  ================
clock       corner  mean arrival, ns     skew, ns             change of mean
==========  ======  ===================  ===================  ================
core_clk    slow    1.419 / 1.447        0.145 / 0.281        +28 ps
core_clk    typ     0.880 / 0.898        0.080 / 0.171        +18 ps
core_clk    fast    0.577 / 0.582        0.051 / 0.107        +5 ps
hclk        slow    0.732 / 0.747        0.026 / 0.341        +15 ps
hclk        typ     0.460 / 0.474        0.014 / 0.220        +14 ps
hclk        fast    0.310 / 0.316        0.009 / 0.144        +6 ps
==========  ======  ===================  ===================  ================

With the fill as grounded metal (``make fill-timing``) the skew is 0.249 ns
for ``core_clk`` and 0.361 ns for ``hclk`` over the block at slow, within
0.6 ns (release 1.2: 0.126 ns for ``core_clk``). The fill moves no
register's clock arrival by more than 74 ps. The ``hclk`` skew grew because the registers without a gate are
reached without the gate's delay.

Tree cells by size, with their power at typical from sign-off's table
(release 1.2's trunk buffers are two of its buf_16, release 2.0's trunk
and ``hclk`` cells are among its own):

==============  =====================  =====================
cell            release 1.2            release 2.0
==============  =====================  =====================
sg13g2_buf_16   65, 1.581 mW           135, 1.879 mW
sg13g2_buf_8    598, 3.595 mW          22, 0.144 mW
sg13g2_buf_4    382, 2.026 mW          1,016, 2.592 mW
sg13g2_buf_2    109, 0.203 mW          45, 0.075 mW
sg13g2_inv_16                          1, 0.016 mW
sg13g2_inv_8                           10, 0.058 mW
sg13g2_inv_4                           104, 0.024 mW
total           1,154, 7.405 mW        1,333, 4.787 mW
==============  =====================  =====================

Of release 2.0's cells, 1,215 are on ``core_clk`` and 118 on ``hclk``.

The timing views of both releases were compared with
``scripts/compare_views.py``. The LEF's pins, outline and size are
identical. The views' clock insertion (the mean of the minimum and maximum
clock tree paths) moved by -4.8 ps for ``core_clk`` and -57.7 ps for
``hclk`` at slow (-7.6 and -33.8 ps at fast). The ``hclk`` pin's
capacitance rose from 19.6 to 44.5 fF, the input of the inverting root,
and ``core_clk``'s from 57.3 to 61.7 fF. The AHB setup requirements fell by
up to 2.7 ns and some hold requirements rose (``hwdata[18]`` by 1.0 ns at
slow), since the held data's multiplexers left those paths; sign-off's port
budgets pass. ``scan_out[8]`` now ends on the register of ``hrdata[17]``, so
the views give the two outputs as the same signal.

Sign-off figures against release 1.2
------------------------------------

Release 1.2's figures are those of its release run on ``castlegar_dfe_rev01``.

==================================  ======================  ======================
figure                              release 1.2             release 2.0
==================================  ======================  ======================
workload power, typical             34.66 mW                26.50 mW
of it: sequential / clock / macro   17.27 / 7.85 / 2.35 mW  11.50 / 5.25 / 2.35 mW
setup, slow, func / shift           +0.466 / +1.537 ns      +0.467 / +1.571 ns
hold, fast, func and shift          +0.112 ns               +0.098 ns
with fill (make fill-timing)        +0.425 / +0.112 ns      +0.426 / +0.105 ns
clock skew (sign-off)               0.146 ns                0.337 ns
port-register skew (sign-off)       0.071 ns                0.173 ns
mean arrival (sign-off), core_clk   1.446 / 0.923 / 0.626   1.469 / 0.935 / 0.631
mean arrival (sign-off), hclk       0.760 / 0.492 / 0.342   0.763 / 0.498 / 0.343
worst clock slew at the registers   64.0 ps                 104.7 ps
static IR drop                      0.096% (1.16 mV)        0.066% (0.79 mV)
synthesized cells                   46,068                  42,363
registers                           6,123                   6,122
placed cells                        52,202                  50,705
cell area                           846,307 um2             827,363 um2
starting utilization                53.5%                   51.9%
wire length                         2.636 m                 2.551 m
vias                                420,395                 400,182
DRC markers                         3 (density, listed)     3 (density, listed)
coverage, lines / branches          100 / 100%              99.7 / 99.6%
mutants, all / control              100 / 100%              100 / 100% (96.7 / 100% by the testbench alone)
rtl check points on random cycles   389 of 18,795           390 of 18,792
decap                               1,799 pF                1,862 pF
==================================  ======================  ======================

The mean arrivals in this table are sign-off's own (late arrivals over every
clock pin, the SRAMs' included), in ns at slow, typical and fast; ``make
check-clocks`` gives the figures that the chip balances to, in the table
above. Hold at fast fell by 14 ps to +0.098 ns, 2 ps under the flow's hold
margin of 0.1 ns in sign-off's extraction and above it with the fill as
grounded metal (+0.105 ns).

What failed or was not checked
------------------------------

- The first sign-off of the gated netlist failed on density (M2Fil.h),
  record and the clock targets, as described above.
- The hand-built ``hclk`` tree's skew at slow (0.341 ns) is above the 0.3 ns
  that the tree builder aims at, though within the 0.6 ns limit.
- The stricter antenna deck (``make antenna-strict``) and ``signoff run
  --release`` were not run on release 2.0.
- The extra bench case counts for the mutation check but not at a release,
  where the testbench's own runs give 96.7% of the drawn mutants.
- Sign-off's extraction still leaves the database's fill out: its SPEF of
  each corner with and without the 300,481 fill shapes of the first gated
  layout differed only in the date line. ``make fill-timing`` stands in.
- Four clock gates of the echo windows (``phase_gate[0]``) clock no
  register, as in every release since 1.0; together they draw 0.016 mW.
