source [file join [file dirname [file normalize [info script]]] .. flow handoff_setup.tcl]

set corner $::env(HANDOFF_CORNER)

proc fail {message} {
  puts "read-back: FAIL: $message"
  exit 1
}

# a top that holds the block, from the abstract and the corner's view
read_lef $tech_lef
if {[catch {read_lef $out_dir/mre.lef} message]} {
  fail "mre.lef: $message"
}
set library ${view_name}_$corner
if {[catch {read_liberty $out_dir/$library.lib} message]} {
  fail "$library.lib: $message"
}
if {[catch {read_verilog $work_dir/mre_top.v} message] || [catch {link_design mre_top} message]} {
  fail "top netlist: $message"
}
set ports [get_ports *]
set pins [get_pins u_mre/*]
set unconnected [lmap pin $pins {expr {[get_nets -quiet -of_objects $pin] eq "" ? [get_full_name $pin] : [continue]}}]
if {[llength $pins] != [llength $ports] || [llength $unconnected]} {
  fail "u_mre has [llength $pins] pins for [llength $ports] top ports, unconnected: $unconnected"
}
puts "mre_top links u_mre with [llength $pins] pins from mre.lef and $library.lib"

# The block's constraints serve the top as they are, but for what names its inner
# pins: the port delays then count from the clock ports.
set file [open $work_dir/mre_${view_mode}_view.sdc]
set lines {}
foreach line [split [read $file] "\n"] {
  regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
  # a bound from a port to the block's synchronizers becomes a bound from the port, as in the view
  if {[regexp {^set_max_delay .* -from \[get_ports } $line]} {
    regsub { -to \[get_pins \{[^\}]*\}\]} $line {} line
  }
  if {![regexp {get_pins|get_cells|get_nets} $line]} {
    lappend lines $line
  }
}
close $file
set top_sdc $work_dir/[expr {$view_mode eq "func" ? "mre_top_$corner.sdc" : "mre_top_${view_mode}_$corner.sdc"}]
set file [open $top_sdc w]
puts $file [join $lines "\n"]
close $file
if {[catch {read_sdc $top_sdc} message]} {
  fail "top constraints: $message"
}

# paths through an input check arc and an output delay arc, in a test mode on its test clock
set throughs [dict create func {cin_valid input mout_valid output} shift {scan_in[0] input scan_out[0] output} \
  capture {cin_valid input mout_valid output}]
foreach {through direction} [dict get $throughs $view_mode] {
  set ends [find_timing_paths -through [get_pins u_mre/$through] -path_delay max]
  if {[llength $ends] != 1 || [[lindex $ends 0] is_unconstrained]} {
    fail "no constrained path through the $direction arc of $through"
  }
  if {$view_mode ne "func"} {
    set path_end [lindex $ends 0]
    set clock [expr {$direction eq "input" ? [$path_end target_clk] : [$path_end startpoint_clock]}]
    if {$clock eq "NULL" || [get_name $clock] ne "test_clk"} {
      fail "the path through $through in $view_mode mode is not clocked by test_clk"
    }
  }
  report_checks -through [get_pins u_mre/$through] -path_delay max -format full -digits 3
}

# A test mode's view must give each port exactly the arcs its table row names: arcs
# from test_clk where the mode constrains the port, none where it holds it constant.
if {$view_mode ne "func"} {
  set edge_ports {}
  foreach edge [get_timing_edges -of_objects [get_cells u_mre]] {
    set from [get_full_name [get_property $edge from_pin]]
    set to [get_full_name [get_property $edge to_pin]]
    if {$from ne "u_mre/test_clk"} {
      fail "$library.lib has an arc from $from, not from test_clk"
    }
    dict set edge_ports [string range $to 6 end] 1
  }
  set file [open $work_dir/${library}_arcs.txt]
  set rows [split [string trim [read $file]] "\n"]
  close $file
  set checked 0
  foreach row $rows {
    lassign [split $row "\t"] port clock side block arc slack
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> base high low]} {
      set bits {}
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend bits "$base\[$bit\]"
      }
    } else {
      set bits [list $port]
    }
    foreach bit $bits {
      set found [dict exists $edge_ports $bit]
      if {$arc eq "no arc" && $found} {
        fail "$bit has an arc in $library.lib, but its row reads $block, no arc"
      }
      if {$arc ne "no arc" && (!$found || $clock ne "test_clk")} {
        fail "$bit has no arc from test_clk in $library.lib, but its row reads $block, $arc"
      }
      incr checked
    }
  }
  if {$checked == 0} {
    fail "no port rows in ${library}_arcs.txt"
  }
  puts "read-back of the abstract and $library.lib: passed, [llength $rows] port rows agree with its arcs"
  exit 0
}

# Where the block bounds an unclocked port with a delay that ignores clock latency,
# the top's slack under the same bound must equal the block's.
set tolerance 0.02
set compared 0
set file [open $work_dir/${library}_arcs.txt]
foreach row [split [string trim [read $file]] "\n"] {
  lassign [split $row "\t"] port clock side block view slack
  if {![string match "*arc without clock latency" $view]} {
    continue
  }
  # the worst of the port's path ends to the clock, since a port that reaches a data pin
  # through an inverter has one for each edge
  set top_slack ""
  foreach path_end [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 100 -endpoint_path_count 10] {
    if {[$path_end startpoint_clock] eq "NULL" && [$path_end target_clk] ne "NULL" && [get_name [$path_end target_clk]] eq $clock} {
      set path_slack [format %.3f [expr {[$path_end slack] * 1e9}]]
      if {$top_slack eq "" || $path_slack < $top_slack} {
        set top_slack $path_slack
      }
    }
  }
  if {$top_slack eq ""} {
    puts "$port to $clock: clocked at the top, not compared"
    continue
  }
  puts "$port to $clock: slack $slack ns in the block, $top_slack ns at the top"
  if {abs($top_slack - $slack) > $tolerance} {
    fail "$port to $clock differs by more than $tolerance ns between the block and the top"
  }
  incr compared
}
close $file
if {$compared == 0} {
  fail "no arc under a latency-free bound was compared with the block"
}
puts "read-back of the abstract and $library.lib: passed, $compared exception arcs compared"
