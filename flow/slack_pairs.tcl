# Setup slack of every timed endpoint of one stage's database, at the slow corner and
# 110 MHz (CLK_PERIOD where set), as that stage's repair sees it. The derivation of the
# setup repair margins (Design specification, section "Timing budget") compares these
# figures with the sign-off run's own slack of the same endpoints: make margin-study.
#
# PAIRS_ODB         stage database
# PAIRS_TREE        0 before the clock tree (ideal clocks), 1 after it
# PAIRS_PARASITICS  placement, global_route, or a SPEF file
# PAIRS_OUT         endpoint and slack in ns, one per line, tab-separated

set_thread_count $::env(THREADS)
source [file join [file dirname [info script]] wires.tcl]
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(PAIRS_ODB)
wire_rules slow

switch -- $::env(PAIRS_PARASITICS) {
  placement {
    set parasitics {estimate_parasitics -placement}
  }
  global_route {
    # The route stage's layer adjustments, so that the estimate is the one its repair used
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    source [file join [file dirname [info script]] routing_capacity.tcl]
    global_route
    set parasitics {estimate_parasitics -global_routing}
  }
  default {
    set parasitics [list read_extraction $::env(PAIRS_PARASITICS) slow]
  }
}

# The sign-off constraints of the functional mode, test inputs held. The wires come
# first, because the SDC picks the register nearest the mean clock arrival as the port
# budgets' reference when it is read, as sign-off does. Its port loads count only once
# the wires are read again.
{*}$parasitics
set ::test_inputs_free 0
set ::clock_tree_built $::env(PAIRS_TREE)
source $::env(SDC_FUNC)
{*}$parasitics

set handle [open $::env(PAIRS_OUT) w]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  puts $handle [format "%s\t%.4f" [get_full_name [$path endpoint]] [expr {[$path slack] * 1e9}]]
}
close $handle
