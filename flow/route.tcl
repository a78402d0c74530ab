set ::clock_tree_built 1
source $flow_dir/scenes.tcl
source $flow_dir/summary.tcl

# global route
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route {*}$::env(FLOW_GLOBAL_ROUTE_OPTIONS) -congestion_report_file $build_dir/7_route_congestion.rpt
estimate_parasitics -global_routing
write_summary $build_dir/7_route_global.rpt

# repair on the global routes
# Release 2.0 repairs drive limits with a margin, since the detailed route of a net that
# crosses a macro comes out longer than its global route (run 30).
# Releases 1.3 and 2.2 keep wider margins of their own (settings).
if {$mend_parts} {
  repair_design -slew_margin $mend_route_slew_margin -cap_margin $mend_route_slew_margin
  repair_timing -setup -setup_margin $mend_route_setup_margin
} elseif {$flow_derivative eq "l4"} {
  repair_design -slew_margin $l4_route_slew_margin -cap_margin $l4_route_slew_margin
  repair_timing -setup
} else {
  repair_design
  repair_timing -setup
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Release 2.1: port groups of the core tree again, on the global routes
if {$flow_derivative eq "lp4"} {
  set port_parasitics -global_routing
  source $flow_dir/port_groups.tcl
  check_placement
}
global_route {*}$::env(FLOW_GLOBAL_ROUTE_OPTIONS) -congestion_report_file $build_dir/7_route_congestion.rpt

# antennas
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement

# detailed route
detailed_route -output_drc $build_dir/7_route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer TopMetal1
check_antennas -report_file $build_dir/7_route_antenna.rpt

# fill
filler_placement $filler_cells
global_connect
check_placement

estimate_parasitics -global_routing
write_summary $build_dir/7_route.rpt

# Releases 1.3 and 2.2: setup, slew, capacitance and hold repaired once more on the extracted
# detailed routes, since the margins of the repair on the global routes do not cover every
# path of the larger triangulation unit (run 47). Cells may be sized and buffers added; every
# net whose pins, or whose cells' masters or places, changed is routed again.
if {$mend_parts} {
  proc read_routed_extraction {path} {
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $path.spef
    set file [open $path.spef]
    set nominal [read $file]
    close $file
    foreach {corner scale} {slow 1.12 fast 0.88} {
      set spef ${path}_$corner.spef
      set file [open $spef w]
      puts -nonewline $file [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
      close $file
      foreach scene [list $corner shift_$corner capture_$corner] {
        read_spef -corner $scene $spef
      }
    }
  }
  proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
  }
  proc cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }

  # 2.2's first pass routes about 4,900 nets again and leaves a few paths under the bound,
  # and so does its second on the 580 nets that it routes again (run 49), so it takes three
  set mend_routed_passes [expr {$flow_derivative eq "lp4" ? 3 : 1}]
  set block [ord::get_db_block]
  for {set pass 1} {$pass <= $mend_routed_passes} {incr pass} {
    remove_fillers
    read_routed_extraction $build_dir/7_route_before_repair_$pass
    write_summary $build_dir/7_route_before_repair_$pass.rpt
    report_checks -path_delay max -group_path_count 5 -format end

    set pins_before [dict create]
    foreach net [$block getNets] {
      dict set pins_before [$net getName] [net_pins $net]
    }
    set cells_before [dict create]
    foreach inst [$block getInsts] {
      dict set cells_before [$inst getName] [cell_state $inst]
    }

    global_route {*}$::env(FLOW_GLOBAL_ROUTE_OPTIONS) -start_incremental

    # Release 2.2: port registers moved toward their group's median on this pass's
    # extraction, ahead of the repair, so that it times the new arrivals
    if {$flow_derivative eq "lp4"} {
      set lp4_sink_window 0.025
      set lp4_sink_reach 80
      source $flow_dir/port_sinks.tcl
    }

    # 2.2's nets routed again by this repair came out over the slew limit by the point list's
    # SRAM (run 49), so its repair here keeps the margins of the repair on the global routes
    if {$flow_derivative eq "lp4"} {
      repair_design -slew_margin $mend_route_slew_margin -cap_margin $mend_route_slew_margin
    } else {
      repair_design
    }
    repair_timing -setup -setup_margin $mend_routed_setup_margin -skip_buffer_removal
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement

    set touched [dict create]
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL"} {
            dict set touched [[$iterm getNet] getName] 1
          }
        }
      }
    }
    foreach net [$block getNets] {
      set name [$net getName]
      if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set touched $name 1
      }
    }
    foreach name [dict keys $touched] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "route repair, pass $pass: [llength [$block getInsts]] instances, [dict size $touched] nets routed again"
    global_route {*}$::env(FLOW_GLOBAL_ROUTE_OPTIONS) -end_incremental

    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    check_placement
    detailed_route -output_drc $build_dir/7_route_repair_drc_$pass.rpt -bottom_routing_layer Metal2 -top_routing_layer TopMetal1
    check_antennas -report_file $build_dir/7_route_antenna.rpt
    filler_placement $filler_cells
    global_connect
    check_placement
  }

  estimate_parasitics -global_routing
  write_summary $build_dir/7_route.rpt
}
