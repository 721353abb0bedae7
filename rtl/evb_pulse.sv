//------------------------------------------------------------------------------
// evb_pulse.sv : current and previous neutron pulse of ingest
//------------------------------------------------------------------------------

module evb_pulse (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        running,
  input  logic        clear,
  input  logic        t0_strobe,
  input  logic [26:0] t0_time,
  output logic [26:0] current_time,
  output logic        current_valid,
  output logic [26:0] previous_time,
  output logic        previous_valid,
  output logic [7:0]  pulse_number,
  output logic [7:0]  pulse_gray
);

  logic       strobe;
  logic       clk_strobe;
  logic       number_load;
  logic       clk_number;
  logic [7:0] number_next;

  assign strobe = t0_strobe && running;

  //----------------------------------------------------------------------------
  // Pulse times
  //----------------------------------------------------------------------------

  evb_clock_gate u_gate (
    .clk         (clk),
    .enable      (strobe),
    .test_enable (scan_en),
    .clk_gated   (clk_strobe)
  );

  always_ff @(posedge clk_strobe) begin
    current_time  <= t0_time;
    previous_time <= current_time;
  end

  //----------------------------------------------------------------------------
  // Valid bits
  //----------------------------------------------------------------------------

  // Cleared at a clock edge from the synchronized run state, never under a
  // hit that stage 2 is taking.
  always_ff @(posedge clk) begin
    if (!running) begin
      current_valid  <= 1'b0;
      previous_valid <= 1'b0;
    end else if (t0_strobe) begin
      current_valid  <= 1'b1;
      previous_valid <= current_valid;
    end
  end

  //----------------------------------------------------------------------------
  // Pulse number
  //----------------------------------------------------------------------------

  // Kept through a reset of clk_evt alone, so that the engines rank the next
  // pulse above the hits they still hold. It clears as the pointer clear is
  // requested, which happens only with both domains seen in reset, so that
  // no strobe is taken while it clears and every later strobe counts.
  assign number_load = strobe || clear;
  assign number_next = clear ? 8'd0 : pulse_number + 8'd1;

  evb_clock_gate u_number_gate (
    .clk         (clk),
    .enable      (number_load),
    .test_enable (scan_en),
    .clk_gated   (clk_number)
  );

  always_ff @(posedge clk_number) begin
    pulse_number <= number_next;
    pulse_gray   <= number_next ^ (number_next >> 1);
  end

endmodule
