#-------------------------------------------------------------------------------
# post_global_route.tcl : antenna repair and the gate to detailed routing
#-------------------------------------------------------------------------------

# Antenna repair
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Gate to detailed routing
# Detailed routing takes most of the run, so it starts only when setup at
# global route is within 0.2 ns and hold within 0.02 ns of being met. The
# make recipe reads the verdict.
estimate_parasitics -global_routing
set verdict PASS
set channel [open $::env(REPORTS_DIR)/5_1_grt_gate.rpt w]
foreach scene_name {slow fast} {
  set scene [sta::find_scene $scene_name]
  set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
  set hold  [expr {[sta::worst_slack_scene $scene min] * 1e9}]
  set tns   [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]
  if {$setup < -0.2 || $hold < -0.02} {
    set verdict FAIL
  }
  puts $channel [format "%-5s setup %8.3f ns  tns %9.3f ns  hold %8.3f ns" \
    $scene_name $setup $tns $hold]
}
puts $channel "verdict $verdict"
close $channel
