source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

proc fail {message} {
  puts "utilization: FAIL: $message"
  exit 1
}

read_lef $tech_lef
read_lef $cell_lef
foreach cell $macro_cells {
  read_lef $sram_dir/lef/$cell.lef
}

set def $::env(UTILIZATION_DEF)
if {![file readable $def]} {
  fail "cannot read $def"
}
if {[catch {read_def $def} message]} {
  fail "cannot load $def: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getRows]] == 0} {
  fail "no rows in $def"
}
set dbu [$block getDbUnitsPerMicron]

proc area {x0 y0 x1 y1} {
  return [expr {max(0.0, double($x1 - $x0)) * max(0.0, double($y1 - $y0)) / $::dbu / $::dbu}]
}

# core, and the keep-out as the placement blockage in the die's northeast corner
set die [$block getDieArea]
set core [$block getCoreArea]
set keepout ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set keepout $box
  }
}
if {$keepout eq ""} {
  fail "no keep-out in the northeast corner of $def"
}
set core_area [area [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set cut [area [expr {max([$core xMin], [$keepout xMin])}] [expr {max([$core yMin], [$keepout yMin])}] \
  [expr {min([$core xMax], [$keepout xMax])}] [expr {min([$core yMax], [$keepout yMax])}]]

# cells and macros, without fill
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set box [$inst getBBox]
  set inst_area [area [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $inst_area}]
  } else {
    set cell_area [expr {$cell_area + $inst_area}]
  }
}
if {$cell_area == 0.0} {
  fail "no standard cells in $def"
}

set usable [expr {$core_area - $cut}]
puts [format "standard cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "core %.1f um2, keep-out %.1f um2 of it, usable %.1f um2" $core_area $cut $usable]
puts [format "utilization %.2f%%" [expr {100.0 * ($cell_area + $macro_area) / $usable}]]
