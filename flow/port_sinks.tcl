# port groups of the core tree on the extracted detailed routes, release 2.2
# The balance on the global routes leaves each group within 0.11 ns there, but on the
# extraction the registers' arrivals move by 0.13 to 0.23 ns and the delay buffers that the
# balance added overshoot, so the groups spread up to 0.17 ns (run 51). Each register more
# than lp4_sink_window from its group's median on this pass's extraction is moved toward it.
# An early one gets a delay buffer of its own where that brings it nearer. A late one loses
# the delay buffer that drives it, or else trades leaves with a register outside the groups
# within lp4_sink_reach on an earlier leaf of its branch. Each change is made only where the
# arrival that it gives, from the extraction and the delay buffers' measured delay, lies
# nearer the median. Every leaf keeps the library's fanout limit of 8, and the repair that
# follows times the new arrivals.
set block [ord::get_db_block]

proc slow_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
  if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "port sinks: no rising clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# odb escapes the brackets of a bus bit, the timer does not
proc inst_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc buffer_or_inverter {inst} {
  return [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}

proc input_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# the first cell above a net that is no buffer or inverter, and the inversions on the way
proc branch_of {net} {
  set inversions 0
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list port $inversions]
    }
    set inst [$driver getInst]
    if {![buffer_or_inverter $inst]} {
      return [list [$inst getName] $inversions]
    }
    if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
}

# registers of clk, macros left out
set clock_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] ni $macro_cells} {
    dict set clock_pins [get_full_name $cell] $pin
  }
}

# groups by their ports
set port_groups {}
foreach {interface patterns} {
  "centroid input" {cin_*}
  "marker output" {mout_*}
  "frame sync, irq" {frame_sync irq}
  "scan" {scan_in* scan_out*}
} {
  set ends {}
  set inputs [get_ports $patterns -filter "direction == input"]
  set outputs [get_ports $patterns -filter "direction == output"]
  if {[llength $inputs]} {
    lappend ends {*}[get_fanout -from $inputs -flat -endpoints_only -trace_arcs enabled]
  }
  if {[llength $outputs]} {
    lappend ends {*}[get_fanin -to $outputs -flat -startpoints_only -trace_arcs enabled]
  }
  set members {}
  foreach pin $ends {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [dict exists $clock_pins [get_full_name $cell]]} {
      dict set members [get_full_name $cell] 1
    }
  }
  dict set port_groups $interface [dict keys $members]
}
set in_groups {}
dict for {interface members} $port_groups {
  foreach name $members {
    dict set in_groups $name 1
  }
}

# leaves: nets that a buffer or inverter drives, with register clock pins among their loads
set leaves {}
set delays {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![buffer_or_inverter [$driver getInst]]} {
    continue
  }
  set registers {}
  foreach iterm [$net getITerms] {
    set name [inst_name [$iterm getInst]]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [dict exists $clock_pins $name]} {
      lappend registers $name
    }
  }
  if {![llength $registers]} {
    continue
  }
  set driver_name [inst_name [$driver getInst]]
  set start [slow_arrival [get_pins $driver_name/[[$driver getMTerm] getName]]]
  set wire 0.0
  foreach name $registers {
    set wire [expr {$wire + [slow_arrival [dict get $clock_pins $name]] - $start}]
  }
  set arrival [expr {$start + $wire / [llength $registers]}]
  lassign [[$driver getInst] getLocation] x y
  dict set leaves [$net getName] [dict create net $net branch [branch_of $net] registers $registers \
    arrival $arrival x $x y $y]

  # what a delay buffer with one register adds
  if {[string match port_clock_delay* $driver_name] && [llength $registers] == 1 && [input_loads $net] == 1} {
    lappend delays [expr {$arrival - [slow_arrival [get_pins $driver_name/A]]}]
  }
}
if {[llength $delays] < 3} {
  error "port sinks: [llength $delays] delay buffers with one register to measure, too few"
}
set delay [lindex [lsort -real $delays] [expr {[llength $delays] / 2}]]
puts [format "port sinks: a delay buffer adds %.3f ns (median of %d)" $delay [llength $delays]]

set fanout_limit 8
set reach [expr {round($lp4_sink_reach * [$block getDbUnitsPerMicron])}]
set removed 0
set traded 0
set inserted 0
dict for {interface members} $port_groups {
  set arrivals {}
  foreach name $members {
    dict set arrivals $name [slow_arrival [dict get $clock_pins $name]]
  }
  set sorted [lsort -real [dict values $arrivals]]
  set count [llength $sorted]
  set median [expr {($count % 2) ? [lindex $sorted [expr {$count / 2}]] :
    ([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
  set after $arrivals

  foreach name $members {
    set arrival [dict get $after $name]
    set miss [expr {abs($arrival - $median)}]
    if {$miss <= $lp4_sink_window} {
      continue
    }
    set inst [$block findInst $name]
    set pin [$inst findITerm CLK]
    set net [$pin getNet]
    set driver [[$net getFirstOutput] getInst]
    set driver_name [inst_name $driver]

    # early: a delay buffer of its own
    if {$arrival < $median} {
      if {abs($arrival + $delay - $median) < $miss - 0.01} {
        insert_buffer -buffer_cell $lp_leaf_buffer -load_pins [list [dict get $clock_pins $name]] \
          -buffer_name port_clock_delay -net_name port_clock_delay
        dict set after $name [expr {$arrival + $delay}]
        incr inserted
      }
      continue
    }

    # late, on a delay buffer whose loads all gain by its removal
    if {[string match port_clock_delay* $driver_name]} {
      set shift [expr {[slow_arrival [get_pins $driver_name/A]] - [slow_arrival [get_pins $driver_name/X]]}]
      set loads {}
      set gains 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [inst_name [$iterm getInst]]
        if {![dict exists $after $load]
            || abs([dict get $after $load] + $shift - $median) >= abs([dict get $after $load] - $median) - 0.01} {
          set gains 0
          break
        }
        lappend loads $iterm
      }
      set input [[$driver findITerm A] getNet]
      if {$gains && [input_loads $input] - 1 + [llength $loads] <= $fanout_limit} {
        foreach iterm $loads {
          set load [inst_name [$iterm getInst]]
          $iterm disconnect
          $iterm connect $input
          dict set after $load [expr {[dict get $after $load] + $shift}]
        }
        dict unset leaves [$net getName]
        $driver setDoNotTouch 0
        $net setDoNotTouch 0
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        continue
      }
    }

    # late: the leaf nearest the median, and on it the nearest register outside the groups
    set branch [branch_of $net]
    lassign [$inst getLocation] x y
    set best ""
    set best_miss [expr {$miss - 0.01}]
    dict for {leaf values} $leaves {
      if {$leaf eq [$net getName] || [dict get $values branch] ne $branch
          || abs([dict get $values x] - $x) + abs([dict get $values y] - $y) > $reach} {
        continue
      }
      set leaf_miss [expr {abs([dict get $values arrival] - $median)}]
      if {$leaf_miss >= $best_miss} {
        continue
      }
      set partner ""
      set nearest $reach
      foreach other [dict get $values registers] {
        if {[dict exists $in_groups $other]} {
          continue
        }
        lassign [[$block findInst $other] getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$distance < $nearest} {
          set partner $other
          set nearest $distance
        }
      }
      if {$partner ne ""} {
        set best $leaf
        set best_partner $partner
        set best_miss $leaf_miss
      }
    }
    if {$best eq ""} {
      continue
    }
    set leaf_net [dict get $leaves $best net]
    set partner_pin [[$block findInst $best_partner] findITerm CLK]
    $partner_pin disconnect
    $pin disconnect
    $partner_pin connect $net
    $pin connect $leaf_net
    set registers [dict get $leaves $best registers]
    set at [lsearch -exact $registers $best_partner]
    dict set leaves $best registers [lreplace $registers $at $at $name]
    if {[dict exists $leaves [$net getName]]} {
      set registers [dict get $leaves [$net getName] registers]
      set at [lsearch -exact $registers $name]
      dict set leaves [$net getName] registers [lreplace $registers $at $at $best_partner]
    }
    dict set after $name [dict get $leaves $best arrival]
    incr traded
  }

  set values [dict values $after]
  puts [format "port sinks: %s, %d registers, spread %.3f ns, %.3f expected" $interface $count \
    [expr {[lindex $sorted end] - [lindex $sorted 0]}] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}
puts "port sinks: $removed delay buffers taken out, $inserted put in, $traded registers traded leaves"
