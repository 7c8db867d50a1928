First routed layouts and their sign-off
=======================================

These runs took the 6-tap netlist from detailed placement through the clock
trees, global and detailed routing, the ECO stage and the GDS, and ran the
whole sign-off on the result twice. The flow from synthesis to the views
takes under two minutes on 8 threads; a whole sign-off takes 22 to 25
minutes.

=====================  ==========================================================
stage                  wall time
=====================  ==========================================================
synthesis to placed    30 s
clock trees, repair    30 s
global route           6 s
fill, detailed route   8 s
ECO and extraction     12 s
GDS, views             15 s
sign-off               21 min 47 s (run 1), 25 min 3 s (run 2), DRC most of it
=====================  ==========================================================

Outline on the wrong grid
-------------------------

The first detailed route left 26 shorts, all between the pins on the notch's
two edges and the notch:

::

    DRT-9950 26 violations lie between ports or fixed metal and a notch of
    the die, which counts as an obstruction (first: core_clk)

The floorplan had moved the notch corner from x = 563.04 to 563.52 um and
the die's east edge from 1689.12 to 1690.56 um, because it keeps die corners
on a grid of two sites, while the outline put W on a grid of three sites. The
pins, placed from the outline, then stood half inside the notch. The outline
now takes W in steps of six sites, so that W/3 is a whole number of site
pairs, and the die is where the outline says.

With the die right the router still reports the same 26 markers, now for
pins that only touch the notch's edge. OpenROAD's checker, which sign-off
runs, reports none of them, and sign-off's routing check passes. They are
left as they are.

Run 1 (RTL before the AHB reset change, die 1690.56 x 1417.5 um)
-----------------------------------------------------------------

Timing, routing, DRC, LVS, IR drop and the clocks passed. These failed:

::

    FAIL  electrical   port_buffers: 79 ports meet logic with no buffer or pad between
    FAIL  crossings    reset/core_rst_n: core_rst_n reaches echo[0].u_window.address_gate.gate_cell.SCE,
                       which is no flip-flop ... and 108 more
    FAIL  bench, coverage, mutants, gatesim: run test=fabric_reset (the testbench, since mended)
    ERROR record       runs/signoff.csv has no row for castlegar_dfe

Port buffers are now put on every switching port at detailed placement (74
inputs, 67 outputs). The core reset port opens every clock gate while it is
low, which the RTL does on purpose so that registers behind the gates see the
reset. The configuration lists that path as a crossing of its own, with the
reason, ahead of the reset entry. Run 2 was recorded.

The AHB reset change
--------------------

The RTL at 0813a4e drives ``hreadyout`` and ``hresp`` from the bus reset
synchronizer with no register between. The layout's timer follows the
synchronizer's clear arc, sign-off's does not, and in shift mode the reset
bypass makes the path plain logic:

::

    flow, all stages     The worst path runs from hresetn to hreadyout, with slack -1.779.
    sign-off, shift      output_setup/shift/slow_1p08V_125C: -4.8259 ns, hresetn to hreadyout

The path gets the reset port's 8 ns bound less the output budget of 9 ns (10
ns in shift), which nothing can meet. The master is in reset while this path
switches, and the tester holds ``hresetn`` high while it shifts, so the path
is false in both cases. The layout constraints and shift mode now leave it
untimed, and a quick sign-off of slack, exceptions and constraints passed.

Run 2 (RTL at 0813a4e, die 1707.84 x 1436.4 um)
------------------------------------------------

``SIGNOFF PASS``: 29 checks passed, 5 not applicable.

=========================================  =====================  =====================
figure                                     run 1                  run 2
=========================================  =====================  =====================
synthesized cells                          44,927                 45,890
placed cells                               50,357                 52,531
cell area (um2)                            828,317                841,225
utilization over the L (own check)         50.2%                  49.7%
setup slack, func slow / typ / fast (ns)   0.604 / 3.34 / 3.55    0.485 / 3.36 / 3.58
hold slack, func slow / typ / fast (ns)    0.401 / 0.222 / 0.113  0.404 / 0.228 / 0.116
setup slack, shift slow (ns)               1.278                  1.945
core_clk skew, worst corner (ns)           0.143                  0.153
core_clk mean latency, slow / fast (ns)    1.535 / 0.656          1.474 / 0.632
port register skew (ns)                    0.076                  0.072
clock slew, typical (ps)                   64                     55
global route overflow (real capacity)      0                      0
router markers / sign-off routing markers  26 / 0                 26 / 0
DRC markers, antenna violations            0, 0                   0, 0
IR drop (worst rail)                       0.043%                 0.035%
power (workload)                           34.16 mW               33.88 mW
wire length                                2.50 m                 2.54 m
=========================================  =====================  =====================

The own checks on run 2's layout all pass: every one of the nine chains
shifts its pattern through (692 or 693 registers on core_clk, 578 on hclk),
the clock check finds a core_clk skew of 0.150 ns at slow, 0.099 at typical
and 0.065 at fast with the flow's parasitics (0.153 at slow with sign-off's),
and the routed floorplan check finds signals on Metal1 to Metal5 only,
nothing over the notch and no decap cell.

``make signoff`` in a fresh clone at 46794ea rebuilt everything from
synthesis, ran the three own checks (all pass) and the sign-off, which gave
the same figures as run 2, ``PASS  record  17 of 17`` among them, and
``SIGNOFF PASS`` in 29 minutes 37 seconds. The feed points it rewrote equal
the committed ones.

Each own check was seen to fail on a damaged input. A netlist copy in which
one register of chain 3 took its scan input from two registers back gave::

    3       693       65  36 wrong bits, first after edge 693; the pattern comes out after 692 registers

A DEF copy with one wire moved to TopMetal2 and one fill cell made a decap
gave::

    MISS net _0001_ is routed on TopMetal2, above TopMetal1
    MISS 1 decap cells, which break rule M1.b

The clock check with a limit of 0.3 ns, on run 1's layout when it still
counted the SRAM pins, reported ``MISS core_clk at slow: skew 0.391 ns over
0.3 ns``, and a missing netlist stops it with an error.

Not checked: metal density (sign-off leaves it out for a block), the
stricter antenna deck of the closing notes, and timing with the chip's real
drivers on the ports.

Runs 4 and 5 (final head, RTL still at 0813a4e)
------------------------------------------------

The testbench since measures the latency of the timing error as well, and
prints ``vid_latency_cycles`` and ``te_latency_cycles``. ``make signoff`` on
the working tree's layout at 15fc008 passed every check but the record, which
had no row for the two new figures:

::

    FAIL  record       16 of 17 items passed
            fail listed: 2 figures are not in runs/signoff.csv (--record writes them): bench_te_latency_cycles, bench_vid_latency_cycles

``signoff run --only bench --record`` added the two rows (5 and 9 cycles),
and ``make signoff`` at 65eb0d7 then gave ``SIGNOFF PASS``, 30 checks passed
and 4 not applicable, in 29 minutes. The own checks passed again: the
routed floorplan check (49.7% placed over the L, signals on Metal1 to
Metal5), the clock check (core_clk skew 0.150 / 0.099 / 0.065 ns at slow,
typical and fast) and the scan shift through all nine chains. Every other
figure equals run 2's.
