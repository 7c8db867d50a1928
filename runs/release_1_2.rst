Release 1.2
===========

Release 1.2 is revision 01 of release 1.1's layout: a sticky loss-of-lock
flag (``STATUS[6]`` ``LOCK_LOST``) and the metal revision in ``ID[15:8]``,
made on spare cells as a metal-only ECO. The RTL, bench and model change is
``eco/rev01/rev01.patch``, which make applies to a copy in
``build/rev01/src``. Release 1.1 is still built from ``rtl/`` and the flow
as they are, and the ECO starts from its final database. The sign-off level
of the revision is ``castlegar_dfe_rev01``. The figures come from the release
run, ``make signoff`` on a clean checkout of 04a0f88, unless a row
names another run.

Verdict
-------

The release run took 65 min 41 s on 8 threads. It rebuilt release 1.1's
layout, ran the ECO, passed every own check of both levels, and gave:

::

    SIGNOFF OPEN castlegar_dfe (not signed off): 30 passed; open: drc;
        not applicable: frozen, levels, faults
    SIGNOFF OPEN castlegar_dfe_rev01 (not signed off): 31 passed; open: drc;
        not applicable: levels, faults
    OPEN  drc          3 of 6 items passed, 1747 s
            fail rule/AFil.g2: 1 of '5.6. AFil.g2: Min. Activ coverage ratio for any
                 800.0 x 800.0 µm2 chip area [%]: 25.00.' at (400.00, 941.90)
            fail rule/M1Fil.h: 1 of '5.18. M1Fil.h: ...' at (400.00, 941.90)
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
    PASS  frozen       12 of 12 items passed, 221 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s

On each level the three DRC markers are the listed density rows, and every
other check passed, lock included. The first sign-off of the new level
failed on a crossing that it had no entry for, the spare flop that holds
bit 98 of the status word, which keeps its spare name
(``spare_12_flop_0``). It is now listed with the held status data, and the
crossing check passes it as qualified data. That run also had no row in
``runs/signoff.csv``, and its second run recorded one.

The project's own checks passed on both layouts (``make checks`` and
``make rev01-checks``).

The patch
---------

The patch adds ``decision_mode_seen``, a copy of the lock detector's state
on the free-running ``core_clk``, and ``lock_lost`` beside it in the top
level. ``lock_lost`` is set when the copy is 1 and the state is 0, and
cleared by the same term as ``OVERRUN``, a set that lands with
``CLEAR_OVERRUN``. The set wins. ``lock_lost`` is the first member of
``status_t`` (bit 98), so every older member keeps its index, and the hold
register and the fabric copy each grow by one flop. ``ID`` takes the
revision 0x01. The bench's and the model's ``ID`` expectations take it too
(E1), and so does the one vector word of the ``echo_delays`` case that reads
``ID``, in the copy only.

The new bench run ``lock_lost`` checks the ``ID`` value, a loss of lock in
mid-traffic (bit-exact ``lock_switch`` case, 3 losses and 2 re-locks in 711
reads of ``STATUS``), the clear by a set with ``CLEAR_OVERRUN``, a loss in
the cycle in which such a set lands, ``LOCK_ENABLE`` cleared while locked,
``core_rst_n`` alone (the flag clears) and ``hresetn`` alone (the fabric
copy is renewed and still shows it), each with a ``STATUS`` read in the
first cycle after the reset. ``make rev01-faults`` runs it on two broken
copies. Each check fails on at least one:

==================  ==========================================
check               fails on
==================  ==========================================
loss in traffic     the flag never sets
hresetn alone       the flag never sets
core_rst_n alone    the flag never sets
CLEAR_OVERRUN       the flag never sets
same cycle          the flag never sets, the clear wins
LOCK_ENABLE         the flag never sets
ID                  release 1.1's RTL (reads 0xCA5D0006)
==================  ==========================================

No broken flag can make the ``ID`` check fail, so it is shown failing on
release 1.1's RTL instead, and the first-cycle reads fail only where they
look at the flag. ``core_reset`` and ``fabric_reset`` are unchanged: every
run that holds a new check must fail on both broken copies, and only a run
that lands a set against a loss shows the clear winning.

A plain synthesis of the patched RTL dropped
``u_error_unit.centring_difference[0]``, which nothing reads once the
centring shift is at least one, while release 1.1's synthesis kept it. The
name-paired proof then had a register without a partner. The revision is
now synthesized with release 1.1's register record, and keeps every
register of release 1.1 plus the four new ones (E3).

Spare cells
-----------

``eco/rev01/edit.tcl`` finds every net that the patch joins by query from
registers of release 1.1: the state register's output and an inverter of
it, the NAND2 that reads ``core_config_landed`` and ``CLEAR_OVERRUN``, the
selects of the multiplexers in front of ``held_status[97]`` and
``fabric_status[97]``, the decode of ``STATUS`` where ``OVERRUN`` enters the
read data, the bits of the next access word in that decode, and the read
terms of ``CONFIG_LANDED[6]`` and ``[8]``. The reset pins and selects take
the nearest buffered copy with room under the fanout limit. The 18 cells
were placed on spares by annealing the sum of the distances to what they
connect to, with a fixed seed:

=======  ==========  ===============================================================
cluster  place (um)  cells
=======  ==========  ===============================================================
4        281, 481    MUX2 of read bit 8
7        461, 481    NAND2 of the STATUS term, MUX2 of read bit 6, NAND2 and NOR2 of
                     the ID decode with the register-read gate
8        460, 668    flop ``decision_mode_seen``, MUX2 and hclk flop of
                     ``fabric_status[98]``
11       635, 482    two NOR2 and two NAND2 of the ID decode
12       631, 671    NAND2 of the set, MUX2 and flop of ``held_status[98]``
19       805, 669    two NAND2 and the flop of ``lock_lost``
=======  ==========  ===============================================================

That is 4 flops, 7 NAND2, 3 NOR2 and 4 MUX2. No inverter and no repeater
were needed. The flop of ``held_status[98]`` keeps its tie-high reset, as
the RTL's hold register has none (E2). The three other flops take their
domain's reset after the scan-mode bypass.

The ID bit was wrong twice before it passed. A term of word 0 alone, joined
to the read term of ``CONFIG_LANDED[8]``, made the name-paired proof fail::

    diagnosis: points that differ, with registers paired by name or behaviour (1): u_ahb_registers.hrdata[8]$_DFFE_PP_:data

The selects of the read terms of bit 8 carry the gate of register reads
(bus out of reset, a register read and not a coefficient one), while those
of bit 6 leave it to a later stage. A term gated by the bus reset alone
still differed. The edit now takes the gate from the select of the
``CONFIG_LANDED[8]`` term, and the proof passes register by register.

Route and fill
--------------

``flow/eco_route.tcl`` reads the edited DEF in a scratch session, turns
every net whose pins did not change into a special net with special wires,
blocks Via3 round each changed net with holes at its existing Via3s, and
routes only the 49 changed nets. The changed nets keep their old wires, and
the router cuts only branches to pins that they lost. ``flow/eco_final.tcl``
writes their new wiring into the edited database statement by statement and
removes the listed fill. ``make rev01-compare`` holds the result to release
1.1's DEF: held nets, frozen layers, cells and sections unchanged, fill only
removed on Metal2 and Metal3, and the spliced wiring equal to the route's.

The first route stopped on the frozen layers::

    ECO route FAILED: u_ahb_registers._1980_: Metal4 changed at (488055,411035;491140,551605) (DEF units)

That net, the read term of ``CONFIG_LANDED[6]``, reached its load on
Metal4 and Metal5, and the cut branch took shapes off those masks. A read
term stays active low through the AND gates that gather terms, so the edit
now joins the first net of that chain whose wire keeps to Metal1 to Metal3
(``u_ahb_registers._2540_``).

===========================  ===========  ===========
changed nets                 added        removed
===========================  ===========  ===========
Metal1 wire                  13.0 um      3.5 um
Metal2 wire                  988.1 um     53.2 um
Metal3 wire                  2,116.1 um   79.9 um
Via1, Via2                   50, 110      42, 39
Metal4, Metal5, Via3, Via4   0            0
Metal2 fill                               186 shapes, 1,331.8 um2
Metal3 fill                               263 shapes, 1,827.8 um2
===========================  ===========  ===========

Masks that change: Metal1, Via1, Metal2, Via2 and Metal3. The router's own
check finds release 1.1's 26 markers at the notch-edge pins and none on a
changed net. Its antenna check finds no violation, the worst changed net at
55.5% of the limit (``u_ahb_registers._2490_`` on Metal3).

Before and after
----------------

==========================================  ======================  ======================
figure                                      release 1.1             release 1.2
==========================================  ======================  ======================
setup slack, func, slow / fast              0.466 / 3.464 ns        0.466 / 3.464 ns
setup slack, shift, slow                    1.538 ns                1.537 ns
hold slack, func and shift, fast            0.112 ns                0.112 ns
with fill: setup func slow, hold fast       0.425 / 0.112 ns        0.425 / 0.112 ns
with fill: setup shift slow                 1.054 ns                1.054 ns
core_clk skew, slow                         0.146 ns                0.146 ns
core_clk skew with fill, block / window     0.126 / 0.123 ns        0.126 / 0.124 ns
port-register skew                          0.071 ns                0.071 ns
static IR drop, VDD                         0.096%                  0.096%
power, workload at typical                  34.654 mW               34.656 mW
wire length, vias                           2,633,103 um, 420,316   2,636,057 um, 420,395
Metal2, global / worst window               42.69% / 39.72%         42.63% / 39.55%
Metal3, global / worst window               42.21% / 38.18%         42.13% / 37.96%
Activ, Metal1 in the window at the notch    22.1% and 22.4%         22.1% and 22.4%
DRC markers (all density, listed)           3                       3
decap                                       1,799.2 pF              1,799.2 pF
placed cells, spare cells unused            52,202, 534             52,202, 516
==========================================  ======================  ======================

Both columns come from the release run, which rebuilt release 1.1's layout
byte for byte (the same ``final.def`` as release 1.1's own release run) and
applied the ECO to it. Fill timing comes from ``make fill-timing`` and
``make rev01-fill-timing``, density from ``make density`` and
``make rev01-density``. The slack of the
paths through the changed nets is well above the worst: 7.0 ns of setup
into the status hold register at slow, and 0.29 ns of hold into the copy of
the state at fast, against 0.112 ns worst. The longest changed net is the
state register's output at 390 um of wire, driven by the register itself.
Sign-off's slew, capacitance and fanout limits pass, so no spare inverter
pair was needed as a repeater or for hold.

Frozen check
------------

::

    PASS  frozen       12 of 12 items passed
            pass base_layers: 0 changes
            pass clock_tree: 0 changes
            pass layer/Via3: 0 changes
            pass layer/Metal4: 0 changes
    PASS  goals        6 of 6 items passed
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=50

The start is release 1.1's ``final.def``. ``base_layers``, ``ports``,
``pins``, ``pin_order``, ``outline`` and ``clock_tree`` are kept, with
every other item above at 0 changes too (ports, pins, pin order, outline,
Via4, Metal5, TopVia1, TopMetal1). Sign-off counts 50 rerouted nets. The
ECO's list holds 49 (35 nets whose wiring changed and 14 new ones), and a
comparison of the two DEFs' NETS sections finds no other net whose wiring
or pins differ. Which net the count adds was not found.

IR drop
-------

The static IR check reports 1.16 mV (0.096%) on VDD for both releases, at
the core_clk root buffer on the Metal1 rail at y = 1065.96 um, where 53 um
of rail between x = 1133.12 and 1185.79 um read 0.86 mV below its ends. The
rail there is one unbroken shape with full via stacks to the TopMetal1
straps at x = 1126.28 and 1201.88 um. At each end of the stretch a VDD
finger of a cell in the row below overlaps one in the row above by 5 nm.
The check cuts the merged Metal1 at every edge and takes each piece along
its longer side, so it sees a 5 nm wide vertical resistor of 34 and 38 ohm
in series with the rail, and the stretch's 47 uA (24.9 and 22.3 uA in
``ir/VDD.current.csv``) give the step::

    FILLER_ECO_278_2338,VDD,Metal1,1132.5600,1065.9600,1.199797
    FILLER_ECO_279_2340,VDD,Metal1,1133.5200,1065.9600,1.198934
    Metal1,1133.1200,1066.6350,Metal1,1133.1250,1065.3620,2.485e-05

Drawn metal has no such resistance. With an unbroken rail we estimate
0.42 mV at that buffer, by hand on a one-dimensional rail between the
voltages that the check gives at the two via stacks. The next worst node
(0.93 mV, at the west edge on the rail at y = 461.16 um) comes from the same
kind of overlap. The layout is left as it is, since the check passes well
within its 2% limit, and a patch of Metal1 over the slices would serve only
the check's model.

Not run, or still open
----------------------

- Density: the window at the notch misses on Activ and Metal1, and
  TopMetal2 is the chip's, in both releases (``signoff/pending``).
- Sign-off's timing leaves the fill out (the 'tool:' row). ``make
  rev01-fill-timing`` stands in, and gives the same figures as release 1.1.
  The row was not tried again on revision 01, since its extraction is the
  one that read the same SPEF with and without fill in release 1.1.
- The ``ID`` check and the parts of the first-cycle reads that do not look
  at the flag cannot fail on a broken flag. ``ID`` is seen failing on
  release 1.1's RTL, and the reads were not seen to fail.
- ``core_reset`` and ``fabric_reset`` gained no check: the new checks of
  both resets are in ``lock_lost``.
- Mutants drew only three times in the new logic over four seeds of the
  patched design, and ``lock_lost`` caught all three. The mutants check of
  the release run drew from the whole design and passed.
- The rtl check rests 389 of 18,795 compare points on random cycles, as in
  release 1.1.
- ``signoff run --release`` and the stricter antenna deck were not run on
  revision 01. The router's antenna check finds the changed nets at 55.5%
  of the limit or less.
- Sign-off's count of rerouted nets is one more than the ECO's list, and
  which net it adds was not found.
- The name-paired proof depends on revision 01 being synthesized with
  release 1.1's register record. A revision that merges, clones or renames
  a register would need the one-step proof, which is not scripted.
- The IR figure of both releases rests on the check's model of 5 nm
  overlaps between cell rail fingers, which we did not change, and our
  estimate without them is a hand calculation.
