# Synthesis of the icache block at the slow corner
# Run from the project root: gatesyn tools/synth.tcl DESIGN_JSON OUTPUT_FOLDER THREADS
lassign $argv design_json out_dir threads
file mkdir $out_dir

# Libraries: standard cells first, since the first library sets the units. The cell
# views are the layout platform's, which the layout and sign-off read too.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $sram_views/lib/${macro}_slow_1p08V_125C.lib
}

# Wire estimate from the technology, not the library's wire load model
read_lef -tech $platform/lef/sg13g2_tech.lef

# The layout flow swaps plain flops for scan flops after the floorplan, so synthesis
# must not place scan flops itself. The library bars the clock gate, which only the
# clock gate wrapper instantiates.
set_dont_use {sg13g2_sdfrbp_* sg13g2_sdfrbpq_*}
unset_dont_use sg13g2_slgcp_1

# RTL in the order that design.json lists it
set handle [open $design_json]
set design [read $handle]
close $handle
regexp {"files"\s*:\s*\[([^]]*)\]} $design -> file_list
read_rtl -top icache {*}[regexp -all -inline {[^",\s]+} $file_list]

# Registers keep the names, number and polarity of the RTL, so that the equivalence
# check and the sign-off netlist comparison can pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff constraints/func.sdc

set_thread_count $threads
synthesize -stages $out_dir/stages

report_results
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
write_netlist $out_dir/icache.v
