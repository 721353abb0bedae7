//------------------------------------------------------------------------------
// evb_sync.sv : two-stage synchronizer for one bit
//------------------------------------------------------------------------------

module evb_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  logic stage1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1   <= RESET_VALUE;
      data_out <= RESET_VALUE;
    end else begin
      stage1   <= data_in;
      data_out <= stage1;
    end
  end

endmodule
