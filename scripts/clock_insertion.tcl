source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

proc fail {message} {
  puts "clock insertion: FAIL: $message"
  exit 1
}

# one corner a session, so that every arrival is that corner's own
set corner $::env(CLOCK_CORNER)
if {$corner ni {slow fast}} {
  fail "unknown corner $corner"
}
set database $build_dir/8_final.odb
set spef $build_dir/7_route_$corner.spef
if {[info exists ::env(CLOCK_SPEF)]} {
  set spef $::env(CLOCK_SPEF)
}
foreach file [list $database $spef $sdc_func $sdc_shift] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

set_thread_count 2
read_lef $tech_lef
read_lef $cell_lef
foreach cell $macro_cells {
  read_lef $sram_dir/lef/$cell.lef
}
set libs [set ${corner}_libs]
foreach lib $libs {
  read_liberty $lib
}
if {[catch {read_db $database} message]} {
  fail "cannot load $database: $message"
}
if {[ord::get_db_block] eq "NULL"} {
  fail "no design in $database"
}

# both modes, each with the extracted parasitics
set ::clock_tree_built 1
foreach {mode sdc} [list func $sdc_func shift $sdc_shift] {
  set_mode $mode
  define_scene ${mode}_$corner -mode $mode -liberty $libs
  if {[catch {read_sdc -mode $mode $sdc} message]} {
    fail "cannot read $sdc: $message"
  }
  if {[catch {read_spef -corner ${mode}_$corner $spef} message]} {
    fail "cannot read $spef: $message"
  }
}

# interfaces by their ports
set interfaces {
  "centroid input" {cin_*}
  "marker output" {mout_*}
  "APB" {apb_*}
  "frame sync, irq" {frame_sync irq}
  "scan" {scan_in* scan_out*}
}

# The arrival is taken midway between the early and the late one, which removes the
# derates of the constraints and leaves the corner's own delay.
proc arrival {clock scene pin} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    fail "no rising arrival of $clock at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [format "%9.3f %9.3f %9.3f" $low $high [expr {$high - $low}]]
}

set lines {}
set port_registers {}
lappend lines "clock insertion delay at the $corner corner ([file tail [lindex $libs 0]]), $database with $spef"
lappend lines [format "%-9s %-6s %-16s %9s %9s %9s %9s" clock mode registers count "min ns" "max ns" "skew ns"]
foreach {clock mode} {clk func pclk func test_clk shift} {
  set_mode $mode
  set scene ${mode}_$corner

  # registers of the clock, macros left out
  set clock_pin {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] ni $macro_cells} {
      dict set clock_pin [get_full_name $cell] $pin
    }
  }
  if {![dict size $clock_pin]} {
    fail "$clock reaches no register in mode $mode"
  }
  set edge [arrival $clock $scene [get_ports $clock]]
  set delay {}
  dict for {name pin} $clock_pin {
    dict set delay $name [expr {[arrival $clock $scene $pin] - $edge}]
  }

  # registers at the end of a path from or to the interface's ports
  set found 0
  foreach {interface patterns} $interfaces {
    if {![llength [get_ports -quiet $patterns]]} {
      fail "no port matches $patterns"
    }
    set inputs [get_ports $patterns -filter "direction == input"]
    set outputs [get_ports $patterns -filter "direction == output"]
    set pins {}
    if {[llength $inputs]} {
      lappend pins {*}[get_fanout -from $inputs -flat -endpoints_only -trace_arcs enabled]
    }
    if {[llength $outputs]} {
      lappend pins {*}[get_fanin -to $outputs -flat -startpoints_only -trace_arcs enabled]
    }
    set registers {}
    foreach pin $pins {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell ne "" && [dict exists $clock_pin [get_full_name $cell]]} {
        dict set registers [get_full_name $cell] 1
      }
    }
    if {![dict size $registers]} {
      continue
    }
    set values [lmap name [dict keys $registers] { dict get $delay $name }]
    foreach name [dict keys $registers] {
      lappend port_registers [format "%s\t%s\t%s\t%s\t%.6f" $clock $mode $interface $name [dict get $delay $name]]
    }
    lappend lines [format "%-9s %-6s %-16s %9d %s" $clock $mode $interface [dict size $registers] [spread $values]]
    incr found [dict size $registers]
  }
  if {!$found} {
    fail "no register of $clock launches to or captures from a port in mode $mode"
  }
  lappend lines [format "%-9s %-6s %-16s %9d %s" $clock $mode "all" [dict size $delay] [spread [dict values $delay]]]
}

# insertion delay of every port register, to compare two extractions
if {[info exists ::env(CLOCK_ARRIVALS)]} {
  set arrivals [open $::env(CLOCK_ARRIVALS) w]
  puts $arrivals [join $port_registers "\n"]
  close $arrivals
}

set report [open $::env(CLOCK_REPORT) w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
puts "clock insertion: passed"
