#-------------------------------------------------------------------------------
# post_global_route.tcl : antenna repair and the gate to detailed routing
#-------------------------------------------------------------------------------

# Antenna repair
# The flow's last parasitic estimate makes the estimator track every later
# netlist change, and a repair after the diodes then stopped on that record
# (EST-0104, runs R11 to R13). A repair pass ends the tracking when it
# finishes, so the slew and capacitance repair with the margin for the
# diodes runs first, and the estimate after the diodes starts afresh.
repair_design -slew_margin 50 -cap_margin 20 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_pre_antenna.rpt
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_repaired.log

# Hold after the diodes
# Diodes on the long clock trunk nets moved their arrivals, and registers
# that met hold by 0.05 ns after the repair above missed it by 0.34 ns at
# ss (run R11). Hold is repaired again on the routed estimates, in the order
# of the flow's own repair, and the new buffers are routed incrementally.
# Their short nets are left to the antenna repair after detailed routing.
# Where this step stops, the gate report says so and the misses stand.
#
# The diodes also load long nets. Without a repair here 4,105 pins broke
# the 1 ns transition limit at ss on the layout of run R11, so slew and
# capacitance are repaired first, with a 50% slew margin for the diodes
# that the antenna repair after detailed routing adds later.
set hold_repair "done"
if {[catch {
  estimate_parasitics -global_routing
  repair_design -slew_margin 50 -cap_margin 20 -verbose
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_antenna_hold.rpt
} message]} {
  set hold_repair "stopped: $message"
  utl::warn FLW 953 "hold repair after antenna repair $hold_repair"
}

check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Gate to detailed routing
# Detailed routing takes most of the run, so it starts only when the paths
# between registers are within 0.2 ns of setup and 0.02 ns of hold. Port
# paths are listed but not judged, since their budgets do not change with
# routing. The make recipe reads the verdict.
proc register_slack {scene side} {
  set worst 1e30
  foreach group {clk_core clk_evt clk_shift} {
    foreach path_end [find_timing_paths -path_group $group -path_delay $side -scenes $scene \
                        -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack] {
      set start [get_full_name [get_property $path_end startpoint]]
      set end   [get_full_name [get_property $path_end endpoint]]
      if {[string first / $start] >= 0 && [string first / $end] >= 0} {
        set worst [expr {min($worst, [get_property $path_end slack])}]
        break
      }
    }
  }
  return $worst
}

set verdict PASS
set channel [open $::env(REPORTS_DIR)/5_1_grt_gate.rpt w]
if {[catch {estimate_parasitics -global_routing} message]} {
  puts $channel "no estimate of the routed parasitics: $message"
  set verdict FAIL
} else {
  puts $channel [format "%-5s %14s %14s %12s %12s" Scene "Register setup" "Register hold" "All setup" "All hold"]
  foreach scene_name {slow fast} {
    set scene [sta::find_scene $scene_name]
    set setup [register_slack $scene_name max]
    set hold  [register_slack $scene_name min]
    if {$setup < -0.2 || $hold < -0.02} {
      set verdict FAIL
    }
    puts $channel [format "%-5s %14.3f %14.3f %12.3f %12.3f" $scene_name $setup $hold \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
  }
}
puts $channel "hold repair after antenna repair: $hold_repair"
puts $channel "verdict $verdict"
close $channel
