#-------------------------------------------------------------------------------
# mg_evb_flow.sdc : implementation constraints, all modes merged
#-------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

#-------------------------------------------------------------------------------
# Clocks
#-------------------------------------------------------------------------------

create_clock -name clk_core  -period 13.333 [get_ports clk_core]
create_clock -name clk_evt   -period 11.356 [get_ports clk_evt]
create_clock -name clk_shift -period 40.0   [get_ports clk_shift]

set_clock_uncertainty -setup 0.40 [get_clocks {clk_core clk_shift}]
set_clock_uncertainty -setup 0.35 [get_clocks clk_evt]
set_clock_uncertainty -hold  0.05 [all_clocks]

# test_mode and scan_en are left free, so clk_shift reaches every scan flop
# through both controllers and hold repair sees the shift paths between the
# two domains. The controllers' multiplexers never pass a functional clock
# and clk_shift together.
set_clock_groups -logically_exclusive -group clk_shift -group {clk_core clk_evt}

# The capture branch of each controller (clock gate and shift multiplexer)
# would give every functional register a second, later clock path. It is cut
# here to keep that reconvergence out of hold repair. The capture mode
# constraints time it.
set_disable_timing -from CLK -to GCLK \
  [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__*dlclkp_*" u_occ_*]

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

set core_clock  [at_mean_arrival clk_core]
set evt_clock   [at_mean_arrival clk_evt]
set shift_clock [at_mean_arrival clk_shift]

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
# clk_shift, clk_core and clk_evt: scan ports and test pins
#-------------------------------------------------------------------------------

set_input_delay  {*}$shift_clock -max 20.0 [get_ports scan_in[*]]
set_input_delay  {*}$shift_clock -min 0.0  [get_ports scan_in[*]]
set_output_delay {*}$shift_clock -max 20.0 [get_ports scan_out[*]]
set_output_delay {*}$shift_clock -min 0.0  [get_ports scan_out[*]]

# scan_en and test_mode are timed against clk_shift for the scan enables and
# the clock multiplexers. Toward the functional clocks' registers (the
# controllers' sequencers, and every flop while the clock multiplexers are
# left free) they change only between patterns, so they are bounded like
# the other asynchronous pins. The mode constraints hold both pins constant,
# so these paths exist only in the flow, and none of them needs hold repair.
set test_inputs [get_ports {scan_en test_mode}]

set_input_delay {*}$shift_clock -max 20.0 $test_inputs
set_input_delay {*}$shift_clock -min 0.0  $test_inputs
set_input_delay {*}$core_clock  -max 0.0 -add_delay $test_inputs
set_input_delay {*}$core_clock  -min 0.0 -add_delay $test_inputs
set_input_delay {*}$evt_clock   -max 0.0 -add_delay $test_inputs
set_input_delay {*}$evt_clock   -min 0.0 -add_delay $test_inputs
set_max_delay 11.356 -ignore_clock_latency -from $test_inputs -to [get_clocks {clk_core clk_evt}]
set_false_path -hold -from $test_inputs

# test_mode also reaches evt_wire_ready and evt_grid_ready, through the reset
# synchronizers' test bypass. The pin is constant in every mode and changes
# only between modes, while nothing samples the ready outputs, so this path
# from a shift-timed input to a clk_evt output is never taken in one cycle.
# The mode constraints hold test_mode by case analysis, where it has no path.
set_false_path -from [get_ports test_mode] -to $hit_ready

# test_capture_sel is set before the shift and held through the capture, so
# it is asynchronous to both clocks and bounded without a hold requirement,
# as in capture mode.
set_input_delay  {*}$core_clock -max 0.0 [get_ports test_capture_sel]
set_input_delay  {*}$core_clock -min 0.0 [get_ports test_capture_sel]
set_input_delay  {*}$evt_clock  -max 0.0 -add_delay [get_ports test_capture_sel]
set_input_delay  {*}$evt_clock  -min 0.0 -add_delay [get_ports test_capture_sel]
set_max_delay 11.356 -ignore_clock_latency -from [get_ports test_capture_sel]
set_false_path -hold -from [get_ports test_capture_sel]

# In shift every clocked port is budgeted at half the shift period, as in the
# shift mode constraints, so that hold repair sees the shift paths at the
# ports. The register port is left out, since its bound covers every clock.
set shift_inputs  [get_ports {evt_wire_valid evt_wire_data[*] evt_grid_valid evt_grid_data[*]
                              evt_t0_strobe evt_pulse_time[*] out_ready bm_in_valid bm_in_data[*]}]
set shift_outputs [get_ports {evt_wire_ready evt_grid_ready out_valid out_data[*]
                              bm_out_valid bm_out_data[*]}]

set_input_delay  {*}$shift_clock -max 20.0 -add_delay $shift_inputs
set_input_delay  {*}$shift_clock -min 0.0  -add_delay $shift_inputs
set_output_delay {*}$shift_clock -max 20.0 -add_delay $shift_outputs
set_output_delay {*}$shift_clock -min 0.0  -add_delay $shift_outputs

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

# The ready outputs fall with either reset pin, through gates. That path is
# timed against clk_evt's output budget; in shift, where the ready outputs
# also carry clk_shift's budget, both pins are held high.
set_false_path -from $reset_inputs -through $hit_ready -to [get_clocks clk_shift]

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
