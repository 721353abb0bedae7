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

# One round of antenna repair and rerouting after detailed routing. On the
# first routed layout each further round took about 8 minutes for a few nets
# and five rounds still left two (run R11).
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1

#-------------------------------------------------------------------------------
# Finishing
#-------------------------------------------------------------------------------

# No metal fill. The flow writes fill on datatype 28 of the drawing layers,
# not on the kit's fill layers (36/28 for met1 and so on), so the GDS and the
# database disagreed (run R11). The kit's DRC deck has no density rule, and
# the chip's fill is added at the top level.
export USE_FILL               = 0
