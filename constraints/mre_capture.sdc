# test_clk
create_clock -name test_clk -period 40.0 [get_ports test_clk]

# capture mode
# test_mode high gives both domains test_clk at the clock muxes and the pin resets at the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
# scan_en low loads functional data into every flop, and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# the tester holds the core reset inactive during capture
set_case_analysis 1 [get_ports rst_n]
# the tester holds the apb reset inactive during capture
set_case_analysis 1 [get_ports presetn]

source [file join [file dirname [info script]] mre_common.sdc]
source /opt/signoff/sdc.tcl
set test [at_mean_arrival test_clk]

# scan chains
set_input_delay {*}$test -max 10.0 [get_ports scan_in*]
set_input_delay {*}$test -min 0.0 [get_ports scan_in*]
set_output_delay {*}$test -max 10.0 [get_ports scan_out*]
set_output_delay {*}$test -min 0.0 [get_ports scan_out*]

# functional ports
set data_in [get_ports {cin_* mout_* apb_* frame_sync} -filter "direction == input"]
set data_out [get_ports {cin_* mout_* apb_* irq} -filter "direction == output"]
set_input_delay {*}$test -max 10.0 $data_in
set_input_delay {*}$test -min 0.0 $data_in
set_output_delay {*}$test -max 10.0 $data_out
set_output_delay {*}$test -min 0.0 $data_out
