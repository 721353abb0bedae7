//------------------------------------------------------------------------------
// evb_passthrough.sv : two register stages of the beam-monitor bus
//------------------------------------------------------------------------------

module evb_passthrough (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bm_in_valid,
  input  logic [95:0] bm_in_data,
  output logic        bm_out_valid,
  output logic [95:0] bm_out_data
);

  logic        stage1_valid;
  logic [95:0] stage1_data;
  logic        stage2_valid;
  logic [95:0] stage2_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= bm_in_valid;
      stage2_valid <= stage1_valid;
    end
  end

  // Data loads every cycle, so the north bus repeats the south bus exactly
  always_ff @(posedge clk) begin
    stage1_data <= bm_in_data;
    stage2_data <= stage1_data;
  end

  assign bm_out_valid = stage2_valid;
  assign bm_out_data  = stage2_data;

endmodule
