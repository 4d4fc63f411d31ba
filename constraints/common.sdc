# Electrical environment shared by every mode

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads at every port, clocks included
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [concat [all_inputs] [all_outputs]]
set_load 0.040 [get_ports axi_*]

# Liberty fanout limit, which binds the clock tree too
set_max_fanout 8 [current_design]
