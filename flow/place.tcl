global_placement -timing_driven -density $place_density

# the chains follow the placement, and the cells then settle around their new nets
source $flow_dir/scan.tcl
global_placement -incremental -density $place_density

estimate_parasitics -placement
set report [open $build_dir/4_place_global.rpt w]
puts $report "worst_slack_ns [format %.3f [worst_slack -max]]"
puts $report "total_negative_slack_ns [format %.3f [total_negative_slack -max]]"
close $report
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -path_group clk
