Low-power stepping
==================

The low-power stepping is the stepping of release 1.2 with a same-line way memo
(*Instruction cache specification*, section Low-power stepping). It was built from its
RTL through the whole flow on the release 1.0 floorplan, given spare cells by the rule
of the spare revision, and signed off at 115 MHz as ``icache-lp``. The figures below
come from the layout of commit ccad2ed and its sign-off run
(``signoff run signoff/icache-lp.toml -j 4``, 31 min), unless a line says otherwise.

Function
--------

The twelve testbench runs, coverage and mutants passed on the patched RTL, with hit
throughput and latency unchanged (195 instructions per 100 cycles, 4 cycles). Coverage
was 100% of lines and branches. On the first RTL the mutant run left the one survivor of
every revision, ``byte_error[7]`` held at 0, which no port of the testbench can reach.
On the second it also left ``next_address[31:6] == memo_line`` held at 0 in
``line_match`` (29 of 30 caught, 19 of 20 in control), which loses memo reads after a
cycle with no stage-A hit and changes only SRAM enables.

The lockstep (``make lockstep``, eight seeds of 2 million cycles, 113 to 147 s on four
cores) ran both RTLs on the same traffic and found every port equal in every cycle.
Every case of the plan was reached in every seed: the sums over the eight seeds were
82,937 redirects, 117,517 align restarts, 45,382 BTIC hits, 7,927 INVALIDATEs, 5,845
CTRL changes and 3,986 first fill writes in the cycle after a stage-A hit, 28,320 lines
left at group 7 into a neighbour held in another way, 4,656 memo reads met by INVALIDATE
and 5,536 by CACHE_EN low, and 1,753 memo reads dropped behind a tag parity error (counts
of the first version of the bench, before the SRAM upsets and ``scan_en`` pulses were
added, *Lockstep of the low-power stepping*). The broken copies of
``make lockstep-bad`` each ended at a port mismatch, or for the last at the bench's
memo scoreboard, which predicts the SRAM enables of every read::

    lockstep-bad: memo_keeps_on_refill_write: lockstep: port mismatch at cycle 68809 (625475.0 ns): axi_arvalid stepping 1, low-power 0
    lockstep-bad: memo_hit_ignores_valid: lockstep: port mismatch at cycle 6090 (55359.0 ns): axi_arvalid stepping 1, low-power 0
    lockstep-bad: byte7_parity_stuck: lockstep: port mismatch at cycle 16358 (148695.0 ns): instr_valid stepping 0, low-power 3
    lockstep-bad: memo_kept_line_unused: lockstep: memo efficiency at cycle 260 (2369.0 ns): read of 80005110, predicted data 0010 predecode 0010 tag 00 (memo way 1), seen data 1111 predecode 1111 tag 11

The last two are the surviving mutants. The lockstep finds the first through a bit
upset in byte 7 of a stored word, and the second through the enables of a read after
``fetch_req`` was dropped in mid-line. The fetch pipeline model with the memo (``make model``)
explored 367,122 states with no violation, and ``make model-bad`` caught a memo kept
over an array write (21 steps), a memo hit without the valid bit (19) and a memo without
its line compare (35). A variant in which a set wins over a clear was not caught by the
model, which found no read that depends on that rule (*Protocol models*).

Both the synthesized netlist (``make equiv-lp-synth``) and the final netlist with its
spares (``make equiv-lp``) were proved equal to the patched RTL.

Closure
-------

The stages of this flow time at 8.696 ns and read wire capacitance as sign-off does,
with the extraction rules' capacitance scaled by 1.12 for setup and 0.88 for hold, and
the final extraction read back with its capacitance unit scaled the same way. The frozen
flow keeps its settings, and the release 1.0 and 1.2 DEFs came out byte for byte after the
change.

The first RTL compared the next address with the memo's line after the stage-A hit had
picked that line. That layout met 8.696 ns by only 0.023 ns at sign-off. Its worst path
ran from tag SRAM 0 (5.51 ns to its output) through the compare (0.77 ns) and 1.2 mm of
buffered wire (0.58 ns) to the fetch unit, where the hit selected the 26-bit line ahead
of the 1.37 ns compare into ``memo_open``. Moving the memo's cells west would not help,
because their other inputs had only 0.52 to 0.66 ns to spare. The RTL now runs both line
compares beside the tag compare and lets the hit pick one, and keeps the open ways as
``memo_shut``, so that every new register resets to 0 and the equivalence job can pair
them. The second layout:

=================================== ============== ============== ============== ==============
stage (slow corner, 8.696 ns)       setup, first   hold, first    setup, second  hold, second
=================================== ============== ============== ============== ==============
placement, ideal clocks             -0.293                        +0.343
clock tree                          -0.076         +0.103         +0.258         +0.099
global route, after repair          -0.005                        +0.323         +0.096
final extraction                    -0.011         +0.040         +0.379         +0.074
sign-off                            +0.023         +0.037         +0.402         +0.072
=================================== ============== ============== ============== ==============

Global route had no overflow before or after its repair, and the router left 0 markers
and 0 antenna violations. Utilization after placement was 52.0% (34,888 cells). The
worst endpoints at sign-off are the memo's own::

    slack max setup  0.402467  u_fetch_addr.memo_shut[2]$_DFF_PP0_/D  from g_tag[0].u_tag_sram.u_macro/A_DOUT[8]
    slack max setup  0.420002  u_fetch_addr.memo_shut[3]$_DFF_PP0_/D  from g_tag[0].u_tag_sram.u_macro/A_DOUT[8]
    slack max setup  0.427702  u_fetch_addr.memo_shut[1]$_DFF_PP0_/D  from g_tag[0].u_tag_sram.u_macro/A_DOUT[8]
    slack max setup  0.434019  u_fetch_addr.memo_shut[0]$_DFF_PP0_/D  from g_tag[0].u_tag_sram.u_macro/A_DOUT[8]
    slack max setup  0.491261  u_fetch_addr.next_address[29]$_DFFE_PP_/D  from u_btic.u_target_sram.u_macro/A_DOUT[9]

``make lp-margin-study`` paired each stage's endpoint slack with sign-off's over the
1,683 endpoints within 1 ns of the worst. The final stage reads at most 0.023 ns more
than sign-off anywhere, and on the 20 endpoints nearest the worst it reads 11 to 27 ps
less (pessimistic), well within 50 ps. The layout tool's extraction gives each net a
little more capacitance than sign-off's, which adds up on paths of many lightly loaded
gates::

    stage         pairs stage worst   max d   p99 d median d  endpoint of max d
    2_place        1683       0.317   1.056   0.911    0.101  u_btic.g_entry[26].u_gate.u_gate/GATE
    3_cts          1683       0.252   0.328   0.276   -0.037  u_refill.g_buffer[1].predecode[17]$_DFF_P_/D
    4_1_groute     1683       0.339   0.087   0.040   -0.095  u_queue.g_entry[0].stored[14]$_DFFE_PP_/D
    6_final        1683       0.379   0.023   0.010   -0.033  u_fetch_addr.a_address[17]$_DFFE_PP_/D
    spare_6_final  1683       0.375   0.017   0.005   -0.033  u_btic.allocate_tag[9]$_DFFE_PP_/D

The first build's sign-off failed ``electrical`` on ``rst_n`` and ``presetn``, which
reached the reset synchronizers with no buffer. Timing-driven global placement had left
buffers on those ports, ``buffer_ports`` passed over them, and repair then hung the
synchronizers straight on the port nets. The placement stage now removes such buffers
before ``buffer_ports``, which changes nothing on the frozen flow's netlist.

Spares
------

The spare stage of release 1.2 ran on the routed database by the same rule at 8.696
ns, on sign-off's parasitics of that database. With 0.38 ns of worst slack it placed 96
clusters, 1,248 spares and 384 tie cells (1,632 instances, 4.3% of 37,609), against 107
clusters on the 110 MHz database. The first layout, with 0.03 ns left, took 141 clusters
(2,397 instances). No cell moved, and the router left 0 markers. ``make
check-lp-layout`` passed: floorplan check (53.3% with the spares, 96 spare flops tied
off), scan shift of the nine chains, clock skew, port registers and top metal, with the
outline, rows, tracks, pins, grid and SRAM places equal to those of release 1.0.

=============================================== ==========================
own check on the final layout                   result
=============================================== ==========================
``clk`` skew, slow / fast                        0.245 / 0.125 ns
port registers from the mean arrival, slow      0.192 ns
scan shift                                      9 chains, 4,735 flops
top metal                                       nothing on TopMetal2
=============================================== ==========================

Power
-----

Sign-off's workload power at the typical corner, by group from its instance listing
(``make power-breakdown``, ``scripts/power_breakdown.py``). The 110 MHz columns come
from runs of the power check alone with ``-D period=9.09``, the others from whole
sign-off runs (the base and the stepping from run record "Release 1.2").

=================== ========== ========== ========== ========== ==========
group (mW)          base       stepping   low-power  stepping   low-power
                    110 MHz    110 MHz    110 MHz    115 MHz    115 MHz
=================== ========== ========== ========== ========== ==========
data SRAMs          19.630     19.630     9.621      20.503     10.049
predecode SRAMs     10.267     10.267     5.062      10.723     5.287
tag SRAMs           5.565      5.565      1.782      5.813      1.861
BTIC SRAMs          0.575      0.575      0.575      0.601      0.600
clock network       5.414      5.431      5.081      5.668      5.303
registers           10.143     10.144     9.686      10.594     10.117
other logic         4.549      4.560      4.565      4.763      4.768
leakage             0.010      0.010      0.010      0.010      0.010
total               56.154     56.183     36.382     58.675     37.996
=================== ========== ========== ========== ========== ==========

SRAM enables per 100 cycles on the testbench's workload (``make lockstep-workload``,
7,637 cycles from reset, both runs passing with 195 instructions per 100 cycles):

=========================== ========================= =========================
role                        stepping, reads / writes  low-power, reads / writes
=========================== ========================= =========================
data                        257.43 / 0.52             124.73 / 0.52
predecode                   257.43 / 0.52             124.73 / 0.52
tag                         128.72 / 0.07             40.25 / 0.07
BTIC                        11.97 / 0.05              11.97 / 0.05
memo reads                  \-                        44.23
=========================== ========================= =========================

Power at 115 MHz fell from 58.68 to 38.00 mW, 35.2% less, against the goal of at most
49.87 mW. The memo alone made the goal, so no other change was tried. The SRAMs fell from
37.64 to 17.80 mW, close to the 20 mW that the read counts and the SRAMs' read energies
give. The tag SRAMs lost 68% of their power and the data and predecode SRAMs 51%. The
clock network and registers lost 0.84 mW, mostly in the capture registers of the three
idle ways. The static IR drop fell from 3.44 to 2.35 mV (0.20%).

Extra DRC rule sets
-------------------

``make drc-extra DRC_EXTRA_LAYOUT=build/icache/lp/spare`` ran the kit's extra rule sets on
the low-power stepping's GDS, four at a time, after the release runs. These are the
results in each set's log 29 minutes in, when the run was still going:

=========================================== ============ ==========
set                                         minutes      markers
=========================================== ============ ==========
extra 0, front end (NW, pSD, Cnt and more)  not finished unknown
extra 1, latch-up LU.a                      16.2         0
extra 2, latch-up LU.d                      13.3         0
extra 3, latch-up LU.d1                     12.9         0
extra 4, latch-up LU.c and LU.c1            not finished unknown
extra 5, metal, metal fill and slots        7.8          0
=========================================== ============ ==========

The front-end set took 216 minutes on the release 1.0 GDS, and the LU.c set has never
finished on any layout of this block (run record 009). Sign-off's main deck ran in full
with 0 markers.
