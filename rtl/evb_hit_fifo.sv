//------------------------------------------------------------------------------
// evb_hit_fifo.sv : 16-entry hit FIFO from clk_evt to clk_core
//------------------------------------------------------------------------------

module evb_hit_fifo (
  input  logic        clk_write,
  input  logic        rst_write_test_n,
  input  logic        scan_en,
  input  logic        write_running,
  input  logic        write_clear,
  input  logic        write_valid,
  input  logic [53:0] write_data,
  input  logic [1:0]  write_pending,
  output logic        write_ready,
  input  logic        clk_read,
  input  logic        rst_read_test_n,
  input  logic        read_follow,
  output logic        read_valid,
  output logic [53:0] read_data,
  input  logic        read_pop
);

  logic [4:0]  write_pointer;
  logic [4:0]  write_pointer_next;
  logic [4:0]  write_gray;
  logic [4:0]  read_pointer_seen;
  logic [4:0]  used;
  logic [5:0]  committed;
  logic [15:0] entry_load;
  logic [15:0] entry_clock;
  logic [53:0] entry [16];
  logic [4:0]  read_gray;
  logic [4:0]  read_gray_next;
  logic [4:0]  read_pointer;
  logic [4:0]  read_pointer_step;
  logic [4:0]  write_gray_seen;

  //----------------------------------------------------------------------------
  // Write pointer
  //----------------------------------------------------------------------------

  // The clear comes only while the read side follows this pointer, so the
  // jump is never decoded as new entries.
  assign write_pointer_next = write_clear ? 5'd0 : write_pointer + {4'd0, write_valid};

  always_ff @(posedge clk_write or negedge rst_write_test_n) begin
    if (!rst_write_test_n) begin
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

  evb_gray_sync #(
    .WIDTH (5)
  ) u_read_gray_sync (
    .clk        (clk_write),
    .rst_test_n (rst_write_test_n),
    .gray_in    (read_gray),
    .gray_out   (),
    .binary_out (read_pointer_seen)
  );

  // Ready leaves room for the hits in the ingest stages and for one more hit
  // taken at the edge that loads this register.
  assign used      = write_pointer - read_pointer_seen;
  assign committed = {1'b0, used} + {4'd0, write_pending} + {5'd0, write_ready};

  always_ff @(posedge clk_write or negedge rst_write_test_n) begin
    if (!rst_write_test_n) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= write_running && (committed < 6'd16);
    end
  end

  //----------------------------------------------------------------------------
  // Read side
  //----------------------------------------------------------------------------

  evb_gray_sync #(
    .WIDTH (5)
  ) u_write_gray_sync (
    .clk        (clk_read),
    .rst_test_n (rst_read_test_n),
    .gray_in    (write_gray),
    .gray_out   (write_gray_seen),
    .binary_out ()
  );

  // The read pointer is held in Gray code alone. A core reset can change
  // read_pop just before an edge, and a step then flips one flop only, so
  // the pointer takes the old or the new value and never a mixture.
  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_read_binary
    assign read_pointer[bit_index] = ^read_gray[4:bit_index];
  end

  assign read_pointer_step = read_pointer + 5'd1;

  // While following, the read pointer loads the synchronized write pointer,
  // which empties the FIFO and tracks the write pointer through a clear.
  always_comb begin
    if (read_follow) begin
      read_gray_next = write_gray_seen;
    end else if (read_pop) begin
      read_gray_next = read_pointer_step ^ (read_pointer_step >> 1);
    end else begin
      read_gray_next = read_gray;
    end
  end

  always_ff @(posedge clk_read or negedge rst_read_test_n) begin
    if (!rst_read_test_n) begin
      read_gray <= 5'd0;
    end else begin
      read_gray <= read_gray_next;
    end
  end

  assign read_valid = !read_follow && (read_gray != write_gray_seen);
  assign read_data  = entry[read_pointer[3:0]];

endmodule
