(* techmap_celltype = "$dff" *)
module dff_to_enable (CLK, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  input CLK;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  \$dffe #(
    .WIDTH(WIDTH),
    .CLK_POLARITY(1'b1),
    .EN_POLARITY(CLK_POLARITY)
  ) _TECHMAP_REPLACE_ (
    .CLK(CLK),
    .EN(CLK),
    .D(D),
    .Q(Q)
  );
endmodule

(* techmap_celltype = "$adff" *)
module adff_to_enable (CLK, ARST, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  parameter ARST_POLARITY = 1'b1;
  parameter ARST_VALUE = 0;
  input CLK;
  input ARST;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  \$adffe #(
    .WIDTH(WIDTH),
    .CLK_POLARITY(1'b1),
    .EN_POLARITY(CLK_POLARITY),
    .ARST_POLARITY(ARST_POLARITY),
    .ARST_VALUE(ARST_VALUE)
  ) _TECHMAP_REPLACE_ (
    .CLK(CLK),
    .EN(CLK),
    .ARST(ARST),
    .D(D),
    .Q(Q)
  );
endmodule

(* techmap_celltype = "$aldff" *)
module aldff_to_enable (CLK, ALOAD, AD, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  parameter ALOAD_POLARITY = 1'b1;
  input CLK;
  input ALOAD;
  input [WIDTH-1:0] AD;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  \$aldffe #(
    .WIDTH(WIDTH),
    .CLK_POLARITY(1'b1),
    .EN_POLARITY(CLK_POLARITY),
    .ALOAD_POLARITY(ALOAD_POLARITY)
  ) _TECHMAP_REPLACE_ (
    .CLK(CLK),
    .EN(CLK),
    .ALOAD(ALOAD),
    .AD(AD),
    .D(D),
    .Q(Q)
  );
endmodule
