Release 4.1
===========

Release 4.1 mends five faults of release 4.0 that lie in the shared sources
and the flow, so it lays out both macros again, ``castlegar_dfe`` and
``castlegar_dfe_lr``, from the same sources. Ports, pins, pin order,
outlines, register map and ``ID`` stay release 4.0's. The faults are
findings K1 to K5 of the design review. The figures come from the release
run (section Verdict) unless the text names another run.

Function
--------

*Training without a sync (K1).* The error unit's line count ran from 0
after core reset and went on by itself when a sync was missing, so the
regions fell on picture content. The count is now aligned by a detected
sync and stops being aligned where it reaches ``SYNC_OFFSET`` by counting.
Only aligned samples train or enter the edge sum and the lock detector's
sum, and an unaligned sample clears both (commit 21d9338). The checks
added to the testbench failed on release 4.0's RTL (5da26bc) with::

    core_reset: no sync since core_rst_n: 2 te_valid strobes in 1200 periods of picture at 300,
        expected none before a sync aligns the line count
    core_reset: no sync since core_rst_n: the coefficients trained before any sync, 39 coefficients moved,
        COEF[0] 00000000 to fffda708, ...
    lock_lost: unplugged video: 13 te_valid strobes in the 5 lines after the last sync, from its first
        missing sync on, expected none
    lock_lost: unplugged video: lines without a sync were judged: LOCKED 1 to 0 and LINE_ERROR 2175 to 2072324

*A write behind a waiting COMMIT (K2).* A ``COMMIT`` that completed while
the previous acknowledge was still high only left a send pending, and a
write behind it completed and went to the core with that set. Writes and
``COMMIT`` now also wait while a send is pending and the core is ready
(commit 7ace2bd). The burst of the check waits 0, 3, 6 and 0 states at
8.333 ns and 0, 3, 5 and 0 at 6.667 ns. On release 4.0's RTL::

    registers: commit behind a commit: the LOCK_ENTER write right behind the second COMMIT completed
        at once, before that COMMIT's set was sent
    registers: commit behind a commit: STATUS reads 00000051 400 periods later, LOCKED: the uncommitted
        LOCK_ENTER reached the core with the second COMMIT's set

*hreadyout under a new hresetn (K3).* The first mend (commit cc2b08a)
told an access taken after a release from one taken in reset by the first
stage of the fabric reset synchronizer. The first trial sign-off (a clean
checkout of 7ace2bd) failed on it::

    FAIL  crossings    7 of 8 items passed, 197 s
            fail reset/core_rst_n: hresetn to u_fabric_reset.u_first: stage 1 of 2 (u_fabric_reset.u_first)
                 must feed one flip-flop of its own clock and nothing else, and feeds hreadyout,
                 u_ahb_registers.access_word[0], u_ahb_registers.access_word[1] and 12 more

Without the first stage, an access taken on the first edge after a
release cannot be told from one taken in reset until the second edge, so
no mark can both keep such an access and give way to a new assertion. The
slave now keeps only an access taken on an edge after which the
synchronized reset is high, from the second edge after the release, which
is the first on which a master that saw the release can present one.
``hreadyout`` is forced high by the synchronized reset alone (commit
042e2c7). An access taken on the first edge after the release is answered
OKAY and has no effect, and the testbench presents its first access after
``hresetn`` one edge later than before (commit cde2f2c), where it waits 9
states (10 before). On release 4.0's RTL::

    fabric_reset: hresetn again: hreadyout 0 and hresp 0 1 ns after hresetn asserted in a provisional
        access, expected OKAY at once
    fabric_reset: hresetn again for one edge: hreadyout 0 and hresp 0 at the first edge after the release
        with no transfer in flight, expected OKAY

Every new check passes on release 4.1's RTL at both levels, in the
simulator of ``make bench`` and in the four-state runs. The twelve runs
took 6.2 to 7.4 s at each level, against 5.8 to 6.3 s.

Vectors
-------

The model follows the aligned count, and every case was regenerated. Only
``saturation`` is the same byte for byte: its first sync comes after four
samples, before the count reaches a region. In every other case the count
passed the edge regions before the first sync (sample 44), so it lost the
timing error of that unaligned edge, and the cases that adapt from the start
lost the updates of those samples:

=================================  ==============  ===================================
case                               timing errors   changed files
=================================  ==============  ===================================
``workload``                       89 to 88        te, te_sample, counts, vid
``valid_drops``                    25 to 24        te, te_sample, counts, vid
``lock_switch`` (and ``extra/``)   55 to 54        te, te_sample, counts (no update
                                                   before its first commit)
``echo_delays``                    23 to 22        all five (its readbacks move)
``preload_mid``                    24 to 23        all five
``commit_mid`` (and ``extra_150``) 25 to 24        all five
``centring``                       32 to 30        all five (a second unaligned stretch)
``long_reach/workload``            89 to 88        all five
``long_reach/echo_delays``         21 to 20        all five
``long_reach/valid_drops``         25 to 24        te, te_sample, counts, vid
``long_reach_150/echo_delays``     21 to 20        all five
=================================  ==============  ===================================

The long-reach ``workload`` also changed its set-up. Without the training
on picture before the first sync its first lines settle later, and it would
no longer lock before its echoes arrive, which the case claims. Its
``LOCK_ENTER`` goes from 30,000 to 45,000: it locks at sample 600 (line
error 42,522), leaves decision-directed mode at 880 on the echoes (109,387
against 60,000) and locks again at 1440. ``lock_switch`` claims full lines
after its first sync, since the line end of that sync closes a stretch with
no training sample. The landing periods of the unpaused commits did not move.

Flow
----

*Four-state runs in make signoff (K4).* ``make checks``, which
``signoff-level`` runs, now includes the four-state runs on the RTL and on
the routed netlist and the check on a copy with an unreset register. They
take about a minute per level. A routed netlist with the reset of one
``vid_data`` register tied high failed all twelve netlist runs, and
``signoff-level`` exited 2 on it alone. CI runs the RTL runs and the
unreset copy at both levels.

*ECO on scaled parasitics (K5).* The router's own routed repair takes one
extraction for every corner, so the ECO stage now runs rounds of its own:
it extracts, writes each corner's parasitics scaled by 1.12 at slow and
0.88 at fast, repairs setup, hold and limits on them and routes again,
until a round finds nothing to mend. On release 4.0's base layout the old
stage had reported setup +0.563 ns and hold +0.141 ns, which are +0.403
and +0.129 ns on the scaled wires. On release 4.1's layouts::

    castlegar_dfe     ECO round 1: setup 0.379, hold 0.098, 0 pins over limits
                      ECO round 2: setup 0.379, hold 0.142, 0 pins over limits
    castlegar_dfe_lr  ECO round 1: setup 0.186, hold 0.089, 0 pins over limits
                      ECO round 2: setup 0.311, hold 0.139, 0 pins over limits

The derivative's setup miss of the first round would not have been seen by
the old stage.

*Clock tree.* On the new placement the tree builder sized the base's
core_clk leaf inverters down and then buffered behind 370 of them against
its slew aim (660 leaf buffers against 211 on the placement of 7ace2bd).
Its tree came out at 1.550 ns at slow before the trim, which can only add
delay, and ``make check-clocks`` failed::

    MISS core_clk at slow: mean 1.5268 ns is +0.1079 ns from 1.4189 ns, outside 0.05 ns
    MISS core_clk at typ: mean 0.9508 ns is +0.0706 ns from 0.8802 ns, outside 0.05 ns

The leaves are now held while the builder runs (commit d8b69c8). The
builder then adds 246 cells, the skew is 176 ps and the untrimmed mean
1.358 ns. With the leaves held the routed mean came within 4 ps of the
stage's figure, so the base's trim aims at 1.423 ns instead of 1.457 ns.

*Power breakdown.* The new layouts hold one antenna diode, whose internal
power in the kit's Liberty is slightly negative (-1.1e-11 W), and
``scripts/power_breakdown.py`` stopped on it. It now takes a negative
internal power and still stops on negative switching or leakage.

Verdict
-------

The release run, ``make signoff`` on a clean checkout of aec5908, rebuilt
both macros from synthesis and signed them off in 52 min 15 s with exit 0::

    SIGNOFF OPEN castlegar_dfe (not signed off): 30 passed; open: drc; not applicable: frozen, levels, faults
    SIGNOFF OPEN castlegar_dfe_lr (not signed off): 30 passed; open: drc; not applicable: frozen, levels, faults

The DRC markers are the listed density rows, AFil.g2 and M1Fil.h in each
macro's window at the notch and TM2.c. Record passed 20 of 20 at both
levels, against the figures that the record run on the same layouts wrote
(commit aec5908). Every own check passed at both levels: check-routed,
check-clocks, check-scan, fill-timing, decap, and the four-state runs on
the RTL and the routed netlist with their unreset copy. Both 150 MHz
configurations passed lock, bench, placement, power, IR and goals.
``make antenna-strict`` found 0 markers on both GDS. CI (``.ci/run``,
18 steps) passed on a clean checkout of aec5908 in 15 min 29 s, beside
the release run.

=======================================  ===================  ===================  ===================  ===================
figure                                   base 4.0             base 4.1             derivative 4.0       derivative 4.1
=======================================  ===================  ===================  ===================  ===================
setup at slow, func150 / func / shift    +0.477 / 2.143 /     +0.484 / 2.150 /     +0.369 / 2.035 /     +0.417 / 2.083 /
                                         2.663 ns             1.853 ns             1.185 ns             0.790 ns
hold at fast                             +0.126 ns            +0.119 ns            +0.116 ns            +0.0996 ns
func150 setup with the fill              +0.390 ns            +0.441 ns            +0.294 ns            +0.360 ns
core_clk mean, slow / typ / fast         1.452 / 0.893 /      1.442 / 0.892 /      1.536 / 0.957 /      1.393 / 0.865 /
                                         0.575 ns             0.578 ns             0.628 ns             0.563 ns
hclk mean, slow / typ / fast             0.756 / 0.479 /      0.765 / 0.486 /      0.726 / 0.456 /      0.754 / 0.472 /
                                         0.318 ns             0.324 ns             0.301 ns             0.310 ns
skew (sign-off), port-register skew      0.311, 0.173 ns      0.373, 0.183 ns      0.332, 0.184 ns      0.309, 0.147 ns
workload power, 120 MHz                  26.86 mW             26.71 mW             28.12 mW             25.82 mW
workload power, 150 MHz                  33.40 mW             33.22 mW             34.96 mW             32.10 mW
IR drop, 120 / 150 MHz                   0.090 / 0.112%       0.052 / 0.065%       0.047 / 0.059%       0.059 / 0.073%
clock tree cells, power at 120 MHz       1,154, 4.36 mW       1,190, 4.68 mW       1,653, 6.21 mW       1,213, 4.81 mW
synthesized cells                        44,904               44,417               44,911               44,140
starting utilization                     53.5%                53.2%                54.0%                53.5%
Activ / Metal1 in the notch window       22.0 / 22.3%         22.01 / 22.38%       22.07 / 22.11%       22.08 / 22.24%
=======================================  ===================  ===================  ===================  ===================

The derivative's tree holds fewer cells than release 4.0's (1,213
against 1,653), mostly inv_4 leaves that the builder now keeps, and its
power falls by 2.3 mW at 120 MHz. Its die stays pinned at 396 rows, while
its smaller netlist would now derive 394. Coverage is 99.7% of lines and
99.6% of branches at both levels. The mutation check passed at both levels
with one control mutant surviving (95.0% of control, section below). The
rtl check rests 391 of 19,005 compare points of the base and 393 of 19,089
of the derivative on random cycles.

The 'tool:' row on fill extraction was tried again: sign-off's parasitics
of all three corners on the base's final DEF, with its 292,917 fill shapes
and on a copy without them, differ only in their date line.

Not run or still weak
---------------------

- The derivative's hold at fast is +0.0996 ns, 0.4 ps under the flow's
  0.1 ns repair margin, on ``echo[2].u_window.store.macro/A_DIN[7]`` in every
  mode. The flow's own extraction reads that path at +0.167 ns: sign-off
  clocks the launching register 44 ps and the SRAM 85 ps later than the
  flow does, so the ECO, which repairs hold to 0.12 ns, did not see it.
  The cause of the difference in the clock arrivals was not found.
- One control mutant survived at both levels: the phase stored for an
  access taken in the bus reset branch, bit 0 stuck at 1, which only turns
  a coefficient access taken on the second edge after ``hresetn`` into
  ERROR. The bench then had no such access. A coefficient read there was
  added to the ``fabric_reset`` run after the release run (commit ab31850),
  and it fails on that mutant (``ERROR 00000000 after 2 wait states``).
  ``make source`` on ab31850 (lock, design, bench, coverage and mutants)
  then passed at both levels with 100% of control mutants by the testbench
  alone (all mutants: base 96.7%, its survivor on the blind echo step
  caught only by the extra case, derivative 100%), coverage unchanged.
- The base's core_clk mean lies 23 ps above release 1.2's at slow (limit
  50 ps). The derivative's lies 143 ps before release 4.0's, so a chip that
  balanced to release 4.0's derivative balances again.
- ``bench_150`` stands: ``commit_mid`` at both levels and the derivative's
  ``echo_delays`` fail at 6.667 ns on their 120 MHz landing periods, and
  their copies measured at 6.667 ns pass.
- ``signoff run --release`` was not run.
- Found by reading the flow and not changed in this release: ``flow/``
  still calls router-only commands (``set_extraction_rules_file``,
  ``check_wiring``, ``finish_route``), and ``make`` without a target builds
  the testbench.
