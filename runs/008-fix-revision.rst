Fix revision: parity refetch after a second error
=================================================

Release 1.0 lists a fault among its known limitations. A parity error that comes while
another line's refetch waits invalidates its line with no refetch, so a line of a locked
way comes back into an unlocked way, or only from the fill buffer when every way is
locked. The fix revision corrects it for the next stepping as a functional ECO on the
routed 110 MHz database of release 1.0. The RTL change and the new test are
``eco/parity-refetch.patch``, and the build is described in *Clock-raise and fix
revisions*.

The failing test first
----------------------

The new case at the end of run 6 (also ``+test=parity_wait`` alone) fills a set with
four lines, one of them B with an injected data error, and locks all four ways. Line A in
another set also carries a data error. A burst for a third line is held at its first
beat, the core reads A (its refetch must wait) and then B, and the burst is released.
Both lines must then come back into their own ways, with no burst on later visits, and
STATUS, ERR_ADDR, ERR_COUNT and LOCK must read as the register model says.

On the frozen RTL the run fails, as ``make fix-test-frozen`` shows (Verilator, the patched
testbench with ``rtl/`` of release 1.0)::

    [371133.0 ns] ERROR read of 010: got 80001500, model 80001540 (ignored bits 00000000)
    [371273.0 ns] ERROR read of 014: got 00000002, model 00000001 (ignored bits 00000000)
    [374368.0 ns] ERROR round 0: locked line 80001500 missed on 1 of 2 visits after its parity error, so it left its way
    [375886.0 ns] ERROR round 1: locked line 80001500 missed on 1 of 2 visits after its parity error, so it left its way
    [377404.0 ns] ERROR round 2: locked line 80001500 missed on 1 of 2 visits after its parity error, so it left its way
    BENCH FAIL 5 errors

The first two lines show B reported while A's refetch still waited (ERR_ADDR = B,
ERR_COUNT = 2), and the last three show B served from the fill buffer instead of its
locked way. The same lines came from ``+test=parity_wait`` alone, in Verilator and in
the four-state simulator. With the patch, all twelve runs pass in Verilator, and
``parity_wait`` passes in the four-state simulator as well.

The change
----------

The parity request of stage S is held off while the refetch register is taken
(``icache_fetch_addr``, with a new port from ``icache_refill``). The line then stays
valid, the group is dropped and read again once the refill is idle, and the error is
taken as a first one. No register is added. The Murphi models already keep such a line
valid, and both passed again with the states of *Protocol models*.

Synthesis of the patched copy gave 27,116 cells against 27,362 for the frozen RTL, and
only 1,118 of its 22,339 logic cells matched a cell of the frozen netlist by structure.
The patch search (``flow/eco_patch.py``) compared the two by function instead::

    endpoints compared: 12539
    endpoints changed: 112
    net replaced: _05005_ (driven by _27560_, 2 loads, 347 endpoints in its fan-out)
    new function: P or X, with X = u_refill.parity_pending
    patch cells: 1 (fix_cell_1, sg13g2_or2_1)
    loads moved: 2
    endpoints that differ after the patch: 0

The 112 endpoints whose random words changed are 69 valid bits, the 16 bits of
ERR_COUNT, the 26 bits of ERR_ADDR and the PARITY_ERR flag. The random words do not
show every valid bit that the change reaches (all 256 lie in the fan-out of the replaced
net), which is why the equivalence check has the last word. ``make equiv-fix`` proved
the final netlist equal to the patched RTL (EQUIVALENT, 17 s), and the sign-off
``equiv`` and ``rtl`` checks passed. ``make check-eco-patch-bad`` gives the search a new
netlist with a second, unrelated change (one nand2 made a nor2), and the search stops with
"no single net of the layout can take the change".

The patch is one cell, recorded before it was applied. The ECO stage
(``flow/eco_function.tcl``) placed it at (2060.64, 521.64) um, between the old gate
(2079.84, 495.18) and the refetch register (2038.08, 548.10), so none of its wires
crosses the strip. It took 8.8 s at 8 threads on the routed database, and a second run
wrote the same DEF byte for byte.

Before and after
----------------

"Before" is the release 1.0 sign-off (run record 007). "After" is a sign-off run of the
fix revision on the working tree of commit eec049b, whose patch and scripts equal those
of the release (``signoff run signoff/icache-fix.toml``, not recorded). The ``record``
check failed there only because ``runs/signoff.csv`` had no row for the revision yet.
Setup at 8.696 ns comes from ``make reports`` (the layout tool's extraction), since the
revision is signed off at 110 MHz.

================================= ======================= ============================
figure                            release 1.0 (110 MHz)   fix revision
================================= ======================= ============================
cells added / removed             \-                      1 / 0
cells resized / moved             \-                      0 / 0
nets rerouted                     \-                      4 (3 touched, 1 neighbour)
setup at 9.09 ns, sign-off        +0.709 ns               +0.704 ns
setup at 8.696 ns                 +0.336 ns (reports)     +0.336 ns (reports)
hold, fast corner                 +0.026 ns               +0.026 ns
power, workload                   56.154 mW               56.154 mW
static IR drop, VSS               3.29 mV                 3.29 mV
router markers / antennas         0 / 0                   0 / 0
frozen (pins, order, outline,     \-                      5 of 5 items passed
placement, clock tree)
mutants, all / control            29 of 30, 20 of 20      29 of 30, 20 of 20
coverage, lines / branches        100%, 100%              100%, 100%
================================= ======================= ============================

The fourth rerouted net is ``net8600``, whose Metal2 wire the router moved aside for the
new ones. The sign-off ``frozen`` check counts it too (``nets_rerouted`` 4).

The worst setup path of the revision at sign-off now runs through the new gate, from a
captured data byte through the parity tree to ERR_COUNT bit 31::

    g_way[1].u_capture.data[14]$_DFF_P_/Q           2.5776
    _27560_/X (sg13g2_or2_1)                        6.6127
    fix_cell_1/X (sg13g2_or2_1)                     6.8749   (+0.262)
    u_regs.error_count[31]$_DFFE_PP0P_/D            9.2833
    slack (MET)                                     0.7043

The gate adds 0.262 ns to a path that had about 0.97 ns, which leaves it 5 ps under the
old worst path (BTIC target SRAM to ``next_address``, +0.709 ns). The layout tool read
this path at +1.04 ns at 9.09 ns, so its optimism on this path is 0.34 ns, well beyond
the 0.05 ns repair margins, and the ECO stage's own timing report must not be taken as
the sign-off figure. Hold through the gate is +0.47 ns at the fast corner.

Not checked
-----------

* The testbench case covers a data error in group 0 of a line in a fully locked set.
  A set with only some ways locked would hide the fault, because the lost line would hit
  in an unlocked way (tb/README.rst, Limits of the checks).
* No port shows that the second line's group was read while the first refetch waited.
  That was seen once with a temporary look inside the design, which the committed
  testbench does not do.
