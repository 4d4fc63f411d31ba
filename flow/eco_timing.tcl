# Timing of an ECO database at one corner, on parasitics given from outside

set corner $::env(ECO_TIMING_CORNER)
if {$corner ni {slow fast}} {
  error "ECO_TIMING_CORNER is $corner, not slow or fast"
}
set out $::env(ECO_TIMING_OUT)
file mkdir [file dirname $out]
set_thread_count $::env(THREADS)

# Libraries of this corner only, as sign-off times each corner in a session of its own
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_TIMING_ODB)
read_spef $::env(ECO_TIMING_SPEF)

# Functional mode, as in the timing reports
set ::clk_period $::env(ECO_TIMING_PERIOD)
set ::clock_tree_built 1
set ::test_inputs_free 0
source constraints/func.sdc

# The port budgets ask for clock arrivals while the SDC is read, and the timer then keeps
# each net's reduced model. Reading the parasitics again, as sign-off does, brings later
# port loads in.
read_spef $::env(ECO_TIMING_SPEF)

# Every driver with a load must have parasitics, or its wire would count as nothing.
# Unused SRAM outputs drive no wire and are left out.
report_parasitic_annotation -report_unannotated > $out.annotation
set handle [open $out.annotation]
set bare {}
foreach line [split [read $handle] \n] {
  set pin [get_pins -quiet [string trim $line]]
  if {$pin ne "" && [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]} {
    lappend bare [get_full_name $pin]
  }
}
close $handle
if {[llength $bare]} {
  error "[llength $bare] loaded drivers have no parasitics in $::env(ECO_TIMING_SPEF), first [lindex $bare 0]"
}

set side [dict get {slow max fast min} $corner]
set check [dict get {slow setup fast hold} $corner]
set handle [open $out w]
puts $handle "layout $::env(ECO_TIMING_ODB)"
puts $handle "parasitics $::env(ECO_TIMING_SPEF)"
puts $handle "corner $corner, clk period $::clk_period ns"
puts $handle ""
set worst {}
foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
  lappend worst [get_property $path slack]
}
puts $handle [format "%-40s %s" "worst $check slack" [format %.3f [tcl::mathfunc::min {*}$worst]]]

# Worst path through each named cell's output
set throughs {}
foreach name $::env(ECO_TIMING_THROUGH) {
  set cell [get_cells -quiet $name]
  if {$cell eq ""} {
    error "no cell $name in $::env(ECO_TIMING_ODB)"
  }
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set path [find_timing_paths -path_delay $side -through $outputs -group_path_count 1]
  if {$path eq ""} {
    error "no constrained path through $name"
  }
  puts $handle [format "%-40s %s" "$check slack through $name" [format %.3f [get_property $path slack]]]
  lappend throughs $outputs
}
close $handle

foreach outputs $throughs {
  report_checks -path_delay $side -through $outputs -format full_clock \
    -fields {capacitance slew fanout nets} -digits 4 >> $out
}
