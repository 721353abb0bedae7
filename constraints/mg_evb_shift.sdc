#-------------------------------------------------------------------------------
# mg_evb_shift.sdc : scan shift mode constraints
#-------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

#-------------------------------------------------------------------------------
# Clocks
#-------------------------------------------------------------------------------

# The functional clocks keep running in shift and clock only the controllers'
# sequencers, which wait for scan_en to fall.
create_clock -name clk_shift -period 40.0   [get_ports clk_shift]
create_clock -name clk_core  -period 13.333 [get_ports clk_core]
create_clock -name clk_evt   -period 11.356 [get_ports clk_evt]

set_clock_uncertainty -setup 0.40 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# In shift mode both controllers select clk_shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The reset pins are held inactive by the tester in the test modes.
set_case_analysis 1 [get_ports {rst_core_n rst_evt_n}]

# test_capture_sel is set for each pattern before scan_en falls. In shift it
# reaches only the idle sequencers, whose clocks are not clk_shift, so it is
# held here rather than timed against a clock it never meets.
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

set shift_clock [at_mean_arrival clk_shift]

#-------------------------------------------------------------------------------
# clk_shift: every clocked port at half the shift period
#-------------------------------------------------------------------------------

set shift_inputs [get_ports {scan_in[*] evt_wire_valid evt_wire_data[*] evt_grid_valid
                             evt_grid_data[*] evt_t0_strobe evt_pulse_time[*] out_ready
                             bm_in_valid bm_in_data[*] reg_req reg_write reg_addr[*]
                             reg_wdata[*]}]
set shift_outputs [get_ports {scan_out[*] evt_wire_ready evt_grid_ready out_valid out_data[*]
                              bm_out_valid bm_out_data[*] reg_ack reg_rdata[*]}]

set_input_delay  {*}$shift_clock -max 20.0 $shift_inputs
set_input_delay  {*}$shift_clock -min 0.0  $shift_inputs
set_output_delay {*}$shift_clock -max 20.0 $shift_outputs
set_output_delay {*}$shift_clock -min 0.0  $shift_outputs
