#-------------------------------------------------------------------------------
# route.mk : ORFS routing and finishing settings
#-------------------------------------------------------------------------------

#-------------------------------------------------------------------------------
# Routing
#-------------------------------------------------------------------------------

# Layer capacities are set in the global-route hook, where the placer does
# not see them. The hook also repairs antennas with a ratio margin, in place
# of the stock repair.
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/post_global_route.tcl
export SKIP_ANTENNA_REPAIR    = 1

#-------------------------------------------------------------------------------
# Finishing
#-------------------------------------------------------------------------------

export USE_FILL               = 1
