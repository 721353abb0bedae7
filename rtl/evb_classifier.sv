//------------------------------------------------------------------------------
// evb_classifier.sv : single, shared or rejected test of one stream
//------------------------------------------------------------------------------

module evb_classifier (
  input  logic        stage_clock,
  input  logic [3:0]  count,
  input  logic [11:0] winner_amplitude,
  input  logic [6:0]  winner_channel,
  input  logic [11:0] runner_amplitude,
  input  logic [6:0]  runner_channel,
  input  logic [4:0]  share_ratio,
  output logic        present,
  output logic        shared,
  output logic        rejected
);

  logic [7:0]  channel_step;
  logic        multiple;
  logic        adjacent;
  logic [16:0] winner_weighted;
  logic [11:0] runner_amplitude_reg;
  logic        ratio_met;

  //----------------------------------------------------------------------------
  // Stage A: product and neighbour test
  //----------------------------------------------------------------------------

  // Channels are extended to 8 bits, so that 0 and 127 are not adjacent.
  assign channel_step = {1'b0, winner_channel} - {1'b0, runner_channel};

  always_ff @(posedge stage_clock) begin
    present              <= count != 4'd0;
    multiple             <= count > 4'd1;
    adjacent             <= (channel_step == 8'd1) || (channel_step == 8'hff);
    winner_weighted      <= 17'(winner_amplitude) * 17'(share_ratio);
    runner_amplitude_reg <= runner_amplitude;
  end

  //----------------------------------------------------------------------------
  // Stage B: share ratio
  //----------------------------------------------------------------------------

  assign ratio_met = {1'b0, runner_amplitude_reg, 4'd0} >= winner_weighted;
  assign shared    = multiple && adjacent && ratio_met;
  assign rejected  = multiple && !shared;

endmodule
