Release 1.3 sign-off
====================

``make signoff`` ran on a clean checkout of commit 27be31f (an empty build folder) with
``SIGNOFF_FLAGS=--record``, at 8 threads for the layout and 3 cores for each of the five
sign-off runs side by side (signoff 1.6d)::

    make signoff SIGNOFF_FLAGS=--record

It rebuilt synthesis, the layout, the clock-raise round, the spare and fix revisions, the
low-power stepping with its spares, the views, the reports, the ECO timing, the lockstep
and the own checks, and then ran the sign-off command on each revision. It took 70 min
56 s (about 36 min before the sign-off runs) and ended with status 0. The five revisions
were then judged again with the release bars (``--release``) on the same build.
``runs/signoff.csv`` is the file that the recorded run wrote. Its rows of the four older
revisions equal those of release 1.2, and the low-power rows are new.

The checkout had no lock folder beside it, so ``lock`` read "not applicable" in every
run. ``signoff lock`` in the working checkout passed (LOCK PASS).

Every DEF of the clean checkout (110 MHz, spare, fix, and the low-power stepping before
and after its spare stage) equals, byte for byte, the one built in the working checkout.
The five sign-off runs side by side left as little as 1 GB of the machine's 47 GB free
while their DRC runs overlapped.

Sign-off
--------

::

    SIGNOFF PASS icache-base: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN icache-eco (not signed off): 28 passed; open: frozen; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS icache-spare: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS icache-fix: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS icache-lp: 29 passed; not applicable: lock, rebuilt, levels, faults, record

    PASS  frozen       3 of 3 items passed (lp: pins, pin_order, outline, each "0 changes")

With the release bars:

The five runs took 47 min 16 s, started 150 s apart so that their DRC runs did not all
overlap, at 3 cores each::

    SIGNOFF PASS icache-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF FAIL icache-eco (not signed off): 29 passed; failed: frozen; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS icache-spare: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS icache-fix: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS icache-lp: 30 passed; not applicable: lock, rebuilt, levels, faults

The ``record`` check passed in all five (17 of 17 figures within 2% of the file that the
recorded run wrote). The release bars allow no open item, so the clock raise's ``tool:``
row fails there, as in every earlier release.

================== ============ ============ ============ ============ ============
figure             icache-base  icache-eco   icache-spare icache-fix   icache-lp
================== ============ ============ ============ ============ ============
verdict            PASS         OPEN         PASS         PASS         PASS
                                (frozen)
clk period         9.09 ns      8.696 ns     9.09 ns      8.696 ns     8.696 ns
setup, slow        +0.709 ns    +0.315 ns    +0.705 ns    +0.310 ns    +0.402 ns
hold, fast         +0.026 ns    +0.026 ns    +0.027 ns    +0.027 ns    +0.072 ns
shift mode, setup  +23.98 /     +23.98 /     +23.98 /     +23.98 /     +24.72 /
/ hold             +0.092 ns    +0.092 ns    +0.092 ns    +0.092 ns    +0.094 ns
power, workload    56.15 mW     58.64 mW     56.18 mW     58.68 mW     38.00 mW
(typical)
leakage            10.1 uW      10.1 uW      10.4 uW      10.4 uW      10.5 uW
static IR drop,    3.29 mV      3.43 mV      3.29 mV      3.44 mV      2.35 mV
worst rail         (0.27%)      (0.29%)      (0.27%)      (0.29%)      (0.20%)
placed cells       35,278       35,278       37,097       37,097       37,597
cell area          0.5960 mm2   0.5960 mm2   0.6197 mm2   0.6197 mm2   0.6257 mm2
clock / port skew  0.113 /      0.113 /      0.112 /      0.112 /      0.108 /
                   0.063 ns     0.063 ns     0.065 ns     0.065 ns     0.052 ns
mutants, all /     29 of 30,    29 of 30,    29 of 30,    29 of 30,    29 of 30,
control            20 of 20     20 of 20     20 of 20     20 of 20     19 of 20
coverage           100%, 100%   100%, 100%   100%, 100%   100%, 100%   100%, 100%
drc (main deck) /  pass / pass  pass / pass  pass / pass  pass / pass  pass / pass
lvs
================== ============ ============ ============ ============ ============

The low-power stepping meets its power goal (at most 49.87 mW) with 38.00 mW, 35.2%
below the fix revision, and its worst setup path is the memo's own, from tag SRAM 0 to
``memo_shut[2]`` (run record "Low-power stepping"). Its mutant run left two survivors:
``u_way_select.byte_error[7]`` held at 0, as in every revision, and
``next_address[31:6] == memo_line`` held at 0 in ``line_match``, which loses memo reads
after a cycle without a stage-A hit and changes no port. ``make lockstep-bad`` fails on
both (the lockstep's port comparison at cycle 16,358 and its memo check at cycle 260,
*Lockstep of the low-power stepping*).

Checks before the sign-off runs
-------------------------------

The recorded run's log shows every own check passing: the views check of the four
revisions with views, the equivalence of the fix and low-power final netlists, the
floorplan check and scan shift on the spare, fix and low-power layouts, clock skew and
top metal on the 110 MHz and low-power layouts, and the lockstep::

    lockstep: seed-1: PASS in 71 s (lockstep: seed 1, 2029282 cycles)
    ...
    lockstep: seed-5: PASS in 72 s (lockstep: seed 5, 2036623 cycles)
    check_floorplan: build/icache/lp/spare/6_final.def meets the floorplan and scan targets (utilization 53.3 %, 12 SRAMs, 431 pins, nine chains, 96 spare flops)
    views check: PASS (Liberty at most 0.01 ns above and 0.05 ns below flat slack)

Earlier releases
----------------

Each earlier release was checked out clean into its own build folder and built at the
default 8 threads:

============ ========= ================ =========== ============================================
release      commit    command          time        result
============ ========= ================ =========== ============================================
1.0          1d6dfd9   ``make gds``     2 min 5 s   110 MHz DEF equal to release 1.2's record
1.1          3c719f2   ``make fix``     2 min 28 s  fix DEF equal to release 1.1's record
1.2          120d192   ``make fix``     5 min 12 s  stepping DEF, spare and 110 MHz DEFs equal to
                                                    release 1.2's record
============ ========= ================ =========== ============================================

The clock raise's ``tool:`` row was tried again with signoff 1.6d (``--only frozen``) and
gave the same "frozen.start is the final layout itself".

Not run
-------

The kit's extra DRC rule sets were not part of these runs. Four of them later found no
marker on the low-power stepping's GDS, and the front-end and LU.c sets did not finish
(run record 014). The low-power stepping's metal-only stage has not run.
