//------------------------------------------------------------------------------
// evb_pulse_gate.sv : integrated clock gate for capture pulses
//------------------------------------------------------------------------------

module evb_pulse_gate (
  input  logic clk,
  input  logic enable,
  output logic clk_gated
);

  sky130_fd_sc_hd__dlclkp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .GCLK (clk_gated)
  );

endmodule
