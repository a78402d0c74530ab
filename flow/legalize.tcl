# Release 1.2: each clock gate next to the registers that it drives, at their centroid, so that
# its gated branch stays short; legalization then finds it a site.
if {$flow_variant eq "lp"} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} {
      error "clock gate [$inst getName] drives no register"
    }
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    incr moved
  }
  puts "clock gates: $moved placed at the centroid of their registers"
}

# drive limits, the scan enable tree among them
repair_design

detailed_placement
check_placement

estimate_parasitics -placement
set report [open $build_dir/5_place.rpt w]
puts $report "worst_slack_ns [format %.3f [worst_slack -max]]"
puts $report "total_negative_slack_ns [format %.3f [total_negative_slack -max]]"
close $report
