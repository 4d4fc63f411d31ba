# Scan insertion in odb: flop swap after the floorplan, stitching after global placement

# OpenROAD's scan_replace crashes on this kit once the power grid exists, and its
# chain builder adds no lock-up latches and may end a chain on a synchronizer, so both
# steps are done here on the database.
set ::scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set ::scan_clocks {clk pclk}
set ::scan_chain_clocks {clk clk clk clk clk clk clk clk pclk}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# A scan flop has more pins than its plain twin, so odb cannot swap the master in
# place: the twin is made under the same name and takes over every connection and
# the placement group.
proc swap_for_twin {inst twin} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set group [$inst getGroup]
  $inst rename "${name}_plain"
  set new [odb::dbInst_create $block $twin $name]
  if {$group ne "NULL"} {
    $group addInst $new
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$new findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  return $new
}

proc replace_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [port_net scan_en]
  set twins [dict values $::scan_twins]
  set swapped 0
  set gates 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $::scan_twins $master]} {
      set inst [swap_for_twin $inst [$db findMaster [dict get $::scan_twins $master]]]
      [$inst findITerm SCE] connect $scan_enable
      incr swapped
    } elseif {$master eq "sg13g2_lgcp_1"} {
      set inst [swap_for_twin $inst [$db findMaster sg13g2_slgcp_1]]
      [$inst findITerm SCE] connect $scan_enable
      incr gates
    } elseif {$master eq "sg13g2_slgcp_1"} {
      # Clock gates are opened by scan_en in shift, so their test enable must be on it.
      set test_enable [$inst findITerm SCE]
      if {[$test_enable getNet] ne $scan_enable} {
        $test_enable disconnect
        $test_enable connect $scan_enable
        incr gates
      }
    } elseif {$master ni $twins && [regexp {^sg13g2_(s?df|dl[hl])} $master]} {
      error "scan: [$inst getName] ($master) has no scan twin"
    }
  }
  puts "scan: $swapped flops swapped for scan flops, $gates clock gates put on scan_en"
}

# Clock port behind a register's clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs $pin
      }
    }
    set clock_input [$inst findITerm CLK]
    if {$clock_input eq "NULL" && [llength $inputs] == 1} {
      set clock_input [lindex $inputs 0]
    }
    if {$clock_input eq "NULL"} {
      return ""
    }
    set net [$clock_input getNet]
  }
  return ""
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# Removes the tie-off logic that drove a scan output in the RTL, once nothing reads it
proc remove_dead_logic {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength [$net getBTerms]]} {
      continue
    }
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads} {
      continue
    }
    foreach inst $drivers {
      set alive 0
      set inputs {}
      foreach iterm [$inst getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$iterm isOutputSignal] && $pin_net ne $net} {
          set alive 1
        } elseif {[$iterm isInputSignal]} {
          lappend inputs $pin_net
        }
      }
      if {!$alive} {
        odb::dbInst_destroy $inst
        lappend pending {*}$inputs
      }
    }
    odb::dbNet_destroy $net
  }
}

# Orders flops into a serpentine over their bounding box: bands across the chain,
# alternating direction, an even number of them so that the chain ends on the side
# where it starts. The band height follows from the flop density.
proc serpentine {units} {
  set count 0
  set ys {}
  set xs {}
  foreach unit $units {
    lassign $unit x y
    lappend xs $x
    lappend ys $y
    incr count [llength [lindex $unit 2]]
  }
  set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - $bottom)}]
  set band_height [expr {sqrt(2.0 * $width * $height / $count)}]
  set bands [expr {max(2, 2 * int(round($height / $band_height / 2)))}]
  set band_height [expr {$height / $bands}]
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set band [expr {min($bands - 1, int(($y - $bottom) / $band_height))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $unit]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc stitch_scan_chains {table_file} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set twins [dict values $::scan_twins]

  # Scan flops by clock
  set by_clock [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $twins} {
      continue
    }
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock ni $::scan_clocks} {
      error "scan: [$inst getName] is clocked from '$clock', not from a scan clock"
    }
    dict lappend by_clock $clock $inst
  }

  # Synchronizers
  # A first stage goes into its chain right ahead of its second stage, so that its
  # output still drives only that register and no chain ends on it.
  set follower [dict create]
  set followed [dict create]
  foreach clock [dict keys $by_clock] {
    foreach inst [dict get $by_clock $clock] {
      set name [$inst getName]
      if {![regexp -nocase {sync.*first_stage} $name]} {
        continue
      }
      foreach iterm [[output_net $inst] getITerms] {
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [[$load getMaster] getName] in $twins} {
          dict set follower $name $load
          dict set followed [$load getName] 1
        }
      }
      if {![dict exists $follower $name]} {
        error "scan: synchronizer stage $name has no second stage"
      }
    }
  }
  puts "scan: [dict size $follower] synchronizer first stages kept ahead of their second stage"

  # Units of one or two flops, at the place of their first flop
  set units [dict create]
  foreach clock [dict keys $by_clock] {
    foreach inst [dict get $by_clock $clock] {
      set name [$inst getName]
      if {[dict exists $followed $name]} {
        continue
      }
      set flops [list $inst]
      if {[dict exists $follower $name]} {
        lappend flops [dict get $follower $name]
      }
      lassign [$inst getLocation] x y
      dict lappend units $clock [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $flops]
    }
  }

  # Chains
  # The eight clk chains cut the strip into slabs of equal flop count along x, so each
  # chain stays local. The pclk registers form the ninth.
  set chains {}
  set clk_units [lsort -real -index 0 [dict get $units clk]]
  set total 0
  foreach unit $clk_units {
    incr total [llength [lindex $unit 2]]
  }
  set slab {}
  set filled 0
  set chain 0
  foreach unit $clk_units {
    lappend slab $unit
    incr filled [llength [lindex $unit 2]]
    if {$chain < 7 && $filled >= ($chain + 1) * $total / 8.0} {
      lappend chains [serpentine $slab]
      set slab {}
      incr chain
    }
  }
  lappend chains [serpentine $slab]
  if {![dict exists $units pclk]} {
    error "scan: no register on pclk"
  }
  lappend chains [serpentine [dict get $units pclk]]

  # Connections
  set table [open $table_file w]
  puts $table [format "%-6s %-5s %-12s %-13s %6s  %s" chain clock in out length "x span (um)"]
  for {set chain 0} {$chain < 9} {incr chain} {
    set previous [port_net "scan_in\[$chain\]"]
    set length 0
    set x_min 1e9
    set x_max -1e9
    foreach unit [lindex $chains $chain] {
      set x_min [expr {min($x_min, [lindex $unit 0])}]
      set x_max [expr {max($x_max, [lindex $unit 0])}]
      foreach inst [lindex $unit 2] {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [output_net $inst]
        incr length
      }
    }
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$out_port getNet]
    $out_port disconnect
    $out_port connect $previous
    if {$tied ne "NULL"} {
      remove_dead_logic $tied
    }
    puts $table [format "%-6d %-5s %-12s %-13s %6d  %.0f-%.0f" $chain [lindex $::scan_chain_clocks $chain] \
      "scan_in\[$chain\]" "scan_out\[$chain\]" $length $x_min $x_max]
  }
  close $table
  puts "scan: nine chains stitched, table in $table_file"
}
