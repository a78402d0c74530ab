source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set_thread_count $::env(LANE_REPORT_THREADS)
set database $::env(LANE_REPORT_DB)
set report_path $::env(LANE_REPORT)

read_lef $tech_lef
read_lef $cell_lef
foreach cell $macro_cells {
  read_lef $sram_dir/lef/$cell.lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $database
read_sdc $sdc_func
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $flow_dir/lanes.tcl

proc box_um {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# channels between each facing pair of banks, and their east mouths
set banks {}
foreach index {0 1 2 3} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "u_bank$index.*" [$inst getName]]} {
      lappend banks [box_um [$inst getBBox]]
    }
  }
}
if {[llength $banks] != 4} {
  error "expected four banks, found [llength $banks]"
}
lassign $banks bank0 bank1 bank2 bank3
set column_x0 [lindex $bank0 0]
set column_x1 [lindex $bank0 2]
set areas [dict create \
  "channel A" [list $column_x0 [lindex $bank0 3] $column_x1 [lindex $bank2 1]] \
  "channel B" [list $column_x0 [lindex $bank1 3] $column_x1 [lindex $bank3 1]] \
  "east mouth A" [list [expr {$column_x1 - 40.0}] [lindex $bank0 3] [expr {$column_x1 + 40.0}] [lindex $bank2 1]] \
  "east mouth B" [list [expr {$column_x1 - 40.0}] [lindex $bank1 3] [expr {$column_x1 + 40.0}] [lindex $bank3 1]] \
  "bank column" [list $column_x0 [lindex $bank0 1] $column_x1 [lindex $bank3 3]]]
set region [lane_region_box]
if {[llength $region]} {
  dict set areas "lane region" $region
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

# lane cells by place
set lanes [lane_instances]
set counts [dict create]
set area_total 0.0
set xs {}
set ys {}
foreach inst $lanes {
  set box [box_um [$inst getBBox]]
  set x [expr {([lindex $box 0] + [lindex $box 2]) / 2.0}]
  set y [expr {([lindex $box 1] + [lindex $box 3]) / 2.0}]
  lappend xs $x
  lappend ys $y
  dict for {name area} $areas {
    if {[inside $x $y $area]} {
      dict incr counts $name
    }
  }
}
set names [open $report_path.names w]
foreach inst $lanes {
  puts $names [$inst getName]
}
close $names
set report [open $report_path w]
puts $report "lane cells [llength $lanes]"
dict for {name area} $areas {
  set count [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
  puts $report [format "lane cells in %s (%.1f %.1f %.1f %.1f) %d" $name {*}$area $count]
}
puts $report [format "lane cells span x %.1f to %.1f, y %.1f to %.1f" \
  [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]

# slack at the lane registers
proc worst_of {ends} {
  if {![llength $ends]} {
    error "no timing path"
  }
  set worst [lindex $ends 0]
  foreach path_end $ends {
    if {[$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  return [expr {[$worst slack] * 1e9}]
}

estimate_parasitics -placement
set data_pins {}
set clock_pins {}
foreach inst [lane_registers] {
  if {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
    lappend data_pins [get_pins [$inst getName]/D]
    lappend clock_pins [get_pins [$inst getName]/CLK]
  }
}
puts $report [format "worst slack into the lane registers %.3f ns" \
  [worst_of [find_timing_paths -to $data_pins -path_delay max -group_path_count 1]]]
puts $report [format "worst slack from the lane registers %.3f ns" \
  [worst_of [find_timing_paths -from $clock_pins -path_delay max -group_path_count 1]]]
puts $report [format "worst slack %.3f ns" [worst_slack -max]]

# trial global route, overflow by layer in each area
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $report_path.congestion.rpt
write_guides $report_path.guides
close $report
puts "lane report written to $report_path"
