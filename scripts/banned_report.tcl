#!/usr/bin/env tclsh

proc fail {message} {
    puts stderr "banned_report: $message"
    exit 1
}

proc read_file {path} {
    if {[catch {open $path} channel]} { fail "cannot read $path" }
    set text [read $channel]
    close $channel
    return $text
}

# instance masters of a DEF's COMPONENTS section
proc def_masters {text} {
    set start [string first "\nCOMPONENTS " $text]
    set end [string first "\nEND COMPONENTS" $text]
    if {$start < 0 || $end < $start} { return {} }
    set masters {}
    foreach line [split [string range $text $start $end] \n] {
        if {[regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} { lappend masters $master }
    }
    regexp {^\s*COMPONENTS\s+(\d+)} [string range $text $start+1 $start+40] -> declared
    if {[llength $masters] != $declared} { fail "read [llength $masters] of $declared components" }
    return $masters
}

# instance masters of a structural Verilog netlist
proc verilog_masters {text} {
    regsub -all {/\*.*?\*/} $text { } text
    regsub -all {//[^\n]*} $text { } text
    set keywords {module endmodule input output inout wire reg assign supply0 supply1 tri parameter localparam defparam}
    set masters {}
    foreach statement [split $text ";"] {
        regsub {^\s*endmodule\s*} $statement {} statement
        if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[[^\]]*\])?)\s*\(} $statement -> master]} {
            if {$master ni $keywords} { lappend masters $master }
        }
    }
    return $masters
}

if {[llength $argv] < 2} { fail "usage: banned_report.tcl BANNED_LIST NETLIST_OR_DEF..." }
set banned [split [string trim [read_file [lindex $argv 0]]] \n]
set banned [lmap name $banned { expr {[string trim $name] eq "" ? [continue] : [string trim $name]} }]
if {![llength $banned]} { fail "[lindex $argv 0] lists no cells" }

set found 0
foreach path [lrange $argv 1 end] {
    set text [read_file $path]
    set masters [expr {[string first "\nCOMPONENTS " $text] >= 0 ? [def_masters $text] : [verilog_masters $text]}]
    if {![llength $masters]} { fail "$path: no instances found" }
    array unset count
    foreach name $banned { set count($name) 0 }
    foreach master $masters {
        if {[info exists count($master)]} { incr count($master) }
    }
    set total 0
    puts [format "%-28s %s" cell count]
    foreach name $banned {
        puts [format "%-28s %d" $name $count($name)]
        incr total $count($name)
    }
    puts "$path: $total banned of [llength $masters] instances"
    incr found $total
}
if {$found} {
    puts "FAIL: $found instances of banned cells"
    exit 1
}
puts "PASS: no banned cells"
