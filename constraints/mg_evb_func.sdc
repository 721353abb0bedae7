#-------------------------------------------------------------------------------
# mg_evb_func.sdc : functional mode constraints
#-------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

#-------------------------------------------------------------------------------
# Clocks
#-------------------------------------------------------------------------------

create_clock -name clk_core -period 13.333 [get_ports clk_core]
create_clock -name clk_evt  -period 11.356 [get_ports clk_evt]

set_clock_uncertainty -setup 0.40 [get_clocks clk_core]
set_clock_uncertainty -setup 0.35 [get_clocks clk_evt]
set_clock_uncertainty -hold  0.05 [all_clocks]

# In functional mode each controller passes its functional clock straight.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# test_capture_sel reaches only the controllers' sequencers, which test_mode
# holds cleared in functional mode, so its value has no effect here.
set_case_analysis 0 [get_ports test_capture_sel]

#-------------------------------------------------------------------------------
# Environment
#-------------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 1.0 [current_design]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

set core_clock [at_mean_arrival clk_core]
set evt_clock  [at_mean_arrival clk_evt]

#-------------------------------------------------------------------------------
# clk_evt: hit streams, west edge
#-------------------------------------------------------------------------------

set hit_inputs [get_ports {evt_wire_valid evt_wire_data[*] evt_grid_valid evt_grid_data[*]
                           evt_t0_strobe evt_pulse_time[*]}]
set hit_ready  [get_ports {evt_wire_ready evt_grid_ready}]

set_input_delay  {*}$evt_clock -max 4.5 $hit_inputs
set_input_delay  {*}$evt_clock -min 0.5 $hit_inputs
set_output_delay {*}$evt_clock -max 4.5 $hit_ready
set_output_delay {*}$evt_clock -min 0.0 $hit_ready

#-------------------------------------------------------------------------------
# clk_core: event stream, east edge
#-------------------------------------------------------------------------------

set event_outputs [get_ports {out_valid out_data[*]}]

set_output_delay {*}$core_clock -max 6.7 $event_outputs
set_output_delay {*}$core_clock -min 0.0 $event_outputs
set_input_delay  {*}$core_clock -max 6.7 [get_ports out_ready]
set_input_delay  {*}$core_clock -min 0.0 [get_ports out_ready]

#-------------------------------------------------------------------------------
# clk_core: beam-monitor pass-through, south to north
#-------------------------------------------------------------------------------

set bus_inputs  [get_ports {bm_in_valid bm_in_data[*]}]
set bus_outputs [get_ports {bm_out_valid bm_out_data[*]}]

set_input_delay  {*}$core_clock -max 7.3 $bus_inputs
set_input_delay  {*}$core_clock -min 0.0 $bus_inputs
set_output_delay {*}$core_clock -max 6.0 $bus_outputs
set_output_delay {*}$core_clock -min 0.0 $bus_outputs

#-------------------------------------------------------------------------------
# clk_core and clk_evt: test pins
#-------------------------------------------------------------------------------

# Every chain starts and ends on a clk_core register.
set_input_delay  {*}$core_clock -max 6.667 [get_ports scan_in[*]]
set_input_delay  {*}$core_clock -min 0.0   [get_ports scan_in[*]]
set_output_delay {*}$core_clock -max 6.667 [get_ports scan_out[*]]
set_output_delay {*}$core_clock -min 0.0   [get_ports scan_out[*]]


#-------------------------------------------------------------------------------
# clk_core: register port, north edge
#-------------------------------------------------------------------------------

set register_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]

# The register port is a four-phase handshake synchronized in clk_core, with
# address and data held until acknowledge. Its pins are asynchronous, so each
# path is bounded to one clk_evt period from the pin, without a hold
# requirement. The zero delays only name the clock. A half-period delay at
# the mean arrival would also charge the tree's latency against the bound.
set_input_delay  {*}$core_clock -max 0.0 $register_inputs
set_input_delay  {*}$core_clock -min 0.0 $register_inputs
set_output_delay {*}$core_clock -max 0.0 $register_outputs
set_output_delay {*}$core_clock -min 0.0 $register_outputs
set_max_delay 11.356 -ignore_clock_latency -from $register_inputs
set_max_delay 11.356 -ignore_clock_latency -to   $register_outputs
set_false_path -hold -from $register_inputs
set_false_path -hold -to   $register_outputs

#-------------------------------------------------------------------------------
# Reset pins
#-------------------------------------------------------------------------------

set reset_inputs [get_ports {rst_core_n rst_evt_n}]

# The reset pins assert asynchronously and are released through the
# synchronizers. Each path is bounded to one clk_evt period from the pin,
# without a hold requirement, and the zero delays only name the clock.
set_input_delay {*}$core_clock -max 0.0 [get_ports rst_core_n]
set_input_delay {*}$core_clock -min 0.0 [get_ports rst_core_n]
set_input_delay {*}$evt_clock  -max 0.0 [get_ports rst_evt_n]
set_input_delay {*}$evt_clock  -min 0.0 [get_ports rst_evt_n]
set_max_delay 11.356 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

#-------------------------------------------------------------------------------
# clk_core and clk_evt crossings
#-------------------------------------------------------------------------------

# The clocks are asynchronous. Every crossing passes through a two-stage
# synchronizer or is held stable by one (FIFO entries behind the Gray
# pointers), so each is bounded to the faster period and has no hold check.
set_max_delay 11.356 -ignore_clock_latency -from [get_clocks clk_evt]  -to [get_clocks clk_core]
set_max_delay 11.356 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_evt]
set_false_path -hold -from [get_clocks clk_evt]  -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_evt]
