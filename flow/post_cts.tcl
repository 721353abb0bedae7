#-------------------------------------------------------------------------------
# post_cts.tcl : port budgets on the built tree, then timing repair
#-------------------------------------------------------------------------------

# The port delays count from the registers' mean clock arrival, which exists
# only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
