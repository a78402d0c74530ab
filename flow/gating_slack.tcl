# clock-gating checks of the layout: for each clock gate, its enable's setup and hold slack
# over every scene, the registers behind it and its unit, worst first, with the worst gating
# setup by unit. Gates whose enable keeps less than the threshold are listed with their
# registers, for the except list of synthesis.
set gating_threshold 0.2

proc gate_registers {gate} {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend nets [$out getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers [$inst getName]
      }
    }
  }
  return $registers
}

proc write_gating_slack {path} {
  set rows {}
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    set pin [get_pins $name/GATE]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {$setup eq "" || $hold eq ""} {
      error "gating slack: no timing at $name/GATE"
    }
    set kind [expr {[string match *u_gate $name] ? "rtl" : "inferred"}]
    set unit [lindex [split $name .] 0]
    if {$kind eq "inferred"} {
      set first [lindex [gate_registers $inst] 0]
      set unit [lindex [split $first .] 0]
    }
    set registers [gate_registers $inst]
    lappend rows [list $setup $hold $kind $unit [llength $registers] $name [lindex $registers 0]]
    if {$kind eq "inferred" && $setup < $::gating_threshold} {
      lappend candidates {*}$registers
    }
  }
  if {![llength $rows]} {
    error "gating slack: no clock gate in the layout"
  }
  set file [open $path w]
  puts $file [format "# clock-gating checks, worst over every scene; %d gates" [llength $rows]]
  puts $file [format "%-10s %-10s %-9s %-16s %5s  %s" setup_ns hold_ns kind unit regs "gate, first register"]
  set worst {}
  foreach row [lsort -real -index 0 $rows] {
    lassign $row setup hold kind unit count name first
    puts $file [format "%-10.3f %-10.3f %-9s %-16s %5d  %s %s" $setup $hold $kind $unit $count $name $first]
    set key "$kind $unit"
    if {![dict exists $worst $key] || $setup < [dict get $worst $key]} {
      dict set worst $key $setup
    }
  }
  puts $file "# worst gating setup by unit"
  dict for {key setup} $worst {
    puts $file [format "worst_gating_setup_ns %-24s %.3f" $key $setup]
  }
  puts $file [format "# registers behind inferred gates under %.2f ns of gating setup: %d" $::gating_threshold \
    [llength $candidates]]
  foreach register $candidates {
    puts $file "except $register"
  }
  close $file
}
