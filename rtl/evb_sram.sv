//------------------------------------------------------------------------------
// evb_sram.sv : 512x32 hit buffer, write port 0, read port 1
//------------------------------------------------------------------------------

module evb_sram (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  logic [31:0] unused_dout0;

  // Port 0 only writes, so its read data is left open.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~write_enable),
    .web0   (1'b0),
    .wmask0 (4'b1111),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (unused_dout0),
    .clk1   (clk),
    .csb1   (~read_enable),
    .addr1  (read_address),
    .dout1  (read_data)
  );

endmodule
