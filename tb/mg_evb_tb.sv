//------------------------------------------------------------------------------
// mg_evb_tb.sv : self-checking top-level testbench
//------------------------------------------------------------------------------

`timescale 1ns / 1ps

module mg_evb_tb;

  import mg_evb_model_pkg::*;
  import mg_evb_scoreboard_pkg::*;

  //----------------------------------------------------------------------------
  // Timing
  //----------------------------------------------------------------------------

  localparam realtime EVT_PERIOD     = 11.356;
  localparam realtime EVT_OFFSET     = 2.719;
  localparam realtime SHIFT_PERIOD   = 40.0;
  localparam realtime DRIVE_DELAY    = 1.0;
  localparam realtime HIT_SPACING    = 26.666;
  localparam realtime WATCHDOG_NS    = 2_000_000.0;
  localparam int      MOST_ERRORS    = 30;
  localparam int      SWEEP_STEPS    = 10;
  localparam int      QUIET_MARGIN   = 100;
  localparam int      SETTLE_LIMIT   = 100000;
  localparam int      WARM_CYCLES    = 300;
  localparam int      MEASURE_CYCLES = 2000;
  localparam int      FULL_WINDOWS   = 120;
  localparam int      FULL_WARM      = 20;
  localparam int      FULL_MEASURED  = 80;
  localparam int      FULL_CYCLES    = DEPTH_VALUE + 4;
  localparam int      RACE_HITS      = 400;
  localparam int      PACE_CYCLES    = 8;
  localparam int      FIFO_DEPTH     = 16;
  localparam int      LONGEST_WAIT   = 1023;
  localparam int      HEAD_CYCLES    = 40;
  localparam int      KEY_CYCLES     = 100;
  localparam int      CROSS_HITS     = 800;
  localparam int      HELD_CLUSTERS  = 40;
  localparam int      HELD_GRID_HITS = 600;
  localparam int      HELD_GRID_RUN  = 24;
  localparam int      STOP_EDGES     = 5000;
  localparam int      STALE_PULSES   = 129;
  localparam int      AGE_EMPTY_WAIT = 500;
  localparam int      KEY_ROUNDS [5][3] = '{'{0, 1, 3}, '{1, 2, 3}, '{2, 0, 3}, '{3, 1, 0}, '{2, 3, 0}};
  localparam int      PASSING_ROUNDS [6][6] = '{'{0, 1, 2, 0, 20, 1}, '{2, 3, 2, 1, 20, 1}, '{1, 0, 2, 0, 2, 0},
                                                 '{3, 2, 2, 1, 2, 18}, '{0, 3, 0, 1, 20, 1}, '{2, 1, 1, 0, 20, 1}};
  localparam int      WINDOW_LENGTHS [3] = '{16, 100, 4095};

  localparam string   STREAM_NAMES [2] = '{"wire", "grid"};
  localparam string   DOMAIN_NAMES [2] = '{"evt", "core"};
  localparam string   MEET_STYLES [5]  = '{"one pin change", "end first at one instant", "start first at one instant",
                                            "2 ps overlap", "2 ps gap"};
  localparam string   MEET_ANCHORS [3] = '{"at an evt edge", "at a core edge", "clear of edges"};
  localparam int      RACE_OFFSETS [5] = '{-2, -1, 0, 1, 2};
  localparam string   STREAM_PARTS [3] = '{"wire alone", "grid alone", "pair"};

  realtime core_period     = 13.333;
  bit      core_clock_held = 0;

  //----------------------------------------------------------------------------
  // Design under test
  //----------------------------------------------------------------------------

  logic        clk_core         = 1'b0;
  logic        clk_evt          = 1'b0;
  logic        clk_shift        = 1'b0;
  logic        rst_core_n;
  logic        rst_evt_n;
  logic        evt_wire_valid;
  logic [47:0] evt_wire_data;
  logic        evt_wire_ready;
  logic        evt_grid_valid;
  logic [47:0] evt_grid_data;
  logic        evt_grid_ready;
  logic        evt_t0_strobe    = 1'b0;
  logic [26:0] evt_pulse_time   = '0;
  logic        out_valid;
  logic [63:0] out_data;
  logic        out_ready        = 1'b0;
  logic        bm_in_valid      = 1'b0;
  logic [95:0] bm_in_data       = '0;
  logic        bm_out_valid;
  logic [95:0] bm_out_data;
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        test_mode        = 1'b0;
  logic        scan_en          = 1'b0;
  logic        test_capture_sel = 1'b0;
  logic [15:0] scan_in          = '0;
  logic [15:0] scan_out;

  mg_evb dut (
    .clk_evt          (clk_evt),
    .rst_evt_n        (rst_evt_n),
    .evt_wire_valid   (evt_wire_valid),
    .evt_wire_data    (evt_wire_data),
    .evt_wire_ready   (evt_wire_ready),
    .evt_grid_valid   (evt_grid_valid),
    .evt_grid_data    (evt_grid_data),
    .evt_grid_ready   (evt_grid_ready),
    .evt_t0_strobe    (evt_t0_strobe),
    .evt_pulse_time   (evt_pulse_time),
    .out_valid        (out_valid),
    .out_data         (out_data),
    .out_ready        (out_ready),
    .bm_in_valid      (bm_in_valid),
    .bm_in_data       (bm_in_data),
    .bm_out_valid     (bm_out_valid),
    .bm_out_data      (bm_out_data),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .clk_shift        (clk_shift),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .test_capture_sel (test_capture_sel),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  mg_evb_hit_driver #(.DRIVE_DELAY(DRIVE_DELAY)) u_wire_driver (
    .clk_evt (clk_evt),
    .ready   (evt_wire_ready),
    .valid   (evt_wire_valid),
    .data    (evt_wire_data)
  );

  mg_evb_hit_driver #(.DRIVE_DELAY(DRIVE_DELAY)) u_grid_driver (
    .clk_evt (clk_evt),
    .ready   (evt_grid_ready),
    .valid   (evt_grid_valid),
    .data    (evt_grid_data)
  );

  mg_evb_reg_host u_host (
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  //----------------------------------------------------------------------------
  // Clocks
  //----------------------------------------------------------------------------

  // Edges follow an absolute schedule, so the mean period is exact at 1 ps steps.
  // A held core clock stays low and resumes in phase.
  initial begin : core_clock
    longint half_cycles;

    half_cycles = 0;
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      half_cycles++;
      #(real'(half_cycles) * core_period / 2.0 - $realtime);
      if (!core_clock_held || clk_core) clk_core = ~clk_core;
    end
  end

  initial begin : evt_clock
    longint half_cycles;

    half_cycles = 0;
    forever begin
      half_cycles++;
      #(EVT_OFFSET + real'(half_cycles) * EVT_PERIOD / 2.0 - $realtime);
      clk_evt = ~clk_evt;
    end
  end

  function automatic bit clear_of_edges(realtime at);
    realtime core_phase;
    realtime evt_phase;

    core_phase = at - core_period / 2.0;
    core_phase = core_phase - core_period * $floor(core_phase / core_period);
    evt_phase  = at - EVT_OFFSET - EVT_PERIOD / 2.0;
    evt_phase  = evt_phase - EVT_PERIOD * $floor(evt_phase / EVT_PERIOD);
    return core_phase > 0.03 && core_phase < core_period - 0.03 && evt_phase > 0.03 && evt_phase < EVT_PERIOD - 0.03;
  endfunction

  // Asynchronous pin changes keep clear of both clocks' rising edges
  task automatic step_clear_of_edges();
    while (!clear_of_edges($realtime)) #0.05;
  endtask

  //----------------------------------------------------------------------------
  // Run state
  //----------------------------------------------------------------------------

  mg_evb_scoreboard scoreboard;

  string       test_name          = "";
  int          errors             = 0;
  bit          core_checks        = 0;
  bit          evt_checks         = 0;
  longint      core_cycle         = 0;
  longint      evt_cycle          = 0;
  realtime     evt_edge_times [4] = '{0.0, 0.0, 0.0, 0.0};
  longint      last_accept_cycle  = 0;
  longint      last_event_cycle   = 0;
  bit          stall_counting     = 0;
  longint      stall_cycles       = 0;
  longint      last_stall_cycle   = -1;
  int          out_ready_percent  = 100;
  bit          bm_random          = 1;
  bit          bm_counting        = 0;
  logic [31:0] bm_tag             = '0;
  int          core_resets        = 0;
  longint      core_reset_edge    = 0;
  realtime     core_fall_time     = 0;
  realtime     evt_fall_time      = 0;
  bit          core_ready_seen    = 0;
  bit          core_take_seen     = 0;
  longint      core_release_cycle = 0;
  longint      core_release_edge  = -1;
  longint      evt_release_edge   = -1;
  realtime     core_release_time  = 0;
  bit          exact_ready_rise   = 0;
  longint      strobe_edge        = -1;
  longint      wire_accept_edge   = -1;
  longint      grid_accept_edge   = -1;
  realtime     wire_accept_time   = 0;
  realtime     grid_accept_time   = 0;
  logic [26:0] pulse_time         = '0;
  int          order [4]          = '{0, 1, 2, 3};
  int          order_used         = 4;

  function automatic void error(string text);
    errors++;
    $display("ERROR %s (at %0.3f ns)", text, $realtime);
  endfunction

  task automatic finish_run();
    if (u_host.timeouts != 0) begin
      errors++;
      $display("ERROR register port gave no acknowledge %0d times", u_host.timeouts);
    end
    $display("%s: %0d events, %0d hits accepted, %0d errors", test_name, scoreboard.events_total,
             scoreboard.accepted_total, errors + scoreboard.errors);
    if (errors == 0 && scoreboard.errors == 0) $display("BENCH PASS");
    else                                       $display("BENCH FAIL");
    $finish;
  endtask

  initial begin : watchdog
    #(WATCHDOG_NS);
    $display("ERROR watchdog: the run did not finish in %0.0f ns", WATCHDOG_NS);
    $display("BENCH FAIL");
    $finish;
  end

  always @(posedge clk_core)
    if (scoreboard != null && errors + scoreboard.errors > MOST_ERRORS) finish_run();

  //----------------------------------------------------------------------------
  // Hit-side monitor
  //----------------------------------------------------------------------------

  // An edge at the very instant of a reset's start may still take a hit, whichever the bench sees
  // first. The evt reset may then lose it, and the core reset empties the FIFOs behind it.
  task automatic take_hit(int stream, logic [47:0] word);
    if ($realtime == evt_fall_time) begin
      scoreboard.add_hit(stream, word, $realtime, 1);
    end else if (!rst_evt_n) begin
      error($sformatf("stream %0d accepted a hit during the evt reset", stream));
    end else if (!rst_core_n || $realtime == core_fall_time) begin
      if ($realtime > core_fall_time && !core_take_seen) begin
        error($sformatf("stream %0d accepted a hit at evt edge %0d of the core reset", stream, evt_cycle - core_reset_edge));
        core_take_seen = 1;
      end
    end else begin
      scoreboard.add_hit(stream, word, $realtime);
      last_accept_cycle = core_cycle;
    end
  endtask

  always @(posedge clk_evt) begin
    bit wire_taken;
    bit grid_taken;
    bit refused;

    evt_cycle++;
    evt_edge_times[evt_cycle % 4] = $realtime;
    wire_taken = evt_wire_valid && evt_wire_ready;
    grid_taken = evt_grid_valid && evt_grid_ready;
    refused    = (evt_wire_valid && !evt_wire_ready) || (evt_grid_valid && !evt_grid_ready);

    if (evt_checks && !test_mode) begin
      // Pulse start ahead of the hits of this edge
      scoreboard.evt_edge(rst_evt_n, evt_t0_strobe, evt_pulse_time);
      if (evt_t0_strobe) strobe_edge = evt_cycle;

      if (wire_taken) begin
        take_hit(STREAM_WIRE, evt_wire_data);
        wire_accept_edge = evt_cycle;
        wire_accept_time = $realtime;
      end
      if (grid_taken) begin
        take_hit(STREAM_GRID, evt_grid_data);
        grid_accept_edge = evt_cycle;
        grid_accept_time = $realtime;
      end

      // Stalls in core cycles
      if (stall_counting && refused && core_cycle != last_stall_cycle) begin
        stall_cycles++;
        last_stall_cycle = core_cycle;
      end

      // Ready during and after resets
      if (!rst_evt_n && $realtime > evt_fall_time && (evt_wire_ready || evt_grid_ready))
        error("evt ready high during the evt reset");
      if (!rst_core_n && $realtime > core_fall_time && (evt_wire_ready || evt_grid_ready) && !core_ready_seen) begin
        error($sformatf("evt ready %0b/%0b at evt edge %0d of the core reset", evt_wire_ready, evt_grid_ready,
                        evt_cycle - core_reset_edge));
        core_ready_seen = 1;
      end
      if (evt_release_edge >= 0 && evt_cycle - evt_release_edge <= 5 && (evt_wire_ready || evt_grid_ready))
        error($sformatf("evt ready rose before the fifth edge after the evt reset (edge %0d)", evt_cycle - evt_release_edge - 1));
      if (evt_release_edge >= 0 && evt_cycle - evt_release_edge == 6) begin
        if (exact_ready_rise && !(evt_wire_ready && evt_grid_ready))
          error("evt ready did not rise on the fifth edge after the evt reset");
        evt_release_edge = -1;
      end
      if (core_release_edge >= 0 && evt_cycle - core_release_edge <= 3 && (evt_wire_ready || evt_grid_ready))
        error($sformatf("evt ready rose %0d evt cycles after the core reset", evt_cycle - core_release_edge - 1));
      if (core_release_edge >= 0 && evt_cycle - core_release_edge == 7) begin
        if (exact_ready_rise && !(evt_wire_ready && evt_grid_ready))
          error("evt ready did not rise within six evt cycles of the core reset");
        core_release_edge = -1;
      end
    end
  end

  //----------------------------------------------------------------------------
  // Core-side monitor
  //----------------------------------------------------------------------------

  bit          event_pending   = 0;
  logic [63:0] pending_word    = '0;
  logic [96:0] bm_history [2]  = '{'0, '0};
  bit          ack_sampled     = 0;
  longint      ack_rise_cycle  = 0;
  realtime     ack_rise_time   = 0;
  logic [31:0] rdata_sampled   = '0;
  bit          read_window     = 0;

  always @(posedge reg_ack) ack_rise_time = $realtime;

  always @(posedge clk_core) begin
    longint since_release;

    core_cycle++;
    since_release = core_cycle - core_release_cycle;

    if (core_checks && !test_mode) begin
      // Events and their handshake
      if (event_pending && rst_core_n && (!out_valid || out_data != pending_word))
        error("out_valid fell or out_data changed before the transfer");
      if (out_valid && out_ready && rst_core_n) begin
        scoreboard.add_event(out_data);
        last_event_cycle = core_cycle;
      end
      event_pending = out_valid && !out_ready && rst_core_n;
      pending_word  = out_data;

      // Outputs held low in reset
      if (!rst_core_n && (out_valid || bm_out_valid || reg_ack))
        error($sformatf("core reset: out_valid %0b bm_out_valid %0b reg_ack %0b", out_valid, bm_out_valid, reg_ack));

      // Pass-through, two cycles late
      if (rst_core_n && since_release >= 1 && since_release <= 2 && bm_out_valid)
        error("bm_out_valid rose within two cycles of the core reset");
      if (rst_core_n && since_release >= 3 && since_release <= 5 && bm_out_valid && {bm_out_valid, bm_out_data} != bm_history[1])
        error("pass-through word wrong after the core reset");
      if (rst_core_n && since_release >= 6 && {bm_out_valid, bm_out_data} != bm_history[1])
        error($sformatf("pass-through gave %0b/%h, expected %0b/%h", bm_out_valid, bm_out_data, bm_history[1][96], bm_history[1][95:0]));

      // Register port
      if (reg_ack && !ack_sampled) ack_rise_cycle = core_cycle;
      if (rst_core_n && since_release > 4 && reg_rdata != rdata_sampled
          && !(read_window || u_host.read_open || (reg_ack && !ack_sampled && u_host.last_read)))
        error("reg_rdata changed without a read");
    end

    bm_history[1] = bm_history[0];
    bm_history[0] = {bm_in_valid, bm_in_data};
    ack_sampled   = reg_ack;
    rdata_sampled = reg_rdata;
    read_window   = u_host.read_open;
  end

  //----------------------------------------------------------------------------
  // Core-side drivers
  //----------------------------------------------------------------------------

  always @(posedge clk_core) begin
    #(DRIVE_DELAY);
    out_ready = $urandom_range(99) < out_ready_percent;
    if (bm_counting) begin
      bm_in_valid = 1'b1;
      bm_in_data  = {bm_tag, 64'(core_cycle + 1)};
    end else if (bm_random) begin
      bm_in_valid = $urandom_range(1);
      bm_in_data  = {$urandom, $urandom, $urandom};
    end
  end

  //----------------------------------------------------------------------------
  // Register access
  //----------------------------------------------------------------------------

  logic [31:0] register_image [256];
  bit          config_in_flight = 0;

  function automatic void image_reset();
    foreach (register_image[address]) register_image[address] = reset_value(8'(address));
  endfunction

  //----------------------------------------------------------------------------
  // Pins and register requests from the runs
  //----------------------------------------------------------------------------

  // A write made in class code does not wake the design's logic in Verilator,
  // so the runs post pin values and requests here for module processes to apply
  typedef struct packed {
    logic        rst_core_n;
    logic        rst_evt_n;
    logic        evt_t0_strobe;
    logic [26:0] evt_pulse_time;
    logic        test_mode;
    logic        scan_en;
    logic        test_capture_sel;
    logic [15:0] scan_in;
    logic        clk_shift;

  } pins_t;

  pins_t       pins            = '{rst_core_n: 1'b1, rst_evt_n: 1'b1, default: '0};
  event        pins_posted;
  bit          request_write   = 0;
  logic [7:0]  request_address = '0;
  logic [31:0] request_data    = '0;
  logic [31:0] request_value   = '0;

  event        request_start;
  event        request_finish;

  // Resets that meet at one instant can change in two steps: each pin has a copy that follows
  // in the NBA region, and late rises take the AND of both copies, late falls the OR. One
  // variable with both kinds of assignment keeps a stale value in Verilator.
  int          late_reset_edge = 0;
  logic        rst_core_now_n  = 1'b1;
  logic        rst_core_lag_n  = 1'b1;
  logic        rst_evt_now_n   = 1'b1;
  logic        rst_evt_lag_n   = 1'b1;

  assign rst_core_n = late_reset_edge > 0 ? rst_core_now_n && rst_core_lag_n
                    : (late_reset_edge < 0 ? rst_core_now_n || rst_core_lag_n : rst_core_now_n);
  assign rst_evt_n  = late_reset_edge > 0 ? rst_evt_now_n && rst_evt_lag_n
                    : (late_reset_edge < 0 ? rst_evt_now_n || rst_evt_lag_n : rst_evt_now_n);

  always @(pins_posted) begin
    rst_core_now_n   = pins.rst_core_n;
    rst_core_lag_n  <= pins.rst_core_n;
    rst_evt_now_n    = pins.rst_evt_n;
    rst_evt_lag_n   <= pins.rst_evt_n;
    evt_t0_strobe    = pins.evt_t0_strobe;
    evt_pulse_time   = pins.evt_pulse_time;
    test_mode        = pins.test_mode;
    scan_en          = pins.scan_en;
    test_capture_sel = pins.test_capture_sel;
    scan_in          = pins.scan_in;
    clk_shift        = pins.clk_shift;
  end

  // The six-cycle limit counts from the request, or from the end of the reset synchronizer's release
  always @(request_start) begin
    int      resets_before;
    bit      done;
    realtime ready_time;

    resets_before = core_resets;
    u_host.access(request_write, request_address, request_data, request_value, done);
    ready_time = core_release_time + 3.0 * core_period;
    if (u_host.request_time > ready_time) ready_time = u_host.request_time;
    if (!done) begin
      error($sformatf("no acknowledge for %s of 0x%02h", request_write ? "write" : "read", request_address));
    end else if (core_resets == resets_before && ack_rise_time - ready_time > 6.0 * core_period + 0.001) begin
      error($sformatf("acknowledge %0.1f ns after the request", ack_rise_time - u_host.request_time));
    end
    ->request_finish;
  end

  //----------------------------------------------------------------------------
  // Runs
  //----------------------------------------------------------------------------

  // Procedural code lives in a class, so each task compiles as its own function
  class mg_evb_runs;

    task register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                         output logic [31:0] value);
      request_write   = write;
      request_address = address;
      request_data    = data;
      ->request_start;
      @(request_finish);
      value = request_value;

      if (write && write_mask(address) != 0) begin
        register_image[address] = data & write_mask(address);
        scoreboard.config_write(address, data, config_in_flight, $realtime + 200.0 * core_period);
      end
      if (write && is_counter(address)) scoreboard.set_counter(address - ADDR_COUNTER_FIRST, '0);
    endtask

    task register_read(input logic [7:0] address, output logic [31:0] value);
      register_access(1'b0, address, '0, value);
    endtask

    task register_write(input logic [7:0] address, input logic [31:0] data);
      logic [31:0] unused;

      register_access(1'b1, address, data, unused);
    endtask

    task register_check(input logic [7:0] address);
      logic [31:0] value;
      logic [31:0] expected;

      register_read(address, value);
      expected = is_counter(address) ? scoreboard.expected_counter(address - ADDR_COUNTER_FIRST)
                                     : register_image[address];
      if (value !== expected)
        error($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h", address, value, expected));
    endtask

    task read_counters(output counts_t counts);
      for (int index = 0; index < COUNTER_COUNT; index++)
        register_read(ADDR_COUNTER_FIRST + 8'(index), counts[index]);
    endtask

    // Windows that are only counted leave no event to wait for, so wait until the counters stop
    task settle_counters(string label);
      counts_t earlier;
      counts_t later;
      longint  start;

      start = core_cycle;
      read_counters(earlier);
      forever begin
        repeat (2 * int'(scoreboard.settings.empty_wait) + QUIET_MARGIN) @(posedge clk_core);
        read_counters(later);
        if (scoreboard.same_counts(earlier, later)) break;
        if (core_cycle - start >= SETTLE_LIMIT) begin
          error({label, ": counters kept moving"});
          break;
        end
        earlier = later;
      end
    endtask

    task check_counters(string label);
      counts_t counts;

      for (int index = 0; index < COUNTER_COUNT; index++)
        register_read(ADDR_COUNTER_FIRST + 8'(index), counts[index]);
      if (!scoreboard.counters_match(counts)) scoreboard.report_counters(label, counts);
    endtask

    //--------------------------------------------------------------------------
    // Resets
    //--------------------------------------------------------------------------

    // The last evt edge before now, or the one before it when an edge falls at this instant
    function realtime last_evt_edge();
      realtime latest;

      latest = evt_edge_times[evt_cycle % 4];
      return latest < $realtime ? latest : evt_edge_times[(evt_cycle + 3) % 4];
    endfunction

    task assert_resets(bit core, bit evt, string label);
      if (evt) begin
        scoreboard.evt_reset(last_evt_edge(), core);
        evt_fall_time  = $realtime;
        pins.rst_evt_n = 1'b0;
        ->pins_posted;
      end
      if (core) begin
        scoreboard.core_reset(label);
        image_reset();
        core_reset_edge = evt_cycle;
        core_fall_time  = $realtime;
        core_ready_seen = 0;
        core_take_seen  = 0;
        core_resets++;
        pins.rst_core_n = 1'b0;
        ->pins_posted;
        event_pending = 0;
      end
    endtask

    task release_resets(bit core, bit evt);
      if (core) begin
        pins.rst_core_n = 1'b1;
        ->pins_posted;
        core_release_cycle = core_cycle;
        core_release_edge  = evt_cycle;
        core_release_time  = $realtime;
      end
      if (evt) begin
        pins.rst_evt_n = 1'b1;
        ->pins_posted;
        evt_release_edge = evt_cycle;
      end
    endtask

    // Shortest legal reset from now, with queued words dropped
    task pulse_resets(bit core, bit evt, string label);
      assert_resets(core, evt, label);
      u_wire_driver.flush();
      u_grid_driver.flush();
      #(16.0 * core_period + 0.05);
      step_clear_of_edges();
      release_resets(core, evt);
    endtask

    task wait_ready(int most_edges);
      int edges;

      edges = 0;
      while (!(evt_wire_ready && evt_grid_ready) && edges < most_edges) begin
        @(posedge clk_evt);
        edges++;
      end
      if (!(evt_wire_ready && evt_grid_ready)) error($sformatf("evt ready low %0d evt cycles after the reset", most_edges));
      @(posedge clk_evt);
    endtask

    // The pins stay high until the reset synchronizers have filled, so that the assertion
    // is an edge for every asynchronous clear, gated registers included
    task power_up();
      repeat (4) @(posedge clk_core);
      #(2.0);
      pins.rst_core_n = 1'b0;
      pins.rst_evt_n  = 1'b0;
      ->pins_posted;
      repeat (4) @(posedge clk_core);
      core_checks = 1;
      evt_checks  = 1;
      scoreboard.evt_reset($realtime, 1);
      scoreboard.candidates.delete();
      scoreboard.candidates.push_back(scoreboard.zero_counts());
      scoreboard.settings = default_config();
      image_reset();
      repeat (16) @(posedge clk_core);
      #(3.3);
      step_clear_of_edges();
      release_resets(1, 1);
      wait_ready(40);
    endtask

    //--------------------------------------------------------------------------
    // Stimulus
    //--------------------------------------------------------------------------

    task strobe(input logic [26:0] start);
      @(posedge clk_evt);
      #(DRIVE_DELAY);
      pins.evt_t0_strobe  = 1'b1;
      pins.evt_pulse_time = start;
      ->pins_posted;
      pulse_time          = start;
      @(posedge clk_evt);
      #(DRIVE_DELAY);
      pins.evt_t0_strobe  = 1'b0;
      pins.evt_pulse_time = $urandom;
      ->pins_posted;
    endtask

    function logic [47:0] hit(int module_index, int channel, int amplitude, int tof);
      return hit_word(module_index, channel, amplitude, pulse_time + 27'(tof));
    endfunction

    task offer(int stream, logic [47:0] word, realtime due = 0.0);
      if (stream == STREAM_WIRE) u_wire_driver.push(word, due);
      else                       u_grid_driver.push(word, due);
    endtask

    task offer_hit(int stream, int module_index, int channel, int amplitude, int tof, realtime due = 0.0);
      offer(stream, hit(module_index, channel, amplitude, tof), due);
    endtask

    task wait_offered(int most_cycles = 20000);
      int cycles;

      cycles = 0;
      while (!(u_wire_driver.idle() && u_grid_driver.idle()) && cycles < most_cycles) begin
        @(posedge clk_core);
        cycles++;
      end
      if (cycles >= most_cycles) error("offered hits were not taken");
    endtask

    function int next_module();
      if (order_used == 4) begin
        for (int index = 3; index > 0; index--) begin
          int other;
          int kept;

          other        = $urandom_range(index);
          kept         = order[index];
          order[index] = order[other];
          order[other] = kept;
        end
        order_used = 0;
      end
      return order[order_used++];
    endfunction

    // Winner and runner-up that pass the default share test, in random order
    function void pair_amplitudes(output int first, output int second);
      int winner;
      int runner;

      winner = 100 + $urandom_range(3995);
      runner = (winner + 1) / 2 + $urandom_range(winner / 2);
      if ($urandom_range(1)) begin
        first  = winner;
        second = runner;
      end else begin
        first  = runner;
        second = winner;
      end
    endfunction

    // Two wires and two grids on neighbouring channels
    task offer_cluster(int module_index, int tof, realtime due, realtime spacing);
      int wire_channel;
      int grid_channel;
      int wire_step;
      int grid_step;
      int wire_amplitude [2];
      int grid_amplitude [2];
      int wire_tof;
      int grid_tof;

      wire_channel = 1 + $urandom_range(125);
      grid_channel = 1 + $urandom_range(125);
      wire_step    = $urandom_range(1) ? 1 : -1;
      grid_step    = $urandom_range(1) ? 1 : -1;
      pair_amplitudes(wire_amplitude[0], wire_amplitude[1]);
      pair_amplitudes(grid_amplitude[0], grid_amplitude[1]);
      wire_tof = tof + $urandom_range(2);
      grid_tof = tof + $urandom_range(2);

      offer_hit(STREAM_WIRE, module_index, wire_channel, wire_amplitude[0], wire_tof, due);
      offer_hit(STREAM_GRID, module_index, grid_channel, grid_amplitude[0], grid_tof, due);
      offer_hit(STREAM_WIRE, module_index, wire_channel + wire_step, wire_amplitude[1], wire_tof + $urandom_range(3), due + spacing);
      offer_hit(STREAM_GRID, module_index, grid_channel + grid_step, grid_amplitude[1], grid_tof + $urandom_range(3), due + spacing);
    endtask

    task offer_clusters(int count, inout int tof, input realtime start, input realtime spacing, input int step = 20);
      for (int index = 0; index < count; index++) begin
        offer_cluster(next_module(), tof, start + 2.0 * real'(index) * spacing, spacing);
        tof += step;
      end
    endtask

    // Up to three hits a stream, channels near each other, any amplitudes
    task offer_random_cluster(int module_index, int tof, realtime due, realtime spacing);
      int counts [2];

      counts[STREAM_WIRE] = $urandom_range(3);
      counts[STREAM_GRID] = $urandom_range(3);
      if (counts[STREAM_WIRE] + counts[STREAM_GRID] == 0) counts[$urandom_range(1)] = 1;
      for (int stream = 0; stream < 2; stream++) begin
        int channel;
        int stamp;

        channel = $urandom_range(127);
        stamp   = tof;
        for (int index = 0; index < counts[stream]; index++) begin
          offer_hit(stream, module_index, channel, $urandom_range(4095), stamp, due + real'(index) * spacing);
          channel = (channel + ($urandom_range(3) == 0 ? 2 : 1)) % 128;
          stamp  += $urandom_range(2);
        end
      end
    endtask

    // Windows with one stream close only after the wait, so the model says how long to allow
    task settle(string label);
      longint start;
      longint quiet;
      longint seen;
      int     pending;

      out_ready_percent = 100;
      wait_offered();
      quiet = longint'(scoreboard.settings.empty_wait) + QUIET_MARGIN;
      if (scoreboard.settings_pending && scoreboard.settings_next.empty_wait > scoreboard.settings.empty_wait)
        quiet = longint'(scoreboard.settings_next.empty_wait) + QUIET_MARGIN;
      start = core_cycle;
      forever begin
        while (core_cycle - (last_accept_cycle > last_event_cycle ? last_accept_cycle : last_event_cycle) < quiet
               && core_cycle - start < SETTLE_LIMIT)
          @(posedge clk_core);
        pending = scoreboard.pending_windows();
        if (pending == 0 || core_cycle - start >= SETTLE_LIMIT) break;
        seen = scoreboard.events_total;
        repeat (longint'(pending) * quiet) @(posedge clk_core);
        if (scoreboard.events_total == seen) break;
      end
      if (core_cycle - start >= SETTLE_LIMIT) error({label, ": events kept coming"});
    endtask

    task check(string label);
      settle(label);
      scoreboard.check_segment(label);
    endtask

    //--------------------------------------------------------------------------
    // Run: workload
    //--------------------------------------------------------------------------

    task run_workload();
      int      tof;
      realtime start;
      longint  dropped;

      power_up();
      strobe(27'($urandom));

      // Clusters at the sustained rate
      tof            = 1000;
      start          = $realtime + 50.0;
      stall_counting = 1;
      offer_clusters(300, tof, start, HIT_SPACING);
      wait_offered();
      stall_counting = 0;

      check("workload");
      check_counters("workload");

      dropped = scoreboard.accepted_total - scoreboard.matched_hits;
      $display("FIGURE stall_cycles %0d", stall_cycles);
      $display("FIGURE dropped_hits %0d", dropped);
      if (stall_cycles != 0) error($sformatf("%0d core cycles with a hit waiting for ready", stall_cycles));
      if (dropped != 0)      error($sformatf("%0d accepted hits did not reach their event", dropped));
    endtask

    //--------------------------------------------------------------------------
    // Run: capacity
    //--------------------------------------------------------------------------

    task run_capacity();
      int     tof;
      longint taken_first;
      longint taken_last;
      longint rate;

      power_up();
      strobe(27'($urandom));

      // Hits taken over a stretch after the warm-up
      tof = 1000;
      offer_clusters(1400, tof, 0.0, 0.0);
      repeat (WARM_CYCLES) @(posedge clk_core);
      taken_first = u_wire_driver.accepted + u_grid_driver.accepted;
      repeat (MEASURE_CYCLES) @(posedge clk_core);
      taken_last = u_wire_driver.accepted + u_grid_driver.accepted;
      if (u_wire_driver.queued() == 0 || u_grid_driver.queued() == 0) error("capacity traffic ran out before the measurement ended");
      rate = (taken_last - taken_first) * 1000 / MEASURE_CYCLES;

      check("capacity");
      check_counters("capacity");

      $display("FIGURE hits_per_kcycle %0d", rate);
      if (rate < 1000) error($sformatf("%0d hits per 1,000 core cycles", rate));

      full_grid_windows(1, tof);
      check("full grid windows");
      check_counters("full grid windows");
    endtask

    // A full window may take one cycle to open, one a load of the six grid hits, one for a
    // marker, one to close and one to bring up the next head. Only the grid stream carries
    // six hits, so its read side must keep up with one hit a cycle.
    task full_grid_windows(int module_index, int tof);
      longint seen;
      longint limit;
      longint first_cycle;
      longint cycles;

      for (int index = 0; index < FULL_WINDOWS; index++) begin
        offer_counted_window(module_index, STREAM_WIRE, 2, tof, index % 2);
        offer_counted_window(module_index, STREAM_GRID, DEPTH_VALUE, tof, index % DEPTH_VALUE);
        tof += 40;
      end

      // Windows counted once the buffers have filled
      seen  = scoreboard.events_total;
      limit = core_cycle + 2 * FULL_WINDOWS * FULL_CYCLES;
      while (scoreboard.events_total < seen + FULL_WARM && core_cycle < limit) @(posedge clk_core);
      first_cycle = core_cycle;
      while (scoreboard.events_total < seen + FULL_WARM + FULL_MEASURED && core_cycle < limit) @(posedge clk_core);
      if (core_cycle >= limit) begin
        error($sformatf("module %0d gave %0d full grid windows in %0d core cycles", module_index,
                        scoreboard.events_total - seen, 2 * FULL_WINDOWS * FULL_CYCLES));
        return;
      end

      cycles = core_cycle - first_cycle;
      if (cycles > FULL_MEASURED * FULL_CYCLES)
        error($sformatf("module %0d took %0d core cycles for %0d full grid windows, at most %0d allowed", module_index,
                        cycles, FULL_MEASURED, FULL_MEASURED * FULL_CYCLES));
    endtask

    //--------------------------------------------------------------------------
    // Run: registers
    //--------------------------------------------------------------------------

    // Steady discards count once a cycle, so the expected values follow from the acknowledge cycles
    task counter_race();
      logic [31:0] first;
      logic [31:0] second;
      logic [31:0] cleared;
      logic [31:0] grid_first;
      logic [31:0] grid_second;
      logic [31:0] remaining;
      longint      first_ack;
      longint      second_ack;
      longint      clear_ack;
      longint      cleared_ack;
      longint      grid_first_ack;
      longint      grid_second_ack;
      logic [31:0] expected;

      for (int index = 0; index < RACE_HITS; index++) begin
        offer(STREAM_WIRE, {$urandom, $urandom});
        offer(STREAM_GRID, {$urandom, $urandom});
      end
      repeat (60) @(posedge clk_core);

      register_read(ADDR_COUNTER_FIRST + COUNT_NO_PULSE_WIRE, first);
      first_ack = ack_rise_cycle;
      register_read(ADDR_COUNTER_FIRST + COUNT_NO_PULSE_WIRE, second);
      second_ack = ack_rise_cycle;
      register_write(ADDR_COUNTER_FIRST + COUNT_NO_PULSE_WIRE, $urandom);
      clear_ack = ack_rise_cycle;
      register_read(ADDR_COUNTER_FIRST + COUNT_NO_PULSE_WIRE, cleared);
      cleared_ack = ack_rise_cycle;
      register_read(ADDR_COUNTER_FIRST + COUNT_NO_PULSE_GRID, grid_first);
      grid_first_ack = ack_rise_cycle;
      register_read(ADDR_COUNTER_FIRST + COUNT_NO_PULSE_GRID, grid_second);
      grid_second_ack = ack_rise_cycle;
      if (u_wire_driver.queued() == 0 || u_grid_driver.queued() == 0) error("steady discards ended before the counter reads");

      if (second - first != 32'(second_ack - first_ack))
        error($sformatf("NO_PULSE_WIRE read %0d then %0d, %0d cycles apart", first, second, second_ack - first_ack));
      if (grid_second - grid_first != 32'(grid_second_ack - grid_first_ack))
        error($sformatf("NO_PULSE_GRID read %0d then %0d, %0d cycles apart", grid_first, grid_second, grid_second_ack - grid_first_ack));
      if (cleared != 32'(cleared_ack - clear_ack - 1))
        error($sformatf("NO_PULSE_WIRE read %0d, %0d cycles after its clear", cleared, cleared_ack - clear_ack));

      check("counter race");
      expected = 32'(RACE_HITS) - second - 32'(clear_ack - second_ack) - 1;
      register_read(ADDR_COUNTER_FIRST + COUNT_NO_PULSE_WIRE, remaining);
      if (remaining != expected)
        error($sformatf("NO_PULSE_WIRE ends at %0d, expected %0d with the clear winning", remaining, expected));
      scoreboard.set_counter(COUNT_NO_PULSE_WIRE, expected);
      check_counters("counter race");
    endtask

    task run_registers();
      logic [7:0]  unmapped [$];
      logic [7:0]  writable [$];
      logic [31:0] value;
      int          tof;

      power_up();

      // Reset values everywhere
      for (int address = 0; address < 256; address++) register_check(8'(address));
      register_read(ADDR_DEPTH, value);
      scoreboard.depth = value;

      // Writes and read-back
      for (int address = 0; address < 256; address++) begin
        if (write_mask(8'(address)) != 0) writable.push_back(8'(address));
        else if (!is_mapped(8'(address))) unmapped.push_back(8'(address));
      end
      foreach (writable[index]) begin
        register_write(writable[index], 32'hffff_ffff);
        register_check(writable[index]);
        register_write(writable[index], 32'h0000_0000);
        register_check(writable[index]);
        register_write(writable[index], $urandom);
        register_check(writable[index]);
      end

      // Read-only and unlisted addresses ignore writes
      register_write(ADDR_ID, $urandom);
      register_write(ADDR_DEPTH, $urandom);
      foreach (unmapped[index]) register_write(unmapped[index], $urandom | 32'h0000_0001);
      for (int address = 0; address < 256; address++)
        if (!is_counter(8'(address))) register_check(8'(address));

      // Requests that meet on one address, back to back
      register_write(ADDR_WINDOW_LENGTH, 32'h0000_0123);
      register_write(ADDR_WINDOW_LENGTH, 32'h0000_0456);
      register_check(ADDR_WINDOW_LENGTH);
      register_check(ADDR_WINDOW_LENGTH);
      register_write(ADDR_GRID_COUNT, 32'h0000_00a5);
      register_check(ADDR_GRID_COUNT);
      register_write(ADDR_MODULE_BASE0 + 3, 32'h0012_3456);
      register_write(ADDR_MODULE_BASE0 + 2, 32'h0001_0000);
      register_check(ADDR_MODULE_BASE0 + 3);
      register_check(ADDR_MODULE_BASE0 + 2);

      // Defaults back for the traffic
      foreach (writable[index]) register_write(writable[index], reset_value(writable[index]));

      // Clear and read against increments
      counter_race();

      // Every counter from traffic, then cleared by writes
      strobe(27'h000_1000);
      tof = 2000;
      offer_clusters(12, tof, 0.0, 0.0);
      offer_hit(STREAM_WIRE, 1, 10, 500, 3000);
      offer_hit(STREAM_WIRE, 1, 30, 400, 3001);
      offer_hit(STREAM_GRID, 1, 20, 500, 3000);
      offer_hit(STREAM_WIRE, 2, 10, 500, 3100);
      offer_hit(STREAM_WIRE, 2, 11, 400, 3101);
      offer_hit(STREAM_WIRE, 2, 12, 300, 3090);
      for (int index = 0; index < 10; index++) offer_hit(STREAM_GRID, 3, 40 + index, 100 + index, 3200 + index);
      offer_hit(STREAM_WIRE, 0, 5, 50, (1 << 23) + 10);
      offer_hit(STREAM_GRID, 0, 6, 60, (1 << 23) + 20);
      check("counters from traffic");
      check_counters("counters from traffic");
      for (int index = 0; index < COUNTER_COUNT; index++) begin
        register_write(ADDR_COUNTER_FIRST + 8'(index), $urandom);
        register_check(ADDR_COUNTER_FIRST + 8'(index));
      end
    endtask

    //--------------------------------------------------------------------------
    // Run: windows
    //--------------------------------------------------------------------------

    task run_windows();
      int      tof;
      realtime start;
      realtime skew;
      int      coarse;

      power_up();
      strobe(27'h123_4567);

      // One pair cluster per module
      tof = 1000;
      for (int module_index = 0; module_index < 4; module_index++) begin
        offer_cluster(module_index, tof, 0.0, 0.0);
        tof += 40;
      end
      check("pair clusters");

      // Overflow in every engine at once, with the largest amplitudes on the dropped hits
      tof = 2000;
      for (int index = 0; index < 11; index++)
        for (int module_index = 0; module_index < 4; module_index++) begin
          offer_hit(STREAM_WIRE, module_index, index < 2 ? 20 + index : 60 + 2 * index,
                    index == 0 ? 1000 : (index == 1 ? 800 : (index < 8 ? 10 : 4000)), tof + index);
          if (index < 10 - module_index)
            offer_hit(STREAM_GRID, module_index, index < 2 ? 70 - index : 10 + 2 * index,
                      index == 0 ? 900 : (index == 1 ? 600 : (index < 8 ? 20 : 4090)), tof + index);
        end
      check("overflow");

      // Share test at the default ratio
      tof = 4000;
      offer_hit(STREAM_WIRE, 0, 40, 1000, tof);      offer_hit(STREAM_WIRE, 0, 41, 500, tof + 1);
      offer_hit(STREAM_GRID, 0, 10, 800, tof);       offer_hit(STREAM_GRID, 0, 9, 400, tof + 2);
      offer_hit(STREAM_WIRE, 1, 40, 1000, tof + 30); offer_hit(STREAM_WIRE, 1, 41, 499, tof + 31);
      offer_hit(STREAM_GRID, 1, 50, 700, tof + 30);
      offer_hit(STREAM_WIRE, 2, 40, 300, tof + 60);  offer_hit(STREAM_WIRE, 2, 42, 290, tof + 61);
      offer_hit(STREAM_GRID, 2, 7, 100, tof + 60);   offer_hit(STREAM_GRID, 2, 7, 100, tof + 62);
      offer_hit(STREAM_WIRE, 3, 0, 900, tof + 90);   offer_hit(STREAM_WIRE, 3, 127, 800, tof + 91);
      offer_hit(STREAM_GRID, 3, 127, 900, tof + 90); offer_hit(STREAM_GRID, 3, 126, 800, tof + 93);
      check("share test");

      tof = 4500;
      offer_hit(STREAM_WIRE, 0, 20, 700, tof);       offer_hit(STREAM_WIRE, 0, 21, 700, tof + 1);
      offer_hit(STREAM_GRID, 0, 50, 600, tof);       offer_hit(STREAM_GRID, 0, 49, 600, tof + 1);
      offer_hit(STREAM_GRID, 0, 60, 100, tof + 2);
      offer_hit(STREAM_WIRE, 1, 30, 200, tof + 30);  offer_hit(STREAM_WIRE, 1, 31, 390, tof + 33);
      offer_hit(STREAM_GRID, 1, 99, 10, tof + 35);
      offer_hit(STREAM_WIRE, 2, 60, 1000, tof + 60); offer_hit(STREAM_WIRE, 2, 62, 600, tof + 61);
      offer_hit(STREAM_WIRE, 2, 61, 600, tof + 62);
      offer_hit(STREAM_GRID, 2, 61, 1000, tof + 60);
      offer_hit(STREAM_WIRE, 3, 5, 4095, tof + 90);
      offer_hit(STREAM_GRID, 3, 6, 4095, tof + 106); offer_hit(STREAM_GRID, 3, 5, 0, tof + 107);
      check("ties and ranks");

      // Share ratio limits
      register_write(ADDR_SHARE_RATIO, 16);
      tof = 5000;
      offer_hit(STREAM_WIRE, 0, 40, 500, tof);       offer_hit(STREAM_WIRE, 0, 41, 500, tof + 1);
      offer_hit(STREAM_GRID, 0, 40, 500, tof);       offer_hit(STREAM_GRID, 0, 39, 499, tof + 1);
      check("ratio 16");
      register_write(ADDR_SHARE_RATIO, 0);
      tof = 5100;
      offer_hit(STREAM_WIRE, 1, 40, 500, tof);       offer_hit(STREAM_WIRE, 1, 41, 0, tof + 1);
      offer_hit(STREAM_GRID, 1, 40, 500, tof);       offer_hit(STREAM_GRID, 1, 42, 0, tof + 1);
      check("ratio 0");
      register_write(ADDR_SHARE_RATIO, 31);
      tof = 5200;
      offer_hit(STREAM_WIRE, 2, 40, 100, tof);       offer_hit(STREAM_WIRE, 2, 41, 100, tof + 1);
      offer_hit(STREAM_GRID, 2, 40, 0, tof);         offer_hit(STREAM_GRID, 2, 41, 0, tof + 1);
      check("ratio 31");
      register_write(ADDR_SHARE_RATIO, 5);
      tof = 5300;
      offer_hit(STREAM_WIRE, 3, 40, 160, tof);       offer_hit(STREAM_WIRE, 3, 41, 50, tof + 1);
      offer_hit(STREAM_GRID, 3, 40, 160, tof);       offer_hit(STREAM_GRID, 3, 39, 49, tof + 1);
      check("ratio 5");
      register_write(ADDR_SHARE_RATIO, 8);

      // Windows with one stream
      tof = 6000;
      offer_hit(STREAM_WIRE, 1, 70, 900, tof);       offer_hit(STREAM_WIRE, 1, 71, 800, tof + 2);
      offer_hit(STREAM_GRID, 2, 30, 300, tof + 100);
      offer_hit(STREAM_WIRE, 3, 10, 300, tof + 200); offer_hit(STREAM_WIRE, 3, 20, 300, tof + 201);
      check("one stream");

      // Grid trails wire by almost the allowed skew and carries the earlier time
      tof   = 7000;
      start = $realtime + 20.0;
      skew  = 45.5 * EVT_PERIOD;
      offer_hit(STREAM_WIRE, 3, 70, 900, tof + 5, start); offer_hit(STREAM_WIRE, 3, 71, 800, tof + 6, start);
      offer_hit(STREAM_GRID, 3, 30, 700, tof, start + skew); offer_hit(STREAM_GRID, 3, 31, 650, tof + 1, start + skew);
      wait_offered();
      check_skew(37.0, 40.0);
      check("grid trails wire");

      tof   = 7100;
      start = $realtime + 20.0;
      offer_hit(STREAM_GRID, 1, 70, 900, tof + 3, start); offer_hit(STREAM_GRID, 1, 69, 800, tof + 4, start);
      offer_hit(STREAM_WIRE, 1, 30, 700, tof, start + skew);
      wait_offered();
      check_skew(-40.0, -37.0);
      check("wire trails grid");

      register_write(ADDR_EMPTY_WAIT, 200);
      tof   = 7200;
      start = $realtime + 20.0;
      offer_hit(STREAM_WIRE, 0, 12, 900, tof + 2, start); offer_hit(STREAM_WIRE, 0, 13, 800, tof + 3, start);
      offer_hit(STREAM_GRID, 0, 90, 700, tof, start + 170.0 * core_period);
      wait_offered();
      check_skew(168.0, 172.0);
      check("long wait");
      register_write(ADDR_EMPTY_WAIT, 34);
      tof   = 7300;
      start = $realtime + 20.0;
      offer_hit(STREAM_WIRE, 2, 12, 900, tof + 2, start);
      offer_hit(STREAM_GRID, 2, 90, 700, tof, start + 8.0 * core_period);
      wait_offered();
      check_skew(7.0, 10.0);
      check("short wait");
      register_write(ADDR_EMPTY_WAIT, 64);

      // Heads older than the open window, in two engines and both streams
      tof = 8000;
      offer_hit(STREAM_WIRE, 0, 10, 500, tof);       offer_hit(STREAM_GRID, 0, 20, 500, tof + 1);
      offer_hit(STREAM_WIRE, 1, 10, 500, tof + 2);   offer_hit(STREAM_GRID, 1, 20, 500, tof + 3);
      offer_hit(STREAM_WIRE, 0, 11, 400, tof + 4);   offer_hit(STREAM_GRID, 0, 21, 300, tof + 5);
      offer_hit(STREAM_WIRE, 1, 11, 400, tof + 6);   offer_hit(STREAM_GRID, 1, 21, 300, tof + 7);
      offer_hit(STREAM_WIRE, 0, 12, 900, tof - 5);   offer_hit(STREAM_GRID, 1, 22, 900, tof - 3);
      offer_hit(STREAM_WIRE, 1, 13, 900, tof - 4);   offer_hit(STREAM_GRID, 0, 22, 900, tof - 2);
      check("late heads");

      // Window length: zero, one, the inclusive end, the largest
      register_write(ADDR_WINDOW_LENGTH, 0);
      tof = 9000;
      offer_hit(STREAM_WIRE, 0, 5, 500, tof);        offer_hit(STREAM_WIRE, 0, 6, 400, tof + 1);
      offer_hit(STREAM_GRID, 0, 9, 500, tof);
      check("length 0");
      register_write(ADDR_WINDOW_LENGTH, 1);
      tof = 9100;
      offer_hit(STREAM_WIRE, 0, 5, 500, tof);        offer_hit(STREAM_WIRE, 0, 6, 400, tof + 1);
      offer_hit(STREAM_GRID, 0, 9, 500, tof + 1);    offer_hit(STREAM_GRID, 0, 8, 300, tof + 2);
      check("length 1");
      register_write(ADDR_WINDOW_LENGTH, 16);
      tof = 9200;
      offer_hit(STREAM_WIRE, 2, 5, 500, tof);        offer_hit(STREAM_WIRE, 2, 6, 400, tof + 16);
      offer_hit(STREAM_GRID, 2, 9, 500, tof + 3);    offer_hit(STREAM_GRID, 2, 8, 300, tof + 17);
      check("length 16");
      register_write(ADDR_WINDOW_LENGTH, 4095);
      tof = 10000;
      offer_hit(STREAM_WIRE, 3, 5, 500, tof);        offer_hit(STREAM_WIRE, 3, 6, 400, tof + 4095);
      offer_hit(STREAM_WIRE, 3, 7, 300, tof + 4096);
      offer_hit(STREAM_GRID, 3, 9, 500, tof + 2000); offer_hit(STREAM_GRID, 3, 8, 300, tof + 4097);
      check("length 4095");
      register_write(ADDR_WINDOW_LENGTH, 16);

      // Voxel numbers that wrap
      register_write(ADDR_GRID_COUNT, 255);
      register_write(ADDR_MODULE_BASE0 + 0, 21'h00_0000);
      register_write(ADDR_MODULE_BASE0 + 1, 21'h05_5555);
      register_write(ADDR_MODULE_BASE0 + 2, 21'h0a_aaaa);
      register_write(ADDR_MODULE_BASE0 + 3, 21'h1f_ff00);
      tof = 20000;
      for (int module_index = 0; module_index < 4; module_index++) begin
        offer_hit(STREAM_WIRE, module_index, 127, 900, tof);      offer_hit(STREAM_WIRE, module_index, 126, 800, tof + 1);
        offer_hit(STREAM_GRID, module_index, 126, 900, tof);      offer_hit(STREAM_GRID, module_index, 127, 800, tof + 1);
        tof += 30;
      end
      offer_clusters(8, tof, 0.0, 0.0);
      check("voxel");

      // Clusters of different modules overlapping in time
      tof = 30000;
      offer_hit(STREAM_WIRE, 0, 40, 600, tof);       offer_hit(STREAM_GRID, 0, 60, 600, tof + 1);
      offer_hit(STREAM_GRID, 1, 80, 600, tof + 2);   offer_hit(STREAM_WIRE, 1, 20, 600, tof + 3);
      offer_hit(STREAM_GRID, 1, 81, 500, tof + 4);   offer_hit(STREAM_WIRE, 1, 21, 500, tof + 5);
      offer_hit(STREAM_GRID, 2, 10, 600, tof + 6);   offer_hit(STREAM_GRID, 0, 61, 500, tof + 7);
      offer_hit(STREAM_WIRE, 0, 41, 500, tof + 8);   offer_hit(STREAM_WIRE, 2, 11, 700, tof + 9);
      for (int index = 0; index < 40; index++) begin
        offer_cluster(index % 4, tof + 40 + 6 * index, $realtime + 2.0 * real'(index) * HIT_SPACING, HIT_SPACING);
      end
      check("overlapping clusters");

      // Window ends on every engine, opened from either stream, across coarse boundaries
      coarse = 12;
      foreach (WINDOW_LENGTHS[slot]) begin
        register_write(ADDR_WINDOW_LENGTH, WINDOW_LENGTHS[slot]);
        for (int opener = 0; opener < 2; opener++) begin
          for (int module_index = 0; module_index < 4; module_index++) begin
            offer_window_ends(module_index, opener, 4096 * coarse - WINDOW_LENGTHS[slot] / 2, WINDOW_LENGTHS[slot]);
            coarse += 2;
          end
          check($sformatf("length %0d, opened by stream %0d", WINDOW_LENGTHS[slot], opener));
        end
      end
      register_write(ADDR_WINDOW_LENGTH, DEFAULT_LENGTH);

      // Small windows after full ones, so that stale loads would show
      tof = 4096 * coarse;
      coarse += 8;
      for (int module_index = 0; module_index < 4; module_index++) begin
        for (int index = 0; index < 8; index++) begin
          offer_hit(STREAM_WIRE, module_index, 20 + 3 * index, index < 2 ? 100 : 3000 + index, tof + index);
          offer_hit(STREAM_GRID, module_index, 90 - 3 * index, index < 2 ? 100 : 3000 + index, tof + index);
        end
        offer_hit(STREAM_WIRE, module_index, 50, 60, tof + 40);
        offer_hit(STREAM_GRID, module_index, 60, 70, tof + 40);
        offer_hit(STREAM_WIRE, module_index, 51, 60, tof + 80);   offer_hit(STREAM_WIRE, module_index, 52, 55, tof + 81);
        offer_hit(STREAM_GRID, module_index, 61, 70, tof + 80);   offer_hit(STREAM_GRID, module_index, 62, 40, tof + 81);
        tof += 200;
      end
      check("small after full");

      // Every count of loads in both streams, each window in a new coarse time
      for (int count = 1; count <= 8; count++)
        for (int module_index = 0; module_index < 4; module_index++) begin
          offer_counted_window(module_index, STREAM_WIRE, count, 4096 * coarse + 5, (count + module_index) % count);
          offer_counted_window(module_index, STREAM_GRID, 9 - count, 4096 * coarse + 6, module_index % (9 - count));
          coarse++;
        end
      check("every count of loads");

      // Two modules' clusters interleaved in time and arriving slowly, so engines judge the router's next key
      start = $realtime + 20.0;
      for (int pair = 0; pair < 4; pair++) begin
        offer_paced_pair(pair, (pair + 1) % 4, 4096 * coarse + 56, start);
        start += 4.0 * PACE_CYCLES * core_period;
        coarse++;
      end
      check("paced overlap");

      // Lone heads ended only by a third engine's hits at the router, with the longest wait. The third
      // engine's window stays open until the next round's hits end it, so only a change of engine waits.
      register_write(ADDR_EMPTY_WAIT, LONGEST_WAIT);
      foreach (KEY_ROUNDS[round]) begin
        for (int key_bit = 0; key_bit < 2; key_bit++) begin
          check_key_round(KEY_ROUNDS[round][0], KEY_ROUNDS[round][1], KEY_ROUNDS[round][2], key_bit, 4096 * coarse);
          coarse++;
        end
        if (round == $size(KEY_ROUNDS) - 1 || KEY_ROUNDS[round + 1][2] != KEY_ROUNDS[round][2])
          check($sformatf("router key, third engine %0d", KEY_ROUNDS[round][2]));
      end

      // Router keys that pass one stream at a time, before or after the window opens
      foreach (PASSING_ROUNDS[round]) begin
        check_passing_keys(PASSING_ROUNDS[round][0], PASSING_ROUNDS[round][1], PASSING_ROUNDS[round][2],
                           PASSING_ROUNDS[round][3], PASSING_ROUNDS[round][4], PASSING_ROUNDS[round][5], 4096 * coarse);
        coarse++;
      end
      check("router keys one stream at a time");
      register_write(ADDR_EMPTY_WAIT, DEFAULT_EMPTY_WAIT);

      // Clusters of one module back to back, so heads wait in the engine
      tof = 4096 * coarse;
      for (int module_index = 0; module_index < 4; module_index++)
        for (int index = 0; index < 3; index++) begin
          offer_cluster(module_index, tof, 0.0, 0.0);
          tof += 20;
        end
      check("one module back to back");

      // Random clusters, close in time, with modules that may follow themselves
      tof += 1000;
      for (int index = 0; index < 800; index++) begin
        offer_random_cluster($urandom_range(3), tof, 0.0, 0.0);
        tof += 3 + $urandom_range(27);
      end
      check("random clusters");

      // A voxel setting written while hits are in flight
      tof  += 1000;
      start = $realtime + 20.0;
      offer_clusters(120, tof, start, HIT_SPACING);
      #(60.0 * 2.0 * HIT_SPACING);
      config_in_flight = 1;
      register_write(ADDR_GRID_COUNT, 17);
      config_in_flight = 0;
      check("setting in flight");
      check_counters("windows");
    endtask

    // The second module's hits fall inside the first module's window, which crosses tof bit 6
    task offer_paced_pair(int first, int second, int tof, realtime start);
      realtime step;

      step = PACE_CYCLES * core_period;
      offer_hit(STREAM_WIRE, first,  30, 600, tof,     start);
      offer_hit(STREAM_GRID, first,  70, 600, tof,     start);
      offer_hit(STREAM_WIRE, second, 10, 600, tof + 3, start + step);
      offer_hit(STREAM_GRID, second, 90, 600, tof + 3, start + step);
      offer_hit(STREAM_WIRE, second, 11, 500, tof + 6, start + 2.0 * step);
      offer_hit(STREAM_GRID, second, 91, 500, tof + 6, start + 2.0 * step);
      offer_hit(STREAM_WIRE, first,  31, 500, tof + 9, start + 3.0 * step);
      offer_hit(STREAM_GRID, first,  71, 500, tof + 9, start + 3.0 * step);
    endtask

    // The third engine's keys lie within 64 ticks past the lone windows' end and share tof bit 6.
    // A hit waits at the router about ten core cycles after it is taken and its key is used two
    // cycles later, so both lone windows are counted well within KEY_CYCLES, far short of the wait.
    task check_key_round(int wire_module, int grid_module, int third, int key_bit, int base);
      int          key;
      int          lone;
      logic [31:0] unpaired_start;
      logic [31:0] unpaired_end;

      key  = base + 128 + 64 * key_bit;
      lone = key - int'(scoreboard.settings.window_length) - 1;
      register_read(ADDR_COUNTER_FIRST + COUNT_UNPAIRED, unpaired_start);

      offer_hit(STREAM_WIRE, wire_module, 10, 500, lone);
      offer_hit(STREAM_GRID, grid_module, 20, 500, lone);
      wait_offered();
      repeat (HEAD_CYCLES) @(posedge clk_core);

      offer_counted_window(third, STREAM_WIRE, 8, key, 0);
      offer_counted_window(third, STREAM_GRID, 8, key, 1);
      wait_offered();
      repeat (KEY_CYCLES) @(posedge clk_core);
      register_read(ADDR_COUNTER_FIRST + COUNT_UNPAIRED, unpaired_end);
      if (unpaired_end - unpaired_start != 2)
        error($sformatf("%0d of 2 lone windows counted %0d core cycles after the router's next key (modules %0d and %0d, bit 6 at %0d)",
                        unpaired_end - unpaired_start, KEY_CYCLES, wire_module, grid_module, key_bit));
    endtask

    // The closed module's window holds a pair, or one hit of the lone stream (0 wire, 1 grid, 2 both).
    // One hit a stream for the key module follows, the first on stream first_key after lead evt
    // cycles and the other gap cycles later, so each key stays at the router for about one cycle.
    task check_passing_keys(int closed, int key_module, int lone, int first_key, int lead, int gap, int base);
      int          events_before;
      logic [31:0] unpaired_start;
      logic [31:0] unpaired_end;
      realtime     start;
      longint      accepted;
      string       label;

      label = $sformatf("module %0d window (%s), keys of module %0d %s first, %0d and %0d evt cycles after its hits",
                        closed, STREAM_PARTS[lone], key_module, STREAM_NAMES[first_key], lead, lead + gap);
      register_read(ADDR_COUNTER_FIRST + COUNT_UNPAIRED, unpaired_start);
      events_before = scoreboard.observed[closed].size();

      @(posedge clk_evt);
      start = $realtime + DRIVE_DELAY;
      if (lone != STREAM_GRID) offer_hit(STREAM_WIRE, closed, 10, 500, base, start);
      if (lone != STREAM_WIRE) offer_hit(STREAM_GRID, closed, 20, 500, base, start);
      offer_hit(first_key, key_module, 30, 600, base + 60, start + real'(lead) * EVT_PERIOD);
      offer_hit(1 - first_key, key_module, 40, 600, base + 60, start + real'(lead + gap) * EVT_PERIOD);
      wait_offered();
      accepted = last_accept_cycle;

      while (core_cycle - accepted < KEY_CYCLES && scoreboard.observed[closed].size() == events_before)
        @(posedge clk_core);
      if (lone == 2) begin
        if (scoreboard.observed[closed].size() == events_before)
          error($sformatf("%s: no event %0d core cycles after the keys were taken", label, KEY_CYCLES));
      end else begin
        register_read(ADDR_COUNTER_FIRST + COUNT_UNPAIRED, unpaired_end);
        if (unpaired_end - unpaired_start != 1)
          error($sformatf("%s: not counted %0d core cycles after the keys were taken", label, KEY_CYCLES));
      end
    endtask

    // One stream's part of a window: a winner, its neighbour as runner-up, and small hits elsewhere
    task offer_counted_window(int module_index, int stream, int count, int tof, int winner);
      int runner;

      runner = (winner + 1) % count;
      for (int index = 0; index < count; index++) begin
        if (index == winner)           offer_hit(stream, module_index, 40, 2000, tof + index);
        else if (index == runner)      offer_hit(stream, module_index, 41, 1500, tof + index);
        else                           offer_hit(stream, module_index, 60 + 4 * index, 100 + index, tof + index);
      end
    endtask

    // Two hits a stream at the start and the end of one window, and one hit a stream just beyond it
    task offer_window_ends(int module_index, int opener, int start, int length);
      int closer;

      closer = 1 - opener;
      offer_hit(opener, module_index, 10, 500, start);
      offer_hit(closer, module_index, 20, 500, start + 1);
      offer_hit(opener, module_index, 11, 400, start + length);
      offer_hit(closer, module_index, 21, 400, start + length);
      offer_hit(opener, module_index, 30, 900, start + length + 1);
      offer_hit(closer, module_index, 40, 900, start + length + 1);
    endtask

    // Acceptance skew of the last grid hit against the last wire hit, in core cycles
    task check_skew(real low, real high);
      real cycles;

      cycles = (grid_accept_time - wire_accept_time) / core_period;
      if (cycles < low || cycles > high) error($sformatf("stimulus skew %0.1f core cycles, wanted %0.0f to %0.0f", cycles, low, high));
    endtask

    //--------------------------------------------------------------------------
    // Run: pulses
    //--------------------------------------------------------------------------

    task run_pulses();
      int          tof;
      realtime     start;
      logic [26:0] next_start;

      power_up();

      // Hits before the first pulse, and from before it
      for (int index = 0; index < 6; index++) begin
        offer(STREAM_WIRE, {$urandom, $urandom});
        offer(STREAM_GRID, {$urandom, $urandom});
      end
      check("before any pulse");
      strobe(27'h200_0000);
      offer_hit(STREAM_WIRE, 0, 10, 100, -1000);
      offer_hit(STREAM_GRID, 0, 10, 100, -10);
      offer_cluster(1, 100, 0.0, 0.0);
      check("first pulse");
      check_counters("first pulse");

      // Steady traffic across pulse starts, with older hits behind each strobe
      tof   = 50;
      start = $realtime + 20.0;
      for (int pulse = 0; pulse < 4; pulse++) begin
        offer_clusters(30, tof, start, HIT_SPACING);
        #(20.0 * 2.0 * HIT_SPACING);
        next_start = pulse_time + 27'(tof + 500);
        strobe(next_start);
        tof = 40;
        wait_offered();
        start = $realtime + 10.0;
      end
      offer_clusters(10, tof, start, HIT_SPACING);
      check("steady across pulses");

      // Pulse start inside a cluster
      offer_hit(STREAM_WIRE, 2, 30, 800, 5000);
      offer_hit(STREAM_GRID, 2, 60, 700, 5001);
      wait_offered();
      strobe(pulse_time + 27'd5010);
      offer_hit(STREAM_WIRE, 2, 31, 600, 2);
      offer_hit(STREAM_GRID, 2, 61, 500, 3);
      check("pulse inside a cluster");

      // Hits of the previous pulse behind new ones
      strobe(pulse_time + 27'd20000);
      offer_hit(STREAM_WIRE, 1, 40, 600, 10);        offer_hit(STREAM_GRID, 1, 8, 700, 11);
      offer_hit(STREAM_WIRE, 1, 41, 500, 12);        offer_hit(STREAM_GRID, 1, 9, 400, 13);
      offer_hit(STREAM_WIRE, 1, 44, 4000, -20);      offer_hit(STREAM_GRID, 1, 2, 4000, -15);
      check("previous pulse behind");

      // Strobe and hit in one cycle, and a hit the cycle before
      strobe_with_hits(pulse_time + 27'd3000);
      check("strobe and hit together");

      // Timestamps across the 27-bit wrap
      strobe(27'h7ff_ffc4);
      offer_cluster(0, 20, 0.0, 0.0);
      offer_cluster(1, 100, 0.0, 0.0);
      wait_offered();
      strobe(pulse_time + 27'd300);
      offer_hit(STREAM_WIRE, 3, 50, 900, -50);       offer_hit(STREAM_WIRE, 3, 51, 800, -49);
      offer_hit(STREAM_GRID, 3, 70, 900, -48);
      offer_cluster(3, 10, 0.0, 0.0);
      check("timestamp wrap");

      // Time of flight at the limit
      strobe(27'h155_0000);
      offer_hit(STREAM_WIRE, 0, 20, 500, (1 << 23) - 8);  offer_hit(STREAM_WIRE, 0, 21, 400, (1 << 23) - 1);
      offer_hit(STREAM_GRID, 0, 3, 600, (1 << 23) - 5);   offer_hit(STREAM_GRID, 0, 4, 300, (1 << 23) - 2);
      offer_hit(STREAM_WIRE, 1, 20, 500, (1 << 23));
      offer_hit(STREAM_GRID, 1, 20, 500, (1 << 23) + 100);
      offer_hit(STREAM_WIRE, 2, 20, 500, (1 << 26) - 1);
      offer_hit(STREAM_GRID, 2, 20, 500, (1 << 26));
      check("time of flight limit");

      // Pulse numbers two apart stay apart
      strobe(27'h010_0000);
      offer_hit(STREAM_WIRE, 0, 10, 500, 1000);      offer_hit(STREAM_GRID, 0, 20, 500, 1000);
      wait_offered();
      strobe(pulse_time + 27'd2000);
      strobe(pulse_time + 27'd2000);
      offer_hit(STREAM_WIRE, 0, 11, 400, 1005);      offer_hit(STREAM_GRID, 0, 21, 400, 1005);
      check("two pulses on");

      // Pulse numbers across 255 to 0
      while (scoreboard.ingest.pulse_number != 8'd254) strobe(pulse_time + 27'd100);
      strobe(pulse_time + 27'd100);
      offer_cluster(0, 30, 0.0, 0.0);
      offer_cluster(1, 50, 0.0, 0.0);
      wait_offered();
      strobe(pulse_time + 27'd200);
      offer_cluster(0, 5, 0.0, 0.0);
      wait_offered();
      strobe(pulse_time + 27'd200);
      offer_hit(STREAM_WIRE, 2, 60, 700, -150);      offer_hit(STREAM_GRID, 2, 61, 700, -150);
      offer_cluster(1, 3, 0.0, 0.0);
      check("pulse number wrap");

      // Router keys 129 pulses old rank newer than any window by their 8-bit difference. The grid
      // key must not open a window on the wire head, whose part a later wire hit ends, before the
      // grid hit that trails it within the wait.
      strobe(pulse_time + 27'd5000);
      offer_cluster(0, 400, 0.0, 0.0);
      wait_offered();
      repeat (STALE_PULSES) strobe(pulse_time + 27'd5000);
      start = $realtime + 20.0;
      offer_hit(STREAM_WIRE, 1, 50, 900, 100, start);
      offer_hit(STREAM_WIRE, 2, 51, 900, 200, start + 2.0 * EVT_PERIOD);
      offer_hit(STREAM_GRID, 1, 70, 900, 101, start + 30.0 * EVT_PERIOD);
      check("keys 129 pulses old");

      // Keys at the edge of their age
      register_write(ADDR_EMPTY_WAIT, AGE_EMPTY_WAIT);
      for (int stream = 0; stream < 2; stream++) begin
        check_key_age(stream, 127);
        check_key_age(stream, 128);
      end
      register_write(ADDR_EMPTY_WAIT, DEFAULT_EMPTY_WAIT);
      check_counters("pulses");
    endtask

    // Module 2's lone hit and module 3's later hit of one pulse wait on one stream, and module 3's
    // leaves its key at the router. A hit of the other stream from the pulse before the current one
    // then lets module 2's window open and end that stream's part, so the window closes at once only
    // while the key still counts. The key's pulse number ends in 101, which at an age of 128 gives
    // the current number bits 0 and 2 set. EMPTY_WAIT is raised so that no window opens on the wait
    // while the pulses advance.
    task check_key_age(int stream, int age);
      int          expected;
      longint      accepted;
      logic [31:0] unpaired_start;
      logic [31:0] unpaired_end;
      string       label;

      label = $sformatf("%s key %0d pulses old", STREAM_NAMES[stream], age);
      do strobe(pulse_time + 27'd5000); while (scoreboard.ingest.pulse_number[2:0] != 3'b101);
      offer_hit(stream, 2, 50, 900, 1000);
      offer_hit(stream, 3, 51, 900, 4000);
      wait_offered();
      repeat (age) strobe(pulse_time + 27'd5000);

      register_read(ADDR_COUNTER_FIRST + COUNT_UNPAIRED, unpaired_start);
      offer_hit(1 - stream, 0, 52, 900, -10);
      wait_offered();
      accepted = last_accept_cycle;
      while (core_cycle - accepted < KEY_CYCLES) @(posedge clk_core);
      register_read(ADDR_COUNTER_FIRST + COUNT_UNPAIRED, unpaired_end);

      expected = (age < 128) ? 1 : 0;
      if (unpaired_end - unpaired_start != expected)
        error($sformatf("%s: %0d windows counted %0d core cycles after the other stream's hit, wanted %0d",
                        label, unpaired_end - unpaired_start, KEY_CYCLES, expected));
      check(label);
    endtask

    // The grid hit is taken one edge ahead of the strobe, the wire hit with it
    task strobe_with_hits(logic [26:0] start);
      wait_offered();
      @(posedge clk_evt);
      u_grid_driver.push(hit_word(0, 40, 900, start + 27'd6), 0.0);
      @(posedge clk_evt);
      u_wire_driver.push(hit_word(0, 41, 800, start + 27'd5), 0.0);
      #(DRIVE_DELAY);
      pins.evt_t0_strobe  = 1'b1;
      pins.evt_pulse_time = start;
      ->pins_posted;
      pulse_time          = start;
      @(posedge clk_evt);
      #(DRIVE_DELAY);
      pins.evt_t0_strobe  = 1'b0;
      pins.evt_pulse_time = $urandom;
      ->pins_posted;
      wait_offered();
      if (wire_accept_edge != strobe_edge || grid_accept_edge != strobe_edge - 1)
        error($sformatf("strobe at edge %0d, wire hit at %0d, grid hit at %0d", strobe_edge, wire_accept_edge, grid_accept_edge));
      offer_hit(STREAM_WIRE, 0, 42, 700, 7);
      offer_hit(STREAM_GRID, 0, 39, 600, 7);
    endtask

    //--------------------------------------------------------------------------
    // Run: evt reset
    //--------------------------------------------------------------------------

    // Pair k goes to module k mod 4, both hits at one time of flight
    task offer_pairs(int count, int first_tof);
      for (int index = 0; index < count; index++) begin
        offer_hit(STREAM_WIRE, index % 4, 20 + $urandom_range(80), 100 + $urandom_range(3900), first_tof + 20 * index);
        offer_hit(STREAM_GRID, index % 4, 20 + $urandom_range(80), 100 + $urandom_range(3900), first_tof + 20 * index);
      end
    endtask

    // Windows of pulse 20 still wait in the engines when the next pulse starts. Its number follows
    // on, so its hits rank newer and end those windows.
    task new_pulse_after_evt_reset();
      logic [26:0] start;

      register_write(ADDR_WINDOW_LENGTH, 8);
      register_write(ADDR_EMPTY_WAIT, 300);
      register_write(ADDR_SHARE_RATIO, 0);
      start = 27'($urandom);
      for (int pulse = 0; pulse < 20; pulse++) strobe(start + 27'(70000 * pulse));

      out_ready_percent = 30;
      offer_pairs(40, 100);
      wait_offered();
      step_clear_of_edges();
      pulse_resets(0, 1, "new pulse after evt reset");
      wait_ready(10);

      out_ready_percent = 100;
      strobe(pulse_time + 27'd70000);
      offer_pairs(20, 100);
      check("new pulse after evt reset");
      check_counters("new pulse after evt reset");

      register_write(ADDR_WINDOW_LENGTH, DEFAULT_LENGTH);
      register_write(ADDR_EMPTY_WAIT, DEFAULT_EMPTY_WAIT);
      register_write(ADDR_SHARE_RATIO, DEFAULT_SHARE_RATIO);
    endtask

    task run_reset_evt();
      int tof;

      power_up();
      new_pulse_after_evt_reset();
      strobe(27'($urandom));

      // Mid-traffic at the sustained rate
      tof = 1000;
      offer_clusters(80, tof, $realtime + 20.0, HIT_SPACING);
      #(40.0 * 4.0 * core_period);
      @(posedge clk_evt);
      #(4.0);
      step_clear_of_edges();
      exact_ready_rise = 1;
      assert_resets(0, 1, "evt reset in traffic");
      u_wire_driver.flush();
      u_grid_driver.flush();
      #(16.0 * core_period + 0.05);
      @(posedge clk_evt);
      #(4.0);
      step_clear_of_edges();
      release_resets(0, 1);
      wait_ready(10);
      exact_ready_rise = 0;
      check("evt reset in traffic");
      check_counters("evt reset in traffic");

      // The pulse number follows on from before the reset
      strobe(27'($urandom));
      tof = 1000;
      offer_clusters(40, tof, $realtime + 20.0, HIT_SPACING);
      check("after evt reset in traffic");
      check_counters("after evt reset in traffic");

      // Full hit FIFOs at the reset
      out_ready_percent = 0;
      tof = 3000;
      for (int index = 0; index < 320; index++) begin
        offer_cluster(0, tof, 0.0, 0.0);
        tof += 20;
      end
      for (int index = 0; index < 30; index++) begin
        offer_cluster(1 + index % 3, tof, 0.0, 0.0);
        tof += 20;
      end
      wait_stalled("evt reset with full FIFOs");
      step_clear_of_edges();
      pulse_resets(0, 1, "evt reset with full FIFOs");
      out_ready_percent = 100;
      wait_ready(4000);
      check("evt reset with full FIFOs");
      check_counters("evt reset with full FIFOs");

      strobe(27'($urandom));
      tof = 500;
      offer_clusters(20, tof, 0.0, 0.0);
      check("after evt reset with full FIFOs");
      check_counters("after evt reset with full FIFOs");
    endtask

    // Both hit streams held off for a long stretch
    task wait_stalled(string label);
      int low_edges;
      int edges;

      low_edges = 0;
      edges     = 0;
      while (low_edges < 200 && edges < 40000) begin
        @(posedge clk_evt);
        edges++;
        low_edges = (evt_wire_ready || evt_grid_ready) ? 0 : low_edges + 1;
      end
      if (low_edges < 200) error({label, ": back-pressure never reached the hit inputs"});
    endtask

    //--------------------------------------------------------------------------
    // Run: core reset
    //--------------------------------------------------------------------------

    task run_reset_core();
      int          tof;
      logic [31:0] value;
      realtime     released;

      power_up();
      register_write(ADDR_WINDOW_LENGTH, 24);
      register_write(ADDR_EMPTY_WAIT, 80);
      register_write(ADDR_SHARE_RATIO, 7);
      register_write(ADDR_GRID_COUNT, 20);
      register_write(ADDR_MODULE_BASE0 + 1, 1000);
      strobe(27'($urandom));

      // Mid-traffic, with a read requested during the reset
      tof = 1000;
      offer_clusters(80, tof, $realtime + 20.0, HIT_SPACING);
      #(40.0 * 4.0 * core_period);
      @(posedge clk_core);
      #(5.0);
      step_clear_of_edges();
      exact_ready_rise = 1;
      assert_resets(1, 0, "core reset in traffic");
      fork
        begin
          #(40.0);
          register_read(ADDR_WINDOW_LENGTH, value);
        end
        begin
          #(16.0 * core_period + 0.05);
          step_clear_of_edges();
          release_resets(1, 0);
          released = $realtime;
        end
      join
      if (ack_rise_time < released) error("read during the core reset was acknowledged before the reset ended");
      if (value != 32'd16) error($sformatf("WINDOW_LENGTH reads %0d after the core reset", value));
      wait_ready(10);
      exact_ready_rise = 0;
      check("core reset in traffic");
      for (int address = 0; address < 16; address++) register_check(8'(address));
      check_counters("core reset in traffic");

      // Events held in the block, and a read in the first cycle after
      out_ready_percent = 0;
      tof = 5000;
      offer_clusters(40, tof, 0.0, 0.0);
      #(300.0 * core_period);
      @(posedge clk_core);
      #(3.0);
      step_clear_of_edges();
      assert_resets(1, 0, "core reset with events held");
      #(16.0 * core_period + 0.05);
      @(posedge clk_core);
      #(2.0);
      step_clear_of_edges();
      release_resets(1, 0);
      out_ready_percent = 100;
      register_read(ADDR_ID, value);
      if (value != ID_VALUE) error($sformatf("ID reads 0x%08h in the first cycle after the core reset", value));
      wait_ready(10);
      tof = 8000;
      offer_clusters(20, tof, 0.0, 0.0);
      check("core reset with events held");
      check_counters("core reset with events held");

      // Hits offered at every evt edge, and the core reset in the middle of an evt cycle
      offer_pairs(60, 9000);
      repeat (20) @(posedge clk_evt);
      #(EVT_PERIOD / 2.0);
      step_clear_of_edges();
      pulse_resets(1, 0, "core reset with hits at every edge");
      wait_ready(10);
      check("core reset with hits at every edge");
      check_counters("core reset with hits at every edge");
    endtask

    //--------------------------------------------------------------------------
    // Run: reset sweep
    //--------------------------------------------------------------------------

    task run_reset_sweep();
      int      tof;
      int      count;
      bit      core;
      bit      evt;
      realtime phase;
      string   label;

      power_up();
      strobe(27'($urandom));
      tof = 1000;
      for (int repetition = 0; repetition < 3 * SWEEP_STEPS; repetition++) begin
        core  = repetition % 3 != 0;
        evt   = repetition % 3 != 1;
        phase = 0.1 + real'(repetition / 3) * core_period / real'(SWEEP_STEPS);
        label = $sformatf("sweep %0d (%s reset at %0.2f ns)", repetition, core && evt ? "both" : (core ? "core" : "evt"), phase);

        // Random traffic state
        out_ready_percent = $urandom_range(3) == 0 ? 0 : 20 + $urandom_range(80);
        count = 6 + $urandom_range(24);
        for (int index = 0; index < count; index++) begin
          offer_random_cluster(next_module(), tof, $urandom_range(1) ? 0.0 : $realtime + real'(index) * 2.0 * HIT_SPACING, HIT_SPACING);
          tof += 6 + $urandom_range(20);
        end
        repeat (10 + $urandom_range(110)) @(posedge clk_core);

        // Reset at a stepped phase of the core clock
        @(posedge clk_core);
        #(phase);
        step_clear_of_edges();
        pulse_resets(core, evt, label);
        out_ready_percent = 100;
        wait_ready(400);
        check({label, ", recovery"});

        // New events after the reset
        if (evt) begin
          strobe(27'($urandom));
          tof = 1000;
        end
        tof += 100;
        offer_clusters(8, tof, $realtime + 10.0, HIT_SPACING);
        check({label, ", new events"});
        check_counters(label);
      end
    endtask

    //--------------------------------------------------------------------------
    // Run: reset race
    //--------------------------------------------------------------------------

    // Resets that only just meet may or may not restart the pulse numbers, so events compare
    // without them here. The other reset runs check the numbers.
    task run_reset_race();
      power_up();
      scoreboard.pulse_free = 1;

      // evt reset at, just before and just after an evt edge, with hits in every ingest stage
      foreach (RACE_OFFSETS[offset]) begin
        evt_reset_race(RACE_OFFSETS[offset], 1, 0);
        evt_reset_race(RACE_OFFSETS[offset], 2, 0);
        evt_reset_race(RACE_OFFSETS[offset], 2, 1);
      end

      // The same at the edge, with the pin falling after the design has taken the edge
      late_reset_edge = -1;
      evt_reset_race(0, 1, 0);
      evt_reset_race(0, 2, 0);
      evt_reset_race(0, 2, 1);
      late_reset_edge = 0;

      // One reset ending as the other starts
      for (int core_first = 0; core_first < 2; core_first++)
        for (int anchor = 0; anchor < 3; anchor++)
          for (int style = 0; style < 5; style++)
            resets_meet(core_first, anchor, style);
    endtask

    // Pairs every spacing evt edges. The reset falls offset_ps from the edge that is
    // extra_edges after the one that takes the sixth pair.
    task evt_reset_race(int offset_ps, int spacing, int extra_edges);
      string   label;
      string   pin;
      realtime start;

      pin   = late_reset_edge < 0 ? "late in the instant" : "at once";
      label = $sformatf("evt reset %0d ps from the edge %0d after the one taking the sixth pair, pairs %0d edges apart, pin %s",
                        offset_ps, extra_edges, spacing, pin);
      strobe(27'($urandom));
      @(posedge clk_evt);
      start = $realtime;
      for (int index = 0; index < 12; index++) begin
        offer_hit(STREAM_WIRE, index % 4, 10 + index, 500 + index, 100 + 30 * index, start + real'(spacing * index) * EVT_PERIOD);
        offer_hit(STREAM_GRID, index % 4, 60 + index, 700 + index, 100 + 30 * index, start + real'(spacing * index) * EVT_PERIOD);
      end

      #(real'(spacing * 5 + 1 + extra_edges) * EVT_PERIOD + real'(offset_ps) / 1000.0);
      assert_resets(0, 1, label);
      u_wire_driver.flush();
      u_grid_driver.flush();
      #(16.0 * core_period + 0.05);
      step_clear_of_edges();
      release_resets(0, 1);
      wait_ready(10);
      check(label);
      check_counters(label);
    endtask

    // A lap of hits passes each FIFO before the resets, so entries of an earlier lap would show as
    // events. The 29 pairs of each call leave the 5-bit pointers somewhere new at every meeting,
    // where a clear on one side only moves them apart. Styles: 0 one pin change for both, 1 end
    // then start at one instant, 2 start then end at one instant, 3 overlap of 2 ps, 4 gap of
    // 2 ps. Anchors: an evt edge, a core edge, neither.
    task resets_meet(bit core_first, int anchor, int style);
      string   label;
      realtime meeting;
      realtime end_at;
      realtime start_at;

      label = $sformatf("%s reset ending as the %s reset starts, %s, %s", DOMAIN_NAMES[core_first],
                        DOMAIN_NAMES[!core_first], MEET_STYLES[style], MEET_ANCHORS[anchor]);
      strobe(27'($urandom));
      offer_pairs(21, 100);
      wait_offered();
      repeat (4) @(posedge clk_core);
      step_clear_of_edges();
      assert_resets(core_first, !core_first, label);
      u_wire_driver.flush();
      u_grid_driver.flush();
      #(16.0 * core_period + 0.05);

      // Meeting point, where a core edge can only be met by waiting for it
      case (anchor)
        0: begin
          @(posedge clk_evt);
          meeting = $realtime + EVT_PERIOD;
        end
        1: begin
          @(posedge clk_core);
          meeting = $realtime + (style >= 3 ? 0.001 : 0.0);
        end
        default: begin
          #(EVT_PERIOD / 2.0);
          step_clear_of_edges();
          meeting = $realtime + 0.01;
        end
      endcase
      end_at   = meeting + (style == 3 ? 0.001 : (style == 4 ? -0.001 : 0.0));
      start_at = meeting + (style == 3 ? -0.001 : (style == 4 ? 0.001 : 0.0));

      late_reset_edge = style == 1 ? -1 : (style == 2 ? 1 : 0);
      if (end_at <= start_at) begin
        #(end_at - $realtime);
        release_resets(core_first, !core_first);
        #(start_at - $realtime);
        assert_resets(!core_first, core_first, label);
      end else begin
        #(start_at - $realtime);
        assert_resets(!core_first, core_first, label);
        #(end_at - $realtime);
        release_resets(core_first, !core_first);
      end

      #(16.0 * core_period + 0.05);
      late_reset_edge = 0;
      step_clear_of_edges();
      release_resets(!core_first, core_first);
      wait_ready(20);

      strobe(27'($urandom));
      offer_pairs(8, 100);
      check(label);
      check_counters(label);
    endtask

    //--------------------------------------------------------------------------
    // Run: reset of both domains
    //--------------------------------------------------------------------------

    task run_reset_both();
      power_up();

      // Core pin rising last, strobes while it is still low
      reset_both_case(1, 40,  {8},     -1, 1);
      reset_both_case(1, 80,  {8, 12}, -1, 2);
      reset_both_case(1, 120, {8, 12}, 2,  3);
      reset_both_case(1, 60,  {8},     1,  2);

      // evt pin rising last, strobes from the last ignored edge on
      reset_both_case(0, 20, {5},    -1, 1);
      reset_both_case(0, 60, {6},    -1, 1);
      reset_both_case(0, 40, {7},    -1, 1);
      reset_both_case(0, 30, {4, 6}, -1, 1);

      // Core pin falling from 3 ns to two evt cycles before rst_evt_n rises
      reset_overlap_case(3.0,  5);
      reset_overlap_case(3.0,  7);
      reset_overlap_case(12.0, 6);
      reset_overlap_case(22.0, 5);
    endtask

    task reset_both_settings();
      register_write(ADDR_WINDOW_LENGTH, 16);
      register_write(ADDR_EMPTY_WAIT, 200);
      register_write(ADDR_SHARE_RATIO, 0);
    endtask

    // A wire and a grid hit for each module, 40 ticks apart from module to module
    task offer_module_pairs(int first_tof);
      for (int module_index = 0; module_index < MODULE_COUNT; module_index++) begin
        offer_hit(STREAM_WIRE, module_index, 20 + $urandom_range(80), 100 + $urandom_range(3900), first_tof + 40 * module_index);
        offer_hit(STREAM_GRID, module_index, 20 + $urandom_range(80), 100 + $urandom_range(3900), first_tof + 40 * module_index);
      end
    endtask

    // Strobe sampled at the given evt edge, counted as the evt monitor counts them
    task strobe_at_edge(longint target_edge, logic [26:0] start, string label);
      while (evt_cycle < target_edge - 1) begin
        @(posedge clk_evt);
        #(DRIVE_DELAY);
      end
      if (evt_cycle != target_edge - 1) error($sformatf("%s: strobe for evt edge %0d driven after edge %0d", label, target_edge, evt_cycle));
      pins.evt_t0_strobe  = 1'b1;
      pins.evt_pulse_time = start;
      ->pins_posted;
      @(posedge clk_evt);
      #(DRIVE_DELAY);
      pins.evt_t0_strobe  = 1'b0;
      pins.evt_pulse_time = $urandom;
      ->pins_posted;
      if (strobe_edge != target_edge) error($sformatf("%s: strobe seen at evt edge %0d, wanted %0d", label, strobe_edge, target_edge));
    endtask

    // Strobe times step by 1,000 ticks, so a hit 120 ticks after one strobe belongs to the pulse
    // before the next
    task reset_both_strobe(longint target_edge, inout logic [26:0] starts [$], input string label);
      logic [26:0] start;

      start = starts.size() == 0 ? 27'($urandom) : starts[$] + 27'd1000;
      strobe_at_edge(target_edge, start, label);
      starts.push_back(start);
    endtask

    // Both pins fall together. The earlier one rises after the shortest reset and the later one
    // hold_cycles core cycles after it. Strobes fall on evt_edges counted from the rise of
    // rst_evt_n, and on core_edge counted from the rise of rst_core_n unless it is negative. The
    // last strobe always counts, and the pulse it starts is numbered expected.
    task reset_both_case(bit evt_first, int hold_cycles, int evt_edges [$], int core_edge, int expected);
      string       label;
      logic [26:0] starts [$];
      longint      evt_rise_edge;
      realtime     later_rise;

      label = $sformatf("both resets, %s pin %0d core cycles later, strobes at evt edges", DOMAIN_NAMES[evt_first], hold_cycles);
      foreach (evt_edges[index]) label = $sformatf("%s %0d", label, evt_edges[index]);
      if (core_edge >= 0) label = $sformatf("%s and core edge %0d", label, core_edge);
      reset_both_before(label);

      // Resets, with strobes after the rise of rst_evt_n
      step_clear_of_edges();
      assert_resets(1, 1, label);
      u_wire_driver.flush();
      u_grid_driver.flush();
      #(16.0 * core_period + 0.05);
      step_clear_of_edges();
      release_resets(!evt_first, evt_first);
      later_rise    = $realtime + real'(hold_cycles) * core_period;
      evt_rise_edge = evt_cycle;
      if (evt_first) foreach (evt_edges[index]) reset_both_strobe(evt_rise_edge + evt_edges[index], starts, label);
      if ($realtime >= later_rise) error({label, ": strobes ran past the rise of the later pin"});
      #(later_rise - $realtime);
      step_clear_of_edges();
      release_resets(evt_first, !evt_first);
      if (!evt_first) begin
        evt_rise_edge = evt_cycle;
        foreach (evt_edges[index]) reset_both_strobe(evt_rise_edge + evt_edges[index], starts, label);
      end
      if (core_edge >= 0) reset_both_strobe(evt_cycle + core_edge, starts, label);
      reset_both_after(label, starts, expected);
    endtask

    // An evt reset of about the shortest length, with the core pin falling overlap_ns before
    // rst_evt_n rises half an evt cycle after an edge, and rising after its own shortest reset.
    // One strobe falls on strobe_edge counted from the rise of rst_evt_n and starts pulse 1.
    task reset_overlap_case(realtime overlap_ns, int strobe_edge);
      string       label;
      logic [26:0] starts [$];
      longint      evt_rise_edge;
      realtime     evt_rise;
      realtime     core_fall;
      realtime     core_rise;
      realtime     third_edge;
      realtime     core_lag;

      label = $sformatf("both resets, core pin falling %0.1f ns before the evt pin rises, strobe at evt edge %0d",
                        overlap_ns, strobe_edge);
      reset_both_before(label);

      // evt reset, then the core reset inside it
      step_clear_of_edges();
      assert_resets(0, 1, label);
      u_wire_driver.flush();
      u_grid_driver.flush();
      #(16.0 * core_period + 0.05);

      // Start from an evt edge that puts the first core edge 10 to 12 ns after the third evt edge
      // of the core reset, so that a clear returning through clk_core arrives as late as it can.
      // The phase moves by 2 ns each evt cycle, so one of seven edges fits.
      do begin
        @(posedge clk_evt);
        evt_rise   = $realtime + EVT_PERIOD * ($ceil(overlap_ns / EVT_PERIOD) + 0.5);
        core_fall  = evt_rise - overlap_ns;
        third_edge = $realtime + EVT_PERIOD * ($floor((core_fall - $realtime) / EVT_PERIOD) + 3.0);
        core_lag   = core_period / 2.0 - third_edge;
        core_lag   = core_lag - core_period * $floor(core_lag / core_period);
      end while (core_lag < 10.0 || core_lag > 12.0);

      // The core pin falls with rst_evt_n low, which assert_resets takes as a core reset alone,
      // so the model restarts the pulse numbers here
      #(core_fall - $realtime);
      step_clear_of_edges();
      assert_resets(1, 0, label);
      scoreboard.ingest.reset(1);
      core_rise = $realtime + 16.0 * core_period + 0.05;
      #(evt_rise - $realtime);
      step_clear_of_edges();
      release_resets(0, 1);

      // Strobe with the core pin still low
      evt_rise_edge = evt_cycle;
      reset_both_strobe(evt_rise_edge + strobe_edge, starts, label);
      if ($realtime >= core_rise) error({label, ": strobe ran past the rise of the core pin"});
      #(core_rise - $realtime);
      step_clear_of_edges();
      release_resets(1, 0);
      reset_both_after(label, starts, 1);
    endtask

    // Five pulses of one pair each
    task reset_both_before(string label);
      logic [26:0] start;

      out_ready_percent = 100;
      reset_both_settings();
      start = 27'($urandom);
      for (int pulse = 0; pulse < 5; pulse++) begin
        strobe(start + 27'(100000 * pulse));
        offer_hit(STREAM_WIRE, pulse % 4, 30, 900, 150);
        offer_hit(STREAM_GRID, pulse % 4, 40, 900, 150);
        wait_offered();
      end
      check({label, ", before"});
    endtask

    // Events once ready is back, with the last of starts numbered expected
    task reset_both_after(string label, logic [26:0] starts [$], int expected);
      wait_ready(20);
      reset_both_settings();

      // Hits of the pulse before the last one, then of the last one
      pulse_time = starts[$];
      if (expected >= 2) begin
        offer(STREAM_WIRE, hit_word(0, 50, 700, starts[$-1] + 27'd120));
        offer(STREAM_GRID, hit_word(0, 60, 700, starts[$-1] + 27'd120));
      end
      offer_module_pairs(100);
      check({label, ", after"});
      if (scoreboard.ingest.pulse_number != 8'(expected))
        error($sformatf("%s: model numbers the pulse %0d, wanted %0d", label, scoreboard.ingest.pulse_number, expected));

      // One more pulse, numbered one above
      strobe(pulse_time + 27'd100000);
      offer_module_pairs(100);
      check({label, ", next pulse"});
      if (scoreboard.ingest.pulse_number != 8'(expected + 1))
        error($sformatf("%s: model numbers the next pulse %0d, wanted %0d", label, scoreboard.ingest.pulse_number, expected + 1));
      check_counters(label);
    endtask

    //--------------------------------------------------------------------------
    // Run: back-pressure
    //--------------------------------------------------------------------------

    task run_backpressure();
      int     tof;
      bit     running;

      power_up();
      strobe(27'($urandom));

      // One engine fills while clusters for the others follow
      out_ready_percent = 0;
      tof = 1000;
      for (int index = 0; index < 320; index++) begin
        offer_cluster(0, tof, 0.0, 0.0);
        tof += 20;
      end
      for (int index = 0; index < 60; index++) begin
        offer_cluster(1 + index % 3, tof, 0.0, 0.0);
        tof += 20;
      end
      wait_stalled("one engine full");
      repeat (500) @(posedge clk_core);
      check("one engine full");

      // Every engine full
      out_ready_percent = 0;
      for (int index = 0; index < 1100; index++) begin
        offer_cluster(index % 4, tof, 0.0, 0.0);
        tof += 20;
      end
      wait_stalled("every engine full");
      check("every engine full");

      // Each hit FIFO fills to sixteen hits while the core clock stands still
      core_clock_held = 1;
      @(negedge clk_core);
      for (int index = 0; index < 12; index++) begin
        offer_cluster(index % 4, tof, 0.0, 0.0);
        tof += 20;
      end
      check_held_fill();
      core_clock_held = 0;
      check("full hit FIFOs");

      // Long stretches without out_ready, where a module may follow itself
      for (int index = 0; index < 500; index++) begin
        offer_random_cluster($urandom_range(3), tof, 0.0, 0.0);
        tof += 6 + $urandom_range(24);
      end
      for (int stretch = 0; stretch < 10; stretch++) begin
        out_ready_percent = 0;
        repeat (300) @(posedge clk_core);
        out_ready_percent = 100;
        repeat (60) @(posedge clk_core);
      end
      check("long stretches");

      // Random out_ready
      out_ready_percent = 30;
      for (int index = 0; index < 200; index++) begin
        offer_cluster(next_module(), tof, 0.0, 0.0);
        tof += 20;
      end
      wait_offered();
      check("random out_ready");
      check_counters("back-pressure");

      held_stream_windows(tof);

      // Each stream's hits go to an engine that the other stream never feeds, and stay inside one
      // long window of each other's keys. A block that stops here stays stopped, so the run ends.
      cross_streams(3552, HIT_SPACING, CROSS_HITS, running);
      if (running) cross_streams(600, 0.0, CROSS_HITS, running);
    endtask

    // Engine 0 stops on its output, and grid hits for it alone, 24 to a window, fill its grid buffer,
    // so the grid stream waits at the router behind a hit for module 0 while the wire stream moves. The
    // wire halves of clusters for the other modules then reach their engines more than four empty-stream
    // waits before the grid halves. Hits still in the router or the hit FIFO keep a stream busy, so those
    // windows wait for the grid hits however long out_ready stays low, and each cluster is one event.
    task held_stream_windows(inout int tof);
      int low_edges;
      int edges;

      out_ready_percent = 0;
      for (int index = 0; index < HELD_CLUSTERS; index++) begin
        offer_cluster(0, tof, 0.0, 0.0);
        tof += 20;
      end
      for (int index = 0; index < HELD_GRID_HITS; index++) begin
        offer_hit(STREAM_GRID, 0, $urandom_range(127), $urandom_range(4095), tof + index % HELD_GRID_RUN / 2);
        if (index % HELD_GRID_RUN == HELD_GRID_RUN - 1) tof += 20;
      end
      tof += 20;

      // Grid ready low for good while wire ready stays high
      low_edges = 0;
      edges     = 0;
      while (low_edges < 200 && edges < 40000) begin
        @(posedge clk_evt);
        edges++;
        low_edges = evt_grid_ready ? 0 : low_edges + 1;
      end
      if (low_edges < 200) error("held grid stream: back-pressure never reached the grid input");
      if (!evt_wire_ready) error("held grid stream: wire ready fell with the grid buffer of engine 0");

      // Wire halves pass, grid halves queue behind the held grid stream
      for (int module_index = 1; module_index < 4; module_index++) begin
        offer_cluster(module_index, tof, 0.0, 0.0);
        tof += 20;
      end
      edges = 0;
      while (!u_wire_driver.idle() && edges < 1000) begin
        @(posedge clk_evt);
        edges++;
      end
      if (!u_wire_driver.idle()) error("held grid stream: the wire halves were not taken");
      if (u_grid_driver.idle()) error("held grid stream: the grid halves were taken");
      repeat (4 * int'(scoreboard.settings.empty_wait) + QUIET_MARGIN) @(posedge clk_core);
      check("held grid stream");
      check_counters("held grid stream");
    endtask

    // Wire hits for module 3 and grid hits for module 1, with equal timestamps one tick per evt cycle
    task cross_streams(input int length, input realtime spacing, input int count, output bit running);
      string   label;
      realtime start;
      realtime due;
      int      stamp;
      longint  low_edges;
      longint  taken_before;

      label = $sformatf("streams for different engines, length %0d", length);
      register_write(ADDR_WINDOW_LENGTH, length);
      strobe(27'($urandom));
      taken_before = u_wire_driver.accepted;
      @(posedge clk_evt);
      start = $realtime + DRIVE_DELAY;
      for (int index = 0; index < count; index++) begin
        due   = start + real'(index) * spacing;
        stamp = spacing == 0.0 ? index : int'($floor(real'(index) * spacing / EVT_PERIOD));
        offer_hit(STREAM_WIRE, 3, $urandom_range(127), $urandom_range(4095), 100 + stamp, due);
        offer_hit(STREAM_GRID, 1, $urandom_range(127), $urandom_range(4095), 100 + stamp, due);
      end

      // Ready low for good shows as a long run of refused edges
      low_edges = 0;
      while (!(u_wire_driver.idle() && u_grid_driver.idle()) && low_edges < STOP_EDGES) begin
        @(posedge clk_evt);
        low_edges = (evt_wire_ready || evt_grid_ready) ? 0 : low_edges + 1;
      end
      running = low_edges < STOP_EDGES;
      if (!running) begin
        error($sformatf("%s: both evt ready low for %0d evt cycles after %0d of %0d wire hits", label,
                        low_edges, u_wire_driver.accepted - taken_before, count));
        return;
      end
      settle_counters(label);
      check(label);
      check_counters(label);
    endtask

    // Ready stays high while a FIFO has room, so each stream's hits are taken on consecutive edges
    task check_held_fill();
      longint taken      [2];
      longint accepted   [2];
      int     first_edge [2];
      int     last_edge  [2];
      string  name       [2];

      name       = '{"wire", "grid"};
      taken      = '{0, 0};
      first_edge = '{-1, -1};
      last_edge  = '{-1, -1};
      accepted   = '{u_wire_driver.accepted, u_grid_driver.accepted};

      for (int edge_index = 0; edge_index < 100; edge_index++) begin
        @(posedge clk_evt);
        #(2.0 * DRIVE_DELAY);
        for (int stream = 0; stream < 2; stream++) begin
          longint count;

          count = stream == STREAM_WIRE ? u_wire_driver.accepted : u_grid_driver.accepted;
          if (count != accepted[stream]) begin
            if (first_edge[stream] < 0) first_edge[stream] = edge_index;
            last_edge[stream] = edge_index;
            taken[stream]    += count - accepted[stream];
            accepted[stream]  = count;
          end
        end
      end

      for (int stream = 0; stream < 2; stream++)
        if (taken[stream] != FIFO_DEPTH || last_edge[stream] - first_edge[stream] != FIFO_DEPTH - 1)
          error($sformatf("%s FIFO took %0d hits over %0d evt edges with the core clock held", name[stream],
                          taken[stream], last_edge[stream] - first_edge[stream] + 1));
    endtask

    //--------------------------------------------------------------------------
    // Run: capture
    //--------------------------------------------------------------------------

    // The pass-through input counts core cycles, so every pulse after the first shows at bm_out
    task capture_core(logic [31:0] tag);
      longint      change_cycle [$];
      logic [95:0] change_value [$];
      logic [95:0] seen;
      longint      fall_cycle;
      int          tag_changes;
      longint      second_pulse;

      bm_tag      = tag;
      bm_counting = 1;
      repeat (3) @(posedge clk_core);
      #(5.0);
      seen       = bm_out_data;
      pins.scan_en = 1'b0;
      ->pins_posted;
      fall_cycle = core_cycle;
      repeat (30) begin
        @(posedge clk_core);
        #(0.5);
        if (bm_out_data != seen) begin
          change_cycle.push_back(core_cycle);
          change_value.push_back(bm_out_data);
          seen = bm_out_data;
        end
      end
      pins.scan_en = 1'b1;
      ->pins_posted;

      tag_changes       = 0;
      second_pulse = -1;
      foreach (change_value[index])
        if (change_value[index][95:64] == tag) begin
          tag_changes++;
          second_pulse = change_cycle[index];
        end
      if (tag_changes != 1 || change_value[change_value.size() - 1] != {tag, 64'(second_pulse - 1)}) begin
        error($sformatf("core capture 0x%08h: %0d tag_changes changes at bm_out, last 0x%h", tag, tag_changes, seen));
      end else begin
        foreach (change_cycle[index])
          if (change_cycle[index] != second_pulse && change_cycle[index] != second_pulse - 1)
            error($sformatf("core capture 0x%08h: bm_out changed at cycle %0d, pulses at %0d and %0d", tag,
                            change_cycle[index], second_pulse - 1, second_pulse));
        if (second_pulse - 1 - fall_cycle > 8)
          error($sformatf("core capture 0x%08h: first pulse %0d cycles after scan_en fell", tag, second_pulse - 1 - fall_cycle));
      end
    endtask

    task capture_evt(logic [31:0] tag, bit ready_after);
      logic [95:0] seen;

      bm_tag      = tag;
      bm_counting = 1;
      repeat (3) @(posedge clk_core);
      #(5.0);
      seen    = bm_out_data;
      pins.scan_en = 1'b0;
      ->pins_posted;
      repeat (30) begin
        @(posedge clk_core);
        #(0.5);
        if (bm_out_data != seen) error($sformatf("evt capture 0x%08h: the core domain was clocked", tag));
        seen = bm_out_data;
      end
      pins.scan_en = 1'b1;
      ->pins_posted;
      if ((evt_wire_ready && evt_grid_ready) != ready_after || evt_wire_ready != evt_grid_ready)
        error($sformatf("evt capture 0x%08h: evt ready %0b/%0b, expected %0b", tag, evt_wire_ready, evt_grid_ready, ready_after));
    endtask

    task run_capture();
      int tof;

      power_up();
      strobe(27'($urandom));
      tof = 1000;
      offer_clusters(8, tof, 0.0, 0.0);
      check("before test mode");
      check_counters("before test mode");

      // Shift
      core_checks = 0;
      evt_checks  = 0;
      bm_random   = 0;
      pins.test_capture_sel = 1'b0;
      ->pins_posted;
      #(7.0);
      pins.test_mode = 1'b1;
      ->pins_posted;
      #(20.0);
      pins.scan_en = 1'b1;
      ->pins_posted;
      #(20.0);
      for (int cycle = 0; cycle < 64; cycle++) begin
        pins.scan_in = $urandom;
        ->pins_posted;
        #(SHIFT_PERIOD / 2.0);
        pins.clk_shift = 1'b1;
        ->pins_posted;
        #(SHIFT_PERIOD / 2.0);
        pins.clk_shift = 1'b0;
        ->pins_posted;
      end

      // Both domains cleared through the pins, after which evt ready needs three edges
      #(20.0);
      pins.rst_core_n = 1'b0;
      pins.rst_evt_n  = 1'b0;
      ->pins_posted;
      #(100.0);
      pins.rst_core_n = 1'b1;
      ->pins_posted;
      #(20.0);
      pins.rst_evt_n = 1'b1;
      ->pins_posted;
      #(20.0);
      if (evt_wire_ready || evt_grid_ready) error("evt ready high before any evt capture pulse");

      // Core captures leave the evt domain alone
      for (int pattern = 0; pattern < 3; pattern++) capture_core(32'hc0de_0000 + 32'(pattern));
      if (evt_wire_ready || evt_grid_ready) error("a core capture clocked the evt domain");

      // Two evt captures give four edges, one gives two
      pins.test_capture_sel = 1'b1;
      ->pins_posted;
      #(20.0);
      capture_evt(32'he0e0_0001, 1'b0);
      capture_evt(32'he0e0_0002, 1'b1);

      // Back to functional use
      bm_counting = 0;
      bm_random   = 1;
      pins.test_mode = 1'b0;
      ->pins_posted;
      #(20.0);
      pins.scan_en          = 1'b0;
      pins.test_capture_sel = 1'b0;
      ->pins_posted;
      #(20.0);
      power_up();
      strobe(27'($urandom));
      tof = 1000;
      offer_clusters(8, tof, 0.0, 0.0);
      check("after test mode");
      check_counters("after test mode");
    endtask

  endclass

  //----------------------------------------------------------------------------
  // Run selection
  //----------------------------------------------------------------------------

  initial begin : main
    mg_evb_runs runs;
    int         seed;

    scoreboard = new();
    runs       = new();
    image_reset();
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "";

    case (test_name)
      "workload":     runs.run_workload();
      "capacity":     runs.run_capacity();
      "registers":    runs.run_registers();
      "windows":      runs.run_windows();
      "pulses":       runs.run_pulses();
      "reset_evt":    runs.run_reset_evt();
      "reset_core":   runs.run_reset_core();
      "reset_sweep":  runs.run_reset_sweep();
      "reset_race":   runs.run_reset_race();
      "reset_both":   runs.run_reset_both();
      "backpressure": runs.run_backpressure();
      "capture":      runs.run_capture();
      default:        error($sformatf("unknown run '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
