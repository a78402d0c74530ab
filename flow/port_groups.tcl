# port groups of the core tree, release 2.1
# The tree balances the branches behind the RTL's gates against the rest only roughly, and
# the skid buffer's two gated branches reached the centroid inputs 0.15 ns apart. Each
# register of a group that arrives more than lp4_port_spread before the group's latest gets
# a delay buffer, on the highest clock net that feeds only such registers, or its leaf one
# size smaller, and the leaves of each group's latest registers one size larger. A change
# stays only where the arrivals taken again show less shortfall. The tree stage does this on
# placement parasitics and the route stage again on the global routes.
proc port_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  if {[regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  error "no rising clk arrival at [get_full_name $pin]"
}

set block [ord::get_db_block]

proc tree_cell {inst} {
  return [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}

# registers that a clock net reaches through the tree's buffers and inverters and the gates
proc net_registers {net} {
  if {[dict exists $::net_registers [$net getName]]} {
    return [dict get $::net_registers [$net getName]]
  }
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[tree_cell $inst] || [string match sg13g2_slgcp_* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend registers {*}[net_registers [$output getNet]]
        }
      }
    } else {
      lappend registers [$inst getName]
    }
  }
  dict set ::net_registers [$net getName] $registers
  return $registers
}

set interfaces {
  "centroid input" {cin_*}
  "marker output" {mout_*}
  "frame sync, irq" {frame_sync irq}
  "scan" {scan_in* scan_out*}
}
set clock_registers {}
foreach pin [all_registers -clock clk -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] ni $macro_cells} {
    dict set clock_registers [get_full_name $cell] $pin
  }
}
set groups {}
foreach {interface patterns} $interfaces {
  set inputs [get_ports $patterns -filter "direction == input"]
  set outputs [get_ports $patterns -filter "direction == output"]
  set pins {}
  if {[llength $inputs]} {
    lappend pins {*}[get_fanout -from $inputs -flat -endpoints_only -trace_arcs enabled]
  }
  if {[llength $outputs]} {
    lappend pins {*}[get_fanin -to $outputs -flat -startpoints_only -trace_arcs enabled]
  }
  set members {}
  foreach pin $pins {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [dict exists $clock_registers [get_full_name $cell]]} {
      dict set members [get_full_name $cell] 1
    }
  }
  dict set groups $interface [dict keys $members]
}

# arrivals of every group's registers, and each group's latest and spread
proc group_arrivals {} {
  set arrivals {}
  dict for {interface members} $::groups {
    foreach name $members {
      if {![dict exists $arrivals $name]} {
        dict set arrivals $name [port_arrival [dict get $::clock_registers $name] slow]
      }
    }
  }
  return $arrivals
}
proc group_figures {arrivals} {
  set figures {}
  dict for {interface members} $::groups {
    set values [lmap name $members { dict get $arrivals $name }]
    set latest [tcl::mathfunc::max {*}$values]
    dict set figures $interface [list $latest [expr {$latest - [tcl::mathfunc::min {*}$values]}]]
  }
  return $figures
}

# Each register's shortfall is what it arrives earlier than its group's latest less
# lp4_port_spread. A buffer is kept where the shortfalls add up to less and no group's
# spread grows beyond what it was or lp4_port_spread.
proc shortfall {figures arrivals} {
  set sum 0.0
  dict for {interface members} $::groups {
    set latest [lindex [dict get $figures $interface] 0]
    foreach name $members {
      set sum [expr {$sum + max(0.0, $latest - $::lp4_port_spread - [dict get $arrivals $name])}]
    }
  }
  return $sum
}
proc try_buffer {loads} {
  return [try_change [list insert_buffer -buffer_cell $::lp_leaf_buffer -load_pins $loads \
    -buffer_name port_clock_delay -net_name port_clock_delay] 1]
}
proc try_change {change buffer} {
  set arrivals [group_arrivals]
  set before [group_figures $arrivals]
  set before_shortfall [shortfall $before $arrivals]
  begin_trial
  # a change that the resizer refuses, such as a buffer before a delay buffer kept in an
  # earlier round, is not kept
  if {[catch {{*}$change} result]} {
    end_trial -undo
    return 0
  }
  estimate_parasitics $::port_parasitics
  set arrivals [group_arrivals]
  set after [group_figures $arrivals]
  set kept [expr {[shortfall $after $arrivals] < $before_shortfall - 0.001}]
  dict for {interface figures} $after {
    if {[lindex $figures 1] > max([lindex [dict get $before $interface] 1], $::lp4_port_spread) + 0.001} {
      set kept 0
    }
  }
  if {!$kept} {
    end_trial -undo
    return 0
  }
  end_trial -keep
  if {$buffer} {
    set_dont_touch $result
  }
  incr ::port_buffers
  return 1
}

# a tree cell one size smaller or larger, where the library has it
proc tree_size {inst step} {
  regexp {^(sg13g2_(?:buf|inv))_([0-9]+)$} [[$inst getMaster] getName] -> kind size
  set sizes {1 2 4 8 16}
  set index [expr {[lsearch $sizes $size] + $step}]
  if {$index < 0 || $index >= [llength $sizes]} {
    return ""
  }
  return ${kind}_[lindex $sizes $index]
}

proc load_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

# a net that feeds early registers alone takes one buffer; failing that, each of its
# branches does, down to the early registers' own clock pins
proc delay_net {net early} {
  if {[try_buffer [load_pins $net]]} {
    return
  }
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[tree_cell $inst]} {
      set below [[$inst findITerm X] getNet]
      if {$below eq "NULL"} {
        set below [[$inst findITerm Y] getNet]
      }
      delay_net $below $early
    } elseif {[dict exists $early [$inst getName]]} {
      lappend registers [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  foreach pin $registers {
    try_buffer [list $pin]
  }
}

set ::port_buffers 0
for {set round 1} {$round <= 3} {incr round} {
  set ::net_registers {}
  set arrivals [group_arrivals]
  set early {}
  dict for {interface figures} [group_figures $arrivals] {
    lassign $figures latest spread
    puts [format "port groups: round %d, %s, %d registers, spread %.3f ns" $round $interface \
      [llength [dict get $groups $interface]] $spread]
    foreach name [dict get $groups $interface] {
      if {[dict get $arrivals $name] < $latest - $lp4_port_spread} {
        dict set early $name 1
      }
    }
  }
  if {![dict size $early]} {
    break
  }

  # the highest net above each early register that feeds early registers alone
  set nets {}
  set pins {}
  dict for {name unused} $early {
    set net [[[$block findInst $name] findITerm CLK] getNet]
    set alone 1
    foreach register [net_registers $net] {
      if {![dict exists $early $register]} {
        set alone 0
        break
      }
    }
    if {!$alone} {
      dict lappend pins [$net getName] [get_pins $name/CLK]
      continue
    }
    while 1 {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![tree_cell [$driver getInst]]} {
        break
      }
      set above [[[$driver getInst] findITerm A] getNet]
      set alone 1
      foreach register [net_registers $above] {
        if {![dict exists $early $register]} {
          set alone 0
          break
        }
      }
      if {!$alone} {
        break
      }
      set net $above
    }
    dict set nets [$net getName] $net
  }
  set before $::port_buffers
  dict for {name net} $nets {
    delay_net $net $early
  }
  dict for {name loads} $pins {
    if {![try_buffer $loads] && [llength $loads] > 1} {
      foreach pin $loads {
        try_buffer [list $pin]
      }
    }
  }

  # leaves: the drivers of early registers one size smaller where they drive few pins, and
  # those of each group's latest registers one size larger
  set arrivals [group_arrivals]
  set leaves {}
  dict for {interface figures} [group_figures $arrivals] {
    lassign $figures latest spread
    foreach name [dict get $groups $interface] {
      set driver [[[[$block findInst $name] findITerm CLK] getNet] getFirstOutput]
      if {$driver eq "NULL" || ![tree_cell [$driver getInst]] || [string match port_clock_delay* [[$driver getInst] getName]]} {
        continue
      }
      set arrival [dict get $arrivals $name]
      if {$arrival < $latest - $lp4_port_spread && [llength [[$driver getNet] getITerms]] <= 5} {
        dict set leaves [[$driver getInst] getName] -1
      } elseif {$arrival > $latest - 0.01 && $spread > $lp4_port_spread} {
        dict set leaves [[$driver getInst] getName] 1
      }
    }
  }
  dict for {name step} $leaves {
    set size [tree_size [$block findInst $name] $step]
    if {$size ne ""} {
      try_change [list replace_cell [get_cells $name] $size] 0
    }
  }

  detailed_placement
  estimate_parasitics $::port_parasitics
  if {$::port_buffers == $before} {
    break
  }
}
set figures [group_figures [group_arrivals]]
dict for {interface values} $figures {
  puts [format "port groups: %s, spread %.3f ns at the tree stage" $interface [lindex $values 1]]
}
puts "port groups: $::port_buffers delay buffers and resized leaves"
