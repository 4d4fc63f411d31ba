# Functional ECO on the routed 110 MHz database
# ECO_FROM is the routed database, ECO_PATCH the edits that flow/eco_patch.py wrote, ECO_DIR
# the folder of this revision and ECO_NAME the stem of its reports.

set results $::env(ECO_DIR)
set reports $::env(REPORTS)
set name $::env(ECO_NAME)
file mkdir $reports $results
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
set_extraction_rules_file $::env(RCX_RULES)
set block [ord::get_db_block]
set db [ord::get_db]

# Cells before the change, with their masters, places and status
set fill_masters {sg13g2_fill_1 sg13g2_fill_2}
set before [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $fill_masters} {
    continue
  }
  dict set before [$inst getName] [list $master {*}[$inst getLocation] [$inst getPlacementStatus]]
}
set nets_before [llength [$block getNets]]

# Edits
# The patch names cells and nets of the routed database. Every net that gains or loses a
# pin is rerouted.
set touched [dict create]
set added {}

proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] $net
  }
}

proc patch_cell {name master} {
  set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "cannot add $name ($master)"
  }
  lappend ::added $name
}

proc patch_net {name} {
  odb::dbNet_create $::block $name
}

proc patch_connect {inst_name pin net_name} {
  set inst [$::block findInst $inst_name]
  set net [$::block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "patch names $inst_name or $net_name, which the database lacks"
  }
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

remove_fillers
global_route -start_incremental
source $::env(ECO_PATCH)

# Gates left dead
# A cell whose outputs drive nothing is removed, and so, in turn, are the cells that only
# it loaded. Cells without a logic output (taps, antenna diodes, fill) never count.
set removed {}
set swept 1
while {$swept} {
  set swept 0
  foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    foreach inst $drivers {
      set driven 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
          set driven 1
        }
      }
      if {$driven || [[$inst getMaster] isSequential]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
      set swept 1
    }
    if {[llength [$net getITerms]] == 0} {
      dict unset touched $net_name
      odb::dbNet_destroy $net
    }
  }
}

# New cells go to the middle of the pins they connect to, and the placer moves them to
# the nearest free sites while every other cell is locked.
foreach cell_name $added {
  set inst [$block findInst $cell_name]
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && [[$other getInst] isPlaced]} {
        set box [[$other getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
  }
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {[$inst getName] ni $added && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set cell_name [$inst getName]
  if {[dict exists $before $cell_name]} {
    $inst setPlacementStatus [lindex [dict get $before $cell_name] 3]
  }
}

# Reroute the touched nets
dict for {net_name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/${name}_congestion.rpt
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $reports/${name}_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5

# Antennas
set antennas [check_antennas -report_file $reports/${name}_antenna.rpt]
for {set pass 1} {$antennas > 0 && $pass <= 3} {incr pass} {
  repair_antennas sg13g2_antennanp
  global_connect
  detailed_route -output_drc $reports/${name}_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5
  set antennas [check_antennas -report_file $reports/${name}_antenna.rpt]
}
set_thread_count $::env(THREADS)
filler_placement $fill_masters
global_connect
check_placement -verbose
write_db $results/5_fill.odb
write_def $results/5_fill.def

# What changed
set moved {}
foreach inst [$block getInsts] {
  set cell_name [$inst getName]
  if {[dict exists $before $cell_name]} {
    set old [dict get $before $cell_name]
    if {[lrange $old 1 2] ne [$inst getLocation] || [lindex $old 0] ne [[$inst getMaster] getName]} {
      lappend moved $cell_name
    }
  }
}
if {![file exists $reports/${name}_drc.rpt]} {
  error "the router wrote no report of its violations"
}
set handle [open $reports/${name}_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $handle]]
close $handle

set summary $reports/$name.rpt
set handle [open $summary w]
puts $handle "functional ECO from $::env(ECO_FROM) with $::env(ECO_PATCH)"
puts $handle "cells before: [dict size $before]"
puts $handle "cells added: [llength $added] [join $added { }]"
puts $handle "cells removed: [llength $removed] [join $removed { }]"
puts $handle "cells moved or resized: [llength $moved] [join $moved { }]"
puts $handle "nets rerouted: [dict size $touched] [join [lsort [dict keys $touched]] { }]"
puts $handle "router DRC markers: $markers"
puts $handle "antenna violations: $antennas"
close $handle

# Timing on extracted wires at the block's clock, and every path through the new cells
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/5_fill.spef
read_spef $results/5_fill.spef
set ::test_inputs_free 1
set ::clock_tree_built 1
source $::env(SDC_FUNC)
set handle [open $summary a]
puts $handle "\nclk period $::clk_period ns"
close $handle
report_worst_slack -max -digits 3 >> $summary
report_worst_slack -min -digits 3 >> $summary
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 3 >> $summary
  report_checks -path_delay min -scenes $corner -format end -group_path_count 3 >> $summary
}
foreach cell_name $added {
  set output [get_pins -of_objects [get_cells $cell_name] -filter "direction == output"]
  report_checks -path_delay max -through $output -scenes slow >> $summary
  report_checks -path_delay min -through $output -scenes fast >> $summary
}

if {$markers > 0 || $antennas > 0} {
  error "the functional ECO leaves $markers router markers and $antennas antenna violations"
}
