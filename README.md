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

The picture is generated from the routed layout by `make picture` (`flow/picture.tcl`).

## Targets and results

Figures come from sign-off run 2 (`runs/first_signoff.rst`) on the routed
layout of RTL commit 0813a4e, unless the row names another run. `make
signoff` from a fresh clone at commit 46794ea rebuilt the layout to the same
figures and passed again (run 3), and `make signoff` at commit 65eb0d7 passed
with the same figures (run 5). The RTL has not changed since 0813a4e.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at slow 1.08 V 125 C | 120 MHz, 0.25 ns uncertainty, 5% OCV | +0.485 ns slack (func), +1.945 ns (shift) | sign-off run 2 |
| hold at fast 1.32 V -40 C | 0.05 ns uncertainty | +0.116 ns slack (func and shift) | sign-off run 2 |
| fabric clock | 50 MHz, 0.6 ns setup uncertainty | met within the slack above | sign-off run 2 |
| clock skew | within 0.6 ns | 0.153 ns core_clk (0.150 own check at slow) | sign-off run 2, `make check-clocks` |
| port budgets | in 3.3, te 3.3, vid 4.2, AHB 9 ns | met, port-register skew 0.072 ns | sign-off run 2 |
| throughput | 30 Msps | 30.001 Msps (`FIGURE output_msps`) | bench run `workload` |
| latency to `vid_data` / `te_data` | at most 12 cycles | 5 / 9 cycles (`FIGURE vid_latency_cycles`, `te_latency_cycles`) | every bench run, commit 944a6ff |
| static IR drop | within 2% per rail | 0.035% (feeds at the assumed TopMetal2 crossings) | sign-off run 2 |
| DRC, LVS, antennas | clean | 0 markers, LVS clean, 0 antenna faults | sign-off run 2 |
| layers | Metal1 to TopMetal1 | signals on Metal2 to Metal5, supply to TopMetal1 | sign-off run 2, `make check-routed` |
| starting utilization | 54% over the L | outline sized for 54% (53.2% after rounding up to the site and row grid), 49.7% placed over the L | `runs/first_placement.rst`, `make check` |
| size | about 32,000 placed cells planned | 45,890 synthesized, 52,531 placed | sign-off run 2 |
| full scan | 9 chains, scan shift at 25 MHz | 9 chains shift a pattern through | `make check-scan` |
| power (workload, typical) | none | 33.9 mW | sign-off run 2 |
| coverage | 90% lines and branches | 100% lines, 100% branches | sign-off coverage at commit 5c1974c |
| mutants | 85% of 30, 70% of 20 control | 30 of 30, 20 of 20, after 17 drawn mutants were set aside by the rule on RAM idle pins, unused reads and scan mode and redrawn | CI run at commit ae14458 |

The planned size of 32,000 cells does not hold on this kit. ECHO_TAPS is set
to 6, the tap count that comes nearest it (45,589 cells at 6, 47,445 at 8 and
52,736 at 10 in the trial synthesis, `runs/trial_synthesis.rst`), and the
design was neither padded nor cut.

## Status

The RTL is frozen at commit 0813a4e, with the outline derived from it (die
1707.84 x 1436.4 um, notch 569.28 x 574.56 um at the northwest corner, core
inset 10.08 um in x and 11.34 um in y). After the freeze an RTL change needs a
reason from a report, a review or a failing test.

Closed: the specification, the reference model and its vectors, the
full-size RTL with its testbench, the layout to GDS with its ECO stage and
hand-off views, and the sign-off. Sign-off runs 2, 3 and 5 gave `SIGNOFF
PASS` on the routed layout, and the project's own checks (scan shift through
all chains, clock skew and insertion delay at every corner, floorplan, pins
and layers) passed with them. The four-state check that no control output is
unknown after reset passed on the RTL and on the synthesized netlist.

No sign-off item is open. `signoff/pending` holds one row of our own: the
locked `cells` limit is twice the specification's planned size, which makes
the size check looser than the specification (the design meets both).

Open, and not judged by any check: the placer gathers the logic in the middle
of the L with no regions, the router's own checker reports 26 markers where
the notch-edge pins touch the notch (sign-off's routing check finds none), and
metal density and the stricter antenna deck were not run. The feedforward
phase-ramp study (`model/README.rst`) shows the line-lock loop overshooting
by about half a sample with the centring term on; the loop is outside the
block.

## Using it

| command | what it does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: the reference model's self-check and vector comparison, sign-off of the sources (lock, design, bench, coverage, mutants), the flow through detailed placement, equivalence of the placed netlist with the RTL, the early sign-off of the placed layout and the floorplan check |
| `make bench` | every testbench run in Verilator |
| `make signoff` | rebuilds every result from a clean checkout, runs the project's own checks and the whole sign-off |
| `make views` | the hand-off views: GDS, LEF, Liberty at slow and fast, netlist, SPEF and SDC |
| `make picture` | the layout picture above, from the routed layout |
| `python3 model/generate_cases.py --check` | regenerates the test vectors from the reference model and compares |
| `make model-study` | the phase-ramp study of the line-lock loop (design review finding R5) |

The project needs the installed `signoff` command, which is its sign-off,
the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts' IHP platform in
`$FLOW_HOME`, Verilator, Yosys, KLayout and Python 3. The design tools and
the step that each runs are listed in [tools/README.rst](tools/README.rst).

## Documents

- `doc/specification.rst`: the specification, with its floorplan and clocking
- `doc/interface.rst`: ports and registers
- `doc/design_review.rst`: the review of the plan and the runs that cover it
- `doc/integration.rst`: outline, pins, supply and timing views for chip integration
- `runs/`: the table of runs and a record of each run that decided something
