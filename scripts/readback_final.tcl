source [file join [file dirname [file normalize [info script]]] .. flow handoff_setup.tcl]

set corner $::env(HANDOFF_CORNER)
set modes {func shift}

proc fail {message} {
  puts "read-back: FAIL: $message"
  exit 1
}

proc read_lines {path} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  return $lines
}

# final netlist, as the chip reads it
read_kit_lefs
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
if {[catch {read_verilog $out_dir/mre.v} message] || [catch {link_design mre} message]} {
  fail "final netlist: $message"
}

foreach mode $modes {
  set_mode $mode
  define_scene ${mode}_$corner -mode $mode -liberty [set ${corner}_libs]
  if {[catch {read_sdc -mode $mode $out_dir/mre_$mode.sdc} message]} {
    fail "mre_$mode.sdc: $message"
  }
}
foreach mode $modes {
  if {[catch {read_spef -corner ${mode}_$corner $out_dir/mre_$corner.spef} message]} {
    fail "mre_$corner.spef: $message"
  }
}

# every driver with a load is annotated
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "no annotation report"
}
set unloaded 0
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0
      || [llength [get_ports -quiet -of_objects $net]] > 0} {
    fail "$name drives a load but has no parasitics in mre_$corner.spef"
  }
  incr unloaded
}
if {$unloaded != $unannotated} {
  fail "$unannotated unannotated drivers reported, $unloaded listed"
}
puts "mre_$corner.spef: every loaded net annotated ($unloaded drivers without a load have none)"

# The constraints as read from the hand-off file must equal those of the
# constraints as signed off, in the writer's own form. A driving cell is named
# with its library only where several corners are loaded, so that name is dropped.
proc constraint_lines {path} {
  set lines [lsearch -all -inline -not -regexp [read_lines $path] {^#}]
  return [lmap line $lines {regsub {^(set_driving_cell) -library \S+} $line {\1}}]
}

foreach mode $modes {
  set_mode $mode
  set written $work_dir/mre_${mode}_readback_$corner.sdc
  write_sdc -no_timestamp $written
  set source [constraint_lines $work_dir/mre_${mode}_source.sdc]
  set readback [constraint_lines $written]
  if {[llength $source] < 10} {
    fail "mre_${mode}_source.sdc holds [llength $source] lines"
  }
  if {$source ne $readback} {
    fail "mre_$mode.sdc reads back unlike the signed-off constraints: compare $written with mre_${mode}_source.sdc"
  }
  puts "mre_$mode.sdc: [llength $readback] constraint lines, equal to the signed-off ones"
}

# slack of the final netlist with the hand-off files
foreach mode $modes {
  set scene ${mode}_$corner
  set setup [worst_slack -max -scene $scene]
  set hold [worst_slack -min -scene $scene]
  puts [format "slack %s %s: setup %.3f ns, hold %.3f ns" $mode $corner $setup $hold]
  if {$setup < 0 || $hold < 0} {
    fail "negative slack in $mode at $corner"
  }
}
puts "read-back of the final netlist at $corner: passed"
