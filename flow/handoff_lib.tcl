source [file join [file dirname [file normalize [info script]]] handoff_setup.tcl]

set corner $::env(HANDOFF_CORNER)
set library mre_$corner

# one corner a run, so that each view keeps its own corner's delays
read_kit_lefs
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $build_dir/8_final.odb
read_sdc $work_dir/mre_func_view.sdc
read_spef [dict get $corner_spef $corner]

# what the block checks at each port, by the clock of the check
proc clock_name {clock} {
  return [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
}

proc end_kind {path_end side} {
  if {[$path_end is_path_delay]} {
    if {[$path_end target_clk] ne "NULL" && [$path_end target_clk_delay] == 0 && [$path_end source_clk_latency] == 0} {
      return "$side delay, clock latency ignored"
    }
    return "$side delay"
  }
  return check
}

set clock_sources {}
foreach clock [all_clocks] {
  foreach pin [$clock sources] {
    lappend clock_sources [get_full_name $pin]
  }
}

set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_sources} {
    continue
  }
  set output [expr {[get_property $port direction] eq "output"}]
  dict set ports $name $output
  foreach side {max min} {
    set ends [find_timing_paths [expr {$output ? "-to" : "-from"}] $port -path_delay $side \
      -group_path_count 100000 -endpoint_path_count 1]
    foreach path_end $ends {
      set clock [clock_name [expr {$output ? [$path_end startpoint_clock] : [$path_end target_clk]}]]
      set key $name,$clock,$side
      if {![info exists kinds($key)] || [lsearch -exact $kinds($key) [end_kind $path_end $side]] < 0} {
        lappend kinds($key) [end_kind $path_end $side]
      }
      set slack [format %.3f [expr {[$path_end slack] * 1e9}]]
      if {![info exists worst($key)] || $slack < $worst($key)} {
        set worst($key) $slack
      }
    }
  }
}

# liberty groups: the pin groups of the cell, and the timing groups in each
proc group_end {text open} {
  set depth 0
  set length [string length $text]
  for {set index $open} {$index < $length} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" { if {[incr depth -1] == 0} { return $index } }
    }
  }
  error "group at $open is not closed"
}

proc timing_groups {text} {
  set groups {}
  foreach {pin_match pin_name} [regexp -all -inline -indices {\n\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $text] {
    set pin [string range $text {*}$pin_name]
    set pin_open [lindex $pin_match 1]
    set pin_close [group_end $text $pin_open]
    set body [string range $text $pin_open $pin_close]
    foreach match [regexp -all -inline -indices {\n\s*timing\s*\(\s*\)\s*\{} $body] {
      set start [expr {$pin_open + [lindex $match 0] + 1}]
      set close [group_end $text [expr {$pin_open + [lindex $match 1]}]]
      set group [string range $text $start $close]
      set related ""
      regexp {related_pin\s*:\s*"?([^";]+)"?} $group -> related
      if {![regexp {timing_type\s*:\s*(\w+)} $group -> type]} {
        set type combinational
      }
      set early [regexp {sdf_cond} $group]
      lappend groups [list $pin $related $type $early $start $close]
    }
  }
  return $groups
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# The view as the timing model writes it, then the same with ideal clocks for
# the arcs whose only bound ignores clock latency.
set raw_lib $work_dir/${library}_raw.lib
set ideal_lib $work_dir/${library}_ideal.lib
write_timing_model -library_name $library $raw_lib
unset_propagated_clock [all_clocks]
write_timing_model -library_name $library $ideal_lib

set text [read_text $raw_lib]
set ideal_text [read_text $ideal_lib]
set ideal_groups {}
foreach group [timing_groups $ideal_text] {
  lassign $group pin related type early start close
  dict set ideal_groups [list $pin $related $type $early] [string range $ideal_text $start $close]
}

# The model credits the capture clock's latency to a check arc, which is right
# for a synchronous path but hides that latency where the block bounds the path
# with a delay that ignores it. Such arcs come from the ideal-clock model, and
# hold arcs of paths that the block does not check for hold are left out.
set edits {}
set rows {}
set templates {}
foreach group [timing_groups $text] {
  lassign $group pin related type early start close
  set port [string map {\" ""} $pin]
  if {![regexp {^(setup|recovery|hold|removal)_} $type -> check]} {
    continue
  }
  set side [expr {$check in {setup recovery} ? "max" : "min"}]
  set key $port,$related,$side
  if {![info exists kinds($key)]} {
    lappend edits [list $start $close ""]
    lappend rows [list $port $related $side "no $check check" "$check arc left out" -]
  } elseif {"$side delay, clock latency ignored" in $kinds($key)} {
    if {![dict exists $ideal_groups [list $pin $related $type $early]]} {
      error "the ideal-clock model has no $type arc from $related to $port"
    }
    set replacement [dict get $ideal_groups [list $pin $related $type $early]]
    foreach {match name} [regexp -all -inline {\((template_\d+)\)} $replacement] {
      dict set templates $name 1
    }
    lappend edits [list $start $close [regsub -all {\((template_\d+)\)} $replacement {(ideal_\1)}]]
    lappend rows [list $port $related $side [join $kinds($key) ", "] "$check arc without clock latency" $worst($key)]
  }
}

# exceptions at the other port arcs, which the view keeps as written
foreach key [array names kinds] {
  lassign [split $key ,] port clock side
  if {$kinds($key) eq "check" || [lsearch -exact -index 0 [lsearch -exact -index 1 -all -inline $rows $clock] $port] >= 0} {
    continue
  }
  set view [expr {$clock eq "none" ? "no arc" : "arc kept"}]
  lappend rows [list $port $clock $side [join $kinds($key) ", "] $view $worst($key)]
}
foreach {port output} $ports {
  if {!$output} {
    continue
  }
  foreach key [array names kinds] {
    lassign [split $key ,] name clock side
    if {$name eq $port && $side eq "max" && $clock ne "none" && ![info exists kinds($port,$clock,min)]} {
      lappend rows [list $port $clock min "no hold check" "early delay arc kept" -]
    }
  }
}

# templates of the replaced arcs, under names of their own
set template_text ""
foreach name [dict keys $templates] {
  if {![regexp -indices "\n\\s*lu_table_template\\s*\\(\\s*$name\\s*\\)\\s*\\x7b" $ideal_text match]} {
    error "no template $name in the ideal-clock model"
  }
  set close [group_end $ideal_text [lindex $match 1]]
  append template_text [regsub $name [string range $ideal_text [lindex $match 0] $close] ideal_$name]
}

foreach edit [lsort -integer -decreasing -index 0 $edits] {
  lassign $edit start close replacement
  set text [string replace $text $start $close $replacement]
}
if {$template_text ne ""} {
  set at [string first "\n  cell (" $text]
  if {$at < 0} {
    error "no cell group in $raw_lib"
  }
  set text [string replace $text $at $at "$template_text\n"]
}

set file [open $work_dir/mre_${corner}_arcs.txt w]
foreach row [lsort -dictionary $rows] {
  puts $file [join $row "\t"]
}
close $file

set note "/* [llength $edits] check arcs edited for the block's exceptions by flow/handoff_lib.tcl */"
set at [expr {[string first "\n" $text] + 1}]
set file [open $out_dir/$library.lib w]
puts -nonewline $file "[string range $text 0 [expr {$at - 1}]]$note\n[string range $text $at end]"
close $file
puts "wrote $out_dir/$library.lib with [llength $edits] check arcs edited"
