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
macro, `castlegar_dfe`, on IHP SG13G2, in two speed grades of one layout:
120 MHz (30 Msps) and 150 MHz (37.5 Msps).

![Routed block: the notch at the top left, the four SRAMs on the south edge](doc/castlegar_dfe_layout.png)

The picture is generated from the routed layout by `make picture`.

**Release 3.0 is commit 6c02110.** It is a new set of base layers that
takes release 2.0's place in the chip and adds a 150 MHz grade: the same
function, register map, cycles at the ports, outline, pins, pin order and
clock insertion delay, closed at 120 MHz (mode `func`) and at 150 MHz (mode
`func150`). The echo windows read their SRAMs over two cycles, each
multiplier selects its operands with its own select register, and the
branches behind the `core_clk` gates are built as inverters so that the
insertion delay stays at release 1.2's. Later commits change documents
only.

Release 3.0 is not signed off: sign-off gives `SIGNOFF OPEN`, with only the
listed density misses of Activ and Metal1 in one window at the notch and of
TopMetal2. The 150 MHz grade's own configuration meets its power and IR
drop figures. The locked `commit_mid` case, whose vectors hold a landing
period measured at 120 MHz, does not pass at 6.667 ns (listed, Status).

| release | commit | what it is | how it is rebuilt |
|---|---|---|---|
| 3.0 | 6c02110 | new base layers with a 150 MHz grade, drop-in for 2.0 | `make signoff` on its checkout (both configurations) |
| 2.0 | de36683 | new base layers for power, drop-in for 1.2 | `make signoff` on its checkout |
| 1.2 | 04a0f88 | revision 01 of 1.1's layout, metal-only, on 18 spare cells | `make signoff` on its checkout (both levels) |
| 1.1 | 9680181 | 1.0's RTL with decap, spare cells, metal fill and shift views | `make signoff` on its checkout |
| 1.0 | 531a181 | the first signed-off block | `make signoff` on its checkout |

Each checkout rebuilds its release from its own files. The sign-off lock now
holds the limits of both grades and release 2.0's testbench, so the sign-off
of an older checkout stops at the lock check: on
`signoff/castlegar_dfe.limits.toml` for 2.0 (de36683), and on that file,
`tb/castlegar_dfe_tb.sv` and `tests/cases/echo_delays/actions.hex` for 1.2,
1.1 and 1.0. Their signed results stand in their run records.

## Targets and results

The figures come from `make signoff` on a clean checkout of commit
6c02110 (release run, 45 minutes, run record *Release 3.0*), which
rebuilt the layout from synthesis and ran both sign-off configurations and
the project's own checks.

| target | specification | measured |
|---|---|---|
| core clock, 150 MHz grade, setup at slow 1.08 V 125 C | 6.667 ns, 0.25 ns uncertainty, 5% OCV, 0.25 ns repair margin | +0.477 ns slack (`func150`); +0.390 ns with the fill as grounded metal (`make fill-timing`) |
| core clock, 120 MHz grade, setup at slow | 8.333 ns, as above | +2.143 ns slack (`func`), +2.663 ns (`shift`) |
| hold at fast 1.32 V -40 C, every mode | 0.05 ns uncertainty, 0.1 ns repair margin | +0.126 ns slack (release 2.0: +0.098 ns), +0.127 ns with the fill |
| fabric clock | 50 MHz, 0.6 ns setup uncertainty | met within the slack above |
| clock skew | within 0.6 ns in both grades | 0.209 ns core_clk, 0.320 ns hclk (`make check-clocks`); 0.193 and 0.328 ns with fill |
| mean clock arrival (drop-in) | release 1.2's, within 50 ps core_clk and 100 ps hclk | core_clk 1.452 / 0.893 / 0.575 ns, hclk 0.756 / 0.479 / 0.318 ns at slow / typical / fast (+33 ps at most) |
| port budgets, both grades | in 3.3, te 3.3, vid 4.2, AHB 9 ns | met, port-register skew 0.173 ns |
| throughput | 30 Msps at 120 MHz; 37.5 Msps at 150 MHz | 30.001 Msps (bench run `workload`); 37.498 Msps at 6.667 ns (`make bench-150`) |
| latency to `vid_data` / `te_data` | at most 12 cycles, exactly 5 / 9 by the specification | 5 / 9 cycles at both periods, checked exactly in every bench run |
| workload power at typical, 120 MHz | at most 28.0 mW (goal) | 26.86 mW (release 2.0: 26.50 mW) |
| workload power at typical, 150 MHz | at most 35.0 mW (goal of `castlegar_dfe_150`) | 33.40 mW (release 2.0's layout: 32.96 mW) |
| static IR drop | within 2% per rail, at each grade's current | 0.090% at 120 MHz, 0.112% at 150 MHz (feeds at the assumed TopMetal2 crossings) |
| DRC, LVS, antennas | clean | LVS clean, 0 antenna faults (sign-off and the stricter deck: 0 markers on release 3.0's GDS); DRC 3 markers, all density (listed) |
| metal density | the kit's density rules | met over the L on every layer; the window at the notch misses on Activ and Metal1, and TopMetal2 is the chip's (listed) |
| layers | Metal1 to TopMetal1 | signals on Metal2 to Metal5, supply to TopMetal1 |
| outline | L, notch W/3 x 2H/5 at the northwest, frozen | 1592.64 x 1341.9 um (2,137,164 um2), notch 530.88 x 536.76 um, LEF pins identical to release 2.0's |
| starting utilization | 54% over the L at the freeze, at most 55% in the same outline | 53.5% (`make check`) |
| size | planned 46,000 synthesized, reported against release 2.0's 42,363 | 44,904 synthesized, 51,491 placed, 534 spare cells among them |
| full scan | 9 chains, scan shift at 25 MHz | 9 chains shift a pattern through (`make check-scan`); `scan_out[8]` has a driver of its own |
| coverage | 90% lines and branches | 99.7% lines, 99.6% branches |
| mutants | 85% of 30, 70% of 20 control | 30 of 30, 20 of 20 (96.7% of all by the testbench alone) |

The plan counted on about 32,000 placed cells. ECHO_TAPS is 6, the tap
count that comes nearest it (run record *Trial synthesis at 6, 8 and 10 echo
taps*), and the planned size was corrected to the measured 46,000
synthesized cells. The design was neither padded nor cut.

## Status

The RTL was frozen at commit 0813a4e with the outline. Five changes
followed, each with its reason in the specification: the clock gates' test
enable became `scan_en` alone (commit aba4577), revision 01 came into the
RTL from release 1.2's patch (commit 88d3bb3), the held data went behind
clock gates for release 2.0's power goal (commit aaebf38), and for the
150 MHz grade the echo windows read their SRAMs over two cycles (commit
3e06563) and each multiplier selects its operands with its own select
register (commit 864de01). The outline is pinned in `flow/settings.tcl`.
For release 3.0 the flow also changed in five places, each with its reason
in run record *Release 3.0*: it closes at 6.667 ns, times the scan enable
over the shift period, ends no scan chain on a register that drives a port,
builds the branches behind the `core_clk` gates as inverters, and lets the
fill keep only the kit's distance from nearly critical nets in the window
at the notch, where Metal3 had fallen to 24.87%.

Closed: the specification, the reference model and its vectors, the
full-size RTL with its testbench, the layout to GDS inside the frozen outline
with its ECO stage, decap, spare cells and metal fill, the hand-off views of
the three modes, release 2.0's power goal, and the 150 MHz grade with its
power and IR drop. Every sign-off check but DRC passes, and DRC finds only
the three density markers below. The project's own checks pass: floorplan,
pins, spare cells and chains, clock skew and mean arrival at every corner,
scan shift through all nine chains, timing and clock skew with the fill as
grounded metal in all three modes, decap, the SRAM schedule's assertion on a
copy that breaks it, and the four-state runs on the RTL and the synthesized
netlist. A die one site wider, a tree that misses the arrival targets and a
broken power table are each seen to fail.

Open, each with its row in `signoff/pending`:

- The 800 um window at the notch, from (0, 541.9) to (800, 1341.9) um, is
  44.5% notch, which the kit's deck counts as empty. Activ and Metal1 miss
  25% there (Activ 22.0% of the whole window and 39.6% of its part in the L, Metal1 22.3% and 40.1%). The AFE must bring the rest in its part of the window
  (integration notes, Metal density).
- TopMetal2 reads 0% against 25%: the layer belongs to the chip's grid.
- Sign-off's extraction leaves the database's fill out, so its slack is that
  of the block without fill (a 'tool:' row, tried again on release 3.0).
  `make fill-timing` times the fill as grounded metal in its place and finds
  every mode and corner within the repair margins and the skew within
  0.6 ns.
- `commit_mid` fails at 6.667 ns (`make bench-150`), on release 2.0's RTL
  as well: its locked vectors hold the landing period that a commit made
  while the engine runs had at 120 MHz, and at 150 MHz the same commit
  lands three periods later. Sign-off runs the bench at 8.333 ns, where all
  twelve runs pass.

Also open or not run:

- The `hclk` tree is built by our own stage script, and so are the
  inverters behind the `core_clk` gates; `hclk`'s skew at slow
  (0.320 ns) is above the 0.3 ns that the tree builder aims at, within the
  0.6 ns limit.
- The timing models' clock tree paths moved while the mean arrival at the
  registers stayed: the SRAM clock pins are reached about 0.11 ns before
  the registers' mean at slow (release 2.0: 0.34 ns), so the models'
  minimum clock tree path of `core_clk` rose by 0.27 ns (run record
  *Release 3.0*).
- The mutation check's survivor on the blind echo step is caught only by an
  extra bench case, which does not count at a release; the testbench is
  locked.
- The rtl check rests 389 of 19,008 compare points on random cycles (release
  2.0: 390 of 18,792).
- `signoff run --release` was not run, since it does not accept the listed
  density markers. The stricter antenna deck (`make antenna-strict`) found
  0 markers on release 3.0's GDS.
- The router's own checker reports markers at the notch-edge pins, which
  sign-off does not find (26 in release 1.1; not counted again).
- Four clock gates of the echo windows clock no register, as in every
  release.
- The phase-ramp study of the reference model shows the line-lock loop
  overshooting by about half a sample with the centring term on. The loop is
  outside the block.
- A master that breaks AMBA by presenting a transfer while `hresetn` is low
  sees two wait states, then OKAY with no effect.

## Using it

| command | what it does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: the reference model's self-check and vector comparison, sign-off of the sources (lock, design, bench, coverage, mutants), the SRAM schedule's assertion on a broken copy, the flow through detailed placement, equivalence of the placed netlist with the RTL, the early sign-off of the placed layout, the floorplan check, and the floorplan check refusing a die one site wider |
| `make bench` | every testbench run in Verilator |
| `make bench-150` | every testbench run at the 150 MHz grade's period |
| `make sram-schedule-bad` | the bench on a copy whose echo windows read on the phase 2 edge, which must stop on the schedule's assertion |
| `make path-classes` | setup endpoints of a placed stage by path class, with count and worst slack |
| `make bench-latency-bad` | the bench on a timing-error reference shifted by one sample, which must fail |
| `make signoff` | rebuilds every result from a clean checkout, runs the project's own checks, the whole sign-off and the power breakdown, then the 150 MHz configuration's power and IR drop (`make signoff-150`) |
| `make power-breakdown` | power by class and by unit from sign-off's table, with the registers behind clock gates |
| `make views` | hand-off views: GDS, LEF, Liberty of `func`, `func150` and `shift` at slow and fast, netlist, SPEF, SDC of the three modes and the AFE-side pin order |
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
