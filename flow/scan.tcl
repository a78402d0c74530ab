set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {name} {
  set block [ord::get_db_block]
  set term [$block findBTerm $name]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

# scan flops
# The kit has no scan twin with the plain flop's pins, so each flop is made anew
# under its own name and its nets are joined again.
set scan_enable [port_net $scan_enable_port]
set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_cell_map $plain]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $scan_cell_map $plain]] $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops replaced by scan flops"

# Release 1.2: synthesis ties the test enable of the clock gates that it infers, so each is
# joined to the scan enable here, as the RTL's gates are, and every flop shifts in shift mode.
if {$flow_variant eq "lp" && $swapped > 0} {
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set ties {}
  foreach inst $gates {
    set iterm [$inst findITerm SCE]
    set tie [$iterm getNet]
    if {$tie ne "NULL" && [$tie getName] eq [$scan_enable getName]} {
      continue
    }
    $iterm disconnect
    $iterm connect $scan_enable
    if {$tie ne "NULL"} {
      dict set ties [$tie getName] $tie
    }
  }
  # tie cells that now drive nothing go, with their nets
  dict for {name tie} $ties {
    if {[llength [$tie getBTerms]] != 0} {
      continue
    }
    set drivers {}
    set loads 0
    foreach other [$tie getITerms] {
      if {[$other isOutputSignal]} {
        lappend drivers [$other getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach driver $drivers {
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $tie
    }
  }
  puts "scan: test enables of [llength $gates] clock gates on $scan_enable_port, [dict size $ties] tie nets freed"
}

# chains, once the cells have places
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# the one flop whose D the net feeds alone, through buffers, or nothing
proc sole_follower {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] != 1 || [llength [$net getBTerms]] != 0} {
    return ""
  }
  set sink [lindex $sinks 0]
  set inst [$sink getInst]
  if {[is_buffer $inst]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        return [sole_follower [$iterm getNet]]
      }
    }
    return ""
  }
  if {[[$sink getMTerm] getName] eq "D" && [$inst findITerm SCD] ne "NULL"} {
    return $inst
  }
  return ""
}

# a flop whose clock reaches it through a clock gate, or that the APB clock drives
proc gated_or_apb {inst} {
  if {[string match u_apb* [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
      return 1
    }
    if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# entries with the first one whose flop at the given end of its unit is free moved to the
# front; a chain with no such unit keeps its order
proc free_end {entries end} {
  set at [lsearch -exact [lmap entry $entries {gated_or_apb [lindex $entry 2 $end]}] 0]
  if {$at <= 0} {
    return $entries
  }
  return [concat [lrange $entries $at $at] [lreplace $entries $at $at]]
}

proc placed_flops_exist {} {
  foreach inst [scan_flops] {
    if {[$inst getPlacementStatus] ne "NONE"} {
      return 1
    }
  }
  return 0
}

proc already_stitched {} {
  set net [[[ord::get_db_block] findBTerm "$::scan_in_port\[0\]"] getNet]
  return [expr {$net ne "NULL" && [llength [$net getITerms]] > 0}]
}

if {[placed_flops_exist] && ![already_stitched]} {
  # A flop whose output goes only to the next flop's D (a synchronizer's first
  # stage among them) is kept right ahead of that flop in its chain. The first
  # stage then drives nothing else, and no chain can end on it.
  set follower {}
  set leader {}
  foreach inst [scan_flops] {
    set next [sole_follower [[$inst findITerm Q] getNet]]
    if {$next ne "" && $next ne $inst && ![dict exists $leader $next]} {
      dict set follower $inst $next
      dict set leader $next $inst
    }
  }

  # units of one flop or one run of followers, each at its first flop
  # Flops with a leader come last, so that only a ring of followers starts a unit there.
  set starts {}
  set ringed {}
  foreach inst [scan_flops] {
    if {[dict exists $leader $inst]} {
      lappend ringed $inst
    } else {
      lappend starts $inst
    }
  }
  set units {}
  set total 0
  set taken [dict create]
  foreach inst [concat $starts $ringed] {
    set unit {}
    set next $inst
    while {$next ne "" && ![dict exists $taken $next]} {
      dict set taken $next 1
      lappend unit $next
      set next [expr {[dict exists $follower $next] ? [dict get $follower $next] : ""}]
    }
    if {[llength $unit] == 0} {
      continue
    }
    set box [[lindex $unit 0] getBBox]
    lappend units [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $unit]
    incr total [llength $unit]
  }

  puts "scan: [dict size $leader] flops kept right behind the flop that alone feeds them"

  # Release 1.2: the fixed ends of one chain leave the strips, and the strip of that chain's
  # port is cut two flops shorter, so that the chains stay within two flops of each other.
  set bounds {}
  for {set chain 1} {$chain < $scan_chains} {incr chain} {
    lappend bounds [expr {round(double($total) * $chain / $scan_chains)}]
  }
  set fixed_chain -1
  if {$flow_variant eq "lp"} {
    lassign $lp_scan_fixed_ends fixed_chain fixed_names
    set fixed {}
    foreach name $fixed_names {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
        error "scan: fixed end $name is no scan flop"
      }
      set at [lsearch -exact -index 2 $units [list $inst]]
      if {$at < 0} {
        error "scan: fixed end $name stands in a run of followers"
      }
      set units [lreplace $units $at $at]
      lappend fixed $inst
    }
    set order {}
    for {set index 0} {$index < $scan_chains} {incr index} {
      set term [$block findBTerm "$scan_in_port\[$index\]"]
      lappend order [list [[[lindex [$term getBPins] 0] getBBox] xMin] $index]
    }
    set fixed_strip [lsearch -exact [lmap pair [lsort -integer -index 0 $order] {lindex $pair 1}] $fixed_chain]
    set lengths {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
      set start [expr {round(double($total) * $chain / $scan_chains)}]
      set end [expr {round(double($total) * ($chain + 1) / $scan_chains)}]
      lappend lengths [expr {$end - $start - ($chain == $fixed_strip ? [llength $fixed] : 0)}]
    }
    set bounds {}
    set sum 0
    foreach length [lrange $lengths 0 end-1] {
      incr sum $length
      lappend bounds $sum
    }
  }

  # strips of equal length from west to east, cut between units
  set units [lsort -integer -index 0 $units]

  # Release 2.0 picks every cut at once, among the unit boundaries near each bound, so that
  # all chains, fixed ends included, fall within two flops of each other where the units allow.
  if {$flow_derivative in {l4 lp4}} {
    # Release 2.1 may cut inside a run of followers where no cut between units gives chains
    # within two flops; the follower at such a cut then takes its scan input from the chain.
    set passes [list $units]
    if {$flow_derivative eq "lp4"} {
      set single {}
      foreach entry $units {
        foreach inst [lindex $entry 2] {
          lappend single [lreplace $entry 2 2 [list $inst]]
        }
      }
      lappend passes $single
    }
    foreach pass $passes {
    set units $pass
    set prefix {0}
    foreach entry $units {
      lappend prefix [expr {[lindex $prefix end] + [llength [lindex $entry 2]]}]
    }
    set extras {}
    for {set strip 0} {$strip < $scan_chains} {incr strip} {
      lappend extras [expr {$strip == $fixed_strip ? [llength $fixed] : 0}]
    }
    set last [expr {[llength $prefix] - 1}]
    set shortest [expr {[lindex $prefix end] / $scan_chains - 3}]
    set found {}
    for {set floor $shortest} {$floor <= $shortest + 6 && ![llength $found]} {incr floor} {
      # cuts reachable after each strip, each with the cuts before it
      set reached [dict create 0 {}]
      for {set strip 0} {$strip < $scan_chains} {incr strip} {
        set extra [lindex $extras $strip]
        set next [dict create]
        dict for {start cuts} $reached {
          for {set cut [expr {$start + 1}]} {$cut <= $last} {incr cut} {
            set length [expr {[lindex $prefix $cut] - [lindex $prefix $start] + $extra}]
            if {$length > $floor + 2} {
              break
            }
            if {$length >= $floor && ($strip < $scan_chains - 1 || $cut == $last) && ![dict exists $next $cut]} {
              dict set next $cut [concat $cuts $cut]
            }
          }
        }
        set reached $next
      }
      if {[dict exists $reached $last]} {
        set found [dict get $reached $last]
        puts "scan: strips cut with chains of $floor to [expr {$floor + 2}] flops, units of [llength $units]"
      }
    }
    if {[llength $found]} {
      break
    }
    }
    if {![llength $found]} {
      error "scan: no cut of the strips gives chains within two flops of each other"
    }
    set strips {}
    set start 0
    foreach cut $found {
      lappend strips [lrange $units $start [expr {$cut - 1}]]
      set start $cut
    }
  }

  if {$flow_derivative ni {l4 lp4}} {
    set strips {}
    set strip {}
    set count 0
    set chain 1
    foreach entry $units {
      set size [llength [lindex $entry 2]]
      # Release 1.2 closes a strip ahead of a run of followers that would overshoot its bound by
      # more than it falls short without it, so that the chains stay within two flops.
      if {$flow_variant eq "lp" && $chain < $scan_chains && [llength $strip]} {
        set bound [lindex $bounds [expr {$chain - 1}]]
        if {$count < $bound && $count + $size > $bound && $count + $size - $bound > $bound - $count} {
          lappend strips $strip
          set strip {}
          incr chain
        }
      }
      lappend strip $entry
      incr count $size
      if {$chain < $scan_chains && $count >= [lindex $bounds [expr {$chain - 1}]]} {
        lappend strips $strip
        set strip {}
        incr chain
      }
    }
    lappend strips $strip
  }

  # each chain runs north along the west half of its strip and back south along the east half
  # Releases 1.3 and 2.2: a chain other than the fixed one takes its southernmost APB flops
  # after its first unit of core flops, so that no scan input but the fixed chain's reaches
  # a pclk flop, and the functional arcs of the scan inputs stay those of release 1.1.
  set chains {}
  set strip_index 0
  foreach strip $strips {
    set half [expr {[llength $strip] / 2}]
    set west [lsort -integer -increasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
    set entries [concat $west $east]
    if {$mend_parts && $strip_index != $fixed_strip} {
      set lead {}
      while {[llength $entries] > 1 && [string match u_apb* [[lindex [lindex $entries 0] 2 0] getName]]} {
        lappend lead [lindex $entries 0]
        set entries [lrange $entries 1 end]
      }
      set entries [concat [lrange $entries 0 0] $lead [lrange $entries 1 end]]
    }
    # Release 2.2: the tree builder leaves the branches behind the RTL's clock gates up to
    # 0.5 ns later than the free tree, and a chain's first and last flops are port registers,
    # so a chain other than the fixed one starts and ends on the nearest ungated core flops.
    if {$flow_derivative eq "lp4" && $strip_index != $fixed_strip} {
      set entries [free_end [lreverse $entries] end]
      set entries [free_end [lreverse $entries] 0]
      foreach inst [list [lindex $entries 0 2 0] [lindex $entries end 2 end]] {
        if {[gated_or_apb $inst]} {
          error "scan: chain of strip $strip_index has a gated or APB flop at an end ([$inst getName])"
        }
      }
    }
    set flops {}
    foreach entry $entries {
      lappend flops {*}[lindex $entry 2]
    }
    lappend chains $flops
    incr strip_index
  }

  # scan ports in order along the south edge, one pair for each strip
  set pairs {}
  for {set index 0} {$index < $scan_chains} {incr index} {
    set term [$block findBTerm "$scan_in_port\[$index\]"]
    lappend pairs [list [[[lindex [$term getBPins] 0] getBBox] xMin] $index]
  }
  set pairs [lsort -integer -index 0 $pairs]

  # stitch
  foreach flops $chains pair $pairs {
    set index [lindex $pair 1]
    if {$index == $fixed_chain} {
      set flops [concat [lindex $fixed 0] $flops [lindex $fixed 1]]
    }
    set previous [port_net "$scan_in_port\[$index\]"]
    foreach inst $flops {
      [$inst findITerm SCD] connect $previous
      set previous [[$inst findITerm Q] getNet]
    }
    set out [$block findBTerm "$scan_out_port\[$index\]"]
    set tie [$out getNet]
    $out disconnect
    $out connect $previous
    if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0} {
      set drivers {}
      set loads 0
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach inst $drivers {
          odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $tie
      }
    }
    puts "scan: chain $index has [llength $flops] flops"
  }
}
