//------------------------------------------------------------------------------
// evb_stream_read.sv : hit buffer read side and head registers
//------------------------------------------------------------------------------

module evb_stream_read (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [9:0]  write_pointer,
  output logic        read_enable,
  output logic [8:0]  read_address,
  input  logic [31:0] read_data,
  output logic        read_done,
  output logic [9:0]  read_pointer,
  output logic        head_valid,
  output logic [7:0]  head_pulse,
  output logic [22:0] head_tof,
  output logic [6:0]  head_channel,
  output logic [11:0] head_amplitude,
  input  logic        head_take,
  output logic        empty
);

  logic [2:0]  land_select;
  logic [1:0]  land_slot;
  logic [1:0]  front_slot;
  logic [2:0]  slot_valid;
  logic [2:0]  slot_taken;
  logic [2:0]  clk_slot;
  logic [31:0] slot_word [3];
  logic [31:0] front_word;
  logic        front_valid;
  logic        front_marker;
  logic        take;
  logic [2:0]  occupancy;
  logic        clk_marker;
  logic [7:0]  pulse;
  logic [10:0] coarse;

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  endfunction

  //----------------------------------------------------------------------------
  // Read issue
  //----------------------------------------------------------------------------

  // Three head slots hold the read in flight and every word already landed.
  // The issue decision uses registers only, which keeps the window's head
  // comparison out of the macro's read-port setup path. The write pointer
  // covers only writes of earlier cycles.
  assign occupancy   = 3'(read_done) + 3'(slot_valid[0]) + 3'(slot_valid[1]) + 3'(slot_valid[2]);
  assign read_enable = (read_pointer != write_pointer) && (occupancy < 3'd3);

  assign read_address = read_pointer[8:0];
  assign read_done    = land_select != 3'b000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 10'd0;
      land_select  <= 3'b000;
      land_slot    <= 2'd0;
    end else begin
      if (read_enable) begin
        read_pointer <= read_pointer + 10'd1;
        land_slot    <= next_slot(land_slot);
      end
      for (int slot = 0; slot < 3; slot++) begin
        land_select[slot] <= read_enable && (land_slot == 2'(slot));
      end
    end
  end

  //----------------------------------------------------------------------------
  // Head slots
  //----------------------------------------------------------------------------

  // The slots take the macro's read data directly, with no logic in front.
  // The data is valid only around the rising edge after the read, so each
  // slot is clocked through its own gate in exactly that cycle.
  for (genvar slot = 0; slot < 3; slot++) begin : g_slot
    evb_clock_gate u_gate (
      .clk         (clk),
      .enable      (land_select[slot]),
      .test_enable (scan_en),
      .clk_gated   (clk_slot[slot])
    );

    logic [31:0] word;

    always_ff @(posedge clk_slot[slot]) begin
      word <= read_data;
    end

    assign slot_word[slot]  = word;
    assign slot_taken[slot] = take && (front_slot == 2'(slot));
  end

  // Front of the queue
  assign front_word   = slot_word[front_slot];
  assign front_valid  = slot_valid[front_slot];
  assign front_marker = front_valid && front_word[31];

  // Markers leave the head on their own, hits when the window takes them
  assign head_valid = front_valid && !front_word[31];
  assign take       = front_marker || (head_valid && head_take);

  // Slot state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_slot <= 2'd0;
      slot_valid <= 3'b000;
    end else begin
      if (take) begin
        front_slot <= next_slot(front_slot);
      end
      slot_valid <= (slot_valid & ~slot_taken) | land_select;
    end
  end

  assign empty = !read_done && (slot_valid == 3'b000);

  //----------------------------------------------------------------------------
  // Coarse marker state
  //----------------------------------------------------------------------------

  evb_clock_gate u_marker_gate (
    .clk         (clk),
    .enable      (front_marker),
    .test_enable (scan_en),
    .clk_gated   (clk_marker)
  );

  always_ff @(posedge clk_marker) begin
    pulse  <= front_word[18:11];
    coarse <= front_word[10:0];
  end

  // Head key and data
  assign head_pulse     = pulse;
  assign head_tof       = {coarse, front_word[11:0]};
  assign head_channel   = front_word[30:24];
  assign head_amplitude = front_word[23:12];

  //----------------------------------------------------------------------------
  // Assertions
  //----------------------------------------------------------------------------

  slot_overwrite : assert property (@(posedge clk) disable iff (!rst_n)
    (land_select & slot_valid) == 3'b000);

  read_beyond_write : assert property (@(posedge clk) disable iff (!rst_n)
    10'(write_pointer - read_pointer) <= 10'd512);

endmodule
