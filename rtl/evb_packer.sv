//------------------------------------------------------------------------------
// evb_packer.sv : round robin over the engines onto one stream
//------------------------------------------------------------------------------

module evb_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   event_valid,
  output logic [3:0]   event_ready,
  input  logic [255:0] event_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [63:0]  out_data
);

  logic [1:0]  last_served;
  logic        grant_found;
  logic [1:0]  grant_index;
  logic [1:0]  candidate;
  logic        accept;
  logic        take;
  logic [63:0] take_data;
  logic        out_free;
  logic        load_out;
  logic        load_skid;
  logic        clk_out_bank;
  logic        clk_skid_bank;
  logic        skid_valid;
  logic [63:0] skid_data;

  //----------------------------------------------------------------------------
  // Arbitration
  //----------------------------------------------------------------------------

  always_comb begin
    grant_found = 1'b0;
    grant_index = 2'd0;
    candidate   = 2'd0;
    for (int offset = 1; offset <= 4; offset++) begin
      candidate = last_served + 2'(offset);
      if (!grant_found && event_valid[candidate]) begin
        grant_found = 1'b1;
        grant_index = candidate;
      end
    end
  end

  // Engines see only the skid state, never out_ready, which arrives late
  assign accept    = !skid_valid;
  assign take      = accept && grant_found;
  assign take_data = event_data[grant_index*64 +: 64];

  for (genvar engine = 0; engine < 4; engine++) begin : g_ready
    assign event_ready[engine] = accept && grant_found && (grant_index == 2'(engine));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_served <= 2'd3;
    end else if (take) begin
      last_served <= grant_index;
    end
  end

  //----------------------------------------------------------------------------
  // Output and skid registers
  //----------------------------------------------------------------------------

  assign out_free  = !out_valid || out_ready;
  assign load_out  = out_free && (skid_valid || take);
  assign load_skid = !out_free && take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_valid  <= !out_free || skid_valid || take;
      skid_valid <= !out_free && (skid_valid || take);
    end
  end

  evb_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load_out),
    .test_enable (scan_en),
    .clk_gated   (clk_out_bank)
  );

  always_ff @(posedge clk_out_bank) begin
    out_data <= skid_valid ? skid_data : take_data;
  end

  evb_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (load_skid),
    .test_enable (scan_en),
    .clk_gated   (clk_skid_bank)
  );

  always_ff @(posedge clk_skid_bank) begin
    skid_data <= take_data;
  end

endmodule
