# The release's read-back lists its modes inside the script, so the script is run
# here with capture added to that list. The run stops if the list has changed.
set script [file normalize [file join [file dirname [file normalize [info script]]] .. scripts readback_final.tcl]]
set file [open $script]
set text [read $file]
close $file

if {[regsub -all -line {^set modes \{func shift\}$} $text {set modes {func shift capture}} text] != 1} {
  puts "read-back: FAIL: $script no longer sets its modes to func and shift in one line"
  exit 1
}

info script $script
eval $text
