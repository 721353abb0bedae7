//------------------------------------------------------------------------------
// evb_event_fifo.sv : four-entry FIFO of 64-bit events
//------------------------------------------------------------------------------

module evb_event_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [63:0] push_data,
  output logic        pop_valid,
  input  logic        pop_ready,
  output logic [63:0] pop_data
);

  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  entry_load;
  logic [3:0]  entry_clock;
  logic [63:0] entry [4];

  //----------------------------------------------------------------------------
  // Pointers
  //----------------------------------------------------------------------------

  // A push is not checked against a full FIFO. The cluster admits a window
  // only while an entry is reserved for its event.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop_valid && pop_ready) begin
        read_pointer <= read_pointer + 3'd1;
      end
    end
  end

  //----------------------------------------------------------------------------
  // Storage
  //----------------------------------------------------------------------------

  for (genvar index = 0; index < 4; index++) begin : g_entry
    assign entry_load[index] = push && (write_pointer[1:0] == 2'(index));

    evb_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[index]),
      .test_enable (scan_en),
      .clk_gated   (entry_clock[index])
    );

    logic [63:0] data;

    always_ff @(posedge entry_clock[index]) begin
      data <= push_data;
    end

    assign entry[index] = data;
  end

  //----------------------------------------------------------------------------
  // Read side
  //----------------------------------------------------------------------------

  assign pop_valid = write_pointer != read_pointer;
  assign pop_data  = entry[read_pointer[1:0]];

endmodule
