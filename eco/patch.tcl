source $build_dir/cones.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc fail {message} {
  puts "eco: FAIL: $message"
  exit 1
}

proc write_list {path lines} {
  set file [open $path w]
  foreach line $lines {
    puts $file $line
  }
  close $file
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_supply {net} {
  return [expr {[$net getSigType] in {POWER GROUND}}]
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# every net whose pins change is rerouted
set ::touched [dict create]

proc attach {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
}

# the database keeps the brackets of flat names escaped, as the released netlist wrote them
proc db_name {name} {
  return [string map {\[ \\[ \] \\]} $name]
}

proc named_net {name} {
  set name [db_name $name]
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# a cone's connection: a new net, a register or macro pin, or a port
proc cone_net {spec} {
  lassign $spec kind name pin
  set block [ord::get_db_block]
  switch $kind {
    net {
      return [named_net $name]
    }
    pin {
      set inst [$block findInst [db_name $name]]
      if {$inst eq "NULL"} {
        fail "the cone reads $name, which the database lacks"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "the cone reads $name/$pin, which has no net"
      }
      return [$iterm getNet]
    }
    port {
      set term [$block findBTerm $name]
      if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        fail "the cone reads port $name, which has no net"
      }
      return [$term getNet]
    }
  }
  fail "unknown connection $spec"
}

# clock arrivals and leaves of the release
set eco_core_clock_mux u_core_clock_mux.u_mux
set eco_reference_registers {u_ctrl.*}
set eco_fanout_limit 8
set eco_clock_tolerance 0.05
set eco_leaf_reach 150.0
set eco_leaf_buffer sg13g2_buf_4
set eco_setup_margin 0.3
set ::clock_tree_built 1
source [file join $flow_dir .. eco scenes.tcl]
extract_parasitics -ext_model_file $extraction_rules

set core_clock_mux [$block findInst $eco_core_clock_mux]
if {$core_clock_mux eq "NULL"} {
  fail "no core clock mux $eco_core_clock_mux"
}

# the source of a clock pin: the core clock mux, a clock gate on the way, or something else
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    if {$net eq "NULL"} {
      return "no net"
    }
    set from [driver $net]
    if {$from eq ""} {
      return "no driver on [$net getName]"
    }
    set inst [$from getInst]
    set master [[$inst getMaster] getName]
    if {$inst eq $::core_clock_mux} {
      return core
    }
    if {[string match *lgcp* $master]} {
      return "gated by [$inst getName]"
    }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      return "driven by [$inst getName] ($master)"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "too deep"
}

proc clock_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

# frame control registers' clock arrival
set reference_arrivals {}
foreach inst [$block getInsts] {
  if {[string match $eco_reference_registers [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    lappend reference_arrivals [clock_arrival [$inst findITerm CLK]]
  }
}
if {[llength $reference_arrivals] == 0} {
  fail "no register matches $eco_reference_registers"
}
set reference_arrival [expr {[tcl::mathop::+ {*}$reference_arrivals] / [llength $reference_arrivals]}]

# leaves: clock buffers whose sinks are register clock pins
set leaves {}
set gated_leaves {}
foreach net [$block getNets] {
  set from [driver $net]
  if {$from eq "" || ![string match clkbuf* [[$from getInst] getName]]} {
    continue
  }
  set sinks 0
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        incr sinks
      } else {
        incr buffers
      }
    }
  }
  if {$sinks == 0 || $buffers > 0} {
    continue
  }
  set source [clock_source $from]
  set arrival [clock_arrival $from]
  set entry [list $net [center [$from getInst]] $sinks $arrival]
  if {$source eq "core"} {
    lappend leaves $entry
  } elseif {[string match "gated*" $source]} {
    lappend gated_leaves $entry
  }
}
puts "eco: [llength $leaves] ungated and [llength $gated_leaves] gated core leaves; frame control arrival [format %.3f $reference_arrival] ns"

# placed cells stay where they are
set dead_before [dict create]
proc dead {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && ([loads $net] > 0 || [llength [$net getBTerms]] > 0)} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}

proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    return 0
  }
  return [expr {![regexp {dfrbp|lgcp|dllrq} [$master getName]] && ![string match clkbuf* [$inst getName]]}]
}

foreach inst [$block getInsts] {
  if {[sweepable $inst] && [dead $inst]} {
    dict set dead_before [$inst getName] 1
  }
}
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# connections before the patch
proc connections {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set connections_before [dict create]
foreach net [$block getNets] {
  dict set connections_before [$net getName] [connections $net]
}

remove_fillers
global_route {*}$::env(FLOW_GLOBAL_ROUTE_OPTIONS) -start_incremental

# gates of the cones
set added {}
foreach gate $eco_gates {
  lassign $gate name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    fail "no cell $master_name"
  }
  set name [db_name $name]
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    fail "cannot add $name"
  }
  dict for {pin spec} $pins {
    attach [$inst findITerm $pin] [cone_net $spec]
  }
  lappend added $name
}

# new registers, as scan flops
set new_registers {}
foreach register $eco_new_registers {
  lassign $register name master_name data output reset
  set master [$db findMaster [dict get $scan_cell_map $master_name]]
  set name [db_name $name]
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    fail "cannot add $name"
  }
  attach [$inst findITerm D] [named_net $data]
  attach [$inst findITerm Q] [named_net $output]
  lappend new_registers [list $inst $reset]
  lappend added $name
}

# changed registers take their new data
foreach register $eco_changed_registers {
  lassign $register name data
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL" || $data eq ""} {
    fail "cannot change $name"
  }
  attach [$inst findITerm D] [named_net $data]
}

# dead logic
set removed {}
set sweeping 1
while {$sweeping} {
  set sweeping 0
  foreach inst [$block getInsts] {
    if {![sweepable $inst] || [dict exists $dead_before [$inst getName]] || ![dead $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![is_supply [$iterm getNet]]} {
        dict set ::touched [[$iterm getNet] getName] 1
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    set sweeping 1
  }
}

# diodes left on nets without a driver, and empty nets
set diodes {}
foreach net [$block getNets] {
  if {[is_supply $net] || [driver $net] ne "" || [llength [$net getBTerms]] > 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match *antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend diodes [$iterm getInst]
    }
  }
}
foreach inst [lsort -unique $diodes] {
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
}
foreach net [$block getNets] {
  if {![is_supply $net] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset ::touched [$net getName]
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $added] cells added, [llength $removed] removed"

# places: each new cell at the mean of the cells that it connects, then legalized
set location [dict create]
foreach name $added {
  set inst [$block findInst $name]
  set neighbours {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [is_supply $net]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend neighbours [$other getInst]
      }
    }
  }
  dict set location $name $neighbours
}
set placed [dict create]
for {set pass 0} {$pass < 30} {incr pass} {
  foreach name $added {
    set xs 0
    set ys 0
    set count 0
    foreach other [dict get $location $name] {
      set other_name [$other getName]
      if {[dict exists $placed $other_name]} {
        lassign [dict get $placed $other_name] x y
      } elseif {[dict exists $start_status $other_name] && [$other getPlacementStatus] ne "NONE"} {
        lassign [center $other] x y
      } else {
        continue
      }
      incr xs $x
      incr ys $y
      incr count
    }
    if {$count > 0} {
      dict set placed $name [list [expr {$xs / $count}] [expr {$ys / $count}]]
    }
  }
}
foreach name $added {
  if {![dict exists $placed $name]} {
    fail "$name connects no placed cell"
  }
  set inst [$block findInst $name]
  lassign [dict get $placed $name] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]] && [$inst getPlacementStatus] ne "NONE"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}

# the nearest register of a list whose pin's net has room, else the nearest
proc nearest_with_room {candidates pin place} {
  set block [ord::get_db_block]
  set best ""
  set best_any ""
  foreach name $candidates {
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
      continue
    }
    set gap [distance [center $inst] $place]
    set net [[$inst findITerm $pin] getNet]
    if {$best_any eq "" || $gap < [lindex $best_any 1]} {
      set best_any [list $net $gap]
    }
    if {[loads $net] < $::eco_fanout_limit && ($best eq "" || $gap < [lindex $best 1])} {
      set best [list $net $gap]
    }
  }
  if {$best ne ""} {
    return [lindex $best 0]
  }
  return [lindex $best_any 0]
}

# resets
foreach entry $new_registers {
  lassign $entry inst reset
  set net [nearest_with_room [dict get $eco_reset_registers $reset] RESET_B [center $inst]]
  if {$net eq ""} {
    fail "no reset net for [$inst getName]"
  }
  attach [$inst findITerm RESET_B] $net
}

# clocks
# A new register joins an ungated core leaf whose arrival is within the tolerance of the
# frame control registers' and which has a free slot, else a new leaf under the level above.
set clock_lines {}
lappend clock_lines [format "frame control arrival %.3f ns, tolerance %.3f ns" $reference_arrival $eco_clock_tolerance]
set free_leaves {}
foreach leaf $leaves {
  lassign $leaf net place sinks arrival
  if {$sinks < $eco_fanout_limit && abs($arrival - $reference_arrival) <= $eco_clock_tolerance} {
    lappend free_leaves [list $net $place [expr {$eco_fanout_limit - $sinks}] $arrival]
  }
}
set slots 0
foreach leaf $free_leaves {
  incr slots [lindex $leaf 2]
}
lappend clock_lines "ungated leaves within the tolerance with a free slot: [llength $free_leaves], free slots: $slots"

# parents of the ungated leaves, with the mean arrival of their leaves
set parents [dict create]
foreach leaf $leaves {
  lassign $leaf net place sinks arrival
  set parent [[[[driver $net] getInst] findITerm A] getNet]
  dict lappend parents [$parent getName] $arrival
}
set free_parents {}
dict for {name arrivals} $parents {
  set net [$block findNet $name]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  if {[loads $net] < $eco_fanout_limit && abs($mean - $reference_arrival) <= $eco_clock_tolerance} {
    set from [driver $net]
    lappend free_parents [list $net [center [$from getInst]] [expr {$eco_fanout_limit - [loads $net]}] $mean]
  }
}
set slots 0
foreach parent $free_parents {
  incr slots [lindex $parent 2]
}
lappend clock_lines "parents of ungated leaves within the tolerance with a free slot: [llength $free_parents], free slots: $slots"

proc nearest_free {entries place} {
  set best -1
  for {set index 0} {$index < [llength $entries]} {incr index} {
    lassign [lindex $entries $index] net entry_place free
    if {$free > 0 && ($best < 0 || [distance $entry_place $place] < [distance [lindex $entries $best 1] $place])} {
      set best $index
    }
  }
  return $best
}

set new_leaves 0
set leaf_buffers {}
foreach entry $new_registers {
  set inst [lindex $entry 0]
  set place [center $inst]
  set best [nearest_free $free_leaves $place]
  if {$best < 0 || [distance [lindex $free_leaves $best 1] $place] > $eco_leaf_reach * $dbu} {
    # a new leaf under the nearest parent with a free slot, beside this register
    set parent_index [nearest_free $free_parents $place]
    if {$parent_index < 0} {
      fail "no free ungated leaf or parent for [$inst getName]"
    }
    lassign [lindex $free_parents $parent_index] parent parent_place parent_free parent_arrival
    lset free_parents $parent_index 2 [expr {$parent_free - 1}]
    set leaf_name "clkbuf_eco_$new_leaves"
    set buffer [odb::dbInst_create $block [$db findMaster $eco_leaf_buffer] $leaf_name]
    set leaf_net [named_net "clknet_eco_$new_leaves"]
    attach [$buffer findITerm A] $parent
    attach [$buffer findITerm X] $leaf_net
    lassign $place x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend added $leaf_name
    lappend leaf_buffers $buffer
    incr new_leaves
    lappend clock_lines [format "new leaf %s under %s (%d slots left there), mean leaf arrival there %.3f ns" \
      $leaf_name [$parent getName] [expr {$parent_free - 1}] $parent_arrival]
    lappend free_leaves [list $leaf_net $place $eco_fanout_limit $parent_arrival]
    set best [expr {[llength $free_leaves] - 1}]
  }
  lassign [lindex $free_leaves $best] net leaf_place free arrival
  lset free_leaves $best 2 [expr {$free - 1}]
  attach [$inst findITerm CLK] $net
  lappend clock_lines [format "%-40s %-32s %6.1f um  arrival %.3f ns  slots left %d" [$inst getName] [$net getName] \
    [expr {double([distance $leaf_place $place]) / $dbu}] $arrival [expr {$free - 1}]]
}

# new leaf buffers take legal places too
if {$new_leaves > 0} {
  set held_status [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "NONE" && [lsearch -exact $leaf_buffers $inst] < 0} {
      dict set held_status [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name status} $held_status {
    [$block findInst $name] setPlacementStatus $status
  }
}

# a register put on a gated leaf on purpose, to see the check fail
if {[info exists ::env(ECO_CLOCK_BAD)] && $::env(ECO_CLOCK_BAD) eq "gated"} {
  set inst [lindex $new_registers 0 0]
  attach [$inst findITerm CLK] [lindex $gated_leaves 0 0]
  puts "eco: [$inst getName] put on the gated leaf [[lindex $gated_leaves 0 0] getName] on purpose"
}

# every new register must be clocked from the core clock mux through buffers alone
set clock_faults 0
foreach entry $new_registers {
  set inst [lindex $entry 0]
  set source [clock_source [$inst findITerm CLK]]
  if {$source ne "core"} {
    lappend clock_lines "FAULT [$inst getName]: $source"
    incr clock_faults
  }
}
write_list $build_dir/eco_clock.txt $clock_lines
if {$clock_faults > 0} {
  fail "$clock_faults new registers are not on an ungated core clock leaf, see $build_dir/eco_clock.txt"
}
puts "eco: clock check passed for [llength $new_registers] new registers"

# scan chains
proc scan_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend sinks $iterm
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)_} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[scan_sinks [$output getNet]]
        }
      }
    }
  }
  return $sinks
}

set chains {}
for {set index 0} {$index < $scan_chains} {incr index} {
  set net [[$block findBTerm "$scan_in_port\[$index\]"] getNet]
  set chain {}
  while {1} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] == 0} {
      break
    }
    if {[llength $sinks] > 1} {
      fail "chain $index forks at [$net getName]"
    }
    set scan_pin [lindex $sinks 0]
    lappend chain $scan_pin
    set net [[[$scan_pin getInst] findITerm Q] getNet]
  }
  lappend chains $chain
}

# the new registers' centre
set xs 0
set ys 0
foreach entry $new_registers {
  lassign [center [lindex $entry 0]] x y
  incr xs $x
  incr ys $y
}
set new_center [list [expr {$xs / [llength $new_registers]}] [expr {$ys / [llength $new_registers]}]]

# after which flop each chain takes its share: a core flop that is neither the last one nor
# one whose next flop loads its output as data, so that a synchronizer stays in one piece
set insertions {}
set index 0
foreach chain $chains {
  set best ""
  for {set position 1} {$position < [llength $chain] - 1} {incr position} {
    set inst [[lindex $chain $position] getInst]
    set next [[lindex $chain [expr {$position + 1}]] getInst]
    if {[clock_source [$inst findITerm CLK]] ne "core" && ![string match "gated*" [clock_source [$inst findITerm CLK]]]} {
      continue
    }
    set follows 0
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[$iterm getInst] eq $next && [[$iterm getMTerm] getName] eq "D"} {
        set follows 1
      }
    }
    if {$follows || [regexp {sync|reset} [$inst getName]]} {
      continue
    }
    set gap [distance [center $inst] $new_center]
    if {$best eq "" || $gap < [lindex $best 1]} {
      set best [list $position $gap]
    }
  }
  if {$best eq ""} {
    fail "chain $index has no place for new flops"
  }
  lappend insertions [lindex $best 0]
  incr index
}

# shares: each chain takes the new registers nearest its place, the same number each
set share [expr {[llength $new_registers] / $scan_chains}]
set extra [expr {[llength $new_registers] % $scan_chains}]
set pairs {}
set index 0
foreach chain $chains position $insertions {
  set place [center [[lindex $chain $position] getInst]]
  foreach entry $new_registers {
    set inst [lindex $entry 0]
    lappend pairs [list [distance [center $inst] $place] $index [$inst getName]]
  }
  incr index
}
set taken [dict create]
set shares [lrepeat $scan_chains {}]
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair gap index name
  set limit [expr {$share + ($index < $extra ? 1 : 0)}]
  if {[dict exists $taken $name] || [llength [lindex $shares $index]] >= $limit} {
    continue
  }
  dict set taken $name 1
  lset shares $index [concat [lindex $shares $index] [list $name]]
}

set scan_lines {}
set scan_enable_candidates {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCE] ne "NULL" && [[$inst findITerm SCE] getNet] ne "NULL" && [dict exists $start_status [$inst getName]]} {
    lappend scan_enable_candidates [$inst getName]
  }
}
set index 0
foreach chain $chains position $insertions names $shares {
  set after [[lindex $chain $position] getInst]
  set next_pin [lindex $chain [expr {$position + 1}]]
  set link [$next_pin getNet]

  # nearest neighbour order from the flop after which they go
  set order {}
  set place [center $after]
  set left $names
  while {[llength $left] > 0} {
    set best 0
    for {set candidate 1} {$candidate < [llength $left]} {incr candidate} {
      if {[distance [center [$block findInst [lindex $left $candidate]]] $place] < [distance [center [$block findInst [lindex $left $best]]] $place]} {
        set best $candidate
      }
    }
    set name [lindex $left $best]
    lappend order $name
    set place [center [$block findInst $name]]
    set left [lreplace $left $best $best]
  }

  set previous $link
  foreach name $order {
    set inst [$block findInst $name]
    attach [$inst findITerm SCD] $previous
    attach [$inst findITerm SCE] [nearest_with_room $scan_enable_candidates SCE [center $inst]]
    set previous [[$inst findITerm Q] getNet]
  }
  attach $next_pin $previous
  lappend scan_lines [format "chain %d: %d flops, %d new after %s (flop %d), before %s" $index \
    [expr {[llength $chain] + [llength $order]}] [llength $order] [$after getName] [expr {$position + 1}] [[$next_pin getInst] getName]]
  foreach name $order {
    lappend scan_lines "  $name"
  }
  incr index
}
write_list $build_dir/eco_scan.txt $scan_lines
puts [join [lsearch -all -inline $scan_lines chain*] \n]

# the copied cones come sized for the netlist's estimate: size and buffer them for their places
estimate_parasitics -placement
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]] && ![[$inst getMaster] isFiller]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]] && [$inst getPlacementStatus] ne "NONE"} {
    $inst setPlacementStatus LOCKED
  }
}
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal -skip_cell_moves
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]] && ![[$inst getMaster] isFiller]} {
    unset_dont_touch [get_cells [$inst getName]]
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]] && [$inst getPlacementStatus] ne "NONE"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]] && [lsearch -exact $added [$inst getName]] < 0} {
    lappend added [$inst getName]
  }
}

# every net whose connections changed is routed again
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $connections_before $name] || [dict get $connections_before $name] ne [connections $net]} {
    dict set ::touched $name 1
  }
}

global_connect
write_list $build_dir/eco_added.txt $added
write_list $build_dir/eco_removed.txt $removed
write_list $build_dir/eco_nets.txt [lsort [dict keys $::touched]]
write_db $build_dir/eco_1_patch.odb

# routes of the touched nets
foreach name [dict keys $::touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route {*}$::env(FLOW_GLOBAL_ROUTE_OPTIONS) -end_incremental

# antennas, detailed route and fill, as in the release
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement
detailed_route -output_drc $build_dir/eco_1_route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer TopMetal1
check_antennas -report_file $build_dir/eco_1_route_antenna.rpt
filler_placement $filler_cells
global_connect
check_placement
