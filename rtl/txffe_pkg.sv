// Shared sizes and constants of the transmit equalizer.
package txffe_pkg;

  // CORRECTION TABLE
  parameter int CORR_ENTRIES = 32;  // 4, 16 or 32
  localparam int CORR_INDEX_BITS = $clog2(CORR_ENTRIES);
  localparam int CORR_BITS = 7;
  localparam int CORR_ENTRY_PORT_BITS = 5;

  // DATAPATH
  localparam int SYMBOLS = 32;
  localparam int TAP_BITS = 7;
  localparam int PRODUCT_BITS = 9;
  localparam int SUM_BITS = 11;
  localparam int CODE_BITS = 8;
  localparam logic [CODE_BITS-1:0] CODE_MIDSCALE = 8'h80;

  // TAPS
  localparam int TAPS = 4;
  localparam int LEVELS = 4;
  localparam int TAP_PRE2 = 0;
  localparam int TAP_PRE1 = 1;
  localparam int TAP_MAIN = 2;
  localparam int TAP_POST1 = 3;
  localparam logic signed [TAP_BITS-1:0] TAP_PRE2_RESET = 7'sd0;
  localparam logic signed [TAP_BITS-1:0] TAP_PRE1_RESET = 7'sd0;
  localparam logic signed [TAP_BITS-1:0] TAP_MAIN_RESET = 7'sd32;
  localparam logic signed [TAP_BITS-1:0] TAP_POST1_RESET = 7'sd0;

  // Level index 0 to 3 stands for the levels -3, -1, +1 and +3.
  function automatic logic [1:0] level_index(input logic [1:0] gray);
    return {gray[1], gray[1] ^ gray[0]};
  endfunction

endpackage
