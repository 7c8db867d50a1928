Release 3.0
===========

Release 3.0 is a new set of base layers for ``castlegar_dfe`` that takes
release 2.0's place in the chip and adds a 150 MHz speed grade: one layout
that meets everything release 2.0 meets at 120 MHz (mode ``func``) and
closes again with ``core_clk`` at 6.667 ns (mode ``func150``), with the same
function, register map, cycles at the ports, outline, pins, pin order and
insertion delay. Unless a row names another run, the figures come from the
release run, ``make signoff`` on a clean checkout of 6c02110.

Path classes of the trial
-------------------------

The trial took release 2.0's RTL through placement with the flow at
6.667 ns (synthesis and placement repair at that period, commit fef733f),
and ``make path-classes`` sorted every setup endpoint by class, at slow with
placement wires and ideal clocks:

=============================  =========  ============  =======  =========
path class                     endpoints  under 0.25    failing  worst, ns
=============================  =========  ============  =======  =========
SRAM read                      40         40            40       -0.504
multipliers                    912        4             0        +0.166
coefficient updaters           3,072      9             0        +0.194
feedback loop and output sum   454        2             0        +0.218
lock detector                  181        0             0        +0.271
echo windows, other            1,680      0             0        +0.313
scan enable                    12,634     0             0        +0.597
ports                          558        0             0        +0.818
reset release                  10,385     0             0        +0.959
clock-gate enables             150        0             0        +1.417
=============================  =========  ============  =======  =========

Synthesis at 6.667 ns gave 44,454 cells (release 2.0: 42,363), most of the
growth in the coefficient updaters. The plan's estimate of about 2,150
endpoints short of 1.67 ns came from release 2.0's database, which had been
synthesized and repaired at 8.333 ns. Re-synthesized at 6.667 ns, only the
SRAM read failed: its clock-to-output at slow (6.25 ns) leaves no room in
one cycle, and the placement repair gave up on it. The next class, the
multipliers, started at the region's shared phase register
(``u_sample_input.phase[1]``) and reached the coefficient multiplexers
through its buffer tree. Scan enable and reset release were timed, and
repaired, like any path and kept more than 0.5 ns.

Fixes and their gains
---------------------

Each change was judged at placement against the trial, then on the routed
layout:

===========================================  ===========  ===========  ============  ===========
change                                       SRAM read    multipliers  worst class   120 MHz
                                             (placed)     (placed)     (placed)      power
===========================================  ===========  ===========  ============  ===========
trial, release 2.0's RTL at 6.667 ns         -0.504       +0.166       -0.504        not routed
SRAM read over two cycles                    +4.995       +0.551       +0.537        not routed
and two select registers per multiplier      +5.374       +0.668       +0.630        28.65 mW
one select register per multiplier           +4.950       +0.608       +0.608        27.61 mW
and the tree below (released)                as above     as above     as above      26.86 mW
===========================================  ===========  ===========  ============  ===========

The second row is the SRAM change alone, with the multicycle path given to
the layout but not yet to synthesis. From the third row on, synthesis sees
it too.

*SRAM read.* The window now forms its read address in phase 0 from the
landed delay, reads on the phase 1 edge, makes no access on the phase 2
edge, and captures and writes on the boundary. A multicycle path of two
(setup) and one (hold) from the SRAM clock pin to the 40 capture registers
gives the capture its two cycles. An assertion in ``echo_window`` holds the
schedule in every simulation, and ``make sram-schedule-bad`` in CI sees it
stop a copy that reads on the phase 2 edge (the bench alone passes that
copy)::

    [6663000] %Error: echo_window.sv:145: Assertion failed in castlegar_dfe_tb.dut.echo[0].u_window:
        echo window SRAM: capture not two cycles after its read

Synthesis builds nothing for the assertion (the netlist is the same without
it). With the read fixed, the placement repair no longer stalls, and every
other class cleared the margin too.

*Operand selects.* Each of the 18 multipliers first got two one-hot select
registers (coefficient and data operand, partial sum). They added 150
registers, and the first routed layout drew 28.65 mW at 120 MHz, over the
28.0 mW goal: the selects switch in every cycle, and sign-off's table put
about 12 uW on each with its clock leaves. One register per multiplier
serves all three choices: 72 registers, 27.61 mW, and the multipliers'
worst path +0.608 ns at placement with no path through the phase copies.

*Multiplier structure.* Synthesis builds each product as it rates best
under the clock. At 6.667 ns all 18 are radix-4 digits summed in one tree
with a carry network shaped to their inputs' arrival (its estimate report:
``sum of product 14 x 10 in digits of radix 4``). A variant kept the product
in carry-save form, as two registered halves of the data operand resolved
in the accumulate cycle. It removed the carry network from the multiply
cycle, but it added 227 registers and about 2,000 cells (47,017 cells, an
estimated 1.6 mW at 120 MHz), and once the SRAM read was met it gained
nothing measurable: every variant's multipliers lay at +0.52 to +0.63 ns
in six placements each, whose spread (about 0.3 ns) was larger than the
differences. The synthesized form stays.

*Scan enable.* The flow timed ``scan_en`` with a 2 ns budget against the
core period, as if it switched in every functional cycle. It now times it
where it switches, over the 40 ns shift period with the tester's 10 ns,
and both functional modes hold it at 0 as sign-off does. Its class went
from +0.597 to +22.1 ns, and its tree no longer competes for the core
period.

*Resets and broadcasts.* Reset release (+0.713 ns placed) and the freeze
and adapt-enable broadcasts into the clock gates' enables (+1.868 ns) are
timed at 6.667 ns like any path and needed no change.

*Clock tree.* With the flow at 6.667 ns the tree came out late: on the
first routed layout ``make check-clocks`` gave ``core_clk`` a mean arrival of
1.503, 0.935 and 0.611 ns at slow, typical and fast, 84 and 55 ps above
release 1.2's at slow and typical (2 misses). Register by register against
release 2.0's tree, all of the extra delay lay ahead of the gates: the
builder put 4.41 buffer levels between the root and the gates on average,
against 3.56, and reached the gates 0.13 ns later, while the branches
behind the gates were unchanged (three levels, 0.47 ns). Looking at the
150 MHz data paths added about 48 ps of it. The stage now builds each gated
branch of more than eight registers by hand, one inverter beside the gate
and inverting leaves of at most eight, as it does for ``hclk`` (about
0.39 ns). The builder balances the rest with ``-no_timing`` and
``-no_gate_clones``, and the trim sizes its first level behind the root as
one more step, since the trunk and root alone moved the mean in steps of 8,
80 and 125 ps. Variants measured at the tree stage on the trial's placement
(stage power is an estimate with placement wires and the workload's
activity):

======================================  ================  =========  ==============
core_clk tree                           stage mean, ns    skew, ps   stage power
======================================  ================  =========  ==============
builder, as in release 2.0              1.587             385        5.57 mW
builder without data paths              1.539             203        5.69 mW
buf_8 leaves                            1.500             409        6.61 mW
builder's own gate copies (450)         1.398, trimmed    434        8.82 mW
                                        to 1.486
gate copies by hand, per 16 registers   1.342, trimmed    -          7.41 mW
                                        to 1.447
inverters behind the gates (released)   1.422, trimmed    173        about 0.8 mW
                                        to 1.454                     under the first
======================================  ================  =========  ==============

The hand-built branches routed within 28 ps of release 1.2's mean at every
corner on three placements (the trial's, release 2.0's and an earlier one
of this RTL), and within 33 ps on the release layout. The old tree missed
on both placements on which it was routed.

Verdict
-------

The release run took 44 min 59 s on 8 threads, both configurations included. It rebuilt the layout from
synthesis, passed every own check (``make checks``) and gave, on the main
configuration:

::

    SIGNOFF OPEN castlegar_dfe (not signed off): 30 passed; open: drc;
        not applicable: frozen, levels, faults
    OPEN  drc          3 of 6 items passed
            fail rule/AFil.g2: 1 of '5.6. AFil.g2: Min. Activ coverage ratio for any
                 800.0 x 800.0 µm2 chip area [%]: 25.00.' at (400.00, 941.90)
            fail rule/M1Fil.h: 1 of '5.18. M1Fil.h: ...' at (400.00, 941.90)
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... synth_cells=44904 ... power_mw=26.856 period_ns=8.333
        setup_slack_ns=0.47737 hold_slack_ns=0.1256 ... multicycles=3

and on the 150 MHz configuration (``make signoff-150``, lock, bench,
placement, power, IR drop and goals):

::

    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        3 of 3 items passed
    figures: power_mw=33.397 ir_drop_pct=0.1125 workload_ns=333354.7

The three DRC markers are the listed density rows, the same rules as in
releases 1.1 to 2.0. Every other check passed. The layout is the one of the
working build's sign-off of the same commit (its DEF is byte for byte the
same), on which the stricter antenna deck (``make antenna-strict``) found 0
markers on its 31 rules in 13 min 22 s. CI (``.ci/run``, 8 steps) passed on
a clean checkout of 6c02110 in 12 min 57 s. ``setup_slack_ns`` is the
worst over the modes, that of ``func150`` at slow.

Release 2.0 against release 3.0
-------------------------------

Figures of the main configuration from the release runs of de36683 and
of this commit, and of the 150 MHz configuration. Release 2.0's 150 MHz
figures are those of its layout with the workload at 6.667 ns, which does
not meet 150 MHz.

=========================================  ===================  ===================
figure                                     release 2.0          release 3.0
=========================================  ===================  ===================
setup at slow, ``func150`` (6.667 ns)      about -1.4 ns        +0.477 ns
setup at slow, ``func`` / ``shift``        +0.467 / +1.571 ns   +2.143 / +2.663 ns
hold at fast, every mode                   +0.098 ns            +0.126 ns
setup / hold with fill (``func150``)       not timed            +0.390 / +0.127 ns
clock skew, core_clk / hclk (slow)         0.281 / 0.341 ns     0.209 / 0.320 ns
mean arrival core_clk, slow/typ/fast       1.447 / 0.898 /      1.452 / 0.893 /
                                           0.582 ns             0.575 ns
mean arrival hclk, slow/typ/fast           0.747 / 0.474 /      0.756 / 0.479 /
                                           0.316 ns             0.318 ns
port-register skew                         0.173 ns             0.173 ns
workload power, 120 MHz                    26.50 mW             26.86 mW
workload power, 150 MHz                    32.96 mW             33.40 mW
IR drop, 120 / 150 MHz                     0.066 / 0.083%       0.090 / 0.112%
registers / clock tree / combinational     11.50 / 4.79 /       12.09 / 4.36 /
(mW at 120 MHz)                            5.95 mW              6.16 mW
timing-repair buffers (mW at 120 MHz)      1.42                 1.36
clock tree cells                           1,333                1,154
registers behind a clock gate              97.7%                97.7%
synthesized cells                          42,363               44,904
registers                                  6,122                6,194
placed cells                               50,705               51,491
starting utilization                       51.9%                53.5%
wire length                                2.55 m               2.70 m
throughput, 120 / 150 MHz                  30.001 Msps / not    30.001 / 37.498
                                           measured             Msps
latency, vid / te                          5 / 9 cycles         5 / 9 cycles
coverage, lines / branches                 99.7 / 99.6%         99.7 / 99.6%
mutants, all / control                     100 / 100%           100 / 100% (96.7 /
                                                                100% by the
                                                                testbench alone)
rtl check points on random cycles          390 of 18,792        389 of 19,008
DRC markers                                3 (density, listed)  3 (density, listed)
stricter antenna deck                      not run              0 markers
LEF pins and outline                       -                    identical to 2.0's
=========================================  ===================  ===================

Release 2.0's 150 MHz setup is the plan's placed estimate on its database.
The timing models
compared by ``scripts/compare_views.py`` (slow, functional): ``core_clk``'s
minimum clock tree path rose from 0.99 to 1.26 ns and its maximum from
1.38 to 1.48 ns (fall), since the SRAM clock pins are now reached about
0.11 ns before the registers' mean against 0.34 ns; ``hclk``'s moved by
-32 to +5 ps. The ``core_clk`` pin's capacitance fell from 63.2 to 52.9 fF
(the trunk trimmed to buf_8), ``hclk``'s rose from 44.6 to 45.7 fF.
``scan_out[8]`` no longer carries the same signal as ``hrdata[17]``, since
chain 8 now ends on ``u_config_transfer.settle_count[2]``, which drives no port.

Function
--------

The locked testbench (release 2.0's, with ``tests/cases/`` and ``extra/``)
passes unchanged on the RTL at 8.333 ns (``make bench``, 12 of 12), and
sign-off's bench and gate-level runs pass on the RTL and both netlists.
Latency stays 5 and 9 cycles exactly in every run. At 6.667 ns eleven of
the twelve runs pass and the workload gives 37.498 Msps. ``commit_mid``
does not pass at 6.667 ns, on release 2.0's RTL as on this one::

    commit_mid: unpaused change at line 6921: CONFIG_LANDED reads period 1742, the model landed it in period 1739

Its vectors hold the landing period that was measured at 120 MHz for a
commit made while the engine runs. The handshake takes the same time on
``hclk`` at either grade, so at 150 MHz the commit lands three periods
later, and the vectors, which the locked model wrote, expect the earlier
period. The design lands the set on the first period boundary after it
arrives at both grades, as the specification states. ``make bench-150``
runs every case at 6.667 ns, fails on ``commit_mid`` and stands in
``signoff/pending`` as ``bench_150``. Sign-off runs the bench at 8.333 ns,
where all twelve runs pass.

The lock now holds the limits of both grades, so the sign-off of release
2.0's checkout stops at the lock check. ``signoff lock`` on a checkout of
de36683::

    fail files: 1 of 57 locked files are missing or changed: signoff/castlegar_dfe.limits.toml
    pass pending: 0 pending rows are not on the locked list
    LOCK FAIL

Without ``func150`` in the configuration, the early run fails as the
review's finding G2 expects::

    FAIL  sdc          22 of 23 items passed, 35 s
            fail unmatched: 2 tighter limits bind nothing (...): [[timing.clock]] func150 matches no mode,
                 [[timing.port]] func150 matches no mode

Failed or unchecked
-------------------

- The density rows of the window at the notch (Activ 21.96% and Metal1
  22.25% of the whole window) and of TopMetal2 stay open, as in every
  release since 1.1. Metal3 missed in that window on the first full run
  (24.87%, M3Fil.h), because the fill stage spares five times as many nets
  at 150 MHz; the spared nets there now keep the kit's distance, and
  ``make fill-timing`` passes with the new fill.
- The 'tool:' row on fill extraction stands: sign-off's SPEFs of this
  layout with and without its 295,968 fill shapes are byte for byte the
  same, at all three corners.
- ``commit_mid`` fails at 6.667 ns (``bench_150`` in ``signoff/pending``).
- The mutation check binds at 96.7% by the testbench alone, since its one
  survivor (bit 3 of the blind echo step) is caught only by the extra case.
- The timing models' clock tree paths moved although the mean arrival at
  the registers did not (see the table): the SRAM clock pins are now
  reached about 0.11 ns before the registers' mean at slow, against 0.34 ns
  in release 2.0, and the model's minimum clock tree path rose by 0.27 ns.
  The chip balances to the mean arrival, which the drop-in bound holds.
- ``signoff run --release`` was not run, since it does not accept the
  listed density markers.
- The select registers add 72 registers that switch in every cycle. The
  plan's first form (two per multiplier) was dropped for power, and no
  smaller form was tried.
- Four clock gates of the echo windows clock no register (phase 0 of a
  window at 6 taps), as in every release.
