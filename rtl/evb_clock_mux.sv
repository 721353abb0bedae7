//------------------------------------------------------------------------------
// evb_clock_mux.sv : kit two-input multiplexer on a clock path
//------------------------------------------------------------------------------

module evb_clock_mux (
  input  logic clk_0,
  input  logic clk_1,
  input  logic select,
  output logic clk_out
);

  sky130_fd_sc_hd__mux2_1 u_cell (
    .A0 (clk_0),
    .A1 (clk_1),
    .S  (select),
    .X  (clk_out)
  );

endmodule
