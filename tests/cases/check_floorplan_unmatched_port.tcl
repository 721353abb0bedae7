#-------------------------------------------------------------------------------
# check_floorplan_unmatched_port.tcl : constraint on a port that does not exist
#-------------------------------------------------------------------------------

set sdc [file join $::env(OBJECTS_DIR) unmatched_port.sdc]
set stream [open $sdc w]
puts $stream "source $::env(FLOW_SDC_FILE)"
puts $stream {set_input_delay -clock clk_core 1.0 [get_ports evt_hit_valid]}
close $stream
set ::env(FLOW_SDC_FILE) $sdc
