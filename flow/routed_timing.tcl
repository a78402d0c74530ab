source [file join [file dirname [file normalize [info script]]] settings.tcl]

set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
foreach cell $macro_cells {
  read_lef $sram_dir/lef/$cell.lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
set stage $::env(TIMING_STAGE)
read_db $build_dir/$stage.odb

set ::clock_tree_built 1
source $flow_dir/scenes.tcl
source $flow_dir/summary.tcl

# extraction
# The rules are nominal. Capacitance is taken 12% higher at the slow corner and
# 12% lower at the fast one, which is the spread of the kit's other rule sets.
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/$stage.spef
set file [open $build_dir/$stage.spef]
set nominal [read $file]
close $file
foreach {corner scale} {slow 1.12 fast 0.88} {
  set spef $build_dir/${stage}_$corner.spef
  set file [open $spef w]
  puts -nonewline $file [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
  close $file
  set scenes [list $corner shift_$corner]
  if {$flow_variant eq "lp"} {
    lappend scenes capture_$corner
  }
  foreach scene $scenes {
    read_spef -corner $scene $spef
  }
}

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
set scenes {slow fast shift_slow shift_fast}
if {$flow_variant eq "lp"} {
  lappend scenes capture_slow capture_fast
}
foreach scene $scenes {
  report_checks -path_delay min_max -scenes $scene
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew
write_summary $build_dir/${stage}_timing.rpt
if {$flow_variant eq "lp"} {
  source $flow_dir/gating_slack.tcl
  write_gating_slack $build_dir/${stage}_gating.rpt
}
