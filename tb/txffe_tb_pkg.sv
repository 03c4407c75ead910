// Reference arithmetic and register map of the transmit equalizer for its testbench.
package txffe_tb_pkg;

  // SIZES
  localparam int LANES = 8;
  localparam int SYMBOLS = 32;
  localparam int ENTRIES = 32;
  localparam int ENTRY_SLOTS = 32;
  localparam int PATTERN_WORDS = 256;
  localparam int COUNT_MAX = 65535;       // BUSY_COUNT and BC_DROP_COUNT saturate here
  localparam int TABLE_BITS = 7 * ENTRIES;

  // The sweep writes one entry of one lane a cycle. The codes follow the model with a zero table
  // from SETTLE_CYCLES after the release of tx_rst_n.
  localparam int SWEEP_CYCLES = LANES * ENTRIES;
  localparam int SETTLE_CYCLES = SWEEP_CYCLES + 72;

  // The tx logic sees a reset two edges after it is asserted and four edges after it is released,
  // and the tiles see both two edges later than that.
  localparam int ASSERT_DELAY = 2;
  localparam int RELEASE_DELAY = 4;
  localparam int TILE_DELAY = 2;

  // The sweep's writes issue from cycle r+4, so updates sampled up to the edge ending r+258 are
  // dropped and the first one taken is sampled on the edge ending r+259, where tx_ready rises.
  localparam int SWEEP_END = RELEASE_DELAY + SWEEP_CYCLES - 1;

  typedef bit [TABLE_BITS-1:0] table_t;

  // RING COMMANDS AND STATUS
  localparam bit [7:0] CMD_READ = 8'h01;
  localparam bit [7:0] CMD_WRITE = 8'h02;
  localparam bit [7:0] CMD_CAPTURE = 8'h03;
  localparam bit [7:0] STATUS_ACCEPTED = 8'h01;
  localparam bit [7:0] STATUS_BUSY = 8'h02;
  localparam bit [7:0] STATUS_ERROR = 8'h04;
  localparam bit [7:0] ANSWER_HEADER = 8'h80;

  // RING REGISTERS
  localparam bit [15:0] ADDR_ID = 16'h0000;
  localparam bit [15:0] ADDR_STATUS = 16'h0001;
  localparam bit [15:0] ADDR_CAPTURE_DATA = 16'h0002;
  localparam bit [15:0] ADDR_BUSY_COUNT = 16'h0003;
  localparam bit [15:0] ADDR_REVISION = 16'h0004;
  localparam bit [31:0] ID_VALUE = 32'h5458_4645;
  localparam bit [31:0] REVISION_VALUE = 32'h0000_0023;

  // TX REGISTERS
  localparam bit [15:0] ADDR_LANE_BASE = 16'h1000;
  localparam bit [15:0] ADDR_ADAPT_CTRL = 16'h1F00;
  localparam bit [15:0] ADDR_BC_DROP_COUNT = 16'h1F01;
  localparam bit [15:0] ADDR_ACC_BASE = 16'h2000;
  localparam int REG_TAP_PRE2 = 0;
  localparam int REG_TAP_PRE1 = 1;
  localparam int REG_TAP_MAIN = 2;
  localparam int REG_TAP_POST1 = 3;
  localparam int REG_TAP_LOAD = 4;
  localparam int REG_LANE_CTRL = 5;
  localparam int REG_PB_START = 6;
  localparam int REG_PB_END = 7;
  localparam int REG_PAT_DATA_LO = 8;
  localparam int REG_PAT_DATA_HI = 9;
  localparam int REG_PAT_WRITE = 10;

  typedef struct packed {
    bit [6:0] pre2;
    bit [6:0] pre1;
    bit [6:0] main;
    bit [6:0] post1;
  } taps_t;

  localparam taps_t DEFAULT_TAPS = {7'd0, 7'd0, 7'd32, 7'd0};

  function automatic bit [15:0] lane_address(int lane, int register);
    return ADDR_LANE_BASE + 16'(32 * lane + register);
  endfunction

  function automatic bit [15:0] acc_address(int lane, int entry);
    return ADDR_ACC_BASE + 16'(32 * lane + entry);
  endfunction

  // SYMBOL CODING
  // Loops over symbols and lanes stay rolled, because the checker inlines these functions into its
  // per-cycle process and unrolled copies made the build take many minutes.
  function automatic bit [1:0] gray_to_index(bit [1:0] gray);
    return {gray[1], gray[1] ^ gray[0]};
  endfunction

  function automatic bit [1:0] index_to_gray(bit [1:0] index);
    return {index[1], index[1] ^ index[0]};
  endfunction

  function automatic bit [63:0] word_to_indices(bit [63:0] gray_word);
    bit [63:0] indices;
    /*verilator unroll_disable*/
    for (int n = 0; n < SYMBOLS; n++) indices[2*n +: 2] = gray_to_index(gray_word[2*n +: 2]);
    return indices;
  endfunction

  function automatic bit [63:0] indices_to_word(bit [63:0] indices);
    bit [63:0] gray_word;
    /*verilator unroll_disable*/
    for (int n = 0; n < SYMBOLS; n++) gray_word[2*n +: 2] = index_to_gray(indices[2*n +: 2]);
    return gray_word;
  endfunction

  function automatic bit [63:0] constant_word(bit [1:0] index);
    bit [63:0] gray_word;
    /*verilator unroll_disable*/
    for (int n = 0; n < SYMBOLS; n++) gray_word[2*n +: 2] = index_to_gray(index);
    return gray_word;
  endfunction

  // PRECODER
  // The state is the index of the last symbol sent, kept whether or not precoding is on.
  function automatic bit [63:0] precode_word(bit [63:0] indices, bit enable, bit [1:0] state_in,
                                             output bit [1:0] state_out);
    bit [63:0] sent;
    bit [1:0] previous;
    previous = state_in;
    /*verilator unroll_disable*/
    for (int n = 0; n < SYMBOLS; n++) begin
      sent[2*n +: 2] = enable ? 2'(indices[2*n +: 2] - previous) : indices[2*n +: 2];
      previous = sent[2*n +: 2];
    end
    state_out = previous;
    return sent;
  endfunction

  // EQUALIZER SUM
  function automatic int level(bit [1:0] index);
    return 2 * int'(index) - 3;
  endfunction

  function automatic int signed7(bit [6:0] value);
    return value[6] ? int'(value) - 128 : int'(value);
  endfunction

  function automatic bit [7:0] code_of_sum(int sum);
    int rounded;
    rounded = (sum + 2) >>> 2;
    if (rounded > 127) rounded = 127;
    if (rounded < -128) rounded = -128;
    return 8'(rounded + 128);
  endfunction

  // At 32 entries the last bit is index[n+1][1], set when L[n+1] is positive.
  function automatic int correction_entry(bit [1:0] previous, bit [1:0] current, bit [1:0] following);
    if (ENTRIES == 4) return int'(current);
    if (ENTRIES == 16) return int'({previous, current});
    return int'({previous, current, following[1]});
  endfunction

  // Words are level indices, two bits a symbol. The table holds entry e in bits 7e+6:7e.
  function automatic bit [255:0] word_codes(taps_t taps, table_t table_bits, bit [63:0] previous,
                                            bit [63:0] current, bit [63:0] next);
    bit [1:0] stream [35];
    bit [255:0] codes;
    int sum;
    int entry;
    stream[0] = previous[63:62];
    /*verilator unroll_disable*/
    for (int n = 0; n < SYMBOLS; n++) stream[n+1] = current[2*n +: 2];
    stream[33] = next[1:0];
    stream[34] = next[3:2];
    /*verilator unroll_disable*/
    for (int n = 0; n < SYMBOLS; n++) begin
      entry = correction_entry(stream[n], stream[n+1], stream[n+2]);
      sum = signed7(taps.pre2) * level(stream[n+3])
          + signed7(taps.pre1) * level(stream[n+2])
          + signed7(taps.main) * level(stream[n+1])
          + signed7(taps.post1) * level(stream[n])
          + signed7(table_bits[7*entry +: 7]);
      codes[8*n +: 8] = code_of_sum(sum);
    end
    return codes;
  endfunction

  // ACCUMULATOR
  function automatic int sat24(longint value);
    if (value > 64'sd8388607) return 8388607;
    if (value < -64'sd8388608) return -8388608;
    return int'(value);
  endfunction

  function automatic int lms_update(int accumulator, bit sign, bit [6:0] step);
    longint next;
    next = sign ? longint'(accumulator) - longint'(step) : longint'(accumulator) + longint'(step);
    return sat24(next);
  endfunction

  function automatic bit [6:0] correction_of(int accumulator);
    bit [31:0] bits;
    bits = accumulator;
    return bits[23:17];
  endfunction

  function automatic int sign_extend24(bit [31:0] value);
    return value[23] ? int'({8'hFF, value[23:0]}) : int'({8'h00, value[23:0]});
  endfunction

  // INSTANCE NAMES
  function automatic int find_text(string text, string part);
    /*verilator unroll_disable*/
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return i;
    return -1;
  endfunction

  // RANDOM NUMBERS
  // Each stream is a splitmix64 sequence, so runs repeat in every simulator.
  localparam longint unsigned SPLITMIX_STEP = 64'h9E37_79B9_7F4A_7C15;

  function automatic longint unsigned splitmix_output(longint unsigned state);
    longint unsigned z;
    z = state;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic longint unsigned splitmix(inout longint unsigned state);
    state = state + SPLITMIX_STEP;
    return splitmix_output(state);
  endfunction

  // LATE SYNCHRONIZER RESOLUTION
  // Each synchronizer draws from a stream of its own, seeded from the run's seed and its instance name.
  function automatic int late_sync_seed();
    int value;
    if (!$value$plusargs("late_sync_seed=%d", value)) value = 1;
    return value;
  endfunction

  function automatic longint unsigned late_stream(string path);
    longint unsigned state;
    state = 64'h1A7E_0000_0000_0000 ^ longint'(late_sync_seed());
    /*verilator unroll_disable*/
    for (int i = 0; i < path.len(); i++) state = (state ^ longint'(path.getc(i))) * 64'h0000_0100_0000_01B3;
    return state;
  endfunction

  // The stream steps by SPLITMIX_STEP in the bound process, and this gives the draw for each step.
  function automatic bit late_pick(longint unsigned state);
    longint unsigned z;
    z = splitmix_output(state);
    return z[40];
  endfunction

endpackage
