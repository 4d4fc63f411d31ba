Derivative with 64 BTIC entries, first pass
===========================================

The derivative ``icache-b64`` is the low-power stepping's RTL with ``BTIC_ENTRIES`` at
64 (*Instruction cache specification*, section Derivative with 64 BTIC entries). This
run took it from RTL through a timing gate on a trial outline, fixed its outline, and
made a first full layout and sign-off at 8.696 ns. Layout figures come from the
stage reports under ``build/icache/b64/reports/`` of commit 99e071a and later, which
later commits left unchanged (the same DEF), and the sign-off figures from ``signoff run
signoff/icache-b64.toml -j 8 --record`` on commit 813b91f (25 min, SIGNOFF PASS), unless
a line says otherwise.

First synthesis
---------------

Same script and settings on both patched copies (``make lp-synth``, ``make b64-synth``,
9.09 ns, slow corner, SRAMs counted as cells):

============================== ================== ==================
item                           48 entries (lp)    64 entries (b64)
============================== ================== ==================
cells                          27,275             30,257
registers                      4,735              5,295
clock gates                    68                 84
standard cell area             0.456 mm2          0.512 mm2
estimated slack at 9.09 ns     +0.10 ns           +0.20 ns
============================== ================== ==================

The 16 entries cost 2,982 cells, close to the 3,100 of the specification's Size
section, and 560 registers (544 in the entries). Sign-off counts 30,245 cells without
the SRAMs and 28,691 without buffers and ties, against the planned 29,000.
``make equiv-b64-synth`` proved the netlist equal to the patched RTL (EQUIVALENT, 22 s).

Timing gate before the outline
------------------------------

``make b64-gate`` reads every endpoint at placement (ideal clocks) and after the tree,
at 8.696 ns with sign-off's wire capacitance (1.12 at the slow corner), and the worst
path into each class of the lookup's endpoints. A lookup path passes the first cells
behind the entry flops. On the trial outline from the plan's estimate, 3,740 x 935 um:

============================= ======= ========== ==========
endpoint class                paths   placement  tree
============================= ======= ========== ==========
BTIC SRAM enables, addresses  any     +0.582     +0.435
BTIC SRAM enables, addresses  lookup  +0.845     +0.435
cache SRAM enables, addresses any     +0.596     +0.309
cache SRAM enables, addresses lookup  +0.859     +0.330
entry clock gate enables      any     +1.639     +0.719
entry clock gate enables      lookup  +1.805     +0.719
memo registers                any     +0.277     +0.304
memo registers                lookup  +0.900     +0.741
all endpoints                         +0.277     +0.267
============================= ======= ========== ==========

Worst setup after the tree was +0.267 ns (``u_tag.valid[48][0]``), against a gate of
-0.435 ns, so no RTL fallback was needed. As the review expected, the entry gate
enables read about 1 ns better at placement than after the tree (1.639 against 0.719).
The placement filled the trial core to 52.3%.

Outline
-------

The final outline keeps that placement's area at 52% and puts die and core on the site
and track grid: 7,770 sites by 242 rows, margins of 21 sites and three rows on every
side, so the die is 3,749.76 x 937.44 um (3,515,175 um2, exactly 4:1) and the core
3,729.60 x 914.76 um (3,411,689 um2). The own floorplan check gives 51.9% after
placement (38,667 cells, 0.651 mm2) and 52.6% on the routed DEF. The die is 3.8% larger
than the block's 3,385,600 um2. The gate on the final outline:

============================= ======= ========== ==========
endpoint class                paths   placement  tree
============================= ======= ========== ==========
BTIC SRAM enables, addresses  any     +0.694     +0.775
BTIC SRAM enables, addresses  lookup  +0.694     +0.775
cache SRAM enables, addresses any     +0.669     +0.433
cache SRAM enables, addresses lookup  +0.777     +0.636
entry clock gate enables      any     +1.460     +0.574
entry clock gate enables      lookup  +1.460     +0.574
memo registers                any     +0.379     +0.457
memo registers                lookup  +0.963     +0.833
all endpoints                         +0.292     +0.292
============================= ======= ========== ==========

``make b64-gate-bad`` feeds the gate a table with one entry gate enable at -0.5 ns and
sees it fail ("timing gate MISSED: -0.500 ns after the tree").

Global route overflow at the BTIC pair
--------------------------------------

The first route on the final outline stopped before detailed routing::

    congested gcells after global route: 1
    congested gcells after repair: 2
    Horizontal congestion  capacity:21 usage:22  (1497.6, 518.4) - (1504.8, 525.6)
    Horizontal congestion  capacity:19 usage:14  (2901.6, 532.8) - (2908.8, 540.0)

The second gcell, and the one before repair, sit at the north-west corner of the BTIC
instruction SRAM, whose pins face north along its top edge at y = 536.86 um. The cells
there were the BTIC's instruction word flops, the parity trees behind them, leaf clock
buffers and repair buffers: the capture registers of both BTIC words had gathered at the
inner corner of the pair, where the SRAM's pins escape and the routes round the pair
turn. With 48 entries the smaller entry array left them room to spread. The floorplan now
holds the 64 target word flops to five rows below the lower SRAM and the 64 instruction
word flops to five rows above the upper one, as the way capture registers are held
(``BTIC_CAPTURE_ROWS`` in ``flow/b64.mk``, unset for every other revision). The next
route had no congested gcell before or after repair, 0 router markers and 0 antenna
violations, and a final slack of +0.310 ns. Global route's slack after repair rose from
+0.223 to +0.365 ns, since the word registers now sit at their SRAM's outputs. The other gcell, in the entry array at
x = 1,500 um, cleared with it.

Stages
------

============================== ========== ======== ================================
stage (slow corner, 8.696 ns)  setup      hold     cells
============================== ========== ======== ================================
placement, ideal clocks        +0.321              38,667
clock tree                     +0.295     +0.099   39,811 after repair
global route, after repair     +0.365     +0.091
final extraction               +0.310     +0.070
sign-off                       +0.421     +0.071   39,850 placed (sign-off)
============================== ========== ======== ================================

Hold is at the fast corner. Global route had 0 congested gcells, the router 0 markers.
The worst endpoints at sign-off::

    +0.4210  u_align.first[73]            -> u_queue.g_entry[1].stored[25]
    +0.4529  redir_valid (port)           -> u_fetch_addr.next_address[15]
    +0.4540  redir_valid (port)           -> u_regs.error_count[18]
    +0.4668  redir_valid (port)           -> u_fetch_addr.next_address[24]
    +0.4696  instr_ready (port)           -> u_align.u_first_gate (clock gate enable)

On sign-off's parasitics (``make b64-lookup-signoff``) the lookup's classes keep at
least +1.09 ns, the entry gate enables +0.790 ns (from ``redir_valid``) and the memo
+0.531 ns (``memo_shut[2]`` from tag SRAM 0), so the lookup is no longer the limit at
64 entries.

Sign-off
--------

The first run, before the testbench's last two BTIC cases, passed every check but
``record``, which wants a run with ``--record`` and its row in ``runs/signoff.csv``. The
recorded run on commit 813b91f gave ``SIGNOFF PASS icache-b64: 30 passed; not
applicable: rebuilt, levels, faults, record`` with the same layout figures:

================ ========================================================================
check            result
================ ========================================================================
bench            16 of 16, 195 per 100 cycles, 4 cycles
coverage         100% lines, 100% branches
mutants          29 of 30, 19 of 20 in control (first run 28 of 30, survivors below)
equiv, rtl       pass (one compare point, ``A_DIN[63]`` of the BTIC target SRAM, rests on
                 random cycles)
frozen           pass: ports and pin order against the low-power stepping's final DEF
slack, corners   +0.421 ns setup (slow), +0.071 ns hold (fast)
power            38.89 mW on the workload at 115 MHz (low-power stepping 38.00 mW)
ir               0.21% (2.53 mV)
drc, lvs         0 markers (main deck), LVS pass
goals            period 8.696 ns, 195 per 100 cycles, 4 cycles
record           first run ERROR (no row for icache-b64); recorded run writes the row
================ ========================================================================

The recorded run ran beside a CI run on the same machine. ``scripts/resource_watch.sh``
sampled it every 10 s: at least 32,423 MB of memory and 42,386 MB of disk stayed free.

Workload power at 115 MHz by group (``scripts/power_breakdown.py`` on this run and the
low-power stepping's release run)::

    group (mW)             lp-115       b64-115
    data SRAMs             10.049        10.047
    predecode SRAMs         5.287         5.287
    tag SRAMs               1.861         1.861
    BTIC SRAMs              0.600         0.600
    clock network           5.303         5.489
    registers              10.117        10.390
    other logic             4.768         5.203
    leakage                 0.010         0.011
    total                  37.996        38.888

The 16 entries add 0.89 mW, all in the clock network, the registers and the logic. The
SRAM power is unchanged, so the workload reads its SRAMs alike with 48 and 64 entries.

The frozen check compared the pin order across the two outlines and passed, so no own
pin order check stands in.

The first run left three mutants: ``byte_error[7]`` held at 0 (every revision; no port
can make the error), the memo's kept-line compare held at 0 (low-power stepping; changes
only SRAM enables, caught by the lockstep), and a new one, bit 0 of the constant inverted
in ``2'(k) >= lookup_address[2:1]`` in the cone of ``slot_row``. Synthesis had dropped
the always-true compare of slot 3, so the mutated gate was the slot-1 compare of entry
54 alone: a branch ending in slot 1 and looked up from fetch offset 1 in entry 54 read
row 0, which the core's next-PC check turned into a misprediction instead of an error.
The BTIC run now ends with ten rounds of a loop of ``BTIC_ENTRIES - 1`` taken branches
that puts every pair of slot and fetch offset (slot at or after the offset) in every
entry, and requires every branch to hit on two trained passes with its target at most
one cycle behind. On the mutant rebuilt by hand it fails with "32-bit branch at 800036e8
in entry 54, slot 1, fetch offset 1: never followed by its target when predicted", and
sign-off's own run of mutant 22 fails on the same entry. The recorded run left the
first two survivors only.

Own checks
----------

=============================== ==========================================================
check                           result
=============================== ==========================================================
floorplan (``check_floorplan``) pass, 51.9% placed, 52.6% routed, nine chains; fails on
                                fetch_req moved to the north edge
                                (``make check-b64-floorplan-bad``)
scan shift                      nine chains, 655 to 656 flops on clk and 53 on pclk, pass;
                                all 5,295 flops of the routed DEF are scan flops with reset
clock skew                      strip 0.305 ns slow, 0.144 ns fast; port registers 0.238
                                and 0.095 ns from the mean (limits 0.6 and 0.4)
top metal                       pass, nothing on TopMetal2
four-state                      RTL pass; routed netlist pass with ``scan_out`` left out,
                                and fails on ``scan_out`` without that (535 samples)
equivalence of the routed       EQUIVALENT (``make equiv-b64``, 13 s)
netlist
free memory and disk            at least 32,423 MB and 42,386 MB during the recorded run;
(``resource_watch.sh``)         fails with ``RESOURCE_FLOOR_MB=1000000`` on a one-second
                                command ("below the floor", exit 1)
=============================== ==========================================================

Continuous integration
----------------------

CI gained the derivative's function checks (lock, design, bench, coverage, mutants). On a
clean clone with an empty HOME, ``.ci/run`` passed in 1,422 s with the four function runs
one after another at eight threads, and in 890 s with them side by side at four threads
each (commit 3a10359). The longer BTIC run makes each mutant cost more: the
derivative's mutant check took 326 s at eight threads against about 240 s for the
frozen RTL's.

Whole sign-off in two batches
-----------------------------

``make signoff`` on a clean clone of commit 7c7d25d rebuilt every layout from its
committed files and ran the six sign-offs in two batches of three with five threads
each. It ended with exit status 0 after 6,323 s (105 min), about half of it in the
batches:

=========== ======================================================== ====================
revision    verdict                                                  batch
=========== ======================================================== ====================
base        SIGNOFF PASS (29 passed)                                 1
eco         SIGNOFF OPEN on ``frozen`` alone (its ``tool:`` row)     1
spare       SIGNOFF PASS (30 passed)                                 1
fix         SIGNOFF PASS (30 passed)                                 2
lp          SIGNOFF PASS (30 passed)                                 2
b64         SIGNOFF PASS (30 passed, ``record`` among them)          2
=========== ======================================================== ====================

``lock`` was not applicable in the clone, which has no locked limits beside it. The
derivative's figures came out equal to the recorded ones. ``scripts/resource_watch.sh``
kept at least 13,862 MB of memory and 59,762 MB of disk free in the first batch, and
9,461 MB and 55,087 MB in the second, against the 5 GB floor. The layout template of
commit 537bcb8 came after this run. It gives the same stage digests, so the run stands
for it.

Releases
--------

On a clean clone of commit 99e071a, which adds the outline variables and the BTIC word
regions to the floorplan script, ``make lp`` (5 min), ``make gds`` and ``make fix`` (10
min together) gave ``lp/6_final.def``, ``lp/spare/6_final.def``, ``6_final.def``,
``spare/6_final.def`` and ``fix/6_final.def`` byte for byte equal to those of the release
1.3 build, which are the DEFs of releases 1.3, 1.0, 1.1 and 1.2. The flows of those releases read the floorplan
script with neither variable set.

Not done
--------

* The spare stage of the derivative and a release run (``--release``) are the next
  job.
* The extra DRC rule sets have not run on the derivative's GDS.
* The clock-raise revision's ``frozen`` row was tried again with signoff 1.6d (``--only
  frozen``) and gives the same refusal, "frozen.start is the final layout itself".
* The low-power GDS of the rebuild differs from the release build's in 2,922 bytes. Read
  record by record, the 7,841,906 records are equal but for the dates of the library
  and structure records. The other GDS files were compared by DEF only.
