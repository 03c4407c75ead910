// Two-flop synchronizer for the bridge proof, whose first flop may take a change one edge late.
module sync_2ff #(
  parameter int WIDTH = 1,
  parameter bit LATE = 1   // 0 takes every change on the first edge
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The solver picks late freely on every edge. A change that it defers is taken on the next
  // edge without fail, so no change is held back more than one destination cycle.
  (* anyseq *) logic [WIDTH-1:0] late;
  logic [WIDTH-1:0] meta_q;
  logic [WIDTH-1:0] deferred_q;
  logic [WIDTH-1:0] defer;

  assign defer = (LATE ? late : '0) & ~deferred_q & (d ^ meta_q);

  always_ff @(posedge clk) begin
    meta_q <= (meta_q & defer) | (d & ~defer);
    deferred_q <= defer;
    q <= meta_q;
  end

endmodule
