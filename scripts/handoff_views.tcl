#-------------------------------------------------------------------------------
# handoff_views.tcl : abstract LEF, netlists and timing model of one corner
#-------------------------------------------------------------------------------

# One corner a session: with both loaded, the fast model would take the slow
# clock-to-output and hide hold misses at the chip level.
set corner  $::env(HANDOFF_CORNER)
set project [file dirname [file dirname [file normalize [info script]]]]
set output  $::env(HANDOFF_DIR)

set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set cell_libs [dict create \
  ss $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib \
  tt $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib \
  ff $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib]

read_liberty [dict get $cell_libs $corner]
read_liberty $::env(HANDOFF_SRAM_LIB)
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# The functional constraints are read without their driving cell. OpenSTA
# has no command to remove one, and a driving cell outranks the sharp input
# edge below (run R22: the buf_4 gave clk_core 66 ps and clk_evt 78 ps of
# slew at their pins).
rename set_driving_cell constraint_driving_cell
proc set_driving_cell {args} {}
read_sdc $project/constraints/mg_evb_func.sdc
rename set_driving_cell {}
rename constraint_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# The model counts from the pins, so the ports' source latency comes out, and
# a sharp input edge takes the place of the driving cell, which the model
# would otherwise add into every arc.
set_clock_latency -source 0 [all_clocks]
set_input_transition 0.0 [all_inputs]

# A test case damages the views here.
if {[info exists ::env(HANDOFF_CASE)] && $::env(HANDOFF_CASE) ne ""} {
  source $::env(HANDOFF_CASE)
}

write_timing_model -library_name mg_evb_$corner $output/mg_evb_$corner.raw.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $output/mg_evb.raw.lef

  # Physical-only masters: taps, fill and decap
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signal_pins
        }
      }
      if {$signal_pins == 0} {
        lappend physical_only [$master getName]
      }
    }
  }

  write_verilog -remove_cells $physical_only $output/mg_evb.v
  write_verilog -include_pwr_gnd -remove_cells $physical_only $output/mg_evb.pg.v
}
