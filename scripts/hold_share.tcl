source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

proc fail {message} {
  puts "hold share: FAIL: $message"
  exit 1
}

set database $::env(HOLD_SHARE_DB)
if {![file readable $database]} {
  fail "cannot read $database"
}
if {[catch {read_db $database} message]} {
  fail "cannot load $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no design in $database"
}
set dbu [$block getDbUnitsPerMicron]

# hold buffers are the repair's own, named hold and a number
set cells 0
set cell_area 0.0
set hold_cells 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]] && [string match sg13g2_buf_* [$master getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
}
if {$cells == 0} {
  fail "no standard cells in $database"
}

set share [expr {$hold_area / $cell_area}]
puts [format "hold buffers %d of %d cells, %.1f of %.1f um2" $hold_cells $cells $hold_area $cell_area]
puts [format "hold share %.2f%% (limit %.2f%%)" [expr {100.0 * $share}] [expr {100.0 * $hold_share_limit}]]
if {$share >= $hold_share_limit} {
  fail "hold buffers take [format %.2f [expr {100.0 * $share}]]% of the standard-cell area"
}
puts "hold share: passed"
