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

**Release 1.2 is commit 04a0f88.** It is revision 01 of release 1.1's
layout, a metal-only change on 18 of its spare cells: a sticky loss-of-lock
flag, `STATUS[6]` `LOCK_LOST`, and the metal revision in `ID[15:8]`, so that
`ID` reads 0xCA5D0106. Only Metal1 to Metal3, Via1 and Via2 change. Its RTL
change is a patch that make applies to a copy (`eco/rev01/`), and its
sign-off level is `castlegar_dfe_rev01`. Later commits change documents
only. Release 1.1 is commit 9680181 and
release 1.0 is commit 531a181. A checkout of either still builds it, and the
current `rtl/` and flow still rebuild release 1.1's layout, from which the
ECO starts.

Release 1.2 is not signed off: sign-off gives `SIGNOFF OPEN` on both
levels, with only the listed density misses of Activ and Metal1 in one
window at the notch and of TopMetal2 (Status).

## Targets and results

The figures come from `make signoff` on a clean checkout of commit
04a0f88 (release run, 66 minutes, run record *Release 1.2*),
which rebuilt release 1.1's layout from synthesis, applied the ECO, and ran
sign-off and the project's own checks on both levels. They are those of
release 1.2, unless a row names release 1.1. The ECO moved no figure that
sign-off measures by more than 1 ps or 0.01 mW.

| target | specification | measured |
|---|---|---|
| core clock, setup at slow 1.08 V 125 C | 120 MHz, 0.25 ns uncertainty, 5% OCV | +0.466 ns slack (func), +1.537 ns (shift); with the fill as grounded metal +0.425 and +1.054 ns (`make rev01-fill-timing`) |
| hold at fast 1.32 V -40 C | 0.05 ns uncertainty | +0.112 ns slack (func and shift), the same with fill |
| fabric clock | 50 MHz, 0.6 ns setup uncertainty | met within the slack above |
| clock skew | within 0.6 ns | 0.146 ns core_clk, 0.126 ns with fill (0.124 ns in the window at the notch) |
| port budgets | in 3.3, te 3.3, vid 4.2, AHB 9 ns | met, port-register skew 0.071 ns |
| throughput | 30 Msps | 30.001 Msps (bench run `workload`) |
| latency to `vid_data` / `te_data` | at most 12 cycles, exactly 5 / 9 by the specification | 5 / 9 cycles, checked exactly in every bench run |
| static IR drop | within 2% per rail | 0.096% (feeds at the assumed TopMetal2 crossings) |
| DRC, LVS, antennas | clean | LVS clean, 0 antenna faults; DRC 0 markers on 862 rules, 3 on density (listed) |
| metal density | the kit's density rules | met over the L on every layer, Metal2 to Metal5 at 42 to 54% with fill; the window at the notch misses on Activ and Metal1, and TopMetal2 is the chip's (listed) |
| layers | Metal1 to TopMetal1 | signals on Metal2 to Metal5, supply to TopMetal1 |
| outline | L, notch W/3 x 2H/5 at the northwest, frozen | 1592.64 x 1341.9 um (2,137,164 um2), notch 530.88 x 536.76 um |
| starting utilization | 54% over the L | 53.5% at the start (`make check`), 57.4% routed (`make check-routed`) |
| size | planned 46,000 synthesized, about 53,000 placed | 46,068 synthesized (release 1.1: 45,745), 52,202 placed, 534 spare cells among them, 18 used by revision 01 |
| metal-only ECO | no cell added, removed, moved or resized; Via3 and above unchanged | 0, 0, 0, 0 (sign-off's frozen check), 50 nets rerouted |
| full scan | 9 chains, scan shift at 25 MHz | 9 chains shift a pattern through (`make rev01-check-scan`) |
| power (workload, typical) | none | 34.7 mW |
| coverage | 90% lines and branches | 100% lines, 100% branches |
| mutants | 85% of 30, 70% of 20 control | 30 of 30, 20 of 20 |

The plan counted on about 32,000 placed cells. ECHO_TAPS is 6, the tap
count that comes nearest it (run record *Trial synthesis at 6, 8 and 10 echo
taps*), and the planned size was corrected to the measured 46,000
synthesized cells. The design was neither padded nor cut.

## Status

The RTL was frozen at commit 0813a4e with the outline. One change followed,
with its reason in the specification's Floorplan section: the clock gates'
test enable is `scan_en` alone (commit aba4577). Release 1.1 changed no RTL.
Release 1.2's RTL change is `eco/rev01/rev01.patch`, applied to a copy. The
outline is pinned in `flow/settings.tcl`.

Closed: the specification, the reference model and its vectors, the
full-size RTL with its testbench, the layout to GDS inside the frozen outline
with its ECO stage, decap, spare cells and metal fill, the hand-off views of
both modes, and revision 01 as a metal-only ECO with its own views. On both
levels every sign-off check but DRC passes, and DRC finds only the three
density markers below. The frozen check of `castlegar_dfe_rev01` passes
with cells added, removed, moved and resized at 0. The project's own checks
pass on both layouts: floorplan, pins, spare cells and chains (the 18 used
spares judged by their new connections), clock skew and insertion delay at
every corner, scan shift through all nine chains, timing and clock skew
with the fill as grounded metal, decap, the four-state runs on the RTL and
the final netlists, the held nets and frozen layers of the ECO, and its
equivalence with the patched RTL with registers paired by name. A list
missing one used spare, a swapped pairing and two broken copies of the flag
are each seen to fail.

Open, each with its row in `signoff/pending`:

- The 800 um window at the notch, from (0, 541.9) to (800, 1341.9) um, is
  44.5% notch, which the kit's deck counts as empty. Activ (22.1% of the
  whole window, 39.8% of its part in the L) and Metal1 (22.4%, 40.4%) miss
  25% there, in both releases. The AFE must bring 6.6% and 5.9% in its part
  of the window (integration notes, Metal density).
- TopMetal2 reads 0% against 25%: the layer belongs to the chip's grid.
- Sign-off's extraction leaves the database's fill out, so its slack is that
  of the block without fill (a 'tool:' row). `make fill-timing` and
  `make rev01-fill-timing` time the fill as grounded metal in its place and
  find every mode and corner within the repair margins and the skew within
  0.6 ns.

Also open or not run:

- The `ID` check of the new bench run cannot fail on a broken flag, so it is
  seen failing on release 1.1's RTL instead (run record *Release 1.2*).
- The rtl check rests 389 of 18,795 compare points on random cycles.
- The router's own checker reports 26 markers at the notch-edge pins, which
  sign-off does not find.
- The IR check's worst VDD node, 0.096%, sits behind 5 nm overlaps of cell
  rail fingers that the check models as 34 and 38 ohm resistors in series
  with an unbroken rail. We estimate 0.04% without them (run record
  *Release 1.2*, IR drop). The check passes either way.
- `signoff run --release` was not run on either level, since it does not
  accept the listed density markers. The stricter antenna deck
  (`make antenna-strict`) was last run on release 1.1 and found 0 markers.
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
| `make ci` | the test command, which `.ci/run` calls: the reference model's self-check and vector comparison, sign-off of the sources (lock, design, bench, coverage, mutants), the flow through detailed placement, equivalence of the placed netlist with the RTL, the early sign-off of the placed layout and the floorplan check; then for revision 01 the patched model, the broken copies of the flag, lock, design and bench on `castlegar_dfe_rev01`, and its early sign-off on the patched synthesis |
| `make bench` | every testbench run in Verilator |
| `make bench-latency-bad` | the bench on a timing-error reference shifted by one sample, which must fail |
| `make signoff` | rebuilds every result of both levels from a clean checkout, runs the project's own checks and the whole sign-off of `castlegar_dfe` and `castlegar_dfe_rev01` |
| `make rev01-layout`, `make rev01-views` | revision 01: the ECO on release 1.1's final database, and its hand-off views in `build/rev01/views` |
| `make rev01-checks` | the project's own checks of the ECO layout, the patched model and bench copies, and the negative runs |
| `make rev01-bench` | every testbench run of the patched copy in Verilator |
| `make views` | release 1.1's hand-off views: GDS, LEF, Liberty of both modes at slow and fast, netlist, SPEF, SDC of both modes and the AFE-side pin order |
| `make density`, `make antenna-strict` | metal density against the kit's rules, and the stricter antenna deck, on the final GDS |
| `make fill-timing`, `make decap` | timing with the fill as grounded metal, and the decap of the final against the routed layout |
| `make picture`, `make unit-picture` | the layout picture above (revision 01), and the placement coloured by unit |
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
