//------------------------------------------------------------------------------
// evb_route_stream.sv : router register of one hit stream
//------------------------------------------------------------------------------

module evb_route_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        evt_running,
  input  logic [7:0]  pulse_now,
  input  logic        fifo_valid,
  input  logic [53:0] fifo_data,
  output logic        fifo_pop,
  output logic [3:0]  engine_valid,
  input  logic [3:0]  engine_ready,
  input  logic [3:0]  engine_starved,
  output logic [49:0] engine_hit,
  output logic        upstream_busy,
  output logic        upstream_key_valid,
  output logic [30:0] upstream_key,
  output logic        stuck,
  output logic        count_late,
  output logic        count_no_pulse
);

  localparam logic [1:0] CODE_HIT      = 2'd0;
  localparam logic [1:0] CODE_LATE     = 2'd1;
  localparam logic [1:0] CODE_NO_PULSE = 2'd2;

  logic [1:0]  head_code;
  logic        head_discard;
  logic        slot_free;
  logic        load;
  logic        clk_hold;
  logic        hold_valid;
  logic [1:0]  hold_module;
  logic [49:0] hold_hit;
  logic        taken;
  logic [7:0]  key_age;
  logic        key_stale;
  logic        key_kept;

  //----------------------------------------------------------------------------
  // FIFO head
  //----------------------------------------------------------------------------

  assign head_code    = fifo_data[53:52];
  assign head_discard = fifo_valid && (head_code != CODE_HIT);

  assign count_late     = fifo_valid && (head_code == CODE_LATE);
  assign count_no_pulse = fifo_valid && (head_code == CODE_NO_PULSE);

  // A discarded hit leaves even while the register waits for its engine
  assign slot_free = !hold_valid || taken;
  assign load      = fifo_valid && (head_code == CODE_HIT) && slot_free;
  assign fifo_pop  = head_discard || load;

  //----------------------------------------------------------------------------
  // Hold register
  //----------------------------------------------------------------------------

  evb_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .clk_gated   (clk_hold)
  );

  always_ff @(posedge clk_hold) begin
    hold_module <= fifo_data[51:50];
    hold_hit    <= fifo_data[49:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (load) begin
      hold_valid <= 1'b1;
    end else if (taken) begin
      hold_valid <= 1'b0;
    end
  end

  //----------------------------------------------------------------------------
  // Engine offer
  //----------------------------------------------------------------------------

  for (genvar engine = 0; engine < 4; engine++) begin : g_offer
    assign engine_valid[engine] = hold_valid && (hold_module == 2'(engine));
  end

  assign taken      = hold_valid && engine_ready[hold_module];
  assign engine_hit = hold_hit;

  // Refused by an engine that waits for evidence
  assign stuck = hold_valid && !engine_ready[hold_module] && engine_starved[hold_module];

  assign upstream_busy = fifo_valid || hold_valid;
  assign upstream_key  = hold_hit[30:0];

  //----------------------------------------------------------------------------
  // Kept key
  //----------------------------------------------------------------------------

  // The hold register keeps the last hit after it leaves, and its key stays
  // evidence until a new hit replaces it. The pulse number difference is read
  // from 128 to 191 only, so that a pulse number seen in clk_core a little
  // behind the key's never makes it stale.
  assign key_age   = pulse_now - hold_hit[30:23];
  assign key_stale = !evt_running || (key_age[7:6] == 2'b10);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_kept <= 1'b0;
    end else if (load) begin
      key_kept <= 1'b1;
    end else if (key_stale) begin
      key_kept <= 1'b0;
    end
  end

  assign upstream_key_valid = hold_valid || key_kept;

endmodule
