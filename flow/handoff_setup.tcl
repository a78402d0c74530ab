source [file join [file dirname [file normalize [info script]]] settings.tcl]

set_thread_count $::env(HANDOFF_THREADS)
set out_dir $::env(HANDOFF_DIR)

# Level 2 is that of release 1.2 and later: the ideal-clock model keeps the clock
# slew at each bounded register, and shift and capture get timing views. The views
# of 1.0 and 1.1 are written at level 1.
set handoff_level [expr {[info exists ::env(HANDOFF_LEVEL)] ? $::env(HANDOFF_LEVEL) : 1}]
set view_mode [expr {[info exists ::env(HANDOFF_VIEW_MODE)] ? $::env(HANDOFF_VIEW_MODE) : "func"}]
if {$view_mode ne "func" && $handoff_level < 2} {
  error "a timing view of $view_mode needs HANDOFF_LEVEL 2"
}
set view_name [expr {$view_mode eq "func" ? "mre" : "mre_$view_mode"}]
set work_dir $out_dir/work
file mkdir $work_dir

# corners of the views
set corners {slow typ fast}
set typ_libs [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach cell $macro_cells {
  lappend typ_libs $sram_dir/lib/${cell}_typ_1p20V_25C.lib
}

# The typical corner takes the extraction at the nominal rules, which the slow and
# fast files scale by 1.12 and 0.88 in capacitance.
set corner_spef [dict create \
  slow $build_dir/7_route_slow.spef \
  typ $build_dir/7_route.spef \
  fast $build_dir/7_route_fast.spef]

proc read_kit_lefs {} {
  global tech_lef cell_lef macro_cells sram_dir
  read_lef $tech_lef
  read_lef $cell_lef
  foreach cell $macro_cells {
    read_lef $sram_dir/lef/$cell.lef
  }
}
