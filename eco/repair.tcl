set block [ord::get_db_block]
set ::clock_tree_built 1
source [file join $flow_dir .. eco scenes.tcl]
read_extraction $build_dir/eco_1_route
write_eco_summary $build_dir/eco_1_route_timing.rpt
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 5 -format end

# connections before repair, to find the nets that it touches
proc connections {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  dict set before [$net getName] [connections $net]
}
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
global_route {*}$::env(FLOW_GLOBAL_ROUTE_OPTIONS) -start_incremental

# Repair adds buffers and sizes only the cells of the patch. The released cells keep
# their masters and places, so that the frozen placement holds.
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]] && ![[$inst getMaster] isFiller]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
# The released layout keeps about 0.07 ns of hold at the fast corner on the flow's parasitics,
# below the release's repair margin, so a smaller margin pads only the ends that the patch moved.
set eco_hold_margin 0.05
repair_design
repair_timing -setup -skip_buffer_removal -skip_cell_moves
repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]] && ![[$inst getMaster] isFiller]} {
    unset_dont_touch [get_cells [$inst getName]]
  }
}

# only new cells move
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]] && [$inst getPlacementStatus] ne "NONE"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name] && [$block findInst $name] ne "NULL"} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}

# routes of the nets whose pins changed
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [connections $net]} {
    lappend touched $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "eco: repair touched [llength $touched] nets"
set file [open $build_dir/eco_2_repair_nets.txt w]
puts $file [join [lsort $touched] \n]
close $file
global_route {*}$::env(FLOW_GLOBAL_ROUTE_OPTIONS) -end_incremental

repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement
detailed_route -output_drc $build_dir/eco_2_repair_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer TopMetal1
check_antennas -report_file $build_dir/eco_2_repair_antenna.rpt
filler_placement $filler_cells
global_connect
check_placement

read_extraction $build_dir/eco_2_repair
write_eco_summary $build_dir/eco_2_repair_timing.rpt
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
