# Clock arrival spread along the strip and at the port registers, at both corners
# openroad -exit scripts/check_clock_skew.tcl, with DEF naming the layout (default the final one)
# Seen to fail on a copy of a tree-stage DEF with four sg13g2_dlygate4sd3_1 cells inserted
# ahead of one port register's clock pin (insert_buffer -load_pins, then write_def).

set strip_limit 0.6
set mean_limit 0.4

# Ports without a budget against the tree. The resets are bounded by a maximum delay
# alone, and the test inputs are held by case analysis in functional mode.
set unbudgeted {rst_n presetn scan_en test_mode}

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
if {[info exists ::env(DEF)]} {
  set def $::env(DEF)
} else {
  set def $::env(RESULTS)/6_final.def
}
read_def $def
set block [ord::get_db_block]

# Parasitics
# A routed layout is extracted here, a placed one is estimated from its placement.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join [file dirname $def] [file rootname [file tail $def]].skew.spef]
  write_spef $spef
  read_spef $spef
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}
set ::clock_tree_built 1
set ::test_inputs_free 0
source $::env(SDC_FUNC)

# Registers reached from a port through logic alone, forward from an input or back
# from an output. The walk stops at every register, latch, clock gate and SRAM.
proc port_registers {bterm stops} {
  set found {}
  set seen [dict create]
  set nets [list [$bterm getNet]]
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set output [expr {[$iterm getIoType] eq "OUTPUT"}]
      if {$forward == $output} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $stops [$inst getName]]} {
        lappend found [$inst getName]
        continue
      }
      foreach next [$inst getITerms] {
        if {[$next getSigType] ne "SIGNAL" || ([$next getIoType] eq "OUTPUT") != $forward} {
          continue
        }
        lappend nets [$next getNet]
      }
    }
  }
  return $found
}

set stops [dict create]
foreach cell [get_cells [all_registers -cells]] {
  dict set stops [[sta::sta_to_db_inst $cell] getName] 1
}
foreach inst [$block getInsts] {
  if {[string match "sg13g2_*lgcp_*" [[$inst getMaster] getName]]} {
    dict set stops [$inst getName] 1
  }
}
set srams {}
set sram_clocks {}
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getName]
    lappend sram_clocks [$inst getName] [get_pins [get_full_name $cell]/A_CLK]
    dict set stops [$inst getName] 1
  }
}
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
}
set reached [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL" || $name in $unbudgeted || $name in $clock_ports} {
    continue
  }
  foreach inst [port_registers $bterm $stops] {
    dict set reached $inst 1
  }
}

# Sinks of each clock: flop clock pins and SRAM clock pins
set failures 0
set clocked_srams {}
foreach clock {clk pclk} {
  set sinks [dict create]
  foreach pin [get_pins [all_registers -clock $clock -edge_triggered -clock_pins]] {
    dict set sinks [[sta::sta_to_db_inst [$pin instance]] getName] $pin
  }
  foreach {name pin} $sram_clocks {
    with_output_to_variable text [list report_arrival -scene slow $pin]
    if {[string first "($clock ^)" $text] >= 0} {
      dict set sinks $name $pin
      lappend clocked_srams $name
    }
  }
  if {![dict size $sinks]} {
    puts "FAIL $clock: no sinks found"
    incr failures
    continue
  }
  set port_registers [dict filter $reached script {inst dummy} {dict exists $sinks $inst}]
  if {![dict size $port_registers]} {
    puts "FAIL $clock: no register on a port path found"
    incr failures
  }

  foreach corner {slow fast} {
    # Arrival of the rising edge, midway between early and late, as the port budgets count it
    set arrival [dict create]
    dict for {inst pin} $sinks {
      with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
      if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        puts "FAIL $clock $corner: no arrival read at $inst"
        incr failures
        continue
      }
      dict set arrival $inst [expr {($early + $late) / 2.0}]
    }
    set flop_times [lmap {inst time} $arrival { if {$inst in $srams} continue; set time }]
    if {![llength $flop_times]} {
      puts "FAIL $clock $corner: no flop arrivals"
      incr failures
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$flop_times] / [llength $flop_times]}]
    set times [dict values $arrival]
    set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    set worst_gap 0.0
    set worst_inst ""
    dict for {inst dummy} $port_registers {
      if {![dict exists $arrival $inst]} {
        continue
      }
      set gap [expr {abs([dict get $arrival $inst] - $mean)}]
      if {$gap > $worst_gap} {
        set worst_gap $gap
        set worst_inst $inst
      }
    }
    set sram_times [lmap {inst time} $arrival { if {$inst ni $srams} continue; set time }]
    set sram_text "none"
    if {[llength $sram_times]} {
      set sram_text [format "%.3f to %.3f" [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times]]
    }
    puts [format "%-5s %-5s sinks %5d  mean %.3f  spread %.3f  SRAMs %s  port registers %d, farthest %.3f from the mean (%s)" \
      $clock $corner [dict size $arrival] $mean $spread $sram_text [dict size $port_registers] $worst_gap $worst_inst]
    if {$clock eq "clk" && $spread > $strip_limit} {
      puts "FAIL $clock $corner: arrivals spread [format %.3f $spread] ns, over $strip_limit"
      incr failures
    }
    if {$worst_gap > $mean_limit} {
      puts "FAIL $clock $corner: $worst_inst is [format %.3f $worst_gap] ns from the mean, over $mean_limit"
      incr failures
    }
  }
}

foreach name $srams {
  if {$name ni $clocked_srams} {
    puts "FAIL SRAM $name: its clock pin is on neither clock"
    incr failures
  }
}

if {$failures} {
  puts "clock skew check: FAIL ($failures)"
  exit 1
}
puts "clock skew check: PASS"
exit 0
