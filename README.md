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

**Release 4.0 is commit 430a837.** It holds both macros. Its
`castlegar_dfe` is release 3.0's layout built again: the synthesized
netlist and every DEF are byte for byte release 3.0's, and so is the GDS
apart from the build dates that release 3.0's stream carried. Its
`castlegar_dfe_lr` is new.

The release run, `make signoff` on a clean checkout of 430a837,
rebuilt both macros from synthesis and gives `SIGNOFF OPEN` for each, with
30 checks passed and only DRC open: the listed density markers of Activ and
Metal1 in one window at the notch and of TopMetal2. Both 150 MHz
configurations meet their power and IR drop goals. Of the later commits,
f3b0744 runs the three broken copies of `make sram-schedule-bad` side by
side, and the others change documents only.

| release | commit | what it is | how it is rebuilt |
|---|---|---|---|
| 4.0 | 430a837 | release 3.0's base unchanged and the long-reach derivative | `make signoff` on its checkout (both macros, both grades) |
| 3.0 | 6c02110 | new base layers with a 150 MHz grade, drop-in for 2.0 | `make signoff` on its checkout (both configurations) |
| 2.0 | de36683 | new base layers for power, drop-in for 1.2 | `make signoff` on its checkout |
| 1.2 | 04a0f88 | revision 01 of 1.1's layout, metal-only, on 18 spare cells | `make signoff` on its checkout (both levels) |
| 1.1 | 9680181 | 1.0's RTL with decap, spare cells, metal fill and shift views | `make signoff` on its checkout |
| 1.0 | 531a181 | the first signed-off block | `make signoff` on its checkout |

Each checkout rebuilds its release from its own files, but sign-off's lock
now holds the derivative's limits, so the sign-off of every older checkout
stops at the lock check. On 6c02110 `signoff lock` gives:

    fail files: 1 of 56 locked files are missing or changed: signoff/castlegar_dfe_lr.limits.toml
    LOCK FAIL

On de36683 it also names `signoff/castlegar_dfe.limits.toml`, and on
04a0f88, 9680181 and 531a181 also `tests/cases/echo_delays/actions.hex` and
the six files of `tests/cases/extra/lock_switch`. Their signed results stand
in their run records.

## Targets and results

The figures come from the release run (run record *Release 4.0*), which
ran both sign-off configurations of each macro and the project's own checks.
The base's figures are release 3.0's to the last digit.

| target | specification | `castlegar_dfe` | `castlegar_dfe_lr` |
|---|---|---|---|
| core clock, 150 MHz grade, setup at slow 1.08 V 125 C | 6.667 ns, 0.25 ns uncertainty, 5% OCV, 0.25 ns repair margin | +0.477 ns (`func150`), +0.390 ns with the fill as grounded metal | +0.369 ns, +0.294 ns with the fill |
| core clock, 120 MHz grade, setup at slow | 8.333 ns, as above | +2.143 ns (`func`), +2.663 ns (`shift`) | +2.035 ns, +1.185 ns |
| hold at fast 1.32 V -40 C, every mode | 0.05 ns uncertainty, 0.1 ns repair margin | +0.126 ns, +0.127 ns with the fill | +0.116 ns, +0.119 ns with the fill |
| fabric clock | 50 MHz, 0.6 ns setup uncertainty | met within the slack above | met within the slack above |
| clock skew (`make check-clocks`) | within 0.6 ns in both grades | 0.209 ns core_clk, 0.320 ns hclk | 0.367 ns core_clk, 0.309 ns hclk |
| mean clock arrival, slow / typical / fast | base: release 1.2's, within 50 ps core_clk and 100 ps hclk; derivative: its own | core_clk 1.452 / 0.893 / 0.575 ns, hclk 0.756 / 0.479 / 0.318 ns | core_clk 1.536 / 0.957 / 0.628 ns, hclk 0.726 / 0.456 / 0.301 ns |
| port budgets, both grades | in 3.3, te 3.3, vid 4.2, AHB 9 ns | met, port-register skew 0.173 ns | met, port-register skew 0.184 ns |
| throughput | 30 Msps at 120 MHz, 37.5 Msps at 150 MHz | 30.001 Msps, 37.498 Msps at 6.667 ns | 30.001 Msps, 37.498 Msps at 6.667 ns |
| latency to `vid_data` / `te_data` | exactly 5 / 9 cycles | 5 / 9 cycles in every bench run | 5 / 9 cycles in every bench run |
| workload power at typical, 120 MHz | base at most 28.0 mW, derivative 29.0 mW | 26.86 mW | 28.12 mW (long-reach workload) |
| workload power at typical, 150 MHz | base at most 35.0 mW, derivative 36.0 mW | 33.40 mW | 34.96 mW |
| static IR drop | within 2% per rail, at each grade's current | 0.090% at 120 MHz, 0.112% at 150 MHz | 0.047% at 120 MHz, 0.059% at 150 MHz |
| DRC, LVS, antennas | clean | LVS clean, 0 antenna faults, DRC 3 density markers (listed) | LVS clean, 0 antenna faults, DRC 3 density markers (listed) |
| metal density | the kit's density rules | met over the L; the window at the notch misses on Activ and Metal1, TopMetal2 is the chip's (listed) | the same |
| outline | L, notch 530.88 x 536.76 um at the northwest | 1592.64 x 1341.9 um (2,137,164 um2), frozen | 1592.64 x 1496.88 um (2,383,991 um2, at most 2,402,000), 396 rows |
| starting utilization | 54% over the L | 53.5% | 54.0% |
| size | reported | 44,904 synthesized, 51,491 placed, 534 spare cells | 44,911 synthesized, 54,243 placed, 567 spare cells |
| full scan | 9 chains, scan shift at 25 MHz | 9 chains shift a pattern through (`make check-scan`) | the same |
| coverage | 90% lines and branches | 99.7% lines, 99.6% branches | 99.7% lines, 99.6% branches |
| mutants | 85% of 30, 70% of 20 control | 30 of 30, 20 of 20 (96.7% of all by the testbench alone) | 30 of 30, 20 of 20, all by the testbench alone |

## Status

Closed: the specification and its long-reach section, the reference model
at both depths with its vectors, the RTL of both macros from one set of
sources with their testbench, both layouts to GDS with decap, spare cells
and metal fill, the hand-off views of the three modes, and both grades'
power and IR drop at both macros. The project's own checks pass at both
levels: floorplan, pins and pin order, spare cells and chains, clock skew
and mean arrival (the base's against release 1.2's), scan shift through
all nine chains, timing with the fill as grounded metal, decap, and the
four-state runs. The broken copies of `make sram-schedule-bad`, a die one
site wider (base) or one row taller (derivative), and a pin table with one
offset changed are each seen to fail. Release 4.0's plan and its review
findings H1 to H5 are in the specification and the design review, and the
run record *Release 4.0* gives the derivative's trial, fixes and figures.

Open, each with its row in `signoff/pending`:

- The 800 um window at the notch is 44.5% notch at both macros, which the
  kit's deck counts as empty, and Activ and Metal1 miss 25% there: base
  Activ 22.0% and Metal1 22.3% of the window, derivative 22.07% and
  22.11%. The AFE must bring the rest in its part of the window (integration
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

Also open or not run:

- The base keeps its free-running SRAM clock, and the end of its 512 x 16
  read at slow lies 0.1 ns before the idle phase 2 edge at 150 MHz (6.56 ns
  by its Liberty, before the 5% OCV derate, about 6.88 ns with it). The
  release 4.0 plan kept the base unchanged and lists this margin, which no
  check holds.
- The rtl check rests 400 of 19,092 compare points of the derivative on
  random cycles (the base: 389 of 19,008).
- `signoff run --release` was not run, since it does not accept the listed
  density markers.
- Sign-off's power table charges the SRAMs by clock edge, so the
  derivative's gated SRAMs show 1.60 mW at 120 MHz against the base's
  2.35 mW, where the plan expected about 0.9 mW more. Whether an idle edge
  costs what the table charges has not been checked (run record *Release
  4.0*).
- The base's mutation check binds at 96.7% by the testbench alone, since
  its one survivor (the blind echo step) is caught only by an extra case.
- The `hclk` trees of both macros are above the 0.3 ns skew that the tree
  builder aims at, within the 0.6 ns limit.

## Using it

Every layout target takes the level: `make TARGET` builds the base in
`build/castlegar_dfe/`, and `make LEVEL=castlegar_dfe_lr TARGET` the
derivative in `build/castlegar_dfe_lr/`.

| command | what it does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: the model's self-check and vectors, the broken copies of the SRAM schedule, and at each level side by side the sign-off of the sources, the flow through detailed placement, equivalence, the early sign-off, the floorplan check and the floorplan check on a bad die |
| `make signoff` | rebuilds both macros from a clean checkout and, at each level, runs the project's own checks, the whole sign-off, the power breakdown and the 150 MHz configuration (`make signoff-150`) |
| `make LEVEL=castlegar_dfe_lr signoff-level` | the same for one level |
| `make bench`, `make bench-150` | every testbench run of the level at 8.333 ns and at 6.667 ns |
| `make bench-150-extra` | the level's cases whose landing period was measured at 6.667 ns, at that period |
| `make sram-schedule-bad` | three broken copies (the base's read on the phase 2 edge and late selects, the derivative's open SRAM clock gate), each of which must stop on its assertion |
| `make views` | hand-off views in `build/LEVEL/views/`: GDS, LEF, Liberty of `func`, `func150` and `shift` at slow and fast, netlist, SPEF, SDC of the three modes and the AFE-side pin order |
| `make pin-table` | the AFE-side pin tables; the derivative's must give the base's order and offsets |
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
