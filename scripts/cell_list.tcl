#!/usr/bin/env tclsh

proc fail {message} {
    puts stderr "cell_list: $message"
    exit 1
}

# liberty reader

proc tokenize {path} {
    if {[catch {open $path} channel]} { fail "cannot read $path" }
    set text [read $channel]
    close $channel
    regsub -all {/\*.*?\*/} $text { } text
    regsub -all {//[^\n]*} $text { } text
    return [regexp -all -inline {"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+} $text]
}

proc unquote {token} {
    if {[string index $token 0] eq "\""} {
        set token [string range $token 1 end-1]
        regsub -all {\\\n} $token {} token
    }
    return $token
}

# a group is a dict of type, args, attrs (name value pairs) and groups
proc parse_body {} {
    global tokens position path
    set attrs {}
    set groups {}
    set count [llength $tokens]
    while {$position < $count} {
        set name [lindex $tokens $position]
        if {$name eq "\}"} { break }
        if {$name in {";" ":" "(" ")" "," "\{"}} {
            fail "$path: unexpected '$name' at token $position"
        }
        incr position
        set next [lindex $tokens $position]
        if {$next eq ":"} {
            incr position
            set value {}
            while {$position < $count && [lindex $tokens $position] ni {";" "\}"}} {
                lappend value [unquote [lindex $tokens $position]]
                incr position
            }
            if {[lindex $tokens $position] eq ";"} { incr position }
            lappend attrs $name [join $value " "]
        } elseif {$next eq "("} {
            incr position
            set args {}
            while {$position < $count && [lindex $tokens $position] ne ")"} {
                set token [lindex $tokens $position]
                if {$token ne ","} { lappend args [unquote $token] }
                incr position
            }
            if {$position >= $count} { fail "$path: unclosed '(' after $name" }
            incr position
            if {[lindex $tokens $position] eq "\{"} {
                incr position
                set body [parse_body]
                if {[lindex $tokens $position] ne "\}"} { fail "$path: group $name ($args) is not closed" }
                incr position
                dict set body type $name
                dict set body args $args
                lappend groups $body
            } else {
                if {[lindex $tokens $position] eq ";"} { incr position }
                lappend attrs $name $args
            }
        } else {
            fail "$path: expected ':' or '(' after '$name' at token $position"
        }
    }
    return [dict create attrs $attrs groups $groups]
}

proc read_liberty {file} {
    global tokens position path
    set path $file
    set tokens [tokenize $file]
    set position 0
    set top [parse_body]
    if {$position != [llength $tokens]} { fail "$file: stray '[lindex $tokens $position]' at token $position" }
    set libraries [lmap group [dict get $top groups] { expr {[dict get $group type] eq "library" ? $group : [continue]} }]
    if {[llength $libraries] != 1} { fail "$file: expected one library group, found [llength $libraries]" }
    return [lindex $libraries 0]
}

proc attr {group name {default ""}} {
    set value $default
    foreach {key item} [dict get $group attrs] { if {$key eq $name} { set value $item } }
    return $value
}

proc subgroups {group types} {
    lmap child [dict get $group groups] { expr {[dict get $child type] in $types ? $child : [continue]} }
}

# boolean functions

proc function_tokens {text} {
    regexp -all -inline {[A-Za-z_][A-Za-z0-9_\[\].]*|[01]|[()!'*&+|^]} $text
}

# liberty binds inversion first, then XOR, then AND (also by juxtaposition), then OR
proc parse_or {} {
    global ftokens fposition
    set terms [list [parse_and]]
    while {[lindex $ftokens $fposition] in {+ |}} {
        incr fposition
        lappend terms [parse_and]
    }
    return "([join $terms { || }])"
}

proc parse_and {} {
    global ftokens fposition
    set terms [list [parse_xor]]
    while 1 {
        set next [lindex $ftokens $fposition]
        if {$next in {* &}} {
            incr fposition
        } elseif {$next eq "" || $next in {+ | ^ ) '}} {
            break
        }
        lappend terms [parse_xor]
    }
    return "([join $terms { && }])"
}

proc parse_xor {} {
    global ftokens fposition
    set terms [list [parse_unary]]
    while {[lindex $ftokens $fposition] eq "^"} {
        incr fposition
        lappend terms [parse_unary]
    }
    return "([join $terms { ^ }])"
}

proc parse_unary {} {
    global ftokens fposition fvariables
    set token [lindex $ftokens $fposition]
    incr fposition
    if {$token eq "!"} {
        set term "(![parse_unary])"
    } elseif {$token eq "("} {
        set term [parse_or]
        if {[lindex $ftokens $fposition] ne ")"} { error "missing ')'" }
        incr fposition
    } elseif {$token in {0 1}} {
        set term $token
    } elseif {[regexp {^[A-Za-z_]} $token]} {
        if {$token ni $fvariables} { lappend fvariables $token }
        set term "\$value($token)"
    } else {
        error "unexpected '$token'"
    }
    while {[lindex $ftokens $fposition] eq "'"} {
        incr fposition
        set term "(!$term)"
    }
    return $term
}

# the variables and the truth table, whose row index holds variable i in bit i
proc truth_table {text} {
    global ftokens fposition fvariables
    set ftokens [function_tokens $text]
    set fposition 0
    set fvariables {}
    set code [parse_or]
    if {$fposition != [llength $ftokens]} { error "trailing '[lindex $ftokens $fposition]'" }
    set table {}
    set count [llength $fvariables]
    for {set row 0} {$row < (1 << $count)} {incr row} {
        set index 0
        foreach name $fvariables {
            set value($name) [expr {($row >> $index) & 1}]
            incr index
        }
        lappend table [expr $code ? 1 : 0]
    }
    return [list $fvariables $table]
}

proc ones {table} { tcl::mathop::+ {*}$table }

proc rows {count} {
    set all {}
    for {set row 0} {$row < (1 << $count)} {incr row} { lappend all $row }
    return $all
}

# 1 positive, -1 negative, 0 binate or unused
proc unateness {table count bit} {
    set rises 0
    set falls 0
    for {set row 0} {$row < (1 << $count)} {incr row} {
        if {$row & (1 << $bit)} continue
        set low [lindex $table $row]
        set high [lindex $table [expr {$row | (1 << $bit)}]]
        if {$high > $low} { incr rises }
        if {$high < $low} { incr falls }
    }
    if {$rises && !$falls} { return 1 }
    if {$falls && !$rises} { return -1 }
    return 0
}

# prime implicants of a positive unate function, as bit masks
proc minimal_true_sets {table count} {
    set sets {}
    for {set row 0} {$row < (1 << $count)} {incr row} {
        if {![lindex $table $row]} continue
        set minimal 1
        for {set bit 0} {$bit < $count} {incr bit} {
            if {($row & (1 << $bit)) && [lindex $table [expr {$row & ~(1 << $bit)}]]} { set minimal 0 }
        }
        if {$minimal} { lappend sets $row }
    }
    return $sets
}

proc read_once {sets} {
    set seen 0
    foreach mask $sets {
        if {$seen & $mask} { return 0 }
        set seen [expr {$seen | $mask}]
    }
    return 1
}

proc widest {sets} {
    set most 0
    foreach mask $sets {
        set size 0
        for {set bits $mask} {$bits} {set bits [expr {$bits >> 1}]} { incr size [expr {$bits & 1}] }
        set most [expr {max($most, $size)}]
    }
    return $most
}

# an AOI or OAI is an inverting gate, not a plain NAND or NOR, whose complement is a sum of products
# or a product of sums that uses every input once
proc compound_kind {table count} {
    set complement [lmap bit $table { expr {!$bit} }]
    set inverted 0
    set flip 0
    for {set bit 0} {$bit < $count} {incr bit} {
        set sense [unateness $complement $count $bit]
        if {$sense == 0} { return "" }
        if {$sense < 0} {
            incr inverted
            set flip [expr {$flip | (1 << $bit)}]
        }
    }
    if {2 * $inverted > $count} { return "" }
    set positive [lmap row [rows $count] { lindex $complement [expr {$row ^ $flip}] }]
    set products [minimal_true_sets $positive $count]
    if {[llength $products] >= 2 && [widest $products] >= 2 && [read_once $products]} { return AOI }
    set all [expr {(1 << $count) - 1}]
    set dual [lmap row [rows $count] { expr {![lindex $positive [expr {$row ^ $all}]]} }]
    set sums [minimal_true_sets $dual $count]
    if {[llength $sums] >= 2 && [widest $sums] >= 2 && [read_once $sums]} { return OAI }
    return ""
}

# the delay at the smallest slew and load of the table, rise and fall averaged
proc intrinsic_delay {pin} {
    set delays {}
    foreach timing [subgroups $pin timing] {
        foreach table [subgroups $timing {cell_rise cell_fall}] {
            set values [attr $table values]
            if {$values eq ""} continue
            lappend delays [lindex [split [string map {" " ""} [lindex $values 0]] ,] 0]
        }
    }
    if {![llength $delays]} { return "" }
    expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}
}

# classification

proc is_clock_gate {cell inputs states} {
    if {[attr $cell clock_gating_integrated_cell] ne ""} { return 1 }
    foreach pin [subgroups $cell pin] {
        if {[attr $pin direction] ne "output"} continue
        set text [attr $pin state_function [attr $pin function]]
        if {$text eq "" || [catch {truth_table $text} result]} continue
        lassign $result variables table
        if {[llength $variables] != 2} continue
        set kinds [lsort [lmap name $variables { expr {$name in $inputs ? "input" : ($name in $states ? "state" : "other")} }]]
        if {$kinds eq {input state} && [ones $table] in {1 3}} { return 1 }
    }
    return 0
}

proc classify {cell} {
    set name [lindex [dict get $cell args] 0]
    set inputs {}
    set states {}
    foreach pin [subgroups $cell pin] {
        set direction [attr $pin direction]
        foreach pin_name [dict get $pin args] {
            if {$direction eq "input"} { lappend inputs $pin_name }
            if {$direction eq "internal"} { lappend states $pin_name }
        }
    }
    foreach group [subgroups $cell {ff ff_bank latch latch_bank}] {
        lappend states {*}[dict get $group args]
    }

    foreach group [subgroups $cell {ff ff_bank}] {
        if {[attr $group preset] ne ""} { return [list reason "flip-flop with asynchronous set"] }
    }
    if {[llength [subgroups $cell {latch latch_bank}]]} {
        if {[is_clock_gate $cell $inputs $states]} { return {} }
        return [list reason "latch"]
    }
    foreach group [subgroups $cell statetable] {
        if {[is_clock_gate $cell $inputs $states]} { return {} }
        if {![regexp {(^|[\s:,])[RF](?=[\s:,]|$)} [attr $group table]]} { return [list reason "latch"] }
    }
    if {[llength [subgroups $cell {ff ff_bank statetable}]]} { return {} }

    set result {}
    foreach pin [subgroups $cell pin] {
        if {[attr $pin direction] ne "output"} continue
        if {[attr $pin three_state] ne ""} continue
        set text [attr $pin function]
        if {$text eq ""} continue
        if {[catch {truth_table $text} parsed]} { fail "$name: cannot read function '$text': $parsed" }
        lassign $parsed variables table
        set count [llength $variables]
        set high [ones $table]
        if {$count >= 4 && ($high == 1 || $high == (1 << $count) - 1)} {
            set gate [expr {$high == 1 ? ([lindex $table end] ? "AND" : "NOR") : ([lindex $table 0] ? "NAND" : "OR")}]
            return [list reason "$count-input $gate"]
        }
        if {$count > 3} {
            set kind [compound_kind $table $count]
            if {$kind ne ""} { return [list reason "$count-input $kind"] }
        }
        if {$count == 1 && $table eq {0 1}} {
            dict set result buffer [intrinsic_delay $pin]
        }
    }
    return $result
}

# main

if {[llength $argv] < 2} { fail "usage: cell_list.tcl OUT_DIR LIBERTY..." }
set out_dir [lindex $argv 0]
array set banned {}
foreach file [lrange $argv 1 end] {
    set library [read_liberty $file]
    set cells [subgroups $library cell]
    if {![llength $cells]} { fail "$file: no cells" }
    set buffers {}
    foreach cell $cells {
        set name [lindex [dict get $cell args] 0]
        set found [classify $cell]
        if {[dict exists $found reason]} { set banned($name) [dict get $found reason] }
        if {[dict exists $found buffer] && [dict get $found buffer] ne ""} { dict set buffers $name [dict get $found buffer] }
    }

    # a delay cell is a buffer whose delay into the smallest load is over twice the quickest buffer's
    if {[dict size $buffers] < 2} { fail "$file: fewer than two buffers, so delay cells cannot be told apart" }
    set quickest [tcl::mathfunc::min {*}[dict values $buffers]]
    dict for {name delay} $buffers {
        if {$delay > 2 * $quickest && ![info exists banned($name)]} {
            set banned($name) [format "delay cell (%.3f ns against %.3f in %s)" $delay $quickest [file tail $file]]
        }
    }
    puts "[file tail $file]: [llength $cells] cells read"
}

set names [lsort [array names banned]]
if {![llength $names]} { fail "no banned cells found" }
file mkdir $out_dir
set channel [open [file join $out_dir banned.txt] w]
puts $channel [join $names \n]
close $channel
set channel [open [file join $out_dir banned.mk] w]
puts $channel "BANNED_CELLS := [join $names]"
close $channel
set channel [open [file join $out_dir banned.tcl] w]
puts $channel "set banned_cells {[join $names]}"
close $channel

foreach name $names { puts [format "%-24s %s" $name $banned($name)] }
puts "[llength $names] banned cells written to [file join $out_dir banned.txt]"
