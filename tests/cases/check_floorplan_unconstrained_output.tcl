#-------------------------------------------------------------------------------
# check_floorplan_unconstrained_output.tcl : event outputs lose their delays
#-------------------------------------------------------------------------------

set stream [open $::env(FLOW_SDC_FILE)]
set lines [split [read $stream] "\n"]
close $stream

# Functional delays go, and the event outputs leave the shift budget list
set lines [lsearch -all -inline -not $lines {*$event_outputs}]
set lines [lmap line $lines {
  if {[string match {*set shift_outputs*} $line]} {
    set line [string map {"out_valid out_data[*]" ""} $line]
  }
  set line
}]

set sdc [file join $::env(OBJECTS_DIR) unconstrained_output.sdc]
set stream [open $sdc w]
puts $stream [join $lines "\n"]
close $stream
set ::env(FLOW_SDC_FILE) $sdc
