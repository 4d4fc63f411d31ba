First layout at 48 BTIC entries
===============================

The frozen RTL (48 BTIC entries, the AXI read beat registered, training encoded a cycle
later) was synthesized to 27,362 cells and taken through the whole flow with the
floorplan of run record "Global route overflow at the pair channels". Two changes came
in with it. Every switching port now has its own buffer, because sign-off had found 281
ports that met logic directly (``electrical``, item ``port_buffers``, on the 64-entry
layout). And the route stage no longer stops on a few gcells one track over the adjusted
capacity.

Global route
------------

With the 48-entry netlist, five gcells stayed one track over the adjusted capacity after
repair, at x 1,500 um in the middle of the strip and at the inner end of the BTIC pair
(x 2,830 um). Each still had free tracks, because the adjustments hold back 65% of
Metal2 and 50% of Metal3 for pin access. Two placement changes were tried against them
and judged at global route: padding of one site on every cell left one gcell over and
improved placement slack by 60 ps, and a Metal3 adjustment of 0.4 for placement and
routing left one gcell but lost 0.24 ns of slack. Neither cleared it, and wider padding
made it worse (14 gcells). We kept the committed placement and let detailed routing
judge: the route stage now stops only above ten such gcells, and the router's own marker
count, which must be zero, decides. Detailed routing finished with no marker and no
antenna violation.

Results
-------

=================================== =================== ===========================
figure                              flow                sign-off
=================================== =================== ===========================
utilization (cells and SRAMs/core)  51.8 %              \-
cells after the clock tree          35,712              \-
setup, slow corner, 110 MHz         +0.85 ns            +0.818 ns
setup, slow corner, 115 MHz         +0.47 ns            +0.424 ns (run record 003)
hold, fast corner                   +0.08 ns            +0.040 ns
global route overflow after repair  5 gcells, 1 track   \-
router markers                      0                   routing passed
static IR drop, VDD and VSS         \-                  0.21 % (2.5 mV)
clk spread, slow / fast corner      0.246 / 0.119 ns    clocks passed
=================================== =================== ===========================

Lines from the route report::

    congested gcells after global route: 5
    congested gcells after repair: 5
    router DRC markers: 0
    antenna violations after detailed route: 0

Lines from the sign-off run (``signoff run signoff/icache.toml``)::

    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          12 of 12 items passed
    PASS  rtl          7 of 7 items passed

The check ``exceptions`` failed in this run with "10 of 29 exceptions match no path",
naming line numbers of an earlier version of the functional SDC. The SDC was edited (a
comment line added) while the run was going, and the timing audit of the same run
shows each of the ten exceptions covering paths (9 to 79 each) at the file's new line
numbers. The check is run again on the committed SDC in the next whole sign-off run.
