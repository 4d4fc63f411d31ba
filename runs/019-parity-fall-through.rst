Run record 019: the fall-through after a BTIC parity error
==========================================================

A planted one-line fault in the fetch address unit passed every run of the testbench on
every revision, and run 4 now checks what the fault changes. No RTL and no layout changed,
and the sign-off figures of every revision came out as in run record 018.

The fault
---------

``tests/cases/bench/fall_through_slot_4.patch`` changes the BTIC fall-through in
``rtl/icache_fetch_addr.sv``::

    assign fall_through = (btic_hit_slot == 2'd4) ? ...   (2'd3 in the RTL)

A two-bit constant 4 reads as 0, so a hit in slot 0 takes the next group as its
fall-through and a hit in slot 3 its own group's slot 0. The fall-through is the address
of the BTIC group in stages A and S. Read from the RTL, the one use of it there that
reaches the ports is the restart after a parity error in the BTIC words. The interface's stream rules say that the instruction
after the predicted branch is then at ``pc`` + L. With the fault it was at the next group
or back at the branch's own group, and every run passed because the stream check accepts
any PC after an instruction with ``instr_taken``, and the core model's target check
redirected each time to the right instruction, as a core would.

Run 4's entry sweep (66 branches, 16- and 32-bit, ending in every slot) gives each
branch a BTIC parity error at its second execution. The sweep now records the PC
delivered right after the branch at that execution and requires the branch's next
instruction.

Runs
----

``tb/run.sh verilator btic`` on copies of the sources, with and without the fault:

=================== ================================= ===================================
copy                without the fault                 with the fault
=================== ================================= ===================================
frozen RTL          BENCH FAIL 8 errors, all from     BENCH FAIL 10 errors, the first at
                    errata FETCH-1 to FETCH-3, as     sweep branch 0 (slot 0, 16-bit)
                    before the new check
low-power stepping  BENCH PASS                        BENCH FAIL 10 errors
derivative          BENCH PASS                        BENCH FAIL 10 errors
=================== ================================= ===================================

The first lines with the fault, the same on all three copies::

    ERROR BTIC sweep branch 0 at 7fff4010: after the BTIC parity error pc 7fff4018 came next, expected 7fff4012
    ERROR BTIC sweep branch 3 at 7fff4316: after the BTIC parity error pc 7fff4310 came next, expected 7fff4318
    ERROR BTIC sweep branch 4 at 7fff440e: after the BTIC parity error pc 7fff4418 came next, expected 7fff4412

Branch 0 ends in slot 0 and branch 3 in slot 3 (16-bit), branch 4 is a 32-bit branch
ending in slot 0. ``make bench-bad`` applies the patch to the low-power and derivative
copies and passes only when run 4 fails on both with this message. With the testbench of
commit fa0c35e it failed, as it should: "fall_through_slot_4 on lp passed run btic", and
the same on b64.

The testbench build in ``tb/run.sh`` is now unoptimised: one C++ function of 14 MB
(the test tasks) took about six minutes to optimise on one core, and the build takes
about a minute without. The twelve runs then took 39 s (low-power copy) and 48 s
(derivative copy) together, about three times as long as optimised, and all passed.

CI (``.ci/run`` on a clean clone with an empty HOME): 18 min on commit 6cfc049 with the
optimised builds beside the function checks, 733 s on 5c66ebd.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of 5c66ebd, from an empty build
folder: 8,698 s, lowest free memory 11.7 GB in batch 1 and 10.8 GB in batch 2.
``runs/signoff.csv`` came out byte for byte as committed, and the final DEFs of all six
revisions are byte for byte those of run record 018 (MD5 09134437... for base and clock
raise, 05440981... spare, 8e0b541b... fix, a744c016... low-power, 42877723... derivative).

============= ======================================================================
revision      verdict
============= ======================================================================
icache-base   SIGNOFF OPEN, 23 passed: ``bench``, ``coverage``, ``mutants``,
              ``gatesim``, ``goals`` on the errata (pending rows)
icache-eco    SIGNOFF OPEN, 23 passed: as base, and ``frozen`` (``tool:`` row, the same
              message)
icache-spare  SIGNOFF OPEN, 24 passed: as base
icache-fix    SIGNOFF OPEN, 24 passed: as base
icache-lp     SIGNOFF PASS, 30 passed: +0.319 / +0.081 ns at 8.696 ns, 38.33 mW,
              gatesim 24 of 24, mutants 29 of 30 and 19 of 20
icache-b64    SIGNOFF PASS, 30 passed: +0.506 / +0.064 ns at 8.696 ns, 39.24 mW,
              gatesim 24 of 24, mutants 29 of 30 and 19 of 20
============= ======================================================================

On the same checkout, brought up to 415e0c0 (a testbench document only), ``signoff run
... --release`` gave SIGNOFF PASS on the low-power stepping and on the derivative, 31
passed each, ``record`` 17 of 17 within the release bars, in 1,525 s side by side with 7
threads each.

Two fewer checks pass on the older revisions than in run record 018 because this
checkout has no locked limits beside it (``lock`` not applicable) and ``record`` writes
rather than compares. Their run 4 logs, on the RTL and on both netlists, hold no line of
the new check. The mutant survivors are the two planted faults that the lockstep
catches, ``byte_error[7]`` held at 0 and the memo line compare held at 0.

Not run
-------

The fault is not one of sign-off's mutants (the draw inverts or holds one bit), so it is
judged by ``make bench-bad`` alone. The lockstep was not run with the fault.
