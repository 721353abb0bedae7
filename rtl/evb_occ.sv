//------------------------------------------------------------------------------
// evb_occ.sv : on-chip clock controller of one domain
//------------------------------------------------------------------------------

module evb_occ #(
  parameter logic CAPTURE_SELECT = 1'b0
) (
  input  logic clk_functional,
  input  logic clk_shift,
  input  logic test_mode,
  input  logic scan_en,
  input  logic test_capture_sel,
  output logic clk_out
);

  localparam logic [1:0] STATE_IDLE  = 2'd0;
  localparam logic [1:0] STATE_SHIFT = 2'd1;
  localparam logic [1:0] STATE_WAIT  = 2'd2;
  localparam logic [1:0] STATE_PULSE = 2'd3;

  logic       shift_active;
  logic       selected;
  logic [1:0] state;
  logic [1:0] count;
  logic       gate_open;
  logic       clk_pulse;
  logic       clk_test;

  //----------------------------------------------------------------------------
  // Capture sequencer
  //----------------------------------------------------------------------------

  // Held clear while test_mode is low, so every test session starts from idle
  // whatever state the flops powered up in.
  evb_sync #(
    .RESET_VALUE (1'b0)
  ) u_scan_en_sync (
    .clk      (clk_functional),
    .rst_n    (test_mode),
    .data_in  (scan_en),
    .data_out (shift_active)
  );

  assign selected = test_capture_sel == CAPTURE_SELECT;

  always_ff @(posedge clk_functional or negedge test_mode) begin
    if (!test_mode) begin
      state     <= STATE_IDLE;
      count     <= 2'd0;
      gate_open <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (shift_active) begin
            state <= STATE_SHIFT;
          end
        end
        STATE_SHIFT: begin
          if (!shift_active) begin
            state <= STATE_WAIT;
            count <= 2'd0;
          end
        end
        STATE_WAIT: begin
          if (count == 2'd2) begin
            state     <= selected ? STATE_PULSE : STATE_IDLE;
            count     <= 2'd0;
            gate_open <= selected;
          end else begin
            count <= count + 2'd1;
          end
        end
        STATE_PULSE: begin
          if (count == 2'd1) begin
            state     <= STATE_IDLE;
            gate_open <= 1'b0;
          end else begin
            count <= count + 2'd1;
          end
        end
      endcase
    end
  end

  //----------------------------------------------------------------------------
  // Clock path
  //----------------------------------------------------------------------------

  evb_pulse_gate u_gate (
    .clk       (clk_functional),
    .enable    (gate_open),
    .clk_gated (clk_pulse)
  );

  // scan_en changes only while clk_shift is low and the gate is closed, so
  // this multiplexer switches between two low inputs and makes no runt.
  evb_clock_mux u_shift_mux (
    .clk_0   (clk_pulse),
    .clk_1   (clk_shift),
    .select  (scan_en),
    .clk_out (clk_test)
  );

  evb_clock_mux u_mode_mux (
    .clk_0   (clk_functional),
    .clk_1   (clk_test),
    .select  (test_mode),
    .clk_out (clk_out)
  );

endmodule
