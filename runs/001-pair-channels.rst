Global route overflow at the pair channels
==========================================

The block was placed from the 64-entry netlist (41,400 cells after placement) with the
tag and BTIC pairs 420 um either side of the centre line, so that each pair reached about
200 um into the windows. Placement met 110 MHz, but global routing after the clock tree
left 215 tracks over the adjusted capacity (Metal2 0.65, Metal3 0.5, Metal4 and Metal5
0.15) after repair, and the route stage stopped there. Nearly all of it sat in the
channel above the tag pair at the corner of the west window (x 1,120 to 1,280 um, y 520
to 720 um) and at the inner ends of both pairs.

Cause
-----

The windows and the strip between the pairs hold about 0.53 mm2 of cells at the target
density of 0.6, and the netlist has 0.62 mm2. The placer put the rest above and below
the tag pair, and what it put there was 670 of the 2,240 BTIC entry registers, while the
tag logic went east of the centre. Only Metal3 and Metal5 run horizontally, and no
route crosses an SRAM row from north to south, so everything between the west part of
the strip and the centre passes the 170 um channel between the tag pair and the north
row. At x = 1,220 um, 543 nets crossed that channel, against about 460 horizontal tracks
at the adjusted capacity:

==== =====================================================================
nets what
==== =====================================================================
 96  way 0 and way 1 words, combined, to the select stage
 72  write data from the fill buffer to the way 0 and way 1 SRAMs
 23  tag write data
~220 BTIC entries: fetch address, training address, match lines
==== =====================================================================

Two ideas made it worse. A target density of 0.5 spread more logic beside the pairs and
nearly doubled the overflow. Bands beside the pairs limited to 20 % of cells (partial
placement blockages, with the pairs at the window edges) were left empty by the placer,
which packed cells at up to 80 % along their edges instead.

Fix
---

* The pairs moved to the ends of the strip, 40 um from the core edge, so that the strip
  is open from one pair to the other and no bus has to pass a channel. The west pins,
  which the tag pair now faces, go half above and half below it. The 40 um at the core
  edge carries the few nets that join the two sides of a pair there.
* The supply stacks from the Metal1 rails up to TopMetal1 have two cuts per layer
  instead of ten. The ten-cut stacks closed eight Metal2 and eight Metal4 tracks under
  every strap over the whole height of the block (a vertical capacity of 5 where 17 is
  usual), and that is where the last overflow sat. Two cuts carry the rail current well
  within the budget: the worst static drop at placement rose from 1.1 to 2.0 mV on VDD.
* Global placement judges routability with the layer adjustments of the routing stage.
  At full capacity it saw no congestion in the spots where the router later overflowed.

Results
-------

Each row adds one change to the row above it. Slack is the worst of both corners at
110 MHz on the global routes after repair. Overflow is in tracks over the adjusted
capacity after repair.

============================== ======== ======== ======= ======= ======== =============
floorplan and placement        overflow WNS (ns) TNS     hold    DRC      cell area
============================== ======== ======== ======= ======= ======== =============
pairs 420 um from the centre   215      +0.223   0       +0.100  not run  0.662 mm2
same, target density 0.5       400      +0.027   0       +0.100  not run  0.666 mm2
pairs at the strip ends        64       +0.203   0       +0.100  not run  0.664 mm2
west pins split, 40 um channel 24       +0.167   0       +0.100  not run  0.662 mm2
two-cut supply stacks          2        +0.275   0       +0.101  not run  0.666 mm2
placer sees the adjustments    0        +0.346   0       +0.100  0        0.662 mm2
============================== ======== ======== ======= ======= ======== =============

The last row was routed through fill and the final database. On extracted wires at 110
MHz:

============ ======== =========
corner       setup    hold
============ ======== =========
slow         +0.31 ns +0.17 ns
fast         +2.74 ns +0.05 ns
============ ======== =========

Lines from the route report::

    congested gcells after global route: 3
    congested gcells after repair: 0
    router DRC markers: 0
    antenna violations after detailed route: 0

The clock skew and top-metal checks pass on the final layout (clk spread 0.33 ns at the
slow corner, port registers within 0.21 ns of the mean). Utilization is 54.4 % of the core.

Open points
-----------

The margin is small: three gcells were still over before repair. At 115 MHz the routed
block misses by 0.068 ns at the slow corner (TNS -0.43 ns), which is left to the
clock-raise rounds. Sign-off was not run on this layout, and the netlist with 48 BTIC
entries has not been placed yet.
