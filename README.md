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
measured it; what is still open is listed in `signoff/pending` and below.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at the slow corner with 5% OCV | 110 MHz (9.09 ns) | +0.818 ns | sign-off, runs/002 |
| core clock after the timing ECO | 115 MHz (8.696 ns), at most 3% of instances changed | +0.424 ns with 0 cells changed in one round | runs/003 |
| hold, fast corner | 0 ns | +0.040 ns | sign-off, runs/002 |
| hit latency, request to instruction port | 5 cycles at most | 4 cycles | bench `test=latency` |
| sustained hit throughput | at least 190 per 100 cycles | 195 | bench `test=workload` |
| utilization, scan-inserted cells and SRAMs over the core | 52% | 51.8% | runs/002 |
| outline | 4:1 | 3,680 x 920 um | runs/002 |
| clock skew along the strip | 0.6 ns at most | 0.246 ns slow, 0.119 ns fast | own skew script, runs/002 |
| port registers from the mean arrival | 0.4 ns at most (own budget) | 0.199 ns slow, 0.079 ns fast | own skew script, runs/002 |
| static IR drop per rail | 3% | 0.21% (2.5 mV) on VDD and VSS | sign-off `ir`, runs/002 |
| size | about 29,000 cells | 27,362 cells synthesized, 35,712 after scan and clock tree | runs/000, runs/002 |
| routing layers | signals on Metal1 to Metal5, nothing on TopMetal2 | met, 0 router markers | own top-metal check, runs/002 |
| LVS and DRC | clean, no waiver | LVS passed; DRC see below | sign-off `lvs`, `drc` |
| mutants caught | 85% of all, 70% in control | 29 of 30, 19 of 20 | sign-off `mutants` |
| coverage | 90% of lines and branches | 100% lines, 99.7% branches | sign-off `coverage` |

In the whole sign-off run of the 110 MHz layout every check that finished passed but
`exceptions`, which failed on an artefact of the run (the SDC was edited while it ran, see
runs/002), and `record`, for which no `runs/signoff.csv` has been recorded yet. The DRC
deck had not finished its last two rule sets when this revision was written, and every
other set found nothing. What is open is listed in `signoff/pending`.

The clock-raise revision is judged by `signoff run signoff/icache.toml -D revision=eco`.
Its timing checks pass at 8.696 ns. Its `frozen` check cannot judge a round that changed
no cell (it refuses a final layout equal to its start), so that item is a `tool:` row in
`signoff/pending`, and the equivalence proof of the round (`make equiv-eco`) with a
byte comparison of the two DEFs in `make signoff` stands in.

## Building

The tools needed are the sign-off command `signoff`, the synthesis, layout, simulation and
equivalence tools that `tools/README.rst` lists with their versions, OpenROAD (pictures),
KLayout (GDS), Verilator, and Rumur for `make model`. The kit is found through `PDK_ROOT`
and the layout platform through `FLOW_HOME`.

| command | what it does |
|---|---|
| `make test` | the CI test: lock, design, testbench, coverage and mutants; synthesis through global placement; equivalence of the placed netlist with the RTL; the early sign-off run; the floorplan check; the four-state reset check |
| `make` | the whole layout and the hand-off views: GDS, LEF, Liberty at both corners, netlist, SPEF and SDC under `build/icache/` |
| `make signoff` | the layout, the views, the own checks (floorplan, clock skew, top metal, scan shift, four-state) and the sign-off command |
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
