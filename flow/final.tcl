check_placement

# netlist of the layout, without the fill
write_verilog -remove_cells $filler_cells $build_dir/8_final.v

# views for the stream-out
set views [open $build_dir/8_final_views.txt w]
puts $views "map $layer_map"
puts $views "lef $tech_lef $cell_lef [lmap cell $macro_cells {string cat $sram_dir/lef/$cell.lef}]"
puts $views "gds $stdcell_gds [lmap cell $macro_cells {string cat $sram_dir/gds/$cell.gds}]"
close $views
