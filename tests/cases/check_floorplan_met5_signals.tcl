#-------------------------------------------------------------------------------
# check_floorplan_met5_signals.tcl : signal routing opened up to met5
#-------------------------------------------------------------------------------

set ::env(MAX_ROUTING_LAYER) met5
