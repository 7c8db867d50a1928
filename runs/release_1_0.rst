Release 1.0
===========

Release 1.0 is commit 531a181. A clean checkout of it, with the kit and
tools of the machine and nothing else, ran ``make signoff``: synthesis, the
layout to GDS with its ECO stage, the views, the project's own checks and the
whole sign-off. It then ran ``make density``, ``make antenna-strict`` and
``signoff run signoff/castlegar_dfe.toml --release`` on the same build. The
continuous integration (``.ci/run``) passed on another clean checkout of the
same commit with an empty home folder.

Verdict
-------

::

    make signoff (own checks)    PASS check-routed, PASS check-clocks, PASS check-scan
    make signoff (sign-off)      SIGNOFF PASS castlegar_dfe: 31 passed; not applicable: frozen, levels, faults
    signoff run ... --release    SIGNOFF PASS castlegar_dfe: 31 passed; not applicable: frozen, levels, faults
                                 drc: the kit's extra rules were not run: this is a release of over 10,000 cells

The whole run took 25 min 17 s, and the release run 9 min 7 s. The release
run judged the same 31 checks as ``make signoff``, with lock, rebuilt and
record among them, and found nothing open or pending. Its DRC ran 590 of the
kit's rules; ``make signoff`` ran 862, the extra rules included, and found no
marker either. The notes that both runs print are the known ones: the rtl
check rests 389 of 18,783 compare points on 20,000 random cycles, the
shift-mode entry for the resets is listed and not verified, and density was
not checked.

Main figures
------------

==================================  ==========================================
figure                              release run
==================================  ==========================================
setup slack, slow                   +0.380 ns (func), +1.211 ns (shift)
hold slack, fast                    +0.129 ns (func and shift)
core_clk skew                       0.144 ns (sign-off), 0.160 ns (own check)
port-register skew                  0.037 ns
IR drop, worst rail                 0.034%
power, workload at typical          34.0 mW
DRC, LVS, antennas                  0 markers, clean, 0
stricter antenna deck               0 markers on 31 rules
synthesized, placed cells           45,745, 53,484
die                                 1592.64 x 1341.9 um (2,137,164 um2)
starting, placed utilization        53.5%, 57.5% over the L
throughput, latencies               30.001 Msps, 5 and 9 cycles
coverage, mutants                   100% lines and branches, 30 of 30, 20 of 20
==================================  ==========================================

The figures equal those of sign-off run 6, so ``runs/signoff.csv`` was not
written again.

Own checks
----------

=====================  =======  ============================================
check                  result   figures
=====================  =======  ============================================
``check-routed``       pass     floorplan, pins, layers, fill and chains
``check-clocks``       pass     core_clk 1.384 / 0.857 / 0.560 ns mean at
                                slow, typical and fast, skew 0.160 ns
``check-scan``         pass     nine chains (692 or 693 registers on
                                ``core_clk``, 578 on ``hclk``)
``antenna-strict``     pass     0 markers
``density``            fail     11 of 37 rules under their minimum
=====================  =======  ============================================

Views
-----

``make signoff`` built the views in ``build/flow/views/``: the GDS with the
kit's cells and SRAMs, the L-shaped LEF with antenna figures, Liberty at slow
and fast (each in a session of its own), the routed netlist, SPEF at slow
and fast, the SDC of the functional and the scan shift mode, and the
AFE-side pin order, which sign-off found equal to the committed table.

Not run, or still open
----------------------

- Metal density: the block is under the kit's minimums on Activ, Metal1 to
  Metal5 and TopMetal1 and is delivered without fill. The chip's fill must
  cover it (integration notes, Metal density).
- The coupling that the chip's fill adds to the block's wires was not timed.
- The rtl check rests 389 of 18,783 compare points on random cycles.
- The router's own checker reports 26 markers at the notch-edge pins, which
  sign-off does not find.
- The release run leaves out the kit's extra DRC rules on a block of this
  size. ``make signoff`` on the same build ran them.
- The timing models cover the functional mode only. Scan shift has its SDC
  but no model.
