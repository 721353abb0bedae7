//------------------------------------------------------------------------------
// evb_config_register.sv : gated configuration register with reset value
//------------------------------------------------------------------------------

module evb_config_register #(
  parameter int               WIDTH       = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] load_value,
  output logic [WIDTH-1:0] value
);

  logic clk_load;

  evb_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .clk_gated   (clk_load)
  );

  always_ff @(posedge clk_load or negedge rst_n) begin
    if (!rst_n) begin
      value <= RESET_VALUE;
    end else begin
      value <= load_value;
    end
  end

endmodule
