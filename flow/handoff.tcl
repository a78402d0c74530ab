source [file join [file dirname [file normalize [info script]]] settings.tcl]

# one corner a session, so that each view keeps its own corner's delays
set corner $::env(HANDOFF_CORNER)
set out_dir $::env(HANDOFF_DIR)

read_lef $tech_lef
read_lef $cell_lef
foreach cell $macro_cells {
  read_lef $sram_dir/lef/$cell.lef
}
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $build_dir/8_final.odb
read_sdc $sdc_func
set_propagated_clock [all_clocks]
read_spef $build_dir/7_route_$corner.spef

write_timing_model -library_name mre_$corner $out_dir/mre_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef $out_dir/mre.lef
}
