Release 1.1
===========

Release 1.1 re-lays release 1.0's RTL in the same frozen outline, with decap
and spare cells in the base layers, Metal2 to Metal5 fill in the database,
TopMetal1 straps wide enough for their density, and timing views of scan
shift. Sign-off now runs the kit's density deck on the block's GDS. The
figures below come from the sign-off of the integrated layout at commit
c50ba99 (``signoff run signoff/castlegar_dfe.toml --record`` on the build
that ``make views power-sources`` and ``make checks`` had just made), unless
a row names another run. The release run, ``make signoff`` on a clean
checkout of c50ba99, gave the same verdict and the same figures. Release 1.1
is commit 9680181, which changed only the Metal3 fill in the density window
at the notch (The window at the notch). Its release run closed that window
on Metal3 and gave the same figures otherwise (Release run).

Verdict
-------

At c50ba99:

::

    SIGNOFF OPEN castlegar_dfe (not signed off): 29 passed; open: drc;
        not applicable: frozen, levels, faults, record
    OPEN  drc  3 of 7 items passed, 1804 s
        fail rule/AFil.g2: 1 of '5.6. AFil.g2: Min. Activ coverage ratio for any
             800.0 x 800.0 µm2 chip area [%]: 25.00.' at (400.00, 941.90)
        fail rule/M1Fil.h: 1 of '5.18. M1Fil.h: ...' at (400.00, 941.90)
        fail rule/M3Fil.h: 1 of '5.18. M3Fil.h: ...' at (400.00, 941.90)
        fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

Every other check passed: the bench, coverage and mutants, equivalence with
the synthesized netlist and the RTL, crossings, structure, placement,
macros, grid, routing, antennas, power, IR, LVS, slack in both modes at
every corner, clocks, electrical limits and the constraints. The DRC ran
862 of the kit's rules, the extra ones included, and the density deck, and
found nothing but the four density markers, which stood in
``signoff/pending``. At 9680181 the Metal3 marker is gone. The run took 30 min 10 s at 10 cores, of which the DRC
took 30 min.

The project's own checks passed on the same build (``make checks``):
floorplan and scan, clock skew at three corners, scan shift through all nine
chains, timing with the fill as grounded metal, and decap.

Before and after
----------------

==============================  =======================  ===============================
figure                          release 1.0              release 1.1
==============================  =======================  ===============================
Activ, global / worst window    34.0% / 33.5%            38.9% / 38.2%
GatPoly, global                 22.3%                    23.8%
Metal1, global / worst window   27.3% / 25.9%            39.3% / 38.8%
Metal2, global / worst window   10.6% / 7.2%             42.7% / 39.7%
Metal3, global / worst window   14.2% / 10.9%            42.2% / 38.2%
Metal4, global / worst window   11.7% / 7.0%             47.6% / 40.3%
Metal5, global / worst window   9.3% / 7.3%              53.8% / 44.3%
TopMetal1, global               13.0%                    27.2%
decap cells, routed / final     0 / 0                    53,564 / 55,629
decap capacitance, final        0                        1.80 nF between VDD and VSS
spare cells                     0                        534 in 48 clusters (1.0%)
fill shapes                     0                        307,271
setup slack, slow (func)        +0.380 ns                +0.466 ns
setup slack, slow (shift)       +1.211 ns                +1.538 ns
hold slack, fast                +0.129 ns                +0.112 ns
setup / hold with fill          not measured             +0.425 / +0.112 ns (own check)
core_clk skew                   0.144 ns                 0.146 ns
port-register skew              0.037 ns                 0.071 ns
IR drop, worst rail             0.034%                   0.096% (1.16 mV)
power, workload at typical      34.0 mW                  34.7 mW
placed cells                    53,484                   52,202
DRC                             0 markers, density off   3 density markers, 862 rules
sign-off run time               25 min (make signoff)    30 min (sign-off alone)
==============================  =======================  ===============================

Density figures are ``make density``'s, over the L and over each window's
part inside the L. Release 1.0's are from the same script on its GDS.
Sign-off counts placed cells without fill, decap or spacer cells, and the
ECO of this layout needed fewer buffers than release 1.0's (377 hold
buffers against 688), so the count fell although 534 spare cells came in.

Decap and the ECO
-----------------

The route stage fills every free site with sg13g2_decap_8 and _4 before the
router runs. These ECOs were tried on that layout:

=====  ================================================  =====================================
trial  ECO                                               result
=====  ================================================  =====================================
d0     plain fill removed before repair, decap kept      round undone (DPL-0002: a 2-site gap
                                                         that no filler left in the design fits)
A, B   every filler left to the repair, or all removed   kept, but 480 and 424 fewer decap
       and refilled afterwards                           cells than the routed layout
d1     decap FIRM, one decap_8 in twenty held back as    round undone (DPL-0033, 2,118
       sg13g2_fill_8                                     overlaps), hold +0.079 ns
d2     as d1 without FIRM                                the same
d3     held back as sg13g2_fill_2 and _1, fillers left   kept, 740 hold buffers, hold
       to the repair                                     +0.135 ns, more decap than routed
=====  ================================================  =====================================

The repair refills behind itself with the filler masters that it finds, and
two masters of one width broke it. With d3 the ECO turns its plain fill back
into decap before the last route. ``make decap`` holds the final layout to at
least the routed one's decap:

::

    routed: 9837 sg13g2_decap_4, 43727 sg13g2_decap_8, 1727.5 pF
    final: 9927 sg13g2_decap_4, 45702 sg13g2_decap_8, 1799.2 pF

Each cell's capacitance is an AC analysis of its transistors in ngspice with
the kit's typical models at 1.2 V and 25 C: 17.9 fF for decap_4 and 35.5 fF
for decap_8. Sign-off's DRC found no M1.b marker with the decap in.

Fill and its timing
-------------------

Fill at 0.42 um from every net, clocks included, took the flow's setup slack
from +0.377 to +0.156 ns. The fill stage therefore keeps 1 um from clock nets
and from the 3,961 nets with less than 0.7 ns of setup slack before fill, and
nothing over or under them. The measurement asked for by the plan came
first:

=====================  ===========================  ===========================
net                    sign-off's extraction (fF)   the router's extraction (fF)
=====================  ===========================  ===========================
net1857                229.7 without, 229.7 with     228.5 without, 254.5 with
net8780                210.1, 210.1                  210.2, 232.2
net9794 (spared)       156.0, 156.0                  156.0, 161.3
core_clk_root10624     235.6, 235.6                  236.5, 239.4
all nets, total        375,313, 375,313              393,661, 427,106
=====================  ===========================  ===========================

Sign-off's extraction gives the same SPEF with and without the 305,711 fill
shapes of that trial build, so its slack leaves the fill out. That is listed
in ``signoff/pending`` as a 'tool:' row, and ``make fill-timing`` stands in:
it extracts the final layout in OpenROAD with the fill as grounded metal and
without it, and times both modes at both corners. Without fill it reproduces
sign-off's slack exactly (+0.466 and +0.112 ns).

::

    mode   corner check    no fill      fill   change  margin  result
    func   slow   setup      0.466     0.425   -0.041   0.250  pass
    func   fast   hold       0.112     0.112   -0.000   0.100  pass
    shift  slow   setup      1.538     1.054   -0.484   0.250  pass
    shift  fast   hold       0.112     0.112   -0.000   0.100  pass
    8 of 8 within the repair margins

The check failed as it should with a setup margin of 0.45 ns put above the
shift slack, and stopped on a layout without fill.

The window at the notch
-----------------------

The kit's deck judges its 800 um windows whole, with the notch counted as
empty. The GDS carries the L on prBoundary, which sets the global figures
and the part that the report prints, but the decision still falls on the
whole window. The window from (0, 541.9) to (800, 1341.9) um is 44.5% notch:

=======  ============  =============  =========================================
layer    whole window  part in the L  what was tried
=======  ============  =============  =========================================
Activ    22.1%         39.8%          decap in every free site
Metal1   22.4%         40.4%          decap in every free site
Metal3   25.7%         46.4%          fill at 0.42 um from clock wires (passes)
=======  ============  =============  =========================================

Metal2, Metal4 and Metal5 pass there (25.5%, 28.8% and 30.3% of the whole
window in the fill trial). The rows in that part of the L are full of logic
and decap. A one-off KLayout measurement on the final GDS, not kept in the
project, bounds what fill could add there. Metal1 fill in every free stretch
of 1 um or more, 0.42 um from other Metal1, would cover 16,281 um2 and take
the L's part to 44.9% at most, against the 45.1% needed, so none was added.
The core's margin in that part of the L is 17,022 um2, less than the
18,615 um2 of Activ missing, so Activ fill cannot close it either. Those two
rows and TopMetal2 stand in ``signoff/pending``, and the integration notes
say what the AFE must bring.

Metal3 missed at first (24.6% of the whole window, 44.4% of the L's part in
the run at c50ba99). Putting the fill at the least distance from the spared
nets there moved it only from 44.39 to 44.43%. A probe of the fill program
on the ECO's layout, limited to that window, then showed what held the fill
back:

==========================================================  ==============
distances in the window                                     whole window
==========================================================  ==============
as elsewhere (1 um from clock and spared nets, none across)  24.63%
spared nets at 0.42 um, fill across them allowed            24.71%
clock nets at 0.42 um, fill across them allowed             25.73%
every net at 0.42 um, fill across every net                 25.82%
==========================================================  ==============

The clock nets hold it back: 6,490 um of clock wire runs on Metal3 in the
window, on 274 nets, most of them leaf nets of the ``hclk`` and
``core_clk`` trees. The fill stage now keeps only
the kit's 0.42 um from clock wires in that window, on Metal3 alone, and lets
the fill cross them on Metal2 and Metal4. Metal3 there went to 25.7% of the
whole window and 46.4% of the L's part, and the layer to 42.2% globally.
``make fill-timing`` moved by at most 3 ps against the earlier fill, and
sign-off's DRC, LVS, routing and antenna checks on the new GDS passed with
only the three other density markers. The fill program checks the window's
distances against MFil.c as it does the others, and stopped on a rules file
with 0.3 um, and on one with an unknown kind of net.

Views
-----

``make views`` writes Liberty for scan shift at slow and fast beside the
functional models. In the shift views ``scan_en`` and ``scan_mode`` are free
and timed on the tester's budget, so every port but ``htrans[0]``, which
reaches no gate, has arcs in some view. The fast views' clock-to-output is
0.37 to 0.41 of the slow views'.

Release run
-----------

A clean checkout of c50ba99, with the kit and tools of the machine, an empty
home folder and nothing else, ran ``make signoff`` in 42 min 46 s: synthesis,
the layout to GDS with its ECO and fill stages, the views, the project's own
checks and the whole sign-off. Its final DEF was byte for byte that of the
record run, and its figures equalled the committed ``runs/signoff.csv``:

::

    PASS check-routed
    PASS check-clocks
    PASS check-scan
    PASS fill-timing
    PASS decap
    ...
    OPEN  drc          3 of 7 items passed, 2062 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN castlegar_dfe (not signed off): 30 passed; open: drc;
        not applicable: frozen, levels, faults

The continuous integration (``.ci/run``, ``make ci``) passed on a clean
checkout of fbbc3b0, the last commit before c50ba99 that it reads, in
67 min 22 s while the release run shared the machine. The equivalence of
the placed netlist took 3,876 s of it.

The release run of 9680181, on a clean checkout in the same way, took
31 min 49 s. Its ECO database was byte for byte that of c50ba99, and only
the fill stage and what follows it changed. The figures that sign-off
measures equal those above, since its extraction leaves the fill out:

::

    PASS check-routed
    PASS check-clocks
    PASS check-scan
    PASS fill-timing
    PASS decap
    ...
    OPEN  drc          3 of 6 items passed, 1584 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN castlegar_dfe (not signed off): 29 passed; open: drc;
        not applicable: lock, frozen, levels, faults

The lock check had no locked files to compare in that checkout. It passed in
the runs made in the project's own folder.

Checks after the first release run
----------------------------------

These ran on the build of c50ba99, apart from the stricter antenna deck,
which ran on both layouts.

Sign-off's extraction was tried again with the fill. ``signoff run --only
parasitics`` on the final DEF (307,434 fill shapes) and on the ECO stage's
DEF, which is the same layout without fill, gave SPEF files that differ only
in their date lines, at all three corners. The 'tool:' row stands, and
``make fill-timing`` still stands in for it.

``make antenna-strict`` ran the stricter antenna deck on the final GDS of
c50ba99 in 14 min 42 s, and on that of 9680181 after its release run, with
the same result:

::

    31 rules, 0 markers, 0 failing on 0 gates (may stand: Ant.b up to 220)

``signoff run --release`` took 21 min 49 s. Every check but DRC passed, and
DRC failed on exactly the four listed density markers, which a release run
does not accept as open. Its DRC leaves out the kit's extra rules at this
size, which ``make signoff`` runs:

::

    FAIL  drc          3 of 7 items passed, 1302 s
    SIGNOFF FAIL castlegar_dfe (not signed off): 30 passed; failed: drc;
        not applicable: frozen, levels, faults

The IR drop was looked into. VSS's worst node is 0.41 mV, as in release
1.0. Of VDD's 131,935 cell nodes, 99% read under 0.26 mV and 234 over
0.45 mV. The worst are one stretch of one Metal1 rail (y = 1065.96 um,
x = 1133 to 1186 um), which reads 1.07 to 1.16 mV against 0.20 to 0.29 mV
one micron outside it. The rail is one continuous
wire from x = 541 to 1585 um there, with a full via stack at each strap
(x = 1126.3 and 1201.9 um), and the cells on that stretch draw about 44 uA
in all, which would drop about 0.1 mV along it. We found no cause in the
layout for the step, so the figure stands as sign-off's solver gives it. Two
smaller steps of the same kind show on other rails (0.93 mV at x = 41 um,
y = 461 um, and 0.70 mV at x = 1435 um, y = 476 um). The limit is 2%
(24 mV).

Equivalence in two steps
------------------------

The equivalence of the placed netlist with the RTL, which CI runs, took
2,515 to 3,876 s on this layout against 13 s on release 1.0's. The checker's
guided search lost its match between the sized netlist and the placed one on
384 compare points (the 351 bits of the fabric configuration register,
``hrdata`` and ``hreadyout_held``) and fell back to a plain search. The cause
is the setup repair of detailed placement, which swaps the inputs of gates
whose inputs are alike. Here it swapped those of the AND4 that forms the bus
registers' write select (``u_ahb_registers._2769_``).

=============================================================  ================  ==========
placed netlist, one-step job                                   points left open  wall time
=============================================================  ================  ==========
release 1.0                                                    0                 13 s
release 1.1                                                    384               3,469 s
release 1.1 without its spare cells                            384               stopped at 400 s
release 1.1, logic ahead of every bus register from 1.0        0                 9 s
release 1.1, the 27 swapped gates put back as synthesized      5                 810 s
release 1.0, with only the AND4's inputs swapped as in 1.1     384               1,788 s
=============================================================  ================  ==========

The job now proves the RTL against the synthesized netlist, with the
synthesis stages as hints, and then the synthesized netlist against the
placed one with every register paired by name. Every power-up of the placed
netlist then acts as the same power-up of the synthesized one, which the
first step relates to a power-up of the RTL, so the two steps claim what the
one-step job claimed. The unused spare cells have no partner and are taken
out of the placed copy first (534 of 534, 54 of them flops), and the chains
are joined around the spare flops. Both steps hold ``scan_en`` low. The job
took 9.8 s on this layout (``make equivalence``) and 10 to 13 s on release
1.0's and on an earlier layout of release 1.1.

A copy of the placed netlist with one NAND2 of the bus registers made a NOR2
failed the second step. Copies with the hold input of a configuration bit
taken from its neighbour, two clock gates' enables swapped, a spare NAND2 or
a spare flop wired into the logic, or a flop's scan enable taken from
``hsel`` failed too, and the same NOR2 in the synthesized netlist failed the
first step. A layout whose repair merges, clones or renames registers would
fail the second step, and would need the one-step job.

CI (``.ci/run``) passed on a clean checkout of 801615b with an empty home
folder in 2 min 31 s, against 61 to 78 minutes with the one-step job.

``make signoff`` on a clean checkout of 471a27f, the head after these
changes, took 32 min 24 s. It rebuilt the same final DEF, byte for byte, its
own checks passed, and sign-off gave the same figures and verdict, with the
lock check not applicable in that checkout:

::

    OPEN  drc          3 of 7 items passed, 1615 s
    SIGNOFF OPEN castlegar_dfe (not signed off): 29 passed; open: drc;
        not applicable: lock, frozen, levels, faults

Not run, or still open
----------------------

- The window at the notch on Activ and Metal1, and TopMetal2, as above.
- Sign-off's timing leaves the fill out; the own check stands in.
- The IR drop rose from 0.034 to 0.096%. Its worst node is a step on one
  Metal1 rail that the layout does not explain (above). The limit is 2%.
- ``signoff run --release`` failed at c50ba99 on the density markers,
  which it does not accept as open, and was not run again at 9680181.
- The Metal3 fill in the window at the notch lies closer to clock wires than
  elsewhere. Its effect on skew was measured only through the slack of
  ``make fill-timing``, not as a skew figure with fill.
- The rtl check rests 390 of 18,783 compare points on random cycles.
