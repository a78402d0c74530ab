source $flow_dir/scenes.tcl
source $flow_dir/summary.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# port buffers
buffer_ports
# Release 1.2: the port buffers stay through timing repair, which may otherwise take one out
if {$flow_variant eq "lp"} {
  set port_buffers {}
  foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL"} {
      continue
    }
    # Release 2.0 also holds a buffer that placement put alone on a port's net, which the
    # port then keeps in place of a port buffer.
    set alone [expr {$flow_derivative in {l4 lp4} && [llength [$net getITerms]] == 1}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ([regexp {^(input|output)[0-9]+$} [$inst getName]] || $alone)} {
        dict set port_buffers [$inst getName] 1
      }
    }
  }
  set_dont_touch [get_cells [dict keys $port_buffers]]
  puts "port buffers: [dict size $port_buffers] held through repair"
}
detailed_placement

# macro clock pins
# They are kept off the core tree while it is built, and get a tree of their own
# that clocks every macro ahead of the registers around it.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name $macro_clock_pins {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend macro_clocks $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}

# trees of clk, pclk and test_clk
set tree_options $::env(FLOW_TREE_OPTIONS)
# Release 1.2: the leaves are driven by the buffer that the slew limit needs and no larger
if {$flow_variant eq "lp"} {
  lappend tree_options -sink_clustering_buffer $lp_leaf_buffer
}
clock_tree_synthesis -sink_clustering_size $cts_cluster_size {*}$tree_options
set ::clock_tree_built 1
read_sdc -mode func $sdc_func
read_sdc -mode shift $sdc_shift
if {$flow_variant eq "lp"} {
  read_sdc -mode capture $lp_sdc_capture
}
estimate_parasitics -placement

proc rising_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  if {[regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  error "no rising clk arrival at [get_full_name $pin]"
}

proc macro_arrival {scene} {
  set sum 0.0
  foreach {iterm net} $::macro_clocks {
    set sum [expr {$sum + [rising_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $scene]}]
  }
  return [expr {$sum / ([llength $::macro_clocks] / 2)}]
}

# macro tree, from the root of the core tree
set root_net [lindex $macro_clocks 1]
foreach {iterm net} $macro_clocks {
  if {$net ne $root_net} {
    error "macro clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is on [$net getName], not on [$root_net getName]"
  }
}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    lassign [[$iterm getInst] getLocation] root_x root_y
  }
}
set macro_net [odb::dbNet_create $block macro_clock]
$macro_net setSigType CLOCK
foreach {iterm net} $macro_clocks {
  $iterm connect $macro_net
}
set macro_root [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] macro_clock_root]
[$macro_root findITerm A] connect $root_net
[$macro_root findITerm X] connect $macro_net
$macro_root setLocation $root_x $root_y
$macro_root setPlacementStatus PLACED
global_connect
clock_tree_synthesis -clk_nets macro_clock -sink_clustering_size $cts_cluster_size
estimate_parasitics -placement

# macro lead
# The macro tree is shallower than the core tree, but not always by the whole
# lead. Buffers between the mux and the core tree make up the rest.
set root_location [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]]
# Each buffer goes below the one before it, since a dont_touch buffer takes no buffer
# at its own input.
set delays 0
set core_net $root_net
while {[mean_clock_arrival clk slow] - [macro_arrival slow] < $macro_clock_lead - $macro_clock_tolerance} {
  if {$delays == 4} {
    puts "macro clocks: lead still short after $delays root buffers"
    break
  }
  set loads {}
  set first_load {}
  foreach iterm [$core_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $macro_root} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$first_load eq ""} {
        set first_load $iterm
      }
    }
  }
  set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins $loads -location $root_location \
    -buffer_name core_clock_delay -net_name core_clock_delay]
  set_dont_touch $buffer
  set core_net [$first_load getNet]
  incr delays
  estimate_parasitics -placement
}
puts [format "macro clocks: %d root buffers, lead %.3f ns" $delays [expr {[mean_clock_arrival clk slow] - [macro_arrival slow]}]]
detailed_placement
estimate_parasitics -placement

# Release 2.1: port groups of the core tree
if {$flow_derivative eq "lp4"} {
  set port_parasitics -placement
  source $flow_dir/port_groups.tcl
}

# tree before repair
report_clock_skew
report_clock_latency
report_check_types -max_fanout -max_slew -max_capacitance -violators

# setup, then hold with buffers alone, in every scene
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
write_summary $build_dir/6_cts.rpt

# macro arrivals against the mean register arrival
set report [open $build_dir/6_cts_macro_clocks.rpt w]
puts $report [format "%-34s %-6s %9s %9s %9s %9s" instance pin slow_ns lead_ns fast_ns lead_ns]
foreach corner {slow fast} {
  set mean($corner) [mean_clock_arrival clk $corner]
}
foreach {iterm net} $macro_clocks {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set slow [rising_arrival $pin slow]
  set fast [rising_arrival $pin fast]
  puts $report [format "%-34s %-6s %9.3f %9.3f %9.3f %9.3f" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    $slow [expr {$mean(slow) - $slow}] $fast [expr {$mean(fast) - $fast}]]
}
puts $report [format "registers mean slow %.3f fast %.3f" $mean(slow) $mean(fast)]
close $report
