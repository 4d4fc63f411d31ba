# Global and detailed routing, antenna repair and fill

set results $::env(RESULTS)
set reports $::env(REPORTS)
file mkdir $reports
set_thread_count $::env(THREADS)
source [file join [file dirname [info script]] wires.tcl]

# Libraries at both corners
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}

read_db $results/3_cts.odb
wire_rules slow
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_* sg13g2_dfrbpq_*}
set ::test_inputs_free 1
set ::clock_tree_built 1
source $::env(SDC_FUNC)

# Worst slack and total negative slack by corner, at 110 MHz and at the 115 MHz of the
# raise. Estimates of the kind given (placement or global_routing) are made again for
# each corner where the stage scales the wires, and an extraction is left as read.
proc report_slack {stage {kind extracted}} {
  set summary $::reports/${stage}_slack.rpt
  file delete $summary
  set stage_period $::clk_period
  foreach period {9.09 8.696} {
    set ::clk_period $period
    source $::env(SDC_FUNC)
    set handle [open $summary a]
    puts $handle "clk period $period ns"
    close $handle
    foreach corner {slow fast} {
      wire_estimate $corner $kind
      foreach side {max min} {
        set handle [open $summary a]
        puts $handle "\n[dict get {max setup min hold} $side] at the $corner corner"
        close $handle
        report_checks -path_delay $side -scenes $corner -format slack_only >> $summary
        report_checks -path_delay $side -scenes $corner -format end -group_path_count 3 >> $summary
      }
    }
    wire_estimate slow $kind
    report_worst_slack -max -digits 3 >> $summary
    report_tns -max -digits 3 >> $summary
    wire_estimate fast $kind
    report_worst_slack -min -digits 3 >> $summary
    report_tns -min -digits 3 >> $summary
  }
  wire_estimate slow $kind
  set ::clk_period $stage_period
  source $::env(SDC_FUNC)
}

# Congestion markers of the last global route. They are taken off the database, because
# a later route that finds no congestion leaves the old ones in place.
proc take_congestion_markers {} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category eq "NULL"} {
    return 0
  }
  set count [$category getMarkerCount]
  odb::dbMarkerCategory_destroy $category
  return $count
}

# Layers and capacity
# Signals and clocks stay on Metal2 to Metal5, with Metal1 for pin access only, and
# nothing goes above.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
source [file join [file dirname [info script]] routing_capacity.tcl]

# Global route
# The router carries on past gcells over their adjusted capacity and reports them as
# congestion. Detailed routing starts only when none is left after repair.
file delete $reports/4_congestion.rpt $reports/4_congestion_repaired.rpt
take_congestion_markers
global_route -congestion_report_file $reports/4_congestion.rpt -verbose
set congested [take_congestion_markers]
estimate_parasitics -global_routing
report_slack 4_1_groute_before_repair global_routing

# Repair on global routes
# The routed clock nets move the SRAM clock pins against the flops, which costs hold on
# the SRAM data and address pins. Hold keeps the margin of the tree stage.
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_ROUTE)
wire_estimate fast global_routing
repair_timing -hold -hold_margin 0.1
wire_estimate slow global_routing
detailed_placement
global_route -end_incremental
take_congestion_markers

# A full route after the repair
# The incremental route reroutes only the changed nets and their neighbours, in up to
# three passes. A full route gives every net all its passes and takes seconds here.
global_route -congestion_report_file $reports/4_congestion_repaired.rpt -verbose
set congested_repaired [take_congestion_markers]
estimate_parasitics -global_routing
report_slack 4_1_groute global_routing
write_db $results/4_1_groute.odb
write_def $results/4_1_groute.def
set handle [open $reports/4_route.rpt w]
puts $handle "congested gcells after global route: $congested"
puts $handle "congested gcells after repair: $congested_repaired"
close $handle
if {$congested_repaired > 0} {
  error "global route leaves $congested_repaired congested gcells, see $reports/4_congestion_repaired.rpt"
}

# Antennas
# The margin keeps long nets clear of the limit after the detailed router reshapes them.
repair_antennas sg13g2_antennanp -ratio_margin 30
global_connect
set antennas_global [check_antennas -report_file $reports/4_antenna_groute.rpt]

# Detailed route
# The router runs on a thread count of its own, fixed in the make include, so that its
# runs compare from one machine to the next.
set_thread_count $::env(ROUTE_THREADS)
detailed_route \
  -output_drc $reports/4_route_drc.rpt \
  -bottom_routing_layer Metal1 \
  -top_routing_layer Metal5 \
  -verbose 1
set_thread_count $::env(THREADS)
set antennas_routed [check_antennas -report_file $reports/4_antenna.rpt]
write_db $results/4_route.odb
write_def $results/4_route.def

# Fill
# Fill cells only, because decap cells placed after routing break the Metal1 spacing
# rule M1.b.
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement -verbose
write_db $results/5_fill.odb
write_def $results/5_fill.def

# Route summary
if {![file exists $reports/4_route_drc.rpt]} {
  error "the router wrote no report of its violations"
}
set handle [open $reports/4_route.rpt a]
set drc [open $reports/4_route_drc.rpt]
puts $handle "router DRC markers: [regexp -all -line {^\s*violation type} [read $drc]]"
close $drc
puts $handle "antenna violations after global route repair: $antennas_global"
puts $handle "antenna violations after detailed route: $antennas_routed"
puts $handle "fill cells: [llength [get_cells -filter {ref_name =~ sg13g2_fill_*}]]"
close $handle

# Timing on extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/5_fill.spef
read_extraction $results/5_fill.spef
report_slack 5_fill
