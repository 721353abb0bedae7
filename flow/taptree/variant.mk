#-------------------------------------------------------------------------------
# variant.mk : settings of the tap tree variant
#-------------------------------------------------------------------------------

# Clock gates, leaf buffers and taps
export CLOCK_TREE_STYLE = taps
export CLOCK_GATE_SINKS = 24
export CLOCK_GATE_SPAN  = 200
export CLOCK_LEAF_SINKS = 24
export CLOCK_LEAF_SPAN  = 200
export CLOCK_TAP_UNITS  = 12
export CLOCK_TAP_SPAN   = 300
export CLOCK_BRANCH_TAPS   = 4
export CLOCK_BRANCH_SPAN   = 600
export CLOCK_LINE_BRANCHES = 4
export CLOCK_LINE_SPAN     = 1200

# Clock tree report after global routing
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/taptree/post_global_route.tcl
