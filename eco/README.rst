=============================
Clock-raise and fix revisions
=============================

Both revisions are made on the routed 110 MHz database, ``6_final.odb``, which make
rebuilds unchanged from the frozen RTL and scripts. The clock raise changes only standard
cells to reach 115 MHz. The fix revision changes the function for the next stepping.

Clock-raise revision
====================

The clock-raise revision is the same block at 115 MHz (clk period 8.696 ns). It is not
built from the RTL. It starts from the routed 110 MHz database, ``6_final.odb``, whose
RTL, SRAMs, pins and clock tree are frozen, and changes standard cells only. Every port
budget keeps its value in ns, so only the core clock's period moves. The setup
uncertainty stays at the specification's 0.273 ns, because 3 % of 8.696 ns would be less.

Rounds
------

``make eco`` runs up to three ECO rounds (``flow/eco.tcl``), each on the database that the
last one wrote. A round does the following:

1. Reads the routed database with both corners, and the parasitics of each corner.
   The first round can read sign-off's SPEF files of the 110 MHz database, given as
   ``ECO_SPEF_SLOW`` and ``ECO_SPEF_FAST``. Later rounds extract their own.
2. Repairs setup at the slow corner by sizing and buffering, and hold at the fast
   corner where it misses. Pin swaps, rebuilt logic, copied registers and clock tree
   changes are all turned off.
3. Legalizes the new and resized cells while every other cell is locked, removes the
   wires of their nets, and routes them again. Fill goes back in afterwards.
4. Writes the names of the cells that it added, resized, moved or removed to
   ``build/icache/eco/ecoN.changes``, and the timing after the round on extracted
   wires to ``build/icache/reports/ecoN.rpt``.

A round fails when the router leaves a marker, an antenna violation is left after three
repairs, or the rounds so far have changed more than 3 % of the cells. After each round
its netlist is proved equal to the RTL (``make equiv-eco``, the same job as for the
placed netlist). The rounds stop as soon as setup is met at 8.696 ns, and ``make eco``
fails if it is still missed after the third. The last round then gets the same final
stage and GDS as the 110 MHz database:

============================== ===========================================
file                           contents
============================== ===========================================
``build/icache/eco/6_final.*`` database, DEF, netlist, SPEF and GDS
``build/icache/eco/ecoN.*``    each round's database, DEF, SPEF and status
``build/icache/reports/ecoN*`` slack before and after, router and antennas
============================== ===========================================

For example, to start from sign-off's parasitics of the 110 MHz run in
``build/signoff/icache-base``::

    make eco ECO_SPEF_SLOW=build/signoff/icache-base/parasitics/slow_1p08V_125C.spef \
             ECO_SPEF_FAST=build/signoff/icache-base/parasitics/fast_1p32V_m40C.spef

``ECO_SETUP_MARGIN`` (0.05 ns) is the setup slack that a round aims for. It covers the
difference between the flow's extraction and sign-off's, which was 43 ps on the 110 MHz
database at 8.696 ns.

Sign-off
--------

The revision is judged by the block's own configuration with ``-D revision=eco``::

    signoff run signoff/icache.toml -D revision=eco

This takes the limits of the 110 MHz block unchanged, sets ``clk_period`` to 8.696 for
the functional mode, and adds a ``[frozen]`` table against the 110 MHz DEF. It keeps
the logic, the pins and their order, the outline and the clock tree, and it lets cells
move. The configuration also has a goal of a period of at most 8.696 ns, so a run that
reads the 110 MHz clock fails. Power and IR drop take their activity from the workload
run at the raised clock (``+period_ns=8.696``), because sign-off refuses a workload
that runs ``clk`` slower than the mode it signs off.

The clock raise needs no RTL or testbench patch.

Result
------

The 110 MHz database is closed with setup repair margins of 0.05 ns (*Instruction cache
specification*, section Setup repair margins), and it still meets 8.696 ns at sign-off
with no change (+0.315 ns, run record "Base closed at 110 MHz"). The first round
therefore changes no cell, and the clock-raise DEF equals the 110 MHz one. The rounds
stay as they are for a stepping whose base misses 8.696 ns. The ``frozen`` check refuses
a final layout that equals its start, so that item is a ``tool:`` row in the pending
list, and the round's equivalence proof with the DEF comparison in ``make signoff``
stands in.

Fix revision
============

The fix revision corrects the parity refetch fault that *Instruction cache specification*
lists under Known limitations for release 1.0. A parity error that met a waiting refetch
invalidated its line with no refetch of its own, so a line of a locked way was lost from
that way. In the fix revision the parity request of stage S is held off while the refetch
register is taken. The line stays valid, the group is read again once the refill is idle,
and the error is then taken as a first one. The change is one gate in
``icache_fetch_addr`` and a new port between it and ``icache_refill``.

============================== ================================================================
file                           contents
============================== ================================================================
``eco/parity-refetch.patch``   the RTL change and the testbench's new case, against the frozen
                               ``rtl/`` and ``tb/``
``eco/design-fix.json``        the design file of the patched copy in ``build/icache/fix/src``
``signoff/icache-fix.toml``    sign-off of the revision (with ``revision-fix.toml``)
``flow/eco_patch.py``          the search for the change on the routed netlist
``flow/eco_function.tcl``      the change on the routed database
============================== ================================================================

Build
-----

``make fix`` runs these steps, each redone only when its inputs change:

1. Copies ``rtl/`` and ``tb/`` to ``build/icache/fix/src`` and applies the patch.
2. Synthesizes the patched RTL with the block's synthesis script and settings.
3. Finds the change on the routed netlist (``flow/eco_patch.py``), and writes it as
   edits (``build/icache/fix/patch.tcl``) with a report (``patch.rpt``).
4. Makes the edits on the routed database (``flow/eco_function.tcl``). New cells go to
   the middle of the pins they connect to and are legalized while every other cell is
   locked. Gates left without a load are removed, in turn up their cones. The touched
   nets lose their wires and are routed again, antenna violations are repaired there,
   and fill goes back. The stage fails on any router marker or antenna violation. Its
   report (``build/icache/reports/fix_eco.rpt``) lists the cells added, removed and moved,
   the rerouted nets, and the timing on extracted wires with the paths through the new
   cells.
5. Writes the final database, netlist, SPEF and GDS to ``build/icache/fix/``.

``make equiv-fix`` proves the final netlist equal to the patched RTL, and
``make fix-test-frozen`` runs the patched testbench on the frozen RTL, where run 6 must
fail on the locked line of its new case.

Finding the change
------------------

Synthesis of the patched RTL restructures logic far from the change. Of the 22,339 logic
cells of the new netlist only 1,118 matched a cell of the release 1.0 netlist by type
and inputs, so a structural comparison would have copied most of the block. Only the
registers, SRAMs and ports keep their names. The script therefore compares the two
netlists by function. Every register output, SRAM output and input port gets the same
random word of 8,192 bits in both, with ``scan_en`` and ``test_mode`` held at 0, and every
net gets the word of its function. Parts of each word have ones in 1/8 or 1/64 of the
bits (or zeros), so that wide compares such as a tag hit are true in some of them. An
endpoint (a register or SRAM input, or an output port other than ``scan_out``) whose word
differs in the routed netlist needs the change.

The script then looks for one net of the routed netlist that feeds every changed
endpoint and whose replacement by a new function puts all of them right. It tries such
nets in order of the fewest other endpoints in their fan-out. For each one, simulating
the fan-out with the net held at 0 and at 1 gives, bit by bit, the value that the new
function must have (or leaves it free). The new function is taken from an existing net X,
alone, inverted, or in one two-input gate with the old net, register outputs first. The
patched netlist is simulated again and must match the new one on every endpoint. Random
words only point to a change, so the equivalence check proves it afterwards.

When no single net can take the change, or the new netlist has a register that the
database lacks, the script stops with a message. Such a change needs a copied cone, and
a new register also needs a scan flop in a chain and a clock from the tree, which this
script does not build.

Sign-off
--------

The revision has its own configuration, ``signoff/icache-fix.toml``, with the block's
limits and the common settings (``signoff/icache-common.toml``). Its design file names
the patched copy, so the testbench, coverage, mutants and the ``rtl`` check judge the
changed RTL, and ``equiv`` compares the final netlist with the new synthesis. It is
signed off at 110 MHz with a goal of a period of at most 9.09 ns. Its ``[frozen]`` table
holds pins, pin order, outline, placement and the clock tree to the 110 MHz DEF. The
patch adds one cell and removes or moves none, so no exception is listed. Make
``fix-source`` must have run first::

    make fix fix-source
    signoff run signoff/icache-fix.toml
