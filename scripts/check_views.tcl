# Port slack at one corner, from flat timing of the routed block or from its Liberty view
# openroad -exit scripts/check_views.tcl, with the VIEW_ settings that flow/views.mk gives it

set session $::env(VIEW_SESSION)
set corner $::env(VIEW_CORNER)
set design $::env(VIEW_DESIGN)
set views $::env(VIEW_FOLDER)
set out $::env(VIEW_OUT)
set corner_libs $::env([string toupper $corner]_LIBS)

# Routed block with the parasitics that the views were written from
read_lef $::env(TECH_LEF)
if {$session eq "flat"} {
  read_lef $::env(CELL_LEF)
  foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
  }
  foreach lib $corner_libs {
    read_liberty $lib
  }
  read_def $::env(VIEW_DEF)
  read_spef $::env(VIEW_SPEF)
}

# Liberty view in a wrapper
# The wrapper has the abstract's ports under the same names, so that the SDC applies as
# it stands. The corner's cell libraries are read for the SDC's driving cell.
if {$session eq "liberty"} {
  read_lef $views/$design.lef
  foreach lib $corner_libs {
    read_liberty $lib
  }
  read_liberty $views/${design}_$corner.lib
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    error "no macro $design in $views/$design.lef"
  }
  set directions [dict create]
  set indices [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$mterm getName]
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> name index]} {
      dict lappend indices $name $index
    }
    dict set directions $name [string tolower [$mterm getIoType]]
  }
  set wrapper [file rootname $out].v
  set handle [open $wrapper w]
  puts $handle "module ${design}_view ([join [dict keys $directions] {, }]);"
  dict for {name direction} $directions {
    set range ""
    if {[dict exists $indices $name]} {
      set bits [dict get $indices $name]
      set range " \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\]"
    }
    puts $handle "  $direction$range $name;"
  }
  puts $handle "  $design u_view ([join [lmap name [dict keys $directions] {string cat .$name ( $name )}] {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  link_design ${design}_view
}

# Reference arrivals from the flat session of this corner
set references [dict create]
if {$session eq "liberty"} {
  set handle [open $::env(VIEW_REFERENCE)]
  foreach line [split [read $handle] "\n"] {
    if {[lindex $line 0] eq "reference"} {
      lassign $line - clock early late
      dict set references $clock min $early
      dict set references $clock max $late
    }
  }
  close $handle
  if {![dict size $references]} {
    error "no reference arrival in $::env(VIEW_REFERENCE)"
  }
}

# Port budgets
# The SDC counts every budget from the clock arrival at a reference register, which the
# Liberty view hides. The flat session notes that register, and the Liberty session adds
# its arrival (late for max, early for min) to each input delay and takes it from each
# output delay, so that both time the ports against the same budget.
set budgeted [dict create]
set reference_pins [dict create]
proc port_delay {command sign arguments} {
  global session references budgeted reference_pins
  set clock ""
  set side ""
  set pin ""
  set positions {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word eq "-clock"} {
      incr index
      set clock [lindex $arguments $index]
    } elseif {$word eq "-reference_pin"} {
      incr index
      set pin [lindex $arguments $index]
    } elseif {$word in {-max -min}} {
      set side [string range $word 1 end]
    } elseif {[string index $word 0] ne "-" || [string is double -strict $word]} {
      lappend positions $index
    }
  }
  if {$clock eq "" || $side eq "" || [llength $positions] != 2} {
    error "port delay without one clock, one side and one value: $arguments"
  }
  lassign $positions value_index ports_index
  foreach port [get_ports [lindex $arguments $ports_index]] {
    dict set budgeted [get_full_name $port] 1
  }
  if {$pin ne ""} {
    dict set reference_pins $clock $pin
  }
  if {$session eq "liberty"} {
    if {![dict exists $references $clock $side]} {
      error "no reference arrival of $clock"
    }
    set value [expr {[lindex $arguments $value_index] + $sign * [dict get $references $clock $side]}]
    lset arguments $value_index $value
  }
  $command {*}$arguments
}
proc ::set_input_delay {args} {
  port_delay ::sta::set_input_delay 1 $args
}
proc ::set_output_delay {args} {
  port_delay ::sta::set_output_delay -1 $args
}

set ::clock_tree_built 1
set ::test_inputs_free 0
source $views/constraints/func.sdc
if {![dict size $budgeted]} {
  error "the SDC gave no port a budget"
}

set handle [open $out.new w]
puts $handle "session $session $corner"
if {$session eq "flat"} {
  puts $handle "parasitics $::env(VIEW_SPEF)"
}

# Arrival of each reference register's rising edge, early and late
dict for {clock pin} $reference_pins {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no arrival of $clock read at [get_full_name $pin]"
  }
  puts $handle "reference $clock $early $late [get_full_name $pin]"
}

# Worst setup and hold slack of each port's paths, over every path group
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
}
set count 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  if {[$bterm getSigType] in {POWER GROUND} || $name in $clock_ports || $direction ni {input output}} {
    continue
  }
  set port [get_ports $name]
  set through [expr {$direction eq "input" ? "-from" : "-to"}]
  set slacks {}
  foreach side {max min} {
    set worst "-"
    foreach path [find_timing_paths $through $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "-" || $slack < $worst} {
        set worst $slack
      }
    }
    lappend slacks $worst
  }
  puts $handle "port $name $direction [dict exists $budgeted $name] [join $slacks]"
  incr count
}
puts $handle "end $count"
close $handle
file rename -force $out.new $out
