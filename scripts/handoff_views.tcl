#-------------------------------------------------------------------------------
# handoff_views.tcl : abstract LEF and timing model of one corner
#-------------------------------------------------------------------------------

# One corner a session: with both loaded, the fast model would take the slow
# clock-to-output and hide hold misses at the chip level.
set corner  $::env(HANDOFF_CORNER)
set project [file dirname [file dirname [file normalize [info script]]]]
set output  $::env(HANDOFF_DIR)

set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set cell_libs [dict create \
  ss $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib \
  ff $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib]

read_liberty [dict get $cell_libs $corner]
read_liberty $::env(HANDOFF_SRAM_LIB)
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
read_sdc $project/constraints/mg_evb_func.sdc
set_propagated_clock [all_clocks]

# The model counts from the pins, so the ports' source latency comes out, and
# a sharp input edge takes the place of the driving cell, which the model
# would otherwise add into every arc.
set_clock_latency -source 0 [all_clocks]
set_input_transition 0.0 [all_inputs]

write_timing_model -library_name mg_evb_$corner $output/mg_evb_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $output/mg_evb.lef
  write_verilog $output/mg_evb.v
}
