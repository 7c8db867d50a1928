Castlegar-DFE design review
===========================

The plan was reviewed against the requirements before design work, by working
concrete cases through it. A second reading of the plan added cases S1 to S5,
a review of the signed-off block added T1 to T4, a review of the plan for
release 1.1 (base layers and fill for tape-out) added D1 to D6, and one of
the plan for release 1.2 (the metal-only revision 01) added E1 to E6, and
one of the plan for release 2.0 (power recovery on new base layers) added
P1 to P5, and one of the plan for release 3.0 (the 150 MHz speed grade)
added G1 to G5. A review of the plan for release 4.0 (the long-reach
derivative ``castlegar_dfe_lr``) added H1 to H5, faults found in
release 4.0's design added K1 to K5, and faults found in release 4.1's
design added L1 to L3.
Each row gives the failing case, its severity, the fix that is now in the
specification and the run that covers it. Runs are testbench runs
(``+test=NAME``) unless they name a flow stage or a model study.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 32 22

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Error taken as output minus reference. With the main tap at 1.0 and a sync tip of x = -256 against -307, the tap runs to -2.
     - serious
     - The error is reference minus output in the model, the RTL and the timing error.
     - ``lock_switch`` (starts from a mis-set main tap)
   * - R2
     - A second configuration write while the core loads the first gives it a mix of both sets.
     - serious
     - A commit register starts the transfer, and a write or commit during a transfer, or behind a commit that waits to send its set, waits for the acknowledge.
     - ``commit_mid``
   * - R3
     - A preload lands in period n or n+1 depending on the clock phases, so the model cannot be bit-exact.
     - serious
     - Changes land on a period boundary, or at once while the engine waits in phase 0, and the period number is latched.
     - ``preload_mid``
   * - R4
     - Ten echo taps need ten products a period against eight slots.
     - serious
     - ceil(ECHO_TAPS/4) multipliers per window.
     - run record *Trial synthesis at 6, 8 and 10 echo taps*, ``workload`` (30.001 Msps at 6 taps)
   * - R5
     - The feedforward filter and the line-lock loop both remove one timing offset, and the split wanders.
     - serious
     - Fixed main tap, and a centring term in the timing error.
     - model study ``phase_ramp`` (*Reference model and test vectors*), ``centring``
   * - R6
     - 48 products a period against 24 slots in the paper's form.
     - minor
     - Two 12-tap polyphase chains on six multipliers.
     - ``workload``
   * - R7
     - After an odd number of accesses a core reset replays the last write.
     - serious
     - Four-phase handshakes, a core ready level, ERROR while the core is not ready, and a resend when it is.
     - ``core_reset``
   * - R8
     - With no camera the coefficient clocks are gated, so a preload is lost or the bus hangs.
     - serious
     - A pending preload opens its bank's clock gate.
     - ``registers`` (every coefficient with ``in_valid`` low)
   * - R9
     - The first write after ``hresetn`` pushes the defaults into the running core.
     - serious
     - Only a commit sends the set, and ``DIFFERS``, set only by ``hresetn``, shows that the fabric copy was reset after the core's set was sent.
     - ``fabric_reset``
   * - R10
     - A delay of 0 meets the power-up guard at once and reads words never written.
     - serious
     - The delay is clamped to 16 .. 512 in the register, and zero is forced for sample indices below zero.
     - ``echo_delays``, four-state check
   * - R11
     - The cell budget is about a fifth short on this kit.
     - serious
     - Budget re-costed, ECHO_TAPS set at the first synthesis.
     - first synthesis (*Trial synthesis at 6, 8 and 10 echo taps*): ECHO_TAPS set to 6
   * - R12
     - The farthest sink is 1.64 mm from the clock pin.
     - minor
     - A trunk from the pin to a root buffer near the centroid.
     - run record *Clock trees of the placed block*, skew 0.144 ns in sign-off run 6
   * - R13
     - The SRAM's fast view is at -55 C, not -40 C.
     - minor
     - The -55 C view stands in for the fast corner.
     - fast-corner hold in sign-off run 6 (+0.129 ns, at an SRAM address)
   * - R14
     - The L's area arithmetic does not close, and die or core is unstated.
     - minor
     - The die is derived from the core plus its inset.
     - floorplan check (``make check``), run record *Closure inside the frozen outline*
   * - R15
     - One phase register still drives the whole die.
     - minor
     - The phase register is replicated with ``in_valid``.
     - placed and signed-off timing, port-register skew 0.037 ns in sign-off run 6
   * - S1
     - Ready is already high when ``hresetn`` ends, so the fabric never sends, or it sends defaults over a running core.
     - serious
     - A ``NEEDED`` level from the core. The fabric sends whenever it sees ``NEEDED`` and ready high.
     - ``fabric_reset`` (both power-up orders)
   * - S2
     - ``hresetn`` just before the core captures a commit gives the core a mix of old and default bits.
     - serious
     - The configuration registers have no reset. Their defaults load after the old request drains, with wait states meanwhile.
     - ``fabric_reset`` (reset during a transfer)
   * - S3
     - After lock, a shift of one slicer grid step leaves the flat-region error at zero, and lock is kept.
     - serious
     - The lock detector uses the fixed references in both modes.
     - ``lock_switch``
   * - S4
     - Echo taps train on forced zeros after a core reset.
     - serious
     - An echo tap does not move while its data is a forced zero.
     - ``echo_delays``
   * - S5
     - A preload while frozen in phase 2 changes a period midway, or hangs AHB without a camera.
     - serious
     - It lands at once only while the engine waits in phase 0, else on the next boundary, with ERROR after 256 core cycles.
     - ``registers``
   * - T1
     - The outline had a growth allowance of 17.5% on top of the starting netlist, which filled only 46.6% of the L's core at the start and 49.7% routed.
     - major
     - The outline is derived at 54% starting utilization with no growth term and pinned in the flow's settings. The floorplan check fails when the starting figure is off 54% by more than a point.
     - floorplan check, sign-off run 6 (53.5% starting, 57.5% placed)
   * - T2
     - A placement density of 0.62 at 49.7% utilization packed the logic into the middle of the L, and nothing looked at where the units sit.
     - minor
     - The density follows the measured utilization, and a picture by unit is read against the data flow. A region is added only where a path or the congestion map asks for one.
     - run record *Closure inside the frozen outline* (trials a to c)
   * - T3
     - The core reset port opened every clock gate, a path that served only two-state simulation and stood as an unverified crossing.
     - minor
     - The gates' test enable is ``scan_en`` alone, and every bench run raises each reset before asserting it.
     - every bench run, crossings in sign-off run 6
   * - T4
     - A timing-error reference shifted one sample later still measured within the limit of 12 cycles.
     - minor
     - The bench checks both latencies against their exact figures, 5 and 9 cycles.
     - ``make bench-latency-bad``
   * - D1
     - The deck's 800 um windows count the notch as empty. The top-left window is 44.5% notch, so the L's part needs about 45% of each layer, and Metal1 with decap in every free site reaches about 42% there.
     - major
     - The deck's windows count. A window at the notch that can't reach the rule is listed with its figure over the whole window and over the L's part, and the integration notes say what the AFE must bring.
     - sign-off's DRC with density on, ``make density`` (Activ 22.1/39.8% and Metal1 22.4/40.4% in that window, listed in ``signoff/pending``; Metal3 25.7/46.4% with fill at the kit's distance from clock wires there)
   * - D2
     - The ECO removes every unlocked spacer cell, decap included, and puts back only plain fill, so Activ and Metal1 fall back to 34.0% and 27.3%.
     - major
     - The ECO leaves fillers to the repair, which moves them itself, then turns its plain fill back into decap before its detailed route. The route stage holds one decap in twenty back as narrow fill for the ECO's buffers.
     - ``make decap`` (the final layout may not hold less decap than the routed one: 1799 against 1728 pF), density deck on the final GDS
   * - D3
     - The chip's fill puts 1 um squares 0.42 um from any metal, so gaps that the block's fill leaves get fill that the block's timing never saw.
     - major
     - The GDS marks the L with the kit's no-fill layers for Metal1 to TopMetal1.
     - ``flow/gds.py``, integration notes (Metal density)
   * - D4
     - The deck takes a 189/0 boundary over the seal ring's, through the hierarchy, so four L's on 189/0 inside a chip become its density area.
     - minor
     - The block's GDS carries the L on 189/0, so the deck measures the block. The integration notes tell the chip to draw its own die boundary on 189/0 or to delete the block's.
     - integration notes (Metal density)
   * - D5
     - If the extraction ignores the database's fill, sign-off can pass while fill adds 20 to 40% to a long wire's capacitance.
     - major
     - Measured first: sign-off's extraction gives the same SPEF with and without the fill. Our own extraction with the fill as grounded metal times both modes at both corners against the repair margins, and a 'tool:' row in ``signoff/pending`` says so.
     - ``make fill-timing`` (setup 0.466 to 0.425 ns at slow, hold 0.112 ns at fast), run record *Release 1.1*
   * - D6
     - A dont_touch spare flop on the clock stops the tree builder, and no timing view carries ``scan_en``'s arcs.
     - minor
     - Spare flops are held only after the clock tree. The shift views leave ``scan_en`` and ``scan_mode`` free and time them.
     - clock tree stage (54 spare flops as leaves), ``make views`` (every port but ``htrans[0]`` has arcs)
   * - E1
     - The register run requires ``ID[31:8]`` = 0xCA5D00 in three places and the model's self-check expects 0xCA5D0000 plus the tap count, so the patched bench fails at once.
     - major
     - The patch changes those expectations, and the one vector word of the ``echo_delays`` case that reads ``ID``, to carry the revision. Release 1.1's bench and vectors stay as they are.
     - ``make rev01-model``, sign-off's bench on ``castlegar_dfe_rev01`` (RTL and the ECO netlist), ``make rev01-faults`` (the ``lock_lost`` run fails on release 1.1's RTL, which reads 0xCA5D0006)
   * - E2
     - The status hold register has no reset, so a spare flop with its reset pin on the core reset would clear a bit that the resynthesized RTL keeps, and the proofs fail.
     - major
     - The flop that becomes bit 98 of the hold register keeps its cluster's tie-high. Only the copy of the state, ``lock_lost`` and the fabric copy take their domain's reset after the scan-mode bypass.
     - sign-off's equiv and rtl on ``castlegar_dfe_rev01``, ``make rev01-equivalence``
   * - E3
     - A member placed in ``status_t`` ahead of existing ones in the packed order moves their bit indices, so ``held_status[97]`` pairs with another register in the two netlists.
     - minor
     - ``lock_lost`` is the first member, bit 98, and every older member keeps its index. The revision is synthesized with release 1.1's register record, so an unread register that a plain run would drop stays too.
     - ``make rev01-equivalence`` (registers paired by name; a swapped pairing fails)
   * - E4
     - The routed-layout check wants every spare flop's D on a tie and every spare gate unloaded, so it fails on any used spare.
     - minor
     - The ECO writes the spares that it used, and the check judges those by their new connections and the rest as spares.
     - ``make rev01-check-routed``, and ``make rev01-check-routed-bad``, which must fail on a list missing one used spare
   * - E5
     - A Via3 dropped onto an existing Metal4 wire changes the Via3 mask without changing Metal4.
     - minor
     - ``[frozen] layers`` holds Via3 to TopMetal1, and the ECO's route keeps Via3 blocked round the changed nets, with holes only at the Via3s that are there.
     - sign-off's frozen check on ``castlegar_dfe_rev01``, ``make rev01-compare``
   * - E6
     - CI ran only the patched bench, not the new level's lock, design, bench and early checks.
     - minor
     - CI applies the patch, synthesizes the copy, and runs ``--only lock,design,bench`` and ``--early`` on the level's configuration.
     - ``.ci/run`` on a clean checkout
   * - P1
     - Without the multiplexers of the held data the netlist starts near 52% of the frozen L, and the floorplan check refuses any starting figure more than a point from 54%.
     - major
     - The check holds the frozen outline and notch and bounds starting utilization from above at 55%. Run record *Release 2.0* gives release 2.0's figure, and nothing is added to fill the area.
     - ``make check`` in CI on the gated netlist, and ``make check-outline-bad`` (a die one site wider fails)
   * - P2
     - About 500 hclk registers behind X1 gates gain a gate stage (0.15 to 0.30 ns at slow) and smaller leaves add more, so the mean arrival that the chip balances to moves by 0.2 ns or more while the block's own sign-off still passes.
     - major
     - A target on the mean arrival at every corner, within 50 ps of release 1.2's for ``core_clk`` and 100 ps for ``hclk``, trimmed at the held root and trunk.
     - ``make check-clocks`` holding the figures (seen to fail once on a tree that misses them), and the clock tree paths of the timing models against release 1.2's in run record *Release 2.0*
   * - P3
     - Part of the list of static registers is control state. The AHB registers' 15 bus-state flops and the coefficient port's ``wait_count`` change on ordinary cycles or take their reset through hclk edges. Gated, a bus reset during a waiting write leaves ``hreadyout`` low, and a preload against a frozen engine never ends in ERROR.
     - major
     - Only held data is gated. Bus state, counters, pulses and handshake levels stay on the free-running clocks, and a gated register takes its reset asynchronously.
     - ``fabric_reset``, ``core_reset``, ``preload_mid`` and ``registers`` on the RTL and both netlists (sign-off's bench and gate-level runs), four-state check
   * - P4
     - The lock now holds release 1.2's testbench, so sign-off of an older release fails its lock check.
     - minor
     - The README's release table says so, and each older release keeps its result in its run record.
     - sign-off's lock check on a checkout of 04a0f88, quoted in run record *Release 2.0*
   * - P5
     - Larger clock clusters with fewer leaf buffers cannot save power here, because the kit's fanout limit of 8 holds on clock nets too.
     - minor
     - The tree saves its power with smaller leaves and upper levels and with the leaves behind closed gates, not with larger clusters.
     - the tree table of run record *Release 2.0* (buffers by size and their power, before and after), sign-off's electrical check
   * - G1
     - A read started a period ahead uses the old echo delay. A committed delay lands at the boundary or in a frozen phase 0, so in ``echo_delays``, where window 0 goes from 16 to 512 and window 1 from 512 to 16 in period 400, r(401) would be read with the old delays and ``vid_data`` would differ from period 401.
     - major
     - The read address is formed in phase 0 from the landed delay, the read is at the phase 1 edge, phase 2 makes no access, the capture is at the phase 3 edge and the write moves to the phase 3 edge. An assertion in the RTL holds that a capture comes two or more edges after its read with no access between.
     - ``echo_delays`` and ``registers`` on the RTL and both netlists (sign-off's bench and gate-level runs), with the assertion in every run; ``make sram-schedule-bad`` in CI, where a copy that reads in phase 2 must fail on the assertion
   * - G2
     - With clock and port entries only for ``func`` and ``shift``, a ``func150`` constraint file that kept 8.333 ns or dropped the ``in_`` or ``vid_`` delays would still pass, since an unmatched mode falls back to the design's target period.
     - major
     - The locked limits hold ``func150``'s clocks and port budgets, and the configuration names ``func150`` for the scan ports' budgets and the reset crossing.
     - the early sign-off, which fails without the mode ("func150 matches no mode", run record *Release 3.0*) and passes with it; sign-off's timing of ``func150`` at 6.667 ns
   * - G3
     - A configuration has one power table at its power mode's period, and the main mode stays ``func`` at 8.333 ns for the 28.0 mW goal, so the 150 MHz power cannot come from it.
     - major
     - A second configuration of the same design and limits, ``castlegar_dfe_150``, takes ``func150`` as its power mode with the workload at 6.667 ns and holds power at most 35.0 mW and the 2% IR limit at that current. ``make signoff`` runs both.
     - ``make signoff`` (``make signoff-150``), with both grades' power and IR drop in run record *Release 3.0* and the runs table
   * - G4
     - ``design.json`` has twelve bench runs, the most that sign-off allows, so a thirteenth for the step of 16 fails the design check.
     - minor
     - The twelve runs stay, and ``lock_switch`` with the step of 16 stays an extra bench case, which counts for the mutation check but not at a release.
     - sign-off's design check in CI, and the mutant share by the testbench alone in run record *Release 3.0*
   * - G5
     - The chip is balanced to release 1.2's mean arrival, and release 2.0 is already 28 ps later at slow, so a bound against release 2.0 would let release 3.0 sit 78 ps from the chip's balance on ``core_clk``.
     - minor
     - The bound stays against release 1.2's figures, 50 ps for ``core_clk`` and 100 ps for ``hclk`` at every corner.
     - ``make check-clocks`` at slow, typical and fast against release 1.2's means
   * - H1
     - The lock holds the base's testbench, which expects the base's ``ID``, delay clamp and reset delays. Every run that reads ``ID``, a delay clamp or a reset value depends on the depth, so the locked bench cannot serve the derivative.
     - major
     - The testbench leaves the lock and takes the depth from the define, and the derivative has its own vectors for the cases that depend on the depth (``workload``, ``echo_delays``, ``valid_drops``).
     - sign-off's lock check and the bench at both levels in CI, and the base's twelve runs on release 3.0's netlists
   * - H2
     - The 1024x16 SRAMs take about 38% more per read and write than the 512x16 by the kit's typical Liberty, about 0.9 mW at 120 MHz on the SRAMs' 2.35 mW, which the base's goals of 28.0 and 35.0 mW do not include.
     - major
     - The derivative's goals are the base's plus the SRAMs' share, 29.0 mW at 120 MHz and 36.0 mW at 150 MHz, with IR drop within 2% at both.
     - both sign-off configurations of the derivative (``castlegar_dfe_lr`` and ``castlegar_dfe_lr_150``), with the SRAMs' share from the power table in the run record
   * - H3
     - The flow's coordinates belong to the base's die. On the taller L the spare grid would give 42 clusters and leave cells up to 225 um from a cluster, against the 175 um that the floorplan check allows, the fill's window at the notch would end at y 1341.9, and the IR feed points would stop at y 1285.
     - major
     - The spare grid, the fill window at the notch and the IR feed points are derived from the level's outline.
     - the floorplan check with ``--routed`` on the derivative (``make LEVEL=castlegar_dfe_lr check-routed``), the density check, sign-off's IR check
   * - H4
     - A top-level parameter for the depth cannot leave the base unchanged. The delay's width sits in the package's configuration record, and a generate block around the SRAM would rename ``*store.macro``, which the constraints name.
     - minor
     - The define ``CASTLEGAR_LONG_REACH`` is set in each level's design file, and the wrapper names either SRAM ``macro``.
     - the base's netlist, routed layout and GDS compared with release 3.0's, and the derivative's sign-off counting its multicycle paths
   * - H5
     - On a free-running clock the 1024x16's read (up to 7.4 ns at slow) is still changing at the idle phase 2 edge, 6.667 ns after it at 150 MHz, and the datasheet says nothing of an edge inside an access.
     - minor
     - Each SRAM of the derivative is clocked through a clock gate enabled by its access enable, and the window's assertion holds that the SRAM clock has no edge between a read and its capture. The base keeps its free-running clock, and its 0.1 ns margin at 150 MHz is listed.
     - the assertion in every bench run and on a broken copy (``make sram-schedule-bad``, fault ``sram-clock``, in CI), the derivative's sign-off
   * - K1
     - The line count ran from 0 after core reset and went on by itself past a missing sync, so with no sync since reset, or a camera unplugged, the regions fell on picture: every region sample trained, the lock detector summed them, and two timing errors a line went out.
     - major
     - The count is aligned by a detected sync and stops being aligned where it reaches ``SYNC_OFFSET`` by counting. Only aligned samples train or enter the edge sum and the lock detector's sum, which an unaligned sample clears.
     - ``core_reset`` (1200 periods at +300 with no sync after core reset) and ``lock_lost`` (video unplugged for five lines, then back), both failing on release 4.0's RTL; every case's vectors but ``saturation``
   * - K2
     - A ``COMMIT`` that completed while the previous acknowledge was high only left a send pending, so a write behind it completed and the pending request sent it to the core uncommitted.
     - major
     - Configuration writes and ``COMMIT`` also wait while a send is pending and the core is ready.
     - ``registers`` (a write of ``LOCK_ENTER`` pipelined behind a second ``COMMIT``, which locked on release 4.0's RTL)
   * - K3
     - An access taken on the second edge after a release was provisional, and the flag blocked the force of ``hreadyout`` high, so a new assertion of ``hresetn`` half a cycle later left ``hreadyout`` low for two more edges.
     - minor
     - The synchronized reset forces OKAY at once. The flag of L2 is cleared as soon as the synchronized reset rises, so it holds the force off only in the one cycle after an access taken on the first edge.
     - ``fabric_reset`` (``hresetn`` again half a cycle after a read taken on the second edge, for a long and a one-edge reset, and a coefficient read taken on the second edge)
   * - K4
     - ``make signoff`` did not run the four-state simulation that the requirements list among the project's own scripts.
     - minor
     - ``make checks``, which ``make signoff`` runs at each level, includes the four-state runs on the RTL and on the routed netlist and the check on an unreset copy, and fails when one fails. CI runs the RTL runs and the unreset copy at both levels.
     - ``make signoff`` (release run), ``make xcheck-bad``
   * - K5
     - The routed ECO stage repaired and reported on nominal parasitics, while sign-off scales the capacitance by 1.12 at slow and 0.88 at fast, so its setup and hold figures were optimistic.
     - minor
     - The ECO stage extracts, writes each corner's parasitics scaled as sign-off scales them, and repairs setup, hold and limits on them in rounds, with an incremental route after each, until a round finds nothing to mend. It reports on the same scaled parasitics.
     - the ECO stage's report against sign-off's slack (run record *Release 4.1*)
   * - L1
     - At ``SYNC_OFFSET`` 0 the count reaches the offset by its wrap, but the test compared the unwrapped count, which never reads 0. With the video unplugged after 8 lines with a sync, the count kept its alignment, and 8 timing errors went out in the third to fifth lines while ``COEF[7]`` went on training.
     - major
     - Alignment ends where the wrapped count equals ``SYNC_OFFSET``. The line end keeps the unwrapped test, so a detect at the wrap still ends the line.
     - ``lock_lost`` (unplugged video at ``SYNC_OFFSET`` 0)
   * - L2
     - AMBA releases ``hresetn`` just after an edge and lets a master present a transfer in the next cycle. The slave took that access on the first edge after the release, while the synchronized reset was still low, so the force answered it OKAY at once and the write to ``SYNC_THRESHOLD`` was lost.
     - major
     - An access taken on the first edge after the release holds the force off for one cycle, waits through the second edge and then behaves as one taken there, with one wait state more. An assertion of ``hresetn`` in that one cycle is seen from the next edge.
     - ``fabric_reset`` (a write on the first edge that lands, and accesses on the first edge with ``hresetn`` again in their wait states)
   * - L3
     - The fabric reset holds the status acknowledge low, so the core's request stayed high through a long ``hresetn`` with its capture from before. Right after the release ``STATUS`` read 0x15 (``LOCKED`` 1, ``LOCK_LOST`` 0), the core's state from before a loss of lock in the reset.
     - minor
     - The fabric acknowledges the first status round after its reset without copying it, so the copies stay cleared until the second round.
     - ``lock_lost`` (a loss of lock during a long ``hresetn``, with ``STATUS`` read right after the release)
