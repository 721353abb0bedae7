#-------------------------------------------------------------------------------
# route_extract.tcl : extracted parasitics and a timing summary of a routed
# database, in a session of its own
#-------------------------------------------------------------------------------

# The extractor orders the wires of every net in the database it reads, and
# detailed routing then stops on the reordered wires (DRT-1010, first ECO
# trial on the layout of run R13). The ECO stage therefore reads parasitics
# that this session writes, and never extracts its own database.
#
# ECO_ODB names the database in RESULTS_DIR, ECO_SPEF the stem of the SPEF
# files written there (STEM_slow.spef, STEM_fast.spef), and ECO_LABEL the
# label of the summary line that is appended to
# REPORTS_DIR/5_2_route_eco.rpt.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ODB) 5_1_grt.sdc
set_propagated_clock [all_clocks]

# The slow scene takes the kit's maximum RC rules and the fast one its
# minimum, as sign-off extracts them. With the platform's nominal rules the
# mean clk_core latency at ss read 0.13 ns lower than sign-off's (run R15).
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
define_process_corner -ext_model_index 0 X
foreach {scene rules} {slow max fast min} {
  extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
  write_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)_$scene.spef
}
foreach scene {slow fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/$::env(ECO_SPEF)_$scene.spef
}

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
