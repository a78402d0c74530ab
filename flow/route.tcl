set ::clock_tree_built 1
source $flow_dir/scenes.tcl
source $flow_dir/summary.tcl

# global route
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route {*}$::env(FLOW_GLOBAL_ROUTE_OPTIONS) -congestion_report_file $build_dir/7_route_congestion.rpt
estimate_parasitics -global_routing
write_summary $build_dir/7_route_global.rpt

# repair on the global routes
# Release 2.0 repairs drive limits with a margin, since the detailed route of a net that
# crosses a macro comes out longer than its global route (run 30).
if {$flow_derivative in {l4 lp4}} {
  repair_design -slew_margin $l4_route_slew_margin -cap_margin $l4_route_slew_margin
} else {
  repair_design
}
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Release 2.1: port groups of the core tree again, on the global routes
if {$flow_derivative eq "lp4"} {
  set port_parasitics -global_routing
  source $flow_dir/port_groups.tcl
  check_placement
}
global_route {*}$::env(FLOW_GLOBAL_ROUTE_OPTIONS) -congestion_report_file $build_dir/7_route_congestion.rpt

# antennas
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement

# detailed route
detailed_route -output_drc $build_dir/7_route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer TopMetal1
check_antennas -report_file $build_dir/7_route_antenna.rpt

# fill
filler_placement $filler_cells
global_connect
check_placement

estimate_parasitics -global_routing
write_summary $build_dir/7_route.rpt
