# the three modes at the slow and the fast corner
foreach lib $fast_libs {
  read_liberty $lib
}

set_mode func
define_scene slow -mode func -liberty $slow_libs
define_scene fast -mode func -liberty $fast_libs
read_sdc -mode func $sdc_func

set_mode shift
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
read_sdc -mode shift $sdc_shift

set_mode capture
define_scene capture_slow -mode capture -liberty $slow_libs
define_scene capture_fast -mode capture -liberty $fast_libs
read_sdc -mode capture $::env(FLOW_SDC_CAPTURE)

set_mode func
source $platform_dir/setRC.tcl

# extracted parasitics of each corner, as the release's routed timing takes them
proc read_extraction {path} {
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $path.spef
  set file [open $path.spef]
  set nominal [read $file]
  close $file
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set spef ${path}_$corner.spef
    set file [open $spef w]
    puts -nonewline $file [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
    close $file
    foreach scene [list $corner shift_$corner capture_$corner] {
      read_spef -corner $scene $spef
    }
  }
}

proc write_eco_summary {path} {
  set file [open $path w]
  foreach scene {slow fast shift_slow shift_fast capture_slow capture_fast} {
    puts $file [format "setup_wns_ns %s %.3f" $scene [worst_slack -max -scene $scene]]
    puts $file [format "hold_wns_ns %s %.3f" $scene [worst_slack -min -scene $scene]]
    puts $file [format "hold_tns_ns %s %.3f" $scene [total_negative_slack -min -scene $scene]]
  }
  close $file
}
