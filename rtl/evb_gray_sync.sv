//------------------------------------------------------------------------------
// evb_gray_sync.sv : two-stage synchronizer for a Gray-coded count
//------------------------------------------------------------------------------

module evb_gray_sync #(
  parameter int WIDTH = 5
) (
  input  logic             clk,
  input  logic             rst_test_n,
  input  logic [WIDTH-1:0] gray_in,
  output logic [WIDTH-1:0] gray_out,
  output logic [WIDTH-1:0] binary_out
);

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    evb_sync #(
      .RESET_VALUE (1'b0)
    ) u_sync (
      .clk      (clk),
      .rst_n    (rst_test_n),
      .data_in  (gray_in[bit_index]),
      .data_out (gray_out[bit_index])
    );

    assign binary_out[bit_index] = ^gray_out[WIDTH-1:bit_index];
  end

endmodule
