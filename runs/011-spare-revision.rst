Spare revision
==============

The next stepping needs spare cells in its base layers, so that a fix can be made in the
metal layers alone. The spare revision adds them to the routed 110 MHz database of
release 1.0 (``make spare``), by the rule of *Instruction cache specification*, section
Spare cells. Every cell of that database is locked, and the revision keeps its
function.

First plan
----------

The first plan priced a patch's wire from the Liberty and the technology LEF: 4.6 ps/fF
for an ``or2_1`` output and 0.17 fF/um of wire, so 0.8 ps/um, and squares were cut down
to 120 um. It gave 59 clusters (7 of 480 um, 28 of 240 um, 24 of 120 um) and 1,003
instances, 2.8% of the database. The stage placed and routed them with no router marker
and no antenna violation, and a sign-off run of that layout (``icache-spare``, ``-j 6``,
22 minutes) passed every check but ``frozen`` and ``record``::

    FAIL  frozen       4 of 5 items passed, 311 s
            fail clock_tree: 59 changes: spare_c001_sdfrbpq_1 (added), spare_c002_sdfrbpq_1
            (added), spare_c003_sdfrbpq_1 (added), ... and 54 more

That is fault SP2 of *Design review*: the check counts every cell with a clock pin as a
tree sink, even with its clock on a tie cell. The spare revision's ``[frozen]`` now
lists ``spare_c*_sdfrbpq_1`` under ``except`` with that reason, and the check passes,
allowing exactly the spare flops. Setup was +0.714 ns and hold +0.026 ns, as on the
110 MHz database, and DRC, LVS, routing and antenna were clean.

The stepping then took its OR gate from this plan's spares. The nearest ``or2_1`` was
114 um from the middle of the gate's pins, but its tie wire ran through Via3, so the
metal-only stage took the next, ``spare_c029_or2_1``, 154 um away. On sign-off's
parasitics the path through it met 9.09 ns by +0.316 ns but missed 8.696 ns by 0.078 ns
(``make fix-timing``)::

    fix timing: slow corner at 8.696 ns
    worst setup slack                        -0.078
    setup slack through spare_c029_or2_1     -0.078

The two wires of 154 um added 31 fF to each net, and the two ``or2_1`` stages on them
slowed by 0.39 ns against the gate placed beside its loads. That is about 6.3 ps/fF on
sign-off's capacitance, 12% above the nominal one, or 1.25 ps per um of wire, not 0.8.
A spare too far for its path is a fault of the plan's rule (SP1), so the rule changed.

The plan
--------

The rule now prices the wire at the measured 1.25 ps/um and cuts squares down to 60 um.
Cells of the cluster go to free sites whose Metal1 holds no routed wire or via landing
within 0.3 um (SP4). The plan reads the worst setup slack of each cell at 8.696 ns on
sign-off's parasitics of the 110 MHz database (``flow/spare_slack.tcl``). One cell in
ten has less than 0.75 ns, and one in a hundred less than 0.42 ns. From
``build/icache/spare/plan.rpt``::

    squares: 480 um, cut in four down to 60 um where the 10% quantile of cell slack is
             below 0.25 ns + 1.25 ps/um x 2 x side
    instances before (no fill): 35290
    logic cells: 33245
    clusters: 107
    spare cells: 1819 (5.15 % of the instances), of which tie cells 428

============== ======= ===========================================================
square (um)    squares where
============== ======= ===========================================================
480            0       every square of 480 um was cut
240            42      over most of the core
120            33      beside the 60 um squares, and in a few places elsewhere
60             32      three columns, at x 1,690 to 1,810, 2,050 to 2,290 and
                       2,890 to 3,130 um
============== ======= ===========================================================

Each of the 107 clusters holds one of each of the 13 spare kinds (``inv_1``, ``inv_4``,
``buf_4``, ``nand2_1``, ``nor2_1``, ``and2_1``, ``or2_1``, ``xor2_1``, ``xnor2_1``,
``mux2_1``, ``a21oi_1``, ``o21ai_1``, ``sdfrbpq_1``), three ``tielo`` and one ``tiehi``:
1,391 spares and 428 tie cells. Each cluster's square, slack, centre and cells are
listed in ``build/icache/spare/plan.rpt``, and the place of each cluster's flop in
*Spare flop connection*. The count passes 3% of the database, for the reasons
that the specification gives. A cluster spans 37 x 37 um on average, and up to
163 x 140 um where free sites clear of Metal1 wiring are scarce.

Distance from each of the 33,245 logic cells to the nearest cluster centre, Manhattan:

============ ======= ==========
um           cells   cumulative
============ ======= ==========
0 to 40      7,265   22%
40 to 80     11,922  58%
80 to 120    8,477   83%
120 to 160   4,096   96%
160 to 200   1,265   99%
200 to 289   220     100%
============ ======= ==========

``runs/icache_spares.png`` shows the clusters on the fix revision's layout (``make
runs/icache_spares.png``), with each spare drawn 6 um larger than it is so that it shows
at that scale.

The stage
---------

``flow/spare.tcl`` locks all 35,290 cells, takes the fill out, creates the spares at
their sites, connects the tie nets, routes and puts the fill back. The plan took 10.0 s
and the stage 5.1 s, and a second run gave the same DEF byte for byte. From
``build/icache/reports/spare.rpt``::

    cells before: 35290
    cells added: 1819
    tie nets: 428
    cells moved or resized: 0
    router DRC markers: 0
    antenna violations: 0

The router also moved the wiring of 427 neighbouring nets, 24 clock nets among them,
while it routed the 428 tie nets, so 855 nets differ from the 110 MHz DEF. No cell
moved, and the clock tree's cells, places and sinks are unchanged. The revision is a new
base layer set, so every mask changes anyway. A metal-only fix does not allow that, and
the fix revision's stage therefore holds every other net (run record "Metal-only fix").

Results
-------

Sign-off of the spare revision in the release run (run record "Release 1.2"),
against the 110 MHz database in the same run:

================================= ===================== =====================
figure                            110 MHz database      spare revision
================================= ===================== =====================
verdict                           PASS                  PASS
setup, slow corner, 9.09 ns       +0.709 ns             +0.705 ns
hold, fast corner                 +0.026 ns             +0.027 ns
setup at 8.696 ns (ECO timing)    +0.315 ns             +0.316 ns
power, workload (typical)         56.15 mW              56.18 mW
leakage                           10.09 uW              10.38 uW
static IR drop, worst rail        3.29 mV               3.29 mV
placed cells / cell area          35,278 / 0.5960 mm2   37,097 / 0.6197 mm2
utilization (own check)           52.4%                 53.1%
frozen: added, removed, resized,  \-                    1,819, 0, 0, 0, 855
moved, nets rerouted
drc (main deck) / lvs / routing   pass                  pass
================================= ===================== =====================

``frozen`` passed on pins, pin order, outline, placement and clock tree, with
"frozen.except allows 107 changes", the spare flops. The own floorplan check and scan
shift passed on the spare layout with "107 spare flops, tied off and outside the chains",
and ``make check-spare-bad`` saw both fail on ``spare_c001_sdfrbpq_1`` with its clock on
a clock leaf. The ECO timing (``make spare-timing``) read +0.710 ns setup and +0.026 ns
hold at 9.09 ns, within 5 ps of sign-off.

Not checked
-----------

* The spares' own function is not simulated, since no output is used. The testbench,
  equivalence and mutants run on the spare layout as on the 110 MHz one.
* A spare flop in use has not been tried. *Spare flop connection* lists the nearest
  clock leaf and chain link of each, from the spare DEF.
