# Floorplan of the icache block

set flow_dir [file dirname [info script]]
set results $::env(RESULTS)
set_thread_count $::env(THREADS)

# Views at the slow corner
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design icache

set ::test_inputs_free 1
read_sdc $::env(SDC_FUNC)
source [file join [file dirname [info script]] wires.tcl]
wire_rules slow

# Outline
# The block has no core ring: its supply pins are the TopMetal1 straps, which the top
# level reaches from TopMetal2. The margin only has to hold the pins and their first
# tracks, so it is 21 sites (10.08 um) across and three rows (11.34 um) up, the least
# that keeps rows and sites in step with the die origin. The north and east sides get
# what is left of whole rows and sites. Core 3,659.52 x 895.86 um (237 rows) is
# 3.28 mm2, so the planned 0.62 mm2 of cells and 1.12 mm2 of SRAMs give 53 %. A
# derivative on an outline of its own gives its die in DIE_WIDTH and DIE_HEIGHT (um); every
# place below follows from the die.
set die_width [expr {[info exists ::env(DIE_WIDTH)] ? double($::env(DIE_WIDTH)) : 3680.0}]
set die_height [expr {[info exists ::env(DIE_HEIGHT)] ? double($::env(DIE_HEIGHT)) : 920.0}]
set site_width 0.48
set row_height 3.78
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set core_rows [expr {int(($die_height - 2 * $margin_y) / $row_height)}]
set core_sites [expr {int(($die_width - 2 * $margin_x) / $site_width)}]
set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$core_llx + $core_sites * $site_width}]
set core_ury [expr {$core_lly + $core_rows * $row_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]

# Tracks
# Every signal layer takes the cells' pin grid, 0.48 um across and 0.42 um along the
# rows, counted from the core origin so that the pins of every placed cell sit on tracks.
set track_x 0.48
set track_y 0.42
set offset_x [expr {fmod($core_llx, $track_x)}]
set offset_y [expr {fmod($core_lly, $track_y)}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch $track_x -y_pitch $track_y -x_offset $offset_x -y_offset $offset_y
}
make_tracks TopMetal1
set_routing_layers -signal Metal2-Metal5

# SRAMs by master and hierarchy name
set block [ord::get_db_block]
set data_master RM_IHPSG13_1P_512x64_c2_bm_bist
set predecode_master RM_IHPSG13_1P_512x32_c2_bm_bist
set small_master RM_IHPSG13_1P_64x64_c2_bm_bist
set data_sram [dict create]
set predecode_sram [dict create]
set tag_srams {}
set btic_srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq $data_master || $master eq $predecode_master} {
    if {![regexp -nocase {way[^0-9]*([0-3])} $name -> way]} {
      error "SRAM $name ($master) has no way index in its name"
    }
    if {$master eq $data_master} {
      dict lappend data_sram $way $inst
    } else {
      dict lappend predecode_sram $way $inst
    }
  } elseif {$master eq $small_master} {
    if {[regexp -nocase {btic} $name]} {
      lappend btic_srams $inst
    } elseif {[regexp -nocase {tag} $name]} {
      lappend tag_srams $inst
    } else {
      error "SRAM $name ($master) is neither a tag nor a BTIC array"
    }
  } elseif {[[$inst getMaster] isBlock]} {
    error "macro $name ($master) has no place in the floorplan"
  }
}
foreach way {0 1 2 3} {
  foreach {kind found} [list data $data_sram predecode $predecode_sram] {
    if {![dict exists $found $way] || [llength [dict get $found $way]] != 1} {
      error "way $way needs exactly one $kind SRAM"
    }
  }
}
if {[llength $tag_srams] != 2 || [llength $btic_srams] != 2} {
  error "expected two tag and two BTIC SRAMs, found [llength $tag_srams] and [llength $btic_srams]"
}

# The tag SRAM of ways 0 and 1 sorts first by name. The BTIC target array faces south,
# towards the fetch address unit, and the instruction array faces north.
set tag_srams [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $tag_srams]
set btic_target [lsearch -inline -regexp [lmap inst $btic_srams {$inst getName}] {(?i)target}]
if {$btic_target eq ""} {
  error "no BTIC SRAM has 'target' in its name"
}
foreach inst $btic_srams {
  if {[$inst getName] eq $btic_target} {
    set btic_lower $inst
  } else {
    set btic_upper $inst
  }
}

# Sizes in um, from the SRAMs' own views
set dbu [$block getDefUnits]
proc size_of {inst} {
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]]
}
lassign [size_of [dict get $data_sram 0]] data_width big_height
lassign [size_of [dict get $predecode_sram 0]] predecode_width
lassign [size_of [lindex $tag_srams 0]] small_width small_height

proc snap {value step {round round}} {
  return [expr {[tcl::mathfunc::$round [expr {$value / $step}]] * $step}]
}

proc place_sram {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# SRAM rows
# North row R0, pins facing south into the strip: way 0 at the west end, way 2 at the
# east end, each with its data array outermost. South row MX, pins facing north: way 1
# west and way 3 east. Sites and rows are the grid, so every SRAM also lands on the
# manufacturing grid and rows end cleanly at its edges.
set pair_gap [expr {10 * $site_width}]
set north_y [expr {$core_lly + floor(($core_ury - $core_lly - $big_height) / $row_height) * $row_height}]
set south_y $core_lly
set west_data_x $core_llx
set west_predecode_x [snap [expr {$west_data_x + $data_width + $pair_gap}] $site_width ceil]
set east_data_x [snap [expr {$core_urx - $data_width}] $site_width floor]
set east_predecode_x [snap [expr {$east_data_x - $pair_gap - $predecode_width}] $site_width floor]
foreach {way y orientation west} {0 north R0 1 1 south MX 1 2 north R0 0 3 south MX 0} {
  set row_y [set ${y}_y]
  if {$west} {
    place_sram [dict get $data_sram $way] $west_data_x $row_y $orientation
    place_sram [dict get $predecode_sram $way] $west_predecode_x $row_y $orientation
  } else {
    place_sram [dict get $data_sram $way] $east_data_x $row_y $orientation
    place_sram [dict get $predecode_sram $way] $east_predecode_x $row_y $orientation
  }
}

# Tag and BTIC pairs
# Both pairs sit back to back halfway up the strip, the upper one MX with its
# pins north and the lower one R0 with its pins south. The tag pair takes the west end
# of the strip and the BTIC pair the east end, so the strip is open for the logic from
# one pair to the other. With the pairs reaching into the windows, the logic that the
# windows could not hold went beside the pairs, and its buses, the way buses and the
# write data all had to pass the channels at the inner ends of the pairs, which
# overflowed in global routing. The 40 um left at the core edge carries the few nets
# that join the two sides of a pair at the strip end.
set strip_bottom [expr {$south_y + $big_height}]
set strip_top $north_y
set pair_bottom [expr {$core_lly + round((($strip_bottom + $strip_top) / 2 - $small_height - $core_lly) / $row_height) * $row_height}]
set pair_top [expr {$pair_bottom + ceil($small_height / $row_height) * $row_height}]
set end_channel 40.0
set tag_x [snap [expr {$core_llx + $end_channel}] $site_width]

# The inner end of the BTIC pair sits on a line of the global router's 7.2 um grid
# (15 sites, every line also a site). One um of SRAM in a grid cell left it four
# vertical tracks, and the way-3 bus that turns north there overflowed it by one.
set gcell_width [expr {15 * $site_width}]
set btic_x [snap [expr {$core_urx - $end_channel - $small_width}] $gcell_width floor]
place_sram [lindex $tag_srams 0] $tag_x $pair_top MX
place_sram [lindex $tag_srams 1] $tag_x $pair_bottom R0
place_sram $btic_upper $btic_x $pair_top MX
place_sram $btic_lower $btic_x $pair_bottom R0

# Keep-outs
# A halo of 10 um around every SRAM holds no rows and a hard placement blockage, which
# also closes the narrow gaps inside each pair. It leaves room for the pin escapes and
# the Metal5 straps at the SRAM edge, and the way capture flops still sit within a few
# rows of the data pins.
set halo 10.0
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
    set box [$inst getBBox]
    set x1 [expr {max([$box xMin] - $halo * $dbu, $core_llx * $dbu)}]
    set y1 [expr {max([$box yMin] - $halo * $dbu, $core_lly * $dbu)}]
    set x2 [expr {min([$box xMax] + $halo * $dbu, $core_urx * $dbu)}]
    set y2 [expr {min([$box yMax] + $halo * $dbu, $core_ury * $dbu)}]
    odb::dbBlockage_create $block [expr {round($x1)}] [expr {round($y1)}] [expr {round($x2)}] [expr {round($y2)}]
  }
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# Way capture regions
# Each way's capture registers are held to the five rows along its SRAMs' pin edge, so
# the 6.7 ns read arrives over a short wire and only the registered word crosses the
# strip. Other cells may share the rows.
set capture_depth [expr {5 * $row_height}]
foreach way {0 1 2 3} {
  set members {}
  foreach inst [$block getInsts] {
    if {[regexp -nocase "way\\W*${way}\\W.*capture" [$inst getName]]} {
      lappend members $inst
    }
  }
  if {![llength $members]} {
    error "no capture registers found for way $way"
  }
  set data_box [[dict get $data_sram $way] getBBox]
  set predecode_box [[dict get $predecode_sram $way] getBBox]
  set x1 [expr {min([$data_box xMin], [$predecode_box xMin])}]
  set x2 [expr {max([$data_box xMax], [$predecode_box xMax])}]
  if {$way in {0 2}} {
    set y2 [expr {[$data_box yMin] - round($halo * $dbu)}]
    set y1 [expr {$y2 - round($capture_depth * $dbu)}]
  } else {
    set y1 [expr {[$data_box yMax] + round($halo * $dbu)}]
    set y2 [expr {$y1 + round($capture_depth * $dbu)}]
  }
  set region [odb::dbRegion_create $block "way${way}_capture"]
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region "way${way}_capture"]
  foreach inst $members {
    $group addInst $inst
  }
  puts "floorplan: [llength $members] capture cells of way $way held along its SRAMs"
}

# BTIC word capture regions
# With BTIC_CAPTURE_ROWS set, the BTIC's two word registers are held to that many rows
# along the pin edge of their SRAM, the target word below the lower SRAM and the
# instruction word above the upper one. Left free, they gathered with the parity trees
# behind them at the inner corner of the pair, where the SRAM's pins escape and the
# routes round the pair turn.
if {[info exists ::env(BTIC_CAPTURE_ROWS)] && $::env(BTIC_CAPTURE_ROWS) > 0} {
  set btic_depth [expr {round($::env(BTIC_CAPTURE_ROWS) * $row_height * $dbu)}]
  foreach {kind sram} [list target $btic_lower instruction $btic_upper] {
    set members {}
    foreach inst [$block getInsts] {
      if {[regexp "^u_btic\\.${kind}_word\\W" [$inst getName]]} {
        lappend members $inst
      }
    }
    if {[llength $members] != 64} {
      error "expected 64 BTIC $kind word registers, found [llength $members]"
    }
    set box [$sram getBBox]
    if {$kind eq "target"} {
      set y2 [expr {[$box yMin] - round($halo * $dbu)}]
      set y1 [expr {$y2 - $btic_depth}]
    } else {
      set y1 [expr {[$box yMax] + round($halo * $dbu)}]
      set y2 [expr {$y1 + $btic_depth}]
    }
    set region [odb::dbRegion_create $block "btic_${kind}_capture"]
    odb::dbBox_create $region [$box xMin] $y1 [$box xMax] $y2
    set group [odb::dbGroup_create $region "btic_${kind}_capture"]
    foreach inst $members {
      $group addInst $inst
    }
    puts "floorplan: [llength $members] BTIC $kind word registers held along their SRAM"
  }
}

# Pins
# Each edge group is spread evenly over the part of its edge that faces logic: the
# south and north windows between the SRAM rows, and on the west side the strip above
# and below the tag pair. The pitch is the window over the pin count, rounded down to
# whole tracks.
proc edge_ports {patterns} {
  set order [dict create]
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    set bit 0
    set base $name
    regexp {^(.*)\[([0-9]+)\]$} $name -> base bit
    if {![dict exists $order $base]} {
      dict set order $base [dict size $order]
    }
    lappend ports [list [dict get $order $base] $bit $name]
  }
  return [lmap port [lsort -integer -index 0 [lsort -integer -index 1 $ports]] {lindex $port 2}]
}

proc place_edge {ports edge layer from to pitch_step} {
  set count [llength $ports]
  set pitch [expr {floor(($to - $from) / $count / $pitch_step) * $pitch_step}]
  if {$pitch < 2 * $pitch_step} {
    error "$count pins do not fit on the $edge edge between $from and $to um"
  }
  set start [expr {($from + $to - ($count - 1) * $pitch) / 2}]
  set start [expr {floor($start / $pitch_step) * $pitch_step}]
  set index 0
  foreach port $ports {
    set along [expr {$start + $index * $pitch}]
    switch $edge {
      south { set location [list $along 0] }
      north { set location [list $along $::die_height] }
      west { set location [list 0 $along] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  puts "pins: $count on the $edge edge, $layer, pitch [format %.2f $pitch] um"
}

set south_ports [edge_ports {fetch_* redir_* instr_*}]
set north_ports [edge_ports {axi_*}]
set west_ports [edge_ports {apb_* pclk rst_n presetn scan_* test_mode}]
set assigned [concat $south_ports $north_ports $west_ports clk]
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $assigned [$bterm getName]] < 0} {
    error "port [$bterm getName] has no edge"
  }
}

# clk takes the middle slot of the south window, which is centred on the die.
set middle [expr {[llength $south_ports] / 2}]
set south_ports [linsert $south_ports $middle clk]
set window_west [expr {$west_predecode_x + $predecode_width + $halo}]
set window_east [expr {$east_predecode_x - $halo}]
place_edge $south_ports south Metal2 $window_west $window_east $track_x
place_edge $north_ports north Metal2 $window_west $window_east $track_x

# The tag pair faces the west edge, so half of its pins go above the pair and half below.
set west_split [expr {[llength $west_ports] / 2}]
place_edge [lrange $west_ports 0 [expr {$west_split - 1}]] west Metal3 \
  [expr {$strip_bottom + $halo}] [expr {$pair_bottom - $halo}] $track_y
place_edge [lrange $west_ports $west_split end] west Metal3 \
  [expr {$pair_top + $small_height + $halo}] [expr {$strip_top - $halo}] $track_y

# Scan flops
source [file join $flow_dir scan.tcl]
replace_scan_flops

# Power grid
source [file join $flow_dir pdn.tcl]

# Floorplan checks
# Every SRAM must be fixed, inside the core, on the manufacturing grid and clear of
# the others, and every supply pin of every instance must be on a supply net.
set grid [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
set core [$block getCoreArea]
set faults {}
foreach inst $srams {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name leaves the core"
  }
  lassign [$inst getOrigin] origin_x origin_y
  if {$origin_x % $grid || $origin_y % $grid} {
    lappend faults "$name is off the manufacturing grid"
  }
  foreach other $srams {
    set other_box [$other getBBox]
    if {[$other getName] > $name && [$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax]
        && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] {
    puts "floorplan: $fault"
  }
  error "floorplan: [llength $faults] faults"
}

report_design_area
write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
