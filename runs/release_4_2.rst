Release 4.2
===========

Release 4.2 mends three faults of release 4.1 in the shared sources
(design review L1 to L3), so both macros are laid out again. Release 4.2
is commit 9033847, and its release run is at the end of this record.

Trial sign-off of 3e2e1d2
-------------------------

``make signoff`` on a clean checkout of 3e2e1d2 (the three mends, the routed
ECO repairing setup to 0.2 ns past the margin) failed at both levels on the
testbench's ``fabric_reset`` run, in bench, coverage, mutants and gatesim,
and on the record. DRC was open on the listed density markers only, and
every other check passed. The run's check on a provisional access read::

    hreadyout 0 and hresp 0 1 ns after hresetn asserted in a provisional access

The flag of an access taken in reset was set on the second edge after the
release as well as on the first, since the synchronized reset is still low
on both, and so it held off the forced OKAY in the cycle after an access
taken on the second edge. The fix (d43dd44) clears the flag asynchronously
when the synchronized reset rises, with scan mode taking the clear away.

.. list-table::
   :header-rows: 1

   * - figure (3e2e1d2, sign-off)
     - base
     - derivative
   * - synthesized / placed cells
     - 44,240 / 50,689
     - 45,449 / 53,041
   * - setup func150 / func / shift
     - +0.597 / +2.263 / +2.490 ns
     - +0.517 / +2.183 / +1.807 ns
   * - hold at fast
     - +0.126 ns
     - +0.1115 ns
   * - power 120 / 150 MHz
     - 27.02 / 33.61 mW
     - 26.05 / 32.38 mW

d43dd44
-------

All twelve bench runs pass at both levels, and CI (``.ci/run``, 18 steps)
passed on a clean checkout. Both macros were laid out again. The flow's
figures after fill:

.. list-table::
   :header-rows: 1

   * - figure (d43dd44, flow)
     - base
     - derivative
   * - synthesized cells
     - 44,399
     - 45,464
   * - setup at slow / fast
     - +0.423 / +1.818 ns
     - +0.350 / +1.860 ns
   * - hold at fast
     - +0.130 ns
     - +0.136 ns
   * - core_clk skew at slow
     - 0.252 ns
     - 0.184 ns

The base's ``make signoff-level`` on this layout passed ``check-routed``,
``check-clocks``, ``check-scan``, ``fill-timing``, ``decap`` and the
four-state runs. Sign-off gave::

    FAIL  drc          3 of 7 items passed, 1674 s
    FAIL  record       19 of 20 items passed, 0 s
            fail excepted_endpoints: 13944, recorded as 13936 (within 0.02)
    SIGNOFF FAIL castlegar_dfe (not signed off): 29 passed; failed: drc, record

with setup +0.512 ns, hold +0.120 ns, 26.93 mW at 120 MHz and 33.49 mW at
150 MHz (mutants 96.7% of all and 100% of control by the testbench alone).
The DRC report, one item beyond the three listed density markers, was not
read. The derivative's sign-off was not run, and the record figures are not
renewed.

Sign-off of both layouts of 7feff0d
-----------------------------------

7feff0d differs from d43dd44 only in documents. ``make signoff`` on a
clean checkout of it rebuilt both macros from synthesis and ran both
levels side by side in 90 min. Every check of
the project's own passed at both levels, and both 150 MHz configurations
passed lock, bench, placement, power, IR drop and goals::

    FAIL  drc          3 of 7 items passed, 3624 s
            fail rule/M3Fil.h: 1 of '5.18. M3Fil.h: Min. Metal3 and Metal3:filler coverage
                 ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (400.00, 941.90)
    FAIL  record       19 of 20 items passed, 0 s
    SIGNOFF FAIL castlegar_dfe (not signed off): 29 passed; failed: drc, record
    OPEN  drc          3 of 6 items passed, 3640 s
    FAIL  record       17 of 20 items passed, 0 s
            fail excepted_endpoints: 14000, recorded as 13992 (within 0.02)
            fail synth_cells: 45464, recorded as 44140 (within 883)
            fail wire_length_um: 2.8484e+06, recorded as 2.644e+06 (within 5.29e+04)
    SIGNOFF FAIL castlegar_dfe_lr (not signed off): 29 passed; failed: record; open: drc

The base's fourth DRC item is Metal3 in the 800 um window at the notch:
154,769 um2, 24.18% of the window and 43.59% of its part inside the L,
where the deck, which counts the notch as empty, needs 25% and 45.1%. The
fill stage keeps its fill 0.2 um in plan view from spared wires on the
layers above and below, and the new layout spares 14,622 nets against
release 4.1's 8,397. The derivative's window already lets fill lie over
and under spared wires. d7d519d gives the base's window the same rule on
Metal2 and Metal3, and rebuilt only the fill stage and what follows it:

.. list-table::
   :header-rows: 1

   * - base, window at the notch (``make density``)
     - 7feff0d
     - d7d519d
   * - Metal3, part inside the L / whole window
     - 43.59 / 24.18%
     - 45.55 / 25.27%
   * - Metal2, part inside the L
     - 45.11%
     - 45.72%
   * - func150 setup at slow with the fill (``make fill-timing``)
     - +0.467 ns
     - +0.458 ns
   * - hold at fast with the fill
     - +0.125 ns
     - +0.125 ns

Since the derivative's own rule replaces the base's in its window, its
fill and GDS are byte-equal before and after d7d519d. Metal3 at 25.27% of
the base's window is 0.27 points above the rule, a thin margin that a
later layout can lose again.

The derivative's synthesized netlist has 45,464 cells against release
4.1's 44,140 (+3.0%), while the base's stays at 44,399 (44,417). The
growth is spread over units whose RTL did not change (coefficient banks
+685, filters +217, echo windows +387 together) and comes from synthesis
finding other structures for the same logic. The cells by unit were
compared with a synthesis of aec5908 at the same settings. The
derivative's starting utilization is 54.2% (53.5% in release 4.1), under
the 55% bound, and its netlist would now derive 398 rows, while the die
stays pinned at 396. The base's is 53.2%.

Record run
----------

``signoff run --record`` with size, structure, placement, slack, corners,
exceptions, constrained, clocks, sdc, bench, power, routing and
parasitics, on the base's layout of d7d519d and the derivative's of
7feff0d (byte-equal to d7d519d's), renewed the figures in
``runs/signoff.csv``::

    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PARTIAL castlegar_dfe (not signed off): 13 passed; not applicable: record; ...
    SIGNOFF PARTIAL castlegar_dfe_lr (not signed off): 13 passed; not applicable: record; ...

Their figures equal the sign-off above, since sign-off's extraction leaves
the fill out and the fill is all that changed.

Fill extraction, tried again
----------------------------

Sign-off's parasitics (``--only parasitics``) of all three corners on the
base's final DEF of d7d519d, with its 281,557 fill shapes, and on a copy
of it without its FILLS section are byte-equal apart from their date line,
as in every release since 1.1. The 'tool:' row stays, and
``make fill-timing`` stands in (above).

Other runs on the release's RTL and layouts
--------------------------------------------

- CI (``.ci/run`` with an empty environment, 18 steps) passed on a clean
  checkout of 9033847 in 33 min, beside the release run.
- ``make bench-150`` at the base: 11 of 12 runs pass at 6.667 ns and
  ``commit_mid`` fails as listed (``CONFIG_LANDED`` reads period 1742
  where the vectors hold 1739, and five outputs from ``vid[2190]``
  differ). The workload gives 37.498 Msps, latency 5 and 9 cycles.
  ``make bench-150-extra`` passes.
- ``make LEVEL=castlegar_dfe_lr bench-150``: 10 of 12 runs pass, and
  ``commit_mid`` (from ``vid[2190]``) and ``echo_delays`` (from
  ``vid[1630]``) fail as listed. The workload gives 37.498 Msps.
  ``make LEVEL=castlegar_dfe_lr bench-150-extra`` passes.

Verdict
-------

The release run, ``make signoff`` on a clean checkout of 9033847, rebuilt
both macros from synthesis and signed them off in 105 min (6299 s) with
exit 0, both levels side by side::

    OPEN  drc          3 of 6 items passed, 4133 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN castlegar_dfe (not signed off): 30 passed; open: drc; not applicable: frozen, levels, faults
    SIGNOFF OPEN castlegar_dfe_lr (not signed off): 30 passed; open: drc; not applicable: frozen, levels, faults

The DRC markers are the listed density rows, AFil.g2 and M1Fil.h in each
macro's window at the notch and TM2.c. Every own check passed at both
levels: check-routed, check-clocks, check-scan, fill-timing, decap, and
the four-state runs on the RTL and the routed netlist with their unreset
copy. Both 150 MHz configurations passed lock, bench, placement, power, IR
and goals. Both GDS are byte-equal to those of the layouts above.
``make antenna-strict`` found 0 markers on both GDS (31 rules).

=======================================  ===================  ===================  ===================  ===================
figure                                   base 4.1             base 4.2             derivative 4.1       derivative 4.2
=======================================  ===================  ===================  ===================  ===================
setup at slow, func150 / func / shift    +0.484 / 2.150 /     +0.512 / 2.178 /     +0.417 / 2.083 /     +0.551 / 2.217 /
                                         1.853 ns             2.306 ns             0.790 ns             0.781 ns
hold at fast                             +0.119 ns            +0.120 ns            +0.0996 ns           +0.128 ns
func150 setup with the fill              +0.441 ns            +0.458 ns            +0.360 ns            +0.370 ns
core_clk mean, slow / typ / fast         1.442 / 0.892 /      1.439 / 0.889 /      1.393 / 0.865 /      1.430 / 0.894 /
                                         0.578 ns             0.574 ns             0.563 ns             0.591 ns
hclk mean, slow / typ / fast             0.765 / 0.486 /      0.749 / 0.477 /      0.754 / 0.472 /      0.762 / 0.483 /
                                         0.324 ns             0.319 ns             0.310 ns             0.322 ns
skew (sign-off), port-register skew      0.373, 0.183 ns      0.342, 0.190 ns      0.309, 0.147 ns      0.424, 0.210 ns
workload power, 120 MHz                  26.71 mW             26.93 mW             25.82 mW             26.17 mW
workload power, 150 MHz                  33.22 mW             33.49 mW             32.10 mW             32.53 mW
IR drop, 120 / 150 MHz                   0.052 / 0.065%       0.069 / 0.086%       0.059 / 0.073%       0.098 / 0.122%
clock tree cells, power at 120 MHz       1,190, 4.68 mW       1,235, 4.89 mW       1,213, 4.81 mW       1,253, 4.98 mW
synthesized / placed cells               44,417 / 50,959      44,399 / 52,106      44,140 / 51,237      45,464 / 52,882
starting utilization                     53.2%                53.2%                53.5%                54.2%
Activ / Metal1 in the notch window       22.01 / 22.38%       21.97 / 22.19%       22.08 / 22.24%       22.04 / 22.16%
=======================================  ===================  ===================  ===================  ===================

The derivative's hold is now above the flow's 0.1 ns margin, so its hold
row of release 4.1 is closed. Coverage is 99.7% of lines and 99.6% of
branches at both levels. The mutation check gives 100% of control mutants
at both levels by the testbench alone, and of all mutants 100% at the
derivative and 96.7% at the base, whose survivor on the blind echo step is
caught only by an extra case.

Status copies after a release
-----------------------------

The interface bounds the first status copy after ``hresetn`` at 11 hclk and
6 core cycles after the release (270 ns at 120 MHz). Counted step by step:
the fabric reset's synchronizer and the request's take four hclk edges,
the acknowledge a fifth, and the core drops its request within three core
cycles. The fabric lowers the acknowledge at most one hclk period and two
edges after that, and the round with the copy takes the same three core
cycles and three hclk periods again. The ``fabric_reset`` run measured the first renewal on hclk
edge 13, about 259 ns after the release, within the bound.

Not run or still weak
---------------------

- An assertion of ``hresetn`` in the one cycle after an access taken on
  the first edge after a release forces OKAY only from the next edge,
  since only the synchronizer's first stage sees the reset then. The
  testbench does not drive that case.
- Metal3 in the base's window at the notch is 0.27 points above the rule,
  and ``make density`` judges the windows at the notch by their part inside
  the L, so it passed the layout on which the deck found 24.18%.
- The rtl check rests 389 of 19,014 compare points of the base and 390 of
  19,098 of the derivative on random cycles.
- ``signoff run --release`` was not run.
