# Castlegar-DFE

Castlegar-DFE is the adaptive coax equalizer of one channel of a four-input
HD-analog DVR receiver. It is a fractionally spaced decision feedback
equalizer (24 feedforward taps at T/2, 16 feedback taps) with a four-window
echo canceller whose bulk delays sit in four 512 x 16 SRAMs. Sign-data LMS
trains all coefficients on the sync tips, back porches and sync edges of each
line, and a lock detector switches it from blind to decision-directed mode.
It takes 10-bit samples at 60 Msps and returns equalized samples at 30 Msps,
with a 12-bit timing error for the line-lock loop and an AHB-Lite register
slave on an asynchronous 50 MHz fabric clock. It is hardened as one L-shaped
macro, `castlegar_dfe`, on IHP SG13G2 at 120 MHz.

![Routed block: the notch at the top left, the four SRAMs on the south edge](doc/castlegar_dfe_layout.png)

The picture is generated from the routed layout by `make picture`.

**Release 2.0 is commit de36683.** It is a new set of base layers that
takes release 1.2's place in the chip: the same function and register map,
outline, pins, pin order and clock insertion delay, at 26.5 mW of workload
power against release 1.2's 34.65 mW. Revision 01 (`STATUS[6]` `LOCK_LOST`,
`ID` 0xCA5D0106) is now part of the RTL, the held data of the crossings and
the AHB registers sits behind clock gates, and the clock tree is planned
for power. Later commits change documents only.

Release 2.0 is not signed off: sign-off gives `SIGNOFF OPEN`, with only the
listed density misses of Activ and Metal1 in one window at the notch and of
TopMetal2 (Status).

| release | commit | what it is | how it is rebuilt |
|---|---|---|---|
| 2.0 | de36683 | new base layers for power, drop-in for 1.2 | `make signoff` on its checkout |
| 1.2 | 04a0f88 | revision 01 of 1.1's layout, metal-only, on 18 spare cells | `make signoff` on its checkout (both levels) |
| 1.1 | 9680181 | 1.0's RTL with decap, spare cells, metal fill and shift views | `make signoff` on its checkout |
| 1.0 | 531a181 | the first signed-off block | `make signoff` on its checkout |

Each checkout rebuilds its release from its own files. The sign-off lock now
holds release 1.2's testbench and vectors, so the sign-off of a checkout of
1.2, 1.1 or 1.0 stops at the lock check, on `tb/castlegar_dfe_tb.sv` and
`tests/cases/echo_delays/actions.hex`. Their signed results stand in their
run records.

## Targets and results

The figures come from `make signoff` on a clean checkout of commit
de36683 (release run, 30 minutes, run record *Release 2.0*), which rebuilt
the layout from synthesis and ran sign-off and the project's own checks.

| target | specification | measured |
|---|---|---|
| core clock, setup at slow 1.08 V 125 C | 120 MHz, 0.25 ns uncertainty, 5% OCV | +0.467 ns slack (func), +1.571 ns (shift); with the fill as grounded metal +0.426 and +1.225 ns (`make fill-timing`) |
| hold at fast 1.32 V -40 C | 0.05 ns uncertainty | +0.098 ns slack (func and shift; release 1.2: +0.112 ns), +0.105 ns with the fill |
| fabric clock | 50 MHz, 0.6 ns setup uncertainty | met within the slack above |
| clock skew | within 0.6 ns | 0.281 ns core_clk, 0.341 ns hclk (`make check-clocks`); 0.249 and 0.361 ns with fill |
| mean clock arrival (drop-in) | release 1.2's, within 50 ps core_clk and 100 ps hclk | core_clk 1.447 / 0.898 / 0.582 ns, hclk 0.747 / 0.474 / 0.316 ns at slow / typical / fast (+28 ps at most) |
| port budgets | in 3.3, te 3.3, vid 4.2, AHB 9 ns | met, port-register skew 0.173 ns |
| throughput | 30 Msps | 30.001 Msps (bench run `workload`) |
| latency to `vid_data` / `te_data` | at most 12 cycles, exactly 5 / 9 by the specification | 5 / 9 cycles, checked exactly in every bench run |
| workload power, typical | at most 28.0 mW (goal of release 2.0) | 26.50 mW (release 1.2: 34.65 mW) |
| static IR drop | within 2% per rail | 0.066% (feeds at the assumed TopMetal2 crossings) |
| DRC, LVS, antennas | clean | LVS clean, 0 antenna faults; DRC 3 markers, all density (listed) |
| metal density | the kit's density rules | met over the L on every layer; the window at the notch misses on Activ and Metal1, and TopMetal2 is the chip's (listed) |
| layers | Metal1 to TopMetal1 | signals on Metal2 to Metal5, supply to TopMetal1 |
| outline | L, notch W/3 x 2H/5 at the northwest, frozen | 1592.64 x 1341.9 um (2,137,164 um2), notch 530.88 x 536.76 um, LEF pins identical to release 1.2's |
| starting utilization | 54% over the L at the freeze, at most 55% in the same outline | 51.9% (`make check`) |
| size | planned 46,000 synthesized, at most release 1.2's 46,068 | 42,363 synthesized, 50,705 placed, 534 spare cells among them |
| full scan | 9 chains, scan shift at 25 MHz | 9 chains shift a pattern through (`make check-scan`) |
| coverage | 90% lines and branches | 99.7% lines, 99.6% branches |
| mutants | 85% of 30, 70% of 20 control | 30 of 30, 20 of 20 (with the extra bench case) |

The plan counted on about 32,000 placed cells. ECHO_TAPS is 6, the tap
count that comes nearest it (run record *Trial synthesis at 6, 8 and 10 echo
taps*), and the planned size was corrected to the measured 46,000
synthesized cells. The design was neither padded nor cut.

## Status

The RTL was frozen at commit 0813a4e with the outline. Three changes
followed, each with its reason in the specification: the clock gates' test
enable became `scan_en` alone (commit aba4577), revision 01 came into the
RTL from release 1.2's patch (commit 88d3bb3), and the held data went
behind clock gates for release 2.0's power goal (commit aaebf38). The
outline is pinned in `flow/settings.tcl`.

Closed: the specification, the reference model and its vectors, the
full-size RTL with its testbench, the layout to GDS inside the frozen outline
with its ECO stage, decap, spare cells and metal fill, the hand-off views of
both modes, and release 2.0's power goal. Every sign-off check but DRC
passes, and DRC finds only the three density markers below. The project's
own checks pass: floorplan, pins, spare cells and chains, clock skew and
mean arrival at every corner, scan shift through all nine chains, timing and
clock skew with the fill as grounded metal, decap, and the four-state runs on
the RTL and the synthesized netlist. A die one site wider, a tree that
misses the arrival targets and a broken power table are each seen to fail.

Open, each with its row in `signoff/pending`:

- The 800 um window at the notch, from (0, 541.9) to (800, 1341.9) um, is
  44.5% notch, which the kit's deck counts as empty. Activ (22.1% of the whole window, 39.8% of its part in the L) and
  Metal1 (22.4%, 40.3%) miss 25% there. The AFE must bring the rest in its part
  of the window (integration notes, Metal density).
- TopMetal2 reads 0% against 25%: the layer belongs to the chip's grid.
- Sign-off's extraction leaves the database's fill out, so its slack is that
  of the block without fill (a 'tool:' row, tried again on release 2.0).
  `make fill-timing` times the fill as grounded metal in its place and finds
  every mode and corner within the repair margins and the skew within
  0.6 ns.

Also open or not run:

- The `hclk` tree is built by our own stage script; its skew at slow
  (0.341 ns) is above the 0.3 ns that the tree builder aims at, within the
  0.6 ns limit.
- The `hclk` pin's input capacitance rose from 19.6 to 44.5 fF (the
  inverting root of its tree), and `scan_out[8]` now ends on the register of
  `hrdata[17]` (run record *Release 2.0*, Clock tree and insertion delay).
- The mutation check's survivor on the blind echo step is caught only by an
  extra bench case, which does not count at a release; the testbench is
  locked.
- The rtl check rests 390 of 18,792 compare points on random cycles (release
  1.2: 389 of 18,795).
- `signoff run --release` was not run, since it does not accept the listed
  density markers. The stricter antenna deck (`make antenna-strict`) was last
  run on release 1.1 and found 0 markers.
- The router's own checker reports 26 markers at the notch-edge pins, which
  sign-off does not find.
- Four clock gates of the echo windows clock no register (0.016 mW), as in
  every release.
- The phase-ramp study of the reference model shows the line-lock loop
  overshooting by about half a sample with the centring term on. The loop is
  outside the block.
- A master that breaks AMBA by presenting a transfer while `hresetn` is low
  sees two wait states, then OKAY with no effect.

## Using it

| command | what it does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: the reference model's self-check and vector comparison, sign-off of the sources (lock, design, bench, coverage, mutants), the flow through detailed placement, equivalence of the placed netlist with the RTL, the early sign-off of the placed layout, the floorplan check, and the floorplan check refusing a die one site wider |
| `make bench` | every testbench run in Verilator |
| `make bench-latency-bad` | the bench on a timing-error reference shifted by one sample, which must fail |
| `make signoff` | rebuilds every result from a clean checkout, runs the project's own checks, the whole sign-off and the power breakdown |
| `make power-breakdown` | power by class and by unit from sign-off's table, with the registers behind clock gates |
| `make views` | hand-off views: GDS, LEF, Liberty of both modes at slow and fast, netlist, SPEF, SDC of both modes and the AFE-side pin order |
| `make density`, `make antenna-strict` | metal density against the kit's rules, and the stricter antenna deck, on the final GDS |
| `make fill-timing`, `make decap` | timing with the fill as grounded metal, and the decap of the final against the routed layout |
| `make picture`, `make unit-picture` | the layout picture above, and the placement coloured by unit |
| `make model-study` | the phase-ramp study of the line-lock loop (design review finding R5) |

The project needs the installed `signoff` command, which is its sign-off,
the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts' IHP platform in
`$FLOW_HOME`, Verilator, Yosys, KLayout, OpenROAD, ngspice and Python 3.11. The design tools and
the step that each runs are listed in [tools/README.rst](tools/README.rst).

## Documents

- [Castlegar-DFE specification](doc/specification.rst), with its floorplan and clocking
- [Castlegar-DFE interface](doc/interface.rst): ports and registers
- [Castlegar-DFE design review](doc/design_review.rst): the review of the plan and the runs that cover it
- [Castlegar-DFE chip integration](doc/integration.rst): outline, pins, supply, clocks, resets, test, timing views and density
- [runs](runs/): the table of runs and a record of each run that decided something
