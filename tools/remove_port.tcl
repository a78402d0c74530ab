# the port leaves the top's header and its declaration becomes a wire, so its drivers stay legal
lassign $argv port input output
set channel [open $input]
set text [read $channel]
close $channel

if {![regexp -indices {module\s+[^(;]+\(([^;]*)\)\s*;} $text -> header]} {
    puts stderr "remove_port: no module header in $input"
    exit 1
}
lassign $header first last
set names [lmap name [split [string range $text $first $last] ,] { string trim $name }]
if {$port ni $names} {
    puts stderr "remove_port: $input has no port $port"
    exit 1
}
set names [lsearch -all -inline -not -exact $names $port]
set text [string replace $text $first $last [join $names ", "]]
set count [regsub -all "\n(\\s*)output(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;" $text "\n\\1wire\\2 $port;" text]
if {$count != 1} {
    puts stderr "remove_port: found $count declarations of $port in $input"
    exit 1
}

set channel [open $output w]
puts -nonewline $channel $text
close $channel
