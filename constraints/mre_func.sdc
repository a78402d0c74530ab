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
# bound rst_n to one core period at the core and apb reset synchronizers, which it asserts asynchronously
set core_reset_sync [get_pins {u_core_reset.stage*/RESET_B u_apb_core_reset.stage*/RESET_B}]
set_max_delay 8.474 -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_sync
# bound presetn to one pclk period at the apb reset synchronizer, which it asserts asynchronously
set apb_reset_sync [get_pins u_apb_reset.stage*/RESET_B]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports presetn] -to $apb_reset_sync

# clk and pclk crossing
# the apb request and its held data enter the core registers and the calibration write port behind
# the request synchronizer, so each path is bounded by one core period instead of a clock relation
set core_side [get_pins {u_registers.*/D u_cal.*/D}]
set_max_delay 8.474 -ignore_clock_latency -from [get_clocks pclk] -to $core_side
# no hold check into the core side, as pclk and clk are asynchronous
set_false_path -hold -from [get_clocks pclk] -to $core_side
# the acknowledge and the held read data enter the apb side behind the acknowledge synchronizer,
# so each path is bounded by one core period
set bus_side [get_pins u_apb.*/D]
set_max_delay 8.474 -ignore_clock_latency -from [get_clocks clk] -to $bus_side
# no hold check into the apb side, as clk and pclk are asynchronous
set_false_path -hold -from [get_clocks clk] -to $bus_side

# scan links between the domains
# a chain may pass from one domain's flop to the other's scan data pin, which loads only in shift
# mode, where test_clk clocks both domains; such a link is bounded by one capture period
set core_scan [get_pins {u_bank*/SCD u_cal.*/SCD u_core_reset.*/SCD u_ctrl.*/SCD u_fetch.*/SCD u_group*/SCD u_ingest.*/SCD u_line.*/SCD u_out.*/SCD u_point_list.*/SCD u_registers.*/SCD u_track.*/SCD u_tri.*/SCD}]
set_max_delay 8.474 -ignore_clock_latency -from [get_clocks pclk] -to $core_scan
# no hold check on a link from pclk into the core, as the clocks are asynchronous
set_false_path -hold -from [get_clocks pclk] -to $core_scan
# links into the apb flops are bounded by one pclk period
set bus_scan [get_pins u_apb*/SCD]
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk] -to $bus_scan
# no hold check on a link from clk into the apb side, as the clocks are asynchronous
set_false_path -hold -from [get_clocks clk] -to $bus_scan
# a chain that ends on an apb flop reaches scan_out, which carries chain data only in test mode
set_false_path -from [get_clocks pclk] -to [get_ports scan_out*]
