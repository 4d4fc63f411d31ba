Release 1.4
===========

Release 1.4 makes the 64-entry derivative ``icache-b64`` a hand-off block. The BTIC
bubble that run record 016 saw was traced and removed in the derivative, three BTIC cases
joined the bench and found a replacement fault in every released revision, two planted
faults were added, the derivative got its spare cells, and the views of the low-power
stepping and the derivative now come from sign-off's own extraction. The work ran in the
order of the review (design review items R1 to R5 of release 1.4): every change to the
derivative's RTL came before its spare stage.

BTIC bubble
-----------

``make btic-bubble`` binds a monitor to the bench's ports and counts the cycles in which
``instr_ready`` and ``fetch_req`` are high, no slot is valid, and the last instruction
presented was a predicted taken branch whose target has not come. A wait that ends at
the branch's own fall-through (a BTIC parity error) is dropped, and waits behind direct
jumps, which align follows, are counted apart. It runs the workload and eight seeds each
of three directed loops outside the twelve bench runs (``+test=bubble_16``,
``bubble_32``, ``bubble_mixed``, groups of up to four instructions) on the low-power and
the derivative's RTL, four at a time, in about 10 s.

=============== ============= ============= ======== ============ ==============
RTL             run           instructions  bubbles  cycles lost  lost per 1,000
=============== ============= ============= ======== ============ ==============
low-power       16-bit loops  68,554        208      208          3.03
low-power       mixed loops   46,680        19       38           0.81
low-power       32-bit loops  35,001        0        0            0
low-power       workload      14,599        0        0            0
derivative      every run     as above      0        0            0
after the fix
=============== ============= ============= ======== ============ ==============

Before the fix the derivative gave the low-power stepping's figures in every run.

The trace came from a print of the fetch, align and queue state at every clock in a
window around each bubble. Both kinds have one cause. The branch's group in stage A hits
in the BTIC while the throttle is already on (load 15), and the hit reads both BTIC
SRAMs anyway, since ``a_valid`` takes ``read_enable | btic_hit`` with no room term. Two
cycles later the BTIC group reaches S with L0 still offering four instructions and L1
holding the branch's group, so it is replayed from its target through the cache SRAMs.
A 16-bit loop, low-power stepping, branch ``c.bnez`` at 0x80002188::

    cycle  port            queue L0   L1 | stage S            | stage A       | hit  load
    629    2 valid          3    1/4  1  | -                  | 80002188      | 1    15
    630    2 valid          4    1/1  1  | 80002188 accepted  | BTIC 8000218a | 0    17
    631    2 valid          3    1/4  1  | BTIC, replayed     | -             | 0    15
    632    2 valid, taken   4    1/1  1  | -                  | -             | 0     9
    634    2 valid (branch) 2    0/0  0  | 800021e2 (target)  | 800021e8      | 1    10
    635    none             0    1/3  0  |                                       bubble
    636    2 valid (target)

In mixed code the replay costs a second cycle when the target is a 32-bit instruction
that starts in slot 3. The BTIC word holds all 64 bits from the target, but the replay
reads whole groups, so L0 waits for the next group's upper half. 32-bit code (two
instructions a group) and the workload never turned the throttle on at a hit.

The fix, ``eco/btic-bubble.patch`` on the derivative alone, keeps a hit's 6-bit row in a
register while the throttle is on and reads both BTIC SRAMs once it is off. No cache read
is issued while a row is held, the fall-through waits in the stage A address, a training
write does not go to the held row, and a redirect, a restart or a halt drops it. It was
the first of the three attempts that the plan allowed, and ``instr_ready`` reaches no new
register. On the same window the BTIC group is read one cycle later, taken into L1 and
its target presented in the cycle after the branch. ``make btic-bubble`` judges the
derivative (no bubble in any run) and ``make btic-bubble-bad`` shows it failing on the
low-power stepping. Both run in CI.

New BTIC cases and erratum BTIC-1
---------------------------------

Run 4 (``+test=btic``) gained three cases at the design's entry count. Every set of two
to four slots of one group holds taken 16-bit branches, entered at every fetch offset
(44 checks), and the branch of the lowest slot at or after the offset must hit and be
followed by its own target. On a full BTIC with the pointer at 0, an allocation cancelled
by a failed burst of its target and one cancelled by a redirect two cycles after its
training redirect must each move the pointer, and the entries replaced afterwards are
read from which loop branches stop predicting. A branch allocated with ERR_INJECT bit 3
frees its entry at its first hit, and the next allocation must take it.

The cancelled-allocation case fails on every revision of releases 1.0 to 1.3::

    BTIC cancel: training redirect of 8000488c at cycle 55539, cancelling redirect at cycle 55541
    ERROR BTIC cancel: loop branch 2 at 8000704c predicted 1 of 2 times, entry 2 was due to keep it
    ERROR BTIC cancel: loop branch 3 at 8000706c predicted 1 times, entry 3 was due to be replaced
    ERROR BTIC cancel: 2 mispredicts in the loop

The RTL moves the pointer only when an allocation gets through its third training cycle,
so a redirect in that cycle cancels the allocation without moving it, and the next new
branch takes entry 2 instead of 3. The specification moves the pointer when the victim
is chosen. This is erratum BTIC-1. The case stays in the bench. The frozen RTL, the fix
revision and the low-power stepping carry it as pending rows on ``bench``, ``gatesim``,
``coverage`` and ``mutants`` (coverage and mutants need every run to pass, so neither is
measured on them now). ``eco/btic-pointer.patch`` moves the derivative's pointer from a
flop set by the victim choice, and its bench passes 16 of 16. Hand-made mutations showed
the cases biting: slot priority reversed (several-entries case) and a pointer moved on
the entry's write (both replacement cases). The parity-freed case has no mutation that
only it catches, because the entry sweep before it stops the run first.

The memo's kept-line compare held at 0 and ``byte_error[7]`` held at 0, the two mutants
that the bench cannot reach, are planted as ``[[fault]]`` entries of ``icache-lp`` and
``icache-b64``, caught by the lockstep (``LOCKSTEP FAIL: memo efficiency`` at cycle 260,
``LOCKSTEP FAIL: port mismatch`` at cycle 16,358). The derivative's lockstep
(``make lockstep-b64``) runs against its own patch chain with the memo held off, built
from the patches, so that a fault planted in the derivative's copy is not in the
reference. Sign-off ``faults`` passed 2 of 2 on both.

Derivative after the two patches
--------------------------------

================================= =============== ================= =================
item                              run record 016  held BTIC read    both patches
================================= =============== ================= =================
cells, synthesized                30,257          30,552            30,635
registers                         5,295           5,302             5,303
gate, placement                   +0.321          +0.202            +0.157
gate, after the tree              +0.295          +0.082            +0.121
BTIC SRAM enable and address      +0.775          +0.327            +0.565
cache SRAM enable and address     +0.433          +0.289            +0.263
entry clock gate enables          +0.574          +0.422            +0.511
memo registers                    +0.457          +0.247            +0.147
global route overflow             0               1 gcell (5 rows), 0
                                                  0 (7 rows)
================================= =============== ================= =================

Slack is in ns at 8.696 ns after the tree (``make b64-gate``, limit -0.435 ns) unless
the row says placement. The first layout with the held read overflowed one gcell after
repair at global route, at (2,902, 547) um, the upper BTIC SRAM's inner corner, where
the capture buffer's wires to the SRAM's write data turn round it beside the instruction
word rows. Holding the BTIC word registers to seven rows instead of five spread those
wires over a taller band, and routing was clean (0 overflow, 0 router markers, 0
antenna). With both patches the derivative placed at 51.9% and routed with the flow's
final slack at +0.197 / +0.056 ns. ``make equiv-b64-synth`` and ``make equiv-b64`` were
EQUIVALENT after each patch, the second on the final DEF with spares.

Spares
------

``make b64`` runs the spare revision's rule on the routed derivative, with sign-off's
extraction of the routed DEF for the cell slack at 8.696 ns (worst +0.234 ns, one cell in
ten under 0.887 ns, one in a hundred under 0.467 ns):

============================== ===================== =====================
item                           low-power stepping    derivative
============================== ===================== =====================
clusters                       96                    135 (1 x 480, 36 x 240,
                                                     47 x 120, 51 x 60 um)
spare and tie cells            1,632                 2,295 (1,755 + 540)
share of instances             4.3%                  5.8% (4.4% without ties)
cell area                      \-                    29,883 um2 (4.4%)
utilization with spares        53.3%                 53.6%
logic within 80 / 140 um       \-                    55% / 90%, farthest 304 um
============================== ===================== =====================

The stage locked the 39,723 cells of the routed database, added 2,295 and moved none,
with 0 router markers and 0 antenna violations. 72 spares of eight clusters stand in the
target word rows and routing stayed clean, so no rule for the BTIC word rows was needed
and the spare scripts are those of release 1.2. The own floorplan check and scan shift
each find 135 spare flops, equal to the plan's clusters (``check-b64-spare-count-bad``
fails on one more), and the nine chains shift. Skew 0.238 / 0.125 ns, port registers
0.179 ns from the mean. The spare and low-power DEFs of releases 1.2 and 1.3 equal
release 1.3's byte for byte after the change.

Views from sign-off's extraction
--------------------------------

The low-power stepping's and the derivative's Liberty views and ``make reports`` now read
sign-off's extraction of their final DEFs with spares, one SPEF a corner, made by
``flow/signoff_spef.mk`` in ``signoff-spef/`` beside each layout (about 3.5 min each).
The routed-database extractions for the spare slack use the same recipe, on content
digests. ``make check-views`` records the SPEF that each view was built from and fails
when the flat session reads another (``make check-views-lp-bad``, a view built from the
flow's SPEF, ``FAIL (548)``). On the final layouts the views read between 0.041 ns less
(``redir_branch_valid``, hold, slow) and 0.004 ns more (``axi_araddr[15]``, hold, slow)
slack than the flat block, within the check's 0.01 ns above and 0.05 ns below.

The views of releases 1.0 to 1.2 stay on their flows' SPEF. Against sign-off's
extraction of the same DEFs (``make views-signoff-offset``, base view, 352 slacks a
corner and side), port slack differs by a median of +0.077 ns at slow setup (from
-0.041 to +0.278 ns, ``apb_paddr[2]``), -0.058 ns at slow hold, -0.038 ns at fast setup
and +0.030 ns at fast hold. The worst port slacks barely move: slow setup 0.749 against
0.745 ns, slow hold 0.334 against 0.341 ns, fast hold 0.098 against 0.092 ns.

The GDS writer now writes no timestamps. The low-power spare GDS built three times gave
one md5, and the old file differed only in 487 date records.

Recorded sign-off of commit 9ebbf95
-----------------------------------

``make signoff`` ran on a clean checkout of commit 9ebbf95 (an empty build folder), at 8
threads for the layout and 3 cores for each of the three sign-off runs of a batch, while
the extra DRC sets held four other cores (signoff 1.6d)::

    make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=3

It rebuilt every layout, the views with their extractions, the reports and the own
checks (the lockstep of the low-power stepping and of the derivative, 8 seeds of 2
million cycles each, among them) and ran the two batches. It took 144 min 15 s, about an
hour of it before the sign-off runs, and ended with status 2, because the derivative failed::

    SIGNOFF OPEN icache-base (not signed off): 25 passed; open: bench, coverage, mutants, gatesim
    SIGNOFF OPEN icache-eco (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, frozen
    SIGNOFF OPEN icache-spare (not signed off): 26 passed; open: bench, coverage, mutants, gatesim
    SIGNOFF OPEN icache-fix (not signed off): 26 passed; open: bench, coverage, mutants, gatesim
    SIGNOFF OPEN icache-lp (not signed off): 27 passed; open: bench, coverage, mutants, gatesim
    SIGNOFF FAIL icache-b64 (not signed off): 30 passed; failed: antenna

The open items of the five older revisions are the rows of erratum BTIC-1, and the clock
raise's ``tool:`` row. Their timing, power and IR figures equal release 1.3's:

================== ============ ============ ============ ============ ============
figure             icache-base  icache-eco   icache-spare icache-fix   icache-lp
================== ============ ============ ============ ============ ============
clk period         9.09 ns      8.696 ns     9.09 ns      8.696 ns     8.696 ns
setup, slow        +0.709 ns    +0.315 ns    +0.705 ns    +0.310 ns    +0.402 ns
hold, fast         +0.026 ns    +0.026 ns    +0.027 ns    +0.027 ns    +0.072 ns
workload power     56.15 mW     58.64 mW     56.18 mW     58.68 mW     38.00 mW
IR drop            0.27%        0.29%        0.27%        0.29%        0.20%
utilization        52.4%        52.4%        53.1%        53.1%        53.3%
================== ============ ============ ============ ============ ============

Free memory and disk were sampled every 10 s through each batch (``make signoff``'s
floor is 5 GB):

========================== ================== ==================
batch                      lowest free memory lowest free disk
========================== ================== ==================
1 (base, eco, spare)       13.0 GB            50.7 GB
2 (fix, lp, b64)           8.3 GB             45.2 GB
========================== ================== ==================

Antenna fault of the derivative
-------------------------------

::

    FAIL  antenna      0 of 1 items passed, 236 s
        fail nets: 1 nets break an antenna rule: net17168 on Metal3 at
        g_way[2].u_predecode_sram.u_macro/A_ADDR[8] (ratio 213.38, at most 200.00)

The router's own check and the spare stage's had passed this net. The kit's SRAM LEF
gives the address pin's gate area on Metal3 only (``ANTENNAGATEAREA 0.20085 LAYER
Metal3``), so the router counts the pin's ratio from Metal3 up (47.75 at Metal3), while
sign-off counts the Metal2 wiring as well (169.78 at Metal2, 213.38 at Metal3). A check
with the gate area also given on Metal2 found this net and one more (``net15217``). The
derivative's layout now reads a run-time copy of the three SRAM LEFs with that line added
(commit 484d771, ``flow/b64.mk``), so the router's antenna repair treats both nets; the
other revisions keep the kit's LEFs and their DEFs. The derivative was rebuilt from the
floorplan (placement and slack unchanged, the repaired nets rerouted) and its spare stage
rerun with the same 135 clusters, and sign-off's ``antenna`` then passed.

Recorded sign-off of the derivative
-----------------------------------

A clean checkout of commit 484d771 (with 3c6849e, which makes ``check-b64-views`` build
the views it checks) built the low-power stepping and the derivative and ran the
derivative's own checks in 7 min 41 s (``make lp b64 check-b64-layout check-b64-views
equiv-b64-synth equiv-b64``): floorplan check 51.9% placed and 53.6% with spares, 135
spare flops found by name by the floorplan check and the scan shift, nine chains
shifting, skew 0.238 / 0.125 ns, port registers at most 0.179 ns from the mean, top
metal, four-state on RTL and routed netlist, views check PASS, both proofs EQUIVALENT.
Its spare DEF and GDS equal the working build's byte for byte, and its low-power spare
DEF equals release 1.3's. The first sign-off run shared the machine with the release runs
of the other revisions and two extra DRC runs, and the kernel killed it for want of
memory 29 min in (its resource log read 0 MB free). Run again beside one other sign-off::

    signoff run signoff/icache-b64.toml -j 6 --record

gave, in 26 min 43 s, with at least 16.8 GB of memory and 37.0 GB of disk free::

    SIGNOFF PASS icache-b64: 31 passed; not applicable: rebuilt, levels, record
    PASS  antenna      1 of 1 items passed
    PASS  frozen       2 of 2 items passed
    PASS  faults       2 of 2 items passed
    PASS  mutants      2 of 2 items passed (29 of 30, 19 of 20)
    PASS  goals        4 of 4 items passed

============================ ================== ==================
figure                       run record 016     this run
============================ ================== ==================
synthesized cells            30,245             30,623
placed cells                 39,850             42,006 (spares)
utilization                  52.6%              53.6%
setup, slow, 8.696 ns        +0.421 ns          +0.214 ns
hold, fast                   +0.071 ns          +0.053 ns
workload power, 115 MHz      38.89 mW           38.75 mW
IR drop                      0.21%              0.14%
die area                     3,515,175 um2      3,515,175 um2
============================ ================== ==================

Setup is shorter because both patches put logic on the fetch address and BTIC paths (the
worst path runs from tag SRAM 0 to ``memo_shut[1]``). Power by group, from ``make
power-breakdown`` on the recorded runs, in mW:

=================== ========== ==========
group               lp-115     b64-115
=================== ========== ==========
data SRAMs          10.049     10.048
predecode SRAMs     5.287      5.287
tag SRAMs           1.861      1.861
BTIC SRAMs          0.600      0.599
clock network       5.303      5.487
registers           10.117     10.380
other logic         4.768      5.072
leakage             0.010      0.011
total               37.996     38.746
=================== ========== ==========

Release bars
------------

Each revision was then judged with the release bars (``--release``) on the same builds,
base, eco and spare together at 4 cores each, then fix and low-power, and the derivative
on its own checkout::

    SIGNOFF FAIL icache-base (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim
    SIGNOFF FAIL icache-eco (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim, frozen
    SIGNOFF FAIL icache-spare (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim
    SIGNOFF FAIL icache-fix (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim
    SIGNOFF FAIL icache-lp (not signed off): 28 passed; failed: bench, coverage, mutants, gatesim
    SIGNOFF PASS icache-b64: 32 passed; not applicable: rebuilt, levels

The release bars allow no open item, so erratum BTIC-1 and the clock raise's ``tool:``
row fail there. Every other item passed, ``record`` among them (the figures within 2% of
the recorded run's). The first batch kept at least 9.3 GB of memory and 39.9 GB of disk
free. In the second the machine ran out of memory while the derivative's first recorded
run and two extra DRC runs shared it, and the low-power run died without a verdict; run
again beside the derivative's run alone, it gave the line above in 29 min 53 s with at
least 22.2 GB of memory free. The derivative's run took 24 min 3 s.

Earlier releases
----------------

The clean checkout of 9ebbf95 built the 110 MHz, clock-raise, spare, fix and low-power
DEFs (before and after its spares) equal, byte for byte, to release 1.3's, and the
derivative's clean checkout gave the same low-power spare DEF again. Each earlier release
was also checked out clean into a folder of its own and built at 8 threads:

======== ========= =============== ========== ===========================================
release  commit    command         time       result
======== ========= =============== ========== ===========================================
1.0      1d6dfd9   ``make gds``    2 min 12 s 110 MHz DEF equal to release 1.3's build
1.1      3c719f2   ``make fix``    2 min 49 s 110 MHz DEF equal; its fix DEF (md5
                                              1a3b688e) had no stored copy to compare
1.2      120d192   ``make fix``    6 min 11 s 110 MHz, spare and fix DEFs equal
1.3      27be31f   ``make lp``     5 min 14 s low-power DEFs before and after the spares
                                              equal
======== ========= =============== ========== ===========================================

The clock raise's ``tool:`` row was tried again with signoff 1.6d (``--only frozen``) and
gave the same "frozen.start is the final layout itself".

Extra DRC
---------

The extra rule sets ran once on the derivative's GDS of commit 9ebbf95, in a drc-only run
pinned to four cores (``signoff/icache-b64-drc-extra.toml``, patience 1.3), from 17:05:

============================================ ============ =========
rule set                                     time (min)   markers
============================================ ============ =========
main deck, front end                         9.6          0
main deck, back end                          7.9          0
main deck, wells                             9.7          0
extra 1, latch-up LU.a                       18.6         0
extra 2, latch-up LU.d                       17.4         0
extra 3, latch-up LU.d1                      18.0         0
extra 5, metal, metal fill and slots         9.5          0
extra 0, front end                           over 234     unknown
extra 4, latch-up LU.c and LU.c1             over 234     unknown
============================================ ============ =========

The front-end and LU.c sets had not finished when the run's time-out of 234 min ended it
at 21:08 (``ERROR drc``, "klayout had not finished after 234 minutes"), so their markers
are not known. The front-end set took 197 min on the release 1.0 GDS with four idle cores;
here the four pinned cores were shared with other runs after 18:00. LU.c has not
finished on any layout of this block. That GDS differs from the final one only in the wiring and diodes of the two repaired
nets. A second run on the final GDS was stopped by hand after the machine ran out of
memory, to give the sign-off room, before any set had finished.
