Release 1.2 sign-off
====================

``make signoff`` ran on a clean checkout of commit 120d192 (an empty build folder) with
``SIGNOFF_FLAGS=--record``, at 8 threads for the layout and 4 cores for each of the four
sign-off runs side by side (signoff 1.6d)::

    make signoff SIGNOFF_FLAGS=--record

It rebuilt synthesis, the layout, the clock-raise round, the spare revision, the fix
revision, the views, the reports, the ECO timing and the own checks, and then ran the
sign-off command on each revision. It took 49 min 35 s (21 min before the sign-off runs)
and ended with status 0. The four revisions were then judged again with the release
bars (``--release``) on the same build. ``runs/signoff.csv`` is the file that the
recorded run wrote. Its rows for the 110 MHz and clock-raise revisions equal those of
release 1.1, the spare rows are new, and the fix rows are the stepping's.

The checkout had no lock folder beside it, so ``lock`` read "not applicable" in all four
runs. ``signoff lock`` in the working checkout passed (LOCK PASS).

The spare, fix and 110 MHz DEFs of the clean checkout equal, byte for byte, the ones
built in the working checkout, and the fix stage there took 23.8 s.

Sign-off
--------

::

    SIGNOFF PASS icache-base: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN icache-eco (not signed off): 28 passed; open: frozen; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS icache-spare: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS icache-fix: 29 passed; not applicable: lock, rebuilt, levels, faults, record

    PASS  frozen       6 of 6 items passed (spare)
            note: clock_tree: frozen.except allows 107 changes
    PASS  frozen       13 of 13 items passed (fix: base_layers, pins, pin_order, outline,
          clock_tree, and layer/Via3 to layer/TopMetal2, each "0 changes")

With the release bars:

The four runs took 31 min 10 s side by side at 4 cores each::

    SIGNOFF PASS icache-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF FAIL icache-eco (not signed off): 29 passed; failed: frozen; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS icache-spare: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS icache-fix: 30 passed; not applicable: lock, rebuilt, levels, faults

The ``record`` check passed in all four (17 of 17 figures within 2% of the file that the
recorded run wrote). The release bars allow no open item, so the clock raise's ``tool:``
row fails there, as in releases 1.0 and 1.1.

============================= ================ ================ ================ ================
figure                        icache-base      icache-eco       icache-spare     icache-fix
============================= ================ ================ ================ ================
verdict                       PASS             OPEN (frozen)    PASS             PASS
clk period                    9.09 ns          8.696 ns         9.09 ns          8.696 ns
setup, slow corner            +0.709 ns        +0.315 ns        +0.705 ns        +0.310 ns
hold, fast corner             +0.026 ns        +0.026 ns        +0.027 ns        +0.027 ns
shift mode, setup / hold      +23.98 / +0.092  +23.98 / +0.092  +23.98 / +0.092  +23.98 / +0.092
power, workload (typical)     56.15 mW         58.64 mW         56.18 mW         58.68 mW
leakage                       10.09 uW         10.09 uW         10.38 uW         10.38 uW
static IR drop, worst rail    3.29 mV (0.27%)  3.43 mV (0.29%)  3.29 mV (0.27%)  3.44 mV (0.29%)
placed cells / cell area      35,278 /         35,278 /         37,097 /         37,097 /
                              0.5960 mm2       0.5960 mm2       0.6197 mm2       0.6197 mm2
frozen: added, removed,       \-               open (tool: row) 1,819, 0, 0, 0,  0, 0, 0, 0, 5
resized, moved, rerouted                                        855
clock skew / port skew        0.113 / 0.063 ns 0.113 / 0.063 ns 0.112 / 0.065 ns 0.112 / 0.065 ns
mutants, all / control        29 of 30, 20/20  29 of 30, 20/20  29 of 30, 20/20  29 of 30, 20/20
coverage, lines / branches    100%, 100%       100%, 100%       100%, 100%       100%, 100%
drc (main deck) / lvs         pass / pass      pass / pass      pass / pass      pass / pass
============================= ================ ================ ================ ================

The spare revision's sign-off agrees with the 110 MHz database within 5 ps of setup and
1 ps of hold, and adds 23,685 um2 of cells (4.0%), 0.03 mW of power and 0.29 uW of
leakage. The fix revision keeps every cell of the spare revision and meets 115 MHz by
+0.310 ns. The surviving mutant is the same in every revision,
``u_way_select.byte_error[7]`` stuck at 0 (tb/README.rst, Limits of the checks).

The path through the spare at sign-off, from ``timing/func/slow_1p08V_125C/setup.rpt``
of the fix revision's run::

    Startpoint: g_way[1].u_capture.data[14]$_DFF_P_
    Endpoint: u_regs.error_count[31]$_DFFE_PP0P_
         2   16.8761    0.1149    0.2504    6.8426 v spare_c057_or2_1/X (sg13g2_or2_1)
                                            0.3425   slack (MET)

ECO timing against sign-off
---------------------------

``make eco-timing`` in the same run timed both ECO revisions on sign-off's parasitics of
their start database, one corner a session:

=================================== ============ ============ ==========
figure                              ECO timing   sign-off     difference
=================================== ============ ============ ==========
spare, worst setup at 9.09 ns       +0.710       +0.705       5 ps
spare, worst hold                   +0.026       +0.027       1 ps
fix, worst setup at 8.696 ns        +0.310       +0.310       0 ps
fix, setup through the spare        +0.341       +0.3425      1.5 ps
fix, worst hold                     +0.027       +0.027       0 ps
=================================== ============ ============ ==========

Every figure is within the 50 ps that the ECO stages must keep to. Sign-off's hold
report has no path through the spare, whose hold the ECO timing reads at +0.474 ns.
``make reports`` still reads the flow's own nominal SPEF, and gives the fix revision
+0.341 ns setup and +0.054 ns hold at 8.696 ns (``signoff-fix``) and +0.735 ns at 9.09 ns
(``signoff-fix-909``), which is 31 ps of setup and 27 ps of hold better than sign-off.
The sign-off figures are the ones quoted.

Own checks
----------

The own scripts passed in the same run::

    views check: PASS (Liberty at most 0.01 ns above and 0.05 ns below flat slack)
    clock skew check: PASS
      clk   slow  sinks  4654  mean 1.519  spread 0.260  port registers 1640, farthest 0.199 from the mean
      clk   fast  sinks  4654  mean 0.660  spread 0.137  port registers 1640, farthest 0.089 from the mean
    top metal check: PASS
    scan shift: all 9 chains pass, 1226 shifts at 40 ns, seed 1
    four-state: no unknown output in 535 clk and 243 pclk samples, 14 bursts, 396 instructions delivered
    equiv-fix: Verdict: EQUIVALENT (exit 0)
    check-eco-patch-bad: eco_patch: no single net of the layout can take the change; the patch needs a copied cone
    check_floorplan: build/icache/spare/6_final.def meets the floorplan and scan targets
      (utilization 53.1 %, 12 SRAMs, 431 pins, nine chains, 107 spare flops)
    scan shift: 107 spare flops, tied off and outside the chains   (spare and fix layouts)
    check-spare-bad: check_floorplan: scan: spare flop spare_c001_sdfrbpq_1 has CLK on
      clknet_leaf_0__00641_, which is not driven by a tie-low cell (and the same from the scan shift)

The clock skew check, the top metal check and the views check ran on the base, clock-raise
and fix layouts. The first two were not run on the spare layout, which has no views of its
own, but its sign-off ``clocks`` and ``routing`` checks passed.

Margin study
------------

``make margin-study`` ran on the same build after the recorded run (4 s), with the new
list of the endpoints nearest sign-off's worst::

    sign-off: 10301 endpoints, worst setup slack 0.709 ns, 1629 endpoints within 1.0 ns of it
    stage         pairs stage worst   max d   p99 d median d  endpoint of max d
    2_place        1629       0.690   1.689   1.022    0.155  g_way[1].u_data_sram.u_macro/A_DIN[15]
    3_cts          1629       0.664   0.623   0.187   -0.050  g_way[1].u_data_sram.u_macro/A_DIN[15]
    4_1_groute     1629       0.676   0.851   0.266    0.016  u_btic.train2_match[22]$_DFFE_PP_/D
    6_final        1629       0.725   0.584   0.367    0.101  g_way[0].u_data_sram.u_macro/A_DIN[10]

    20 endpoints nearest sign-off's worst: slack in ns
    sign-off     2_place       3_cts  4_1_groute     6_final  endpoint
       0.709       0.690       0.681       0.676       0.730  u_fetch_addr.next_address[30]$_DFFE_PP_/D
       0.722       0.968       0.723       0.889       0.828  u_queue.g_entry[3].stored[49]$_DFFE_PP_/D
       0.745       0.697       0.729       0.750       0.725  u_btic.train1_next_group[30]$_DFFE_PP_/D
       ...
       0.861       0.997       0.868       1.045       0.956  u_queue.g_entry[3].stored[64]$_DFFE_PP_/D

Among these 20 endpoints the final stage reads up to 0.135 ns more than sign-off, on the
queue entries' ``stored`` bits, whose paths cross the core on long wires. That is more
than the 0.05 ns repair margins, and it is the 1.12 capacitance factor of *Instruction
cache specification*, section Setup repair margins. At the worst endpoint itself the
final stage reads 0.021 ns more (+0.730 against +0.709 ns).

Earlier releases
----------------

Release 1.0's commit 1d6dfd9 and release 1.1's commit 3c719f2 were built again, each in a
clean checkout of its own (8 threads, while a sign-off run used 8 more cores).
``make gds`` at 1d6dfd9 took 2 min 16 s and gave the 110 MHz DEF byte for byte, and
``make fix`` at 3c719f2 took 2 min 46 s and gave release 1.1's fix revision DEF byte for
byte (and the same 110 MHz DEF).

Not run
-------

* The kit's extra DRC rule sets, on the spare and fix layouts (``make drc-extra``). They
  ran only on the release 1.0 GDS (run record 009).
