// SYNCHRONIZERS
// The first flop is forced, from each falling edge on, to a model of it that takes d on every rising
// edge, except that a change may wait exactly one more edge. A force released after one held edge
// would leave the flop at the forced value until its next assignment, so the hold could last
// several edges.
module sync_late_resolution
  import txffe_tb_pkg::*;
#(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic [WIDTH-1:0] d
);

  bit enabled;
  int kind;
  longint unsigned stream;
  logic [WIDTH-1:0] first_q;
  bit late_q;
  bit late;

  initial begin
    enabled = $test$plusargs("late_sync");
    stream = late_stream($sformatf("%m"));
    kind = enabled ? txffe_tb.late_bind($sformatf("%m")) : -1;
  end

  // The stream steps here and not through an inout argument, which the simulator was seen to leave
  // unchanged in this process.
  always @(posedge clk) begin
    late = 1'b0;
    if (enabled && !txffe_tb.late_paused && d != first_q && !late_q) begin
      stream += SPLITMIX_STEP;
      late = late_pick(stream);
    end
    if (late) begin
      late_q <= 1'b1;
      txffe_tb.late_change(kind, d[0]);
    end else begin
      first_q <= d;
      late_q <= 1'b0;
    end
  end

  // The force follows the model on the falling edge, after the rising edge has sampled the first flop.
  always @(negedge clk) if (enabled) force sync_2ff.meta_q = first_q;

endmodule

// RESET SYNCHRONIZERS
// Only the release can be late. The assertion stays asynchronous.
module reset_late_resolution
  import txffe_tb_pkg::*;
(
  input logic clk,
  input logic rst_n_in
);

  bit enabled;
  int kind;
  longint unsigned stream;
  logic first_q;
  bit late_q;
  bit late;

  initial begin
    enabled = $test$plusargs("late_sync");
    stream = late_stream($sformatf("%m"));
    kind = enabled ? txffe_tb.late_bind($sformatf("%m")) : -1;
  end

  always @(posedge clk or negedge rst_n_in) begin
    late = 1'b0;
    if (rst_n_in && enabled && !first_q && !late_q) begin
      stream += SPLITMIX_STEP;
      late = late_pick(stream);
    end
    if (!rst_n_in) begin
      first_q <= 1'b0;
      late_q <= 1'b0;
    end else if (late) begin
      late_q <= 1'b1;
      txffe_tb.late_change(kind, 1'b1);
    end else begin
      first_q <= 1'b1;
      late_q <= 1'b0;
    end
  end

  // One force statement serves both edges, because a second one on the same flop was seen to stop
  // the first from taking effect.
  always @(negedge clk or negedge rst_n_in) if (enabled) force reset_sync.meta_q = rst_n_in ? first_q : 1'b0;

endmodule

// BINDS
// Bound by module name, so the delay reaches the RTL and no flattened netlist, where these modules
// are not instantiated.
bind sync_2ff sync_late_resolution #(.WIDTH(WIDTH)) u_late_resolution (
  .clk (clk),
  .d   (d)
);

bind reset_sync reset_late_resolution u_late_resolution (
  .clk      (clk),
  .rst_n_in (rst_n_in)
);
