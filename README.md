# icache: instruction cache and BTIC

`icache` is the instruction side of one core of an automotive MCU that runs RV32IMC. It
holds a 16 KB four-way set-associative cache of 64-byte lines whose words carry predecode
bits, and a branch target instruction cache (BTIC) of 48 entries, so that a taken branch
that hits costs no cycle. It reads one 64-bit group per cycle and hands the core up to two
instructions per cycle through a four-entry queue. Misses are filled over a 64-bit AXI4
read master, and the control registers sit on APB3 in their own clock. The block is
hardened flat on IHP SG13G2 with 12 of the kit's SRAMs, closed at 110 MHz, with a timing
ECO that raises it to 115 MHz and a functional ECO (the fix revision) for the next
stepping.

![Floorplan of the final layout: the 12 SRAMs by role and the standard cells coloured by unit, without wiring (make runs/icache_floorplan.png)](runs/icache_floorplan.png)

The routed layout is in `runs/icache_layout.png`. Both pictures come from `make`.

The design is described in `doc/`: *Instruction cache specification* (the plan, with
floorplan, clocking and budgets), *Instruction cache interface* (what is seen at the ports
and registers), *Integration notes*, *Design review*, *Instruction cache
microarchitecture*, *Peripheral units of the instruction cache* and *Protocol models*.

## Release 1.1

Release 1.1 is commit 3c719f2. It adds the fix revision to the two revisions of release
1.0, whose RTL, scripts and 110 MHz layout it leaves unchanged. Every figure below comes
from `make signoff` on a clean checkout of that commit with `SIGNOFF_FLAGS=--record`,
followed by a run of each revision with `--release` (run record 010, figures in
`runs/signoff.csv`). Later commits change only documents and records, and add the target
`make drc-extra`, which changes no build result.

* The **110 MHz revision (icache-base) is signed off**: SIGNOFF PASS, also with the
  release bars.
* The **fix revision (icache-fix) is signed off** at 110 MHz: SIGNOFF PASS, also with
  the release bars. It corrects the parity refetch fault that release 1.0 lists under
  Known limitations. A parity error that met a waiting refetch invalidated its line
  with no refetch, so a line of a locked way left that way. Now the error is held off
  until the refill is idle and then refetched into its own way. The change is one gate
  in the RTL (`eco/parity-refetch.patch`) and one OR gate (`fix_cell_1`) on the routed
  110 MHz database. Only the wiring of four nets changed (the three it touches and one
  that the router moved aside), and no cell moved, which the `frozen` check holds. Run 6 of the testbench has the new case, which fails on the
  frozen RTL (`make fix-test-frozen`, run record 008).
* The **115 MHz revision (icache-eco) is not signed off**: SIGNOFF OPEN on `frozen`
  alone, and FAIL with the release bars, which allow no open item. The base already
  meets 8.696 ns, so the ECO round changes no cell, and the `frozen` check refuses a
  final layout equal to its start. That item is the one `tool:` row of
  `signoff/pending`, with `make equiv-eco` and a byte comparison of the DEFs standing in.
* The kit's extra DRC rule sets are left out of sign-off (`[decks] extra_rules = false`).
  They ran once on the release 1.0 GDS in a drc-only run of their own (run record 009).
  The main deck and five of the six extra sets found no marker, and the latch-up set
  (LU.c, LU.c1) had not finished after 300 minutes, when the run was stopped.

The 110 MHz database of release 1.0 ships as it is: commit 1d6dfd9 still rebuilds its
DEF byte for byte. The outline is 3,680 x 920 um (die area 3,385,600 um2), with a core of
3,659.52 x 895.86 um.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at the slow corner with 5% OCV | 110 MHz (9.09 ns) | +0.709 ns (base), +0.704 ns (fix) | sign-off, run record 010 |
| core clock after the timing ECO | 115 MHz (8.696 ns), at most 3% of instances changed | +0.315 ns, 0 cells changed in one round | sign-off and `make eco`, run record 010 |
| hold, fast corner | 0 ns | +0.026 ns (every revision) | sign-off, run record 010 |
| hit latency, request to instruction port | 5 cycles at most | 4 cycles | sign-off `bench`, run record 010 |
| sustained hit throughput | at least 190 per 100 cycles | 195 | sign-off `bench`, run record 010 |
| utilization, scan-inserted cells and SRAMs over the core | 52% | 51.7% | own floorplan check, run record 010 |
| outline | 4:1, die area at most 3,385,600 um2 | 3,680 x 920 um | sign-off `goals`, run record 010 |
| clock skew along the strip | 0.6 ns at most | 0.260 ns slow, 0.137 ns fast | own skew script, run record 010 |
| port registers from the mean arrival | 0.4 ns at most (own budget) | 0.199 ns slow, 0.089 ns fast | own skew script, run record 010 |
| static IR drop per rail | 3% | 0.27% (3.29 mV) at 110 MHz, 0.29% (3.43 mV) at 115 MHz | sign-off `ir`, run record 010 |
| power, workload at the typical corner | none | 56.15 mW at 110 MHz (base and fix), 58.64 mW at 115 MHz | sign-off `power`, run record 010 |
| size | about 29,000 cells | 27,350 cells synthesized, 35,278 after scan, clock tree and repair (fix: one more) | sign-off `size`, run records 005 and 010 |
| routing layers | signals on Metal1 to Metal5, nothing on TopMetal2 | met, 0 router markers, 0 gcells over capacity | own top-metal check, run record 010 |
| LVS and DRC | clean, no waiver | LVS passed; DRC main deck 0 markers; on the release 1.0 GDS five extra sets 0 markers, the latch-up set unfinished | sign-off `lvs`, `drc`, run records 009 and 010 |
| mutants caught | 85% of all, 70% in control | 29 of 30, 20 of 20 (each revision) | sign-off `mutants`, run record 010 |
| coverage | 90% of lines and branches | 100% lines, 100% branches | sign-off `coverage`, run record 010 |

Open items and known limits:

* `icache-eco:frozen` (`tool:` row in `signoff/pending`), as above.
* The extra DRC rule sets are not part of sign-off. On the release 1.0 GDS the latch-up
  set (LU.c, LU.c1) had not finished after 300 minutes, so its markers are unknown, and
  it has not run to its end on any layout of this block (run records 006 and 009).
* The mutant that holds bit 7 of the data byte parity errors at 0 survives in every
  revision, because no port can make a parity error in bytes 1 to 7 and the testbench
  may not reach inside the design. This and the other limits of the testbench are in
  `tb/README.rst`, Limits of the checks (the fix revision's copy adds two on its new
  case).
* The fix revision's search for its change (`flow/eco_patch.py`) handles a change that
  one net of the routed netlist can take. A change that needs a copied cone or a new
  register stops it with a message.
* The known limitations of the design are listed in *Instruction cache specification*,
  section Known limitations.

The hand-off views are under `build/icache/` (110 MHz), `build/icache/eco/` (115 MHz)
and `build/icache/fix/` (fix revision), as *Integration notes*, section Hand-off views,
lists. The timing, clock latency and IR reports of every revision are written by
`make reports` to `build/icache/reports/signoff-REVISION/`, the fix revision also at
8.696 ns (`signoff-fix-8696`), and excerpts are in run record 010. The ECO scripts and
the fix's patch are described in `eco/README.rst`.

### Release 1.0

Release 1.0 is commit 1d6dfd9 (run record 007): the 110 MHz revision signed off, the
115 MHz revision open on the same `frozen` item, with the figures of the table above for
those two revisions.

## Building

The tools needed are the sign-off command `signoff`, the synthesis, layout, simulation and
equivalence tools that `tools/README.rst` lists with their versions, OpenROAD (pictures),
KLayout (GDS), Verilator, and Rumur for `make model`. The kit is found through `PDK_ROOT`
and the layout platform through `FLOW_HOME`.

| command | what it does |
|---|---|
| `make test` | the CI test: lock, design, testbench, coverage and mutants of the frozen RTL and of the fix revision's patched copy; the fix's test on the frozen RTL; synthesis through global placement; equivalence of the placed netlist with the RTL; the early sign-off run; the floorplan check; the four-state reset check |
| `make` | the whole layout, the 115 MHz ECO, the fix revision and the hand-off views of the three revisions: GDS, LEF, Liberty at both corners, netlist, SPEF and SDC under `build/icache/`, `build/icache/eco/` and `build/icache/fix/`, and both README pictures |
| `make signoff` | the layout, the views, the reports, the own checks (floorplan, clock skew, top metal, scan shift, four-state, views, the fix's equivalence and patch search) and the sign-off command for the three revisions side by side (`SIGNOFF_FLAGS=--record` records the figures) |
| `make reports` | timing by mode, corner, path group and port group, clock insertion delay, and the workload's power and static IR drop, for every revision |
| `make check-views` | the LEF against the final DEF and the Liberty views against flat timing, for every revision at both corners (`make check-views-bad` shows it failing on two bad views) |
| `make margin-study` | each layout stage's endpoint slack against the sign-off run's, for the repair margins |
| `make eco` | the 115 MHz timing ECO rounds on the routed 110 MHz database (`eco/README.rst`) |
| `make fix` | the fix revision: the patched copy, its synthesis, the patch search and the ECO on the routed 110 MHz database (`eco/README.rst`); `make equiv-fix` proves it, `make fix-test-frozen` runs its test on the frozen RTL |
| `make drc-extra` | the kit's extra DRC rule sets on the 110 MHz GDS, in a drc-only run of their own (about five hours, run record 009) |
| `make model` | the two Murphi models of the refill protocol and the fetch pipeline (outside CI) |

`tb/run.sh` runs the testbench in Verilator or in the four-state simulator.

## Own checks

The sign-off command judges the testbench, equivalence, crossings, timing, layout and the
decks. The project's own scripts cover the rest: the scan shift simulation through all
nine chains (`make scan-sim`), the four-state simulation in which no control output is
unknown after reset (`make four-state`), clock skew along the strip and port-register
spread (`scripts/check_clock_skew.tcl`), nothing on TopMetal2
(`scripts/check_topmetal2.py`), and the floorplan and scan targets
(`scripts/check_floorplan.py`), and the hand-off views against the routed block
(`make check-views`, tolerance in *Integration notes*, section Hand-off views). For the
fix revision, `make fix-test-frozen` passes only when the new test fails on the frozen
RTL, and `make check-eco-patch-bad` only when the patch search refuses a netlist with a
second, unrelated change. Each was seen to fail on a bad input. The SDC sets no
clock-path slew limit, so no clock slew script is needed. Flat timing across a hierarchy
does not apply, since the block is flat.

## Layout

`runs/` holds the table of layout runs and a record of each run that decided something.
