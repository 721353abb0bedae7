//------------------------------------------------------------------------------
// evb_hit_fifo.sv : 16-entry hit FIFO from clk_evt to clk_core
//------------------------------------------------------------------------------

module evb_hit_fifo (
  input  logic        clk_write,
  input  logic        rst_write_n,
  input  logic        rst_write_pointer_n,
  input  logic        clk_read,
  input  logic        rst_read_n,
  input  logic        rst_read_pointer_n,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [53:0] write_data,
  input  logic [1:0]  write_pending,
  output logic        write_ready,
  output logic        read_valid,
  output logic [53:0] read_data,
  input  logic        read_pop
);

  logic [4:0]  write_pointer;
  logic [4:0]  write_pointer_next;
  logic [4:0]  write_gray;
  logic [4:0]  read_gray_seen;
  logic [4:0]  read_pointer_seen;
  logic [4:0]  used;
  logic [5:0]  committed;
  logic        read_running;
  logic [15:0] entry_load;
  logic [15:0] entry_clock;
  logic [53:0] entry [16];
  logic [4:0]  read_pointer;
  logic [4:0]  read_pointer_next;
  logic [4:0]  read_gray;
  logic [4:0]  write_gray_seen;
  logic [4:0]  write_pointer_seen;

  //----------------------------------------------------------------------------
  // Write pointer
  //----------------------------------------------------------------------------

  // Both pointers clear only while both reset pins are low, so a reset of one
  // domain alone never moves a pointer that the other domain decodes.
  assign write_pointer_next = write_pointer + {4'd0, write_valid};

  always_ff @(posedge clk_write or negedge rst_write_pointer_n) begin
    if (!rst_write_pointer_n) begin
      write_pointer <= 5'd0;
      write_gray    <= 5'd0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  //----------------------------------------------------------------------------
  // Storage
  //----------------------------------------------------------------------------

  for (genvar index = 0; index < 16; index++) begin : g_entry
    assign entry_load[index] = write_valid && (write_pointer[3:0] == 4'(index));

    evb_clock_gate u_gate (
      .clk         (clk_write),
      .enable      (entry_load[index]),
      .test_enable (scan_en),
      .clk_gated   (entry_clock[index])
    );

    logic [53:0] word;

    always_ff @(posedge entry_clock[index]) begin
      word <= write_data;
    end

    assign entry[index] = word;
  end

  //----------------------------------------------------------------------------
  // Write side flow control
  //----------------------------------------------------------------------------

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_read_gray_sync
    evb_sync #(
      .RESET_VALUE (1'b0)
    ) u_sync (
      .clk      (clk_write),
      .rst_n    (rst_write_pointer_n),
      .data_in  (read_gray[bit_index]),
      .data_out (read_gray_seen[bit_index])
    );

    assign read_pointer_seen[bit_index] = ^read_gray_seen[4:bit_index];
  end

  // The core domain's reset reaches this side only through this synchronizer.
  evb_sync #(
    .RESET_VALUE (1'b0)
  ) u_read_running_sync (
    .clk      (clk_write),
    .rst_n    (rst_write_n),
    .data_in  (rst_read_n),
    .data_out (read_running)
  );

  // Ready leaves room for the hits in the ingest stages and for one more hit
  // taken at the edge that loads this register.
  assign used      = write_pointer - read_pointer_seen;
  assign committed = {1'b0, used} + {4'd0, write_pending} + {5'd0, write_ready};

  always_ff @(posedge clk_write or negedge rst_write_n) begin
    if (!rst_write_n) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= read_running && (committed < 6'd16);
    end
  end

  //----------------------------------------------------------------------------
  // Read side
  //----------------------------------------------------------------------------

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_write_gray_sync
    evb_sync #(
      .RESET_VALUE (1'b0)
    ) u_sync (
      .clk      (clk_read),
      .rst_n    (rst_read_pointer_n),
      .data_in  (write_gray[bit_index]),
      .data_out (write_gray_seen[bit_index])
    );

    assign write_pointer_seen[bit_index] = ^write_gray_seen[4:bit_index];
  end

  // While the core domain is in reset the read pointer follows the
  // synchronized write pointer, which empties the FIFO without a jump.
  assign read_pointer_next = rst_read_n ? read_pointer + {4'd0, read_pop} : write_pointer_seen;

  always_ff @(posedge clk_read or negedge rst_read_pointer_n) begin
    if (!rst_read_pointer_n) begin
      read_pointer <= 5'd0;
      read_gray    <= 5'd0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  assign read_valid = read_gray != write_gray_seen;
  assign read_data  = entry[read_pointer[3:0]];

endmodule
