//------------------------------------------------------------------------------
// capture_sim_tb.v : capture pulses at the clock controller outputs
//------------------------------------------------------------------------------

`timescale 1ns/1ps

module capture_sim_tb;

  localparam real    CORE_PERIOD   = 13.333;
  localparam real    EVT_PERIOD    = 11.356;
  localparam real    SHIFT_HALF    = 20.0;
  localparam integer SHIFT_CYCLES  = 4;
  localparam real    CAPTURE_TIME  = 300.0;
  localparam real    RUNT_SHARE    = 0.4;
  localparam real    PERIOD_MARGIN = 0.01;
  localparam integer START_CYCLES  = 8;
  localparam integer EDGE_LIMIT    = 64;

  reg         clk_core         = 1'b0;
  reg         clk_evt          = 1'b0;
  reg         clk_shift        = 1'b0;
  reg         test_mode        = 1'b0;
  reg         scan_en          = 1'b0;
  reg         test_capture_sel = 1'b0;
  reg  [15:0] scan_in          = 16'd0;
  wire [15:0] scan_out;

  integer seed;
  integer failures;
  integer captures;
  integer offset_index;
  integer selection;
  real    scan_en_fall;

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  always #(EVT_PERIOD / 2.0)  clk_evt  = ~clk_evt;

  //----------------------------------------------------------------------------
  // Design
  //----------------------------------------------------------------------------

  // The reset pins are held inactive in the test modes.
  mg_evb dut (
    .clk_core         (clk_core),
    .clk_evt          (clk_evt),
    .clk_shift        (clk_shift),
    .rst_core_n       (1'b1),
    .rst_evt_n        (1'b1),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .test_capture_sel (test_capture_sel),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .evt_wire_valid   (1'b0),
    .evt_wire_data    (48'd0),
    .evt_wire_ready   (),
    .evt_grid_valid   (1'b0),
    .evt_grid_data    (48'd0),
    .evt_grid_ready   (),
    .evt_t0_strobe    (1'b0),
    .evt_pulse_time   (27'd0),
    .out_valid        (),
    .out_data         (),
    .out_ready        (1'b0),
    .bm_in_valid      (1'b0),
    .bm_in_data       (96'd0),
    .bm_out_valid     (),
    .bm_out_data      (),
    .reg_req          (1'b0),
    .reg_write        (1'b0),
    .reg_addr         (8'd0),
    .reg_wdata        (32'd0),
    .reg_ack          (),
    .reg_rdata        ()
  );

  //----------------------------------------------------------------------------
  // Domain clock probes
  //----------------------------------------------------------------------------

  wire clk_core_domain = dut.\u_occ_core.u_mode_mux.u_cell .X;
  wire clk_evt_domain  = dut.\u_occ_evt.u_mode_mux.u_cell .X;

  reg     recording = 1'b0;
  real    core_time  [0:EDGE_LIMIT-1];
  reg     core_level [0:EDGE_LIMIT-1];
  integer core_count;
  real    evt_time   [0:EDGE_LIMIT-1];
  reg     evt_level  [0:EDGE_LIMIT-1];
  integer evt_count;

  always @(clk_core_domain) begin
    if (recording) begin
      if (core_count < EDGE_LIMIT) begin
        core_time[core_count]  = $realtime;
        core_level[core_count] = clk_core_domain;
      end
      core_count = core_count + 1;
    end
  end

  always @(clk_evt_domain) begin
    if (recording) begin
      if (evt_count < EDGE_LIMIT) begin
        evt_time[evt_count]  = $realtime;
        evt_level[evt_count] = clk_evt_domain;
      end
      evt_count = evt_count + 1;
    end
  end

  //----------------------------------------------------------------------------
  // Pulse checks
  //----------------------------------------------------------------------------

  task fail;
    input [8*160-1:0] message;
    begin
      $display("FAIL: capture %0d (%s domain): %0s", captures,
               selection ? "clk_evt" : "clk_core", message);
      failures = failures + 1;
    end
  endtask

  real    edge_time  [0:EDGE_LIMIT-1];
  reg     edge_level [0:EDGE_LIMIT-1];
  integer edge_count;

  task take_core;
    integer index;
    begin
      edge_count = core_count;
      for (index = 0; index < EDGE_LIMIT; index = index + 1) begin
        edge_time[index]  = core_time[index];
        edge_level[index] = core_level[index];
      end
    end
  endtask

  task take_evt;
    integer index;
    begin
      edge_count = evt_count;
      for (index = 0; index < EDGE_LIMIT; index = index + 1) begin
        edge_time[index]  = evt_time[index];
        edge_level[index] = evt_level[index];
      end
    end
  endtask

  // Exactly rise, fall, rise, fall at the functional period, every phase at
  // least RUNT_SHARE of it, the first rise within START_CYCLES of scan_en
  // falling.
  task check_selected;
    input real period;
    integer         index;
    integer         rises;
    real            width;
    reg [8*160-1:0] text;
    begin
      rises = 0;
      for (index = 0; index < edge_count && index < EDGE_LIMIT; index = index + 1) begin
        if (edge_level[index] === 1'b1) begin
          rises = rises + 1;
        end else if (edge_level[index] !== 1'b0) begin
          $sformat(text, "clock unknown at %0.3f ns", edge_time[index]);
          fail(text);
        end
        if (index > 0) begin
          width = edge_time[index] - edge_time[index-1];
          if (width < RUNT_SHARE * period) begin
            $sformat(text, "runt: %s for %0.3f ns from %0.3f ns", edge_level[index-1] ? "high" : "low",
                     width, edge_time[index-1]);
            fail(text);
          end
        end
      end

      if (rises != 2 || edge_count != 4) begin
        $sformat(text, "%0d pulses and %0d edges, expected 2 and 4", rises, edge_count);
        fail(text);
      end else if (edge_level[0] !== 1'b1 || edge_level[2] !== 1'b1) begin
        fail("edges out of order");
      end else begin
        if (edge_time[0] - scan_en_fall > START_CYCLES * period) begin
          $sformat(text, "first pulse %0.3f ns after scan_en fell", edge_time[0] - scan_en_fall);
          fail(text);
        end
        width = edge_time[2] - edge_time[0];
        if (width < period * (1.0 - PERIOD_MARGIN) || width > period * (1.0 + PERIOD_MARGIN)) begin
          $sformat(text, "pulses %0.3f ns apart, period %0.3f ns", width, period);
          fail(text);
        end
        $display("            rises %7.3f and %7.3f ns later, high for %6.3f and %6.3f ns",
                 edge_time[0] - scan_en_fall, edge_time[2] - scan_en_fall,
                 edge_time[1] - edge_time[0], edge_time[3] - edge_time[2]);
      end
    end
  endtask

  task check_quiet;
    input [8*8-1:0] name;
    reg [8*160-1:0] text;
    begin
      if (edge_count != 0) begin
        $sformat(text, "%0d edges on %0s, first at %0.3f ns", edge_count, name, edge_time[0]);
        fail(text);
      end
    end
  endtask

  task check_capture;
    begin
      $display("capture %0d : %s selected, scan_en fell at %8.3f ns, %0d clk_core and %0d clk_evt edges",
               captures, selection ? "clk_evt " : "clk_core", scan_en_fall, core_count, evt_count);
      if (selection == 0) begin
        take_core;
        check_selected(CORE_PERIOD);
        take_evt;
        check_quiet("clk_evt");
      end else begin
        take_evt;
        check_selected(EVT_PERIOD);
        take_core;
        check_quiet("clk_core");
      end
    end
  endtask

  //----------------------------------------------------------------------------
  // Shift and capture
  //----------------------------------------------------------------------------

  task shift;
    integer cycle;
    begin
      for (cycle = 0; cycle < SHIFT_CYCLES; cycle = cycle + 1) begin
        scan_in = $random(seed);
        #(SHIFT_HALF) clk_shift = 1'b1;
        #(SHIFT_HALF) clk_shift = 1'b0;
      end
    end
  endtask

  // The window runs from scan_en falling to half a shift period after it
  // rises, with clk_shift low throughout, so both switches of the shift
  // multiplexer are seen.
  task capture;
    input real offset;
    begin
      captures = captures + 1;
      shift;
      #(offset);
      core_count   = 0;
      evt_count    = 0;
      recording    = 1'b1;
      scan_en      = 1'b0;
      scan_en_fall = $realtime;
      #(CAPTURE_TIME);
      scan_en = 1'b1;
      #(SHIFT_HALF);
      recording = 1'b0;
      check_capture;
    end
  endtask

  initial begin
    failures = 0;
    captures = 0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    // Controllers cleared, then shift mode
    #200 scan_en = 1'b1;
    #20  test_mode = 1'b1;
    #200;

    // Both domains, three phases of scan_en
    for (selection = 0; selection < 2; selection = selection + 1) begin
      test_capture_sel = selection;
      for (offset_index = 0; offset_index < 3; offset_index = offset_index + 1) begin
        capture(3.0 + 4.1 * offset_index);
      end
    end

    $display("capture_sim: %0d failures", failures);
    $finish;
  end

endmodule
