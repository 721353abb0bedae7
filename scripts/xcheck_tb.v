//------------------------------------------------------------------------------
// xcheck_tb.v : control outputs known once reset has acted
//------------------------------------------------------------------------------

`timescale 1ns/1ps

module xcheck_tb;

  localparam real    CORE_PERIOD  = 13.333;
  localparam real    EVT_PERIOD   = 11.356;
  localparam integer RESET_CYCLES = 20;
  localparam integer RESET_SETTLE = 4;
  localparam integer IDLE_CYCLES  = 60;
  localparam integer DRAIN_CYCLES = 300;
  localparam integer HIT_COUNT    = 8;
  localparam integer ACK_LIMIT    = 40;

  reg          clk_core       = 1'b0;
  reg          clk_evt        = 1'b0;
  reg          rst_core_n     = 1'b1;
  reg          rst_evt_n      = 1'b1;
  reg          evt_wire_valid = 1'b0;
  reg  [47:0]  evt_wire_data  = 48'd0;
  wire         evt_wire_ready;
  reg          evt_grid_valid = 1'b0;
  reg  [47:0]  evt_grid_data  = 48'd0;
  wire         evt_grid_ready;
  reg          evt_t0_strobe  = 1'b0;
  reg  [26:0]  evt_pulse_time = 27'd0;
  wire         out_valid;
  wire [63:0]  out_data;
  reg          out_ready      = 1'b0;
  reg          bm_in_valid    = 1'b0;
  reg  [95:0]  bm_in_data     = 96'd0;
  wire         bm_out_valid;
  wire [95:0]  bm_out_data;
  reg          reg_req        = 1'b0;
  reg          reg_write      = 1'b0;
  reg  [7:0]   reg_addr       = 8'd0;
  reg  [31:0]  reg_wdata      = 32'd0;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire [15:0]  scan_out;

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  always #(EVT_PERIOD / 2.0)  clk_evt  = ~clk_evt;

  //----------------------------------------------------------------------------
  // Design
  //----------------------------------------------------------------------------

  mg_evb dut (
    .clk_core         (clk_core),
    .clk_evt          (clk_evt),
    .clk_shift        (1'b0),
    .rst_core_n       (rst_core_n),
    .rst_evt_n        (rst_evt_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .test_capture_sel (1'b0),
    .scan_in          (16'd0),
    .scan_out         (scan_out),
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
    .reg_rdata        (reg_rdata)
  );

  //----------------------------------------------------------------------------
  // Unknown control outputs
  //----------------------------------------------------------------------------

  localparam integer OUTPUT_COUNT = 6;

  reg         checking = 1'b0;
  integer     unknown_count [0:OUTPUT_COUNT-1];
  real        first_unknown [0:OUTPUT_COUNT-1];
  reg [127:0] output_name   [0:OUTPUT_COUNT-1];
  integer     failures;
  integer     index;

  initial begin
    output_name[0] = "evt_wire_ready";
    output_name[1] = "evt_grid_ready";
    output_name[2] = "out_valid";
    output_name[3] = "bm_out_valid";
    output_name[4] = "reg_ack";
    output_name[5] = "scan_out";
    for (index = 0; index < OUTPUT_COUNT; index = index + 1) begin
      unknown_count[index] = 0;
      first_unknown[index] = 0.0;
    end
  end

  task sample;
    input integer which;
    input         known;
    begin
      if (checking && !known) begin
        if (unknown_count[which] == 0) begin
          first_unknown[which] = $realtime;
        end
        unknown_count[which] = unknown_count[which] + 1;
      end
    end
  endtask

  // Samples on the falling edges
  always @(negedge clk_evt) begin
    sample(0, ^evt_wire_ready !== 1'bx);
    sample(1, ^evt_grid_ready !== 1'bx);
  end

  always @(negedge clk_core) begin
    sample(2, ^out_valid !== 1'bx);
    sample(3, ^bm_out_valid !== 1'bx);
    sample(4, ^reg_ack !== 1'bx);
    sample(5, ^scan_out !== 1'bx);
  end

  //----------------------------------------------------------------------------
  // Traffic
  //----------------------------------------------------------------------------

  integer events;
  integer hits_sent;
  integer cycle;

  always @(posedge clk_core) begin
    if (out_valid === 1'b1 && out_ready === 1'b1) begin
      events = events + 1;
    end
  end

  task send_hits;
    integer      hit;
    reg [1:0]    module_number;
    reg [26:0]   timestamp;
    begin
      @(posedge clk_evt) #1;
      evt_t0_strobe  = 1'b1;
      evt_pulse_time = 27'd1000;
      @(posedge clk_evt) #1;
      evt_t0_strobe = 1'b0;

      for (hit = 0; hit < HIT_COUNT; hit = hit + 1) begin
        module_number  = hit;
        timestamp      = 1100 + 40 * hit;
        evt_wire_valid = 1'b1;
        evt_wire_data  = {module_number, 7'd20, 12'd900, timestamp};
        evt_grid_valid = 1'b1;
        evt_grid_data  = {module_number, 7'd60, 12'd700, timestamp + 27'd2};
        @(posedge clk_evt);
        while (evt_wire_ready !== 1'b1 || evt_grid_ready !== 1'b1) begin
          @(posedge clk_evt);
        end
        #1;
        hits_sent = hits_sent + 1;
      end
      evt_wire_valid = 1'b0;
      evt_grid_valid = 1'b0;
    end
  endtask

  task beam_monitor;
    integer word;
    begin
      for (word = 0; word < 4; word = word + 1) begin
        @(posedge clk_core) #1;
        bm_in_valid = 1'b1;
        bm_in_data  = {3{word[31:0] ^ 32'h5A5A_0F0F}};
      end
      @(posedge clk_core) #1;
      bm_in_valid = 1'b0;
    end
  endtask

  task register_access;
    input         write;
    input [7:0]   address;
    input [31:0]  data;
    integer wait_cycles;
    begin
      reg_write = write;
      reg_addr  = address;
      reg_wdata = data;
      #3 reg_req = 1'b1;
      wait_cycles = 0;
      while (reg_ack !== 1'b1 && wait_cycles < ACK_LIMIT) begin
        @(posedge clk_core) #2;
        wait_cycles = wait_cycles + 1;
      end
      if (reg_ack !== 1'b1) begin
        $display("FAIL: no reg_ack for address 0x%02h", address);
        failures = failures + 1;
      end
      reg_req = 1'b0;
      wait_cycles = 0;
      while (reg_ack !== 1'b0 && wait_cycles < ACK_LIMIT) begin
        @(posedge clk_core) #2;
        wait_cycles = wait_cycles + 1;
      end
    end
  endtask

  //----------------------------------------------------------------------------
  // Sequence
  //----------------------------------------------------------------------------

  initial begin
    failures  = 0;
    events    = 0;
    hits_sent = 0;

    // Both resets
    #20;
    rst_core_n = 1'b0;
    rst_evt_n  = 1'b0;

    // Outputs are judged once the clears and the synchronizers have acted,
    // a few core cycles into the reset.
    repeat (RESET_SETTLE) @(negedge clk_core);
    checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk_core);
    #2.1 rst_evt_n = 1'b1;
    #4.7 rst_core_n = 1'b1;

    // Idle, then a little traffic
    repeat (IDLE_CYCLES) @(posedge clk_core);
    register_access(1'b1, 8'h05, 32'd16);
    register_access(1'b0, 8'h00, 32'd0);
    $display("ID register read as 0x%08h", reg_rdata);
    out_ready = 1'b1;
    fork
      send_hits;
      beam_monitor;
    join
    for (cycle = 0; cycle < DRAIN_CYCLES; cycle = cycle + 1) begin
      @(posedge clk_core) #1;
      out_ready = cycle % 7 != 3;
    end
    register_access(1'b0, 8'h18, 32'd0);
    $display("EVENTS register read as %0d, %0d events taken, %0d hit pairs sent", reg_rdata, events, hits_sent);

    // Verdict
    for (index = 0; index < OUTPUT_COUNT; index = index + 1) begin
      if (unknown_count[index] != 0) begin
        $display("FAIL: %0s unknown in %0d samples, first at %0.3f ns",
                 output_name[index], unknown_count[index], first_unknown[index]);
        failures = failures + 1;
      end else begin
        $display("%0s known in every sample", output_name[index]);
      end
    end
    $display("xcheck: %0d failures", failures);
    $finish;
  end

endmodule
