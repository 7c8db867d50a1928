# Castlegar-DFE

Castlegar-DFE is the adaptive coax equalizer of one channel of a four-input
HD-analog DVR receiver. It is a fractionally spaced decision feedback
equalizer (24 feedforward taps at T/2, 16 feedback taps) with a four-window
echo canceller whose bulk delays sit in SRAMs. Sign-data LMS trains all
coefficients on the sync tips, back porches and sync edges of each line,
and a lock detector switches it from blind to decision-directed mode. It
takes 10-bit samples at 60 Msps and returns equalized samples at 30 Msps,
with a 12-bit timing error for the line-lock loop and an AHB-Lite register
slave on an asynchronous 50 MHz fabric clock.

It is hardened on IHP SG13G2 as two L-shaped macros from one set of
sources, each in two speed grades of one layout, 120 MHz (30 Msps) and
150 MHz (37.5 Msps):

- `castlegar_dfe`, the base, whose echo windows reach 512 output samples in
  four 512 x 16 SRAMs;
- `castlegar_dfe_lr`, the long-reach derivative, built with the define
  `CASTLEGAR_LONG_REACH`, whose windows reach 1024 samples in four
  1024 x 16 SRAMs. It has the base's ports, notch, pin order and register
  map, with its own `ID` (0xCA5E0106) and delays up to 1024.

![castlegar_dfe: the notch at the top left, the four SRAMs on the south edge](doc/castlegar_dfe_layout.png)
![castlegar_dfe_lr: the same notch and width, a taller L with the four 1024 x 16 SRAMs](doc/castlegar_dfe_lr_layout.png)

The pictures are generated from the routed layouts by `make picture` and
`make LEVEL=castlegar_dfe_lr picture`.

**Release 4.2 is commit 9033847.** It lays out both macros again with three
faults of release 4.1 mended in the shared sources (design review findings
L1 to L3):

- at `SYNC_OFFSET` 0 the error unit kept its alignment at every wrap, so
  alignment now ends where the wrapped count equals the offset;
- an access taken on the first hclk edge after `hresetn`'s release was
  answered OKAY and lost, so it now waits and lands like one taken on the
  second edge, with one wait state more;
- right after a long `hresetn` the status copies showed the core's state
  from before the reset, so the fabric now acknowledges the first status
  round after its reset without a copy.

Each mend has a testbench check that fails on release 4.1's RTL (5ca4ad7),
and every case vector regenerates byte for byte. The base's fill in the
window at the notch may now lie over and under the wires that it otherwise
spares, as the derivative's does, because the new layout's Metal3 fell
under the kit's 25% there. Ports, pins, pin order, outlines, register map
and `ID` are release 4.1's. The base keeps release 1.2's insertion delay,
and the derivative's is its own, 37 ps later at slow than release 4.1's
(integration notes, *Clocks and the SRAM clock*).

The release run, `make signoff` on a clean checkout of 9033847, rebuilt
both macros from synthesis in 105 minutes and gave `SIGNOFF OPEN` for
each, with 30 checks passed and only DRC open: the listed density markers
of Activ and Metal1 in one window at the notch and of TopMetal2. Both
150 MHz configurations meet their power and IR drop goals, and every check
of the project's own passed at both levels. `make antenna-strict` found no
marker on either GDS. CI (`.ci/run`, 18 steps) passed on the same commit in
33 minutes, beside the release run. No ECO or metal change of an earlier
layout is needed by this one, and the later commits change documents and
the layout pictures only.

| release | commit | what it is | how it is rebuilt |
|---|---|---|---|
| 4.2 | 9033847 | both macros with the mends L1 to L3, new layouts | `make signoff` on its checkout (both macros, both grades) |
| 4.1 | aec5908 | both macros with the mends K1 to K5, new layouts | `make signoff` on its checkout (both macros, both grades) |
| 4.0 | 430a837 | release 3.0's base unchanged and the long-reach derivative | `make signoff` on its checkout (both macros, both grades) |
| 3.0 | 6c02110 | new base layers with a 150 MHz grade, drop-in for 2.0 | `make signoff` on its checkout (both configurations) |
| 2.0 | de36683 | new base layers for power, drop-in for 1.2 | `make signoff` on its checkout |
| 1.2 | 04a0f88 | revision 01 of 1.1's layout, metal-only, on 18 spare cells; its ECO scripts stand at that commit only | `make signoff` on its checkout (both levels) |
| 1.1 | 9680181 | 1.0's RTL with decap, spare cells, metal fill and shift views | `make signoff` on its checkout |
| 1.0 | 531a181 | the first signed-off block | `make signoff` on its checkout |

Sign-off's lock holds the limits of both macros and the case vectors in
`tests/cases/` as release 4.1 regenerated them, 83 files. Checkouts of
9033847 and aec5908 pass it. On 430a837 it fails on 55 vector files, on 6c02110 also
on `signoff/castlegar_dfe_lr.limits.toml`, and on de36683, 04a0f88, 9680181
and 531a181 also on `signoff/castlegar_dfe.limits.toml`. Their signed
results stand in their run records.

## Targets and results

The figures come from the release run (run record *Release 4.2*), which
ran both sign-off configurations of each macro and the project's own checks.

| target | specification | `castlegar_dfe` | `castlegar_dfe_lr` |
|---|---|---|---|
| core clock, 150 MHz grade, setup at slow 1.08 V 125 C | 6.667 ns, 0.25 ns uncertainty, 5% OCV, 0.25 ns repair margin | +0.512 ns (`func150`), +0.458 ns with the fill as grounded metal | +0.551 ns, +0.370 ns with the fill |
| core clock, 120 MHz grade, setup at slow | 8.333 ns, as above | +2.178 ns (`func`), +2.306 ns (`shift`) | +2.217 ns, +0.781 ns |
| hold at fast 1.32 V -40 C, every mode | 0.05 ns uncertainty, 0.1 ns repair margin | +0.120 ns, +0.125 ns with the fill | +0.128 ns, +0.123 ns with the fill |
| fabric clock | 50 MHz, 0.6 ns setup uncertainty | met within the slack above | met within the slack above |
| clock skew (sign-off) | within 0.6 ns in both grades | 0.342 ns | 0.424 ns |
| mean clock arrival, slow / typical / fast (`make check-clocks`) | base: release 1.2's, within 50 ps core_clk and 100 ps hclk; derivative: its own | core_clk 1.439 / 0.889 / 0.574 ns, hclk 0.749 / 0.477 / 0.319 ns | core_clk 1.430 / 0.894 / 0.591 ns, hclk 0.762 / 0.483 / 0.322 ns |
| port budgets, both grades | in 3.3, te 3.3, vid 4.2, AHB 9 ns | met, port-register skew 0.190 ns | met, port-register skew 0.210 ns |
| throughput | 30 Msps at 120 MHz, 37.5 Msps at 150 MHz | 30.001 Msps, 37.498 Msps at 6.667 ns | 30.001 Msps, 37.498 Msps at 6.667 ns |
| latency to `vid_data` / `te_data` | exactly 5 / 9 cycles | 5 / 9 cycles in every bench run | 5 / 9 cycles in every bench run |
| workload power at typical, 120 MHz | base at most 28.0 mW, derivative 29.0 mW | 26.93 mW | 26.17 mW (long-reach workload) |
| workload power at typical, 150 MHz | base at most 35.0 mW, derivative 36.0 mW | 33.49 mW | 32.53 mW |
| static IR drop | within 2% per rail, at each grade's current | 0.069% at 120 MHz, 0.086% at 150 MHz | 0.098% at 120 MHz, 0.122% at 150 MHz |
| DRC, LVS, antennas | clean | LVS clean, 0 antenna faults, DRC 3 density markers (listed) | LVS clean, 0 antenna faults, DRC 3 density markers (listed) |
| metal density | the kit's density rules | met over the L; the window at the notch misses on Activ and Metal1, TopMetal2 is the chip's (listed) | the same |
| outline | L, notch 530.88 x 536.76 um at the northwest | 1592.64 x 1341.9 um (2,137,164 um2), frozen | 1592.64 x 1496.88 um (2,383,991 um2, at most 2,402,000), 396 rows, pinned |
| starting utilization | 54% over the L, at most 55% | 53.2% | 54.2% |
| size | about 32,000 placed cells in the requirements (8 echo taps planned, 6 to 10 accepted), corrected in the specification to about 46,000 synthesized; both macros are built with ECHO_TAPS 6 | 44,399 synthesized, 52,106 placed, 534 spare cells | 45,464 synthesized, 52,882 placed, 567 spare cells |
| full scan | 9 chains, scan shift at 25 MHz | 9 chains shift a pattern through (`make check-scan`) | the same |
| four-state runs | no control output unknown after reset | 12 of 12 on the RTL and 12 of 12 on the routed netlist | the same |
| coverage | 90% lines and branches | 99.7% lines, 99.6% branches | 99.7% lines, 99.6% branches |
| mutants | 85% of 30, 70% of 20 control | 100% of all and of control drawn (96.7% of all by the testbench alone) | 100% and 100%, all by the testbench alone |

## Status

Release 4.2:

Closed: the specification and its long-reach section, the reference model
at both depths with its vectors, the RTL of both macros from one set of
sources with their testbench, both layouts to GDS with decap, spare cells
and metal fill, the hand-off views of the three modes, and both grades'
power and IR drop at both macros. The mends L1 to L3 each have a testbench
check that fails on release 4.1's RTL, and every case vector regenerates
byte for byte. The project's own checks pass at both levels in
`make signoff`: floorplan, pins and pin order, spare cells and chains,
clock skew and mean arrival (the base's against release 1.2's), scan shift
through all nine chains, timing with the fill as grounded metal, decap, and
the four-state runs on the RTL and the routed netlist with their check on
an unreset copy. The broken copies of `make sram-schedule-bad`, a die one
site wider (base) or one row taller (derivative), and a pin table with one
offset changed are each seen to fail.

Open, each with its row in `signoff/pending`:

- The 800 um window at the notch is 44.5% notch at both macros, which the
  kit's deck counts as empty, and Activ and Metal1 miss 25% there: base
  Activ 21.97% and Metal1 22.19% of the window, derivative 22.04% and
  22.16%. The AFE must bring the rest in its part of the window (integration
  notes, Metal density).
- TopMetal2 reads 0% against 25% at both macros: the layer belongs to the
  chip's grid.
- Sign-off's extraction leaves the database's fill out (a 'tool:' row).
  `make fill-timing` times the fill as grounded metal and finds every mode
  and corner within the repair margins at both levels.
- `bench_150`: at 6.667 ns `commit_mid` fails at both levels and so does
  the derivative's `echo_delays`, since their vectors hold the landing
  period measured at 120 MHz. Their copies measured at 6.667 ns pass in
  `make bench-150-extra`, and sign-off runs the bench at 8.333 ns.

Also open, weak or not run:

- An assertion of `hresetn` in the one cycle after an access taken on the
  first edge after a release forces OKAY only from the next edge, because
  nothing but the synchronizer's first stage sees it earlier. The testbench
  does not drive that case.
- The testbench prints the wait states of the first access after each
  release counting an ERROR's first cycle as a wait state, as the
  integration notes say.
- Metal3 in the base's window at the notch is 25.27% of the window, 0.27
  points above the kit's minimum, so a later layout can lose it again.
  `make density` judges the windows at the notch by their part inside the
  L, and so passed the layout on which the deck found Metal3 at 24.18%.
- The derivative's synthesized netlist grew by 3.0% over release 4.1's
  (45,464 against 44,140 cells) in units whose RTL did not change, and its
  netlist would now derive 398 rows against the pinned 396.
- The base's mean core_clk arrival is 20 ps above release 1.2's at slow,
  and the derivative's lies 37 ps later than release 4.1's, so a chip that
  balanced to release 4.1's derivative must balance again.
- The base keeps its free-running SRAM clock, and the end of its 512 x 16
  read at slow lies 0.1 ns before the idle phase 2 edge at 150 MHz (6.56 ns
  by its Liberty, before the 5% OCV derate, about 6.88 ns with it). No check
  holds this margin.
- The rtl check rests 389 of 19,014 compare points of the base and 390 of
  19,098 of the derivative on random cycles.
- `signoff run --release` was not run, since it does not accept the listed
  density markers.
- Sign-off's power table charges the SRAMs by clock edge, so the
  derivative's gated SRAMs show 1.60 mW at 120 MHz against the base's
  2.35 mW. Whether an idle edge costs what the table charges has not been
  checked.
- The base's mutation check of all mutants binds at 96.7% by the testbench
  alone, since its survivor on the blind echo step is caught only by an
  extra case.
- The `hclk` trees of both macros are above the 0.3 ns skew that the tree
  builder aims at (0.319 and 0.394 ns at slow), within the 0.6 ns limit.
- Some layout scripts in `flow/` still call commands that only the router
  has (`set_extraction_rules_file`, `check_wiring`, `finish_route`), where
  the project keeps to OpenROAD's commands outside `tools/`.
- `make` without a target builds the testbench, not `all`, because the
  testbench's make include comes before the first rule of the Makefile.

## Using it

Every layout target takes the level: `make TARGET` builds the base in
`build/castlegar_dfe/`, and `make LEVEL=castlegar_dfe_lr TARGET` the
derivative in `build/castlegar_dfe_lr/`.

| command | what it does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: the model's self-check and vectors, the broken copies of the SRAM schedule, and at each level side by side the sign-off of the sources, the flow through detailed placement, equivalence, the early sign-off, the floorplan check, the floorplan check on a bad die, and the four-state runs on the RTL with their check on an unreset copy |
| `make signoff` | rebuilds both macros from a clean checkout and, at each level, runs the project's own checks, the whole sign-off, the power breakdown and the 150 MHz configuration (`make signoff-150`) |
| `make LEVEL=castlegar_dfe_lr signoff-level` | the same for one level |
| `make bench`, `make bench-150` | every testbench run of the level at 8.333 ns and at 6.667 ns |
| `make bench-150-extra` | the level's cases whose landing period was measured at 6.667 ns, at that period |
| `make sram-schedule-bad` | three broken copies (the base's read on the phase 2 edge and late selects, the derivative's open SRAM clock gate), each of which must stop on its assertion |
| `make views` | hand-off views in `build/LEVEL/views/`: GDS, LEF, Liberty of `func`, `func150` and `shift` at slow and fast, netlist, SPEF, SDC of the three modes and the AFE-side pin order |
| `make pin-table` | the AFE-side pin tables; the derivative's must give the base's order and offsets |
| `make xcheck`, `make xcheck-netlist`, `make xcheck-bad` | the four-state runs of the testbench on the RTL and on the routed netlist, and their check on a copy with an unreset register |
| `make check-clocks`, `make check-scan` | clock skew and mean arrival at every corner, and scan shift through every chain |
| `make density`, `make antenna-strict` | metal density against the kit's rules and the stricter antenna deck, on the final GDS |
| `make fill-timing`, `make decap` | timing with the fill as grounded metal, and the decap of the final against the routed layout |
| `make power-breakdown` | power by class and by unit from sign-off's table (`SIGNOFF_RUN=` names another run) |
| `make path-classes` | setup endpoints of a placed stage by path class |
| `make picture`, `make unit-picture` | the layout picture above, and the placement coloured by unit |

The project needs the installed `signoff` command, which is its sign-off,
the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts' IHP platform in
`$FLOW_HOME`, Verilator, Yosys, KLayout, OpenROAD, ngspice and Python 3.11.
The design tools and the step that each runs are listed in
[tools/README.rst](tools/README.rst).

## Documents

- [Castlegar-DFE specification](doc/specification.rst), with its floorplan, clocking and the long-reach derivative
- [Castlegar-DFE interface](doc/interface.rst): ports and registers of both macros
- [Castlegar-DFE design review](doc/design_review.rst): the review of each plan and the runs that cover it
- [Castlegar-DFE chip integration](doc/integration.rst): outline, pins, supply, clocks, resets, test, timing views and density, for both macros
- [runs](runs/): the table of runs and a record of each run that decided something
