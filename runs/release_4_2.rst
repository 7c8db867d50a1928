Release 4.2
===========

Release 4.2 mends three faults of release 4.1 in the shared sources
(design review L1 to L3), so both macros are laid out again. This record
holds the runs so far. The release run has not been made.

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
