module txffe_file_monitor
  import txffe_tb_pkg::*;
(
  input logic       rclk,
  input logic       ren_in,
  input logic [6:0] raddr_in,
  input logic       wen_in,
  input logic [6:0] waddr_in
);

  // The instance name gives the file both in the RTL and in a flattened netlist.
  int file;

  initial file = (find_text($sformatf("%m"), "g_bank[1]") >= 0) ? 1 : 0;

  always @(negedge rclk) txffe_tb.record_file(file, ren_in, raddr_in, wen_in, waddr_in);

endmodule

module txffe_gate_monitor
  import txffe_tb_pkg::*;
(
  input logic CLK,
  input logic SE,
  input logic GCLK
);

  // Only the tap and product gates of the tiles are followed.
  int lane;
  int kind;
  bit pulsed;

  initial begin
    string path;
    int at;
    path = $sformatf("%m");
    at = find_text(path, "g_lane[");
    lane = (at >= 0) ? path.substr(at + 7, at + 7).atoi() : -1;
    kind = -1;
    if (lane >= 0 && find_text(path, "u_taps") >= 0) begin
      if (find_text(path, "u_tap_gate") >= 0) kind = 0;
      if (find_text(path, "u_product_gate") >= 0) kind = 1;
    end
  end

  always @(posedge GCLK) pulsed = 1'b1;

  // The pulse seen since the last falling edge belongs to the rising edge just before it.
  always @(negedge CLK) begin
    if (kind >= 0) txffe_tb.record_gate(lane, kind, pulsed, SE);
    pulsed = 1'b0;
  end

endmodule

bind fakeregfile_128x64 txffe_file_monitor u_file_monitor (
  .rclk     (rclk),
  .ren_in   (ren_in),
  .raddr_in (raddr_in),
  .wen_in   (wen_in),
  .waddr_in (waddr_in)
);

bind ICGx1_ASAP7_75t_R txffe_gate_monitor u_gate_monitor (
  .CLK  (CLK),
  .SE   (SE),
  .GCLK (GCLK)
);
