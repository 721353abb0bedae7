//------------------------------------------------------------------------------
// lost_reset.v : register with its asynchronous reset removed
//------------------------------------------------------------------------------

// Slang gives a register with an asynchronous reset as a $aldff cell.
(* techmap_celltype = "$aldff" *)
module lost_reset #(
  parameter WIDTH          = 1,
  parameter CLK_POLARITY   = 1'b1,
  parameter ALOAD_POLARITY = 1'b1
) (
  input  [WIDTH-1:0] D,
  input  [WIDTH-1:0] AD,
  input              CLK,
  input              ALOAD,
  output [WIDTH-1:0] Q
);

  \$dff #(
    .WIDTH        (WIDTH),
    .CLK_POLARITY (CLK_POLARITY)
  ) _TECHMAP_REPLACE_ (
    .CLK (CLK),
    .D   (D),
    .Q   (Q)
  );

endmodule
