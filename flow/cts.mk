#-------------------------------------------------------------------------------
# cts.mk : ORFS clock tree and repair settings
#-------------------------------------------------------------------------------

#-------------------------------------------------------------------------------
# Clock tree and repair
#-------------------------------------------------------------------------------

# Repair waits for the port budgets, which need the built tree, so it runs
# in the post-CTS hook after the balance steps.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 0.05
