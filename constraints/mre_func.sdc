# clk
create_clock -name clk -period 8.474 [get_ports clk]

# pclk
create_clock -name pclk -period 20.0 [get_ports pclk]

# functional mode
# test_mode low selects clk and pclk at the clock muxes and the synchronized resets
set_case_analysis 0 [get_ports test_mode]
# scan_en is low outside shift, so flops load functional data and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] mre_common.sdc]
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival pclk]

# centroid input
set centroid_in [get_ports cin_* -filter "direction == input"]
set_input_delay {*}$core -max 3.4 $centroid_in
set_input_delay {*}$core -min 0.0 $centroid_in
set_output_delay {*}$core -max 3.4 [get_ports cin_ready]
set_output_delay {*}$core -min 0.0 [get_ports cin_ready]

# marker output
set marker_out [get_ports mout_* -filter "direction == output"]
set_input_delay {*}$core -max 4.2 [get_ports mout_ready]
set_input_delay {*}$core -min 0.0 [get_ports mout_ready]
set_output_delay {*}$core -max 4.2 $marker_out
set_output_delay {*}$core -min 0.0 $marker_out

# frame sync and interrupt
set_input_delay {*}$core -max 3.4 [get_ports frame_sync]
set_input_delay {*}$core -min 0.0 [get_ports frame_sync]
set_output_delay {*}$core -max 3.4 [get_ports irq]
set_output_delay {*}$core -min 0.0 [get_ports irq]

# scan ports hold no functional data in this mode and take the marker output's budget
set_input_delay {*}$core -max 4.2 [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max 4.2 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# apb
set bus_in [get_ports apb_* -filter "direction == input"]
set bus_out [get_ports apb_* -filter "direction == output"]
set_input_delay {*}$bus -max 9.0 $bus_in
set_input_delay {*}$bus -min 0.0 $bus_in
set_output_delay {*}$bus -max 9.0 $bus_out
set_output_delay {*}$bus -min 0.0 $bus_out

# resets
# bound rst_n to one core period, because it asserts the core and apb reset synchronizers asynchronously
set_max_delay 8.474 -ignore_clock_latency -from [get_ports rst_n]
# no hold check on rst_n, whose release is synchronized in each domain
set_false_path -hold -from [get_ports rst_n]
# bound presetn to one pclk period, because it asserts the apb reset synchronizer asynchronously
set_max_delay 20.0 -ignore_clock_latency -from [get_ports presetn]
# no hold check on presetn, whose release is synchronized
set_false_path -hold -from [get_ports presetn]

# clk and pclk crossing
# bound the apb request and its held data to one core period, as they enter the core behind a two-flop synchronizer
set_max_delay 8.474 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# bound the acknowledge and the held read data to one core period, as they enter the apb side behind a two-flop synchronizer
set_max_delay 8.474 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# no hold check from pclk to clk, which are asynchronous
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# no hold check from clk to pclk, which are asynchronous
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
