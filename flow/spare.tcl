# Spare cells on the routed 110 MHz database
# SPARE_FROM is the routed database, SPARE_PLAN the cells and ties that
# flow/spare_plan.py wrote, SPARE_DIR the revision's folder.

set results $::env(SPARE_DIR)
set reports $::env(REPORTS)
file mkdir $reports $results
set_thread_count $::env(THREADS)

read_db $::env(SPARE_FROM)
set block [ord::get_db_block]
set db [ord::get_db]

# Cells before the change, with their masters, places and status
set fill_masters {sg13g2_fill_1 sg13g2_fill_2}
set before [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $fill_masters} {
    dict set before [$inst getName] [list $master {*}[$inst getLocation] [$inst getPlacementStatus]]
  }
}
dict for {name entry} $before {
  [$block findInst $name] setPlacementStatus LOCKED
}

remove_fillers
global_route -start_incremental

# Spares
# The plan places each cell on a free site whose Metal1 holds no routed wire, so that
# no wire crosses a new cell's pins.
set added {}
set tie_nets {}

proc spare_cell {name master x y orient} {
  set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "cannot add $name ($master)"
  }
  $cell setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
  $cell setLocation $x $y
  $cell setPlacementStatus FIRM
  lappend ::added $name
}

proc spare_net {name driver pin} {
  set net [odb::dbNet_create $::block $name]
  [[$::block findInst $driver] findITerm $pin] connect $net
  lappend ::tie_nets $name
}

proc spare_tie {name pin net} {
  [[$::block findInst $name] findITerm $pin] connect [$::block findNet $net]
}

source $::env(SPARE_PLAN)
global_connect
check_placement -verbose

global_route -end_incremental -congestion_report_file $reports/spare_congestion.rpt
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $reports/spare_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5
set_thread_count $::env(THREADS)
set antennas [check_antennas -report_file $reports/spare_antenna.rpt]

filler_placement $fill_masters
global_connect
check_placement -verbose
dict for {name entry} $before {
  [$block findInst $name] setPlacementStatus [lindex $entry 3]
}

# Spares stay out of later repair and buffering
foreach name $added {
  [$block findInst $name] setDoNotTouch 1
}
foreach name $tie_nets {
  [$block findNet $name] setDoNotTouch 1
}
write_db $results/5_fill.odb
write_def $results/5_fill.def

# What changed
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    set old [dict get $before $name]
    if {[lrange $old 1 2] ne [$inst getLocation] || [lindex $old 0] ne [[$inst getMaster] getName]} {
      lappend moved $name
    }
  }
}
set kinds [dict create]
foreach name $added {
  dict incr kinds [[[$block findInst $name] getMaster] getName]
}
if {![file exists $reports/spare_drc.rpt]} {
  error "the router wrote no report of its violations"
}
set handle [open $reports/spare_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $handle]]
close $handle

set handle [open $reports/spare.rpt w]
puts $handle "spare cells on $::env(SPARE_FROM) with $::env(SPARE_PLAN)"
puts $handle "cells before: [dict size $before]"
puts $handle "cells added: [llength $added]"
dict for {master count} $kinds {
  puts $handle "  $master $count"
}
puts $handle "tie nets: [llength $tie_nets]"
puts $handle "cells moved or resized: [llength $moved] [join $moved { }]"
puts $handle "router DRC markers: $markers"
puts $handle "antenna violations: $antennas"
close $handle

if {[llength $moved] > 0 || $markers > 0 || $antennas > 0} {
  error "the spare stage moved [llength $moved] cells and leaves $markers router markers and $antennas antenna violations"
}
