Whole sign-off of both revisions
================================

Both revisions of the 48-entry layout went through whole runs of the sign-off command
(signoff 1.6d) at commit d713ddd, each with ``--record``. The commits after it up to
this record change only documents and ``runs/signoff.csv``::

    signoff run signoff/icache.toml --record                   # 110 MHz, icache-base
    signoff run signoff/icache.toml -D revision=eco --record   # 115 MHz, icache-eco

They judged the layout that ``make`` builds from the committed files. A clean rebuild at
8 threads gave DEF, netlist, SPEF, LEF and Liberty files byte-equal to the layout of run
record 002, so its flow figures still hold. The ECO round again changed no cell, and the
115 MHz DEF equals the 110 MHz one.

Three earlier attempts decided what went into these runs.

Exceptions
----------

The whole run of run record 002 failed ``exceptions`` because the SDC had been edited
while it ran. The first 110 MHz run of this record, on the committed SDC, passed it
(3 of 3 items), and so did both final runs.

Power workload at the raised clock
----------------------------------

The first 115 MHz run failed ``power`` and could not run ``ir``::

    FAIL  power        3 of 4 items passed
            fail period/clk: the workload test=workload,seed=1 runs clk at 9.09 ns, and
            the mode func signs it off at 8.696 ns; pass the bench that period in
            power.workload
    ERROR ir           0 of 1 items passed

The revision's configuration now gives the workload ``+period_ns=8.696``. A run of the
two checks alone then passed them, at 58.457 mW.

A mutant that the bench missed
------------------------------

Sign-off's mutants of run record 002 left two survivors. One held ``fill_fault`` at 0 in
the fill-buffer hit (``rtl/icache_fetch_addr.sv``, line 129). It only delays a fault
until the beat of the waiting group arrives, and no run held the later beats of a
failed burst back. The specification and the interface now state that a fetch waiting
for a group that has not arrived takes the line's fault without waiting for the rest
of the burst, which the RTL already did. Run 7 of the bench adds eight positions of a
jump or taken branch over a failing beat, with every later beat held until the fault
arrives. On a copy of the RTL with the mutation, run 7 fails with eight errors ("fault
waited for the rest of a failed burst"). The same bench change sweeps set 0 in runs 6
and 11, which had skipped it.

The other survivor holds bit 7 of the data byte parity errors at 0. No port can make a
parity error in bytes 1 to 7, because ERR_INJECT inverts the parity of byte 0 only, and
the bench may not reach inside the design, so this survivor stays. It is listed in the
limits of the testbench.

Results
-------

=============================== ======================== ========================
figure                          110 MHz (icache-base)    115 MHz (icache-eco)
=============================== ======================== ========================
verdict                         FAIL (drc only)           FAIL (drc), OPEN (frozen)
setup, slow corner              +0.817 ns             +0.423 ns
hold, fast corner               +0.040 ns              +0.040 ns
power, workload                 55.97 mW             58.46 mW
static IR drop                  0.21 % (2.51 mV)                0.22 % (2.63 mV)
mutants, all / control          29 of 30, 20 of 20               29 of 30, 20 of 20
coverage, lines / branches      100 %, 100 %               100 %, 100 %
drc                             error (time-out)               error (time-out)
run time                        3 h 13 min              3 h 12 min
=============================== ======================== ========================

Every check but ``drc`` passed in both runs, 28 of them, and ``record`` wrote the
figures to ``runs/signoff.csv``. The drc check stopped on its time-out::

    ERROR drc          2 of 3 items passed, 11592 s
            error run: klayout had not finished after 180 minutes (patience = 3
            triples every time-out); see .../drc/extra4.log

The kit's main deck (front end, back end and wells) finished within 35 minutes with
no marker, and so did four of its six extra rule sets (three of latch-up rules and one
of metal rules). The two that were still running after three hours hold the extra
front-end rules (NW, pSD, Cnt and others) and the latch-up rules LU.c and LU.c1. A drc
run of each revision with the extra rules left out, as sign-off does at a release for a
design of over 10,000 cells, passed all three items in 23 minutes. The configuration
keeps the extra rules, so both misses stand in ``signoff/pending``. The next attempt is
a drc run alone with a longer time-out, started first in a session.

Own checks
----------

``make check-layout scan-sim four-state``, the floorplan check on the placed DEF and the
byte comparison of the two DEFs ran on the same layout and passed::

    clk   slow  sinks  4654  mean 1.583  spread 0.246  port registers 1641, farthest 0.199 from the mean
    clk   fast  sinks  4654  mean 0.710  spread 0.119  port registers 1641, farthest 0.079 from the mean
    clock skew check: PASS
    top metal check: PASS
    scan shift: all 9 chains pass, 1226 shifts at 40 ns, seed 1
    four-state: no unknown output in 535 clk and 243 pclk samples, 14 bursts, 396 instructions delivered
    check_floorplan: build/icache/2_place.def meets the floorplan and scan targets (utilization 51.8 %, 12 SRAMs, 431 pins, nine chains)

What failed or was not checked
------------------------------

The drc check of both revisions did not finish its extra rule sets, as described above.

The 115 MHz revision's ``frozen`` check still refuses a final layout that equals its
start ("frozen.start is the final layout itself"), also with signoff 1.6d. It stays a
``tool:`` row in ``signoff/pending``, and the equivalence proof of the ECO round and the
byte comparison of the DEFs stand in. The revision therefore cannot reach SIGNOFF PASS
while the round changes nothing.
