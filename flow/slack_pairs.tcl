# Setup slack of every timed endpoint of one stage's database, at the slow corner and
# 110 MHz (CLK_PERIOD where set), as that stage's repair sees it. The derivation of the
# setup repair margins (Design specification, section "Timing budget") compares these
# figures with the sign-off run's own slack of the same endpoints: make margin-study.
#
# PAIRS_ODB         stage database
# PAIRS_TREE        0 before the clock tree (ideal clocks), 1 after it
# PAIRS_PARASITICS  placement, global_route, or a SPEF file
# PAIRS_OUT         endpoint and slack in ns, one per line, tab-separated
# PAIRS_LOOKUP_OUT  optional: the worst path to each endpoint class of the BTIC lookup
#                   (class, any or lookup, slack in ns, endpoint, startpoint), tab-separated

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

# Endpoint classes of the BTIC lookup (specification, section on the 64-entry derivative).
# A lookup path is one through the first cells behind the entry array's tag, slot and valid
# flops, the comparators, which the fetch address reaches as well. For each class the
# table gives the worst path of any kind and the worst lookup path.
if {[info exists ::env(PAIRS_LOOKUP_OUT)]} {
  set entry_flops [get_cells {u_btic.g_entry\[*\].tag\[*\]* u_btic.g_entry\[*\].slot\[*\]* u_btic.g_entry\[*\].valid*}]
  set compare_cells {}
  foreach net [get_nets -of_objects [get_pins -of_objects $entry_flops -filter "direction == output"]] {
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {![string match "*dfrbp*" [get_property $cell ref_name]]} {
        lappend compare_cells $cell
      }
    }
  }
  set compare_outputs [get_pins -of_objects [lsort -unique $compare_cells] -filter "direction == output"]
  puts "lookup: [llength $entry_flops] entry flops, [llength $compare_outputs] comparator outputs"
  set srams_btic {u_btic.u_target_sram.u_macro u_btic.u_instruction_sram.u_macro}
  set srams_cache {g_way\[*\].u_data_sram.u_macro g_way\[*\].u_predecode_sram.u_macro g_tag\[*\].u_tag_sram.u_macro}
  set classes [dict create \
    btic_sram_enable_address [concat {*}[lmap sram $srams_btic {list $sram/A_MEN $sram/A_REN $sram/A_ADDR*}]] \
    cache_sram_enable_address [concat {*}[lmap sram $srams_cache {list $sram/A_MEN $sram/A_REN $sram/A_ADDR*}]] \
    entry_clock_gate_enable {u_btic.g_entry\[*\].u_gate.u_gate/GATE} \
    memo {u_fetch_addr.memo_*/D u_fetch_addr.a_memo*/D u_tag.s_memo*/D}]
  set handle [open $::env(PAIRS_LOOKUP_OUT) w]
  dict for {class patterns} $classes {
    set pins [get_pins $patterns]
    puts "lookup: class $class, [llength $pins] endpoints"
    foreach {kind through} [list any {} lookup [list -through $compare_outputs]] {
      set paths [find_timing_paths -path_delay max -to $pins {*}$through -group_path_count 1 -endpoint_path_count 1]
      if {![llength $paths]} {
        puts $handle [format "%s\t%s\tnone\t-\t-" $class $kind]
        continue
      }
      set path [lindex $paths 0]
      puts $handle [format "%s\t%s\t%.4f\t%s\t%s" $class $kind [expr {[$path slack] * 1e9}] \
        [get_full_name [$path endpoint]] [get_full_name [$path startpoint]]]
    }
  }
  close $handle
}
