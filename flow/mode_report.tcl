#-------------------------------------------------------------------------------
# mode_report.tcl : slack and clock tree of one mode on a stage
#-------------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_tree.tcl]

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(REPORT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Extracted parasitics where the stage has them, placement estimates before
if {$::env(REPORT_SPEF) ne ""} {
  read_spef $::env(REPORT_SPEF)
} else {
  estimate_parasitics -placement
}

set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

set report $::env(REPORTS_DIR)/$::env(REPORT_NAME)
set channel [open $report.rpt w]
puts $channel [format "%-5s %10s %10s %10s %10s" Scene "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS"]
foreach scene_name $::env(CORNERS) {
  set scene [sta::find_scene $scene_name]
  puts $channel [format "%-5s %10.3f %10.3f %10.3f %10.3f" $scene_name \
    [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e9}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
}
close $channel

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report.hold.rpt
report_clock_tree $report.clock.rpt
