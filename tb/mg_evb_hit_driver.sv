//------------------------------------------------------------------------------
// mg_evb_hit_driver.sv : valid/ready source of one hit stream
//------------------------------------------------------------------------------

`timescale 1ns / 1ps

module mg_evb_hit_driver #(
  parameter realtime DRIVE_DELAY = 1.0
) (
  input  logic        clk_evt,
  input  logic        ready,
  output logic        valid,
  output logic [47:0] data
);

  logic [47:0] words     [$];
  realtime     due_times [$];
  longint      accepted = 0;

  initial begin
    valid = 1'b0;
    data  = '0;
  end

  task automatic push(input logic [47:0] word, input realtime due);
    words.push_back(word);
    due_times.push_back(due);
  endtask

  // Queued words are dropped, and an offered word stays until it is taken
  task automatic flush();
    words.delete();
    due_times.delete();
  endtask

  function automatic bit idle();
    return words.size() == 0 && !valid;
  endfunction

  function automatic int queued();
    return words.size();
  endfunction

  // Next due word after each edge, random data while idle
  always @(posedge clk_evt) begin
    bit taken;
    taken = valid && ready;
    #(DRIVE_DELAY);
    if (taken) begin
      accepted++;
      valid = 1'b0;
    end
    if (!valid) begin
      if (words.size() > 0 && $realtime >= due_times[0]) begin
        valid = 1'b1;
        data  = words.pop_front();
        void'(due_times.pop_front());
      end else begin
        data = {$urandom, $urandom};
      end
    end
  end

endmodule
