# drive limits, the scan enable tree among them
repair_design

detailed_placement
check_placement

estimate_parasitics -placement
set report [open $build_dir/5_place.rpt w]
puts $report "worst_slack_ns [format %.3f [worst_slack -max]]"
puts $report "total_negative_slack_ns [format %.3f [total_negative_slack -max]]"
close $report
