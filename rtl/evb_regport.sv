//------------------------------------------------------------------------------
// evb_regport.sv : register handshake, configuration and counters
//------------------------------------------------------------------------------

module evb_regport #(
  parameter int WINDOW_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        count_late_wire,
  input  logic        count_late_grid,
  input  logic        count_no_pulse_wire,
  input  logic        count_no_pulse_grid,
  input  logic [7:0]  count_window_late,
  input  logic [7:0]  count_window_overflow,
  input  logic [3:0]  count_rejected,
  input  logic [3:0]  count_unpaired,
  input  logic [3:0]  count_event,
  output logic [11:0] cfg_window_length,
  output logic [9:0]  cfg_empty_wait,
  output logic [4:0]  cfg_share_ratio,
  output logic [7:0]  cfg_grid_count,
  output logic [83:0] cfg_module_base
);

  //----------------------------------------------------------------------------
  // Register map
  //----------------------------------------------------------------------------

  localparam logic [7:0]  ADDRESS_ID            = 8'h00;
  localparam logic [7:0]  ADDRESS_DEPTH         = 8'h01;
  localparam logic [7:0]  ADDRESS_WINDOW_LENGTH = 8'h04;
  localparam logic [7:0]  ADDRESS_EMPTY_WAIT    = 8'h05;
  localparam logic [7:0]  ADDRESS_SHARE_RATIO   = 8'h06;
  localparam logic [7:0]  ADDRESS_GRID_COUNT    = 8'h07;
  localparam logic [7:0]  ADDRESS_MODULE_BASE   = 8'h08;
  localparam logic [7:0]  ADDRESS_COUNTER       = 8'h10;

  localparam logic [31:0] ID_VALUE              = 32'h4D47_0100;
  localparam logic [11:0] RESET_WINDOW_LENGTH   = 12'd16;
  localparam logic [9:0]  RESET_EMPTY_WAIT      = 10'd64;
  localparam logic [4:0]  RESET_SHARE_RATIO     = 5'd8;
  localparam logic [7:0]  RESET_GRID_COUNT      = 8'd16;

  // Counter order follows the addresses from ADDRESS_COUNTER
  localparam int COUNTERS              = 9;
  localparam int COUNT_LATE_WIRE       = 0;
  localparam int COUNT_LATE_GRID       = 1;
  localparam int COUNT_NO_PULSE_WIRE   = 2;
  localparam int COUNT_NO_PULSE_GRID   = 3;
  localparam int COUNT_WINDOW_LATE     = 4;
  localparam int COUNT_WINDOW_OVERFLOW = 5;
  localparam int COUNT_REJECTED        = 6;
  localparam int COUNT_UNPAIRED        = 7;
  localparam int COUNT_EVENTS          = 8;

  logic        request;
  logic        start;
  logic        command_pending;
  logic        clk_command;
  logic        command_write;
  logic [7:0]  command_address;
  logic [20:0] command_data;
  logic        write_strobe;
  logic        read_strobe;
  logic [31:0] read_value;
  logic        clk_read;
  logic [3:0]  increment_next [COUNTERS];
  logic [31:0] counter        [COUNTERS];
  logic [20:0] module_base    [4];

  //----------------------------------------------------------------------------
  // Handshake
  //----------------------------------------------------------------------------

  evb_sync #(
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (reg_req),
    .data_out (request)
  );

  assign start = request && !command_pending && !reg_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_pending <= 1'b0;
      reg_ack         <= 1'b0;
    end else begin
      command_pending <= start;
      reg_ack         <= command_pending || (reg_ack && request);
    end
  end

  // The requester holds write, address and data from the rise of reg_req, so
  // they are stable when the synchronized request opens this gate.
  evb_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .clk_gated   (clk_command)
  );

  always_ff @(posedge clk_command) begin
    command_write   <= reg_write;
    command_address <= reg_addr;
    command_data    <= reg_wdata[20:0];
  end

  assign write_strobe = command_pending && command_write;
  assign read_strobe  = command_pending && !command_write;

  //----------------------------------------------------------------------------
  // Configuration registers
  //----------------------------------------------------------------------------

  evb_config_register #(
    .WIDTH       (12),
    .RESET_VALUE (RESET_WINDOW_LENGTH)
  ) u_window_length (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .load       (write_strobe && (command_address == ADDRESS_WINDOW_LENGTH)),
    .load_value (command_data[11:0]),
    .value      (cfg_window_length)
  );

  evb_config_register #(
    .WIDTH       (10),
    .RESET_VALUE (RESET_EMPTY_WAIT)
  ) u_empty_wait (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .load       (write_strobe && (command_address == ADDRESS_EMPTY_WAIT)),
    .load_value (command_data[9:0]),
    .value      (cfg_empty_wait)
  );

  evb_config_register #(
    .WIDTH       (5),
    .RESET_VALUE (RESET_SHARE_RATIO)
  ) u_share_ratio (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .load       (write_strobe && (command_address == ADDRESS_SHARE_RATIO)),
    .load_value (command_data[4:0]),
    .value      (cfg_share_ratio)
  );

  evb_config_register #(
    .WIDTH       (8),
    .RESET_VALUE (RESET_GRID_COUNT)
  ) u_grid_count (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .load       (write_strobe && (command_address == ADDRESS_GRID_COUNT)),
    .load_value (command_data[7:0]),
    .value      (cfg_grid_count)
  );

  for (genvar module_index = 0; module_index < 4; module_index++) begin : g_module_base
    evb_config_register #(
      .WIDTH       (21),
      .RESET_VALUE (21'd0)
    ) u_base (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .load       (write_strobe && (command_address == ADDRESS_MODULE_BASE + 8'(module_index))),
      .load_value (command_data[20:0]),
      .value      (module_base[module_index])
    );

    assign cfg_module_base[module_index*21 +: 21] = module_base[module_index];
  end

  //----------------------------------------------------------------------------
  // Counters
  //----------------------------------------------------------------------------

  // Increments are summed and registered one cycle ahead of the counters
  assign increment_next[COUNT_LATE_WIRE]       = {3'd0, count_late_wire};
  assign increment_next[COUNT_LATE_GRID]       = {3'd0, count_late_grid};
  assign increment_next[COUNT_NO_PULSE_WIRE]   = {3'd0, count_no_pulse_wire};
  assign increment_next[COUNT_NO_PULSE_GRID]   = {3'd0, count_no_pulse_grid};
  assign increment_next[COUNT_WINDOW_LATE]     = {2'd0, count_window_late[1:0]}
                                               + {2'd0, count_window_late[3:2]}
                                               + {2'd0, count_window_late[5:4]}
                                               + {2'd0, count_window_late[7:6]};
  assign increment_next[COUNT_WINDOW_OVERFLOW] = {2'd0, count_window_overflow[1:0]}
                                               + {2'd0, count_window_overflow[3:2]}
                                               + {2'd0, count_window_overflow[5:4]}
                                               + {2'd0, count_window_overflow[7:6]};
  assign increment_next[COUNT_REJECTED]        = {3'd0, count_rejected[0]}
                                               + {3'd0, count_rejected[1]}
                                               + {3'd0, count_rejected[2]}
                                               + {3'd0, count_rejected[3]};
  assign increment_next[COUNT_UNPAIRED]        = {3'd0, count_unpaired[0]}
                                               + {3'd0, count_unpaired[1]}
                                               + {3'd0, count_unpaired[2]}
                                               + {3'd0, count_unpaired[3]};
  assign increment_next[COUNT_EVENTS]          = {3'd0, count_event[0]}
                                               + {3'd0, count_event[1]}
                                               + {3'd0, count_event[2]}
                                               + {3'd0, count_event[3]};

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic [3:0]  increment;
    logic        clear;
    logic        clk_counter;
    logic [31:0] value;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        increment <= 4'd0;
      end else begin
        increment <= increment_next[index];
      end
    end

    // A clear in the same cycle as an increment wins, and the increment is lost
    assign clear = write_strobe && (command_address == ADDRESS_COUNTER + 8'(index));

    evb_clock_gate u_gate (
      .clk         (clk),
      .enable      (clear || (increment != 4'd0)),
      .test_enable (scan_en),
      .clk_gated   (clk_counter)
    );

    always_ff @(posedge clk_counter or negedge rst_n) begin
      if (!rst_n) begin
        value <= 32'd0;
      end else if (clear) begin
        value <= 32'd0;
      end else begin
        value <= value + {28'd0, increment};
      end
    end

    assign counter[index] = value;
  end

  //----------------------------------------------------------------------------
  // Read data
  //----------------------------------------------------------------------------

  always_comb begin
    case (command_address)
      ADDRESS_ID:                                   read_value = ID_VALUE;
      ADDRESS_DEPTH:                                read_value = {28'd0, 4'(WINDOW_DEPTH)};
      ADDRESS_WINDOW_LENGTH:                        read_value = {20'd0, cfg_window_length};
      ADDRESS_EMPTY_WAIT:                           read_value = {22'd0, cfg_empty_wait};
      ADDRESS_SHARE_RATIO:                          read_value = {27'd0, cfg_share_ratio};
      ADDRESS_GRID_COUNT:                           read_value = {24'd0, cfg_grid_count};
      ADDRESS_MODULE_BASE + 8'd0:                   read_value = {11'd0, module_base[0]};
      ADDRESS_MODULE_BASE + 8'd1:                   read_value = {11'd0, module_base[1]};
      ADDRESS_MODULE_BASE + 8'd2:                   read_value = {11'd0, module_base[2]};
      ADDRESS_MODULE_BASE + 8'd3:                   read_value = {11'd0, module_base[3]};
      ADDRESS_COUNTER + 8'(COUNT_LATE_WIRE):        read_value = counter[COUNT_LATE_WIRE];
      ADDRESS_COUNTER + 8'(COUNT_LATE_GRID):        read_value = counter[COUNT_LATE_GRID];
      ADDRESS_COUNTER + 8'(COUNT_NO_PULSE_WIRE):    read_value = counter[COUNT_NO_PULSE_WIRE];
      ADDRESS_COUNTER + 8'(COUNT_NO_PULSE_GRID):    read_value = counter[COUNT_NO_PULSE_GRID];
      ADDRESS_COUNTER + 8'(COUNT_WINDOW_LATE):      read_value = counter[COUNT_WINDOW_LATE];
      ADDRESS_COUNTER + 8'(COUNT_WINDOW_OVERFLOW):  read_value = counter[COUNT_WINDOW_OVERFLOW];
      ADDRESS_COUNTER + 8'(COUNT_REJECTED):         read_value = counter[COUNT_REJECTED];
      ADDRESS_COUNTER + 8'(COUNT_UNPAIRED):         read_value = counter[COUNT_UNPAIRED];
      ADDRESS_COUNTER + 8'(COUNT_EVENTS):           read_value = counter[COUNT_EVENTS];
      default:                                      read_value = 32'd0;
    endcase
  end

  evb_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_strobe),
    .test_enable (scan_en),
    .clk_gated   (clk_read)
  );

  always_ff @(posedge clk_read or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= 32'd0;
    end else begin
      reg_rdata <= read_value;
    end
  end

endmodule
