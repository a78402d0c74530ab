source [file join [file dirname [file normalize [info script]]] handoff_setup.tcl]

set corner $::env(HANDOFF_CORNER)
set library ${view_name}_$corner

# one corner a run, so that each view keeps its own corner's delays
read_kit_lefs
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $build_dir/8_final.odb
set view_sdc $work_dir/mre_${view_mode}_view.sdc
read_sdc $view_sdc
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
        if {$handoff_level >= 2 && [$path_end target_clk_path] ne "NULL"} {
          set worst_clock_pin($key) [get_full_name [[$path_end target_clk_path] pin]]
        }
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
write_timing_model -library_name $library $raw_lib

# Ideal clocks drop the clock slew at the registers too, and the recovery and setup
# times depend on it. At level 2 each clock takes the propagated slew at the clock pin
# of the worst register under each bound, and bounds that disagree on it get ideal
# models of their own.
set clock_slews {}
set key_model {}
foreach key [lsort [array names worst_clock_pin]] {
  lassign [split $key ,] port clock side
  if {"$side delay, clock latency ignored" ni $kinds($key)} {
    continue
  }
  set pin [get_pins $worst_clock_pin($key)]
  set slews [list [get_property $pin slew_min_rise] [get_property $pin slew_min_fall]]
  if {![dict exists $clock_slews $clock] || $slews ni [dict get $clock_slews $clock]} {
    dict lappend clock_slews $clock $slews
  }
  dict set key_model $key [lsearch -exact [dict get $clock_slews $clock] $slews]
  puts "$port to $clock: clock slew rise [lindex $slews 0] fall [lindex $slews 1] ns at $worst_clock_pin($key)"
}
set model_count 1
dict for {clock known} $clock_slews {
  set model_count [expr {max($model_count, [llength $known])}]
}

unset_propagated_clock [all_clocks]
set ideal_texts {}
for {set model 0} {$model < $model_count} {incr model} {
  dict for {clock known} $clock_slews {
    lassign [lindex $known [expr {min($model, [llength $known] - 1)}]] rise fall
    set_clock_transition -rise $rise [get_clocks $clock]
    set_clock_transition -fall $fall [get_clocks $clock]
  }
  set ideal_lib $work_dir/${library}_ideal[expr {$model ? "_$model" : ""}].lib
  write_timing_model -library_name $library $ideal_lib
  lappend ideal_texts [read_text $ideal_lib]
}

set text [read_text $raw_lib]
set ideal_groups {}
for {set model 0} {$model < $model_count} {incr model} {
  set ideal_text [lindex $ideal_texts $model]
  foreach group [timing_groups $ideal_text] {
    lassign $group pin related type early start close
    dict set ideal_groups [list $model $pin $related $type $early] [string range $ideal_text $start $close]
  }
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
    set model [expr {[dict exists $key_model $key] ? [dict get $key_model $key] : 0}]
    if {![dict exists $ideal_groups [list $model $pin $related $type $early]]} {
      error "the ideal-clock model has no $type arc from $related to $port"
    }
    set replacement [dict get $ideal_groups [list $model $pin $related $type $early]]
    foreach {match name} [regexp -all -inline {\((template_\d+)\)} $replacement] {
      dict set templates [list $model $name] 1
    }
    set prefix [expr {$model ? "ideal_$model" : "ideal"}]
    lappend edits [list $start $close [regsub -all {\((template_\d+)\)} $replacement "(${prefix}_\\1)"]]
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
foreach template [dict keys $templates] {
  lassign $template model name
  set ideal_text [lindex $ideal_texts $model]
  if {![regexp -indices "\n\\s*lu_table_template\\s*\\(\\s*$name\\s*\\)\\s*\\x7b" $ideal_text match]} {
    error "no template $name in the ideal-clock model"
  }
  set close [group_end $ideal_text [lindex $match 1]]
  set prefix [expr {$model ? "ideal_$model" : "ideal"}]
  append template_text [regsub $name [string range $ideal_text [lindex $match 0] $close] ${prefix}_$name]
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

# A test mode's table holds every port instead: what the mode's constraints do at it
# and which arcs the view gives it. The bits of a bus that agree share one row.
if {$view_mode ne "func"} {
  set constants {}
  foreach line [split [read_text $view_sdc] "\n"] {
    if {[regexp {^set_case_analysis (\S+) \[get_ports \{([^\}]*)\}\]} $line -> value names]} {
      foreach name $names {
        dict set constants $name $value
      }
    }
  }

  set view_arcs {}
  foreach group [timing_groups $text] {
    lassign $group pin related type
    set port [string map {\" ""} $pin]
    if {[regexp {^(setup|recovery)_} $type]} {
      dict set view_arcs $port,$related,max "setup arc"
    } elseif {[regexp {^(hold|removal)_} $type]} {
      dict set view_arcs $port,$related,min "hold arc"
    } else {
      dict set view_arcs $port,$related,max "delay arc"
      dict set view_arcs $port,$related,min "delay arc"
    }
  }

  set port_rows {}
  foreach {port output} $ports {
    set arcs [llength [lsearch -all -glob [dict keys $view_arcs] "[string map {\[ \\[ \] \\]} $port],*"]]
    if {[dict exists $constants $port]} {
      lappend port_rows [list $port none - "case analysis [dict get $constants $port]" \
        [expr {$arcs ? "arcs kept" : "no arc"}] -]
      continue
    }
    set constrained 0
    foreach key [array names kinds] {
      lassign [split $key ,] name clock side
      if {$name ne $port} {
        continue
      }
      set block [lmap kind $kinds($key) {expr {$kind eq "check" ? ($output ? "output delay" : "input delay") : $kind}}]
      set expected [expr {$output ? "delay arc" : ($side eq "max" ? "setup arc" : "hold arc")}]
      set view [expr {[dict exists $view_arcs $port,$clock,$side] ? [dict get $view_arcs $port,$clock,$side] : "no $expected"}]
      lappend port_rows [list $port $clock $side [join $block ", "] $view $worst($key)]
      incr constrained
    }
    if {!$constrained} {
      lappend port_rows [list $port none - unconstrained [expr {$arcs ? "arcs kept" : "no arc"}] -]
    }
  }

  set groups {}
  foreach row $port_rows {
    lassign $row port clock side block view slack
    if {![regexp {^(\w+)\[(\d+)\]$} $port -> base bit]} {
      set base $port
      set bit ""
    }
    dict lappend groups [list $base $clock $side $block $view] [list $bit $slack]
  }

  # runs of consecutive bits
  set rows {}
  dict for {group members} $groups {
    lassign $group base clock side block view
    if {[lindex $members 0 0] eq ""} {
      lappend rows [list $base $clock $side $block $view [lindex $members 0 1]]
      continue
    }
    set runs {}
    foreach member [lsort -integer -index 0 $members] {
      lassign $member bit slack
      if {[llength $runs] && [lindex $runs end 1] == $bit - 1} {
        lassign [lindex $runs end] low high least
        if {$slack ne "-" && ($least eq "-" || $slack < $least)} {
          set least $slack
        }
        lset runs end [list $low $bit $least]
      } else {
        lappend runs [list $bit $bit $slack]
      }
    }
    foreach run $runs {
      lassign $run low high least
      set name [expr {$low == $high ? "$base\[$low\]" : "$base\[$high:$low\]"}]
      lappend rows [list $name $clock $side $block $view $least]
    }
  }
}

set file [open $work_dir/${library}_arcs.txt w]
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
