# icache: instruction cache and BTIC

`icache` is the instruction side of one core of an automotive MCU that runs RV32IMC. It
holds a 16 KB four-way set-associative cache of 64-byte lines whose words carry predecode
bits, and a branch target instruction cache (BTIC) of 48 entries, so that a taken branch
that hits costs no cycle. It reads one 64-bit group per cycle and hands the core up to two
instructions per cycle through a four-entry queue. Misses are filled over a 64-bit AXI4
read master, and the control registers sit on APB3 in their own clock. The block is
hardened flat on IHP SG13G2 with 12 of the kit's SRAMs, closed at 110 MHz, with a timing
ECO that raises it to 115 MHz, spare cells added to the routed database (the spare
revision), and the next stepping's fix wired from those spares in metal only and signed
off at 115 MHz (the fix revision).

![Floorplan of the final layout: the 12 SRAMs by role and the standard cells coloured by unit, without wiring (make runs/icache_floorplan.png)](runs/icache_floorplan.png)

The routed layout is in `runs/icache_layout.png`. Both pictures come from `make`.

The design is described in `doc/`: *Instruction cache specification* (the plan, with
floorplan, clocking and budgets), *Instruction cache interface* (what is seen at the ports
and registers), *Integration notes*, *Design review*, *Instruction cache
microarchitecture*, *Peripheral units of the instruction cache* and *Protocol models*.

## Release 1.2

@RELEASE_12@

### Release 1.1

Release 1.1 is commit 3c719f2 (run record 010). It added a fix revision made by adding
one OR gate to the base layers of the 110 MHz database, signed off at 110 MHz, and it
still builds that revision (its DEF byte for byte, run record "Release 1.2"). Release
1.2 replaces that revision with the stepping wired from spares.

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
| `make` | the whole layout, the 115 MHz ECO, the spare and fix revisions and the hand-off views: GDS, LEF, Liberty at both corners, netlist, SPEF and SDC under `build/icache/`, `build/icache/eco/` and `build/icache/fix/`, and both README pictures |
| `make signoff` | the layout, the views, the reports, the own checks (floorplan, clock skew, top metal, scan shift, four-state, views, spare flops, the fix's equivalence and patch search, the ECO timing) and the sign-off command for the four revisions side by side (`SIGNOFF_FLAGS=--record` records the figures) |
| `make reports` | timing by mode, corner, path group and port group, clock insertion delay, and the workload's power and static IR drop, for the base, clock-raise and fix revisions |
| `make check-views` | the LEF against the final DEF and the Liberty views against flat timing, for every revision with views at both corners (`make check-views-bad` shows it failing on two bad views) |
| `make margin-study` | each layout stage's endpoint slack against the sign-off run's, for the repair margins, with the 20 endpoints nearest sign-off's worst |
| `make eco` | the 115 MHz timing ECO rounds on the routed 110 MHz database (`eco/README.rst`) |
| `make spare` | the spare revision: spare cell clusters added to the routed 110 MHz database (`eco/README.rst`); `make spare-handoff` writes *Spare flop connection* |
| `make fix` | the fix revision, the 115 MHz stepping: the patched copy, its synthesis, the patch search and the metal-only ECO on spare cells of the spare revision (`eco/README.rst`); `make equiv-fix` proves it, `make fix-test-frozen` runs its test on the frozen RTL |
| `make eco-timing` | the spare and fix revisions timed on sign-off's parasitics of their start database, at 9.09 and 8.696 ns |
| `make check-spare-layouts` | the floorplan check and the scan shift on the spare and fix layouts, with the spare flops held to their ties (`make check-spare-bad` shows both failing on a spare flop on a clock leaf) |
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
