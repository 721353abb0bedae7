//------------------------------------------------------------------------------
// mg_evb_reg_host.sv : four-phase requester on its own timing
//------------------------------------------------------------------------------

`timescale 1ns / 1ps

module mg_evb_reg_host #(
  parameter realtime POLL_STEP  = 3.1,
  parameter int      MOST_POLLS = 4000
) (
  output logic        reg_req,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  realtime request_time = 0;
  bit      read_open    = 0;
  bit      last_read    = 0;
  int      timeouts     = 0;

  initial begin
    reg_req   = 1'b0;
    reg_write = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
  end

  task automatic wait_ack(input bit level, output bit done);
    int polls;
    polls = 0;
    while (reg_ack !== level && polls < MOST_POLLS) begin
      #(POLL_STEP);
      polls++;
    end
    done = reg_ack === level;
    if (!done) timeouts++;
  endtask

  // Address and data stay put until the acknowledge is seen, then change
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit done);
    wait_ack(1'b0, done);
    if (!done) return;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = write ? data : $urandom;
    #(POLL_STEP);

    read_open    = !write;
    last_read    = !write;
    reg_req      = 1'b1;
    request_time = $realtime;
    wait_ack(1'b1, done);
    read_data = reg_rdata;
    read_open = 1'b0;
    reg_req   = 1'b0;
    reg_write = $urandom;
    reg_addr  = $urandom;
    reg_wdata = $urandom;
    if (!done) return;

    wait_ack(1'b0, done);
  endtask

endmodule
