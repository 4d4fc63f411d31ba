# Final database, netlist, parasitics and hand-off views
# FINISH_VIEW selects the session: unset for the final database, "abstract" for the LEF
# abstract, "sdc" for the resolved constraints of the mode FINISH_MODE, or a corner name
# (slow, fast) for that corner's Liberty view. FINISH_FROM and
# FINAL name the routed database and the stem of what is written (an ECO round's too).
# CLK_PERIOD, where set, is the clk period that the Liberty views are timed at.
# FINISH_SPEF, where set, names the parasitics that a view session reads in place of the
# final SPEF (sign-off's extraction of that corner).

set results $::env(RESULTS)
set source [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "$results/5_fill.odb"}]
set final [expr {[info exists ::env(FINAL)] ? $::env(FINAL) : "$results/6_final"}]
set views ${final}_views
file mkdir $views
set_thread_count $::env(THREADS)
set view [expr {[info exists ::env(FINISH_VIEW)] ? $::env(FINISH_VIEW) : ""}]
set parasitics [expr {[info exists ::env(FINISH_SPEF)] && $::env(FINISH_SPEF) ne "" ? $::env(FINISH_SPEF) : "$final.spef"}]

# Final database and netlist
if {$view eq ""} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
  read_db $source
  write_db $final.odb
  write_def $final.def
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $final.v

  # Parasitics
  # The extraction rules hold one model, so one SPEF serves both corners.
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $final.spef
  exit
}

# LEF abstract
if {$view eq "abstract"} {
  read_db $final.odb
  write_abstract_lef -bloat_occupied_layers $views/icache.lef
  exit
}

# Constraints of one mode as resolved on this layout
# The SDC counts its port budgets from the mean clock arrival with a procedure of the
# sign-off installation. write_sdc gives the same constraints with the reference
# registers named, for a timer that lacks it.
if {$view eq "sdc"} {
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
  read_db $final.odb
  read_spef $parasitics
  set ::clock_tree_built 1
  set ::test_inputs_free 0
  if {[info exists ::env(CLK_PERIOD)] && $::env(CLK_PERIOD) ne ""} {
    set ::clk_period $::env(CLK_PERIOD)
  }
  set mode $::env(FINISH_MODE)
  source [file dirname $::env(SDC_FUNC)]/$mode.sdc
  write_sdc -no_timestamp $views/icache_$mode.sdc
  exit
}

# Liberty view of one corner
# Only this corner's libraries are loaded, because with several the fast view takes the
# slow clock-to-output and hides hold misses at the top. The SDC is a copy without
# set_driving_cell, whose port driver would otherwise enter every arc of the model.
set corner_libs $::env([string toupper $view]_LIBS)
foreach lib $corner_libs {
  read_liberty $lib
}
read_db $final.odb
read_spef $parasitics

set sdc_copy $views/sdc_$view
file mkdir $sdc_copy
foreach sdc [glob [file dirname $::env(SDC_FUNC)]/*.sdc] {
  set handle [open $sdc]
  set lines [split [read $handle] "\n"]
  close $handle
  set handle [open $sdc_copy/[file tail $sdc] w]
  puts -nonewline $handle [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
  close $handle
}
set ::clock_tree_built 1
set ::test_inputs_free 0
if {[info exists ::env(CLK_PERIOD)] && $::env(CLK_PERIOD) ne ""} {
  set ::clk_period $::env(CLK_PERIOD)
}
source $sdc_copy/[file tail $::env(SDC_FUNC)]
write_timing_model -library_name icache_$view $views/icache_$view.lib
