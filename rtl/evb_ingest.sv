//------------------------------------------------------------------------------
// evb_ingest.sv : hit input register and time of flight
//------------------------------------------------------------------------------

module evb_ingest (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        running,
  input  logic        hit_valid,
  input  logic        hit_ready,
  input  logic [47:0] hit_data,
  input  logic [26:0] current_time,
  input  logic        current_valid,
  input  logic [26:0] previous_time,
  input  logic        previous_valid,
  input  logic [7:0]  pulse_number,
  output logic        write_valid,
  output logic [53:0] write_data,
  output logic [1:0]  write_pending
);

  localparam logic [1:0] CODE_HIT      = 2'd0;
  localparam logic [1:0] CODE_LATE     = 2'd1;
  localparam logic [1:0] CODE_NO_PULSE = 2'd2;

  logic        accept;
  logic        clk_stage1;
  logic        stage1_valid;
  logic [47:0] stage1_hit;
  logic [1:0]  stage1_module;
  logic [6:0]  stage1_channel;
  logic [11:0] stage1_amplitude;
  logic [26:0] stage1_time;
  logic [26:0] current_difference;
  logic [26:0] previous_difference;
  logic        use_current;
  logic        current_late;
  logic        previous_late;
  logic [22:0] tof;
  logic [7:0]  pulse;
  logic        pulse_valid;
  logic        late;
  logic [1:0]  code;
  logic        clk_stage2;
  logic        stage2_valid;
  logic [53:0] stage2_word;

  //----------------------------------------------------------------------------
  // Stage 1: input register
  //----------------------------------------------------------------------------

  assign accept = hit_valid && hit_ready;

  evb_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .clk_gated   (clk_stage1)
  );

  // No clear in this pipeline. An asynchronous clear would reach the stage 2
  // clock gate and the valid flops at different moments and could write a
  // hit twice or a mixed word, so a reset stops hits at the FIFO write alone.
  always_ff @(posedge clk) begin
    stage1_valid <= accept;
  end

  always_ff @(posedge clk_stage1) begin
    stage1_hit <= hit_data;
  end

  assign stage1_module    = stage1_hit[47:46];
  assign stage1_channel   = stage1_hit[45:39];
  assign stage1_amplitude = stage1_hit[38:27];
  assign stage1_time      = stage1_hit[26:0];

  //----------------------------------------------------------------------------
  // Stage 2: pulse selection and checks
  //----------------------------------------------------------------------------

  assign current_difference  = stage1_time - current_time;
  assign previous_difference = stage1_time - previous_time;

  assign use_current   = !current_difference[26];
  assign current_late  = |current_difference[25:23];
  assign previous_late = |previous_difference[26:23];

  assign tof         = use_current ? current_difference[22:0] : previous_difference[22:0];
  assign pulse       = use_current ? pulse_number : pulse_number - 8'd1;
  assign pulse_valid = use_current ? current_valid : previous_valid;
  assign late        = use_current ? current_late : previous_late;

  always_comb begin
    if (!pulse_valid) begin
      code = CODE_NO_PULSE;
    end else if (late) begin
      code = CODE_LATE;
    end else begin
      code = CODE_HIT;
    end
  end

  evb_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .clk_gated   (clk_stage2)
  );

  always_ff @(posedge clk_stage2) begin
    stage2_word <= {code, stage1_module, stage1_channel, stage1_amplitude, pulse, tof};
  end

  always_ff @(posedge clk) begin
    stage2_valid <= stage1_valid;
  end

  //----------------------------------------------------------------------------
  // Stage 3: FIFO write
  //----------------------------------------------------------------------------

  // The port's ready falls with a reset at once, the ready register up to
  // three edges later. Hits taken inside in between reach this point after
  // the synchronized run state has fallen, and are dropped without a count.
  assign write_valid   = stage2_valid && running;
  assign write_data    = stage2_word;
  assign write_pending = {1'b0, stage1_valid} + {1'b0, stage2_valid};

endmodule
