# Functional mode

# Core clock. The clock-raise revision sets clk_period to 8.696 (115 MHz) and keeps
# every port budget below in ns.
if {![info exists ::clk_period]} {
  set ::clk_period 9.09
}
create_clock -name clk -period $::clk_period [get_ports clk]
# Setup uncertainty is 3% of the period, rounded up to the picosecond, and never less than
# the specification's 0.273 ns, which the clock-raise revision keeps at 115 MHz
set_clock_uncertainty -setup [expr {max(0.273, ceil(30.0 * $::clk_period) / 1000.0)}] [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB clock, asynchronous to clk
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# The flow sets clock_tree_built to 1 and sources this file again after clock tree synthesis
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source [file join [file dirname [info script]] common.sdc]

# Test inputs
# The layout flow may set test_inputs_free to time scan_en and test_mode instead of
# holding them, so that the stitched shift paths get hold repair.
if {![info exists ::test_inputs_free]} {
  set ::test_inputs_free 0
}
if {!$::test_inputs_free} {
  # Scan shift and the reset synchronizer bypass are off in functional mode
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# Core side: fetch request, redirect and instruction ready in
set core_inputs [get_ports -filter "direction == input" {fetch_* redir_* instr_*}]
set_input_delay {*}$core_clock -max 3.9 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs

# Core side: instructions and fetch ready out
set core_outputs [get_ports -filter "direction == output" {instr_* fetch_*}]
set_output_delay {*}$core_clock -max 3.5 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# AXI read master
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$core_clock -max 4.3 $axi_inputs
set_input_delay {*}$core_clock -min 0.0 $axi_inputs
set_output_delay {*}$core_clock -max 4.3 $axi_outputs
set_output_delay {*}$core_clock -min 0.0 $axi_outputs

# APB slave
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_clock -max 9.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 9.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# Scan ports
# scan_en is held at 0 here, so scan_in reaches no register and scan_out only repeats a
# functional register. The specification gives them no budget in this mode, so each is
# bounded by one core period, and shift mode times them against the tester.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_max_delay -ignore_clock_latency -from $scan_inputs $::clk_period
# No hold requirement on a port that functional mode never samples
set_false_path -hold -from $scan_inputs
set_max_delay -ignore_clock_latency -to $scan_outputs $::clk_period
# No hold requirement on an output that nobody samples in functional mode
set_false_path -hold -to $scan_outputs
if {$::test_inputs_free} {
  set_input_delay {*}$core_clock -max [expr {$::clk_period / 4}] [get_ports {scan_en test_mode}]
  set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_en test_mode}]
}

# Clock domain crossings
# clk and pclk are asynchronous. Every crossing goes through a two-flop synchronizer or is
# held stable until one has passed, so its delay is bounded by one core period instead.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $::clk_period
# Same bound from the APB side
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $::clk_period
# A hold check between asynchronous clocks has no meaning
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Same for the other direction
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Resets
# rst_n and presetn are asynchronous. They reach only reset synchronizers, so their
# delay is bounded by one core period instead of timed against a clock.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n presetn}] $::clk_period
# Hold and removal from an asynchronous reset have no meaning
set_false_path -hold -from [get_ports {rst_n presetn}]
