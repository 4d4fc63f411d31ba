# icache: instruction cache and BTIC

`icache` is the instruction side of one core of an automotive MCU that runs RV32IMC. It
holds a 16 KB four-way set-associative cache of 64-byte lines whose words carry predecode
bits, and a branch target instruction cache (BTIC) of 48 entries, so that a taken branch
that hits costs no cycle. It reads one 64-bit group per cycle and hands the core up to two
instructions per cycle through a four-entry queue. Misses are filled over a 64-bit AXI4
read master, and the control registers sit on APB3 in their own clock. The block is
hardened flat on IHP SG13G2 with 12 of the kit's SRAMs, closed at 110 MHz, with a timing
ECO that raises it to 115 MHz, spare cells added to the routed database (the spare
revision), the next stepping's fix wired from those spares in metal only and signed
off at 115 MHz (the fix revision), and a low-power stepping of that grade whose cache
reads in the line of the last hit enable one way's SRAMs only (the low-power
revision). A derivative with 64 BTIC entries on an outline of its own, `icache-b64`, is a
hand-off block of its own since release 1.4.

![Floorplan of the final layout: the 12 SRAMs by role and the standard cells coloured by unit, without wiring (make runs/icache_floorplan.png)](runs/icache_floorplan.png)

The routed layout is in `runs/icache_layout.png`, the low-power stepping's in
`runs/icache_lp_layout.png` and the derivative's in `runs/icache_b64_layout.png`. The
pictures come from `make`.

The design is described in `doc/`: *Instruction cache specification* (the plan, with
floorplan, clocking and budgets), *Instruction cache interface* (what is seen at the ports
and registers), *Integration notes*, *Design review*, *Instruction cache
microarchitecture*, *Peripheral units of the instruction cache* and *Protocol models*.

## Release 1.5

Release 1.5 mends three port rules that the frozen RTL breaks in corner cases, in the two
revisions whose RTL may still change: a crossing 32-bit instruction that hits came in
cycle 6 while a fill's array writes were pending, a redirect into a BTIC key's slot where a
32-bit instruction starts took 7 cycles, and a jump whose last halfword is the slot of
another instruction's BTIC entry went to that entry's target. `eco/fetch-fixes.patch`
carries the fixes into the low-power stepping and the derivative, both laid out again
(*Instruction cache specification*, section Fetch fixes, and design review items S1 to S3
of release 1.5). The base, clock-raise, spare and fix revisions keep the frozen RTL and
list the three faults as errata FETCH-1 to FETCH-3 (*Integration notes*, section
Errata). The documents were brought in line with what the block does, and the order in
which a cancelled BTIC allocation moves the round-robin pointer is no longer an erratum.

The figures come from `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of commit
7da90cd (47 min from a build folder that a first attempt had filled up to the long
lockstep, lowest free memory 12.9 GB in batch 1 and 8.6 GB in batch 2, figures in
`runs/signoff.csv`, run record 018). Commit e5c0907 then added four testbench cases for
two surviving mutants, and the function checks of the low-power stepping and the
derivative ran again on it, and both passed the release bars (`--release`) on a clean
checkout of a3b13c7; the four older revisions ran sign-off again on the pending rows of
their latency goal (section Sign-off after the recorded run of run record 018).
Commit 1eea8fb added a check to run 4 that a planted fault in the BTIC fall-through had
shown missing: after the parity error of each entry sweep branch, the branch's next
instruction must come next (`make bench-bad`, run record 019). `make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of 5c66ebd, from an empty build folder, gave
the same figures, layouts and verdicts, and the low-power stepping and the derivative
passed the release bars again on that checkout brought up to 415e0c0 (SIGNOFF PASS, 31
passed, `record` 17 of 17).

| revision | what it is | `make signoff --record` (7da90cd) | later runs |
|---|---|---|---|
| icache-base | 110 MHz, from the RTL of release 1.0 | SIGNOFF FAIL on `goals` (no latency figure), open on FETCH-1 to FETCH-3 | SIGNOFF OPEN, 25 passed (61c9fbb): `bench`, `coverage`, `mutants`, `gatesim`, `goals` on the errata |
| icache-eco | 115 MHz clock raise on the 110 MHz database, no cell changed | SIGNOFF FAIL on `goals`, open on the errata and `frozen` (`tool:` row) | SIGNOFF OPEN, 25 passed (61c9fbb): as base, and `frozen` |
| icache-spare | 110 MHz database with 107 clusters of spare cells | SIGNOFF FAIL on `goals`, open on the errata | SIGNOFF OPEN, 26 passed (61c9fbb): as base |
| icache-fix | the stepping: the parity fix on a spare OR gate, metal only, 115 MHz | SIGNOFF FAIL on `goals`, open on the errata | SIGNOFF OPEN, 26 passed (61c9fbb): as base |
| icache-lp | the low-power stepping with the fetch fixes, 99 spare clusters, 115 MHz | SIGNOFF PASS (30 passed) | `--release` on a clean checkout of a3b13c7: SIGNOFF PASS, 31 passed, `record` 17 of 17 |
| icache-b64 | the 64-entry derivative with the fetch fixes, the held BTIC read and its own pointer order, its own outline, 83 spare clusters, 115 MHz | SIGNOFF PASS (30 passed) | `--release` on a clean checkout of a3b13c7: SIGNOFF PASS, 31 passed, `record` 17 of 17 |

* **Fetch fixes.** Refill writes no longer take the first read after `fetch_req` rises
  nor the second group of a stream that starts in slot 3. Each BTIC entry keeps its
  branch's length, an entry of a 32-bit branch does not hit where a stream enters its
  group at the entry's slot, and the walk confirms a hit only when an instruction of the
  entry's length ends there. Letting every jump win a tie with a BTIC hit, as first tried,
  dropped the workload from 195 to 186 instructions per 100 cycles, so the length check
  took its place, and the workload keeps 195 on both revisions.
* **New cases.** Run 1 sweeps redirects and `fetch_req` rises to a crossing instruction
  around a fill and during another line's slow burst, and redirects into BTIC key slots.
  Run 4 places jumps that tie with another instruction's entry in L0 and in L1, holds a
  prediction across a refill of its continuation line, and allocates over a training of
  the other length. They fail on the frozen RTL, apart from the slot-0 key case and the
  four refill and length cases, and pass on the low-power stepping and the derivative.
  The cancelled-allocation case accepts either pointer order.
* **Layout.** The new entry bit overflowed global routing by one track, first at the BTIC
  pair's inner corner and then in the entry array of the low-power layout. That layout
  now holds the BTIC word registers along their SRAMs, as the derivative does, and pads
  the BTIC entry cells by one site a side in global placement. Both layouts route with no
  congested gcell after repair and no router marker. The other four revisions' DEFs are
  unchanged.
* **Spares** follow each layout's slack: 99 clusters on the low-power stepping and 83 on
  the derivative, whose slack at 115 MHz rose.

![The 64-entry derivative's 83 spare clusters (red) over its logic (blue) and SRAMs (grey) (make runs/icache_b64_spares.png)](runs/icache_b64_spares.png)

| figure | icache-lp | icache-b64 |
|---|---|---|
| setup at 8.696 ns, slow / hold, fast | +0.319 ns / +0.081 ns | +0.506 ns / +0.064 ns |
| workload power at 115 MHz | 38.33 mW | 39.24 mW |
| static IR drop, share of 1.08 V | 0.25% (2.70 mV) | 0.19% (2.05 mV) |
| utilization with spares (sign-off) | 53.6% | 53.6% |
| synthesized cells | 28,203 | 31,319 |
| spares | 99 clusters, 1,683 cells | 83 clusters, 1,411 cells |
| clock skew, port skew (sign-off) | 0.122 ns, 0.055 ns | 0.109 ns, 0.049 ns |
| mutants in the recorded run | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 |
| mutants after commit e5c0907 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 |
| hit latency, workload throughput | 4 cycles, 195 per 100 cycles | 4 cycles, 195 per 100 cycles |
| DRC main deck, LVS, antenna | clean, passed, passed | clean, passed, passed |

Open items and known limits:

* Errata FETCH-1 to FETCH-3 in the base, clock-raise, spare and fix revisions, whose RTL is
  kept: their runs 1 and 4 fail, so `bench`, `gatesim`, `coverage`, `mutants` and the hit
  latency goal stand as pending rows there, and their coverage and mutants are not
  measured. The fix revision is a metal-only stepping on the spare revision's base
  layers, and the fixes need about 50 new registers, so it keeps its RTL and the
  low-power stepping carries them. The 4 cycles of hit latency that release 1.3's target
  table gives for every revision came from the bench of that release; these revisions
  take 6 and 7 cycles in the cases of FETCH-1 and FETCH-2.
* A core that redirects in every second cycle can hold a fill's array writes back (design
  review item S1 of release 1.5); nothing hangs, and redirects in every cycle could on
  the frozen RTL too.
* The design review's harness found FETCH-3 also on a plain 32-bit instruction in slot 3
  whose second halfword is a trained 16-bit branch; the testbench has no case for it.
* `icache-eco:frozen` (`tool:` row), tried again with signoff 1.6d: "frozen.start is the
  final layout itself".
* The extra DRC sets have not run on the new low-power and derivative GDS. The metal-only
  stage has not run on either.
* The open items of release 1.4 that this release did not close stand: the BTIC replay of
  every revision but the derivative, LU.c never finished on any layout, spares above 3% of
  instances, the frozen flow's stages reading setup up to 0.58 ns optimistic, the views of
  releases 1.0 to 1.2 on their flows' SPEF, and the bench placing no redirect right after
  a training redirect nor a cancellation by INVALIDATE or CTRL.BTIC_EN.
* The known limitations of the design are in *Instruction cache specification*, section
  Known limitations.

## Earlier releases

### Release 1.4

Release 1.4 is commit 484d771. It makes the 64-entry derivative, `icache-b64`, a
hand-off block of its own: the BTIC bubble that its first pass saw is traced and removed,
its round-robin pointer moves when the victim is chosen, and it carries spare cells and
views built from sign-off's own extraction (design review items R1 to R5 of release 1.4).
The figures come from `make signoff` on a clean checkout of commit 9ebbf95 with
`SIGNOFF_FLAGS=--record` (144 min, both batches at least 8.3 GB of memory and 45 GB of
disk free), followed by a run of each revision with `--release` in the same two batches.
The derivative failed `antenna` there on one SRAM address net, which commit 484d771 repairs
in the derivative's layout alone, so the derivative's figures come from a clean checkout
of that commit (`make lp b64` and its own checks, then its sign-off with `--record` and
with `--release`). Every other DEF is the same in both commits (run record 017, figures in
`runs/signoff.csv`). Later commits change documents, records and pictures, and define
`make check-b64-views` after the views it checks.

| revision | what it is | `make signoff --record` | `--release` |
|---|---|---|---|
| icache-base | 110 MHz, from the RTL of release 1.0 | SIGNOFF OPEN on the cancelled-allocation case (`bench`, `coverage`, `mutants`, `gatesim`) | SIGNOFF FAIL on the same four |
| icache-eco | 115 MHz clock raise on the 110 MHz database, no cell changed | SIGNOFF OPEN on that case and `frozen` (`tool:` row) | SIGNOFF FAIL on the same five |
| icache-spare | 110 MHz database with 107 clusters of spare cells | SIGNOFF OPEN on that case | SIGNOFF FAIL on that case |
| icache-fix | the stepping: the parity fix on a spare OR gate, metal only, 115 MHz | SIGNOFF OPEN on that case | SIGNOFF FAIL on that case |
| icache-lp | the low-power stepping, 96 spare clusters, 115 MHz | SIGNOFF OPEN on that case | SIGNOFF FAIL on that case |
| icache-b64 | the 64-entry derivative with the held BTIC read and the pointer moved with the victim choice, its own outline, 135 spare clusters, 115 MHz | SIGNOFF PASS (commit 484d771) | SIGNOFF PASS (32 passed, `record` 17 of 17) |

* **BTIC bubble.** A BTIC hit read the BTIC SRAMs even while the throttle held the cache
  read back, so its group could reach stage S with L0 and L1 busy and was replayed from
  its target through the cache. A replay costs one cycle of delivery per predicted
  branch, or two for a 32-bit target in slot 3, shown at the port as an empty cycle or
  as cycles with one slot. `make btic-bubble` counts the empty cycles on the workload and
  on eight seeds each of its directed 16-bit, 32-bit and mixed loops (`+test=bubble_16`,
  `bubble_32`, `bubble_mixed`). On those runs the low-power stepping lost 3.03 cycles per
  1,000 instructions on the 16-bit loops and 0.81 on the mixed loops, and none on the
  32-bit loops or the workload. Other loops lose more, for example 7.2 to 12.6 cycles per
  1,000 in 16-bit loops of 8 to 40 instructions when worked through (not a recorded
  run). The derivative holds the hit's row until there is room
  (`eco/btic-bubble.patch`) and has none. The released revisions keep their RTL and
  list the replay under Known limitations of the specification.
* **New BTIC cases.** Several taken entries in one group at every fetch offset, a
  cancelled allocation and the replacements after it, and the entry that a parity error
  frees, in run 4 at the design's entry count, on every revision. The cancelled-allocation
  order differs between revisions, and both orders meet the specification. The
  derivative moves the round-robin pointer when the victim is chosen
  (`eco/btic-pointer.patch`), and the older revisions when the allocation gets through
  its third training cycle. The recorded case expected the derivative's order, so the
  five older revisions were OPEN on it.
* **Planted faults.** The memo's kept-line compare and `byte_error[7]` held at 0, which
  the testbench cannot reach, are `[[fault]]` entries of `icache-lp` and `icache-b64`,
  caught by the lockstep (`faults` 2 of 2 on both). The derivative has a lockstep of its
  own against its patches with the memo held off (`make lockstep-b64`).
* **Spares on the derivative.** 135 clusters, 2,295 cells (5.8% of the instances, 4.4%
  without tie cells, 4.4% of cell area), by the spare revision's rule on its own slack at
  115 MHz, with no rule special to it; utilization 53.6%.
* **Views from sign-off's extraction.** The Liberty views and `make reports` of the
  low-power stepping and the derivative read sign-off's extraction of their final
  layouts, one SPEF a corner, made in the build outside `build/signoff/`, and `make
  check-views` holds each view to the SPEF it was built from. The views of releases 1.0
  to 1.2 stay on their flows' SPEF: per port, their slack differs from timing on
  sign-off's extraction by a median of +0.077 ns at slow setup (up to +0.278 ns on
  `apb_paddr[2]`), -0.058 ns at slow hold, -0.038 ns at fast setup and +0.030 ns at fast
  hold, while the worst port slacks move by at most 7 ps (run record 017).
* **GDS.** The stream writer writes no dates, and two builds of the derivative (the
  working build and the clean checkout) gave the same GDS bytes.
* **Earlier releases.** The clean checkout's DEFs of the 110 MHz, clock-raise, spare,
  fix and low-power revisions equal release 1.3's byte for byte, and clean checkouts of
  releases 1.0, 1.2 and 1.3 still build theirs byte for byte. Release 1.1's checkout
  built its 110 MHz DEF byte for byte, and its fix DEF had no stored copy to compare with
  (run record 017).
* **Antenna.** The recorded run of commit 9ebbf95 failed the derivative's `antenna` on
  one SRAM address net (ratio 213 against 200), because the kit's SRAM LEFs give the
  gate area on Metal3 only and the router counted from there. The derivative's layout
  now reads LEF copies that give it on Metal2 as well (commit 484d771), and passes.

The derivative's routed layout with its spares is in `runs/icache_b64_layout.png`.

The derivative's figures (recorded sign-off of 484d771 and the own checks of that
checkout, run record 017):

| item | value |
|---|---|
| die | 3,749.76 x 937.44 um, 3,515,175 um2 (locked goal at most 3,515,176 um2) |
| cells | 30,623 synthesized (28,909 logic cells), 42,006 placed with spares |
| utilization, scan-inserted cells and SRAMs over the core | 51.9% placed, 53.6% with the spares |
| setup at 8.696 ns, slow corner / hold, fast corner | +0.214 ns / +0.053 ns |
| workload power at 115 MHz | 38.75 mW (SRAMs 17.80, clock 5.49, registers 10.38, other logic 5.07, leakage 0.01); low-power stepping 38.00 mW |
| static IR drop, share of 1.08 V | 0.15% (1.67 mV) |
| DRC main deck, LVS, antenna | clean, passed, passed |
| extra DRC sets | main deck 0; on the GDS of 9ebbf95, LU.a, LU.d, LU.d1 and the metal set 0 markers, the front-end and LU.c sets unfinished at the 234 min time-out |
| mutants, coverage | 29 of 30 and 19 of 20; 100% lines and branches |
| planted faults | 2 of 2 caught by the lockstep |
| BTIC bubble, `make btic-bubble` loops | none (low-power stepping 3.03 cycles lost per 1,000 instructions on the 16-bit loops) |
| clock skew, port registers from the mean | 0.238 / 0.125 ns, 0.179 ns (own skew script) |
| spares | 135 clusters, 2,295 cells, 5.8% of the instances |

Open items and known limits:

* Coverage and mutants of `icache-base`, `icache-eco`, `icache-spare`, `icache-fix` and
  `icache-lp` were not measured at this release, because the recorded cancelled-allocation
  case failed on them. The figures of release 1.3 (100% lines and branches, 29 of 30 and
  20 of 20 mutants) were the last ones measured.
* `icache-eco:frozen` (`tool:` row), tried again with signoff 1.6d: "frozen.start is the
  final layout itself".
* The BTIC replay stays in every revision but the derivative and costs one cycle of
  delivery per replayed branch, or two for a 32-bit target in slot 3.
* The extra DRC sets ran only on the derivative's GDS of commit 9ebbf95, before the
  antenna repair changed the wiring of two nets: four sets found no marker, and the
  front-end and latch-up LU.c sets had not finished at the 234 min time-out. A run on the
  final GDS was stopped before any set ended. LU.c has never finished on any layout of
  this block.
* The derivative's layout reads SRAM LEF copies with the gate area on Metal2; the other
  revisions keep the kit's LEFs, on which the router's antenna check starts at Metal3.
  Their sign-off `antenna` passes.
* The metal-only fix stage has not run on the low-power stepping or the derivative, and
  handles one-net patches only.
* The bench does not place a redirect in the cycle right after a training redirect, nor
  a cancellation by INVALIDATE or CTRL.BTIC_EN (*tb/README.rst*, Limits of the checks).
* The parity-freed BTIC case has no mutation that only it catches.
* The open items of release 1.3 that this release did not close stand: the latch-up set
  LU.c never finished on any layout, spares above 3% of instances, the frozen flow's
  stages read setup up to 0.58 ns optimistic, and the views of releases 1.0 to 1.2 read
  the flow's SPEF.
* The known limitations of the design are in *Instruction cache specification*, section
  Known limitations.

### 64-entry derivative, first pass

`icache-b64` is the low-power stepping with `BTIC_ENTRIES` at 64, for loops with more
taken branches than 48 entries hold (*Instruction cache specification*, section
Derivative with 64 BTIC entries, and design review items D1 to D5). A third patch,
`eco/btic64.patch`, sets the entry count in a copy of the RTL and testbench, and `make
b64-layout` takes it through the whole flow on its own outline. Its RTL is frozen at the
low-power stepping's RTL with that patch, and its outline is fixed:

| item | value | run |
|---|---|---|
| die | 3,749.76 x 937.44 um, 3,515,175 um2 (4:1, 3.8% over the block's) | run record 016 |
| core | 3,729.60 x 914.76 um, 3,411,689 um2 (7,770 sites by 242 rows) | run record 016 |
| utilization, scan-inserted cells and SRAMs over the core | 51.9% placed, 52.6% routed | own floorplan check, run record 016 |
| cells | 30,257 synthesized (27,275 at 48 entries), 38,667 placed, 39,850 routed | run record 016 |
| timing gate after the tree (at least -0.43 ns) | +0.292 ns | `make b64-gate`, run record 016 |
| setup at 8.696 ns, hold | +0.421 ns, +0.071 ns | sign-off, run record 016 |
| workload power at 115 MHz | 38.89 mW (low-power stepping 38.00 mW) | sign-off `power`, run record 016 |
| static IR drop, share of 1.08 V | 0.23% (2.53 mV) | sign-off `ir`, run record 016 |
| BTIC loop of 56 and 64 taken branches, cycles per pass | 112 and 128 (all predicted); 336 and 384 at 48 entries (none predicted) | `make btic-loop`, run record 016 |

![The 64-entry derivative's units on its outline (make runs/icache_b64_floorplan.png)](runs/icache_b64_floorplan.png)

The routed layout is in `runs/icache_b64_layout.png`. Its sign-off run with `--record`
on commit 813b91f gave SIGNOFF PASS (25 min, figures in `runs/signoff.csv`). `make
signoff` on a clean clone of 7c7d25d then rebuilt everything and ran all six sign-offs in
two batches in 105 min: base, spare, fix, low-power and the derivative SIGNOFF PASS, the
clock raise OPEN on its `tool:` row, with at least 9.5 GB of memory and 55 GB of disk
free throughout (run record 016). This is a first pass without spare cells, and no
release has been cut from it. The spare cells and a release run come next. Open items of
the derivative:

* The first mutant run on the derivative's RTL left a survivor that no other revision
  showed, a constant inverted in one entry's slot-row compare, which the core's next-PC
  check turned into a misprediction. The BTIC run now checks lookups at every fetch
  offset in every entry and catches it (run record 016). The survivors of every
  low-power revision remain: `byte_error[7]` and the memo's kept-line compare.
* The extra DRC rule sets have not run on the derivative's GDS.
* The floorplan script gained the outline variables and the BTIC word regions, unset
  for every other revision. From a clean clone, the DEFs of releases 1.0 to 1.3 (base,
  spare, fix and low-power) came out byte for byte (run record 016).

### Release 1.3

Release 1.3 is commit 27be31f. It adds the low-power stepping, `icache-lp`: the fix
revision's RTL with a same-line way memo, built through the whole flow on the release
1.0 floorplan, given spare cells by the rule of the spare revision, and signed off at
115 MHz as a drop-in for the fix revision. The RTL of releases 1.0 to 1.2 is unchanged,
and the layout scripts, which the low-power stepping extends, still give their DEFs byte
for byte. Every figure below comes from `make signoff` on a clean checkout of that commit
with `SIGNOFF_FLAGS=--record` (70 min 56 s), followed by a run of each revision with
`--release` (run record 015, figures in `runs/signoff.csv`). Later commits change only
documents and records.

| revision | what it is | `make signoff --record` | `--release` |
|---|---|---|---|
| icache-base | 110 MHz, from the RTL of release 1.0 | SIGNOFF PASS | SIGNOFF PASS |
| icache-eco | 115 MHz clock raise on the 110 MHz database, no cell changed | SIGNOFF OPEN on `frozen` (`tool:` row) | SIGNOFF FAIL on `frozen` alone (no open item allowed) |
| icache-spare | 110 MHz database with 107 clusters of spare cells, same function | SIGNOFF PASS | SIGNOFF PASS |
| icache-fix | the stepping: the parity fix on a spare OR gate, metal only, 115 MHz | SIGNOFF PASS | SIGNOFF PASS |
| icache-lp | the low-power stepping: the stepping's RTL with the way memo, new layout with 96 spare clusters, 115 MHz | SIGNOFF PASS | SIGNOFF PASS |

* The **low-power stepping** reads only the memo's way on a sequential read in the line
  of the last stage-A hit, with neither tag SRAM (*Instruction cache specification*,
  section Low-power stepping, and design review items P1 to P3). Its workload power at
  115 MHz is 38.00 mW against the fix revision's 58.68 mW, 35.2% less,
  where the goal was at least 15% (at most 49.87 mW). The SRAMs fell from 37.64 to 17.80
  mW. Its worst setup slack at 8.696 ns is +0.402 ns, on the memo's own path from the
  tag SRAM. The `frozen` check holds the fix revision's pins, pin order and outline.
* A lockstep simulation runs the fix revision's RTL and the low-power RTL on the same
  random traffic and compares every output port every cycle (*Lockstep of the low-power
  stepping*). It found no difference in eight seeds of 2 million cycles. A scoreboard in
  it also predicts which reads must use one way and checks the SRAM enables. It fails on
  a memo that a refill write does not clear, a memo hit without the valid bit, the
  testbench's surviving mutant and a memo that ignores its kept line, which only the
  enables show (`make lockstep-bad`). The fetch pipeline model gained the memo and checks
  that every memo read hits as the tag compare would.
* The low-power stepping's layout stages read wire capacitance as sign-off does (1.12 at
  the slow corner, 0.88 at the fast one). Its final stage reads within 27 ps of sign-off
  on the 20 endpoints nearest the worst (`make lp-margin-study`). The frozen flow keeps
  its settings.
* The 115 MHz clock raise (icache-eco) is still not signed off. Its `tool:` row was
  tried again with the sign-off command's current version and gives the same refusal.

![The low-power stepping's routed layout with its 96 spare clusters (make runs/icache_lp_layout.png)](runs/icache_lp_layout.png)

Releases 1.0, 1.1 and 1.2 still rebuild their DEFs byte for byte from their commits (run
record 015).

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at the slow corner with 5% OCV | 110 MHz (9.09 ns) | +0.709 ns (base), +0.705 ns (spare) | sign-off, run record 015 |
| core clock of the steppings | 115 MHz (8.696 ns) | +0.310 ns (fix), +0.402 ns (low-power), +0.315 ns (clock raise, 0 cells changed) | sign-off, run record 015 |
| hold, fast corner | 0 ns | +0.026 ns (base, clock raise), +0.027 ns (spare, fix), +0.072 ns (low-power) | sign-off, run record 015 |
| hit latency, request to instruction port | 5 cycles at most | 4 cycles (every revision) | sign-off `bench`, run record 015 |
| hit throughput, the bench's workload loop | at least 190 per 100 cycles | 195 (every revision) | sign-off `bench`, run record 015 |
| workload power of the low-power stepping at 115 MHz | at most 49.87 mW (15% below the stepping's 58.68 mW) | 38.00 mW, 35.2% below | sign-off `power` and `goals`, run record 015 |
| utilization, scan-inserted cells and SRAMs over the core | 52% | 51.7% placed (base), 52.0% (low-power); 53.1% and 53.3% with the spares | own floorplan check, run records 013 and 014 |
| outline | 4:1, die area at most 3,385,600 um2 | 3,680 x 920 um, every revision | sign-off `goals`, run record 015 |
| clock skew along the strip | 0.6 ns at most | 0.260 ns slow, 0.137 ns fast (base); 0.245 and 0.125 ns (low-power) | own skew script, run records 013 and 014 |
| port registers from the mean arrival | 0.4 ns at most (own budget) | 0.199 ns slow, 0.089 ns fast (base); 0.192 and 0.083 ns (low-power) | own skew script, run records 013 and 014 |
| static IR drop per rail | 3% of 1.08 V (32.4 mV) | 0.30% (3.29 mV) at 110 MHz; 0.32% (3.44 mV) for the fix and 0.22% (2.35 mV) for the low-power stepping at 115 MHz | sign-off `ir`, run record 015 |
| power, workload at the typical corner | none | 56.15 mW (base), 56.18 mW (spare) at 110 MHz; 58.68 mW (fix) and 38.00 mW (low-power) at 115 MHz | sign-off `power`, run record 015 |
| size | about 29,000 cells | 27,350 cells synthesized (27,263 low-power), 35,278 after scan, clock tree and repair, 37,097 with the spares (37,597 low-power) | sign-off `size`, run records 005 and 015 |
| routing layers | signals on Metal1 to Metal5, nothing on TopMetal2 | met, 0 router markers; the fix's wiring on Metal1 to Metal3 | own top-metal check and sign-off `frozen`, run records 013 and 014 |
| LVS and DRC | clean, no waiver | LVS passed; DRC main deck 0 markers (every revision); on the release 1.0 GDS five extra sets 0 markers, the latch-up set unfinished | sign-off `lvs`, `drc`, run records 009 and 015 |
| mutants caught | 85% of all, 70% in control | 29 of 30, 20 of 20 (base, spare, fix); 29 of 30, 19 of 20 (low-power) | sign-off `mutants`, run record 015 |
| coverage | 90% of lines and branches | 100% lines, 100% branches | sign-off `coverage`, run record 015 |

Open items and known limits:

* `icache-eco:frozen` (`tool:` row in `signoff/pending`), as in every release. It was
  tried again with signoff 1.6d and still gives "frozen.start is the final layout
  itself".
* The extra DRC rule sets are not part of sign-off, and the latch-up set LU.c has not
  run to its end on any layout of this block (run records 006 and 009). On the low-power
  layout four sets found no marker and the front-end and LU.c sets did not finish (run
  record 014). They have not run on the spare or fix layouts.
* The spare cells pass 3% of the instances in the spare revision (5.2% with tie cells,
  3.9% without), for the reasons that the specification gives. The low-power stepping
  carries 1,632 (4.3% with tie cells, 3.3% without).
* The spare stage let the router move the wiring of 427 neighbouring nets, 24 clock nets
  among them, while it routed the tie nets of the spare revision (run record 011).
* The metal-only stage has been run on one patch of one gate, on the spare revision. It
  has not run on the low-power stepping. A patch of several gates, a gate that the
  spares lack (`nor2b`, `nand2b`) or a new register stops it, and a spare flop in use has
  not been tried.
* The mutant that holds bit 7 of the data byte parity errors at 0 survives the testbench
  in every revision, because no port can make a parity error in bytes 1 to 7 and the
  testbench may not reach inside the design (`tb/README.rst`, Limits of the checks). The
  lockstep, which may, fails on it in the low-power RTL. In the low-power stepping a
  second mutant survives the testbench, the memo's line compare held at 0 on a kept
  memo, which changes only SRAM enables; the lockstep's memo check fails on it
  (`make lockstep-bad`).
* The low-power stepping clears the memo on a refill write to the set of its last line
  even when the memo is no longer valid, which loses about one memo set in a hundred on
  the lockstep's random traffic and never changes a port. The lockstep cannot see its
  `scan_en` clear at the ports, and it pulses `scan_en` only with fetch, refill and the
  BTIC idle, because `scan_en` in mission mode reads stale SRAM outputs, which differ
  between the steppings (*Lockstep of the low-power stepping*).
* The fetch pipeline model has one set and two groups per line, and leaves out the BTIC
  hit, align restart and `scan_en` clears of the memo. It did not catch a memo where a
  set wins over a clear (*Protocol models*).
* The fix revision's search for its change (`flow/eco_patch.py`) handles a change that
  one net of the routed netlist can take. A change that needs a copied cone or a new
  register stops it with a message.
* The frozen flow's stages read setup up to 0.58 ns optimistic on some paths against
  sign-off, for the capacitance factor that the low-power flow now takes in
  (*Instruction cache specification*, section Setup repair margins). Its margins stay, so
  that release 1.0 still rebuilds. `make reports` and the Liberty views read each flow's
  nominal SPEF.
* At release 1.3, `make signoff` ran the five sign-offs side by side, and while their
  DRC runs overlapped about 1 GB of the build machine's 47 GB stayed free (run record
  015). It now runs six in two batches of three (see the derivative's section above).
* The known limitations of the design are listed in *Instruction cache specification*,
  section Known limitations.

The hand-off views are under `build/icache/` (110 MHz), `build/icache/eco/` (115 MHz
clock raise), `build/icache/fix/` (the stepping) and `build/icache/lp/spare/` (the
low-power stepping), as *Integration notes*, section Hand-off views, lists, and the spare
revision's layout under `build/icache/spare/`. The timing, clock latency and IR reports
are written by `make reports` to `build/icache/reports/signoff-REVISION/`, the fix and
low-power steppings also at 9.09 ns (`signoff-fix-909`, `signoff-lp-909`). The ECO
scripts and both patches are described in `eco/README.rst`.

### Release 1.2

Release 1.2 is commit 120d192. It adds the spare revision and replaces release 1.1's fix
revision with the next stepping, wired from spares in metal only and signed off at 115
MHz. The RTL, scripts and 110 MHz layout of release 1.0 were unchanged. Its figures came
from `make signoff` on a clean checkout of that commit with `SIGNOFF_FLAGS=--record` (49
min 35 s), followed by a run of each revision with `--release` (run record 013).

| revision | what it is | `make signoff --record` | `--release` |
|---|---|---|---|
| icache-base | 110 MHz, from the RTL of release 1.0 | SIGNOFF PASS | SIGNOFF PASS |
| icache-eco | 115 MHz clock raise on the 110 MHz database, no cell changed | SIGNOFF OPEN on `frozen` (`tool:` row) | SIGNOFF FAIL on `frozen` alone (no open item allowed) |
| icache-spare | 110 MHz database with 107 clusters of spare cells, same function | SIGNOFF PASS | SIGNOFF PASS |
| icache-fix | the next stepping: the parity fix on a spare OR gate, metal only, 115 MHz | SIGNOFF PASS | SIGNOFF PASS |

* The **spare revision** adds 1,391 spare cells (13 kinds, a scan flop with reset among
  them) and 428 tie cells in 107 clusters, placed where slack at 115 MHz is shortest most
  densely (*Instruction cache specification*, section Spare cells). Every cell of release
  1.0 stays in its place, and the spare flops are tied off outside the clock tree and the
  chains, which the `frozen` check and the own scan and floorplan checks hold.
* The **fix revision** corrects the parity refetch fault that release 1.0 lists under
  Known limitations: a parity error that met a waiting refetch invalidated its line with
  no refetch, so a line of a locked way left that way. The RTL change is one gate
  (`eco/parity-refetch.patch`). On the layout it is `spare_c057_or2_1`, 54 um from its
  loads. Only connections changed: no cell was added, removed, resized or moved, and five
  nets were routed on Metal1 to Metal3 with every other net held. The `frozen` check holds
  the spare revision's base layers and the masks from Via3 up. Run 6 of the testbench has
  the new case, which fails on the frozen RTL (`make fix-test-frozen`).

Its figures and open items are in run record 013.

![Spare cells of the fix revision: SRAMs grey, logic blue, the 107 clusters red, the spare that the fix uses in the green square (make runs/icache_spares.png)](runs/icache_spares.png)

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
| `make test` | the CI test: lock, design, testbench, coverage and mutants of the frozen RTL and of the patched copies of the fix revision, the low-power stepping and the 64-entry derivative; the fix's test on the frozen RTL; the short lockstep of both steppings and its broken memos; the BTIC bubble check and its run on the low-power stepping; the testbench on planted faults (`make bench-bad`); synthesis through global placement; equivalence of the placed netlist with the RTL; the early sign-off run; the floorplan check; the four-state reset check |
| `make` | the whole layout, the 115 MHz ECO, the spare, fix and low-power revisions and the hand-off views: GDS, LEF, Liberty at both corners, netlist, SPEF and SDC under `build/icache/`, `build/icache/eco/`, `build/icache/fix/` and `build/icache/lp/spare/`, and the README pictures |
| `make signoff` | the layout, the views, the reports, the own checks (floorplan, clock skew, top metal, scan shift, four-state, views, spare flops, the fix's equivalence and patch search, the ECO timing, the low-power stepping's layout checks and equivalence, the lockstep, the derivative's gate, layout checks, equivalence and BTIC loop) and the sign-off command for six revisions in two batches of three, each failing if free memory or disk falls under 5 GB (`SIGNOFF_FLAGS=--record` records the figures) |
| `make reports` | timing by mode, corner, path group and port group, clock insertion delay, and the workload's power and static IR drop, for the base, clock-raise, fix, low-power and 64-entry revisions; the last two on sign-off's own extraction of their final layouts |
| `make check-views` | the LEF against the final DEF and the Liberty views against flat timing on the SPEF each was built from, for every revision with views at both corners (`make check-views-bad` shows it failing on two bad views, `make check-views-lp-bad` on a view built from another SPEF); `make views-signoff-offset` times the views of releases 1.0 to 1.2 against sign-off's extraction |
| `make margin-study` | each layout stage's endpoint slack against the sign-off run's, for the repair margins, with the 20 endpoints nearest sign-off's worst |
| `make eco` | the 115 MHz timing ECO rounds on the routed 110 MHz database (`eco/README.rst`) |
| `make spare` | the spare revision: spare cell clusters added to the routed 110 MHz database (`eco/README.rst`); `make spare-handoff` writes *Spare flop connection* |
| `make fix` | the fix revision, the 115 MHz stepping: the patched copy, its synthesis, the patch search and the metal-only ECO on spare cells of the spare revision (`eco/README.rst`); `make equiv-fix` proves it, `make fix-test-frozen` runs its test on the frozen RTL |
| `make eco-timing` | the spare and fix revisions timed on sign-off's parasitics of their start database, at 9.09 and 8.696 ns |
| `make check-spare-layouts` | the floorplan check and the scan shift on the spare and fix layouts, with the spare flops held to their ties (`make check-spare-bad` shows both failing on a spare flop on a clock leaf) |
| `make drc-extra` | the kit's extra DRC rule sets on the 110 MHz GDS, in a drc-only run of their own (about five hours, run record 009) |
| `make lp` | the low-power stepping: the patched copy (`make lp-source`), its synthesis, the whole flow on the release 1.0 floorplan and the spare stage (`flow/lp.mk`); `make equiv-lp` proves it, `make check-lp-layout` runs the own layout checks on it, `make lp-margin-study` pairs its stages' slack with sign-off's, `make lp-spare-handoff` writes *Spare flop connection of the low-power stepping* |
| `make lockstep` | the lockstep of the low-power RTL against its own patches with the memo held off, eight seeds (`make lockstep-short` for CI, `make lockstep-bad` on four broken copies, `make lockstep-workload` for the SRAM enables on the testbench's workload); `make lockstep-b64` runs the derivative against its own patches with the memo held off |
| `make power-breakdown` | sign-off's workload power of the base, fix, low-power and 64-entry revisions by group (`make check-power-breakdown-bad` shows it failing on a listing without a tag SRAM) |
| `make b64` | the 64-entry derivative: the patched copy (`make b64-source`), its synthesis, the whole flow on its own outline (`make b64-layout`) and the spare stage (`flow/b64.mk`); `make b64-gate` is the timing gate after the tree (`make b64-gate-bad` shows it failing), `make equiv-b64-synth` and `make equiv-b64` prove it, `make check-b64-layout` runs the own layout checks on it (`make check-b64-floorplan-bad` and `make check-b64-spare-count-bad` show them failing on a moved pin and on one spare cluster more), `make check-b64-views` checks its views, `make b64-spare-handoff` writes *Spare flop connection of the 64-entry derivative*, and `signoff/icache-b64-drc-extra.toml` runs the extra DRC sets on it |
| `make btic-loop` | a directed loop of 56 and 64 taken branches on the low-power and the derivative's RTL, with cycles and predicted branches per pass |
| `make btic-bubble` | cycles in which a predicted taken branch waits at the port for its target, on the workload and on directed loops of 16-bit, 32-bit and mixed code, low-power and derivative RTL; the derivative must have none (`make btic-bubble-bad` shows the check failing on the low-power stepping) |
| `make bench-bad` | each planted one-line fault of `tests/cases/bench/` on copies of the low-power and derivative RTL, whose testbench run must fail with the fault's message (the fault and its run in `scripts/bench_bad.mk`) |
| `make model` | the two Murphi models of the refill protocol and the fetch pipeline, with the way memo (outside CI); `make model-bad` runs three broken memos |

`tb/run.sh` runs the testbench in Verilator or in the four-state simulator.

## Own checks

The sign-off command judges the testbench, equivalence, crossings, timing, layout and the
decks. The project's own scripts cover the rest: the scan shift simulation through all
nine chains (`make scan-sim`), the four-state simulation in which no control output is
unknown after reset (`make four-state`), clock skew along the strip and port-register
spread (`scripts/check_clock_skew.tcl`), nothing on TopMetal2
(`scripts/check_topmetal2.py`), and the floorplan and scan targets
(`scripts/check_floorplan.py`), and the hand-off views against the routed block
(`make check-views`, tolerance in *Integration notes*, section Hand-off views). The
floorplan check and the scan shift also run on the spare and fix layouts
(`make check-spare-layouts`), where they hold every spare flop to its ties (clock and
scan enable on a tie-low cell, reset on a tie-high cell) and out of the chains, and
`make check-spare-bad` passes only when both fail on a spare flop whose clock is on a
clock leaf. For the fix revision, `make fix-test-frozen` passes only when the new test fails on the frozen
RTL, and `make check-eco-patch-bad` only when the patch search refuses a netlist with a
second, unrelated change. For the low-power stepping, the lockstep compares its ports every cycle with
its own patches built with the memo held off (`make lockstep`, seen to fail by `make
lockstep-bad`), the fetch pipeline model checks its memo (`make model-bad`), and `make
check-lp-layout` runs the floorplan, scan shift, clock skew and top-metal checks on its
layout (`make check-lp-floorplan-bad` shows the floorplan comparison failing on a moved
pin). For the 64-entry derivative, `make b64-gate` holds worst setup after the clock tree
within 5% of the period (`make b64-gate-bad`), and `make check-b64-layout` runs the
floorplan, scan shift, clock skew, top-metal and four-state checks on its layout and
netlist (`make check-b64-floorplan-bad` shows the floorplan check failing on a pin moved
to the wrong edge) and counts its spare flops against the plan's clusters (`make
check-b64-spare-count-bad`). `make btic-bubble` counts the cycles in which a predicted
branch waits at the port for its target and fails on the low-power stepping (`make
btic-bubble-bad`). `make bench-bad` passes only when the testbench fails on each planted
fault of `tests/cases/bench/` in both RTL copies. Each was seen to fail on a bad input. The SDC sets no
clock-path slew limit, so no clock slew script is needed. Flat timing across a hierarchy
does not apply, since the block is flat.

## Layout

`runs/` holds the table of layout runs and a record of each run that decided something.
