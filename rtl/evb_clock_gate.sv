//------------------------------------------------------------------------------
// evb_clock_gate.sv : integrated clock gate with scan test enable
//------------------------------------------------------------------------------

module evb_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic clk_gated
);

  sky130_fd_sc_hd__sdlclkp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (clk_gated)
  );

endmodule
