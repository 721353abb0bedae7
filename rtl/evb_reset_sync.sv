//------------------------------------------------------------------------------
// evb_reset_sync.sv : reset synchronizer with test mode bypass
//------------------------------------------------------------------------------

module evb_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n,
  output logic rst_test_n
);

  logic released;

  evb_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk      (clk),
    .rst_n    (rst_in_n),
    .data_in  (1'b1),
    .data_out (released)
  );

  // The stages are scan flops. In test mode the pin drives the clears
  // directly, so data shifted through the stages never resets the domain.
  assign rst_out_n = test_mode ? rst_in_n : released;

  // Clears that act only in test mode, for registers that a functional reset
  // reaches at clock edges alone. A capture clocks one domain, so those
  // registers take the pin there.
  assign rst_test_n = test_mode ? rst_in_n : 1'b1;

endmodule
