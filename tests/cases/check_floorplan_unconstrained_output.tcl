#-------------------------------------------------------------------------------
# check_floorplan_unconstrained_output.tcl : event outputs lose their delays
#-------------------------------------------------------------------------------

set stream [open $::env(FLOW_SDC_FILE)]
set lines [split [read $stream] "\n"]
close $stream

set sdc [file join $::env(OBJECTS_DIR) unconstrained_output.sdc]
set stream [open $sdc w]
puts $stream [join [lsearch -all -inline -not $lines {*$event_outputs}] "\n"]
close $stream
set ::env(FLOW_SDC_FILE) $sdc
