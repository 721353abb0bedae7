#-------------------------------------------------------------------------------
# post_global_route.tcl : global-route hook with a clock tree report
#-------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. post_global_route.tcl]

# Clock tree on the global routes
# The trees are judged here, since the drift from the tree stage to the
# routed wires is larger than the margins that a new tree moves.
source [file join [file dirname [info script]] .. clock_tree.tcl]
estimate_parasitics -global_routing
report_clock_tree $::env(REPORTS_DIR)/5_1_clock_tree.rpt
