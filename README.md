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

**Release 1.1 is commit 9680181.** It re-lays release 1.0's RTL in the same
outline with decap and spare cells in the base layers, metal fill that meets
the kit's density rules inside the block, and timing views of scan shift.
Later commits change documents and comments only. A first release run at
c50ba99 still left Metal3 short in the density window at the notch, and
9680181 changed only the fill there.
Release 1.0 is commit 531a181, and a
checkout of it still builds release 1.0.

Release 1.1 is not signed off: sign-off gives `SIGNOFF OPEN`, with only the
listed density misses of Activ and Metal1 in one window at the notch and of
TopMetal2 (Status).

## Targets and results

The figures come from `make signoff` on a clean checkout of commit 9680181
(release run, 32 minutes, run record *Release 1.1*), unless a row names
another run. It rebuilt the layout from synthesis to GDS, and its own checks
passed. The figures that sign-off measures equal those of the earlier runs at
c50ba99 and 471a27f, since its extraction leaves the fill out.

| target | specification | measured |
|---|---|---|
| core clock, setup at slow 1.08 V 125 C | 120 MHz, 0.25 ns uncertainty, 5% OCV | +0.466 ns slack (func), +1.538 ns (shift); with the fill as grounded metal +0.425 and +1.054 ns (`make fill-timing`) |
| hold at fast 1.32 V -40 C | 0.05 ns uncertainty | +0.112 ns slack (func and shift), the same with fill |
| fabric clock | 50 MHz, 0.6 ns setup uncertainty | met within the slack above |
| clock skew | within 0.6 ns | 0.146 ns core_clk (0.147 ns by `make check-clocks`) |
| port budgets | in 3.3, te 3.3, vid 4.2, AHB 9 ns | met, port-register skew 0.071 ns |
| throughput | 30 Msps | 30.001 Msps (bench run `workload`) |
| latency to `vid_data` / `te_data` | at most 12 cycles, exactly 5 / 9 by the specification | 5 / 9 cycles, checked exactly in every bench run |
| static IR drop | within 2% per rail | 0.096% (feeds at the assumed TopMetal2 crossings) |
| DRC, LVS, antennas | clean | LVS clean, 0 antenna faults; DRC 0 markers on 862 rules, 3 on density (listed) |
| metal density | the kit's density rules | met over the L on every layer, Metal2 to Metal5 at 42 to 54% with fill; the window at the notch misses on Activ and Metal1, and TopMetal2 is the chip's (listed) |
| layers | Metal1 to TopMetal1 | signals on Metal2 to Metal5, supply to TopMetal1 |
| outline | L, notch W/3 x 2H/5 at the northwest, frozen | 1592.64 x 1341.9 um (2,137,164 um2), notch 530.88 x 536.76 um |
| starting utilization | 54% over the L | 53.5% at the start (`make check`), 57.4% routed (`make check-routed`) |
| size | planned 46,000 synthesized, about 53,000 placed | 45,745 synthesized, 52,202 placed, 534 spare cells among them |
| full scan | 9 chains, scan shift at 25 MHz | 9 chains shift a pattern through (`make check-scan`) |
| power (workload, typical) | none | 34.7 mW |
| coverage | 90% lines and branches | 100% lines, 100% branches |
| mutants | 85% of 30, 70% of 20 control | 30 of 30, 20 of 20 (17 draws set aside by the rule on RAM idle pins, unused reads and scan mode, and redrawn) |

The plan counted on about 32,000 placed cells. ECHO_TAPS is 6, the tap
count that comes nearest it (run record *Trial synthesis at 6, 8 and 10 echo
taps*), and the planned size was corrected to the measured 46,000
synthesized cells. The design was neither padded nor cut.

## Status

The RTL was frozen at commit 0813a4e with the outline. One change followed,
with its reason in the specification's Floorplan section: the clock gates'
test enable is `scan_en` alone (commit aba4577). Release 1.1 changed no RTL.
The outline is pinned in `flow/settings.tcl`.

Closed: the specification, the reference model and its vectors, the
full-size RTL with its testbench, the layout to GDS inside the frozen outline
with its ECO stage, decap, spare cells and metal fill in the layout, the
hand-off views of both modes and the sign-off of everything but density.
Every sign-off check but DRC passes, and DRC finds only the three density
markers below. The project's own checks pass with it: floorplan, pins, spare
cells and chains, clock skew and insertion delay at every corner, scan shift
through all chains, timing with the fill as grounded metal, and decap that
the ECO did not lose. The four-state run, in which no control output is
unknown after reset, passes on the RTL and the synthesized netlist. The
equivalence of the placed netlist with the RTL, which CI runs, now goes
through the synthesized netlist in two steps and takes about 10 seconds in
place of 40 to 65 minutes, so CI passed in 2 min 31 s on a clean checkout of
801615b (run record *Release 1.1*, Equivalence in two steps).

Open, each with its row in `signoff/pending`:

- The 800 um window at the notch, from (0, 541.9) to (800, 1341.9) um, is
  44.5% notch, which the kit's deck counts as empty. Activ (22.1% of the
  whole window, 39.8% of its part in the L) and Metal1 (22.4%, 40.4%) miss
  25% there. The AFE must bring 6.6% and 5.9% in its part of the window
  (integration notes, Metal density). Metal3 passes there at 25.7%, with its
  fill at the kit's least distance from the clock wires in that window.
- TopMetal2 reads 0% against 25%: the layer belongs to the chip's grid.
- Sign-off's extraction leaves the database's fill out, so its slack is that
  of the block without fill (a 'tool:' row, tried again with sign-off 1.6d
  with the same result). `make fill-timing` times the fill
  as grounded metal in its place and finds every mode and corner within the
  repair margins.

Also open or not run:

- The rtl check rests 390 of 18,783 compare points on random cycles.
- The router's own checker reports 26 markers at the notch-edge pins, which
  sign-off does not find.
- The IR drop rose from 0.034% to 0.096% with the new layout. Its worst
  nodes are a 53 um stretch of one Metal1 rail that reads 0.9 mV below the
  rail either side of it, which the layout does not explain (run record
  *Release 1.1*, Checks after the release).
- `signoff run --release` failed at c50ba99 on the density markers, which it
  does not accept as open, and every other check passed in it. It was not
  run again at 9680181. The stricter antenna deck (`make antenna-strict`)
  finds 0 markers.
- The echo windows sit round their shared coefficient bank, not at their
  SRAMs, and the fabric registers sit in the west arm, not between the SRAM
  pairs. No path or congestion asks for a region.
- The phase-ramp study of the reference model shows the line-lock loop
  overshooting by about half a sample with the centring term on. The loop is
  outside the block.
- A master that breaks AMBA by presenting a transfer while `hresetn` is low
  sees two wait states, then OKAY with no effect.

## Using it

| command | what it does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: the reference model's self-check and vector comparison, sign-off of the sources (lock, design, bench, coverage, mutants), the flow through detailed placement, equivalence of the placed netlist with the RTL, the early sign-off of the placed layout and the floorplan check |
| `make bench` | every testbench run in Verilator |
| `make bench-latency-bad` | the bench on a timing-error reference shifted by one sample, which must fail |
| `make signoff` | rebuilds every result from a clean checkout, runs the project's own checks and the whole sign-off |
| `make views` | the hand-off views: GDS, LEF, Liberty of both modes at slow and fast, netlist, SPEF, SDC of both modes and the AFE-side pin order |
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
