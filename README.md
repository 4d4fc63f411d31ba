# icache: instruction cache and BTIC

`icache` is the instruction side of one core of an automotive MCU that runs RV32IMC. It
holds a 16 KB four-way set-associative cache of 64-byte lines whose words carry predecode
bits, and a branch target instruction cache (BTIC) of 48 entries, so that a taken branch
that hits costs no cycle. It reads one 64-bit group per cycle and hands the core up to two
instructions per cycle through a four-entry queue. Misses are filled over a 64-bit AXI4
read master, and the control registers sit on APB3 in their own clock. The block is
hardened flat on IHP SG13G2 with 12 of the kit's SRAMs, closed at 110 MHz, with a timing
ECO that raises it to 115 MHz.

![Routed layout, 3,680 x 920 um](runs/icache_layout.png)

The design is described in `doc/`: *Instruction cache specification* (the plan, with
floorplan, clocking and budgets), *Instruction cache interface* (what is seen at the ports
and registers), *Integration notes*, *Design review*, *Instruction cache
microarchitecture*, *Peripheral units of the instruction cache* and *Protocol models*.

## Status

RTL freeze is declared at the RTL of this revision (48 BTIC entries). From here on an RTL
change needs a reason from a report, a review or a failing test. The outline is fixed at
3,680 x 920 um (die area 3,385,600 um2), with a core of 3,659.52 x 895.86 um.

The block is **not signed off** yet. The table gives each target with the run that
measured it. Sign-off figures come from the runs of run record 004 (signoff 1.6d,
`--record`, figures in `runs/signoff.csv`).

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at the slow corner with 5% OCV | 110 MHz (9.09 ns) | +0.817 ns | sign-off, runs/004 |
| core clock after the timing ECO | 115 MHz (8.696 ns), at most 3% of instances changed | +0.423 ns with 0 cells changed in one round | sign-off, runs/003 and runs/004 |
| hold, fast corner | 0 ns | +0.040 ns | sign-off, runs/004 |
| hit latency, request to instruction port | 5 cycles at most | 4 cycles | sign-off `bench`, runs/004 |
| sustained hit throughput | at least 190 per 100 cycles | 195 | sign-off `bench`, runs/004 |
| utilization, scan-inserted cells and SRAMs over the core | 52% | 51.8% | own floorplan check, runs/002 and runs/004 |
| outline | 4:1 | 3,680 x 920 um | runs/002 |
| clock skew along the strip | 0.6 ns at most | 0.246 ns slow, 0.119 ns fast | own skew script, runs/004 |
| port registers from the mean arrival | 0.4 ns at most (own budget) | 0.199 ns slow, 0.079 ns fast | own skew script, runs/004 |
| static IR drop per rail | 3% | 0.21% (2.51 mV) at 110 MHz, 0.22% (2.63 mV) at 115 MHz | sign-off `ir`, runs/004 |
| power, workload at the typical corner | none | 55.97 mW at 110 MHz, 58.46 mW at 115 MHz | sign-off `power`, runs/004 |
| size | about 29,000 cells | 27,350 cells synthesized (sign-off `size`, runs/004), 35,712 after scan and clock tree (runs/002) | runs/002 and runs/004 |
| routing layers | signals on Metal1 to Metal5, nothing on TopMetal2 | met, 0 router markers | own top-metal check, runs/004 |
| LVS and DRC | clean, no waiver | LVS passed; DRC see below | sign-off `lvs`, `drc`, runs/004 |
| mutants caught | 85% of all, 70% in control | 29 of 30, 20 of 20 | sign-off `mutants`, runs/004 |
| coverage | 90% of lines and branches | 100% lines, 100% branches | sign-off `coverage`, runs/004 |

The whole sign-off runs of both revisions (runs/004) passed 28 checks each, every one
but `drc` and, in the 115 MHz revision, `frozen`. The passed checks include
equivalence, crossings, timing in both modes at both corners, power, IR drop, LVS, the
testbench on RTL and both netlists, coverage and mutants. The drc check stopped on its
time-out of 180 minutes while two of the kit's six extra rule sets (extra front-end
rules and the latch-up rules LU.c and LU.c1) were still running. The main deck and the
other four extra sets found no marker, and a drc run without the extra rules, as at a
release, passed for both revisions. Both drc items stand in `signoff/pending`.

The clock-raise revision is judged by `signoff run signoff/icache.toml -D revision=eco`.
Its `frozen` check cannot judge a round that changed no cell (it refuses a final layout
equal to its start, also in signoff 1.6d), so that item is a `tool:` row in
`signoff/pending`, and the equivalence proof of the round (`make equiv-eco`) with a
byte comparison of the two DEFs in `make signoff` stands in. Until a round changes a
cell, the revision can reach SIGNOFF OPEN at best, not PASS.

The mutant that holds bit 7 of the data byte parity errors at 0 survives, because no
port can make a parity error in bytes 1 to 7 and the testbench may not reach inside the
design (see `tb/README.rst`, Limits of the checks).

## Building

The tools needed are the sign-off command `signoff`, the synthesis, layout, simulation and
equivalence tools that `tools/README.rst` lists with their versions, OpenROAD (pictures),
KLayout (GDS), Verilator, and Rumur for `make model`. The kit is found through `PDK_ROOT`
and the layout platform through `FLOW_HOME`.

| command | what it does |
|---|---|
| `make test` | the CI test: lock, design, testbench, coverage and mutants; synthesis through global placement; equivalence of the placed netlist with the RTL; the early sign-off run; the floorplan check; the four-state reset check |
| `make` | the whole layout and the hand-off views: GDS, LEF, Liberty at both corners, netlist, SPEF and SDC under `build/icache/` |
| `make signoff` | the layout, the views, the own checks (floorplan, clock skew, top metal, scan shift, four-state) and the sign-off command for both revisions; over three hours each, most of it in the drc extra rules |
| `make eco` | the 115 MHz timing ECO rounds on the routed 110 MHz database (`eco/README.rst`) |
| `make model` | the two Murphi models of the refill protocol and the fetch pipeline (outside CI) |

`tb/run.sh` runs the testbench in Verilator or in the four-state simulator.

## Own checks

The sign-off command judges the testbench, equivalence, crossings, timing, layout and the
decks. The project's own scripts cover the rest: the scan shift simulation through all
nine chains (`make scan-sim`), the four-state simulation in which no control output is
unknown after reset (`make four-state`), clock skew along the strip and port-register
spread (`scripts/check_clock_skew.tcl`), nothing on TopMetal2
(`scripts/check_topmetal2.py`), and the floorplan and scan targets
(`scripts/check_floorplan.py`). Each was seen to fail on a bad input. The SDC sets no
clock-path slew limit, so no clock slew script is needed. Flat timing across a hierarchy
does not apply, since the block is flat.

## Layout

`runs/` holds the table of layout runs and a record of each run that decided something.
