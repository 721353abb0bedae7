//------------------------------------------------------------------------------
// evb_window_lane.sv : one stream's part of the coincidence window
//------------------------------------------------------------------------------

module evb_window_lane #(
  parameter int WINDOW_DEPTH = 8,
  parameter bit KEEP_TOF     = 1'b1
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       head_valid,
  input  logic [7:0]                 head_pulse,
  input  logic [22:0]                head_tof,
  input  logic [6:0]                 head_channel,
  input  logic [11:0]                head_amplitude,
  output logic                       head_take,
  input  logic                       empty,
  input  logic                       upstream_busy,
  input  logic                       upstream_key_valid,
  input  logic [30:0]                upstream_key,
  input  logic [11:0]                cfg_window_length,
  input  logic                       opening,
  input  logic                       loading,
  input  logic [7:0]                 window_pulse,
  input  logic [22:0]                window_start,
  input  logic [23:0]                window_end,
  input  logic [7:0]                 other_pulse,
  input  logic [22:0]                other_tof,
  input  logic                       wait_expired,
  output logic                       quiet,
  output logic                       done,
  output logic                       clear_for_other,
  output logic                       late,
  output logic                       overflow,
  output logic [3:0]                 count,
  output logic [WINDOW_DEPTH*7-1:0]  entry_channel,
  output logic [WINDOW_DEPTH*12-1:0] entry_amplitude,
  output logic [WINDOW_DEPTH*23-1:0] entry_tof
);

  logic                    upstream_valid;
  logic [7:0]              upstream_pulse;
  logic [22:0]             upstream_tof;
  logic [12:0]             upstream_low;
  logic                    limit_valid;
  logic [7:0]              limit_pulse;
  logic [23:0]             limit;
  logic [7:0]              head_offset;
  logic                    head_same;
  logic                    head_newer;
  logic                    head_before;
  logic                    head_after;
  logic                    head_older;
  logic                    head_beyond;
  logic                    head_inside;
  logic                    full;
  logic                    load;
  logic [7:0]              upstream_offset;
  logic                    upstream_same;
  logic                    upstream_newer;
  logic                    upstream_beyond;
  logic [7:0]              limit_offset;
  logic                    limit_same;
  logic                    limit_newer;
  logic                    limit_beyond;
  logic [WINDOW_DEPTH-1:0] load_select;
  logic [WINDOW_DEPTH-1:0] clk_entry;
  logic [6:0]              load_channel;
  logic [11:0]             load_amplitude;

  //----------------------------------------------------------------------------
  // Router key stages
  //----------------------------------------------------------------------------

  // The key is used one and two cycles late. It is still a hit that no
  // earlier hit of this stream can follow, and anything that it brought to
  // this engine is in the write side by then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upstream_valid <= 1'b0;
      limit_valid    <= 1'b0;
    end else begin
      upstream_valid <= upstream_key_valid;
      limit_valid    <= upstream_valid;
    end
  end

  // The limit is the key's time of flight less the window length, so that a
  // window that would open at the other head needs no adder. The subtraction
  // is split over both stages. Bit 23 of the limit is its sign.
  always_ff @(posedge clk) begin
    upstream_pulse <= upstream_key[30:23];
    upstream_tof   <= upstream_key[22:0];
    upstream_low   <= {1'b0, upstream_key[11:0]} - {1'b0, cfg_window_length};
    limit_pulse    <= upstream_pulse;
    limit[23:12]   <= {1'b0, upstream_tof[22:12]} - 12'(upstream_low[12]);
    limit[11:0]    <= upstream_low[11:0];
  end

  //----------------------------------------------------------------------------
  // Head against the open window
  //----------------------------------------------------------------------------

  // Pulse and time of flight
  assign head_offset = head_pulse - window_pulse;
  assign head_same   = head_offset == 8'd0;
  assign head_newer  = !head_same && !head_offset[7];
  assign head_before = head_tof < window_start;
  assign head_after  = {1'b0, head_tof} > window_end;

  // Classification
  assign head_older  = head_valid && (head_offset[7] || (head_same && head_before));
  assign head_beyond = head_valid && (head_newer || (head_same && head_after));
  assign head_inside = head_valid && head_same && !head_before && !head_after;

  // Load, drop or hold
  assign full     = count == 4'(WINDOW_DEPTH);
  assign load     = loading && head_inside && !full;
  assign overflow = loading && head_inside && full;
  assign late     = loading && head_older;

  assign head_take = load || overflow || late;

  //----------------------------------------------------------------------------
  // Stream end
  //----------------------------------------------------------------------------

  // Router key beyond the open window
  assign upstream_offset = upstream_pulse - window_pulse;
  assign upstream_same   = upstream_offset == 8'd0;
  assign upstream_newer  = !upstream_same && !upstream_offset[7];
  assign upstream_beyond = upstream_valid
                        && (upstream_newer || (upstream_same && ({1'b0, upstream_tof} > window_end)));

  // Stream done or quiet
  assign quiet = empty && !upstream_busy;
  assign done  = head_beyond || (!head_valid && empty && (upstream_beyond || wait_expired));

  // Same test for a window that would open at the other stream's head
  assign limit_offset = limit_pulse - other_pulse;
  assign limit_same   = limit_offset == 8'd0;
  assign limit_newer  = !limit_same && !limit_offset[7];
  assign limit_beyond = limit_valid
                     && (limit_newer || (limit_same && !limit[23] && (limit[22:0] > other_tof)));

  assign clear_for_other = empty && (limit_beyond || wait_expired);

  //----------------------------------------------------------------------------
  // Load stage
  //----------------------------------------------------------------------------

  // The entry select is registered so that every entry gate has a flop
  // enable. The hit data is delayed by the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count       <= 4'd0;
      load_select <= '0;
    end else begin
      if (opening) begin
        count <= 4'd0;
      end else if (load) begin
        count <= count + 4'd1;
      end
      for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
        load_select[entry] <= load && (count == 4'(entry));
      end
    end
  end

  // Hit data, one cycle behind
  always_ff @(posedge clk) begin
    load_channel   <= head_channel;
    load_amplitude <= head_amplitude;
  end

  //----------------------------------------------------------------------------
  // Front window registers
  //----------------------------------------------------------------------------

  for (genvar entry = 0; entry < WINDOW_DEPTH; entry++) begin : g_entry
    evb_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_select[entry]),
      .test_enable (scan_en),
      .clk_gated   (clk_entry[entry])
    );

    logic [6:0]  channel;
    logic [11:0] amplitude;

    always_ff @(posedge clk_entry[entry]) begin
      channel   <= load_channel;
      amplitude <= load_amplitude;
    end

    assign entry_channel[entry*7 +: 7]     = channel;
    assign entry_amplitude[entry*12 +: 12] = amplitude;
  end

  if (KEEP_TOF) begin : g_tof
    logic [22:0] load_tof;

    always_ff @(posedge clk) begin
      load_tof <= head_tof;
    end

    for (genvar entry = 0; entry < WINDOW_DEPTH; entry++) begin : g_entry
      logic [22:0] tof;

      always_ff @(posedge clk_entry[entry]) begin
        tof <= load_tof;
      end

      assign entry_tof[entry*23 +: 23] = tof;
    end
  end else begin : g_no_tof
    assign entry_tof = '0;
  end

endmodule
