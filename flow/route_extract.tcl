#-------------------------------------------------------------------------------
# route_extract.tcl : extracted parasitics and a timing summary of a routed
# database, in a session of its own
#-------------------------------------------------------------------------------

# The extractor orders the wires of every net in the database it reads, and
# detailed routing then stops on the reordered wires (DRT-1010, first ECO
# trial on the layout of run R13). The ECO stage therefore reads parasitics
# that this session writes, and never extracts its own database.
#
# ECO_ODB names the database in RESULTS_DIR, ECO_SPEF the SPEF written
# there, and ECO_LABEL the label of the summary line that is appended to
# REPORTS_DIR/5_2_route_eco.rpt.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ODB) 5_1_grt.sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)
read_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)

# Worst setup and hold slack per scene, on the flow constraints, and the
# count of slew and capacitance misses
set line [format "%-8s" $::env(ECO_LABEL)]
foreach scene_name $::env(CORNERS) {
  set scene [sta::find_scene $scene_name]
  append line [format "  %s setup %7.3f hold %7.3f" $scene_name \
    [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
}
append line [format "  slew misses %d  capacitance misses %d" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
puts $line
set channel [open $::env(REPORTS_DIR)/5_2_route_eco.rpt a]
puts $channel $line
close $channel
