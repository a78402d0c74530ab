# every clock
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# centroid input
set_load 0.010 [get_ports cin_* -filter "direction == output"]

# marker output
set_load 0.020 [get_ports mout_* -filter "direction == output"]

# apb
set_load 0.010 [get_ports apb_* -filter "direction == output"]

# interrupt
set_load 0.010 [get_ports irq]

# scan
set_load 0.010 [get_ports scan_out*]
