//------------------------------------------------------------------------------
// evb_engine.sv : matching engine of one detector module
//------------------------------------------------------------------------------

module evb_engine #(
  parameter int         WINDOW_DEPTH = 8,
  parameter logic [1:0] MODULE       = 2'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        wire_valid,
  output logic        wire_ready,
  input  logic [49:0] wire_hit,
  output logic        wire_starved,
  input  logic        grid_valid,
  output logic        grid_ready,
  input  logic [49:0] grid_hit,
  output logic        grid_starved,
  input  logic        wire_upstream_busy,
  input  logic        wire_upstream_key_valid,
  input  logic [30:0] wire_upstream_key,
  input  logic        grid_upstream_busy,
  input  logic        grid_upstream_key_valid,
  input  logic [30:0] grid_upstream_key,
  input  logic        upstream_deadlock,
  input  logic [11:0] cfg_window_length,
  input  logic [9:0]  cfg_empty_wait,
  input  logic [4:0]  cfg_share_ratio,
  input  logic [7:0]  cfg_grid_count,
  input  logic [20:0] cfg_module_base,
  output logic        event_valid,
  input  logic        event_ready,
  output logic [63:0] event_data,
  output logic [1:0]  count_window_late,
  output logic [1:0]  count_window_overflow,
  output logic        count_rejected,
  output logic        count_unpaired,
  output logic        count_event
);

  logic                       wire_write_enable;
  logic [8:0]                 wire_write_address;
  logic [31:0]                wire_write_data;
  logic [9:0]                 wire_write_pointer;
  logic                       wire_write_empty;
  logic                       wire_buffer_full;
  logic                       wire_read_enable;
  logic [8:0]                 wire_read_address;
  logic [31:0]                wire_read_data;
  logic                       wire_read_done;
  logic [9:0]                 wire_read_pointer;
  logic                       wire_read_empty;
  logic                       wire_head_valid;
  logic [7:0]                 wire_head_pulse;
  logic [22:0]                wire_head_tof;
  logic [6:0]                 wire_head_channel;
  logic [11:0]                wire_head_amplitude;
  logic                       wire_head_take;
  logic                       grid_write_enable;
  logic [8:0]                 grid_write_address;
  logic [31:0]                grid_write_data;
  logic [9:0]                 grid_write_pointer;
  logic                       grid_write_empty;
  logic                       grid_buffer_full;
  logic                       grid_read_enable;
  logic [8:0]                 grid_read_address;
  logic [31:0]                grid_read_data;
  logic                       grid_read_done;
  logic [9:0]                 grid_read_pointer;
  logic                       grid_read_empty;
  logic                       grid_head_valid;
  logic [7:0]                 grid_head_pulse;
  logic [22:0]                grid_head_tof;
  logic [6:0]                 grid_head_channel;
  logic [11:0]                grid_head_amplitude;
  logic                       grid_head_take;
  logic                       window_valid;
  logic                       window_ready;
  logic [7:0]                 window_pulse;
  logic [3:0]                 window_wire_count;
  logic [WINDOW_DEPTH*7-1:0]  window_wire_channel;
  logic [WINDOW_DEPTH*12-1:0] window_wire_amplitude;
  logic [WINDOW_DEPTH*23-1:0] window_wire_tof;
  logic [3:0]                 window_grid_count;
  logic [WINDOW_DEPTH*7-1:0]  window_grid_channel;
  logic [WINDOW_DEPTH*12-1:0] window_grid_amplitude;

  //----------------------------------------------------------------------------
  // Wire stream buffer
  //----------------------------------------------------------------------------

  evb_stream_write u_wire_write (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .hit_valid     (wire_valid),
    .hit_ready     (wire_ready),
    .hit           (wire_hit),
    .read_done     (wire_read_done),
    .write_enable  (wire_write_enable),
    .write_address (wire_write_address),
    .write_data    (wire_write_data),
    .write_pointer (wire_write_pointer),
    .empty         (wire_write_empty),
    .full          (wire_buffer_full)
  );

  evb_sram u_wire_sram (
    .clk           (clk),
    .write_enable  (wire_write_enable),
    .write_address (wire_write_address),
    .write_data    (wire_write_data),
    .read_enable   (wire_read_enable),
    .read_address  (wire_read_address),
    .read_data     (wire_read_data)
  );

  evb_stream_read u_wire_read (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .write_pointer  (wire_write_pointer),
    .read_enable    (wire_read_enable),
    .read_address   (wire_read_address),
    .read_data      (wire_read_data),
    .read_done      (wire_read_done),
    .read_pointer   (wire_read_pointer),
    .head_valid     (wire_head_valid),
    .head_pulse     (wire_head_pulse),
    .head_tof       (wire_head_tof),
    .head_channel   (wire_head_channel),
    .head_amplitude (wire_head_amplitude),
    .head_take      (wire_head_take),
    .empty          (wire_read_empty)
  );

  //----------------------------------------------------------------------------
  // Grid stream buffer
  //----------------------------------------------------------------------------

  evb_stream_write u_grid_write (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .hit_valid     (grid_valid),
    .hit_ready     (grid_ready),
    .hit           (grid_hit),
    .read_done     (grid_read_done),
    .write_enable  (grid_write_enable),
    .write_address (grid_write_address),
    .write_data    (grid_write_data),
    .write_pointer (grid_write_pointer),
    .empty         (grid_write_empty),
    .full          (grid_buffer_full)
  );

  evb_sram u_grid_sram (
    .clk           (clk),
    .write_enable  (grid_write_enable),
    .write_address (grid_write_address),
    .write_data    (grid_write_data),
    .read_enable   (grid_read_enable),
    .read_address  (grid_read_address),
    .read_data     (grid_read_data)
  );

  evb_stream_read u_grid_read (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .write_pointer  (grid_write_pointer),
    .read_enable    (grid_read_enable),
    .read_address   (grid_read_address),
    .read_data      (grid_read_data),
    .read_done      (grid_read_done),
    .read_pointer   (grid_read_pointer),
    .head_valid     (grid_head_valid),
    .head_pulse     (grid_head_pulse),
    .head_tof       (grid_head_tof),
    .head_channel   (grid_head_channel),
    .head_amplitude (grid_head_amplitude),
    .head_take      (grid_head_take),
    .empty          (grid_read_empty)
  );

  //----------------------------------------------------------------------------
  // Window controller
  //----------------------------------------------------------------------------

  evb_window #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_window (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_en                 (scan_en),
    .wire_head_valid         (wire_head_valid),
    .wire_head_pulse         (wire_head_pulse),
    .wire_head_tof           (wire_head_tof),
    .wire_head_channel       (wire_head_channel),
    .wire_head_amplitude     (wire_head_amplitude),
    .wire_head_take          (wire_head_take),
    .wire_empty              (wire_write_empty && wire_read_empty),
    .wire_full               (wire_buffer_full),
    .wire_written            (wire_write_enable),
    .wire_offered            (wire_valid),
    .wire_starved            (wire_starved),
    .grid_head_valid         (grid_head_valid),
    .grid_head_pulse         (grid_head_pulse),
    .grid_head_tof           (grid_head_tof),
    .grid_head_channel       (grid_head_channel),
    .grid_head_amplitude     (grid_head_amplitude),
    .grid_head_take          (grid_head_take),
    .grid_empty              (grid_write_empty && grid_read_empty),
    .grid_full               (grid_buffer_full),
    .grid_written            (grid_write_enable),
    .grid_offered            (grid_valid),
    .grid_starved            (grid_starved),
    .wire_upstream_busy      (wire_upstream_busy),
    .wire_upstream_key_valid (wire_upstream_key_valid),
    .wire_upstream_key       (wire_upstream_key),
    .grid_upstream_busy      (grid_upstream_busy),
    .grid_upstream_key_valid (grid_upstream_key_valid),
    .grid_upstream_key       (grid_upstream_key),
    .upstream_deadlock       (upstream_deadlock),
    .cfg_window_length       (cfg_window_length),
    .cfg_empty_wait          (cfg_empty_wait),
    .window_valid            (window_valid),
    .window_ready            (window_ready),
    .window_pulse            (window_pulse),
    .window_wire_count       (window_wire_count),
    .window_wire_channel     (window_wire_channel),
    .window_wire_amplitude   (window_wire_amplitude),
    .window_wire_tof         (window_wire_tof),
    .window_grid_count       (window_grid_count),
    .window_grid_channel     (window_grid_channel),
    .window_grid_amplitude   (window_grid_amplitude),
    .count_window_late       (count_window_late),
    .count_window_overflow   (count_window_overflow)
  );

  //----------------------------------------------------------------------------
  // Cluster and event output
  //----------------------------------------------------------------------------

  evb_cluster #(
    .WINDOW_DEPTH (WINDOW_DEPTH),
    .MODULE       (MODULE)
  ) u_cluster (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .window_valid          (window_valid),
    .window_ready          (window_ready),
    .window_pulse          (window_pulse),
    .window_wire_count     (window_wire_count),
    .window_wire_channel   (window_wire_channel),
    .window_wire_amplitude (window_wire_amplitude),
    .window_wire_tof       (window_wire_tof),
    .window_grid_count     (window_grid_count),
    .window_grid_channel   (window_grid_channel),
    .window_grid_amplitude (window_grid_amplitude),
    .cfg_share_ratio       (cfg_share_ratio),
    .cfg_grid_count        (cfg_grid_count),
    .cfg_module_base       (cfg_module_base),
    .event_valid           (event_valid),
    .event_ready           (event_ready),
    .event_data            (event_data),
    .count_rejected        (count_rejected),
    .count_unpaired        (count_unpaired),
    .count_event           (count_event)
  );

  //----------------------------------------------------------------------------
  // Buffer assertions
  //----------------------------------------------------------------------------

  wire_read_of_write : assert property (@(posedge clk) disable iff (!rst_n)
    !(wire_write_enable && wire_read_enable && (wire_write_address == wire_read_address)));

  grid_read_of_write : assert property (@(posedge clk) disable iff (!rst_n)
    !(grid_write_enable && grid_read_enable && (grid_write_address == grid_read_address)));

  wire_write_full : assert property (@(posedge clk) disable iff (!rst_n)
    !(wire_write_enable && (10'(wire_write_pointer - wire_read_pointer) == 10'd512)));

  grid_write_full : assert property (@(posedge clk) disable iff (!rst_n)
    !(grid_write_enable && (10'(grid_write_pointer - grid_read_pointer) == 10'd512)));

endmodule
