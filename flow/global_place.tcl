# Global placement and scan stitching of the icache block

set flow_dir [file dirname [info script]]
set results $::env(RESULTS)
set_thread_count $::env(THREADS)

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $results/1_floorplan.odb

# scan_en and test_mode are timed rather than held, so the shift paths are repaired too.
set ::test_inputs_free 1
read_sdc $::env(SDC_FUNC)
set_extraction_rules_file $::env(RCX_RULES)

# Plain flops never come back, and clock gates come only from the RTL's wrapper.
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_* sg13g2_dfrbpq_*}

# Placement
# The cells fill about a third of the room that the SRAMs leave, so a target density
# of 0.6 lets them gather at the SRAM pins and in the windows without crowding.
global_placement -timing_driven -routability_driven -density 0.6

# Scan chains by location
source [file join $flow_dir scan.tcl]
stitch_scan_chains $results/scan_chains.txt

# Legal sites, so that this database can be checked and timed as it stands
detailed_placement
check_placement

# Constraint coverage
# Every endpoint must be timed: an unconstrained one is a hole in the constraints.
set coverage_file $results/2_1_gpl.unconstrained.rpt
check_setup -verbose -unconstrained_endpoints > $coverage_file
set handle [open $coverage_file]
set coverage [read $handle]
close $handle
if {[string trim $coverage] ne ""} {
  if {![regexp {There (?:are|is) ([0-9]+) unconstrained endpoint} $coverage -> count]} {
    error "global placement: cannot read $coverage_file"
  }
  error "global placement: $count unconstrained endpoints, listed in $coverage_file"
}

write_db $results/2_1_gpl.odb
write_def $results/2_1_gpl.def
