#-------------------------------------------------------------------------------
# route_eco_drt.tcl : detailed routing of the ECO, one attempt a session
#-------------------------------------------------------------------------------

# Reads RESULTS_DIR/5_2_route_eco_placed.odb, in which the nets that the ECO
# touched have no wires, and writes 5_2_route_eco.odb. Detailed routing
# stops on a pin that its routed neighbours leave without an access point
# (DRT-1231, on nets that the ECO did not touch; a retry in the same session
# left 2,630 shorts behind, on the layout of run R13). Such pins are
# written to 5_2_route_eco_pins.txt and the session exits with status 3, so
# that the ECO stage removes those nets' wires and starts a new session.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_eco_placed.odb 5_1_grt.sdc

proc route {} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
      -output_maze $::env(RESULTS_DIR)/maze_eco.log -droute_end_iter 64 -verbose 1
  } message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
  if {![llength $pins]} {
    puts "ECO detailed routing stopped: $message"
    exit 1
  }
  set channel [open $::env(RESULTS_DIR)/5_2_route_eco_pins.txt w]
  foreach {match pin} $pins {
    puts $channel $pin
  }
  close $channel
  exit 3
}

route

# Up to six rounds of antenna repair. One round left 5 nets on run R14,
# two of them into SRAM din0 pins that need more diode area, and three left
# u_engine_0/net9614 at a side-area ratio of 1,058 against 400 on trial
# R25f (R25's layout, the ECO stage at 15 threads), which sign-off failed.
for {set round 0} {$round < 6 && [check_antennas]} {incr round} {
  repair_antennas
  route
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
orfs_write_db $::env(RESULTS_DIR)/5_2_route_eco.odb
