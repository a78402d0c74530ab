# slack of every scene, area and the clock tree, as name value lines
proc write_summary {path} {
  set file [open $path w]
  set scenes {slow fast shift_slow shift_fast}
  if {$::flow_variant eq "lp"} {
    lappend scenes capture_slow capture_fast
  }
  foreach scene $scenes {
    puts $file [format "setup_wns_ns %s %.3f" $scene [worst_slack -max -scene $scene]]
    puts $file [format "setup_tns_ns %s %.3f" $scene [total_negative_slack -max -scene $scene]]
    puts $file [format "hold_wns_ns %s %.3f" $scene [worst_slack -min -scene $scene]]
    puts $file [format "hold_tns_ns %s %.3f" $scene [total_negative_slack -min -scene $scene]]
  }

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  set hold_cells 0
  set hold_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match hold* [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $cell_area}]
    }
  }
  puts $file "cells $cells"
  puts $file [format "cell_area_um2 %.1f" $area]
  puts $file "hold_buffers $hold_cells"
  puts $file [format "hold_buffer_area_um2 %.1f" $hold_area]
  puts $file [format "hold_buffer_share %.4f" [expr {$hold_area / $area}]]
  close $file
}
