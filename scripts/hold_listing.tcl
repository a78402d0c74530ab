source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set_thread_count $::env(HOLD_THREADS)
set out_dir $::env(HOLD_LISTING_DIR)
set count $::env(HOLD_PATHS)
file mkdir $out_dir

read_lef $tech_lef
read_lef $cell_lef
foreach cell $macro_cells {
  read_lef $sram_dir/lef/$cell.lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(HOLD_DB)

set ::clock_tree_built 1
source $flow_dir/scenes.tcl

# parasitics of the routed layout, scaled by corner as the flow wrote them
foreach corner {slow fast} {
  set spef $build_dir/7_route_$corner.spef
  if {![file exists $spef]} {
    error "no parasitics $spef"
  }
  foreach scene [list $corner shift_$corner] {
    read_spef -corner $scene $spef
  }
}

# worst hold paths of every scene, one for each endpoint
set corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
foreach {corner label} $corners {
  foreach {mode scene} [list func $corner shift shift_$corner] {
    report_checks -path_delay min -scenes $scene -group_path_count $count -endpoint_path_count 1 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $out_dir/${mode}_${label}_hold.rpt
  }
}

# shift paths between the registers of the two clock trees
set_mode func
set apb_registers [all_registers -clock pclk -cells]
set core_registers [all_registers -clock clk -cells]
foreach {corner label} $corners {
  report_checks -path_delay min -scenes shift_$corner -from $apb_registers -to $core_registers \
    -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 4 \
    > $out_dir/shift_${label}_across.rpt
  report_checks -path_delay min -scenes shift_$corner -from $core_registers -to $apb_registers \
    -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 4 \
    >> $out_dir/shift_${label}_across.rpt
}
puts "hold listing: written to $out_dir"
