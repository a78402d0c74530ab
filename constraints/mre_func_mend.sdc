source [file join [file dirname [info script]] mre_func.sdc]

# apb domain's copy of the core reset
# rst_n enters that copy's synchronizer as data, bounded like the reset synchronizers to one core period
set_max_delay 8.474 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_apb_core_reset.stage1*/D]
