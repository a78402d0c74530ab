# both modes at the slow and the fast corner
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

if {$flow_variant eq "lp"} {
  set_mode capture
  define_scene capture_slow -mode capture -liberty $slow_libs
  define_scene capture_fast -mode capture -liberty $fast_libs
  read_sdc -mode capture $lp_sdc_capture
}

set_mode func
source $platform_dir/setRC.tcl
