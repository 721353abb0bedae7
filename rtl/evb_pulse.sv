//------------------------------------------------------------------------------
// evb_pulse.sv : current and previous neutron pulse of ingest
//------------------------------------------------------------------------------

module evb_pulse (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        t0_strobe,
  input  logic [26:0] t0_time,
  output logic [26:0] current_time,
  output logic        current_valid,
  output logic [26:0] previous_time,
  output logic        previous_valid,
  output logic [7:0]  pulse_number
);

  logic clk_strobe;

  evb_clock_gate u_gate (
    .clk         (clk),
    .enable      (t0_strobe),
    .test_enable (scan_en),
    .clk_gated   (clk_strobe)
  );

  always_ff @(posedge clk_strobe or negedge rst_n) begin
    if (!rst_n) begin
      current_valid  <= 1'b0;
      previous_valid <= 1'b0;
      pulse_number   <= 8'd0;
    end else begin
      current_valid  <= 1'b1;
      previous_valid <= current_valid;
      pulse_number   <= pulse_number + 8'd1;
    end
  end

  always_ff @(posedge clk_strobe) begin
    current_time  <= t0_time;
    previous_time <= current_time;
  end

endmodule
