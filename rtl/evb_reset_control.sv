//------------------------------------------------------------------------------
// evb_reset_control.sv : domain run states and hit FIFO pointer clear
//------------------------------------------------------------------------------

module evb_reset_control (
  input  logic test_mode,
  input  logic clk_evt,
  input  logic rst_evt_n,
  input  logic rst_evt_test_n,
  input  logic rst_core_evt_n,
  output logic evt_running,
  output logic ingest_running,
  output logic pointer_clear,
  output logic number_clear,
  input  logic clk_core,
  input  logic rst_core_pin_n,
  input  logic rst_core_test_n,
  output logic fifo_follow,
  output logic evt_running_core
);

  logic core_running_evt;
  logic clear_request;
  logic clear_ack;
  logic core_running;
  logic clear_seen;
  logic evt_seen;

  //----------------------------------------------------------------------------
  // clk_evt side
  //----------------------------------------------------------------------------

  // The resets assert asynchronously. These copies change only at clock
  // edges, so registers that a reset leaves alone can sample them.
  evb_sync #(
    .RESET_VALUE (1'b0)
  ) u_evt_state (
    .clk      (clk_evt),
    .rst_n    (rst_evt_test_n),
    .data_in  (rst_evt_n),
    .data_out (evt_running)
  );

  evb_sync #(
    .RESET_VALUE (1'b0)
  ) u_core_state (
    .clk      (clk_evt),
    .rst_n    (rst_evt_test_n),
    .data_in  (rst_core_evt_n),
    .data_out (core_running_evt)
  );

  // Only this side decides on a clear, and the read side follows. The
  // request lasts until both domains run again and the core side has
  // answered, which is a full reset. In test mode the pins clear the
  // pointers directly, since a capture clocks one domain only.
  assign number_clear = !evt_running && !core_running_evt && !test_mode;

  always_ff @(posedge clk_evt or negedge rst_evt_test_n) begin
    if (!rst_evt_test_n) begin
      clear_request <= 1'b0;
    end else if (number_clear) begin
      clear_request <= 1'b1;
    end else if (evt_running && core_running_evt && clear_ack) begin
      clear_request <= 1'b0;
    end
  end

  evb_sync #(
    .RESET_VALUE (1'b0)
  ) u_clear_ack (
    .clk      (clk_evt),
    .rst_n    (rst_evt_test_n),
    .data_in  (clear_seen),
    .data_out (clear_ack)
  );

  // The write pointer jumps only once the read side follows it, and ready
  // waits until the read side has stopped following.
  assign pointer_clear  = clear_request && clear_ack;
  assign ingest_running = evt_running && core_running_evt && !clear_request && !clear_ack;

  //----------------------------------------------------------------------------
  // clk_core side
  //----------------------------------------------------------------------------

  // Taken from the pin, so that the read side stops following a core reset
  // within three core edges, before ready can rise on the fifth clk_evt edge.
  evb_sync #(
    .RESET_VALUE (1'b0)
  ) u_core_state_core (
    .clk      (clk_core),
    .rst_n    (rst_core_test_n),
    .data_in  (rst_core_pin_n),
    .data_out (core_running)
  );

  evb_sync #(
    .RESET_VALUE (1'b0)
  ) u_clear_seen (
    .clk      (clk_core),
    .rst_n    (rst_core_test_n),
    .data_in  (clear_request),
    .data_out (clear_seen)
  );

  evb_sync #(
    .RESET_VALUE (1'b0)
  ) u_evt_state_core (
    .clk      (clk_core),
    .rst_n    (rst_core_test_n),
    .data_in  (rst_evt_n),
    .data_out (evt_seen)
  );

  // The engines' view of clk_evt stays low through a pointer clear. The
  // pulse number's Gray copy jumps to 0 as the request is set, and reaches
  // the engines with the request or while clk_evt is seen in reset; a core
  // reset has then just emptied the router and engines.
  assign fifo_follow      = !core_running || clear_seen;
  assign evt_running_core = evt_seen && !clear_seen;

endmodule
