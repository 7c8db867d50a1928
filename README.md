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

**Release 4.2 is in progress at the head.** It mends three faults of
release 4.1 in the shared sources, so both macros change (design review
findings L1 to L3):

- at `SYNC_OFFSET` 0 the error unit kept its alignment at every wrap, so
  alignment now ends where the wrapped count equals the offset;
- an access taken on the first hclk edge after `hresetn`'s release was
  answered OKAY and lost, so it now waits and lands like one taken on the
  second edge, with one wait state more;
- right after a long `hresetn` the status copies showed the core's state
  from before the reset, so the fabric now acknowledges the first status
  round after its reset without a copy.

Each mend has a testbench check that fails on release 4.1's RTL (5ca4ad7)
and passes on d43dd44, and every case vector regenerates byte for byte.
CI (`.ci/run`, 18 steps) passed on a clean checkout of d43dd44. Both macros
were laid out again from d43dd44. The base's `make signoff-level` on that
layout passed every check of the project's own and gave `SIGNOFF FAIL` with
29 checks passed and two failed: DRC (4 of 7 items, one more than the three
listed density markers, not yet read) and the record (excepted endpoints
13,944 against 13,936). Its figures: setup +0.512 ns, hold +0.120 ns,
26.93 mW at 120 MHz and 33.49 mW at 150 MHz. The derivative's sign-off was
not run. Release 4.2 is therefore not signed
off, and the figures below remain release 4.1's.

**Release 4.1 is commit aec5908.** It lays out both macros again with five
faults of release 4.0 mended (design review findings K1 to K5):

- the error unit trained and sent timing errors on lines with no sync, so it
  now trains only once a detected sync has aligned its line count;
- a configuration write right behind a `COMMIT` that was still waiting
  could reach the core uncommitted, so such writes now wait too;
- `hreadyout` stayed low when `hresetn` asserted again just after a
  release, so every assertion now forces OKAY at once;
- `make signoff` now runs the four-state simulation at both levels, on the
  RTL and on the routed netlist;
- the routed ECO now repairs and reports on each corner's parasitics as
  sign-off scales them.

Ports, pins, pin order, outlines, register map and `ID` are release 4.0's.
The base keeps release 1.2's insertion delay, and the derivative's is its
own (integration notes, *Clocks and the SRAM clock*).

The release run, `make signoff` on a clean checkout of aec5908, rebuilt both
macros from synthesis in 52 minutes and gives `SIGNOFF OPEN` for each, with
30 checks passed and only DRC open: the listed density markers of Activ and
Metal1 in one window at the notch and of TopMetal2. Both 150 MHz
configurations meet their power and IR drop goals, and every check of the
project's own passed at both levels. CI (`.ci/run`, 18 steps) passed on the
same commit in 15.5 minutes. Of the later commits, ab31850 adds
one check to the testbench's `fabric_reset` run against a surviving mutant
(below), and the others change documents only.

| release | commit | what it is | how it is rebuilt |
|---|---|---|---|
| 4.1 | aec5908 | both macros with the mends K1 to K5, new layouts | `make signoff` on its checkout (both macros, both grades) |
| 4.0 | 430a837 | release 3.0's base unchanged and the long-reach derivative | `make signoff` on its checkout (both macros, both grades) |
| 3.0 | 6c02110 | new base layers with a 150 MHz grade, drop-in for 2.0 | `make signoff` on its checkout (both configurations) |
| 2.0 | de36683 | new base layers for power, drop-in for 1.2 | `make signoff` on its checkout |
| 1.2 | 04a0f88 | revision 01 of 1.1's layout, metal-only, on 18 spare cells; its ECO scripts stand at that commit only | `make signoff` on its checkout (both levels) |
| 1.1 | 9680181 | 1.0's RTL with decap, spare cells, metal fill and shift views | `make signoff` on its checkout |
| 1.0 | 531a181 | the first signed-off block | `make signoff` on its checkout |

Sign-off's lock holds the limits of both macros and the case vectors in
`tests/cases/` as release 4.1 regenerated them, 83 files. A checkout of
aec5908 passes it. On 430a837 it fails on 55 vector files, on 6c02110 also
on `signoff/castlegar_dfe_lr.limits.toml`, and on de36683, 04a0f88, 9680181
and 531a181 also on `signoff/castlegar_dfe.limits.toml`. Their signed
results stand in their run records.

## Targets and results

The figures come from the release run (run record *Release 4.1*), which
ran both sign-off configurations of each macro and the project's own checks.

| target | specification | `castlegar_dfe` | `castlegar_dfe_lr` |
|---|---|---|---|
| core clock, 150 MHz grade, setup at slow 1.08 V 125 C | 6.667 ns, 0.25 ns uncertainty, 5% OCV, 0.25 ns repair margin | +0.484 ns (`func150`), +0.441 ns with the fill as grounded metal | +0.417 ns, +0.360 ns with the fill |
| core clock, 120 MHz grade, setup at slow | 8.333 ns, as above | +2.150 ns (`func`), +1.853 ns (`shift`) | +2.083 ns, +0.790 ns |
| hold at fast 1.32 V -40 C, every mode | 0.05 ns uncertainty, 0.1 ns repair margin | +0.119 ns, +0.117 ns with the fill | +0.0996 ns (listed below), +0.110 ns with the fill |
| fabric clock | 50 MHz, 0.6 ns setup uncertainty | met within the slack above | met within the slack above |
| clock skew (sign-off) | within 0.6 ns in both grades | 0.373 ns | 0.309 ns |
| mean clock arrival, slow / typical / fast (`make check-clocks`) | base: release 1.2's, within 50 ps core_clk and 100 ps hclk; derivative: its own | core_clk 1.442 / 0.892 / 0.578 ns, hclk 0.765 / 0.486 / 0.324 ns | core_clk 1.393 / 0.865 / 0.563 ns, hclk 0.754 / 0.472 / 0.310 ns |
| port budgets, both grades | in 3.3, te 3.3, vid 4.2, AHB 9 ns | met, port-register skew 0.183 ns | met, port-register skew 0.147 ns |
| throughput | 30 Msps at 120 MHz, 37.5 Msps at 150 MHz | 30.001 Msps, 37.498 Msps at 6.667 ns | 30.001 Msps, 37.498 Msps at 6.667 ns |
| latency to `vid_data` / `te_data` | exactly 5 / 9 cycles | 5 / 9 cycles in every bench run | 5 / 9 cycles in every bench run |
| workload power at typical, 120 MHz | base at most 28.0 mW, derivative 29.0 mW | 26.71 mW | 25.82 mW (long-reach workload) |
| workload power at typical, 150 MHz | base at most 35.0 mW, derivative 36.0 mW | 33.22 mW | 32.10 mW |
| static IR drop | within 2% per rail, at each grade's current | 0.052% at 120 MHz, 0.065% at 150 MHz | 0.059% at 120 MHz, 0.073% at 150 MHz |
| DRC, LVS, antennas | clean | LVS clean, 0 antenna faults, DRC 3 density markers (listed) | LVS clean, 0 antenna faults, DRC 3 density markers (listed) |
| metal density | the kit's density rules | met over the L; the window at the notch misses on Activ and Metal1, TopMetal2 is the chip's (listed) | the same |
| outline | L, notch 530.88 x 536.76 um at the northwest | 1592.64 x 1341.9 um (2,137,164 um2), frozen | 1592.64 x 1496.88 um (2,383,991 um2, at most 2,402,000), 396 rows, pinned |
| starting utilization | 54% over the L, at most 55% | 53.2% | 53.5% |
| size | about 32,000 placed cells in the requirements (8 echo taps planned, 6 to 10 accepted), corrected in the specification to about 46,000 synthesized; both macros are built with ECHO_TAPS 6 | 44,417 synthesized, 50,959 placed, 534 spare cells | 44,140 synthesized, 51,237 placed, 567 spare cells |
| full scan | 9 chains, scan shift at 25 MHz | 9 chains shift a pattern through (`make check-scan`) | the same |
| four-state runs | no control output unknown after reset | 12 of 12 on the RTL and 12 of 12 on the routed netlist | the same |
| coverage | 90% lines and branches | 99.7% lines, 99.6% branches | 99.7% lines, 99.6% branches |
| mutants | 85% of 30, 70% of 20 control | 100% of all and 95.0% of control drawn (96.7% of all by the testbench alone); control 100% with ab31850's check | 100% and 95.0%, all by the testbench alone; control 100% with ab31850's check |

## Status

Open for release 4.2: the full sign-off of both new layouts, the renewed
record figures (`signoff run --record`), the release run on a clean
checkout, and the figures of this README. The base's trial sign-off of the
same mends on 3e2e1d2 (run record *Release 4.2*) failed only on the
testbench's `fabric_reset` run (in bench, coverage, mutants and gatesim)
and on the record, with DRC open on the listed density markers; d43dd44
mends that run's fault. An assertion of `hresetn` in the one cycle
after an access taken on the first edge after a release forces OKAY only
from the next edge, because nothing but the synchronizer's first stage sees
it earlier, and the testbench does not drive that case.

Release 4.1:

Closed: the specification and its long-reach section, the reference model
at both depths with its vectors, the RTL of both macros from one set of
sources with their testbench, both layouts to GDS with decap, spare cells
and metal fill, the hand-off views of the three modes, and both grades'
power and IR drop at both macros. The mends K1 to K5 each have their
covering run, and the three in the RTL a testbench check that fails on
release 4.0's RTL. The project's own checks pass at both levels in
`make signoff`: floorplan, pins and pin order, spare cells and chains,
clock skew and mean arrival (the base's against release 1.2's), scan shift
through all nine chains, timing with the fill as grounded metal, decap, and
the four-state runs on the RTL and the routed netlist with their check on
an unreset copy. The broken copies of `make sram-schedule-bad`, a die one
site wider (base) or one row taller (derivative), and a pin table with one
offset changed are each seen to fail. The LEF pins and the AFE pin tables
of both macros equal release 4.0's apart from the pins' antenna figures.

Open, each with its row in `signoff/pending`:

- The 800 um window at the notch is 44.5% notch at both macros, which the
  kit's deck counts as empty, and Activ and Metal1 miss 25% there: base
  Activ 22.01% and Metal1 22.38% of the window, derivative 22.08% and
  22.24%. The AFE must bring the rest in its part of the window (integration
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

- The derivative's hold at fast is +0.0996 ns at sign-off, 0.4 ps under the
  flow's 0.1 ns repair margin, on a write-data pin of an SRAM in every mode.
  The flow's own extraction reads that path at +0.167 ns, since sign-off's
  clock arrivals at the SRAM and the launching register come 40 to 85 ps
  later than the flow's, so the ECO, which repairs hold to 0.12 ns, did not
  touch it. The base's hold is +0.119 ns.
- The base's mean core_clk arrival is 23 ps above release 1.2's at slow,
  and the derivative's lies 143 ps earlier than release 4.0's, so a chip
  that balanced to release 4.0's derivative must balance again.
- One control mutant survives at both levels (the phase stored for an
  access taken on the second edge after `hresetn`, whose bit 0 stuck at 1
  only changes a coefficient access there) in the release run. A coefficient
  read taken there was added to the `fabric_reset` run afterwards (commit
  ab31850) and kills it: `make source` on that commit gives 100% of control
  mutants at both levels, with the same coverage. The release run's
  sign-off has not been repeated on it.
- The base keeps its free-running SRAM clock, and the end of its 512 x 16
  read at slow lies 0.1 ns before the idle phase 2 edge at 150 MHz (6.56 ns
  by its Liberty, before the 5% OCV derate, about 6.88 ns with it). No check
  holds this margin.
- The rtl check rests 391 of 19,005 compare points of the base and 393 of
  19,089 of the derivative on random cycles.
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
  builder aims at, within the 0.6 ns limit.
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
