//------------------------------------------------------------------------------
// evb_router.sv : steers both hit streams to the engines
//------------------------------------------------------------------------------

module evb_router (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        evt_running,
  input  logic [7:0]  pulse_now,
  input  logic        wire_fifo_valid,
  input  logic [53:0] wire_fifo_data,
  output logic        wire_fifo_pop,
  input  logic        grid_fifo_valid,
  input  logic [53:0] grid_fifo_data,
  output logic        grid_fifo_pop,
  output logic [3:0]  wire_valid,
  input  logic [3:0]  wire_ready,
  input  logic [3:0]  wire_starved,
  output logic [49:0] wire_hit,
  output logic [3:0]  grid_valid,
  input  logic [3:0]  grid_ready,
  input  logic [3:0]  grid_starved,
  output logic [49:0] grid_hit,
  output logic        wire_upstream_busy,
  output logic        wire_upstream_key_valid,
  output logic [30:0] wire_upstream_key,
  output logic        grid_upstream_busy,
  output logic        grid_upstream_key_valid,
  output logic [30:0] grid_upstream_key,
  output logic        upstream_deadlock,
  output logic        count_late_wire,
  output logic        count_late_grid,
  output logic        count_no_pulse_wire,
  output logic        count_no_pulse_grid
);

  logic wire_stuck;
  logic grid_stuck;

  evb_route_stream u_wire (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .evt_running        (evt_running),
    .pulse_now          (pulse_now),
    .fifo_valid         (wire_fifo_valid),
    .fifo_data          (wire_fifo_data),
    .fifo_pop           (wire_fifo_pop),
    .engine_valid       (wire_valid),
    .engine_ready       (wire_ready),
    .engine_starved     (wire_starved),
    .engine_hit         (wire_hit),
    .upstream_busy      (wire_upstream_busy),
    .upstream_key_valid (wire_upstream_key_valid),
    .upstream_key       (wire_upstream_key),
    .stuck              (wire_stuck),
    .count_late         (count_late_wire),
    .count_no_pulse     (count_no_pulse_wire)
  );

  evb_route_stream u_grid (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .evt_running        (evt_running),
    .pulse_now          (pulse_now),
    .fifo_valid         (grid_fifo_valid),
    .fifo_data          (grid_fifo_data),
    .fifo_pop           (grid_fifo_pop),
    .engine_valid       (grid_valid),
    .engine_ready       (grid_ready),
    .engine_starved     (grid_starved),
    .engine_hit         (grid_hit),
    .upstream_busy      (grid_upstream_busy),
    .upstream_key_valid (grid_upstream_key_valid),
    .upstream_key       (grid_upstream_key),
    .stuck              (grid_stuck),
    .count_late         (count_late_grid),
    .count_no_pulse     (count_no_pulse_grid)
  );

  // Both streams wait for starved engines
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upstream_deadlock <= 1'b0;
    end else begin
      upstream_deadlock <= wire_stuck && grid_stuck;
    end
  end

endmodule
