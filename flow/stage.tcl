source [file join [file dirname [file normalize [info script]]] settings.tcl]

set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
foreach cell $macro_cells {
  read_lef $sram_dir/lef/$cell.lef
}
foreach lib $slow_libs {
  read_liberty $lib
}

proc read_cell_list {path} {
  set names {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend names $line
    }
  }
  close $file
  return $names
}

# a stage starts from the netlist or from the database of the stage before it
if {$::env(FLOW_FROM) eq "netlist"} {
  read_verilog $netlist
  link_design mre
} else {
  read_db $build_dir/$::env(FLOW_FROM).odb
}
read_sdc $sdc_func
source $platform_dir/setRC.tcl
set_dont_use [concat [read_cell_list $banned_list] $dont_use_extra]

source $flow_dir/$::env(FLOW_SCRIPT)

write_db $build_dir/$::env(FLOW_TO).odb
write_def $build_dir/$::env(FLOW_TO).def
