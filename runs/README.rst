Layout runs
===========

One row per run that decided something. Slack is at 110 MHz on the slow corner unless
the column says otherwise. Overflow counts gcells over the router's adjusted capacity
after repair. Area is standard cells (placement, without fill). Each run has its record
beside this table. ``signoff.csv`` holds the main figures of the latest recorded sign-off
runs of every revision. The sign-off command writes it (``signoff run ... --record``), and
it is committed as written.

.. list-table::
   :header-rows: 1

   * - record
     - netlist
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (mm2)
   * - 000 first synthesis
     - 64 and 48 entries
     - synthesis
     - +0.18 (estimate)
     - \-
     - \-
     - \-
     - \-
     - 0.528 / 0.460 (synthesized)
   * - 001 pair channels, before
     - 64 entries
     - global route
     - +0.223
     - 0
     - +0.100
     - 215
     - not run
     - 0.662
   * - 001 pair channels, after
     - 64 entries
     - final, GDS
     - +0.31 (extracted)
     - 0
     - +0.05 (fast)
     - 0
     - 0
     - 0.662
   * - 002 first layout at 48 entries
     - 48 entries
     - final, GDS, sign-off
     - +0.85 (extracted)
     - 0
     - +0.08 (fast)
     - 5
     - 0
     - 0.578
   * - 003 clock raise, round eco1
     - 48 entries, 8.696 ns
     - ECO round, GDS
     - +0.424 (sign-off, 115 MHz)
     - 0
     - +0.040 (fast)
     - \-
     - 0
     - 0 cells changed
   * - 004 whole sign-off, both revisions
     - 48 entries, 9.09 and 8.696 ns
     - sign-off
     - +0.817 / +0.423 (sign-off)
     - 0
     - +0.040 (fast)
     - 5
     - 0 (main deck), extra sets timed out
     - 0.578
   * - 005 margins 0.1 ns (run A)
     - 48 entries
     - final
     - +0.781 (extracted)
     - 0
     - +0.067 (fast)
     - 2
     - 0
     - 0.576
   * - 005 margins 0.05 ns, Metal4/5 reserve 5% (runs C, D)
     - 48 entries
     - global route (stopped)
     - +0.747 (global route)
     - 0
     - \-
     - 1
     - not run
     - 0.574
   * - 005 BTIC pair on the gcell grid (run E)
     - 48 entries
     - final, GDS, sign-off slack
     - +0.730 (extracted), +0.709 (sign-off)
     - 0
     - +0.026 (sign-off, fast)
     - 0
     - 0
     - 0.574
   * - 006 drc alone, extra rule sets, patience 3
     - 48 entries (layout of 004)
     - sign-off drc
     - \-
     - \-
     - \-
     - \-
     - 0 in every finished set, two sets unfinished
     - 0.578
   * - 007 release 1.0, whole sign-off of both revisions
     - 48 entries, 9.09 and 8.696 ns
     - sign-off, SIGNOFF PASS (base), OPEN (eco, frozen)
     - +0.709 / +0.315 (sign-off)
     - 0
     - +0.026 (sign-off, fast)
     - 0
     - 0 (main deck; extra sets left out)
     - 0.574
   * - 008 fix revision, functional ECO of one gate
     - 48 entries, patched RTL, 9.09 ns
     - final, GDS, sign-off (not recorded)
     - +0.704 (sign-off), +0.336 at 8.696 ns (reports)
     - 0
     - +0.026 (sign-off, fast)
     - 0
     - 0 (main deck), 0 router markers
     - 0.574
   * - 009 drc alone, extra rule sets on the release 1.0 GDS
     - 48 entries (layout of 007)
     - sign-off drc
     - \-
     - \-
     - \-
     - \-
     - 0 in every finished set, the latch-up set LU.c unfinished
     - 0.574
   * - 010 release 1.1, whole sign-off of three revisions
     - 48 entries, 9.09 and 8.696 ns, fix
     - sign-off, SIGNOFF PASS (base, fix), OPEN (eco, frozen)
     - +0.709 / +0.315 / +0.704 (sign-off)
     - 0
     - +0.026 (sign-off, fast)
     - 0
     - 0 (main deck; extra sets left out)
     - 0.574
   * - 011 spare revision, first plan (0.8 ps/um)
     - 48 entries, 9.09 ns, 59 clusters
     - final, GDS, sign-off (not recorded)
     - +0.714 (sign-off)
     - 0
     - +0.026 (sign-off, fast)
     - 0
     - 0 (main deck), 0 router markers
     - 0.587
   * - 011 spare revision, 107 clusters (1.25 ps/um)
     - 48 entries, 9.09 ns
     - final, GDS, sign-off (run record 013)
     - +0.705 (sign-off)
     - 0
     - +0.027 (sign-off, fast)
     - 0
     - 0 (main deck), 0 router markers
     - 0.598
   * - 012 metal-only fix on the first spare plan
     - 48 entries, patched RTL, 8.696 ns
     - final, ECO timing
     - -0.078 at 8.696 ns (ECO timing, through spare_c029_or2_1)
     - -0.078
     - +0.027 (ECO timing, fast)
     - 0
     - 0 router markers
     - 0.587
   * - 012 metal-only fix, spare_c057_or2_1
     - 48 entries, patched RTL, 8.696 ns
     - final, GDS, sign-off (run record 013)
     - +0.310 (sign-off)
     - 0
     - +0.027 (sign-off, fast)
     - 0
     - 0 (main deck), 0 router markers
     - 0.598
   * - 013 release 1.2, whole sign-off of four revisions
     - 48 entries, 9.09 and 8.696 ns, spare, fix
     - sign-off, SIGNOFF PASS (base, spare, fix), OPEN (eco, frozen)
     - +0.709 / +0.315 / +0.705 / +0.310 (sign-off)
     - 0
     - +0.026 / +0.026 / +0.027 / +0.027 (sign-off, fast)
     - 0
     - 0 (main deck; extra sets left out)
     - 0.574 / 0.574 / 0.598 / 0.598
   * - 014 low-power stepping, line compare behind the hit
     - 48 entries, way memo, 8.696 ns
     - final, spares, sign-off (FAIL on its missing record row alone)
     - +0.023 (sign-off)
     - 0
     - +0.037 (sign-off, fast)
     - 0
     - 0 (main deck), 0 router markers
     - \-
   * - 014 low-power stepping, both line compares beside the tag compare
     - 48 entries, way memo, 8.696 ns
     - final, spares, sign-off (FAIL on its missing record row alone)
     - +0.402 (sign-off)
     - 0
     - +0.072 (sign-off, fast)
     - 0
     - 0 (main deck), 0 router markers
     - 0.583
   * - 015 release 1.3, whole sign-off of five revisions
     - 48 entries, 9.09 and 8.696 ns, spare, fix, low-power
     - sign-off, SIGNOFF PASS (base, spare, fix, lp), OPEN (eco, frozen)
     - +0.709 / +0.315 / +0.705 / +0.310 / +0.402 (sign-off)
     - 0
     - +0.026 / +0.026 / +0.027 / +0.027 / +0.072 (sign-off, fast)
     - 0
     - 0 (main deck; extra sets left out)
     - 0.574 / 0.574 / 0.598 / 0.598 / 0.583
   * - 016 64-entry derivative, trial outline 3,740 x 935 um
     - 64 entries, way memo, 8.696 ns
     - clock tree (timing gate)
     - +0.267 (after the tree)
     - 0
     - +0.102 (tree stage)
     - \-
     - \-
     - 0.653
   * - 016 64-entry derivative, final outline, BTIC words free
     - 64 entries, way memo, 8.696 ns
     - global route (stopped)
     - +0.223 (after repair)
     - 0
     - \-
     - 2
     - not run
     - 0.651
   * - 016 64-entry derivative, final outline, BTIC words held along their SRAMs
     - 64 entries, way memo, 8.696 ns
     - final, GDS, sign-off, SIGNOFF PASS (recorded run)
     - +0.421 (sign-off)
     - 0
     - +0.071 (sign-off, fast)
     - 0
     - 0 (main deck), 0 router markers
     - 0.651
   * - 016 whole sign-off of six revisions in two batches
     - 48 entries (five revisions) and 64 entries
     - sign-off, SIGNOFF PASS (base, spare, fix, lp, b64), OPEN (eco, frozen)
     - +0.709 / +0.315 / +0.705 / +0.310 / +0.402 / +0.421 (sign-off)
     - 0
     - +0.026 / +0.026 / +0.027 / +0.027 / +0.072 / +0.071 (sign-off, fast)
     - 0
     - 0 (main deck; extra sets left out)
     - \-
   * - 017 derivative with the held BTIC read, five BTIC word rows
     - 64 entries, ``eco/btic-bubble.patch``
     - global route, stopped: 1 gcell overflowed after repair at the upper BTIC SRAM's inner corner
     - +0.082 after the tree (8.696 ns)
     - 0
     - \-
     - 1
     - \-
     - \-
   * - 017 derivative with both patches, seven BTIC word rows, spares
     - 64 entries, ``eco/btic-bubble.patch`` and ``eco/btic-pointer.patch``
     - routed, spare stage (135 clusters), sign-off
     - +0.121 after the tree, +0.197 final (8.696 ns, flow)
     - 0
     - +0.056 (flow, fast)
     - 0
     - 0 router markers
     - 0.651
   * - 017 release 1.4, derivative with SRAM LEF copies for antenna repair
     - 64 entries, both patches, 135 spare clusters
     - sign-off, SIGNOFF PASS (record and release); five older revisions OPEN on erratum BTIC-1
     - +0.214 (sign-off, 8.696 ns)
     - 0
     - +0.053 (sign-off, fast)
     - 0
     - 0 (main deck); extra sets: four 0, front end and LU.c unfinished
     - 0.651
   * - 018 low-power stepping with the fetch fixes, first version
     - 48 entries, ``eco/fetch-fixes.patch`` (each entry's match gated by its length)
     - global route, stopped: 2 gcells overflowed after repair at the entry array
     - \-
     - \-
     - \-
     - 2
     - \-
     - \-
   * - 018 derivative with the fetch fixes, first version
     - 64 entries, the same patch and the derivative's three
     - global route, stopped: 1 gcell overflowed after repair at the entry array
     - \-
     - \-
     - \-
     - 1
     - \-
     - \-
   * - 018 low-power stepping, one length gate a slot
     - 48 entries, ``eco/fetch-fixes.patch``
     - global route, stopped: 1 gcell at the BTIC pair's inner corner
     - \-
     - \-
     - \-
     - 1
     - \-
     - \-
   * - 018 low-power stepping, BTIC word rows
     - 48 entries, ``BTIC_CAPTURE_ROWS`` 7
     - global route, stopped: 2 gcells at the entry array
     - \-
     - \-
     - \-
     - 2
     - \-
     - \-
   * - 018 release 1.5, low-power stepping, word rows and entry padding
     - 48 entries, ``BTIC_ENTRY_PADDING`` 1, 99 spare clusters
     - sign-off, SIGNOFF PASS (record)
     - +0.319 (sign-off, 8.696 ns)
     - 0
     - +0.081 (sign-off, fast)
     - 0
     - 0 (main deck)
     - 0.637
   * - 018 release 1.5, derivative with the fetch fixes
     - 64 entries, one length gate a slot, 83 spare clusters
     - sign-off, SIGNOFF PASS (record)
     - +0.506 (sign-off, 8.696 ns)
     - 0
     - +0.064 (sign-off, fast)
     - 0
     - 0 (main deck)
     - 0.708
   * - 019 release 1.5 again, low-power stepping, testbench with the parity fall-through check
     - as 018, layout rebuilt from an empty build folder
     - sign-off, SIGNOFF PASS (record)
     - +0.319 (sign-off, 8.696 ns)
     - 0
     - +0.081 (sign-off, fast)
     - 0
     - 0 (main deck)
     - 0.637
   * - 019 release 1.5 again, derivative, testbench with the parity fall-through check
     - as 018, layout rebuilt from an empty build folder
     - sign-off, SIGNOFF PASS (record)
     - +0.506 (sign-off, 8.696 ns)
     - 0
     - +0.064 (sign-off, fast)
     - 0
     - 0 (main deck)
     - 0.708
