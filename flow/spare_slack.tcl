# Worst setup slack of each cell's outputs on the routed 110 MHz database, at the raised
# clock, for the spare plan

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(SPARE_FROM)
read_spef $::env(SPARE_SPEF)
set ::clk_period $::env(SPARE_PERIOD)
set ::clock_tree_built 1
set ::test_inputs_free 0
source $::env(SDC_FUNC)
read_spef $::env(SPARE_SPEF)

set handle [open $::env(SPARE_SLACK) w]
foreach cell [get_cells *] {
  set worst ""
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  puts $handle "[get_full_name $cell]\t$worst"
}
close $handle
report_worst_slack -max -digits 3
