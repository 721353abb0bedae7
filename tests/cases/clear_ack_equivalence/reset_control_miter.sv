//------------------------------------------------------------------------------
// reset_control_miter.sv : reset control beside a copy with one reset lost
//------------------------------------------------------------------------------

module reset_control_miter (
  input  logic step,
  input  logic test_mode,
  input  logic clk_evt,
  input  logic rst_evt_n,
  input  logic rst_evt_test_n,
  input  logic rst_core_evt_n,
  input  logic clk_core,
  input  logic rst_core_pin_n,
  input  logic rst_core_test_n
);

  logic [4:0]  reference_outputs;
  logic [4:0]  mutant_outputs;
  logic [12:0] reference_state;
  logic [12:0] mutant_state;
  logic        first = 1'b1;

  //----------------------------------------------------------------------------
  // Copies under comparison
  //----------------------------------------------------------------------------

  evb_reset_control reference (
    .test_mode        (test_mode),
    .clk_evt          (clk_evt),
    .rst_evt_n        (rst_evt_n),
    .rst_evt_test_n   (rst_evt_test_n),
    .rst_core_evt_n   (rst_core_evt_n),
    .evt_running      (reference_outputs[0]),
    .ingest_running   (reference_outputs[1]),
    .pointer_clear    (reference_outputs[2]),
    .clk_core         (clk_core),
    .rst_core_pin_n   (rst_core_pin_n),
    .rst_core_test_n  (rst_core_test_n),
    .fifo_follow      (reference_outputs[3]),
    .evt_running_core (reference_outputs[4])
  );

  // The script of the proof removes the reset of one register of this copy.
  evb_reset_control mutant (
    .test_mode        (test_mode),
    .clk_evt          (clk_evt),
    .rst_evt_n        (rst_evt_n),
    .rst_evt_test_n   (rst_evt_test_n),
    .rst_core_evt_n   (rst_core_evt_n),
    .evt_running      (mutant_outputs[0]),
    .ingest_running   (mutant_outputs[1]),
    .pointer_clear    (mutant_outputs[2]),
    .clk_core         (clk_core),
    .rst_core_pin_n   (rst_core_pin_n),
    .rst_core_test_n  (rst_core_test_n),
    .fifo_follow      (mutant_outputs[3]),
    .evt_running_core (mutant_outputs[4])
  );

  //----------------------------------------------------------------------------
  // Shared start
  //----------------------------------------------------------------------------

  assign reference_state = {
    reference.clear_request,
    reference.u_evt_state.stage1,
    reference.u_evt_state.data_out,
    reference.u_core_state.stage1,
    reference.u_core_state.data_out,
    reference.u_clear_ack.stage1,
    reference.u_clear_ack.data_out,
    reference.u_core_state_core.stage1,
    reference.u_core_state_core.data_out,
    reference.u_clear_seen.stage1,
    reference.u_clear_seen.data_out,
    reference.u_evt_state_core.stage1,
    reference.u_evt_state_core.data_out
  };

  assign mutant_state = {
    mutant.clear_request,
    mutant.u_evt_state.stage1,
    mutant.u_evt_state.data_out,
    mutant.u_core_state.stage1,
    mutant.u_core_state.data_out,
    mutant.u_clear_ack.stage1,
    mutant.u_clear_ack.data_out,
    mutant.u_core_state_core.stage1,
    mutant.u_core_state_core.data_out,
    mutant.u_clear_seen.stage1,
    mutant.u_clear_seen.data_out,
    mutant.u_evt_state_core.stage1,
    mutant.u_evt_state_core.data_out
  };

  // The proof script moves this register to the global clock, so that first
  // marks the initial step alone, whatever the clocks do.
  always_ff @(posedge step) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (mutant_state == reference_state);
    end
  end

  //----------------------------------------------------------------------------
  // Outputs
  //----------------------------------------------------------------------------

  always_comb begin
    assert (mutant_outputs[0] == reference_outputs[0]);
    assert (mutant_outputs[1] == reference_outputs[1]);
    assert (mutant_outputs[2] == reference_outputs[2]);
    assert (mutant_outputs[3] == reference_outputs[3]);
    assert (mutant_outputs[4] == reference_outputs[4]);
  end

  //----------------------------------------------------------------------------
  // Internal difference
  //----------------------------------------------------------------------------

  always_comb begin
    cover (mutant.clear_ack != reference.clear_ack);
  end

endmodule
