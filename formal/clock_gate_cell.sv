// Clock gate cell of the library as the bridge proof sees it.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  // In this proof a clock input is high in the steps that hold one of its rising edges, so
  // the gate needs no latch. The enable is read before the edge, as the cell's latch holds it.
  assign GCLK = CLK & (ENA | SE);

endmodule
