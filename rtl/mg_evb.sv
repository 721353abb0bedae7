//------------------------------------------------------------------------------
// mg_evb.sv : multi-grid detector event builder
//------------------------------------------------------------------------------

module mg_evb #(
  parameter int WINDOW_DEPTH = 6
) (
  input  logic        clk_evt,
  input  logic        rst_evt_n,
  input  logic        evt_wire_valid,
  input  logic [47:0] evt_wire_data,
  output logic        evt_wire_ready,
  input  logic        evt_grid_valid,
  input  logic [47:0] evt_grid_data,
  output logic        evt_grid_ready,
  input  logic        evt_t0_strobe,
  input  logic [26:0] evt_pulse_time,
  output logic        out_valid,
  output logic [63:0] out_data,
  input  logic        out_ready,
  input  logic        bm_in_valid,
  input  logic [95:0] bm_in_data,
  output logic        bm_out_valid,
  output logic [95:0] bm_out_data,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_shift,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        test_capture_sel,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic         clk_core_domain;
  logic         clk_evt_domain;
  logic         rst_core_domain_n;
  logic         rst_core_test_n;
  logic         rst_evt_domain_n;
  logic         rst_evt_test_n;
  logic         rst_core_evt_n;
  logic         evt_running;
  logic         ingest_running;
  logic         ingest_open;
  logic         pointer_clear;
  logic         number_clear;
  logic         fifo_follow;
  logic         evt_running_core;

  logic [26:0]  current_time;
  logic         current_valid;
  logic [26:0]  previous_time;
  logic         previous_valid;
  logic [7:0]   pulse_number;
  logic [7:0]   pulse_gray;
  logic [7:0]   pulse_now_core;

  logic         wire_write_valid;
  logic [53:0]  wire_write_data;
  logic [1:0]   wire_write_pending;
  logic         wire_write_ready;
  logic         grid_write_valid;
  logic [53:0]  grid_write_data;
  logic [1:0]   grid_write_pending;
  logic         grid_write_ready;

  logic         wire_fifo_valid;
  logic [53:0]  wire_fifo_data;
  logic         wire_fifo_pop;
  logic         grid_fifo_valid;
  logic [53:0]  grid_fifo_data;
  logic         grid_fifo_pop;

  logic [3:0]   wire_valid;
  logic [3:0]   wire_ready;
  logic [49:0]  wire_hit;
  logic [3:0]   grid_valid;
  logic [3:0]   grid_ready;
  logic [49:0]  grid_hit;
  logic         wire_upstream_busy;
  logic         wire_upstream_key_valid;
  logic [30:0]  wire_upstream_key;
  logic         grid_upstream_busy;
  logic         grid_upstream_key_valid;
  logic [30:0]  grid_upstream_key;
  logic [3:0]   wire_starved;
  logic [3:0]   grid_starved;
  logic         upstream_deadlock;

  logic [3:0]   event_valid;
  logic [3:0]   event_ready;
  logic [255:0] event_data;

  logic         count_late_wire;
  logic         count_late_grid;
  logic         count_no_pulse_wire;
  logic         count_no_pulse_grid;
  logic [7:0]   count_window_late;
  logic [7:0]   count_window_overflow;
  logic [3:0]   count_rejected;
  logic [3:0]   count_unpaired;
  logic [3:0]   count_event;

  logic [11:0]  cfg_window_length;
  logic [9:0]   cfg_empty_wait;
  logic [4:0]   cfg_share_ratio;
  logic [7:0]   cfg_grid_count;
  logic [83:0]  cfg_module_base;

  //----------------------------------------------------------------------------
  // Clock controllers
  //----------------------------------------------------------------------------

  evb_occ #(
    .CAPTURE_SELECT (1'b0)
  ) u_occ_core (
    .clk_functional   (clk_core),
    .clk_shift        (clk_shift),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .test_capture_sel (test_capture_sel),
    .clk_out          (clk_core_domain)
  );

  evb_occ #(
    .CAPTURE_SELECT (1'b1)
  ) u_occ_evt (
    .clk_functional   (clk_evt),
    .clk_shift        (clk_shift),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .test_capture_sel (test_capture_sel),
    .clk_out          (clk_evt_domain)
  );

  //----------------------------------------------------------------------------
  // Resets
  //----------------------------------------------------------------------------

  evb_reset_sync u_rst_core (
    .clk       (clk_core_domain),
    .rst_in_n   (rst_core_n),
    .test_mode  (test_mode),
    .rst_out_n  (rst_core_domain_n),
    .rst_test_n (rst_core_test_n)
  );

  evb_reset_sync u_rst_evt (
    .clk       (clk_evt_domain),
    .rst_in_n   (rst_evt_n),
    .test_mode  (test_mode),
    .rst_out_n  (rst_evt_domain_n),
    .rst_test_n (rst_evt_test_n)
  );

  evb_reset_sync u_rst_core_evt (
    .clk       (clk_evt_domain),
    .rst_in_n   (rst_core_n),
    .test_mode  (test_mode),
    .rst_out_n  (rst_core_evt_n),
    .rst_test_n ()
  );

  // The FIFO pointers and the pulse number clear only when the clk_evt side
  // sees both domains in reset; the read sides follow that decision.
  evb_reset_control u_reset_control (
    .test_mode        (test_mode),
    .clk_evt          (clk_evt_domain),
    .rst_evt_n        (rst_evt_domain_n),
    .rst_evt_test_n   (rst_evt_test_n),
    .rst_core_evt_n   (rst_core_evt_n),
    .evt_running      (evt_running),
    .ingest_running   (ingest_running),
    .pointer_clear    (pointer_clear),
    .number_clear     (number_clear),
    .clk_core         (clk_core_domain),
    .rst_core_pin_n   (rst_core_n),
    .rst_core_test_n  (rst_core_test_n),
    .fifo_follow      (fifo_follow),
    .evt_running_core (evt_running_core)
  );

  //----------------------------------------------------------------------------
  // Ingest
  //----------------------------------------------------------------------------

  evb_pulse u_pulse (
    .clk            (clk_evt_domain),
    .scan_en        (scan_en),
    .running        (evt_running),
    .clear          (number_clear),
    .t0_strobe      (evt_t0_strobe),
    .t0_time        (evt_pulse_time),
    .current_time   (current_time),
    .current_valid  (current_valid),
    .previous_time  (previous_time),
    .previous_valid (previous_valid),
    .pulse_number   (pulse_number),
    .pulse_gray     (pulse_gray)
  );

  evb_gray_sync #(
    .WIDTH (8)
  ) u_pulse_now_sync (
    .clk        (clk_core_domain),
    .rst_test_n (rst_core_test_n),
    .gray_in    (pulse_gray),
    .gray_out   (),
    .binary_out (pulse_now_core)
  );

  // Ready falls with either reset at once, ahead of the ready registers,
  // which follow at a clock edge.
  assign ingest_open    = rst_evt_domain_n && rst_core_evt_n;
  assign evt_wire_ready = wire_write_ready && ingest_open;
  assign evt_grid_ready = grid_write_ready && ingest_open;

  evb_ingest u_ingest_wire (
    .clk            (clk_evt_domain),
    .scan_en        (scan_en),
    .running        (ingest_running),
    .hit_valid      (evt_wire_valid),
    .hit_ready      (wire_write_ready),
    .hit_data       (evt_wire_data),
    .current_time   (current_time),
    .current_valid  (current_valid),
    .previous_time  (previous_time),
    .previous_valid (previous_valid),
    .pulse_number   (pulse_number),
    .write_valid    (wire_write_valid),
    .write_data     (wire_write_data),
    .write_pending  (wire_write_pending)
  );

  evb_ingest u_ingest_grid (
    .clk            (clk_evt_domain),
    .scan_en        (scan_en),
    .running        (ingest_running),
    .hit_valid      (evt_grid_valid),
    .hit_ready      (grid_write_ready),
    .hit_data       (evt_grid_data),
    .current_time   (current_time),
    .current_valid  (current_valid),
    .previous_time  (previous_time),
    .previous_valid (previous_valid),
    .pulse_number   (pulse_number),
    .write_valid    (grid_write_valid),
    .write_data     (grid_write_data),
    .write_pending  (grid_write_pending)
  );

  //----------------------------------------------------------------------------
  // Hit FIFOs
  //----------------------------------------------------------------------------

  evb_hit_fifo u_fifo_wire (
    .clk_write        (clk_evt_domain),
    .rst_write_test_n (rst_evt_test_n),
    .scan_en          (scan_en),
    .write_running    (ingest_running),
    .write_clear      (pointer_clear),
    .write_valid      (wire_write_valid),
    .write_data       (wire_write_data),
    .write_pending    (wire_write_pending),
    .write_ready      (wire_write_ready),
    .clk_read         (clk_core_domain),
    .rst_read_test_n  (rst_core_test_n),
    .read_follow      (fifo_follow),
    .read_valid       (wire_fifo_valid),
    .read_data        (wire_fifo_data),
    .read_pop         (wire_fifo_pop)
  );

  evb_hit_fifo u_fifo_grid (
    .clk_write        (clk_evt_domain),
    .rst_write_test_n (rst_evt_test_n),
    .scan_en          (scan_en),
    .write_running    (ingest_running),
    .write_clear      (pointer_clear),
    .write_valid      (grid_write_valid),
    .write_data       (grid_write_data),
    .write_pending    (grid_write_pending),
    .write_ready      (grid_write_ready),
    .clk_read         (clk_core_domain),
    .rst_read_test_n  (rst_core_test_n),
    .read_follow      (fifo_follow),
    .read_valid       (grid_fifo_valid),
    .read_data        (grid_fifo_data),
    .read_pop         (grid_fifo_pop)
  );

  //----------------------------------------------------------------------------
  // Router
  //----------------------------------------------------------------------------

  evb_router u_router (
    .clk                     (clk_core_domain),
    .rst_n                   (rst_core_domain_n),
    .scan_en                 (scan_en),
    .evt_running             (evt_running_core),
    .pulse_now               (pulse_now_core),
    .wire_fifo_valid         (wire_fifo_valid),
    .wire_fifo_data          (wire_fifo_data),
    .wire_fifo_pop           (wire_fifo_pop),
    .grid_fifo_valid         (grid_fifo_valid),
    .grid_fifo_data          (grid_fifo_data),
    .grid_fifo_pop           (grid_fifo_pop),
    .wire_valid              (wire_valid),
    .wire_ready              (wire_ready),
    .wire_starved            (wire_starved),
    .wire_hit                (wire_hit),
    .grid_valid              (grid_valid),
    .grid_ready              (grid_ready),
    .grid_starved            (grid_starved),
    .grid_hit                (grid_hit),
    .wire_upstream_busy      (wire_upstream_busy),
    .wire_upstream_key_valid (wire_upstream_key_valid),
    .wire_upstream_key       (wire_upstream_key),
    .grid_upstream_busy      (grid_upstream_busy),
    .grid_upstream_key_valid (grid_upstream_key_valid),
    .grid_upstream_key       (grid_upstream_key),
    .upstream_deadlock       (upstream_deadlock),
    .count_late_wire         (count_late_wire),
    .count_late_grid         (count_late_grid),
    .count_no_pulse_wire     (count_no_pulse_wire),
    .count_no_pulse_grid     (count_no_pulse_grid)
  );

  //----------------------------------------------------------------------------
  // Engines
  //----------------------------------------------------------------------------

  evb_engine #(
    .WINDOW_DEPTH (WINDOW_DEPTH),
    .MODULE       (2'd0)
  ) u_engine_0 (
    .clk                     (clk_core_domain),
    .rst_n                   (rst_core_domain_n),
    .scan_en                 (scan_en),
    .wire_valid              (wire_valid[0]),
    .wire_ready              (wire_ready[0]),
    .wire_hit                (wire_hit),
    .wire_starved            (wire_starved[0]),
    .grid_valid              (grid_valid[0]),
    .grid_ready              (grid_ready[0]),
    .grid_hit                (grid_hit),
    .grid_starved            (grid_starved[0]),
    .wire_upstream_busy      (wire_upstream_busy),
    .wire_upstream_key_valid (wire_upstream_key_valid),
    .wire_upstream_key       (wire_upstream_key),
    .grid_upstream_busy      (grid_upstream_busy),
    .grid_upstream_key_valid (grid_upstream_key_valid),
    .grid_upstream_key       (grid_upstream_key),
    .upstream_deadlock       (upstream_deadlock),
    .cfg_window_length       (cfg_window_length),
    .cfg_empty_wait          (cfg_empty_wait),
    .cfg_share_ratio         (cfg_share_ratio),
    .cfg_grid_count          (cfg_grid_count),
    .cfg_module_base         (cfg_module_base[20:0]),
    .event_valid             (event_valid[0]),
    .event_ready             (event_ready[0]),
    .event_data              (event_data[63:0]),
    .count_window_late       (count_window_late[1:0]),
    .count_window_overflow   (count_window_overflow[1:0]),
    .count_rejected          (count_rejected[0]),
    .count_unpaired          (count_unpaired[0]),
    .count_event             (count_event[0])
  );

  evb_engine #(
    .WINDOW_DEPTH (WINDOW_DEPTH),
    .MODULE       (2'd1)
  ) u_engine_1 (
    .clk                     (clk_core_domain),
    .rst_n                   (rst_core_domain_n),
    .scan_en                 (scan_en),
    .wire_valid              (wire_valid[1]),
    .wire_ready              (wire_ready[1]),
    .wire_hit                (wire_hit),
    .wire_starved            (wire_starved[1]),
    .grid_valid              (grid_valid[1]),
    .grid_ready              (grid_ready[1]),
    .grid_hit                (grid_hit),
    .grid_starved            (grid_starved[1]),
    .wire_upstream_busy      (wire_upstream_busy),
    .wire_upstream_key_valid (wire_upstream_key_valid),
    .wire_upstream_key       (wire_upstream_key),
    .grid_upstream_busy      (grid_upstream_busy),
    .grid_upstream_key_valid (grid_upstream_key_valid),
    .grid_upstream_key       (grid_upstream_key),
    .upstream_deadlock       (upstream_deadlock),
    .cfg_window_length       (cfg_window_length),
    .cfg_empty_wait          (cfg_empty_wait),
    .cfg_share_ratio         (cfg_share_ratio),
    .cfg_grid_count          (cfg_grid_count),
    .cfg_module_base         (cfg_module_base[41:21]),
    .event_valid             (event_valid[1]),
    .event_ready             (event_ready[1]),
    .event_data              (event_data[127:64]),
    .count_window_late       (count_window_late[3:2]),
    .count_window_overflow   (count_window_overflow[3:2]),
    .count_rejected          (count_rejected[1]),
    .count_unpaired          (count_unpaired[1]),
    .count_event             (count_event[1])
  );

  evb_engine #(
    .WINDOW_DEPTH (WINDOW_DEPTH),
    .MODULE       (2'd2)
  ) u_engine_2 (
    .clk                     (clk_core_domain),
    .rst_n                   (rst_core_domain_n),
    .scan_en                 (scan_en),
    .wire_valid              (wire_valid[2]),
    .wire_ready              (wire_ready[2]),
    .wire_hit                (wire_hit),
    .wire_starved            (wire_starved[2]),
    .grid_valid              (grid_valid[2]),
    .grid_ready              (grid_ready[2]),
    .grid_hit                (grid_hit),
    .grid_starved            (grid_starved[2]),
    .wire_upstream_busy      (wire_upstream_busy),
    .wire_upstream_key_valid (wire_upstream_key_valid),
    .wire_upstream_key       (wire_upstream_key),
    .grid_upstream_busy      (grid_upstream_busy),
    .grid_upstream_key_valid (grid_upstream_key_valid),
    .grid_upstream_key       (grid_upstream_key),
    .upstream_deadlock       (upstream_deadlock),
    .cfg_window_length       (cfg_window_length),
    .cfg_empty_wait          (cfg_empty_wait),
    .cfg_share_ratio         (cfg_share_ratio),
    .cfg_grid_count          (cfg_grid_count),
    .cfg_module_base         (cfg_module_base[62:42]),
    .event_valid             (event_valid[2]),
    .event_ready             (event_ready[2]),
    .event_data              (event_data[191:128]),
    .count_window_late       (count_window_late[5:4]),
    .count_window_overflow   (count_window_overflow[5:4]),
    .count_rejected          (count_rejected[2]),
    .count_unpaired          (count_unpaired[2]),
    .count_event             (count_event[2])
  );

  evb_engine #(
    .WINDOW_DEPTH (WINDOW_DEPTH),
    .MODULE       (2'd3)
  ) u_engine_3 (
    .clk                     (clk_core_domain),
    .rst_n                   (rst_core_domain_n),
    .scan_en                 (scan_en),
    .wire_valid              (wire_valid[3]),
    .wire_ready              (wire_ready[3]),
    .wire_hit                (wire_hit),
    .wire_starved            (wire_starved[3]),
    .grid_valid              (grid_valid[3]),
    .grid_ready              (grid_ready[3]),
    .grid_hit                (grid_hit),
    .grid_starved            (grid_starved[3]),
    .wire_upstream_busy      (wire_upstream_busy),
    .wire_upstream_key_valid (wire_upstream_key_valid),
    .wire_upstream_key       (wire_upstream_key),
    .grid_upstream_busy      (grid_upstream_busy),
    .grid_upstream_key_valid (grid_upstream_key_valid),
    .grid_upstream_key       (grid_upstream_key),
    .upstream_deadlock       (upstream_deadlock),
    .cfg_window_length       (cfg_window_length),
    .cfg_empty_wait          (cfg_empty_wait),
    .cfg_share_ratio         (cfg_share_ratio),
    .cfg_grid_count          (cfg_grid_count),
    .cfg_module_base         (cfg_module_base[83:63]),
    .event_valid             (event_valid[3]),
    .event_ready             (event_ready[3]),
    .event_data              (event_data[255:192]),
    .count_window_late       (count_window_late[7:6]),
    .count_window_overflow   (count_window_overflow[7:6]),
    .count_rejected          (count_rejected[3]),
    .count_unpaired          (count_unpaired[3]),
    .count_event             (count_event[3])
  );

  //----------------------------------------------------------------------------
  // Event output
  //----------------------------------------------------------------------------

  evb_packer u_packer (
    .clk         (clk_core_domain),
    .rst_n       (rst_core_domain_n),
    .scan_en     (scan_en),
    .event_valid (event_valid),
    .event_ready (event_ready),
    .event_data  (event_data),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data)
  );

  //----------------------------------------------------------------------------
  // Register port
  //----------------------------------------------------------------------------

  evb_regport #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_regport (
    .clk                   (clk_core_domain),
    .rst_n                 (rst_core_domain_n),
    .scan_en               (scan_en),
    .reg_req               (reg_req),
    .reg_write             (reg_write),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_ack               (reg_ack),
    .reg_rdata             (reg_rdata),
    .count_late_wire       (count_late_wire),
    .count_late_grid       (count_late_grid),
    .count_no_pulse_wire   (count_no_pulse_wire),
    .count_no_pulse_grid   (count_no_pulse_grid),
    .count_window_late     (count_window_late),
    .count_window_overflow (count_window_overflow),
    .count_rejected        (count_rejected),
    .count_unpaired        (count_unpaired),
    .count_event           (count_event),
    .cfg_window_length     (cfg_window_length),
    .cfg_empty_wait        (cfg_empty_wait),
    .cfg_share_ratio       (cfg_share_ratio),
    .cfg_grid_count        (cfg_grid_count),
    .cfg_module_base       (cfg_module_base)
  );

  //----------------------------------------------------------------------------
  // Beam-monitor pass-through
  //----------------------------------------------------------------------------

  evb_passthrough u_passthrough (
    .clk          (clk_core_domain),
    .rst_n        (rst_core_domain_n),
    .bm_in_valid  (bm_in_valid),
    .bm_in_data   (bm_in_data),
    .bm_out_valid (bm_out_valid),
    .bm_out_data  (bm_out_data)
  );

  //----------------------------------------------------------------------------
  // Scan
  //----------------------------------------------------------------------------

  // The chains are stitched in the flow, which drives these outputs
  assign scan_out = 16'd0;

endmodule
