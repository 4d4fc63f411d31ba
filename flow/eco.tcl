# Timing ECO round on the routed database
# ECO_FROM is the routed database of the last round (the frozen 6_final.odb for the
# first), ECO_ROUND the name of this one, and ECO_PERIOD the clk period it closes at.

set results $::env(RESULTS)
set reports $::env(REPORTS)
set eco_dir $results/eco
file mkdir $reports $eco_dir
set round $::env(ECO_ROUND)
set_thread_count $::env(THREADS)

# Libraries at both corners
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}

read_db $::env(ECO_FROM)
source [file join [file dirname [info script]] wires.tcl]
wire_rules slow
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_* sg13g2_dfrbpq_*}

# Parasitics
# Sign-off's SPEF of each corner is read where given, so that the round repairs what
# sign-off sees. Otherwise the routed database is extracted here.
if {[info exists ::env(ECO_SPEF_SLOW)] && [info exists ::env(ECO_SPEF_FAST)]} {
  read_spef -corner slow $::env(ECO_SPEF_SLOW)
  read_spef -corner fast $::env(ECO_SPEF_FAST)
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $eco_dir/${round}_before.spef
  read_spef $eco_dir/${round}_before.spef
}

set ::clk_period $::env(ECO_PERIOD)
set ::test_inputs_free 1
set ::clock_tree_built 1
source $::env(SDC_FUNC)

# Slack before the round
set summary $reports/${round}.rpt
set handle [open $summary w]
puts $handle "round $round at clk period $::clk_period ns\n\nbefore the round"
close $handle
report_worst_slack -max -digits 3 >> $summary
report_tns -max -digits 3 >> $summary
report_worst_slack -min -digits 3 >> $summary
report_tns -min -digits 3 >> $summary
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -format slack_only >> $summary
  report_checks -path_delay min -scenes $corner -format slack_only >> $summary
}

# Cells before the round, with their masters and places
set block [ord::get_db_block]
set fill_masters {sg13g2_fill_1 sg13g2_fill_2}
set before [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $fill_masters} {
    continue
  }
  dict set before [$inst getName] [list $master {*}[$inst getLocation] [$inst getPlacementStatus]]
}

# Repair
# Sizing and buffering only. Pin swaps, rebuilt cones, copied registers and the clock
# tree moves of the last setup steps are all off, because the logic and the tree are
# frozen. The setup margin covers the gap between this session's extraction and
# sign-off's. Hold is repaired only where it misses, so that no round pads the ends
# that the frozen database already meets.
set_opt_config -keep_logic 1 -copy_registers off
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "size,buffer" \
  -skip_pin_swap -skip_gate_cloning -skip_last_gasp -skip_cell_moves -skip_placing_again
repair_timing -hold -hold_margin 0.0 -hold_missed_only

# Changed cells: new, resized or moved
set changed [dict create]
set after [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set after $name 1
  if {![dict exists $before $name] || [lrange [dict get $before $name] 0 2] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    dict set changed $name 1
  }
}
set removed [lmap name [dict keys $before] { if {[dict exists $after $name]} continue; set name }]

# Legalize the changed cells alone
# Every other cell is LOCKED while the placer runs, and gets its old status back after.
foreach inst [$block getInsts] {
  if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && ![dict exists $changed $name]} {
    $inst setPlacementStatus [lindex [dict get $before $name] 3]
  }
}

# Reroute the touched nets
set touched [dict create]
foreach name [dict keys $changed] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/${round}_congestion.rpt
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $reports/${round}_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5

# Antennas
# Diodes and jumpers go only where a rerouted net breaks the rule. A repair with a margin
# here would also rewire nets that the round never touched.
set antennas [check_antennas -report_file $reports/${round}_antenna.rpt]
for {set pass 1} {$antennas > 0 && $pass <= 3} {incr pass} {
  repair_antennas sg13g2_antennanp
  global_connect
  detailed_route -output_drc $reports/${round}_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5
  set antennas [check_antennas -report_file $reports/${round}_antenna.rpt]
}
set_thread_count $::env(THREADS)
filler_placement $fill_masters
global_connect
check_placement -verbose
write_db $eco_dir/$round.odb
write_def $eco_dir/$round.def

# Count of changed cells, this round and all rounds so far
# The specification's limit is 3 % of the cells, over every round together.
set handle [open $eco_dir/$round.changes w]
puts $handle [join [concat [dict keys $changed] $removed] "\n"]
close $handle
set every [dict create]
foreach file [glob $eco_dir/*.changes] {
  set handle [open $file]
  foreach name [split [string trim [read $handle]] "\n"] {
    if {$name ne ""} {
      dict set every $name 1
    }
  }
  close $handle
}
set share [expr {100.0 * [dict size $every] / [dict size $before]}]
set handle [open $summary a]
puts $handle "\nafter the round"
puts $handle "cells before the round: [dict size $before]"
puts $handle "changed or new cells: [dict size $changed]"
puts $handle "removed cells: [llength $removed]"
puts $handle "nets of the changed cells: [dict size $touched]"
puts $handle "antenna violations: $antennas"
if {![file exists $reports/${round}_drc.rpt]} {
  error "the router wrote no report of its violations"
}
set drc [open $reports/${round}_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $drc]]
close $drc
puts $handle "router DRC markers: $markers"
puts $handle "changed in every round so far: [dict size $every] ([format %.2f $share] %)"
close $handle

# Timing on extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_dir/$round.spef
read_spef $eco_dir/$round.spef
report_worst_slack -max -digits 3 >> $summary
report_tns -max -digits 3 >> $summary
report_worst_slack -min -digits 3 >> $summary
report_tns -min -digits 3 >> $summary
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -format slack_only >> $summary
  report_checks -path_delay min -scenes $corner -format slack_only >> $summary
  report_checks -path_delay max -scenes $corner -format end -group_path_count 5 >> $summary
  report_checks -path_delay min -scenes $corner -format end -group_path_count 5 >> $summary
}

# Verdict of the round, which the make rule reads to stop or go on
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set handle [open $eco_dir/$round.status w]
puts $handle "setup [format %.3f $setup]"
puts $handle "hold [format %.3f $hold]"
puts $handle "changed [dict size $changed]"
puts $handle "changed_total [dict size $every]"
puts $handle "share_pct [format %.2f $share]"
puts $handle "drc $markers"
puts $handle "antennas $antennas"
close $handle
if {$share > 3.0} {
  error "ECO rounds changed [format %.2f $share] % of the cells, over the 3 % allowed"
}
if {$markers > 0 || $antennas > 0} {
  error "round $round leaves $markers router markers and $antennas antenna violations"
}
