proc is_register {master} {
  return [regexp {^sg13g2_(s?df|dl|s?lgcp)} [$master getName]]
}

proc lane_registers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_line\.lanes\\?\[} [$inst getName]] && [is_register [$inst getMaster]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "no lane registers in the design"
  }
  return $found
}

# cells of the fan-in cones below a set of pins, each cell taken once across calls
proc mark_cones {iterms visited_name} {
  upvar $visited_name visited
  set stack $iterms
  set marked {}
  while {[llength $stack]} {
    set iterm [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[info exists visited($inst)] || [$master isBlock] || [is_register $master]
          || [string match sg13g2_tie* [$master getName]]} {
        continue
      }
      set visited($inst) 1
      lappend marked $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend stack $input
        }
      }
    }
  }
  return $marked
}

proc input_iterms {insts} {
  set iterms {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend iterms $iterm
      }
    }
  }
  return $iterms
}

# The lanes are their registers and the logic that feeds only them. Logic that also feeds
# another register, a macro or a port stays with the rest of the design.
proc lane_instances {} {
  set lanes [lane_registers]
  foreach inst $lanes {
    set lane($inst) 1
  }
  set others {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![info exists lane($inst)] && ([$master isBlock] || [is_register $master])} {
      lappend others $inst
    }
  }
  set sinks [input_iterms $others]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
      foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set shared([$iterm getInst]) 1
          lappend sinks {*}[input_iterms [list [$iterm getInst]]]
        }
      }
    }
  }
  mark_cones $sinks shared
  set cones {}
  foreach inst [mark_cones [input_iterms $lanes] seen] {
    if {![info exists shared($inst)]} {
      lappend cones $inst
    }
  }
  return [concat $lanes $cones]
}

# region of the lanes, in um, or nothing where the flow sets none
proc lane_region_box {} {
  if {[info exists ::l4_lane_region]} {
    return $::l4_lane_region
  }
  return {}
}
