# Metal-only ECO on the spare revision's database
# ECO_STEP picks the session: "connect" moves the patch onto spare cells, "route" routes
# the changed nets in a scratch design, "finish" reads the spliced DEF back and checks it.
# ECO_FROM is the spare database, ECO_PATCH the edits of flow/eco_patch.py, ECO_DIR the
# revision's folder, ECO_WORK the folder of this stage and ECO_NAME the stem of its reports.

set results $::env(ECO_DIR)
set work $::env(ECO_WORK)
set reports $::env(REPORTS)
set name $::env(ECO_NAME)
file mkdir $reports $results $work
set_thread_count $::env(THREADS)
set step $::env(ECO_STEP)
set spare_pattern {^spare_c[0-9]+_}
source $::env(ECO_ROUTE_HOOK)
set tie_pattern {^spare_c[0-9]+_(lo_[0-9]+|hi)$}

proc write_lines {path lines} {
  set handle [open $path w]
  if {[llength $lines] > 0} {
    puts $handle [join $lines "\n"]
  }
  close $handle
}

proc read_lines {path} {
  set handle [open $path]
  set lines [split [string trimright [read $handle] "\n"] "\n"]
  close $handle
  return [lsearch -all -inline -not -exact $lines ""]
}

proc read_design {def} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
  }
  read_def $def
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Highest routing level of the wire that is cut off when a net loses the pins of inst.
# Shapes that no longer lie on a path between the pins left are taken off leaf by leaf,
# as the router does. A via counts by its top layer.
proc cut_level {net inst} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    set box [$shape getBox]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      set level [[$via getTopLayer] getRoutingLevel]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
      set level [[$shape getTechLayer] getRoutingLevel]
    }
    lappend shapes [list $layers $level [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    set box [$iterm getBBox]
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        lappend layers [[$geometry getTechLayer] getName]
      }
    }
    lappend pins [list [lsort -unique $layers] 0 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set count [llength $shapes]
  set neighbours [lrepeat $count {}]
  set fixed [lrepeat $count 0]
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      if {[touches [lindex $shapes $i] [lindex $shapes $j]]} {
        lset neighbours $i [concat [lindex $neighbours $i] $j]
        lset neighbours $j [concat [lindex $neighbours $j] $i]
      }
    }
    foreach pin $pins {
      if {[touches [lindex $shapes $i] $pin]} {
        lset fixed $i 1
      }
    }
  }
  set alive [lrepeat $count 1]
  set pruned 1
  while {$pruned} {
    set pruned 0
    for {set i 0} {$i < $count} {incr i} {
      if {![lindex $alive $i] || [lindex $fixed $i]} {
        continue
      }
      # A via lives on while it joins live wire on both of its layers
      set degree 0
      set sides {}
      foreach j [lindex $neighbours $i] {
        if {[lindex $alive $j]} {
          incr degree
          lappend sides {*}[lindex $shapes $j 0]
        }
      }
      set layers [lindex $shapes $i 0]
      if {[llength $layers] == 2} {
        set degree [expr {[lindex $layers 0] in $sides && [lindex $layers 1] in $sides ? 2 : 0}]
      }
      if {$degree <= 1} {
        lset alive $i 0
        set pruned 1
      }
    }
  }
  set level 0
  for {set i 0} {$i < $count} {incr i} {
    if {![lindex $alive $i]} {
      set level [expr {max($level, [lindex $shapes $i 1])}]
    }
  }
  return $level
}

proc touches {first second} {
  lassign $first layers_1 level_1 x1 y1 x2 y2
  lassign $second layers_2 level_2 u1 v1 u2 v2
  if {$x2 < $u1 || $u2 < $x1 || $y2 < $v1 || $v2 < $y1} {
    return 0
  }
  foreach layer $layers_1 {
    if {$layer in $layers_2} {
      return 1
    }
  }
  return 0
}

if {$step eq "connect"} {
  read_db $::env(ECO_FROM)
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set top_level [[[$block getTech] findLayer $::env(ECO_TOP_LAYER)] getRoutingLevel]
  set skipped {}

  # Every cell of the spare database, fill included
  set cells {}
  foreach inst [$block getInsts] {
    lappend cells [join [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]] "\t"]
  }
  write_lines $work/cells_before.tsv $cells

  # The patch as written
  set patch_cells [dict create]
  set patch_nets {}
  set connections {}
  proc patch_cell {cell master} {
    dict set ::patch_cells $cell $master
  }
  proc patch_net {net} {
    lappend ::patch_nets $net
  }
  proc patch_connect {inst pin net} {
    lappend ::connections [list $inst $pin $net]
  }
  source $::env(ECO_PATCH)

  # Spares in use
  # A patch cell goes to the unused spare of its master that lies nearest to the middle of
  # the pins it will drive or be driven by: the drivers of the nets that it reads and the
  # loads of the net that it drives.
  set spares [dict create]
  set taken {}
  dict for {cell master} $patch_cells {
    set points {}
    foreach connection $connections {
      lassign $connection inst pin net_name
      if {$inst ne $cell} {
        continue
      }
      if {$net_name in $patch_nets} {
        foreach other $connections {
          lassign $other load_inst load_pin load_net
          if {$load_net eq $net_name && $load_inst ne $cell} {
            set iterm [[$block findInst $load_inst] findITerm $load_pin]
            lappend points [centre [$iterm getBBox]]
          }
        }
        continue
      }
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        error "the patch names net $net_name, which the database lacks"
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend points [centre [$iterm getBBox]]
        }
      }
      foreach bterm [$net getBTerms] {
        lappend points [centre [$bterm getBBox]]
      }
    }
    if {[llength $points] == 0} {
      error "no pin to place $cell by"
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    set x [expr {$x / [llength $points]}]
    set y [expr {$y / [llength $points]}]

    # Candidates, nearest first. Cutting a tie net's branch to the spare must leave its
    # wire above the first routing layers as it is, or the masks above would change.
    set candidates {}
    foreach inst [$block getInsts] {
      set inst_name [$inst getName]
      if {[[$inst getMaster] getName] ne $master || ![regexp $spare_pattern $inst_name] || $inst_name in $taken} {
        continue
      }
      set unused 1
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
          set unused 0
        }
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![regexp $tie_pattern [$net getName]])} {
          set unused 0
        }
      }
      if {$unused} {
        lassign [centre [$inst getBBox]] spare_x spare_y
        lappend candidates [list [expr {abs($spare_x - $x) + abs($spare_y - $y)}] $inst]
      }
    }
    set best NULL
    foreach candidate [lsort -integer -index 0 $candidates] {
      lassign $candidate distance inst
      set ties {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend ties [$iterm getNet]
        }
      }
      set level 0
      foreach tie [lsort -unique $ties] {
        set level [expr {max($level, [cut_level $tie $inst])}]
      }
      if {$level > $top_level} {
        lappend skipped "[$inst getName] ([format %.1f [expr {$distance / $units}]] um): its tie wire would lose a shape on routing level $level"
        continue
      }
      set best $inst
      set best_distance $distance
      break
    }
    if {$best eq "NULL"} {
      error "no unused spare $master is left for $cell ([llength $candidates] unused, none whose tie wire can be cut\
        below $::env(ECO_TOP_LAYER))"
    }
    lappend taken [$best getName]
    dict set spares $cell [list [$best getName] $master [format %.1f [expr {$best_distance / $units}]]]
  }
  write_lines $work/skipped.txt $skipped

  # Connections
  # Spares and tie nets are dont_touch, which forbids the change, so it is cleared on what
  # is reconnected. The finish step sets it again on the spares left.
  set gained [dict create]
  set lost [dict create]
  foreach net_name $patch_nets {
    odb::dbNet_create $block $net_name
  }
  foreach connection $connections {
    lassign $connection inst_name pin net_name
    if {[dict exists $spares $inst_name]} {
      set inst_name [lindex [dict get $spares $inst_name] 0]
    }
    set inst [$block findInst $inst_name]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
      error "the patch names $inst_name or $net_name, which the database lacks"
    }
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $old setDoNotTouch 0
      $iterm disconnect
      dict set lost [$old getName] 1
    }
    $iterm connect $net
    dict set gained $net_name 1
  }

  # Old wires stay: the router cuts the branches that lost their pin and adds the new ones
  set changed [lsort -unique [concat [dict keys $gained] [dict keys $lost]]]
  write_lines $work/nets.txt $changed
  set used {}
  dict for {cell entry} $spares {
    lappend used [join [list $cell {*}$entry] "\t"]
  }
  write_lines $work/spares.tsv $used
  write_def $work/patched.def
  exit
}

# Scratch design: every net but the changed ones is held as special wiring, so that the
# router sees it and cannot move it. The held wires never leave this session.
if {$step eq "route"} {
  read_design $work/patched.def
  set block [ord::get_db_block]
  set tech [$block getTech]
  set changed [read_lines $work/nets.txt]

  set held {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $changed} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set special [odb::dbSWire_create $net ROUTED]
      $iterator begin $wire
      while {[$iterator next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          odb::dbSBox_create $special $via $x $y NONE
        } else {
          odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
      odb::dbWire_destroy $wire
    }
    $net setSpecial
    lappend held $net
  }

  # The old wire of a changed net may reach above the layers of the new one, and the
  # router would route such a net anew below its top layer. The top layer therefore
  # covers the old wire, and the new wire is held to the layers of the try.
  set old_level 1
  foreach net_name $changed {
    set wire [[$block findNet $net_name] getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set layer [expr {$via eq "NULL" ? [[$shape getVia] getTopLayer] : [$via getTopLayer]}]
      } else {
        set layer [$shape getTechLayer]
      }
      set old_level [expr {max($old_level, [$layer getRoutingLevel])}]
    }
  }

  # Tries from the lowest top layer up. An antenna violation is cured by bridges on a
  # higher layer, never by a diode.
  set levels {}
  foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] > 0} {
      lappend levels [$layer getName]
    }
  }
  set first [lsearch $levels $::env(ECO_TOP_LAYER)]
  set result {}
  set_thread_count $::env(ROUTE_THREADS)
  set_routing_layers -signal Metal1-Metal5
  foreach top [lrange $levels $first [lsearch $levels Metal5]] {
    set route_top [lindex $levels [expr {max([lsearch $levels $top], $old_level - 1)}]]
    eco_route_begin
    eco_route_nets $changed $top $route_top $work/drc_$top.rpt
    set handle [open $work/drc_$top.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
    set antennas [check_antennas -report_file $work/antenna_$top.rpt]
    set faults [eco_wiring_faults 1]
    lappend result "try $top: router top layer $route_top, markers $markers, antenna violations $antennas, wiring faults $faults"
    if {$markers == 0 && $antennas == 0 && $faults == 0} {
      eco_route_keep
      lappend result "top layer: $top" "router markers: $markers" "antenna violations: $antennas"
      break
    }
    eco_route_undo
  }
  write_lines $work/route.txt $result
  if {![string match "*top layer:*" [join $result "\n"]]} {
    error "no try routed the changed nets clean: [join $result {; }]"
  }

  # The held wires are taken off again, so that the DEF carries the new wires alone
  foreach net $held {
    $net destroySWires
    $net clearSpecial
  }
  write_def $work/routed.def
  exit
}

# The spliced DEF as the revision's database, checked against the spare database
if {$step eq "finish"} {
  read_design $work/spliced.def
  set block [ord::get_db_block]
  set tech [$block getTech]
  set changed [read_lines $work/nets.txt]
  set spares [read_lines $work/spares.tsv]
  set used {}
  foreach line $spares {
    lappend used [lindex [split $line "\t"] 1]
  }

  # DEF holds no dont_touch: the spares left and their tie nets get it again
  foreach inst [$block getInsts] {
    if {[regexp $spare_pattern [$inst getName]] && [$inst getName] ni $used} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {[regexp $tie_pattern [$net getName]]} {
      $net setDoNotTouch 1
    }
  }

  # Cells against the spare database
  set before [dict create]
  foreach line [read_lines $work/cells_before.tsv] {
    dict set before [lindex [split $line "\t"] 0] [lrange [split $line "\t"] 1 end]
  }
  set added {}
  set resized {}
  set moved {}
  set seen [dict create]
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    dict set seen $inst_name 1
    if {![dict exists $before $inst_name]} {
      lappend added $inst_name
      continue
    }
    lassign [dict get $before $inst_name] master x y orient status
    if {[[$inst getMaster] getName] ne $master} {
      lappend resized $inst_name
    }
    if {[list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne [list $x $y $orient $status]} {
      lappend moved $inst_name
    }
  }
  set removed {}
  foreach inst_name [dict keys $before] {
    if {![dict exists $seen $inst_name]} {
      lappend removed $inst_name
    }
  }

  # Wiring, from the router's tries and the DEF comparison
  set route [read_lines $work/route.txt]
  regexp -line {^top layer: (\S+)} [join $route "\n"] -> top
  regexp -line {^router markers: (\d+)} [join $route "\n"] -> markers
  set compare [read_lines $work/compare.txt]
  regexp -line {^layers of the new wiring: (.*)$} [join $compare "\n"] -> new_layers
  regexp -line {^layers whose wiring changed: (.*)$} [join $compare "\n"] -> changed_layers
  set top_level [[$tech findLayer $top] getRoutingLevel]
  set above {}
  foreach layer_name $changed_layers {
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      continue
    }
    if {[$layer getType] eq "CUT"} {
      set layer [$layer getUpperLayer]
    }
    if {[$layer getRoutingLevel] > $top_level} {
      lappend above $layer_name
    }
  }
  set antennas [check_antennas -report_file $reports/${name}_antenna.rpt]
  set faults [eco_wiring_faults]

  set handle [open $work/start]
  set start [string trim [read $handle]]
  close $handle
  set seconds [expr {[clock milliseconds] / 1000.0 - $start}]

  set summary $reports/$name.rpt
  set handle [open $summary w]
  puts $handle "metal-only ECO from $::env(ECO_FROM) with $::env(ECO_PATCH)"
  puts $handle "cells before, fill included: [dict size $before]"
  foreach line $spares {
    lassign [split $line "\t"] cell spare master distance
    puts $handle "patch cell $cell ($master): $spare, $distance um from the middle of its pins"
  }
  foreach line [read_lines $work/skipped.txt] {
    puts $handle "  passed over: $line"
  }
  puts $handle "cells used: [llength $used] [join $used { }]"
  puts $handle "cells added: [llength $added] [join $added { }]"
  puts $handle "cells removed: [llength $removed] [join $removed { }]"
  puts $handle "cells resized: [llength $resized] [join $resized { }]"
  puts $handle "cells moved: [llength $moved] [join $moved { }]"
  puts $handle "nets rerouted: [llength $changed] [join $changed { }]"
  puts $handle "layers of the new wiring: $new_layers"
  puts $handle "layers whose wiring changed: $changed_layers"
  puts $handle "layers above $top with changed wiring: [llength $above] [join $above { }]"
  puts $handle "router DRC markers: $markers"
  puts $handle "antenna violations: $antennas"
  puts $handle "wiring faults: $faults"
  puts $handle "stage time: [format %.1f $seconds] s"
  puts $handle ""
  puts $handle [join $route "\n"]
  puts $handle [join $compare "\n"]
  close $handle

  set base_changes [expr {[llength $added] + [llength $removed] + [llength $resized] + [llength $moved]}]
  if {$base_changes > 0 || $markers > 0 || $antennas > 0 || $faults > 0 || [llength $above] > 0} {
    error "the metal-only ECO changes $base_changes cells and wiring on [llength $above] layers above $top, and leaves\
      $markers router markers, $antennas antenna violations and $faults wiring faults"
  }
  write_db $results/5_fill.odb
  write_def $results/5_fill.def

  # Parasitics for the timing of the revision
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $results/5_fill.spef
}
