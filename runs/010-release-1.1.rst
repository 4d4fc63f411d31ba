Release 1.1 sign-off
====================

``make signoff`` ran on a clean checkout of commit 3c719f2 (an empty build folder) with
``SIGNOFF_FLAGS=--record``, at 8 threads for the layout and 3 cores for each of the three
sign-off runs side by side, on 10 cores of the machine while the drc-only run of run
record 009 held the other five (signoff 1.6d)::

    make signoff SIGNOFF_THREADS=3 SIGNOFF_FLAGS=--record

It rebuilt synthesis, the layout, the clock-raise round, the fix revision, the views of
the three revisions, the reports and the own checks, and then ran the sign-off command
on each revision. It took 49 min 5 s and ended with status 0. The three revisions were
then judged again with the release bars (``SIGNOFF_FLAGS=--release``) on the same build.
``runs/signoff.csv`` is the file that the recorded run wrote. Its rows for the 110 MHz
and clock-raise revisions equal those of release 1.0 (run record 007) to the last digit,
and the rows of the fix revision are new.

The checkout had no lock folder beside it, so ``lock`` read "not applicable" in all
three runs. ``signoff lock`` in the working checkout passed (LOCK PASS).

Sign-off
--------

::

    SIGNOFF PASS icache-base: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN icache-eco (not signed off): 28 passed; open: frozen; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS icache-fix: 29 passed; not applicable: lock, rebuilt, levels, faults, record

    OPEN  frozen       0 of 1 items passed (eco)
            error run: frozen.start is the final layout itself [open: tool: ...]
    PASS  frozen       5 of 5 items passed (fix)
    PASS  drc          3 of 3 items passed (each revision, main deck; extra rules not run)

The clock-raise round changed no cell, and ``make signoff`` printed "clock-raise revision:
no cell changed, DEF equal to the 110 MHz one". Its ``frozen`` item is the ``tool:`` row
of ``signoff/pending``, tried again here with the same answer.

================================= ===================== ===================== =====================
figure                            110 MHz (icache-base) 115 MHz (icache-eco)  fix (icache-fix)
================================= ===================== ===================== =====================
verdict                           PASS                  OPEN (frozen)         PASS
setup, slow corner                +0.709 ns             +0.315 ns             +0.704 ns
hold, fast corner                 +0.026 ns             +0.026 ns             +0.026 ns
shift mode, setup / hold          +23.98 / +0.092 ns    +23.98 / +0.092 ns    +23.98 / +0.092 ns
power, workload (typical corner)  56.15 mW              58.64 mW              56.15 mW
static IR drop, worst rail        3.29 mV (0.27%)       3.43 mV (0.29%)       3.29 mV (0.27%)
placed cells / cell area          35,278 / 0.5960 mm2   35,278 / 0.5960 mm2   35,279 / 0.5961 mm2
frozen: added, removed, resized,  \-                    open (tool: row)      1, 0, 0, 0, 4
moved, nets rerouted
mutants, all / control            29 of 30, 20 of 20    29 of 30, 20 of 20    29 of 30, 20 of 20
coverage, lines / branches        100%, 100%            100%, 100%            100%, 100%
drc (main deck) / lvs             pass / pass           pass / pass           pass / pass
================================= ===================== ===================== =====================

The surviving mutant is the same in every revision, ``u_way_select.byte_error[7]``
stuck at 0 (tb/README.rst, Limits of the checks).

The own scripts passed in the same run::

    views check: PASS (Liberty at most 0.01 ns above and 0.05 ns below flat slack)
    clock skew check: PASS
      clk   slow  sinks  4654  mean 1.519  spread 0.260  port registers 1640, farthest 0.199 from the mean
      clk   fast  sinks  4654  mean 0.660  spread 0.137  port registers 1640, farthest 0.089 from the mean
    top metal check: PASS
    scan shift: all 9 chains pass, 1226 shifts at 40 ns, seed 1
    four-state: no unknown output in 535 clk and 243 pclk samples, 14 bursts, 396 instructions delivered
    check_floorplan: build/icache/2_place.def meets the floorplan and scan targets
      (utilization 51.7 %, 12 SRAMs, 431 pins, nine chains)
    equiv-fix: Verdict: EQUIVALENT (exit 0)
    check-eco-patch-bad: eco_patch: no single net of the layout can take the change; the patch needs a copied cone

The fix stage of the run placed one cell (``fix_cell_1``) and rerouted three nets
(``_05005_``, ``fix_net_1``, ``u_refill.parity_pending``), as in run record 008.

Reports
-------

``make reports`` wrote the fix revision at both periods. Functional mode, from the layout
tool's extraction:

============================ ================= =================
figure                       fix at 9.09 ns    fix at 8.696 ns
============================ ================= =================
setup, slow corner           +0.730 ns         +0.336 ns
hold, fast corner            +0.053 ns         +0.053 ns
============================ ================= =================

The sign-off figures above are the ones to quote. On the path through the new gate the
layout tool reads 0.34 ns more slack than sign-off (run record 008).

Release bars
------------

``make signoff SIGNOFF_THREADS=3 SIGNOFF_FLAGS=--release`` on the same build took
40 min 57 s and ended with status 2, because one revision failed::

    SIGNOFF PASS icache-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF FAIL icache-eco (not signed off): 29 passed; failed: frozen; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS icache-fix: 30 passed; not applicable: lock, rebuilt, levels, faults

    PASS  record       17 of 17 items passed (each revision)
    ERROR frozen       0 of 1 items passed (eco)
            error run: frozen.start is the final layout itself [open: tool: ...]
    PASS  drc          note: the kit's extra rules were not run: this is a release of over 10,000 cells

A release allows no open item, so the clock-raise revision fails on its ``tool:`` row
alone. The 110 MHz and fix revisions pass with the release bars.

Release 1.0 still builds
------------------------

A clean checkout of commit 1d6dfd9 (release 1.0) ran ``make gds`` in 2 min 26 s, and its
``6_final.def`` equals the release 1.0 DEF that run record 009 checked, byte for byte.
