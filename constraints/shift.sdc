# Scan shift mode

# Both clocks come from the tester at 25 MHz
set shift_period 40.0
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name pclk -period $shift_period [get_ports pclk]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The flow sets clock_tree_built to 1 and sources this file again after clock tree synthesis
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source [file join [file dirname [info script]] common.sdc]

# Shift enable and the reset synchronizer bypass are on throughout shift
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Port budgets: a quarter of the shift period each way for the tester
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]
set tester_budget [expr {$shift_period / 4}]

# Ports on the core clock: chains 0 to 7 and every functional port but APB
set core_inputs [concat \
  [get_ports -filter "direction == input" {fetch_* redir_* instr_* axi_*}] \
  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]]
set core_outputs [concat \
  [get_ports -filter "direction == output" {fetch_* instr_* axi_*}] \
  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]]
set_input_delay {*}$core_clock -max $tester_budget $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max $tester_budget $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# Ports on the APB clock: chain 8 and APB
set apb_inputs [concat [get_ports -filter "direction == input" apb_*] [get_ports {scan_in[8]}]]
set apb_outputs [concat [get_ports -filter "direction == output" apb_*] [get_ports {scan_out[8]}]]
set_input_delay {*}$apb_clock -max $tester_budget $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max $tester_budget $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# Clock domain crossings
# No chain crosses clocks, and the tester need not keep clk and pclk in phase. The
# functional crossings are bounded to one shift period as in functional mode.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $shift_period
# Same bound from the APB side
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $shift_period
# A hold check between asynchronous clocks has no meaning
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Same for the other direction
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Resets
# rst_n and presetn are asynchronous, and with the bypass on they reach every register.
# The tester holds them released through shift, so they are bounded to one shift period.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n presetn}] $shift_period
# Hold and removal from an asynchronous reset have no meaning
set_false_path -hold -from [get_ports {rst_n presetn}]
