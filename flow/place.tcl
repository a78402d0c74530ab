# Release 1.2: the nets of the tie cells are held whole through placement, so that no buffer
# tree carries a constant across the die, and each load then gets a tie cell of its own.
if {$flow_variant eq "lp"} {
  set tie_nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend tie_nets [get_nets [[$iterm getNet] getName]]
        }
      }
    }
  }
  set_dont_touch $tie_nets
}
# Release 2.0: the lanes, their registers and the logic that feeds only them, stay in a
# region of their own, so that the placer does not spread them into the bank channels.
if {$flow_derivative in {l4 lp4}} {
  source $flow_dir/lanes.tcl
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lane_region [odb::dbRegion_create $block lanes]
  lassign $l4_lane_region x0 y0 x1 y1
  odb::dbBox_create $lane_region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set lane_group [odb::dbGroup_create $lane_region lanes]
  set lane_cells [lane_instances]
  foreach inst $lane_cells {
    $lane_group addInst $inst
  }
  puts "lanes: [llength $lane_cells] cells in the region ($l4_lane_region)"
}
global_placement -timing_driven -density $place_density
if {$flow_variant eq "lp"} {
  unset_dont_touch $tie_nets
}

# the chains follow the placement, and the cells then settle around their new nets
source $flow_dir/scan.tcl
global_placement -incremental -density $place_density
if {$flow_variant eq "lp"} {
  foreach port $lp_tie_ports {
    repair_tie_fanout $port
  }
}

estimate_parasitics -placement
set report [open $build_dir/4_place_global.rpt w]
puts $report "worst_slack_ns [format %.3f [worst_slack -max]]"
puts $report "total_negative_slack_ns [format %.3f [total_negative_slack -max]]"
close $report
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -path_group clk
