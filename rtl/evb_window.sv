//------------------------------------------------------------------------------
// evb_window.sv : window controller, wait counter and window registers
//------------------------------------------------------------------------------

module evb_window #(
  parameter int WINDOW_DEPTH = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       wire_head_valid,
  input  logic [7:0]                 wire_head_pulse,
  input  logic [22:0]                wire_head_tof,
  input  logic [6:0]                 wire_head_channel,
  input  logic [11:0]                wire_head_amplitude,
  output logic                       wire_head_take,
  input  logic                       wire_empty,
  input  logic                       wire_full,
  input  logic                       wire_written,
  input  logic                       wire_offered,
  output logic                       wire_starved,
  input  logic                       grid_head_valid,
  input  logic [7:0]                 grid_head_pulse,
  input  logic [22:0]                grid_head_tof,
  input  logic [6:0]                 grid_head_channel,
  input  logic [11:0]                grid_head_amplitude,
  output logic                       grid_head_take,
  input  logic                       grid_empty,
  input  logic                       grid_full,
  input  logic                       grid_written,
  input  logic                       grid_offered,
  output logic                       grid_starved,
  input  logic                       wire_upstream_busy,
  input  logic                       wire_upstream_key_valid,
  input  logic [30:0]                wire_upstream_key,
  input  logic                       grid_upstream_busy,
  input  logic                       grid_upstream_key_valid,
  input  logic [30:0]                grid_upstream_key,
  input  logic                       upstream_deadlock,
  input  logic [11:0]                cfg_window_length,
  input  logic [9:0]                 cfg_empty_wait,
  output logic                       window_valid,
  input  logic                       window_ready,
  output logic [7:0]                 window_pulse,
  output logic [3:0]                 window_wire_count,
  output logic [WINDOW_DEPTH*7-1:0]  window_wire_channel,
  output logic [WINDOW_DEPTH*12-1:0] window_wire_amplitude,
  output logic [WINDOW_DEPTH*23-1:0] window_wire_tof,
  output logic [3:0]                 window_grid_count,
  output logic [WINDOW_DEPTH*7-1:0]  window_grid_channel,
  output logic [WINDOW_DEPTH*12-1:0] window_grid_amplitude,
  output logic [1:0]                 count_window_late,
  output logic [1:0]                 count_window_overflow
);

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    PREPARE = 2'd1,
    LOAD    = 2'd2
  } state_t;

  state_t                     state;
  logic                       opening;
  logic                       loading;
  logic                       closing;
  logic [7:0]                 front_pulse;
  logic [22:0]                front_start;
  logic [23:0]                front_end;
  logic                       front_end_carry;
  logic [12:0]                wire_end_low;
  logic [12:0]                grid_end_low;
  logic [7:0]                 head_offset;
  logic                       wire_first;
  logic                       both_heads;
  logic                       wire_alone;
  logic                       grid_alone;
  logic                       start_at_wire;
  logic                       wire_quiet;
  logic                       wire_done;
  logic                       wire_clear;
  logic                       wire_late;
  logic                       wire_overflow;
  logic [3:0]                 wire_count;
  logic [WINDOW_DEPTH*7-1:0]  wire_channel;
  logic [WINDOW_DEPTH*12-1:0] wire_amplitude;
  logic [WINDOW_DEPTH*23-1:0] wire_tof;
  logic                       grid_quiet;
  logic                       grid_done;
  logic                       grid_clear;
  logic                       grid_late;
  logic                       grid_overflow;
  logic [3:0]                 grid_count;
  logic [WINDOW_DEPTH*7-1:0]  grid_channel;
  logic [WINDOW_DEPTH*12-1:0] grid_amplitude;
  logic [WINDOW_DEPTH*23-1:0] grid_tof_unused;
  logic                       wire_busy;
  logic                       grid_busy;
  logic                       window_stalled;
  logic                       output_held;
  logic                       wire_awaited;
  logic                       grid_awaited;
  logic                       wait_enable;
  logic                       wait_restart;
  logic                       wait_expired;
  logic [9:0]                 wait_count;
  logic                       handover;
  logic                       clk_back;

  //----------------------------------------------------------------------------
  // Window opening
  //----------------------------------------------------------------------------

  // Earlier of the two heads
  assign head_offset = wire_head_pulse - grid_head_pulse;
  assign wire_first  = head_offset[7] || ((head_offset == 8'd0) && (wire_head_tof <= grid_head_tof));

  // A single head needs the other stream clear of the window it would open
  assign both_heads = wire_head_valid && grid_head_valid;
  assign wire_alone = wire_head_valid && !grid_head_valid && grid_clear;
  assign grid_alone = grid_head_valid && !wire_head_valid && wire_clear;

  assign opening       = (state == IDLE) && (both_heads || wire_alone || grid_alone);
  assign start_at_wire = both_heads ? wire_first : wire_head_valid;
  assign loading       = state == LOAD;

  // The back registers are free at the handover when the cluster takes the
  // previous window in this cycle.
  assign closing = loading && wire_done && grid_done && (!window_valid || window_ready);

  // State
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (opening) begin
            state <= PREPARE;
          end
        end
        PREPARE: begin
          state <= LOAD;
        end
        LOAD: begin
          if (closing) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The lower half of the end is added at both heads while the start is
  // chosen, and the carry goes into the upper half one cycle later.
  assign wire_end_low = {1'b0, wire_head_tof[11:0]} + {1'b0, cfg_window_length};
  assign grid_end_low = {1'b0, grid_head_tof[11:0]} + {1'b0, cfg_window_length};

  always_ff @(posedge clk) begin
    if (opening) begin
      front_pulse     <= start_at_wire ? wire_head_pulse : grid_head_pulse;
      front_start     <= start_at_wire ? wire_head_tof : grid_head_tof;
      front_end[11:0] <= start_at_wire ? wire_end_low[11:0] : grid_end_low[11:0];
      front_end_carry <= start_at_wire ? wire_end_low[12] : grid_end_low[12];
    end
    if (state == PREPARE) begin
      front_end[23:12] <= {1'b0, front_start[22:12]} + 12'(front_end_carry);
    end
  end

  //----------------------------------------------------------------------------
  // Stream lanes
  //----------------------------------------------------------------------------

  evb_window_lane #(
    .WINDOW_DEPTH (WINDOW_DEPTH),
    .KEEP_TOF     (1'b1)
  ) u_wire_lane (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .head_valid         (wire_head_valid),
    .head_pulse         (wire_head_pulse),
    .head_tof           (wire_head_tof),
    .head_channel       (wire_head_channel),
    .head_amplitude     (wire_head_amplitude),
    .head_take          (wire_head_take),
    .empty              (wire_empty),
    .upstream_busy      (wire_busy),
    .upstream_key_valid (wire_upstream_key_valid),
    .upstream_key       (wire_upstream_key),
    .cfg_window_length  (cfg_window_length),
    .opening            (opening),
    .loading            (loading),
    .window_pulse       (front_pulse),
    .window_start       (front_start),
    .window_end         (front_end),
    .other_pulse        (grid_head_pulse),
    .other_tof          (grid_head_tof),
    .wait_expired       (wait_expired),
    .quiet              (wire_quiet),
    .done               (wire_done),
    .clear_for_other    (wire_clear),
    .late               (wire_late),
    .overflow           (wire_overflow),
    .count              (wire_count),
    .entry_channel      (wire_channel),
    .entry_amplitude    (wire_amplitude),
    .entry_tof          (wire_tof)
  );

  evb_window_lane #(
    .WINDOW_DEPTH (WINDOW_DEPTH),
    .KEEP_TOF     (1'b0)
  ) u_grid_lane (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .head_valid         (grid_head_valid),
    .head_pulse         (grid_head_pulse),
    .head_tof           (grid_head_tof),
    .head_channel       (grid_head_channel),
    .head_amplitude     (grid_head_amplitude),
    .head_take          (grid_head_take),
    .empty              (grid_empty),
    .upstream_busy      (grid_busy),
    .upstream_key_valid (grid_upstream_key_valid),
    .upstream_key       (grid_upstream_key),
    .cfg_window_length  (cfg_window_length),
    .opening            (opening),
    .loading            (loading),
    .window_pulse       (front_pulse),
    .window_start       (front_start),
    .window_end         (front_end),
    .other_pulse        (wire_head_pulse),
    .other_tof          (wire_head_tof),
    .wait_expired       (wait_expired),
    .quiet              (grid_quiet),
    .done               (grid_done),
    .clear_for_other    (grid_clear),
    .late               (grid_late),
    .overflow           (grid_overflow),
    .count              (grid_count),
    .entry_channel      (grid_channel),
    .entry_amplitude    (grid_amplitude),
    .entry_tof          (grid_tof_unused)
  );

  //----------------------------------------------------------------------------
  // Router deadlock
  //----------------------------------------------------------------------------

  // A full buffer is starved while its window waits for nothing but evidence:
  // it neither opens, takes a head nor closes, and no window waits for the
  // cluster stage. An engine held by its output never reports it, so that the
  // stream it holds at the router stays busy for every other engine.
  assign window_stalled = ((state == IDLE) && !opening)
                       || (loading && !closing && !wire_head_take && !grid_head_take);
  assign output_held    = window_valid && !window_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wire_starved <= 1'b0;
      grid_starved <= 1'b0;
    end else begin
      wire_starved <= window_stalled && !output_held && wire_full;
      grid_starved <= window_stalled && !output_held && grid_full;
    end
  end

  // In a deadlock each router stream waits for a starved engine, which waits
  // for a key of the other stream. The engine that holds one stream takes the
  // other as quiet, so that its wait runs out and its window opens or closes
  // on one stream. Its hits then move the held stream again.
  assign wire_busy = wire_upstream_busy && !(upstream_deadlock && grid_offered);
  assign grid_busy = grid_upstream_busy && !(upstream_deadlock && wire_offered);

  //----------------------------------------------------------------------------
  // Empty-stream wait
  //----------------------------------------------------------------------------

  // Outside a window only a stream facing the other stream's head is awaited
  assign wire_awaited = !wire_head_valid && ((state != IDLE) || grid_head_valid);
  assign grid_awaited = !grid_head_valid && ((state != IDLE) || wire_head_valid);

  // Count, restart and expiry
  assign wait_enable  = (wire_awaited || grid_awaited)
                     && (!wire_awaited || wire_quiet)
                     && (!grid_awaited || grid_quiet);
  assign wait_restart = wire_written || grid_written || opening || closing;
  assign wait_expired = wait_count >= cfg_empty_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count <= 10'd0;
    end else if (wait_restart) begin
      wait_count <= 10'd0;
    end else if (wait_enable && !wait_expired) begin
      wait_count <= wait_count + 10'd1;
    end
  end

  //----------------------------------------------------------------------------
  // Back window registers
  //----------------------------------------------------------------------------

  // The copy runs one cycle after the close, once the last load has landed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      handover     <= 1'b0;
      window_valid <= 1'b0;
    end else begin
      handover <= closing;
      if (handover) begin
        window_valid <= 1'b1;
      end else if (window_ready) begin
        window_valid <= 1'b0;
      end
    end
  end

  // Back bank
  evb_clock_gate u_back_gate (
    .clk         (clk),
    .enable      (handover),
    .test_enable (scan_en),
    .clk_gated   (clk_back)
  );

  always_ff @(posedge clk_back) begin
    window_pulse          <= front_pulse;
    window_wire_count     <= wire_count;
    window_wire_channel   <= wire_channel;
    window_wire_amplitude <= wire_amplitude;
    window_wire_tof       <= wire_tof;
    window_grid_count     <= grid_count;
    window_grid_channel   <= grid_channel;
    window_grid_amplitude <= grid_amplitude;
  end

  //----------------------------------------------------------------------------
  // Drop counts
  //----------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_window_late     <= 2'd0;
      count_window_overflow <= 2'd0;
    end else begin
      count_window_late     <= 2'(wire_late) + 2'(grid_late);
      count_window_overflow <= 2'(wire_overflow) + 2'(grid_overflow);
    end
  end

  //----------------------------------------------------------------------------
  // Assertions
  //----------------------------------------------------------------------------

  handover_blocked : assert property (@(posedge clk) disable iff (!rst_n)
    !(handover && window_valid && !window_ready));

  take_outside_window : assert property (@(posedge clk) disable iff (!rst_n)
    loading || !(wire_head_take || grid_head_take));

endmodule
