Metal-only fix
==============

The next stepping takes the parity refetch fix of release 1.1 (run record "Fix
revision"), now wired from the spare cells of the spare revision (run record "Spare
revision") in metal only, and runs at 115 MHz. The build is described in *Clock-raise
and fix revisions*, section Fix revision.

The patch
---------

The patch search ran on the spare revision's netlist, whose spares load only tie nets,
and found the same change as on the 110 MHz netlist (``build/icache/fix/patch.rpt``)::

    endpoints changed: 112
    net replaced: _05005_ (driven by _27560_, 2 loads, 347 endpoints in its fan-out)
    new function: P or X, with X = u_refill.parity_pending
    patch cells: 1 (fix_cell_1, sg13g2_or2_1)
    endpoints that differ after the patch: 0

The metal-only stage mapped ``fix_cell_1`` onto a spare ``or2_1`` and routed the five
nets whose pins changed with every other net held as special wiring
(``build/icache/reports/fix_eco.rpt``)::

    patch cell fix_cell_1 (sg13g2_or2_1): spare_c057_or2_1, 54.0 um from the middle of its pins
    cells used: 1 spare_c057_or2_1
    cells added: 0
    cells removed: 0
    cells resized: 0
    cells moved: 0
    nets rerouted: 5 _05005_ fix_net_1 spare_c057_hi spare_c057_lo_1 u_refill.parity_pending
    layers of the new wiring: Metal1 Via1 Metal2 Via2 Metal3
    layers above Metal3 with changed wiring: 0
    router DRC markers: 0
    antenna violations: 0
    stage time: 23.8 s

The two tie nets lost the spare's inputs and keep their tie cells, which still feed the
cluster's other spares. ``u_refill.parity_pending`` had a Metal4 jog, which the stage kept
while it added the new branch on Metal2 and Metal3, so no wire on Metal4 changed. The
comparison of the spliced DEF with the spare DEF found the same components in the same
places and no other net changed. ``make equiv-fix`` proved the final netlist equal to the
patched RTL.

First try
---------

On the first spare plan (59 clusters, run record "Spare revision") the nearest ``or2_1``
was ``spare_c034_or2_1``, 114 um away, whose tie wire ran through Via3. Cutting it would
have changed a frozen mask, so the stage took ``spare_c029_or2_1`` at 154 um. The path
through it then missed 8.696 ns::

    fix timing: slow corner at 8.696 ns
    worst setup slack                        -0.078
    setup slack through spare_c029_or2_1     -0.078

``_05005_`` grew from 12 to 43 fF and ``fix_net_1`` to 49 fF, and the two ``or2_1`` stages
took 0.35 and 0.45 ns. The spare plan's price of 0.8 ps per um of wire was too low, and
with the measured 1.25 ps/um the plan placed clusters closer in this part of the core.

Why the ECO stage read 0.34 ns optimistic
-----------------------------------------

Release 1.1's ECO stage read the path through its new gate at +1.036 ns at 9.09 ns, and
sign-off at +0.704 ns. On a copy of that revision each part of the stage's session was
changed in turn, and the path timed again:

=============================================================== ===========
session                                                         setup (ns)
=============================================================== ===========
stage as it ran: both corners, nominal SPEF, test inputs free   +1.0363
one corner, test inputs held, same SPEF                         +1.0363
sign-off's extraction with its capacitance factor taken out     +1.0514
sign-off's slow SPEF, layout tool as the timer                  +0.7041
sign-off's timer on its own database and SPEF                   +0.7043
=============================================================== ===========

The whole gap is the capacitance. Sign-off scales the kit's nominal extraction by 1.12 at
the slow corner (``C_UNIT 1.12 PF``) and by 0.88 at the fast one, and the stage read the
nominal one for both. Before that factor the two extractions agree (502.0 against
495.5 pF in all, the largest difference 8.5 fF on one net). On the path the data output
of the capture flop grew from 132.9 to 151.1 fF and a buffer's net from 378.8 to 424.7
fF, and the four stages ahead of the new gate lost 0.284 ns. The session set-up and the
timer cost nothing, and the layout tool's extraction of the rerouted nets moved the path by
0.2 ps against sign-off's. At the fast corner the same
cause made the stage read hold through the gate 11 ps optimistic.

The same factor runs through the whole flow. Over the 1,654 endpoints within 1 ns of
sign-off's worst on that revision, the final stage read at most 0.584 ns more slack
than sign-off, at most 0.053 ns once its extraction was scaled by 1.12, and at most 0.094
ns on sign-off's parasitics (one SRAM enable input, which the layout tool reads 94 ps
better on the same parasitics). ``flow/eco_parasitics.py`` and ``flow/eco_timing.tcl``
now time every ECO revision on sign-off's parasitics of its start database, with the
layout tool's extraction only for the nets that changed. On release 1.1's revision that
read the path through the gate at +0.7045 ns (sign-off +0.7043) and hold through it at
+0.4582 ns (sign-off +0.4562).

Timing through the spare
------------------------

``make fix-timing`` times the stepping on sign-off's parasitics of the spare database for
every untouched net, and the layout tool's extraction for the five changed nets, one
corner a session:

================================= ============ ============ ============
figure                            9.09 ns      8.696 ns     sign-off
================================= ============ ============ ============
worst setup, slow                 +0.704       +0.310       +0.310
setup through spare_c057_or2_1    +0.735       +0.341       +0.3425
worst hold, fast                  +0.027       +0.027       +0.027
hold through spare_c057_or2_1     +0.474       +0.474       \-
================================= ============ ============ ============

The sign-off column is the fix revision's run at 8.696 ns in the release run (run record
"Release 1.2"). Its setup report lists the path through the spare at +0.3425 ns, 1.5 ps
from the ECO timing. Sign-off's hold
report lists no path through the spare, because the gate's paths hold by far more than
the worst. The worst path through the spare at sign-off::

    g_way[1].u_capture.data[14]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
    _27560_/X (sg13g2_or2_1)                 _05005_
    spare_c057_or2_1/X (sg13g2_or2_1)       16.9 fF   0.2504 ns  6.8426
    u_regs.error_count[31]$_DFFE_PP0P_/D
    slack (MET)                                                   0.3425

The wire that each changed net gained, on sign-off's slow-corner capacitance (the merge
log of ``make fix-timing``): ``_05005_`` from 2.3 to 6.7 fF, the new ``fix_net_1`` 9.7 fF,
and ``u_refill.parity_pending`` from 21.5 to 34.0 fF, about 27 fF or 130 um of wire in
all. The spare adds 0.250 ns with 16.9 fF of load, against 0.262 ns and 16.7 fF for the gate
that release 1.1 placed beside its loads, so the 54 um to the cluster cost nothing
measurable on this path.

Results
-------

Sign-off of the fix revision in the release run, against the spare revision:

================================= ===================== =====================
figure                            spare revision        fix revision
================================= ===================== =====================
verdict                           PASS (9.09 ns)        PASS (8.696 ns)
setup, slow corner                +0.705 ns at 9.09     +0.310 ns at 8.696
hold, fast corner                 +0.027 ns             +0.027 ns
power, workload (typical)         56.18 mW at 110 MHz   58.68 mW at 115 MHz
static IR drop, worst rail        3.29 mV               3.44 mV
frozen: added, removed, resized,  \-                    0, 0, 0, 0, 5
moved, nets rerouted
masks changed                     \-                    Metal1, Via1, Metal2,
                                                        Via2, Metal3
router markers / antennas         0 / 0                 0 / 0
mutants, all / control            29 of 30, 20 of 20    29 of 30, 20 of 20
coverage, lines / branches        100%, 100%            100%, 100%
================================= ===================== =====================

``frozen`` passed all 13 items: base layers, pins, pin order, outline, clock tree, and
each of Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 with
"0 changes". Release 1.1's fix revision read +0.704 ns at 9.09 ns and +0.336 ns at
8.696 ns in the reports. The stepping reads +0.735 ns at 9.09 ns in the ECO timing and
+0.310 ns at 8.696 ns at sign-off, and its worst path is no longer the one through the
fix.

Not checked
-----------

* The stage has been run on one patch of one gate. A patch of several gates, or one that
  needs a gate the spares lack (``nor2b``, ``nand2b``), stops it.
* A spare flop in a fix, with its clock leaf and chain link, has not been tried.
