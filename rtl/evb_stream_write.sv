//------------------------------------------------------------------------------
// evb_stream_write.sv : hit buffer write side with coarse markers
//------------------------------------------------------------------------------

module evb_stream_write (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hit_valid,
  output logic        hit_ready,
  input  logic [49:0] hit,
  input  logic        read_done,
  output logic        write_enable,
  output logic [8:0]  write_address,
  output logic [31:0] write_data,
  output logic [9:0]  write_pointer,
  output logic        empty,
  output logic        full
);

  localparam logic [9:0] BUFFER_ENTRIES = 10'd512;
  localparam logic [9:0] READY_FREE     = 10'd4;

  logic        accept;
  logic        marker_needed;
  logic        clk_hit;
  logic [6:0]  channel;
  logic [11:0] amplitude;
  logic [7:0]  pulse;
  logic [22:0] tof;
  logic        key_known;
  logic        word_pending;
  logic        marker_pending;
  logic [9:0]  reserve;
  logic [9:0]  used;
  logic [9:0]  used_next;

  //----------------------------------------------------------------------------
  // Input register
  //----------------------------------------------------------------------------

  assign accept = hit_valid && hit_ready;

  // The input register keeps the last accepted hit, whose pulse and coarse
  // time are the last ones written.
  assign marker_needed = !key_known || (hit[30:12] != {pulse, tof[22:12]});

  // Hit register
  evb_clock_gate u_hit_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .clk_gated   (clk_hit)
  );

  always_ff @(posedge clk_hit) begin
    channel   <= hit[49:43];
    amplitude <= hit[42:31];
    pulse     <= hit[30:23];
    tof       <= hit[22:0];
  end

  //----------------------------------------------------------------------------
  // Word sequence
  //----------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_known      <= 1'b0;
      word_pending   <= 1'b0;
      marker_pending <= 1'b0;
      write_pointer  <= 10'd0;
    end else begin
      if (accept) begin
        key_known <= 1'b1;
      end
      word_pending   <= accept || marker_pending;
      marker_pending <= accept && marker_needed;
      if (write_enable) begin
        write_pointer <= write_pointer + 10'd1;
      end
    end
  end

  // Write port
  assign write_enable  = word_pending;
  assign write_address = write_pointer[8:0];
  assign write_data    = marker_pending ? {1'b1, 12'd0, pulse, tof[22:12]}
                                        : {1'b0, channel, amplitude, tof[11:0]};

  //----------------------------------------------------------------------------
  // Space and ready
  //----------------------------------------------------------------------------

  // Space is reserved at acceptance for the hit and its marker. It is
  // returned one cycle after the read of each word, which keeps a write off
  // an entry whose previous word is still being read.
  always_comb begin
    reserve = 10'd0;
    if (accept) begin
      reserve = marker_needed ? 10'd2 : 10'd1;
    end
  end

  assign used_next = used + reserve - 10'(read_done);

  // Ready also drops for the cycle in which a marker is written ahead of its hit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used      <= 10'd0;
      hit_ready <= 1'b0;
    end else begin
      used      <= used_next;
      hit_ready <= (used_next <= BUFFER_ENTRIES - READY_FREE) && !(accept && marker_needed);
    end
  end

  assign empty = used == 10'd0;
  assign full  = used > BUFFER_ENTRIES - READY_FREE;

  //----------------------------------------------------------------------------
  // Assertions
  //----------------------------------------------------------------------------

  accept_during_marker : assert property (@(posedge clk) disable iff (!rst_n)
    !(accept && marker_pending));

  space_overrun : assert property (@(posedge clk) disable iff (!rst_n)
    used <= BUFFER_ENTRIES);

endmodule
