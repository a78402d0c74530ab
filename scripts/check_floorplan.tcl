source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

# targets
set target_aspect 1.5
set aspect_tolerance 0.005
set target_utilization 0.52
# releases 2.0 and 2.1 take the four-lane netlist into the outline of 1.1 (physical plan, section
# Release 2.0 four-lane derivative), and releases 1.3 and 2.2 the netlists with the larger
# triangulation unit (physical plan, section Releases 1.3 and 2.2)
if {$mend_parts} {
  set target_floorplan_utilization [expr {$flow_derivative eq "lp4" ? 0.6725 : 0.6450}]
} else {
  set target_floorplan_utilization [expr {$flow_derivative in {l4 lp4} ? 0.5465 : $target_utilization}]
}
set utilization_tolerance 0.01
set target_keepout_width 0.25
set target_keepout_height [expr {1.0 / 3.0}]
set least_pin_edge_halo 40.0
set least_clock_clearance 40.0
set target_chains 8
set chain_tolerance_share 0.01
set all_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set forbidden_layer TopMetal2

set failures 0
proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "ok: $message"
  } else {
    puts "FAIL: $message"
    incr ::failures
  }
}

read_lef $tech_lef
read_lef $cell_lef
foreach cell $macro_cells {
  read_lef $sram_dir/lef/$cell.lef
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc near {a b} {
  return [expr {abs($a - $b) < 0.01}]
}

# settings
expect {$utilization == $target_utilization} "utilization setting $utilization"
expect {$aspect_ratio == $target_aspect} "aspect ratio setting $aspect_ratio"
expect {$keepout_width_share == $target_keepout_width} "keep-out width share $keepout_width_share"
expect {abs($keepout_height_share - $target_keepout_height) < 1e-6} "keep-out height share $keepout_height_share"
expect {$pin_edge_halo >= $least_pin_edge_halo} "pin edge halo $pin_edge_halo um"
expect {$group_table_clearance >= $least_clock_clearance} "group table clearance $group_table_clearance um"
expect {$scan_chains == $target_chains} "scan chain setting $scan_chains"
lassign [split $signal_layers -] low_layer high_layer
expect {$low_layer in $all_layers && $high_layer in $all_layers} "signal layers $signal_layers"
expect {[lsort $keepout_layers] eq [lsort $all_layers]} "keep-out layers $keepout_layers"

# floorplan
read_def $::env(CHECK_FLOORPLAN)
set block [ord::get_db_block]
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set aspect [expr {$die_width / $die_height}]
expect {abs($aspect / $target_aspect - 1.0) <= $aspect_tolerance} [format "outline %.2f x %.2f um, aspect %.4f" $die_width $die_height $aspect]

# keep-out from its placement blockage
set keepout {}
foreach blockage [$block getBlockages] {
  set box [box_um [$blockage getBBox]]
  if {[near [lindex $box 2] $die_x1] && [near [lindex $box 3] $die_y1]} {
    set keepout $box
  }
}
expect {[llength $keepout] == 4} "keep-out blockage at the northeast corner"
if {[llength $keepout] != 4} {
  set keepout [list $die_x1 $die_y1 $die_x1 $die_y1]
}
lassign $keepout keep_x0 keep_y0
set share_x [expr {($die_x1 - $keep_x0) / $die_width}]
set share_y [expr {($die_y1 - $keep_y0) / $die_height}]
expect {$share_x >= $target_keepout_width && $share_x <= $target_keepout_width + 0.48 / $die_width} [format "keep-out width share %.4f" $share_x]
expect {$share_y >= $target_keepout_height && $share_y <= $target_keepout_height + 3.78 / $die_height} [format "keep-out height share %.4f" $share_y]
foreach name $all_layers {
  set closed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne $name} {
      continue
    }
    lassign [box_um $box] x0 y0 x1 y1
    if {$x0 <= $keep_x0 + 0.001 && $y0 <= $keep_y0 + 0.001 && $x1 >= $die_x1 - 0.001 && $y1 >= $die_y1 - 0.001} {
      set closed 1
    }
  }
  expect {$closed} "keep-out closed on $name"
}
set rows_inside 0
foreach row [$block getRows] {
  if {[overlaps [box_um [$row getBBox]] $keepout]} {
    incr rows_inside
  }
}
expect {$rows_inside == 0} "no rows in the keep-out"

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set inner_x0 [expr {max($keep_x0, $core_x0)}]
set inner_y0 [expr {max($keep_y0, $core_y0)}]
set usable [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - max(0.0, $core_x1 - $inner_x0) * max(0.0, $core_y1 - $inner_y0)}]
set floorplan_utilization [expr {($cell_area + $macro_area) / $usable}]
expect {abs($floorplan_utilization - $target_floorplan_utilization) <= $utilization_tolerance} [format "utilization at the floorplan %.4f" $floorplan_utilization]

# placed design
odb::dbChip_destroy [[ord::get_db] getChip]
read_def $::env(CHECK_PLACED)
set block [ord::get_db_block]

set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [box_um [$inst getBBox]] $keepout]} {
    lappend intruders [$inst getName]
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[overlaps [box_um $sbox] $keepout]} {
        lappend intruders "[$net getName] [[$sbox getTechLayer] getName]"
      }
    }
  }
}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[overlaps [box_um $box] $keepout]} {
        lappend intruders [$term getName]
      }
    }
  }
}
expect {[llength $intruders] == 0} "nothing in the keep-out [lrange $intruders 0 4]"

# layers
set high_shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      if {[[$sbox getTechLayer] getName] eq $forbidden_layer} {
        lappend high_shapes [$net getName]
      }
    }
  }
}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] eq $forbidden_layer} {
        lappend high_shapes [$term getName]
      }
    }
  }
}
expect {[llength $high_shapes] == 0} "nothing on $forbidden_layer [lrange [lsort -unique $high_shapes] 0 4]"

# pins
proc pin_edge {term} {
  upvar die_x1 die_x1 die_y1 die_y1
  set box [box_um [[lindex [$term getBPins] 0] getBBox]]
  lassign $box x0 y0 x1 y1
  if {$x0 <= 0.001} { return west }
  if {$x1 >= $die_x1 - 0.001} { return east }
  if {$y0 <= 0.001} { return south }
  if {$y1 >= $die_y1 - 0.001} { return north }
  return inside
}

set misplaced {}
set supply_pins {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        lappend supply_pins [[$box getTechLayer] getName]
      }
    }
    continue
  }
  if {[llength [$term getBPins]] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  set edge [pin_edge $term]
  set box [box_um [[lindex [$term getBPins] 0] getBBox]]
  switch -glob -- $name {
    cin_* { set wanted west }
    mout_* { set wanted east }
    clk { set wanted north }
    default { set wanted south }
  }
  if {$edge ne $wanted} {
    lappend misplaced "$name $edge"
  } elseif {$wanted eq "east" && [lindex $box 3] > $keep_y0} {
    lappend misplaced "$name beside the keep-out"
  } elseif {$wanted eq "north" && ([lindex $box 2] > $keep_x0 || [lindex $box 0] < $keep_x0 - $least_clock_clearance)} {
    lappend misplaced "$name not next to the keep-out"
  }
}
expect {[llength $misplaced] == 0} "pins on their edges [lrange $misplaced 0 4]"
expect {[llength $supply_pins] > 0 && [lsort -unique $supply_pins] eq "TopMetal1"} "supply pins on [lsort -unique $supply_pins]"

# macros
proc macro_box {cell unit} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $cell && [regexp "(^|\[./\])${unit}(\[./\]|$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    return {}
  }
  set inst [lindex $found 0]
  return [concat [box_um [$inst getBBox]] [$inst getOrient]]
}

set macros [dict create]
foreach {unit cell} [list u_bank0 $bank_cell u_bank1 $bank_cell u_bank2 $bank_cell u_bank3 $bank_cell \
    u_cal $calibration_cell u_group_table $table_cell u_point_list $table_cell \
    u_pos_table $table_cell u_vel_table $table_cell] {
  set entry [macro_box $cell $unit]
  expect {[llength $entry] == 5} "one $cell in $unit"
  if {[llength $entry] != 5} {
    set entry [list 0 0 0 0 none]
  }
  dict set macros $unit $entry
}
foreach unit [dict keys $macros] {
  lassign [dict get $macros $unit] x0 y0 x1 y1 orient
  dict set macros $unit [dict create x0 $x0 y0 $y0 x1 $x1 y1 $y1 orient $orient]
}
proc placed {unit key} {
  return [dict get $::macros $unit $key]
}

# west column
foreach unit {u_bank0 u_bank1 u_bank2 u_bank3} {
  expect {[near [placed $unit x0] [placed u_bank0 x0]] && [placed $unit x0] > $core_x0 && [placed $unit x1] < $die_width / 2.0} "$unit in the west column, clear of the west strip"
}
expect {[placed u_bank0 orient] eq "MX" && [near [placed u_bank0 y0] $core_y0]} "u_bank0 MX on the south edge"
expect {[placed u_bank2 orient] eq "R0" && [placed u_bank2 y0] > [placed u_bank0 y1]} "u_bank2 R0 across channel A from u_bank0"
expect {[placed u_bank1 orient] eq "MX" && [placed u_bank1 y0] >= [placed u_bank2 y1] - 0.001} "u_bank1 MX above u_bank2"
expect {[placed u_bank3 orient] eq "R0" && [placed u_bank3 y0] > [placed u_bank1 y1] && [near [placed u_bank3 y1] $core_y1]} "u_bank3 R0 on the north edge across channel B from u_bank1"

# centre
set southeast_x0 [placed u_pos_table x0]
expect {[placed u_cal orient] eq "MX" && [near [placed u_cal y0] $core_y0] && [placed u_cal x0] > [placed u_bank0 x1] && [placed u_cal x1] < $southeast_x0} "u_cal MX on the south edge between the banks and the tables"
expect {[placed u_group_table orient] eq "R0" && [near [placed u_group_table y1] $core_y1] && [placed u_group_table x0] > [placed u_bank3 x1] && [placed u_group_table x1] <= $keep_x0 - $least_clock_clearance + 0.001} "u_group_table R0 on the north edge, clear of the keep-out"

# southeast
foreach unit {u_pos_table u_vel_table u_point_list} {
  expect {[near [placed $unit x1] $core_x1] && [placed $unit y1] <= $keep_y0 + 0.001 && [placed $unit x0] < $keep_x0} "$unit on the east edge below the keep-out"
}
expect {[placed u_pos_table orient] eq "MX" && [near [placed u_pos_table y0] $core_y0]} "u_pos_table MX on the south edge"
expect {[placed u_vel_table orient] eq "R0" && [placed u_vel_table y0] > [placed u_pos_table y1]} "u_vel_table R0 across the track channel"
expect {[placed u_point_list orient] eq "R0" && [placed u_point_list y0] > [placed u_vel_table y1]} "u_point_list R0 above the track tables"

# pin edges face free core with a clear halo
set cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    lappend cells [box_um [$inst getBBox]]
  }
}
foreach unit [dict keys $macros] {
  if {[placed $unit orient] eq "MX"} {
    set halo [list [placed $unit x0] [placed $unit y1] [placed $unit x1] [expr {[placed $unit y1] + $least_pin_edge_halo}]]
  } else {
    set halo [list [placed $unit x0] [expr {[placed $unit y0] - $least_pin_edge_halo}] [placed $unit x1] [placed $unit y0]]
  }
  set clear [expr {[lindex $halo 1] >= $core_y0 - 0.001 && [lindex $halo 3] <= $core_y1 + 0.001}]
  foreach other [dict keys $macros] {
    if {$other ne $unit && [overlaps $halo [list [placed $other x0] [placed $other y0] [placed $other x1] [placed $other y1]]]} {
      set clear 0
    }
  }
  foreach box $cells {
    if {[overlaps $halo $box]} {
      puts "  $unit halo $halo holds a cell at $box"
      set clear 0
      break
    }
  }
  expect {$clear} "$unit pin edge faces the core with a clear [format %.0f $least_pin_edge_halo] um halo"
}

# scan chains
proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# scan inputs and flops fed by a net, through buffers
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend loads {*}[scan_loads [$out getNet]]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend loads $inst
    }
  }
  return $loads
}

proc reaches_port {net port} {
  foreach term [$net getBTerms] {
    if {[$term getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches_port [$out getNet] $port]} {
          return 1
        }
      }
    }
  }
  return 0
}

# a flop whose output feeds only the D of one other flop, such as a synchronizer's first stage
proc feeds_one_flop {inst} {
  set sinks {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
      lappend sinks $iterm
    }
  }
  return [expr {[llength $sinks] == 1 && [[[lindex $sinks 0] getMTerm] getName] eq "D" && [[lindex $sinks 0] getInst] ne $inst}]
}

set flops 0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"} {
    if {[$inst findITerm SCD] eq "NULL"} {
      lappend plain [$inst getName]
    } else {
      incr flops
    }
  }
}
expect {[llength $plain] == 0} "every flop is a scan flop [lrange $plain 0 4]"

set lengths {}
set chained [dict create]
set faults {}
for {set index 0} {$index < $target_chains} {incr index} {
  set term [$block findBTerm "$scan_in_port\[$index\]"]
  set out_port "$scan_out_port\[$index\]"
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    lappend faults "chain $index has no input"
    continue
  }
  set loads [scan_loads [$term getNet]]
  set length 0
  set last ""
  while {[llength $loads] == 1} {
    set inst [lindex $loads 0]
    if {[dict exists $chained $inst]} {
      lappend faults "chain $index loops at [$inst getName]"
      break
    }
    dict set chained $inst $index
    incr length
    set last $inst
    set loads [scan_loads [[$inst findITerm Q] getNet]]
  }
  if {[llength $loads] > 1} {
    lappend faults "chain $index forks after $length flops"
  }
  if {$last eq "" || ![reaches_port [[$last findITerm Q] getNet] $out_port]} {
    lappend faults "chain $index does not reach $out_port"
  } elseif {[feeds_one_flop $last]} {
    lappend faults "chain $index ends on [$last getName], which only feeds another flop"
  }
  lappend lengths $length
}
expect {[llength $faults] == 0} "scan chains run from scan_in to scan_out [lrange $faults 0 4]"
expect {[dict size $chained] == $flops} "every scan flop on a chain ([dict size $chained] of $flops)"
if {[llength $lengths] > 0} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set allowed [expr {max(1, int($chain_tolerance_share * $longest))}]
  expect {[llength $lengths] == $target_chains && $longest - $shortest <= $allowed} "chains balanced within $allowed flops: $lengths"
}

if {$failures == 0} {
  puts "floorplan check: passed"
} else {
  puts "floorplan check: $failures failed"
  exit 1
}
