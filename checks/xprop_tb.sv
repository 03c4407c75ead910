// Four-state start-up testbench of the top RTL, from unknown registers through both resets.
`timescale 1ns/1ps
module xprop_tb;

  localparam int RESET_CYCLES = 8;          // minimum length of either reset
  localparam int SWEEP_CYCLES = 328;        // codes follow the model from here, at 32 entries
  localparam int RUN_CYCLES = 400;
  localparam int FRAME_BYTES = 8;
  localparam int SHOWN_FAILURES = 10;

  // CLOCKS
  logic tx_clk = 1'b0;
  logic ring_clk = 1'b0;
  always #0.5 tx_clk = ~tx_clk;
  always #5 ring_clk = ~ring_clk;

  // DUT
  // Every input is known from the start, and only the registers begin unknown.
  logic          tx_rst_n = 1'b0;
  logic          ring_rst_n = 1'b0;
  logic [511:0]  lane_data = '0;
  logic          ring_in_valid = 1'b0;
  logic [7:0]    ring_in_data = '0;
  logic [2047:0] dac_code;
  logic          ring_out_valid;
  logic [7:0]    ring_out_data;
  logic [35:0]   scan_out;

  txffe dut (
    .tx_clk         (tx_clk),
    .tx_rst_n       (tx_rst_n),
    .lane_data      (lane_data),
    .bc_valid       (1'b0),
    .bc_data        (16'd0),
    .dac_code       (dac_code),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (36'd0),
    .scan_out       (scan_out)
  );

  // FAILURES
  int failures = 0;

  task automatic fail(string message);
    if (failures < SHOWN_FAILURES) begin
      $display("FAIL %s", message);
    end
    failures++;
  endtask

  // RESETS
  // The codes must be known at the end of the minimum tx reset, when every output register
  // holds 128.
  bit tx_released = 1'b0;
  bit ring_released = 1'b0;

  initial begin
    repeat (RESET_CYCLES) @(posedge tx_clk);
    #0.1;
    if ($isunknown(dac_code)) begin
      fail("dac_code unknown at the end of the minimum tx reset");
    end
    tx_rst_n = 1'b1;
    tx_released = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge ring_clk);
    #1 ring_rst_n = 1'b1;
    ring_released = 1'b1;
  end

  // LANE DATA
  always @(negedge tx_clk) begin
    for (int word = 0; word < 16; word++) begin
      lane_data[32*word+:32] = $urandom;
    end
  end

  // RING FRAME
  // A READ of ID with hop 0, so that the node answers and ring_out_data carries data.
  initial begin
    automatic byte unsigned frame [FRAME_BYTES] = '{8'h00, 8'h01, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    wait (ring_released);
    repeat (4) @(negedge ring_clk);
    foreach (frame[index]) begin
      ring_in_valid = 1'b1;
      ring_in_data = frame[index];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  // CONTROL OUTPUTS
  // Known in every tx_clk cycle once both resets have ended.
  int answer_bytes = 0;

  always @(negedge tx_clk) begin
    if (tx_released && ring_released) begin
      if ($isunknown({ring_out_valid, ring_out_data})) begin
        fail($sformatf("ring_out_valid %b, ring_out_data %b at %0t", ring_out_valid, ring_out_data, $time));
      end
      if ($isunknown(scan_out)) begin
        fail($sformatf("scan_out %h at %0t", scan_out, $time));
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_released && ring_out_valid === 1'b1) begin
      answer_bytes++;
    end
  end

  // CODES
  // The correction tables start unknown and are cleared by the sweep, so the codes are held
  // known from the end of the sweep on.
  int tx_cycle = 0;
  int last_unknown_code = -1;

  always @(posedge tx_clk) begin
    if (tx_released) begin
      tx_cycle++;
      if ($isunknown(dac_code)) begin
        last_unknown_code = tx_cycle;
        if (tx_cycle >= SWEEP_CYCLES) begin
          fail($sformatf("dac_code unknown %0d cycles after the tx reset", tx_cycle));
        end
      end
    end
  end

  // END
  initial begin
    wait (tx_released && ring_released);
    repeat (RUN_CYCLES) @(posedge tx_clk);
    if (answer_bytes != FRAME_BYTES) begin
      fail($sformatf("%0d answer bytes on ring_out, %0d expected", answer_bytes, FRAME_BYTES));
    end
    $display("xprop: %0d failed, last unknown dac_code %0d cycles after the tx reset, %0d answer bytes",
             failures, last_unknown_code, answer_bytes);
    if (failures) begin
      $error("xprop failed");
    end
    $finish;
  end

endmodule
