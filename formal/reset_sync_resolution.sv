// Reset synchronizer for the bridge proof, whose release may be taken one edge late.
module reset_sync #(
  parameter bit LATE = 1   // 0 takes the release on the first edge
) (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  (* anyseq *) logic late;
  logic meta_q;
  logic deferred_q;
  logic defer;

  assign defer = (LATE ? late : 1'b0) & ~deferred_q & ~meta_q;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta_q <= 1'b0;
      deferred_q <= 1'b0;
      rst_n_out <= 1'b0;
    end else begin
      meta_q <= ~defer;
      deferred_q <= defer;
      rst_n_out <= meta_q;
    end
  end

endmodule
