//------------------------------------------------------------------------------
// evb_cluster.sv : cluster classification and event building of an engine
//------------------------------------------------------------------------------

module evb_cluster #(
  parameter int         WINDOW_DEPTH = 8,
  parameter logic [1:0] MODULE       = 2'd0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       window_valid,
  output logic                       window_ready,
  input  logic [7:0]                 window_pulse,
  input  logic [3:0]                 window_wire_count,
  input  logic [WINDOW_DEPTH*7-1:0]  window_wire_channel,
  input  logic [WINDOW_DEPTH*12-1:0] window_wire_amplitude,
  input  logic [WINDOW_DEPTH*23-1:0] window_wire_tof,
  input  logic [3:0]                 window_grid_count,
  input  logic [WINDOW_DEPTH*7-1:0]  window_grid_channel,
  input  logic [WINDOW_DEPTH*12-1:0] window_grid_amplitude,
  input  logic [4:0]                 cfg_share_ratio,
  input  logic [7:0]                 cfg_grid_count,
  input  logic [20:0]                cfg_module_base,
  output logic                       event_valid,
  input  logic                       event_ready,
  output logic [63:0]                event_data,
  output logic                       count_rejected,
  output logic                       count_unpaired,
  output logic                       count_event
);

  // Tree levels, then classifier and stamper, then the event register
  localparam int LEVELS      = $clog2(WINDOW_DEPTH);
  localparam int STAGES      = LEVELS + 2;
  localparam int EVENT_SLOTS = 4;

  logic                       accept;
  logic                       pop;
  logic                       retire;
  logic [2:0]                 reserved;
  logic [2:0]                 reserved_next;
  logic [STAGES-1:0]          stage_valid;
  logic [STAGES-1:0]          stage_load;
  logic [STAGES-1:0]          stage_clock;
  logic [WINDOW_DEPTH*30-1:0] wire_entry;
  logic [11:0]                wire_winner_amplitude;
  logic [29:0]                wire_winner_data;
  logic [11:0]                wire_runner_amplitude;
  logic [6:0]                 wire_runner_channel;
  logic [11:0]                grid_winner_amplitude;
  logic [6:0]                 grid_winner_channel;
  logic [11:0]                grid_runner_amplitude;
  logic [6:0]                 grid_runner_channel;
  logic [3:0]                 tree_wire_count;
  logic [3:0]                 tree_grid_count;
  logic [15:0]                class_header;
  logic                       wire_present;
  logic                       wire_shared;
  logic                       wire_rejected;
  logic                       grid_present;
  logic                       grid_shared;
  logic                       grid_rejected;
  logic [22:0]                stamp_tof;
  logic [20:0]                stamp_voxel;
  logic                       event_found;
  logic                       window_rejected;
  logic                       window_unpaired;
  logic [15:0]                event_header;
  logic                       event_wire_shared;
  logic                       event_grid_shared;
  logic [22:0]                event_tof;
  logic [20:0]                event_voxel;
  logic                       event_push;
  logic [63:0]                event_word;

  //----------------------------------------------------------------------------
  // Window admission
  //----------------------------------------------------------------------------

  // Each window in flight holds one event FIFO entry from its acceptance until
  // its event leaves the FIFO, or until it ends without an event. A window is
  // accepted only while an entry is free, so no event is ever dropped.
  assign accept = window_valid && window_ready;
  assign pop    = event_valid && event_ready;
  assign retire = stage_valid[STAGES-1] && !event_push;

  assign reserved_next = reserved + 3'(accept) - 3'(pop) - 3'(retire);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved     <= 3'd0;
      window_ready <= 1'b0;
    end else begin
      reserved     <= reserved_next;
      window_ready <= reserved_next < 3'(EVENT_SLOTS);
    end
  end

  //----------------------------------------------------------------------------
  // Stage control
  //----------------------------------------------------------------------------

  assign stage_load = {stage_valid[STAGES-2:0], accept};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= stage_load;
    end
  end

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage_gate
    evb_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[stage]),
      .test_enable (scan_en),
      .clk_gated   (stage_clock[stage])
    );
  end

  //----------------------------------------------------------------------------
  // Window header
  //----------------------------------------------------------------------------

  // Pulse and both counts, in the order of event bits 63:48
  for (genvar stage = 0; stage < STAGES - 1; stage++) begin : g_header
    logic [15:0] header;

    if (stage == 0) begin : g_capture
      always_ff @(posedge stage_clock[stage]) begin
        header <= {window_pulse, window_wire_count, window_grid_count};
      end
    end else begin : g_shift
      always_ff @(posedge stage_clock[stage]) begin
        header <= g_header[stage-1].header;
      end
    end
  end

  assign tree_wire_count = g_header[LEVELS-1].header[7:4];
  assign tree_grid_count = g_header[LEVELS-1].header[3:0];
  assign class_header    = g_header[LEVELS].header;

  //----------------------------------------------------------------------------
  // Comparison trees
  //----------------------------------------------------------------------------

  // The first tree level compares the window inputs directly, ahead of the
  // first stage register. The engine must drive them from registers.
  always_comb begin
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      wire_entry[i*30 +: 30] = {window_wire_tof[i*23 +: 23], window_wire_channel[i*7 +: 7]};
    end
  end

  evb_compare_tree #(
    .DEPTH        (WINDOW_DEPTH),
    .WINNER_WIDTH (30),
    .RUNNER_WIDTH (7)
  ) u_wire_tree (
    .level_clock      (stage_clock[LEVELS-1:0]),
    .count            (window_wire_count),
    .entry_amplitude  (window_wire_amplitude),
    .entry_data       (wire_entry),
    .winner_amplitude (wire_winner_amplitude),
    .winner_data      (wire_winner_data),
    .runner_amplitude (wire_runner_amplitude),
    .runner_data      (wire_runner_channel)
  );

  evb_compare_tree #(
    .DEPTH        (WINDOW_DEPTH),
    .WINNER_WIDTH (7),
    .RUNNER_WIDTH (7)
  ) u_grid_tree (
    .level_clock      (stage_clock[LEVELS-1:0]),
    .count            (window_grid_count),
    .entry_amplitude  (window_grid_amplitude),
    .entry_data       (window_grid_channel),
    .winner_amplitude (grid_winner_amplitude),
    .winner_data      (grid_winner_channel),
    .runner_amplitude (grid_runner_amplitude),
    .runner_data      (grid_runner_channel)
  );

  //----------------------------------------------------------------------------
  // Classification and stamping
  //----------------------------------------------------------------------------

  evb_classifier u_wire_classifier (
    .stage_clock      (stage_clock[LEVELS]),
    .count            (tree_wire_count),
    .winner_amplitude (wire_winner_amplitude),
    .winner_channel   (wire_winner_data[6:0]),
    .runner_amplitude (wire_runner_amplitude),
    .runner_channel   (wire_runner_channel),
    .share_ratio      (cfg_share_ratio),
    .present          (wire_present),
    .shared           (wire_shared),
    .rejected         (wire_rejected)
  );

  evb_classifier u_grid_classifier (
    .stage_clock      (stage_clock[LEVELS]),
    .count            (tree_grid_count),
    .winner_amplitude (grid_winner_amplitude),
    .winner_channel   (grid_winner_channel),
    .runner_amplitude (grid_runner_amplitude),
    .runner_channel   (grid_runner_channel),
    .share_ratio      (cfg_share_ratio),
    .present          (grid_present),
    .shared           (grid_shared),
    .rejected         (grid_rejected)
  );

  evb_stamper u_stamper (
    .stage_clock  (stage_clock[LEVELS]),
    .wire_channel (wire_winner_data[6:0]),
    .wire_tof     (wire_winner_data[29:7]),
    .grid_channel (grid_winner_channel),
    .grid_count   (cfg_grid_count),
    .module_base  (cfg_module_base),
    .tof          (stamp_tof),
    .voxel        (stamp_voxel)
  );

  //----------------------------------------------------------------------------
  // Event register
  //----------------------------------------------------------------------------

  // A window without any hit is not expected. It retires without a count.
  assign event_found     = wire_present && grid_present && !wire_rejected && !grid_rejected;
  assign window_rejected = wire_rejected || grid_rejected;
  assign window_unpaired = (wire_present != grid_present) && !window_rejected;

  always_ff @(posedge stage_clock[STAGES-1]) begin
    event_header      <= class_header;
    event_wire_shared <= wire_shared;
    event_grid_shared <= grid_shared;
    event_tof         <= stamp_tof;
    event_voxel       <= stamp_voxel;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_push     <= 1'b0;
      count_rejected <= 1'b0;
      count_unpaired <= 1'b0;
    end else begin
      event_push     <= stage_valid[STAGES-2] && event_found;
      count_rejected <= stage_valid[STAGES-2] && window_rejected;
      count_unpaired <= stage_valid[STAGES-2] && window_unpaired;
    end
  end

  assign count_event = event_push;

  assign event_word = {event_header, event_wire_shared, event_grid_shared, MODULE, event_tof, event_voxel};

  //----------------------------------------------------------------------------
  // Event FIFO
  //----------------------------------------------------------------------------

  evb_event_fifo u_event_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (event_push),
    .push_data (event_word),
    .pop_valid (event_valid),
    .pop_ready (event_ready),
    .pop_data  (event_data)
  );

endmodule
