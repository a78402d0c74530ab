set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell and macro area of the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline
# The usable core is the core less the part of the keep-out inside it, which is
# a quadratic in the die height once the width is tied to it by the aspect ratio.
set ratio $aspect_ratio
set kw $keepout_width_share
set kh $keepout_height_share
set mx $core_margin_x
set my $core_margin_y
set usable [expr {($cell_area + $macro_area) / $utilization}]
set qa [expr {$ratio - $kw * $kh * $ratio}]
set qb [expr {-2.0 * $ratio * $my - 2.0 * $mx + $kw * $ratio * $my + $kh * $mx}]
set qc [expr {3.0 * $mx * $my - $usable}]
set height [expr {(-$qb + sqrt($qb * $qb - 4.0 * $qa * $qc)) / (2.0 * $qa)}]
set width [expr {$ratio * $height}]

# a frozen outline overrides the one derived from the netlist
if {[llength $die_size] == 2} {
  lassign $die_size width height
}

set row_height 3.78
set site_width 0.48
set core_width [expr {round(($width - 2.0 * $mx) / $site_width) * $site_width}]
set core_height [expr {round(($height - 2.0 * $my) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2.0 * $mx}]
set die_height [expr {$core_height + 2.0 * $my}]
set core_x1 [expr {$mx + $core_width}]
set core_y1 [expr {$my + $core_height}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $mx $my $core_x1 $core_y1]

# tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28

# keep-out
# Its corner is rounded outwards to the site and row grid, so it is never
# smaller than its share of the outline.
set keep_x0 [expr {$mx + floor(((1.0 - $kw) * $die_width - $mx) / $site_width) * $site_width}]
set keep_y0 [expr {$my + floor(((1.0 - $kh) * $die_height - $my) / $row_height) * $row_height}]
create_blockage -region [list $keep_x0 $keep_y0 $die_width $die_height]
foreach name $keepout_layers {
  set layer [[ord::get_db_tech] findLayer $name]
  odb::dbObstruction_create $block $layer \
    [expr {round($keep_x0 * $dbu)}] [expr {round($keep_y0 * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]
}

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < round($keep_y0 * $dbu) || [$box xMax] <= round($keep_x0 * $dbu)} {
    continue
  }
  set row_name [$row getName]
  set row_site [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites [expr {(round($keep_x0 * $dbu) - [lindex $origin 0]) / [$row_site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $row_name $row_site {*}$origin $orient HORIZONTAL $sites [$row_site getWidth]
}

# macros
proc macros_of {cell} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $cell} {
      lappend found $inst
    }
  }
  return $found
}

proc macro_named {cell unit} {
  set found {}
  foreach inst [macros_of $cell] {
    if {[regexp "(^|\[./\])${unit}(\[./\]|$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $cell under $unit, found [llength $found]"
  }
  return [lindex $found 0]
}

proc place_at {inst x y orient} {
  set x [expr {round($x * 100.0) / 100.0}]
  set y [expr {round($y * 100.0) / 100.0}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# west column of facing bank pairs
set banks {}
foreach index {0 1 2 3} {
  lappend banks [macro_named $bank_cell u_bank$index]
}
lassign [macro_size [lindex $banks 0]] bank_width bank_height
set bank_x [expr {$mx + $west_strip}]
set bank_east [expr {$bank_x + $bank_width}]
# Banks 2 and 1 stand back to back one row apart: abutted, their edge metal breaks the
# kit's Metal2 spacing and well width rules, which sign-off does not read inside a macro.
set channel_height [expr {($core_height - 4.0 * $bank_height - $bank_gap) / 2.0}]
place_at [lindex $banks 0] $bank_x $my MX
place_at [lindex $banks 2] $bank_x [expr {$my + $bank_height + $channel_height}] R0
place_at [lindex $banks 1] $bank_x [expr {$core_y1 - 2.0 * $bank_height - $channel_height}] MX
place_at [lindex $banks 3] $bank_x [expr {$core_y1 - $bank_height}] R0

# southeast tables around the track channel
set position_table [macro_named $table_cell u_pos_table]
set velocity_table [macro_named $table_cell u_vel_table]
set point_list [macro_named $table_cell u_point_list]
lassign [macro_size $point_list] table_width table_height
set table_x [expr {$core_x1 - $table_width}]
set velocity_y [expr {$my + $table_height + $track_channel}]
place_at $position_table $table_x $my MX
place_at $velocity_table $table_x $velocity_y R0
place_at $point_list $table_x [expr {$keep_y0 - $table_height}] R0

# north centre
set group_table [macro_named $table_cell u_group_table]
set group_x [expr {$keep_x0 - $group_table_clearance - $table_width}]
place_at $group_table $group_x [expr {$core_y1 - $table_height}] R0

# south centre
set calibration [lindex [macros_of $calibration_cell] 0]
lassign [macro_size $calibration] calibration_width calibration_height
set calibration_x [expr {($bank_east + $table_x - $calibration_width) / 2.0}]
place_at $calibration $calibration_x $my MX

# halos
# Rows are cut a little around every macro, and the pin edges get a wider
# blockage so that the router can fan out of the pins.
cut_rows -halo_width_x $side_halo -halo_width_y $side_halo
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  if {[$inst getOrient] eq "MX"} {
    set y0 [expr {double([$box yMax]) / $dbu}]
    set y1 [expr {min($y0 + $pin_edge_halo, $core_y1)}]
  } else {
    set y1 [expr {double([$box yMin]) / $dbu}]
    set y0 [expr {max($y1 - $pin_edge_halo, $my)}]
  }
  if {$y1 > $y0} {
    create_blockage -region [list $x0 $y0 $x1 $y1]
  }
}

# pins
set south_pins {}
set west_pins {}
set east_pins {}
foreach term [$block getBTerms] {
  set name [$term getName]
  switch -glob -- $name {
    cin_* { lappend west_pins $name }
    mout_* { lappend east_pins $name }
    clk { }
    default { lappend south_pins $name }
  }
}

proc span {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return "[expr {double([$box xMin]) / $dbu}]-[expr {double([$box xMax]) / $dbu}]"
}

set mout_low [expr {$my + $table_height + $pin_edge_halo}]
set mout_high [expr {$velocity_y - $pin_edge_halo}]
set clock_low [expr {$group_x + $table_width + 5.0}]
set clock_high [expr {$keep_x0 - 5.0}]
set_io_pin_constraint -pin_names $west_pins -region left:*
set_io_pin_constraint -pin_names $east_pins -region right:$mout_low-$mout_high
set_io_pin_constraint -pin_names $south_pins -region bottom:*
set_io_pin_constraint -pin_names clk -region top:$clock_low-$clock_high

# south pins stay off the edges of the macros that touch it
# Release 1.2 keeps the pins of release 1.1 where they are, since the pin placer follows the
# netlist; their positions are the committed table generated from 1.1's DEF.
if {$flow_variant eq "lp"} {
  source $lp_pin_table
} else {
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance $pin_spacing_tracks -min_distance_in_tracks -corner_avoidance $pin_corner_avoidance \
  -exclude bottom:[span [[lindex $banks 0] getBBox]] \
  -exclude bottom:[span [$calibration getBBox]] \
  -exclude bottom:$table_x-$die_width \
  -exclude top:$keep_x0-$die_width \
  -exclude right:$keep_y0-$die_height
}

set_routing_layers -signal $signal_layers

# record
set file [open $build_dir/1_floorplan.rpt w]
puts $file [format "die_um %.2f %.2f" $die_width $die_height]
puts $file [format "core_um %.2f %.2f %.2f %.2f" $mx $my $core_x1 $core_y1]
puts $file [format "keepout_um %.2f %.2f %.2f %.2f" $keep_x0 $keep_y0 $die_width $die_height]
puts $file [format "cell_area_um2 %.1f" $cell_area]
puts $file [format "macro_area_um2 %.1f" $macro_area]
set usable_core [expr {$core_width * $core_height - ($core_x1 - $keep_x0) * ($core_y1 - $keep_y0)}]
puts $file [format "utilization %.4f" [expr {($cell_area + $macro_area) / $usable_core}]]
close $file
