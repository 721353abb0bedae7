//------------------------------------------------------------------------------
// scan_flush_tb.v : random data through the sixteen scan chains
//------------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_flush_tb;

  localparam integer CHAIN_COUNT  = 16;
  localparam integer LENGTH_LIMIT = 4096;
  localparam real    SHIFT_HALF   = 20.0;

  reg         clk_shift = 1'b0;
  reg         test_mode = 1'b0;
  reg         scan_en   = 1'b0;
  reg  [15:0] scan_in   = 16'd0;
  wire [15:0] scan_out;

  integer chain_length [0:CHAIN_COUNT-1];
  reg     sent         [0:CHAIN_COUNT*2*LENGTH_LIMIT-1];
  integer compared     [0:CHAIN_COUNT-1];
  integer mismatches   [0:CHAIN_COUNT-1];
  integer first_miss   [0:CHAIN_COUNT-1];

  reg [1023:0] length_file;
  integer      seed;
  integer      longest;
  integer      cycles;
  integer      cycle;
  integer      chain;
  integer      failures;
  reg          expected;

  //----------------------------------------------------------------------------
  // Design
  //----------------------------------------------------------------------------

  // The functional clocks stay low, since both controllers pass clk_shift
  // in shift mode.
  mg_evb dut (
    .clk_core         (1'b0),
    .clk_evt          (1'b0),
    .clk_shift        (clk_shift),
    .rst_core_n       (1'b1),
    .rst_evt_n        (1'b1),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .test_capture_sel (1'b0),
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
  // Flush
  //----------------------------------------------------------------------------

  initial begin
    failures = 0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("lengths=%s", length_file)) begin
      $display("ERROR: no +lengths file");
      $finish;
    end

    // Chain lengths
    for (chain = 0; chain < CHAIN_COUNT; chain = chain + 1) begin
      chain_length[chain] = 0;
      compared[chain]     = 0;
      mismatches[chain]   = 0;
      first_miss[chain]   = -1;
    end
    $readmemh(length_file, chain_length);
    longest = 0;
    for (chain = 0; chain < CHAIN_COUNT; chain = chain + 1) begin
      if (chain_length[chain] < 1 || chain_length[chain] > LENGTH_LIMIT) begin
        $display("ERROR: chain %0d has a length of %0d", chain, chain_length[chain]);
        $finish;
      end
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
    end
    cycles = 2 * longest;

    // Controllers cleared, then shift mode
    #100 scan_en = 1'b1;
    #100 test_mode = 1'b1;
    #100;

    // Shift and compare
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAIN_COUNT; chain = chain + 1) begin
        scan_in[chain] = $random(seed);
        sent[chain*2*LENGTH_LIMIT + cycle] = scan_in[chain];
      end

      #(SHIFT_HALF) clk_shift = 1'b1;
      #(SHIFT_HALF) clk_shift = 1'b0;

      for (chain = 0; chain < CHAIN_COUNT; chain = chain + 1) begin
        if (cycle >= chain_length[chain] - 1) begin
          expected = sent[chain*2*LENGTH_LIMIT + cycle - chain_length[chain] + 1];
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== expected) begin
            mismatches[chain] = mismatches[chain] + 1;
            if (first_miss[chain] < 0) begin
              first_miss[chain] = cycle;
            end
          end
        end
      end
    end

    // Verdict
    for (chain = 0; chain < CHAIN_COUNT; chain = chain + 1) begin
      $display("chain %2d : %4d flops, %4d bits compared, %4d mismatches",
               chain, chain_length[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0) begin
        $display("FAIL: chain %0d first differs at shift cycle %0d", chain, first_miss[chain]);
        failures = failures + 1;
      end
      if (compared[chain] <= chain_length[chain]) begin
        $display("FAIL: chain %0d compared %0d bits, fewer than its flops", chain, compared[chain]);
        failures = failures + 1;
      end
    end
    $display("scan_flush: %0d failures", failures);
    $finish;
  end

endmodule
