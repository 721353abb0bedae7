#-------------------------------------------------------------------------------
# handoff_arcs_ideal_clocks.tcl : slow model written on ideal clocks
#-------------------------------------------------------------------------------

# The model's arcs lose the insertion delay of both trees.
unset_propagated_clock [all_clocks]
