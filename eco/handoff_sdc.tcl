# the release's settings name the constraints of func and shift only
set sdc_capture $::env(FLOW_SDC_CAPTURE)
source [file join [file dirname [file normalize [info script]]] .. flow handoff_sdc.tcl]
