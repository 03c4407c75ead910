// Self-checking top-level testbench of the transmit equalizer.
module txffe_tb;
  import txffe_tb_pkg::*;

  // DESIGN PORTS
  logic          tx_clk;
  logic          tx_rst_n;
  logic [511:0]  lane_data;
  logic          bc_valid;
  logic [15:0]   bc_data;
  logic [2047:0] dac_code;
  logic          ring_clk;
  logic          ring_rst_n;
  logic          ring_in_valid;
  logic [7:0]    ring_in_data;
  logic          ring_out_valid;
  logic [7:0]    ring_out_data;
  logic          scan_en;
  logic [35:0]   scan_in;
  logic [35:0]   scan_out;

  txffe dut (
    .tx_clk         (tx_clk),
    .tx_rst_n       (tx_rst_n),
    .lane_data      (lane_data),
    .bc_valid       (bc_valid),
    .bc_data        (bc_data),
    .dac_code       (dac_code),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // SETTINGS
  localparam real RING_PERIOD = 10.0;
  int cyc;                               // tx_clk cycle
  int rcyc;                              // ring_clk cycle
  localparam int NEVER = 32'h3FFF_FFFF;

  string test_name;
  int seed;
  real tx_period;
  real ring_phase;
  bit settings_ready = 1'b0;
  int hs_min;                            // ring cycles a handshake surely stays busy
  int hs_max;                            // ring cycles by which it has surely ended
  int capture_min;                       // ring cycles before a capture can land
  localparam int REPLAY_WINDOW = 4;      // ring cycles from the handshake's return to idle to the window's close
  int watchdog_ns;
  int error_limit;                       // mismatches printed
  bit trace_ring;

  // RANDOM STREAMS
  localparam int STREAM_TEST = 0;
  localparam int STREAM_LANES = 1;
  localparam int STREAM_BC = 2;
  localparam int STREAM_RING = 3;
  longint unsigned random_state [4];

  function automatic longint unsigned random64(int stream);
    return splitmix(random_state[stream]);
  endfunction

  function automatic int random_below(int stream, int limit);
    longint unsigned value;
    value = random64(stream);
    return int'(value % longint'(limit));
  endfunction

  function automatic int random_range(int stream, int low, int high);
    return low + random_below(stream, high - low + 1);
  endfunction

  // REPORTING
  int errors;
  longint words_checked;
  bit finished = 1'b0;

  function automatic void mismatch(string message);
    errors++;
    if (errors <= error_limit) $display("MISMATCH tx=%0d ring=%0d %s", cyc, rcyc, message);
  endfunction

  function automatic void bench_fault(string message);
    errors++;
    $display("BENCH ERROR tx=%0d ring=%0d %s", cyc, rcyc, message);
  endfunction

  task automatic finish_run();
    finished = 1;
    $display("FIGURE cycles %0d", cyc);
    $display("checked %0d lane words and %0d ring output cycles, %0d corrections changed, %0d errors", words_checked,
             ring_bytes_checked, corrections_changed, errors);
    if (late_requested)
      $display("late resolution: %0d synchronizers bound, %0d changes taken one cycle late (seed %0d)", late_bound_count,
               late_bridge_changes() + late_changes[LATE_TX_RESET] + late_changes[LATE_RING_RESET], late_sync_seed());
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // CLOCKS
  initial begin
    tx_clk = 1'b0;
    wait (settings_ready);
    forever begin
      #(tx_period * 0.5 * 1ns);
      tx_clk = ~tx_clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    wait (settings_ready);
    #(ring_phase * 1ns);
    forever begin
      #(RING_PERIOD * 0.5 * 1ns);
      ring_clk = ~ring_clk;
    end
  end

  initial begin
    wait (settings_ready);
    #(watchdog_ns * 1ns);
    $display("watchdog: test %s still running after %0d ns", test_name, watchdog_ns);
    $display("BENCH FAIL");
    $finish;
  end

  // TX DOMAIN STATE
  localparam int HISTORY = 64;
  localparam int SCRIPT_WORDS = 1024;
  bit [63:0] lane_history [LANES][HISTORY];
  bit [63:0] lane_script [LANES][SCRIPT_WORDS];
  int lane_script_tag [LANES][SCRIPT_WORDS];
  int lane_tag_history [LANES][HISTORY];
  int script_head [LANES];
  int script_tail [LANES];
  bit lane_hold [LANES];                 // repeat lane_hold_word instead of random data
  bit [63:0] lane_hold_word [LANES];

  // lane configuration as the ring has written it
  taps_t staged_taps [LANES];
  taps_t loaded_taps [LANES];
  bit [1:0] lane_control [LANES];
  bit [7:0] pb_start [LANES];
  bit [7:0] pb_end [LANES];
  bit [31:0] pat_data_lo [LANES];
  bit [31:0] pat_data_hi [LANES];
  bit [1:0] pat_data_known [LANES];      // low and high halves
  bit [63:0] pattern [LANES][PATTERN_WORDS];
  bit pattern_known [LANES][PATTERN_WORDS];
  bit pattern_unsure [LANES];            // one word may hold either of two values
  bit [7:0] unsure_address [LANES];
  bit [63:0] unsure_old [LANES];
  bit [63:0] unsure_new [LANES];

  // tile tables and accumulators
  table_t corr_table [LANES];
  int accumulator [LANES][ENTRIES];
  bit acc_unknown [LANES][ENTRIES];
  bit adapt_register;
  bit adapt_before;
  bit adapt_after;
  int adapt_switch;
  bit adapt_at_assert;                   // the engine took updates when the last tx reset came
  int drop_count;
  int reset_drops;                       // updates counted from the fourth cycle after the release

  // Updates across the end of the sweep, resolved by capture once the held ADAPT_CTRL write has landed.
  typedef struct packed {
    int cycle;
    bit [2:0] lane;
    bit [4:0] entry;
    bit [6:0] step;
  } sweep_probe_t;
  sweep_probe_t sweep_probes [$];
  int probe_from;
  int probe_to;

  typedef struct packed {
    int slot;
    bit [2:0] lane;
    bit [4:0] entry;
    bit [6:0] value;
  } writeback_t;
  writeback_t writebacks [$];

  // A change whose first word is not specified. Every lane has at most one.
  localparam bit [1:0] CHANGE_TAPS = 2'd0;
  localparam bit [1:0] CHANGE_CONTROL = 2'd1;
  localparam bit [1:0] CHANGE_CORR = 2'd2;
  typedef struct packed {
    bit active;
    bit optional;                        // may never take effect, resolved by a capture
    bit both_at_start;                   // checking restarts with the change applied or not
    bit [1:0] kind;
    taps_t taps;
    bit [1:0] control;
    bit [4:0] entry;
    bit [6:0] value;
    int first_word;
    int last_word;
  } change_t;
  change_t lane_change [LANES];

  // Each hypothesis is one way the lane can have run so far, consistent with every code seen.
  typedef struct packed {
    taps_t taps;                         // taps of the current word
    bit precode_en;                      // feeder settings for the next word
    bit playback_en;
    bit [7:0] pointer;
    bit [1:0] last_index;
    bit pending;
    bit corr_override;
    bit [1:0] pattern_choice;            // 0 open, 1 old word, 2 new word
    bit cur_played;                      // the current word came from the pattern memory
    bit [7:0] cur_address;
    bit [63:0] sent_prev;
    bit [63:0] sent_cur;
  } hypothesis_t;
  localparam int MAX_HYPOTHESES = 16;
  hypothesis_t hypotheses [LANES][MAX_HYPOTHESES];
  int hypothesis_count [LANES];

  // checking windows
  int check_from [LANES];
  bit lane_fresh [LANES];
  bit word_played [LANES];               // the judged word came from this pattern address
  bit [7:0] word_address [LANES];
  int midscale_from;
  int midscale_until;

  // measurement
  bit measuring;
  int measure_from;
  int measure_until;
  longint measured_words;
  bit [255:0] observed_history [32];
  bit [255:0] expected_history [32];
  bit expected_valid [32];
  int latency_hits [16];
  int latency_probes;
  int saturated_low;
  int saturated_high;
  int corrections_changed;               // write-backs that moved a table entry

  // codes given by the vector files, by script tag or by pattern address
  localparam int VECTOR_CODES = 4096;
  bit [255:0] vector_codes [VECTOR_CODES];
  bit vector_has_code [VECTOR_CODES];
  int vector_count;
  int pattern_vector_lane;
  int pattern_vector_base [PATTERN_WORDS];
  int vector_checked;

  // tx reset
  int tx_reset_at;
  int tx_reset_length;
  int tx_assert;
  int tx_release;
  bit tx_in_reset;

  // power intent, filled in by the monitors that only the power run binds in
  localparam int POWER_LOG = 64;
  localparam int GATE_TAP = 0;
  localparam int GATE_PRODUCT = 1;
  typedef struct packed {
    bit valid;
    bit file;
    bit [6:0] address;
  } file_read_t;
  bit power_checking;
  int power_from;
  file_read_t expected_read [POWER_LOG];   // by the cycle whose ending edge takes the read address
  int pipeline_cycle [2];                  // the last two updates to enter the engine
  int pipeline_key [2];
  bit [7:0] capture_reads [$];             // file and address of each capture still to be read
  bit file_bound [2];
  bit file_read [2][POWER_LOG];
  bit [6:0] file_read_address [2][POWER_LOG];
  bit file_write [2][POWER_LOG];
  bit [6:0] file_write_address [2][POWER_LOG];
  bit gate_bound [LANES][2];
  bit gate_pulse [LANES][2][POWER_LOG];    // by the cycle that the clock edge ends
  bit gate_test [LANES][2][POWER_LOG];
  bit port_reset [POWER_LOG];              // tx_rst_n low as driven in the cycle
  int tap_loads [LANES];
  int tap_pulses [LANES];
  int reads_checked;
  int edges_checked;

  // BACK CHANNEL STATE
  localparam int BC_IDLE = 0;
  localparam int BC_RANDOM = 1;
  localparam int BC_SCRIPT = 2;
  localparam int BC_UNIFORM = 3;
  localparam int BC_STEADY = 4;          // random words every cycle, quiet windows ignored
  typedef struct packed {
    int at;
    bit [15:0] data;
  } timed_update_t;
  timed_update_t bc_timed [$];
  int bc_mode;
  bit [7:0] bc_lane_mask;
  bit [ENTRY_SLOTS-1:0] bc_entry_mask;
  int bc_out_of_range_percent;
  bit [16:0] bc_script [$];
  bit [15:0] bc_uniform_data;
  int bc_uniform_sent;
  int quiet_from;
  int quiet_until;
  int bc_random_until;
  longint bc_sent;

  // RING DOMAIN STATE
  int ring_next_slot;
  localparam bit [1:0] EXPECT_NONE = 2'd0;   // only before the power-up reset has acted
  localparam bit [1:0] EXPECT_EXACT = 2'd1;
  typedef struct packed {
    bit [1:0] mode;
    bit valid;
    bit [7:0] data;
    bit [7:0] mask;
    bit [31:0] frame;                    // first cycle of the burst, for messages
    bit [5:0] index;
  } ring_expect_t;
  typedef struct packed {
    bit [31:0] cycle;                    // the ring cycle it was queued for
    bit valid;
    bit [7:0] data;
    ring_expect_t outcome;
  } ring_slot_t;
  ring_slot_t ring_stream [$];
  ring_expect_t ring_expect [256];
  int ring_expected_to;                  // the latest cycle whose output is planned
  bit ring_previous_valid;
  int burst_start;
  int ring_reset_at;
  int ring_reset_length;
  int ring_assert;
  int ring_release;
  bit ring_in_reset;
  int ring_judged_from;                  // first cycle whose ring output is checked

  localparam int ANSWERS = 64;
  localparam int ANSWER_BYTES = 40;
  int answer_start [ANSWERS];
  int answer_length [ANSWERS];
  bit answer_closed [ANSWERS];
  bit [7:0] answer_bytes [ANSWERS][ANSWER_BYTES];
  int answer_next;
  int answer_current;
  bit out_previous_valid;
  longint ring_bytes_checked;

  // ring-side registers
  bit [15:0] busy_count;
  bit busy_count_known;
  int busy_unresolved;                   // answers that may be Busy, not yet seen
  bit [31:0] capture_old;
  bit [31:0] capture_new;
  bit capture_old_known;
  bit capture_new_known;
  int capture_land_from;
  int capture_land_by;
  int accept_idle_after;                 // no refusal for being busy after this ring cycle

  // A status bit moves to its value between the two cycles and is unsure meanwhile.
  typedef struct packed {
    bit signed [30:0] start_cycle;       // queued types are kept to 64 bits
    bit signed [30:0] end_cycle;
    bit value;
    bit force_unsure;
  } segment_t;
  segment_t ready_segments [$];
  segment_t busy_segments [$];
  segment_t done_segments [$];
  segment_t seen_segments [$];
  segment_t refusal_windows [$];         // a reset may make the bridge refuse
  int tx_low_from;                       // ring cycle from which tx_ready is surely low
  int planned_assert_ring;               // the last tx reset planned, in ring cycles
  int planned_rise_by;
  int last_access_end;                   // last byte of the last tx-bound frame that may be in flight
  bit last_access_capture;               // that frame is a CAPTURE, which the ring takes again after a tx reset
  int follow_capture_end;                // last byte of a CAPTURE whose window that frame ended in, or -NEVER
  bit hold_capture;                      // a tx reset holds a CAPTURE, which a later one may hold again
  bit hold_behind;                       // and an access waits behind its retake
  int hold_until;                        // a held CAPTURE may keep the bridge busy up to this ring cycle
  int hold_busy_until;                   // a held access of either kind, which a later tx reset holds again
  int planned_rise_from;                 // the first ring cycle that may see tx_ready rise after the last tx reset
  bit ready_initial;
  bit busy_initial;
  bit done_initial;
  bit seen_initial;

  // LATE SYNCHRONIZER RESOLUTION
  // With +late_sync the binds in late_resolution.sv report every change that a synchronizer takes one
  // cycle late. A late release of a reset moves every count from cycle r of its domain by one.
  localparam int LATE_REQUEST = 0;
  localparam int LATE_WINDOW = 1;
  localparam int LATE_FLUSH = 2;
  localparam int LATE_ACKNOWLEDGE = 3;
  localparam int LATE_TX_READY = 4;
  localparam int LATE_FLUSHED = 5;
  localparam int LATE_TX_RESET = 6;
  localparam int LATE_RING_RESET = 7;
  localparam int LATE_KINDS = 8;
  bit late_requested;
  int late_bound_count = 0;              // counted by the binds before the bench starts
  bit late_paused = 1'b0;                // the binds take every change on its first edge while set
  int late_changes [LATE_KINDS];
  int late_ring_cycle [LATE_KINDS];      // ring cycle of the last late change
  bit late_value [LATE_KINDS];           // the value that it held back
  int tx_shift;                          // 1 when the last release was resolved one edge late
  int ring_shift;

  function automatic bit late_on();
    return late_requested && late_bound_count > 0;
  endfunction

  function automatic int late_bind(string path);
    string names [LATE_KINDS];
    names = '{"u_request_sync", "u_window_sync", "u_flush_sync", "u_acknowledge_sync", "u_tx_ready_sync",
              "u_flushed_sync", "u_tx_reset_sync", "u_ring_reset_sync"};
    late_bound_count++;
    /*verilator unroll_disable*/
    for (int kind = 0; kind < LATE_KINDS; kind++) if (find_text(path, names[kind]) >= 0) return kind;
    return -1;
  endfunction

  function automatic int late_bridge_changes();
    return late_changes[LATE_REQUEST] + late_changes[LATE_WINDOW] + late_changes[LATE_FLUSH]
         + late_changes[LATE_ACKNOWLEDGE] + late_changes[LATE_TX_READY] + late_changes[LATE_FLUSHED];
  endfunction

  // A late release is taken on the edge ending cycle r, which the cycle counter may or may not have
  // passed yet in the same time step.
  function automatic void late_change(int kind, bit value);
    if (kind < 0) begin
      bench_fault("a synchronizer of unknown name resolved late");
      return;
    end
    late_changes[kind]++;
    late_ring_cycle[kind] = rcyc;
    late_value[kind] = value;
    if (kind == LATE_TX_RESET && !tx_in_reset && cyc <= tx_release + 1 && tx_shift == 0) begin
      tx_shift = 1;
      $display("late resolution: the tx reset released in tx cycle %0d is seen from cycle %0d", tx_release, tx_release + 1);
      /*verilator unroll_disable*/
      for (int lane = 0; lane < LANES; lane++) if (check_from[lane] == tx_release + SETTLE_CYCLES) check_from[lane]++;
    end
    if (kind == LATE_RING_RESET && !ring_in_reset && rcyc <= ring_release + 1 && ring_shift == 0) begin
      ring_shift = 1;
      $display("late resolution: the ring reset released in ring cycle %0d is seen from cycle %0d", ring_release,
               ring_release + 1);
      stretch_ring_reset();
    end
  endfunction

  // the release cycles r as the logic behind the ports has seen them
  function automatic int resolved_tx_release();
    return tx_release + tx_shift;
  endfunction

  function automatic int resolved_ring_release();
    return ring_reset_at + ring_reset_length + ring_shift;
  endfunction

  // TIME CONVERSION
  function automatic int ring_of_tx(int tx_cycle);
    return rcyc + int'($floor(real'(tx_cycle - cyc) * tx_period / RING_PERIOD));
  endfunction

  function automatic int tx_of_ring(int ring_cycle);
    return cyc + int'($ceil(real'(ring_cycle - rcyc) * RING_PERIOD / tx_period));
  endfunction

  function automatic int deadline_of(int frame_end);
    return tx_of_ring(frame_end + hs_max + 1) + 100;
  endfunction

  // TABLE ACCESS
  function automatic bit [6:0] table_entry(table_t table_bits, int entry);
    return table_bits[7*entry +: 7];
  endfunction

  function automatic table_t table_with(table_t table_bits, int entry, bit [6:0] value);
    table_t result;
    result = table_bits;
    result[7*entry +: 7] = value;
    return result;
  endfunction

  function automatic table_t hypothesis_table(int lane, hypothesis_t h);
    if (h.corr_override) return table_with(corr_table[lane], lane_change[lane].entry, lane_change[lane].value);
    return corr_table[lane];
  endfunction

  // The value an entry will hold once the queued write-backs have landed.
  function automatic bit [6:0] latest_correction(int lane, int entry);
    bit [6:0] value;
    value = table_entry(corr_table[lane], entry);
    /*verilator unroll_disable*/
    foreach (writebacks[i]) if (writebacks[i].lane == lane && writebacks[i].entry == entry) value = writebacks[i].value;
    return value;
  endfunction

  // FEEDER MODEL
  function automatic void apply_change(int lane, inout hypothesis_t h);
    change_t change;
    change = lane_change[lane];
    case (change.kind)
      CHANGE_TAPS: h.taps = change.taps;
      CHANGE_CONTROL: begin
        if (change.control[1] && !h.playback_en) h.pointer = pb_start[lane];
        h.precode_en = change.control[0];
        h.playback_en = change.control[1];
      end
      default: h.corr_override = 1'b1;
    endcase
  endfunction

  // Produces the next word as the feeder sends it. Pass 1 exists only where a pattern word is open.
  function automatic bit feed_next(int lane, inout hypothesis_t h, input bit [63:0] lane_word, input int pass,
                                   output bit [63:0] sent);
    bit [63:0] word;
    bit [7:0] address;
    bit [1:0] state;
    sent = '0;
    h.cur_played = h.playback_en;
    h.cur_address = h.playback_en ? h.pointer : 8'd0;
    if (h.playback_en) begin
      address = h.pointer;
      if (pattern_unsure[lane] && address == unsure_address[lane]) begin
        if (h.pattern_choice == 2'd0) h.pattern_choice = (pass == 1) ? 2'd2 : 2'd1;
        else if (pass == 1) return 1'b0;
        word = (h.pattern_choice == 2'd2) ? unsure_new[lane] : unsure_old[lane];
      end else begin
        if (pass == 1) return 1'b0;
        if (!pattern_known[lane][address]) begin
          bench_fault($sformatf("lane %0d plays pattern address %0d, which was never written", lane, address));
          pattern_known[lane][address] = 1'b1;
        end
        word = pattern[lane][address];
      end
      h.pointer = (address == pb_end[lane]) ? pb_start[lane] : address + 8'd1;
    end else begin
      if (pass == 1) return 1'b0;
      word = lane_word;
    end
    sent = precode_word(word_to_indices(word), h.precode_en, h.last_index, state);
    h.last_index = state;
    return 1'b1;
  endfunction

  function automatic void start_hypotheses(int lane, int word);
    hypothesis_t h;
    h = '0;
    h.taps = loaded_taps[lane];
    h.sent_prev = word_to_indices(lane_history[lane][(word - 1) % HISTORY]);
    h.sent_cur = word_to_indices(lane_history[lane][word % HISTORY]);
    h.last_index = h.sent_cur[63:62];
    h.pending = lane_change[lane].active && !lane_change[lane].both_at_start;
    hypotheses[lane][0] = h;
    hypothesis_count[lane] = 1;
    if (lane_change[lane].active && lane_change[lane].both_at_start) begin
      h.corr_override = 1'b1;
      hypotheses[lane][1] = h;
      hypothesis_count[lane] = 2;
    end
    lane_fresh[lane] = 1'b0;
  endfunction

  function automatic void commit_change(int lane);
    if (lane_change[lane].kind == CHANGE_CORR)
      corr_table[lane] = table_with(corr_table[lane], lane_change[lane].entry, lane_change[lane].value);
    /*verilator unroll_disable*/
    for (int i = 0; i < hypothesis_count[lane]; i++) begin
      hypotheses[lane][i].corr_override = 1'b0;
      hypotheses[lane][i].pending = 1'b0;
    end
    lane_change[lane].active = 1'b0;
    if (trace_ring) $display("lane %0d change settled by word %0d", lane, cyc - 7);
  endfunction

  function automatic string first_difference(bit [255:0] expected, logic [255:0] observed);
    /*verilator unroll_disable*/
    for (int n = 0; n < SYMBOLS; n++)
      if (observed[8*n +: 8] !== expected[8*n +: 8])
        return $sformatf("symbol %0d expected %02h observed %02h", n, expected[8*n +: 8], observed[8*n +: 8]);
    return "no difference";
  endfunction

  // CODE CHECKER
  // Word t is judged in cycle t+7. A pending change may first apply to word t+1, which the codes
  // of word t already see through the precursor taps, so each hypothesis branches there.
  function automatic void check_lane_word(int lane, int word);
    logic [255:0] observed;
    bit [63:0] next_word;
    hypothesis_t survivors [MAX_HYPOTHESES];
    int survivor_count;
    hypothesis_t h;
    hypothesis_t branch;
    hypothesis_t candidate;
    hypothesis_t fallback;
    bit [255:0] expected;
    bit [255:0] fallback_codes;
    bit [63:0] sent;
    bit have_fallback;
    bit duplicate;
    bit single;
    change_t change;

    observed = dac_code[256*lane +: 256];
    next_word = lane_history[lane][(word + 1) % HISTORY];
    change = lane_change[lane];
    word_played[lane] = (hypothesis_count[lane] == 1) && hypotheses[lane][0].cur_played;
    word_address[lane] = hypotheses[lane][0].cur_address;
    single = (hypothesis_count[lane] == 1) && !change.active && !pattern_unsure[lane];
    survivor_count = 0;
    have_fallback = 1'b0;
    fallback = '0;
    fallback_codes = '0;

    /*verilator unroll_disable*/

    for (int i = 0; i < hypothesis_count[lane]; i++) begin
      h = hypotheses[lane][i];
      /*verilator unroll_disable*/
      for (int apply = 0; apply < 2; apply++) begin
        if (apply == 1 && !(h.pending && change.active && word + 1 >= change.first_word)) continue;
        if (apply == 0 && h.pending && change.active && !change.optional && word + 1 > change.last_word) continue;
        branch = h;
        if (apply == 1) begin
          apply_change(lane, branch);
          branch.pending = 1'b0;
        end
        /*verilator unroll_disable*/
        for (int pass = 0; pass < 2; pass++) begin
          candidate = branch;
          if (!feed_next(lane, candidate, next_word, pass, sent)) continue;
          expected = word_codes(h.taps, hypothesis_table(lane, h), h.sent_prev, h.sent_cur, sent);
          candidate.sent_prev = h.sent_cur;
          candidate.sent_cur = sent;
          if (!have_fallback) begin
            fallback = candidate;
            fallback_codes = expected;
            have_fallback = 1'b1;
          end
          if (observed === expected) begin
            duplicate = 1'b0;
            /*verilator unroll_disable*/
            for (int s = 0; s < survivor_count; s++) if (survivors[s] == candidate) duplicate = 1'b1;
            if (!duplicate) begin
              if (survivor_count < MAX_HYPOTHESES) begin
                survivors[survivor_count] = candidate;
                survivor_count++;
              end else begin
                bench_fault($sformatf("lane %0d has more than %0d hypotheses", lane, MAX_HYPOTHESES));
              end
            end
          end
        end
      end
    end

    words_checked++;
    if (survivor_count == 0) begin
      mismatch($sformatf("lane %0d word driven in cycle %0d: %s (%0d hypotheses)", lane, word,
                         first_difference(fallback_codes, observed), hypothesis_count[lane]));
      survivors[0] = fallback;
      survivor_count = 1;
    end else if (measuring && word >= measure_from && word < measure_until) begin
      measured_words++;
    end

    /*verilator unroll_disable*/

    for (int s = 0; s < survivor_count; s++) hypotheses[lane][s] = survivors[s];
    hypothesis_count[lane] = survivor_count;

    // the model's codes for this word, kept for the latency probe and the saturation count
    // With one hypothesis and nothing pending there is one candidate, the first one tried.
    expected = fallback_codes;
    if (single) begin
      /*verilator unroll_disable*/
      for (int n = 0; n < SYMBOLS; n++) begin
        if (expected[8*n +: 8] == 8'h00) saturated_low++;
        if (expected[8*n +: 8] == 8'hFF) saturated_high++;
      end
    end
    if (lane == 0) begin
      expected_history[word % 32] = expected;
      expected_valid[word % 32] = single;
    end

    if (change.active && !change.optional) begin
      duplicate = 1'b0;
      /*verilator unroll_disable*/
      for (int s = 0; s < survivor_count; s++) if (hypotheses[lane][s].pending) duplicate = 1'b1;
      if (!duplicate) commit_change(lane);
    end
  endfunction

  // A capture has shown whether an optional change took effect.
  function automatic void resolve_optional(int lane, bit applied);
    int kept;
    bit ok;
    kept = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < hypothesis_count[lane]; i++) begin
      ok = applied ? (hypotheses[lane][i].corr_override && !hypotheses[lane][i].pending)
                   : !hypotheses[lane][i].corr_override;
      if (ok) begin
        hypotheses[lane][kept] = hypotheses[lane][i];
        hypotheses[lane][kept].pending = 1'b0;
        kept++;
      end
    end
    if (check_from[lane] < NEVER && !lane_fresh[lane] && kept == 0)
      mismatch($sformatf("lane %0d: the codes disagree with the captured accumulator (set %s)", lane,
                         applied ? "applied" : "not applied"));
    if (kept == 0) begin
      kept = (hypothesis_count[lane] > 0) ? 1 : 0;
      hypotheses[lane][0].corr_override = applied;
      hypotheses[lane][0].pending = 1'b0;
    end
    hypothesis_count[lane] = kept;
    if (applied) begin
      lane_change[lane].optional = 1'b0;
      commit_change(lane);
    end else begin
      /*verilator unroll_disable*/
      for (int i = 0; i < hypothesis_count[lane]; i++) hypotheses[lane][i].corr_override = 1'b0;
      lane_change[lane].active = 1'b0;
    end
  endfunction

  // 0 open, 1 old word, 2 new word, 3 hypotheses disagree
  function automatic int pattern_choice_of(int lane);
    int choice;
    choice = -1;
    /*verilator unroll_disable*/
    for (int i = 0; i < hypothesis_count[lane]; i++) begin
      if (choice == -1) choice = hypotheses[lane][i].pattern_choice;
      else if (choice != hypotheses[lane][i].pattern_choice) return 3;
    end
    return (choice < 0) ? 0 : choice;
  endfunction

  function automatic void settle_pattern(int lane, int choice);
    pattern[lane][unsure_address[lane]] = (choice == 2) ? unsure_new[lane] : unsure_old[lane];
    pattern_known[lane][unsure_address[lane]] = 1'b1;
    pattern_unsure[lane] = 1'b0;
    /*verilator unroll_disable*/
    for (int i = 0; i < hypothesis_count[lane]; i++) hypotheses[lane][i].pattern_choice = 2'd0;
  endfunction

  // VECTOR COMPARISON
  function automatic void check_vector(int lane, int word);
    int tag;
    logic [255:0] observed;
    observed = dac_code[256*lane +: 256];
    tag = lane_tag_history[lane][word % HISTORY];
    if (hypothesis_count[lane] != 1) return;
    if (lane == pattern_vector_lane && word_played[lane]) tag = pattern_vector_base[word_address[lane]];
    if (tag <= 0 || !vector_has_code[tag - 1]) return;
    vector_checked++;
    if (observed !== vector_codes[tag - 1])
      mismatch($sformatf("lane %0d word driven in cycle %0d against vector code %0d: %s", lane, word, tag - 1,
                         first_difference(vector_codes[tag - 1], observed)));
  endfunction

  // TX CYCLE
  always @(posedge tx_clk) cyc = cyc + 1;

  always @(negedge tx_clk) if (settings_ready && !finished && $time > 0) tx_cycle();

  function automatic void tx_cycle();
    observe_codes();
    control_tx_reset();
    drive_lanes();
    drive_back_channel();
  endfunction

  function automatic void observe_codes();
    int word;
    int probe;
    writeback_t landed;
    word = cyc - 7;

    // write-backs seen by this word
    while (writebacks.size() > 0 && writebacks[0].slot <= word) begin
      landed = writebacks.pop_front();
      if (table_entry(corr_table[landed.lane], landed.entry) != landed.value) corrections_changed++;
      corr_table[landed.lane] = table_with(corr_table[landed.lane], landed.entry, landed.value);
    end

    /*verilator unroll_disable*/

    for (int lane = 0; lane < LANES; lane++) begin
      if (word >= check_from[lane]) begin
        if (lane_fresh[lane]) start_hypotheses(lane, word);
        check_lane_word(lane, word);
        check_vector(lane, word);
      end
    end

    // midscale while the tiles are in reset
    if (cyc >= midscale_from && cyc <= midscale_until) begin
      /*verilator unroll_disable*/
      for (int n = 0; n < LANES * SYMBOLS; n++) begin
        if (dac_code[8*n +: 8] !== 8'h80) begin
          mismatch($sformatf("code %0d is %02h during the tx reset", n, dac_code[8*n +: 8]));
          break;
        end
      end
    end

    // latency probe on lane 0
    observed_history[cyc % 32] = dac_code[255:0];
    probe = cyc - 16;
    if (measuring && probe >= measure_from && probe < measure_until && expected_valid[probe % 32]) begin
      latency_probes++;
      /*verilator unroll_disable*/
      for (int latency = 1; latency < 16; latency++)
        if (observed_history[(probe + latency) % 32] === expected_history[probe % 32]) latency_hits[latency]++;
    end
  endfunction

  function automatic void drive_lanes();
    bit [63:0] word;
    int tag;
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++) begin
      tag = 0;
      if (script_head[lane] != script_tail[lane]) begin
        word = lane_script[lane][script_head[lane] % SCRIPT_WORDS];
        tag = lane_script_tag[lane][script_head[lane] % SCRIPT_WORDS];
        script_head[lane]++;
      end else if (lane_hold[lane]) begin
        word = lane_hold_word[lane];
      end else begin
        word = random64(STREAM_LANES);
      end
      lane_history[lane][cyc % HISTORY] = word;
      lane_tag_history[lane][cyc % HISTORY] = tag;
      lane_data[64*lane +: 64] = word;
    end
  endfunction

  function automatic void push_lane_word(int lane, bit [63:0] word, int tag);
    if (script_tail[lane] - script_head[lane] >= SCRIPT_WORDS) begin
      bench_fault($sformatf("lane %0d script overflow", lane));
      return;
    end
    lane_script[lane][script_tail[lane] % SCRIPT_WORDS] = word;
    lane_script_tag[lane][script_tail[lane] % SCRIPT_WORDS] = tag;
    script_tail[lane]++;
  endfunction

  // BACK CHANNEL
  function automatic bit adapt_at(int tx_cycle);
    return (tx_cycle > adapt_switch) ? adapt_after : adapt_before;
  endfunction

  function automatic void count_drop();
    if (drop_count < COUNT_MAX) drop_count++;
  endfunction

  function automatic int pick_bit(int stream, bit [ENTRY_SLOTS-1:0] mask, int width);
    int choice;
    if (mask == '0) return 0;
    do choice = random_below(stream, width); while (!mask[choice]);
    return choice;
  endfunction

  // Steps lean toward the nearest multiple of 2^17, so corrections keep crossing a boundary.
  function automatic bit [15:0] random_update();
    int lane;
    int entry;
    int target;
    bit toward;
    bit sign;
    bit [6:0] step;
    lane = pick_bit(STREAM_BC, ENTRY_SLOTS'(bc_lane_mask), LANES);
    if (ENTRIES < ENTRY_SLOTS && random_below(STREAM_BC, 100) < bc_out_of_range_percent)
      entry = ENTRIES + random_below(STREAM_BC, ENTRY_SLOTS - ENTRIES);
    else entry = pick_bit(STREAM_BC, bc_entry_mask, ENTRIES);
    step = 7'(random_below(STREAM_BC, 128));
    sign = random_below(STREAM_BC, 2) != 0;
    if (entry < ENTRIES) begin
      target = ((accumulator[lane][entry] + 65536) >>> 17) <<< 17;
      toward = accumulator[lane][entry] > target;
      if (accumulator[lane][entry] != target) sign = (random_below(STREAM_BC, 4) != 0) ? toward : !toward;
    end
    return {3'(lane), 5'(entry), sign, step};
  endfunction

  function automatic void model_update(bit [15:0] data);
    int lane;
    int entry;
    lane = data[15:13];
    entry = data[12:8];

    // Until the engine sees the assertion it takes updates as before, but none of them survives.
    if (tx_in_reset) begin
      if (cyc < tx_assert + ASSERT_DELAY && adapt_at_assert && entry < ENTRIES) note_engine_update(lane, entry);
      return;
    end

    // Updates in the release cycle and the three after it meet an engine still in reset, and the
    // sweep drops every later one until its last write.
    if (cyc < resolved_tx_release() + RELEASE_DELAY) return;
    if (cyc >= probe_from && cyc <= probe_to) begin
      sweep_probes.push_back('{cycle: cyc, lane: 3'(lane), entry: 5'(entry), step: data[6:0]});
      return;
    end
    if (cyc < resolved_tx_release() + SWEEP_END) begin
      count_drop();
      reset_drops++;
      return;
    end
    if (!adapt_at(cyc) || entry >= ENTRIES) begin
      count_drop();
      return;
    end
    accumulator[lane][entry] = lms_update(accumulator[lane][entry], data[7], data[6:0]);
    writebacks.push_back('{slot: cyc + 3, lane: 3'(lane), entry: 5'(entry),
                           value: correction_of(accumulator[lane][entry])});
    note_engine_update(lane, entry);
  endfunction

  function automatic void drive_back_channel();
    bit valid;
    bit [15:0] data;
    bit [16:0] scripted;
    bit uniform;
    valid = 1'b0;
    uniform = 1'b0;
    data = 16'(random64(STREAM_BC));
    while (bc_timed.size() > 0 && bc_timed[0].at < cyc) begin
      bench_fault("a timed update was queued too late");
      void'(bc_timed.pop_front());
    end
    if (bc_timed.size() > 0 && bc_timed[0].at == cyc) begin
      valid = 1'b1;
      data = bc_timed.pop_front().data;
    end else begin
      case (bc_mode)
        BC_RANDOM: begin
          if (!(cyc >= quiet_from && cyc <= quiet_until) && cyc <= bc_random_until) begin
            valid = 1'b1;
            data = random_update();
          end
        end
        BC_SCRIPT: begin
          if (bc_script.size() > 0) begin
            scripted = bc_script.pop_front();
            valid = scripted[16];
            if (valid) data = scripted[15:0];
          end
        end
        BC_UNIFORM: begin
          valid = 1'b1;
          uniform = 1'b1;
          data = bc_uniform_data;
          bc_uniform_sent++;
        end
        // Only for adaptation off, where every word is dropped and no capture can see it early.
        BC_STEADY: begin
          valid = 1'b1;
          if (adapt_register) bench_fault("a steady back-channel stream runs with adaptation on");
        end
        default: ;
      endcase
    end
    bc_valid = valid;
    bc_data = data;
    expected_read[(cyc + 1) % POWER_LOG] = '0;
    if (valid) begin
      bc_sent++;
      if (!uniform) model_update(data);
    end
  endfunction

  // POWER INTENT
  // An update that enters the engine reads its register file on the next edge, unless one of the
  // two writes ahead of it is to the same entry.
  function automatic void note_engine_update(int lane, int entry);
    bit forwarded;
    int key;
    key = 32 * lane + entry;
    forwarded = 1'b0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 2; i++) if (pipeline_cycle[i] >= cyc - 2 && pipeline_key[i] == key) forwarded = 1'b1;
    pipeline_cycle[1] = pipeline_cycle[0];
    pipeline_key[1] = pipeline_key[0];
    pipeline_cycle[0] = cyc;
    pipeline_key[0] = key;
    expected_read[(cyc + 1) % POWER_LOG] = '{valid: !forwarded, file: 1'(lane / 4), address: 7'(32 * (lane % 4) + entry)};
  endfunction

  // called by the monitors at the falling edge of the clock
  function automatic void record_file(int file, bit read, bit [6:0] read_address, bit write, bit [6:0] write_address);
    file_bound[file] = 1'b1;
    file_read[file][cyc % POWER_LOG] = read;
    file_read_address[file][cyc % POWER_LOG] = read_address;
    file_write[file][cyc % POWER_LOG] = write;
    file_write_address[file][cyc % POWER_LOG] = write_address;
  endfunction

  function automatic void record_gate(int lane, int kind, bit pulsed, bit test);
    if (cyc < 1) return;
    gate_bound[lane][kind] = 1'b1;
    gate_pulse[lane][kind][(cyc - 1) % POWER_LOG] = pulsed;
    gate_test[lane][kind][(cyc - 1) % POWER_LOG] = test;
  endfunction

  function automatic bit tile_in_reset(int cycle);
    return port_reset[(cycle - ASSERT_DELAY - TILE_DELAY) % POWER_LOG]
        || port_reset[(cycle - RELEASE_DELAY - TILE_DELAY) % POWER_LOG];
  endfunction

  function automatic bit file_writes(int file, int cycle, bit [6:0] address);
    return file_write[file][cycle % POWER_LOG] && file_write_address[file][cycle % POWER_LOG] == address;
  endfunction

  // A read that no update explains must be a capture, and a capture is forwarded like an update.
  function automatic void check_file_reads(int cycle);
    file_read_t expected;
    bit [7:0] key;
    int found;
    expected = expected_read[cycle % POWER_LOG];
    /*verilator unroll_disable*/
    for (int file = 0; file < 2; file++) begin
      if (!file_read[file][cycle % POWER_LOG]) begin
        if (expected.valid && expected.file == 1'(file))
          mismatch($sformatf("register file %0d did not read address %0d for the update that entered in cycle %0d", file,
                             expected.address, cycle));
        continue;
      end
      key = {1'(file), file_read_address[file][cycle % POWER_LOG]};
      reads_checked++;
      if (expected.valid && {expected.file, expected.address} == key) continue;
      found = -1;
      /*verilator unroll_disable*/
      foreach (capture_reads[i]) if (found < 0 && capture_reads[i] == key) found = i;
      if (found < 0) begin
        mismatch($sformatf("register file %0d read address %0d in cycle %0d, which no accepted update or capture asked for",
                           file, key[6:0], cycle));
      end else begin
        capture_reads.delete(found);
        if (file_writes(file, cycle, key[6:0]) || file_writes(file, cycle + 1, key[6:0]))
          mismatch($sformatf("register file %0d read address %0d in cycle %0d for a capture that takes a write ahead of it",
                             file, key[6:0], cycle));
      end
    end
  endfunction

  // Product registers clock on the edge after a tap load, on every edge of the tile's reset and in scan shift.
  function automatic void check_product_clocks(int cycle);
    bit expected;
    bit in_reset;
    in_reset = tile_in_reset(cycle);
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++) begin
      expected = in_reset || gate_test[lane][GATE_PRODUCT][cycle % POWER_LOG]
              || (gate_pulse[lane][GATE_TAP][(cycle - 1) % POWER_LOG] && !tile_in_reset(cycle - 1));
      edges_checked++;
      if (gate_pulse[lane][GATE_PRODUCT][cycle % POWER_LOG] != expected)
        mismatch($sformatf("lane %0d product registers %s on the edge ending cycle %0d", lane,
                           expected ? "not clocked" : "clocked", cycle));
      if (gate_pulse[lane][GATE_TAP][cycle % POWER_LOG] && !in_reset) tap_pulses[lane]++;
    end
  endfunction

  // A process of its own keeps these checks out of the per-cycle checker, which every run pays for.
  // Each looks only at cycles whose records are complete.
  always @(negedge tx_clk) begin
    if (power_checking && cyc - 3 >= power_from) begin
      check_file_reads(cyc - 3);
      check_product_clocks(cyc - 2);
    end
  end

  // TX RESET
  int tx_assert_ring;

  // A reset queued here is planned when the current one is released.
  typedef struct packed {
    int at;
    int length;
  } tx_reset_t;
  tx_reset_t tx_reset_queue [$];

  function automatic void control_tx_reset();
    if (cyc == tx_reset_at) begin
      tx_rst_n = 1'b0;
      tx_reset_asserted();
    end
    if (cyc == tx_reset_at + tx_reset_length) begin
      tx_rst_n = 1'b1;
      tx_reset_released();
      if (tx_reset_queue.size() > 0) begin
        tx_reset_at = tx_reset_queue[0].at;
        tx_reset_length = tx_reset_queue[0].length;
        void'(tx_reset_queue.pop_front());
        if (tx_reset_at <= cyc) bench_fault($sformatf("a queued tx reset for tx cycle %0d comes too late", tx_reset_at));
        plan_tx_reset(tx_reset_at, tx_reset_length);
      end
    end
    port_reset[cyc % POWER_LOG] = !tx_rst_n;
  endfunction

  function automatic void tx_reset_asserted();
    tx_assert = cyc;
    tx_in_reset = 1'b1;
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++) begin
      check_from[lane] = NEVER;
      lane_fresh[lane] = 1'b1;
      hypothesis_count[lane] = 0;
      lane_change[lane] = '0;
      staged_taps[lane] = DEFAULT_TAPS;
      loaded_taps[lane] = DEFAULT_TAPS;
      lane_control[lane] = 2'd0;
      pb_start[lane] = 8'd0;
      pb_end[lane] = 8'd0;
      corr_table[lane] = '0;
      /*verilator unroll_disable*/
      for (int entry = 0; entry < ENTRIES; entry++) begin
        accumulator[lane][entry] = 0;
        acc_unknown[lane][entry] = 1'b0;
      end
    end
    adapt_at_assert = adapt_at(cyc) && cyc >= resolved_tx_release() + SWEEP_END;
    adapt_register = 1'b0;
    adapt_before = 1'b0;
    adapt_after = 1'b0;
    adapt_switch = 0;
    drop_count = 0;
    reset_drops = 0;
    writebacks.delete();
    midscale_from = cyc + 8;
    midscale_until = NEVER;

    tx_assert_ring = rcyc;
    tx_shift = 0;
  endfunction

  function automatic void tx_reset_released();
    tx_release = cyc;
    tx_in_reset = 1'b0;
    tx_shift = 0;
    midscale_until = cyc;
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++) check_from[lane] = cyc + SETTLE_CYCLES;
  endfunction

  task automatic schedule_tx_reset(int at, int length);
    set_tx_reset(at, length);
    wait_tx_reset_done();
  endtask

  // after a tx reset, until the sweep has surely ended and a held access has been answered
  task automatic wait_tx_ready();
    while (cyc < resolved_tx_release() + SETTLE_CYCLES + 5 || rcyc <= planned_rise_by + hs_max + 1 || rcyc <= hold_until)
      @(negedge tx_clk);
  endtask

  task automatic set_tx_reset(int at, int length);
    tx_reset_at = at;
    tx_reset_length = length;
    plan_tx_reset(at, length);
  endtask

  // The ring side sees tx_ready fall, tx_reset_seen rise, and an access held until after the sweep.
  function automatic void plan_tx_reset(int at, int length);
    int assert_ring;
    int fall;
    int rise_from;
    int rise_by;
    int window;
    // The ring sees tx_ready low at most 3 tx cycles and 4 ring cycles after tx_rst_n falls.
    assert_ring = ring_of_tx(at) - 1;
    fall = ring_of_tx(at) + 4 + int'($ceil(3.0 * tx_period / RING_PERIOD));
    rise_from = ring_of_tx(at + length + SWEEP_CYCLES) - 1;
    rise_by = ring_of_tx(at + length + SETTLE_CYCLES) + 4;
    ready_segments.push_back('{start_cycle: assert_ring, end_cycle: fall, value: 1'b0, force_unsure: 1'b0});
    ready_segments.push_back('{start_cycle: rise_from, end_cycle: rise_by, value: 1'b1, force_unsure: 1'b0});
    seen_segments.push_back('{start_cycle: assert_ring, end_cycle: fall, value: 1'b1, force_unsure: 1'b0});
    refusal_windows.push_back('{start_cycle: assert_ring, end_cycle: rise_by, value: 1'b0, force_unsure: 1'b1});
    planned_assert_ring = assert_ring;
    planned_rise_from = rise_from;
    planned_rise_by = rise_by;
    // A CAPTURE is taken again while its replay window is open, and again at a reset during that retake.
    window = last_access_capture ? REPLAY_WINDOW + 1 : 0;
    if (last_access_end + hs_max + window >= assert_ring || (hold_capture && assert_ring <= hold_until)
        || assert_ring <= hold_busy_until)
      hold_access(last_access_end);
    tx_low_from = fall + 1;
  endfunction

  // An access in flight at a tx reset waits for the end of the sweep. A CAPTURE lands only once it has
  // been taken again after the sweep, with the value that its register holds then. An access whose
  // frame ended in the window of a held CAPTURE may wait behind the retake and its window, and is
  // issued after them, which holds the bridge for a second handshake.
  function automatic void hold_access(int frame_end);
    int busy_until;
    int held_from;
    bit behind_retake;
    behind_retake = hold_behind || (follow_capture_end > -NEVER && follow_capture_end + hs_max + REPLAY_WINDOW + 1
                                    >= planned_assert_ring && planned_assert_ring <= frame_end);
    busy_until = planned_rise_by + hs_max + (behind_retake ? REPLAY_WINDOW + 1 + hs_max : 0);
    held_from = behind_retake ? follow_capture_end : frame_end;
    hold_busy_until = busy_until;
    busy_segments.push_back('{start_cycle: held_from, end_cycle: busy_until, value: 1'b0, force_unsure: 1'b1});
    refusal_windows.push_back('{start_cycle: held_from, end_cycle: busy_until, value: 1'b0, force_unsure: 1'b1});
    if (last_access_capture || behind_retake) begin
      done_segments.push_back('{start_cycle: held_from, end_cycle: busy_until, value: 1'b1, force_unsure: 1'b1});
      capture_new_known = 1'b0;
      capture_land_by = busy_until;
      hold_capture = 1'b1;
      hold_behind = behind_retake;
      hold_until = busy_until + REPLAY_WINDOW + 1;
    end
  endfunction

  task automatic wait_tx_reset_done();
    while (cyc <= tx_reset_at + tx_reset_length) @(negedge tx_clk);
  endtask

  // STATUS BIT MODEL
  localparam int SURE_LOW = 0;
  localparam int SURE_HIGH = 1;
  localparam int UNSURE = 2;

  function automatic int segment_value(ref segment_t segments [$], input bit initial_value, input int s0, input int s1);
    bit value;
    bit unsure;
    value = initial_value;
    unsure = 1'b0;
    /*verilator unroll_disable*/
    foreach (segments[i]) begin
      if (segments[i].end_cycle < s0) begin
        value = segments[i].value;
      end else if (segments[i].start_cycle <= s1) begin
        if (segments[i].force_unsure || segments[i].value != value) unsure = 1'b1;
      end
    end
    return unsure ? UNSURE : int'(value);
  endfunction

  function automatic void prune_segments(ref segment_t segments [$], ref bit initial_value);
    while (segments.size() > 0 && segments[0].end_cycle < rcyc - 200 && !segments[0].force_unsure) begin
      initial_value = segments[0].value;
      void'(segments.pop_front());
    end
    while (segments.size() > 0 && segments[0].end_cycle < rcyc - 200 && segments[0].force_unsure)
      void'(segments.pop_front());
  endfunction

  // RING CYCLE
  always @(posedge ring_clk) rcyc = rcyc + 1;

  // A start state can put a clock high before its first assignment, and the falling edge that makes
  // at time zero is no cycle.
  always @(negedge ring_clk) if (settings_ready && !finished && $time > 0) ring_cycle();

  function automatic void ring_cycle();
    ring_slot_t slot;
    ring_expect_t outcome;
    bit queued;
    int out_slot;
    int reset_from;
    int reset_to;

    ring_observe();

    if (rcyc == ring_reset_at) begin
      ring_rst_n = 1'b0;
      ring_reset_asserted();
    end
    if (rcyc == ring_reset_at + ring_reset_length) begin
      ring_rst_n = 1'b1;
      ring_reset_released();
    end

    // Set the idle slot first: with the pop in an if-else, one simulator was seen to lose the last
    // queued byte of a burst.
    release_bursts();
    slot = idle_slot(rcyc);
    queued = ring_stream.size() > 0;
    if (queued) slot = ring_stream.pop_front();
    if (slot.cycle != 32'(rcyc))
      bench_fault($sformatf("the ring byte queued for cycle %0d is sent in cycle %0d", slot.cycle, rcyc));
    ring_next_slot = rcyc + 1;
    if (slot.valid && !ring_previous_valid) burst_start = int'(slot.cycle);
    ring_previous_valid = slot.valid;
    ring_in_valid = slot.valid;
    ring_in_data = slot.data;

    // Outputs around a ring reset, from the cycles that the bench meant, so that a byte sent early
    // shows. The node sees the reset two edges after it is asserted in cycle a and four edges after
    // it is released in cycle r, and its output register adds one, so ring_out_valid is low from
    // cycle a+3 to r+4. A frame still arriving after r is forwarded from cycle r+1 on, unchanged.
    outcome = slot.outcome;
    out_slot = int'(slot.cycle) + 4;
    reset_from = ring_reset_at;
    reset_to = resolved_ring_release();
    if (slot.valid && burst_start <= reset_to && int'(slot.cycle) > reset_to)
      outcome = '{mode: EXPECT_EXACT, valid: 1'b1, data: slot.data, mask: 8'hFF, frame: 32'(burst_start),
                  index: 6'(int'(slot.cycle) - burst_start)};
    if (out_slot < ring_judged_from)
      outcome.mode = EXPECT_NONE;
    else if (out_slot >= reset_from + 3 && out_slot <= reset_to + 4)
      outcome = '{mode: EXPECT_EXACT, valid: 1'b0, data: 8'd0, mask: 8'd0, frame: 32'd0, index: 6'd0};

    // An idle slot filled in after a byte went out early must not replace that byte's plan.
    if (queued || int'(slot.cycle) > ring_expected_to) ring_expect[out_slot % 256] = outcome;
    if (int'(slot.cycle) > ring_expected_to) ring_expected_to = int'(slot.cycle);

    prune_segments(ready_segments, ready_initial);
    prune_segments(busy_segments, busy_initial);
    prune_segments(done_segments, done_initial);
    prune_segments(seen_segments, seen_initial);
    while (refusal_windows.size() > 0 && refusal_windows[0].end_cycle < rcyc - 200) void'(refusal_windows.pop_front());
  endfunction

  function automatic ring_slot_t idle_slot(int cycle);
    ring_slot_t slot;
    slot.cycle = 32'(cycle);
    slot.valid = 1'b0;
    slot.data = 8'(random64(STREAM_RING));
    slot.outcome = '{mode: EXPECT_EXACT, valid: 1'b0, data: 8'd0, mask: 8'd0, frame: 32'd0, index: 6'd0};
    return slot;
  endfunction

  // A burst on ring_out must start where a frame's answer or a forwarded part starts, and end with it.
  function automatic void check_answer_length(int answer);
    ring_expect_t first;
    int start;
    int expected;
    start = answer_start[answer];
    first = ring_expect[start % 256];
    if (first.mode == EXPECT_NONE) return;
    if (!first.valid) begin
      mismatch($sformatf("%0d valid bytes on ring_out from ring cycle %0d belong to no frame that the bench sent",
                         answer_length[answer], start));
      return;
    end
    expected = 0;
    while (expected <= rcyc + 4 - start && expected < ANSWER_BYTES + 8 && ring_expect[(start + expected) % 256].valid
           && ring_expect[(start + expected) % 256].mode == EXPECT_EXACT)
      expected++;
    if (answer_length[answer] != expected)
      mismatch($sformatf("the burst on ring_out from ring cycle %0d has %0d bytes, expected %0d from byte %0d of the frame sent from ring cycle %0d",
                         start, answer_length[answer], expected, first.index, first.frame));
  endfunction

  function automatic void ring_observe();
    ring_expect_t outcome;
    logic valid;
    logic [7:0] data;
    outcome = ring_expect[rcyc % 256];
    valid = ring_out_valid;
    data = ring_out_data;
    case (outcome.mode)
      EXPECT_EXACT: begin
        ring_bytes_checked++;
        if (valid !== outcome.valid)
          mismatch($sformatf("ring_out_valid is %b, expected %b (%0s)", valid, outcome.valid,
                             outcome.valid ? $sformatf("byte %0d of the burst from ring cycle %0d", outcome.index, outcome.frame)
                                           : "no byte due"));
        else if (valid && (((data ^ outcome.data) & outcome.mask) != 8'd0 || $isunknown(data)))
          mismatch($sformatf("ring_out_data is %02h, expected %02h under mask %02h (byte %0d of the burst from ring cycle %0d)",
                             data, outcome.data, outcome.mask, outcome.index, outcome.frame));
      end
      default: ;
    endcase

    // answers
    if (valid === 1'b1) begin
      if (!out_previous_valid) begin
        answer_current = answer_next;
        answer_next = (answer_next + 1) % ANSWERS;
        answer_start[answer_current] = rcyc;
        answer_length[answer_current] = 0;
        answer_closed[answer_current] = 1'b0;
      end
      if (answer_length[answer_current] < ANSWER_BYTES)
        answer_bytes[answer_current][answer_length[answer_current]] = data;
      answer_length[answer_current]++;
      out_previous_valid = 1'b1;
    end else begin
      if (out_previous_valid) begin
        answer_closed[answer_current] = 1'b1;
        check_answer_length(answer_current);
      end
      out_previous_valid = 1'b0;
    end
  endfunction

  // RING RESET
  function automatic void ring_reset_asserted();
    ring_assert = rcyc;
    ring_release = NEVER;
    ring_in_reset = 1'b1;
    ring_shift = 0;
  endfunction

  function automatic void ring_reset_released();
    ring_release = rcyc;
    ring_in_reset = 1'b0;
    ring_shift = 0;
  endfunction

  // The flush holds the bridge busy from the reset until its echo has fallen. An echo that is still
  // high when the reset synchronizer's output rises must fall and rise again before it ends the flush,
  // so the flush crosses to the tx half and back up to three times after cycle r+1. The bridge proof
  // bounds it at 18 ring cycles and then 10 tx cycles after the end of cycle r+1, with either resolution.
  // The counts below are the bench's own, which the proof also gives at 1.0 GHz.
  // At 1.0 GHz the tx half turns the echo within one ring cycle, and the ring sees it 3 or 4 cycles
  // after each change: low from cycle r+5 or r+6, high 3 or 4 cycles later, and low again 3 or 4
  // cycles after that. The bridge is busy up to cycle r+10 at least and idle from cycle r+14, where a
  // frame whose first byte came in cycle r+10 is decided.
  function automatic int flush_idle_from(int release_cycle);
    if (tx_period <= 1.0) return release_cycle + 14;
    return release_cycle + 1 + 18 + int'($ceil(10.0 * tx_period / RING_PERIOD)) + 1;
  endfunction

  // the last cycle in which the flush surely holds the bridge busy
  function automatic int flush_busy_until(int release_cycle);
    if (tx_period <= 1.0) return release_cycle + 10;
    return release_cycle + 2;
  endfunction

  // A late release moves the end of what the ring reset planned by one cycle.
  function automatic void stretch_ring_reset();
    int release_cycle;
    int idle_end;
    release_cycle = ring_reset_at + ring_reset_length;
    idle_end = flush_idle_from(release_cycle) - 1;
    /*verilator unroll_disable*/
    foreach (busy_segments[i])
      if (busy_segments[i].start_cycle == ring_reset_at && busy_segments[i].end_cycle == idle_end) busy_segments[i].end_cycle++;
    /*verilator unroll_disable*/
    foreach (refusal_windows[i])
      if (refusal_windows[i].start_cycle == ring_reset_at && refusal_windows[i].end_cycle == idle_end) refusal_windows[i].end_cycle++;
    /*verilator unroll_disable*/
    foreach (done_segments[i])
      if (done_segments[i].start_cycle == ring_reset_at && done_segments[i].end_cycle == release_cycle + 1) done_segments[i].end_cycle++;
    /*verilator unroll_disable*/
    foreach (seen_segments[i])
      if (seen_segments[i].start_cycle == ring_reset_at && seen_segments[i].end_cycle == release_cycle + 1) seen_segments[i].end_cycle++;
  endfunction

  // Ring registers return to their reset values, and the bridge to idle once the flush is over.
  function automatic void plan_ring_reset(int at, int length);
    int release_cycle;
    int idle_from;
    release_cycle = at + length;
    idle_from = flush_idle_from(release_cycle);
    busy_count = 16'd0;
    busy_count_known = 1'b1;
    busy_unresolved = 0;
    capture_old_known = 1'b0;
    capture_new_known = 1'b0;
    capture_land_from = 0;
    capture_land_by = 0;
    if (accept_idle_after > release_cycle && tx_period > 1.0) accept_idle_after = release_cycle;
    busy_segments.push_back('{start_cycle: at, end_cycle: idle_from - 1, value: 1'b0, force_unsure: 1'b1});
    done_segments.push_back('{start_cycle: at, end_cycle: release_cycle + 1, value: 1'b0, force_unsure: 1'b0});
    seen_segments.push_back('{start_cycle: at, end_cycle: release_cycle + 1, value: 1'b1, force_unsure: 1'b0});
    refusal_windows.push_back('{start_cycle: at, end_cycle: idle_from - 1, value: 1'b0, force_unsure: 1'b1});
  endfunction

  task automatic schedule_ring_reset(int at, int length);
    set_ring_reset(at, length);
    wait_ring_reset_done();
  endtask

  // The expectations of every byte that the reset can cut are made when the byte is sent.
  task automatic set_ring_reset(int at, int length);
    if (at < rcyc + 2) bench_fault($sformatf("a ring reset for cycle %0d is planned too late", at));
    ring_reset_at = at;
    ring_reset_length = length;
    plan_ring_reset(at, length);
  endtask

  task automatic wait_ring_reset_done();
    while (rcyc <= ring_reset_at + ring_reset_length) @(negedge ring_clk);
  endtask

  // RING-SIDE REGISTER MODEL
  function automatic void ring_register_read(bit [15:0] address, int s0, int s1, output bit [31:0] value,
                                             output bit [31:0] mask);
    int bit_value;
    value = 32'd0;
    mask = 32'hFFFF_FFFF;
    case (address)
      ADDR_ID: value = ID_VALUE;
      ADDR_REVISION: value = REVISION_VALUE;
      ADDR_STATUS: begin
        bit_value = segment_value(ready_segments, ready_initial, s0, s1);
        if (bit_value == UNSURE) mask[0] = 1'b0; else value[0] = bit_value[0];
        bit_value = segment_value(busy_segments, busy_initial, s0, s1);
        if (bit_value == UNSURE) mask[1] = 1'b0; else value[1] = bit_value[0];
        bit_value = segment_value(done_segments, done_initial, s0, s1);
        if (bit_value == UNSURE) mask[2] = 1'b0; else value[2] = bit_value[0];
        bit_value = segment_value(seen_segments, seen_initial, s0, s1);
        if (bit_value == UNSURE) mask[3] = 1'b0; else value[3] = bit_value[0];
      end
      ADDR_CAPTURE_DATA: begin
        if (s1 >= capture_land_from && s0 <= capture_land_by) begin
          value = capture_new;
          if (!(capture_old_known && capture_new_known && capture_old == capture_new)) mask = 32'd0;
        end else if (s0 > capture_land_by) begin
          value = capture_new;
          if (!capture_new_known) mask = 32'd0;
        end else begin
          value = capture_old;
          if (!capture_old_known) mask = 32'd0;
        end
      end
      ADDR_BUSY_COUNT: begin
        value = {16'd0, busy_count};
        if (!busy_count_known) mask = 32'hFFFF_0000;
      end
      default: ;
    endcase
  endfunction

  function automatic void ring_register_write(bit [15:0] address, bit [31:0] data, int start, int frame_end);
    int ready;
    case (address)
      ADDR_STATUS: begin
        if (data[2]) done_segments.push_back('{start_cycle: start + 4, end_cycle: frame_end + 1, value: 1'b0, force_unsure: 1'b0});
        if (data[3]) begin
          ready = segment_value(ready_segments, ready_initial, start + 4, frame_end + 2);
          if (ready == SURE_HIGH)
            seen_segments.push_back('{start_cycle: start + 4, end_cycle: frame_end + 1, value: 1'b0, force_unsure: 1'b0});
          else if (ready == UNSURE)
            bench_fault("tx_reset_seen is cleared while tx_ready is uncertain");
        end
      end
      ADDR_BUSY_COUNT: begin
        busy_count = 16'd0;
        busy_count_known = 1'b1;
      end
      default: ;
    endcase
  endfunction

  // 0 accepted, 1 busy, 2 either
  localparam int ACCEPT = 0;
  localparam int REFUSE = 1;
  localparam int EITHER = 2;

  function automatic int bridge_decision(int d0, int d1);
    int ready;
    int busy;
    ready = segment_value(ready_segments, ready_initial, d0, d1);
    if (ready == SURE_LOW) return REFUSE;
    busy = segment_value(busy_segments, busy_initial, d0, d1);
    if (busy == SURE_HIGH) return REFUSE;
    if (segment_value(refusal_windows, 1'b0, d0, d1) != SURE_LOW) return EITHER;
    if (ready == SURE_HIGH && d0 > accept_idle_after) return ACCEPT;
    return EITHER;
  endfunction

  function automatic void count_busy();
    if (busy_count < 16'(COUNT_MAX)) busy_count++;
  endfunction

  // An accepted tx-bound frame holds the bridge for its handshake, a CAPTURE no longer than a WRITE.
  // Bounds count from d0, the third cycle of the frame.
  function automatic void occupy_bridge(int start, int frame_end, bit sure, bit capture);
    if (hs_min > 0 && sure) begin
      busy_segments.push_back('{start_cycle: start + 2, end_cycle: frame_end + 1, value: 1'b1, force_unsure: 1'b0});
      busy_segments.push_back('{start_cycle: frame_end + hs_min + 1, end_cycle: frame_end + hs_max, value: 1'b0,
                                force_unsure: 1'b0});
    end else begin
      busy_segments.push_back('{start_cycle: start + 2, end_cycle: frame_end + hs_max, value: 1'b0, force_unsure: 1'b1});
    end
    if (last_access_capture && frame_end <= last_access_end + hs_max + REPLAY_WINDOW + 1) follow_capture_end = last_access_end;
    else follow_capture_end = -NEVER;
    last_access_end = frame_end;
    last_access_capture = capture;
    hold_capture = 1'b0;
    hold_behind = 1'b0;
    hold_busy_until = -NEVER;
    if (frame_end + hs_max + (capture ? REPLAY_WINDOW + 1 : 0) >= planned_assert_ring && start <= planned_rise_by)
      hold_access(frame_end);
    if (tx_period > 1.0) accept_idle_after = frame_end + hs_max;
    else if (accept_idle_after < frame_end + late_spacing()) accept_idle_after = frame_end + late_spacing();
  endfunction

  // At 1.0 GHz a tx-bound frame after four idle cycles finds the bridge idle, and one after fewer does
  // only when every synchronizer has resolved on the first edge. A frame after n idle cycles has its
  // d0 in cycle frame_end + 3 + n, so one idle cycle is enough with the delay off.
  function automatic int late_spacing();
    return late_on() ? 6 : 3;
  endfunction

  // TX REGISTER MODEL
  bit uniform_open;                      // an accumulator fed by a uniform stream, resolved by capture
  bit [2:0] uniform_lane;
  bit [4:0] uniform_entry;

  function automatic bit is_lane_register(bit [15:0] address);
    return address >= ADDR_LANE_BASE && address < ADDR_LANE_BASE + 16'h0100;
  endfunction

  function automatic bit is_acc_register(bit [15:0] address);
    return address >= ADDR_ACC_BASE && address < ADDR_ACC_BASE + 16'h0100;
  endfunction

  function automatic bit [31:0] tx_register_value(bit [15:0] address, output bit known);
    int lane;
    int register;
    int entry;
    known = 1'b1;
    if (is_lane_register(address)) begin
      lane = (address - ADDR_LANE_BASE) / 32;
      register = (address - ADDR_LANE_BASE) % 32;
      case (register)
        REG_TAP_PRE2: return {25'd0, staged_taps[lane].pre2};
        REG_TAP_PRE1: return {25'd0, staged_taps[lane].pre1};
        REG_TAP_MAIN: return {25'd0, staged_taps[lane].main};
        REG_TAP_POST1: return {25'd0, staged_taps[lane].post1};
        REG_LANE_CTRL: return {30'd0, lane_control[lane]};
        REG_PB_START: return {24'd0, pb_start[lane]};
        REG_PB_END: return {24'd0, pb_end[lane]};
        // The pattern staging registers are write-only and read as zero, like the strobes.
        default: return 32'd0;
      endcase
    end
    if (address == ADDR_ADAPT_CTRL) return {31'd0, adapt_register};
    if (address == ADDR_BC_DROP_COUNT) begin
      known = !uniform_open;
      return 32'(drop_count);
    end
    if (is_acc_register(address)) begin
      lane = (address - ADDR_ACC_BASE) / 32;
      entry = (address - ADDR_ACC_BASE) % 32;
      if (entry >= ENTRIES) return 32'd0;
      known = !(uniform_open && uniform_lane == lane && uniform_entry == entry) && !acc_unknown[lane][entry];
      return 32'(accumulator[lane][entry]);
    end
    return 32'd0;
  endfunction

  // the lane whose codes a write can change, or -1
  function automatic int visible_lane(bit [15:0] address);
    int register;
    if (is_lane_register(address)) begin
      register = (address - ADDR_LANE_BASE) % 32;
      if (register == REG_TAP_LOAD || register == REG_LANE_CTRL) return (address - ADDR_LANE_BASE) / 32;
    end
    if (is_acc_register(address) && (address - ADDR_ACC_BASE) % 32 < ENTRIES) return (address - ADDR_ACC_BASE) / 32;
    return -1;
  endfunction

  function automatic bit touches_adaptation(bit [15:0] address);
    return address == ADDR_ADAPT_CTRL || address == ADDR_BC_DROP_COUNT || is_acc_register(address);
  endfunction

  function automatic void register_change(int lane, change_t change);
    if (lane_change[lane].active) bench_fault($sformatf("lane %0d gets a second open change", lane));
    change.active = 1'b1;
    lane_change[lane] = change;
    if (trace_ring)
      $display("lane %0d change kind %0d control %b entry %0d value %0d for words %0d to %0d", lane, change.kind,
               change.control, change.entry, signed7(change.value), change.first_word, change.last_word);
    /*verilator unroll_disable*/
    for (int i = 0; i < hypothesis_count[lane]; i++) hypotheses[lane][i].pending = 1'b1;
  endfunction

  function automatic void tx_write_effect(bit [15:0] address, bit [31:0] data, int first, int last);
    int lane;
    int register;
    int entry;
    change_t change;
    bit [6:0] correction;
    change = '0;
    change.first_word = first;
    change.last_word = last;
    if (is_lane_register(address)) begin
      lane = (address - ADDR_LANE_BASE) / 32;
      register = (address - ADDR_LANE_BASE) % 32;
      case (register)
        REG_TAP_PRE2: staged_taps[lane].pre2 = data[6:0];
        REG_TAP_PRE1: staged_taps[lane].pre1 = data[6:0];
        REG_TAP_MAIN: staged_taps[lane].main = data[6:0];
        REG_TAP_POST1: staged_taps[lane].post1 = data[6:0];
        REG_TAP_LOAD: begin
          tap_loads[lane]++;
          if (staged_taps[lane] != loaded_taps[lane]) begin
            change.kind = CHANGE_TAPS;
            change.taps = staged_taps[lane];
            register_change(lane, change);
            loaded_taps[lane] = staged_taps[lane];
          end
        end
        REG_LANE_CTRL: begin
          if (data[1:0] != lane_control[lane]) begin
            if (data[1:0] == ~lane_control[lane]) bench_fault("both LANE_CTRL bits change in one write");
            change.kind = CHANGE_CONTROL;
            change.control = data[1:0];
            register_change(lane, change);
            lane_control[lane] = data[1:0];
          end
        end
        REG_PB_START, REG_PB_END: begin
          if (lane_control[lane][1]) bench_fault("PB_START or PB_END written while playback is on");
          if (register == REG_PB_START) pb_start[lane] = data[7:0];
          else pb_end[lane] = data[7:0];
        end
        REG_PAT_DATA_LO: pat_data_lo[lane] = data;
        REG_PAT_DATA_HI: pat_data_hi[lane] = data;
        REG_PAT_WRITE: begin
          if (lane_change[lane].active && lane_change[lane].kind == CHANGE_CONTROL)
            bench_fault("PAT_WRITE while playback may be switching");
          if (!lane_control[lane][1]) begin
            pattern[lane][data[7:0]] = {pat_data_hi[lane], pat_data_lo[lane]};
            pattern_known[lane][data[7:0]] = &pat_data_known[lane];
          end
        end
        default: ;
      endcase
      if (register == REG_PAT_DATA_LO) pat_data_known[lane][0] = 1'b1;
      if (register == REG_PAT_DATA_HI) pat_data_known[lane][1] = 1'b1;
    end else if (address == ADDR_ADAPT_CTRL) begin
      adapt_before = adapt_at(cyc);
      adapt_after = data[0];
      adapt_switch = last;
      adapt_register = data[0];
    end else if (address == ADDR_BC_DROP_COUNT) begin
      drop_count = 0;
    end else if (is_acc_register(address)) begin
      lane = (address - ADDR_ACC_BASE) / 32;
      entry = (address - ADDR_ACC_BASE) % 32;
      if (entry < ENTRIES) begin
        accumulator[lane][entry] = sign_extend24(data);
        correction = correction_of(accumulator[lane][entry]);
        if (correction != latest_correction(lane, entry)) begin
          change.kind = CHANGE_CORR;
          change.entry = 5'(entry);
          change.value = correction;
          register_change(lane, change);
        end
      end
    end
  endfunction

  function automatic void capture_effect(bit [31:0] value, bit known, int start, int frame_end);
    capture_old = capture_new;
    capture_old_known = capture_new_known;
    capture_new = value;
    capture_new_known = known;
    capture_land_from = frame_end + 1;
    capture_land_by = frame_end + hs_max;
    done_segments.push_back('{start_cycle: start + 2, end_cycle: frame_end + 1, value: 1'b0, force_unsure: 1'b0});
    done_segments.push_back('{start_cycle: frame_end + capture_min + 1, end_cycle: frame_end + hs_max, value: 1'b1, force_unsure: 1'b0});
  endfunction

  localparam int FLAG_NO_MODEL = 1;       // the test models the tx-side effect itself
  localparam int FLAG_ANY_STATUS = 2;     // a reset may meet the frame, so Busy is allowed
  localparam int FLAG_EXACT_START = 4;    // the frame must start in the given cycle
  localparam int FLAG_AFTER_RELEASE = 8;  // the cycle counts from a ring reset's release as resolved

  // Status, read data and model effects of an executed request.
  function automatic void execute_frame(bit [7:0] command, bit [15:0] address, bit [31:0] data, int start,
                                        int frame_end, int flags, output bit [7:0] status, output bit [7:0] status_mask,
                                        output bit is_read, output bit [31:0] read_value, output bit [31:0] read_mask);
    bit ring_region;
    bit tx_region;
    int decision;
    bit known;
    bit [31:0] value;
    status_mask = 8'hFF;
    is_read = 1'b0;
    read_value = 32'd0;
    read_mask = 32'd0;
    ring_region = address <= 16'h00FF;
    tx_region = address >= 16'h1000 && address <= 16'h2FFF;
    if (!(command == CMD_READ || command == CMD_WRITE || command == CMD_CAPTURE) || !(ring_region || tx_region)
        || (command == CMD_READ && tx_region) || (command == CMD_CAPTURE && ring_region)) begin
      status = STATUS_ERROR;
      return;
    end
    status = STATUS_ACCEPTED;
    if (ring_region) begin
      if (command == CMD_READ) begin
        is_read = 1'b1;
        ring_register_read(address, start + 3, start + 8, read_value, read_mask);
      end else begin
        ring_register_write(address, data, start, frame_end);
      end
      return;
    end

    decision = bridge_decision(start + 2, start + 7);
    if ((flags & FLAG_ANY_STATUS) != 0 && decision == ACCEPT) decision = EITHER;
    if (decision == EITHER && (flags & FLAG_NO_MODEL) == 0)
      bench_fault($sformatf("the bridge may refuse the modelled frame at ring cycle %0d (ready %0d, busy %0d, idle after %0d)",
                            start, segment_value(ready_segments, ready_initial, start + 2, start + 7),
                            segment_value(busy_segments, busy_initial, start + 2, start + 7), accept_idle_after));
    // A frame that may meet a reset is counted once, when its caller resolves the answer.
    if (decision == REFUSE) begin
      status = STATUS_BUSY;
      if ((flags & FLAG_ANY_STATUS) != 0) begin
        busy_unresolved++;
        busy_count_known = 1'b0;
      end else begin
        count_busy();
      end
      return;
    end
    if (decision == EITHER) begin
      status = 8'h00;
      status_mask = 8'hFC;
      busy_unresolved++;
      busy_count_known = 1'b0;
      if (command == CMD_CAPTURE) begin
        capture_effect(32'd0, 1'b0, start, frame_end);
        done_segments.push_back('{start_cycle: start, end_cycle: frame_end + hs_max, value: 1'b1, force_unsure: 1'b1});
      end
      occupy_bridge(start, frame_end, 1'b0, command == CMD_CAPTURE);
      return;
    end
    if (command == CMD_CAPTURE && power_checking && visible_lane(address) >= 0 && is_acc_register(address))
      capture_reads.push_back(8'(address - ADDR_ACC_BASE));
    if (command == CMD_CAPTURE) begin
      value = tx_register_value(address, known);
      if ((flags & FLAG_NO_MODEL) != 0) known = 1'b0;
      capture_effect(value, known, start, frame_end);
    end else if ((flags & FLAG_NO_MODEL) == 0) begin
      tx_write_effect(address, data, tx_of_ring(start), deadline_of(frame_end));
    end

    // A hold at a tx reset planned already leaves a capture open, so it comes after its effect.
    occupy_bridge(start, frame_end, 1'b1, command == CMD_CAPTURE);
  endfunction

  // FRAME BUILDER
  typedef bit [7:0] byte_queue_t [$];
  typedef real real_queue_t [$];

  function automatic byte_queue_t request(bit [6:0] hop, bit [7:0] command, bit [15:0] address, bit [31:0] data);
    byte_queue_t bytes;
    bytes = {};
    bytes.push_back({1'b0, hop});
    bytes.push_back(command);
    bytes.push_back(address[15:8]);
    bytes.push_back(address[7:0]);
    bytes.push_back(data[31:24]);
    bytes.push_back(data[23:16]);
    bytes.push_back(data[15:8]);
    bytes.push_back(data[7:0]);
    return bytes;
  endfunction

  // Bursts wait in a queue until a change that they would add to a lane can be told apart from
  // the one before. Tasks stay small because Verilator inlines a task at every call.
  localparam int BURSTS = 256;
  bit [7:0] burst_bytes [BURSTS][ANSWER_BYTES];
  int burst_length [BURSTS];
  int burst_gap [BURSTS];
  int burst_flags [BURSTS];
  int burst_at [BURSTS];                 // a fixed first cycle, or -1
  int burst_started [BURSTS];
  int burst_next;
  int pending_bursts [$];

  function automatic int post_burst(byte_queue_t bytes, int gap, int flags, int at);
    int id;
    int slot;
    id = burst_next;
    burst_next++;
    slot = id % BURSTS;
    burst_length[slot] = (bytes.size() < ANSWER_BYTES) ? bytes.size() : ANSWER_BYTES;
    /*verilator unroll_disable*/
    for (int i = 0; i < burst_length[slot]; i++) burst_bytes[slot][i] = bytes[i];
    burst_gap[slot] = gap;
    burst_flags[slot] = flags;
    burst_at[slot] = at;
    burst_started[slot] = -1;
    pending_bursts.push_back(id);
    return id;
  endfunction

  function automatic void release_bursts();
    int slot;
    int lane;
    byte_queue_t bytes;
    while (pending_bursts.size() > 0) begin
      slot = pending_bursts[0] % BURSTS;
      bytes = {};
      /*verilator unroll_disable*/
      for (int i = 0; i < burst_length[slot]; i++) bytes.push_back(burst_bytes[slot][i]);
      lane = burst_lane(bytes, burst_flags[slot]);
      if (lane >= 0 && lane_change[lane].active && !lane_change[lane].optional) return;
      if ((burst_flags[slot] & FLAG_AFTER_RELEASE) != 0 && rcyc <= ring_reset_at + ring_reset_length) return;
      void'(pending_bursts.pop_front());
      if (burst_at[slot] >= 0) begin
        if ((burst_flags[slot] & FLAG_AFTER_RELEASE) != 0) burst_at[slot] += ring_shift;
        burst_gap[slot] = burst_at[slot] - ring_next_slot - ring_stream.size();
        if (burst_gap[slot] < 0 && (burst_flags[slot] & FLAG_EXACT_START) != 0)
          bench_fault($sformatf("a burst for ring cycle %0d was released too late", burst_at[slot]));
        if (burst_gap[slot] < 1 && !(burst_gap[slot] == 0 && !last_slot_valid())) burst_gap[slot] = 1;
      end
      burst_started[slot] = queue_burst(bytes, burst_gap[slot], burst_flags[slot]);
    end
  endfunction

  function automatic bit last_slot_valid();
    return (ring_stream.size() > 0) ? ring_stream[$].valid : ring_previous_valid;
  endfunction

  task automatic ring_burst(input byte_queue_t bytes, input int gap, input int flags, output int start,
                            input int at = -1);
    int slot;
    slot = post_burst(bytes, gap, flags, at) % BURSTS;
    while (burst_started[slot] < 0) @(negedge ring_clk);
    start = burst_started[slot];
  endtask

  function automatic int burst_lane(byte_queue_t bytes, int flags);
    if (bytes.size() < 8 || bytes[0] != 8'h00 || (flags & FLAG_NO_MODEL) != 0 || bytes[1] != CMD_WRITE) return -1;
    return visible_lane({bytes[2], bytes[3]});
  endfunction

  function automatic bit burst_quiet(byte_queue_t bytes, int flags);
    if (bytes.size() < 8 || bytes[0] != 8'h00 || (flags & FLAG_NO_MODEL) != 0) return 1'b0;
    return (bytes[1] == CMD_WRITE || bytes[1] == CMD_CAPTURE) && touches_adaptation({bytes[2], bytes[3]});
  endfunction

  function automatic int queue_burst(byte_queue_t bytes, int gap, int flags);
    int start;
    ring_slot_t slot;
    bit [7:0] expected [ANSWER_BYTES];
    bit [7:0] masks [ANSWER_BYTES];
    int length;
    bit executes;
    bit [7:0] command;
    bit [15:0] address;
    bit [31:0] data;
    int lane;
    int frame_end;
    bit [7:0] status;
    bit [7:0] status_mask;
    bit is_read;
    bit [31:0] read_value;
    bit [31:0] read_mask;
    bit quiet;
    string text;

    length = bytes.size();
    executes = length >= 8 && bytes[0] == 8'h00;
    command = 8'd0;
    address = 16'd0;
    data = 32'd0;
    if (executes) begin
      command = bytes[1];
      address = {bytes[2], bytes[3]};
      data = {bytes[4], bytes[5], bytes[6], bytes[7]};
    end
    quiet = burst_quiet(bytes, flags);
    if (quiet && !(cyc >= quiet_from && cyc <= quiet_until)) quiet_from = cyc;

    if (gap < 1 && last_slot_valid()) bench_fault("a burst would join the one before it");
    start = ring_next_slot + ring_stream.size() + gap;

    // A modelled tx-bound frame that the bridge may refuse waits until its answer is sure.
    if (executes && (flags & (FLAG_NO_MODEL | FLAG_EXACT_START)) == 0 && !bytes[0][7] && bytes[0][6:0] == 7'd0
        && (command == CMD_WRITE || command == CMD_CAPTURE) && address >= 16'h1000 && address <= 16'h2FFF)
      while (bridge_decision(start + 2, start + 7) == EITHER && gap < 100000) begin
        gap++;
        start++;
      end
    frame_end = start + 7;

    /*verilator unroll_disable*/
    for (int i = 0; i < ANSWER_BYTES; i++) begin
      expected[i] = (i < length) ? bytes[i] : 8'd0;
      masks[i] = 8'hFF;
    end
    if (!bytes[0][7]) begin
      if (bytes[0][6:0] != 7'd0) begin
        expected[0] = bytes[0] - 8'd1;
      end else begin
        expected[0] = ANSWER_HEADER;
        if (length < 8) begin
          // only the length of a cut answer is defined
          /*verilator unroll_disable*/
          for (int i = 0; i < length; i++) masks[i] = 8'd0;
        end else begin
          execute_frame(command, address, data, start, frame_end, flags, status, status_mask, is_read,
                        read_value, read_mask);
          expected[1] = status;
          masks[1] = status_mask;
          if (is_read) begin
            /*verilator unroll_disable*/
            for (int i = 0; i < 4; i++) begin
              expected[4+i] = read_value[31-8*i -: 8];
              masks[4+i] = read_mask[31-8*i -: 8];
            end
          end
        end
      end
    end
    if (quiet) quiet_until = deadline_of(frame_end);

    if (trace_ring) begin
      text = "";
      /*verilator unroll_disable*/
      for (int i = 0; i < length; i++) text = {text, $sformatf(" %02h/%02h", bytes[i], expected[i])};
      $display("burst at ring cycle %0d, sent/expected:%s", start, text);
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < gap; i++) ring_stream.push_back(idle_slot(ring_next_slot + ring_stream.size()));
    /*verilator unroll_disable*/
    for (int i = 0; i < length; i++) begin
      slot.cycle = 32'(start + i);
      slot.valid = 1'b1;
      slot.data = bytes[i];
      slot.outcome = '{mode: EXPECT_EXACT, valid: 1'b1, data: expected[i], mask: masks[i], frame: 32'(start), index: 6'(i)};
      ring_stream.push_back(slot);
    end
    return start;
  endfunction

  function automatic bit find_answer(input int start, output byte_queue_t answer);
    answer = {};
    /*verilator unroll_disable*/
    for (int i = 0; i < ANSWERS; i++) begin
      if (answer_start[i] == start + 4 && answer_closed[i]) begin
        /*verilator unroll_disable*/
        for (int k = 0; k < answer_length[i] && k < ANSWER_BYTES; k++) answer.push_back(answer_bytes[i][k]);
        return 1'b1;
      end
    end
    if (rcyc > start + 120) begin
      mismatch($sformatf("no answer to the frame that started in ring cycle %0d", start));
      return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic wait_answer(input int start, output byte_queue_t answer);
    bit found;
    found = find_answer(start, answer);
    while (!found) begin
      @(negedge ring_clk);
      found = find_answer(start, answer);
    end
  endtask

  function automatic bit [31:0] answer_data(byte_queue_t answer);
    if (answer.size() < 8) return 32'd0;
    return {answer[4], answer[5], answer[6], answer[7]};
  endfunction

  function automatic bit [7:0] answer_status(byte_queue_t answer);
    if (answer.size() < 2) return 8'hFF;
    return answer[1];
  endfunction

  // REQUEST TASKS
  task automatic ring_post(bit [7:0] command, bit [15:0] address, bit [31:0] data, int gap = 1, int flags = 0,
                           int at = -1);
    int start;
    ring_burst(request(7'd0, command, address, data), gap, flags, start, at);
  endtask

  task automatic ring_transact(input bit [7:0] command, input bit [15:0] address, input bit [31:0] data,
                               input int gap, input int flags, output byte_queue_t answer);
    int start;
    ring_burst(request(7'd0, command, address, data), gap, flags, start);
    wait_answer(start, answer);
  endtask

  task automatic ring_write(bit [15:0] address, bit [31:0] data);
    byte_queue_t answer;
    ring_transact(CMD_WRITE, address, data, 1, 0, answer);
  endtask

  task automatic ring_read(input bit [15:0] address, output bit [31:0] value);
    byte_queue_t answer;
    ring_transact(CMD_READ, address, 32'(random64(STREAM_RING)), 1, 0, answer);
    value = answer_data(answer);
  endtask

  // CAPTURE, then read CAPTURE_DATA once the capture has surely landed.
  task automatic ring_capture(input bit [15:0] address, output bit [31:0] value);
    int start;
    byte_queue_t answer;
    ring_burst(request(7'd0, CMD_CAPTURE, address, 32'(random64(STREAM_RING))), 1, 0, start);
    ring_transact(CMD_READ, ADDR_CAPTURE_DATA, 32'd0, (hs_max > 3) ? hs_max - 2 : 1, 0, answer);
    value = answer_data(answer);
  endtask

  task automatic wait_ring_idle();
    while (ring_stream.size() > 0 || pending_bursts.size() > 0) @(negedge ring_clk);
    repeat (6) @(negedge ring_clk);
  endtask

  task automatic wait_lane_settled(int lane);
    while (lane_change[lane].active && !lane_change[lane].optional) begin
      if (cyc > lane_change[lane].last_word + 400) begin
        bench_fault($sformatf("lane %0d change never settled", lane));
        lane_change[lane].active = 1'b0;
      end
      @(negedge tx_clk);
    end
  endtask

  task automatic wait_settled();
    wait_ring_idle();
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++) wait_lane_settled(lane);
    while (cyc <= quiet_until + 8 && quiet_until != NEVER) @(negedge tx_clk);
    while (cyc <= adapt_switch + 8) @(negedge tx_clk);
  endtask

  task automatic wait_tx(int count);
    repeat (count) @(negedge tx_clk);
  endtask

  task automatic wait_ring(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // CONFIGURATION HELPERS
  function automatic taps_t make_taps(int pre2, int pre1, int main_tap, int post1);
    return {7'(pre2), 7'(pre1), 7'(main_tap), 7'(post1)};
  endfunction

  function automatic taps_t realistic_taps();
    return make_taps(random_range(STREAM_TEST, 1, 8), random_range(STREAM_TEST, -20, -1),
                     random_range(STREAM_TEST, 36, 63), random_range(STREAM_TEST, -24, -2));
  endfunction

  function automatic taps_t full_range_taps();
    return make_taps(random_range(STREAM_TEST, -64, 63), random_range(STREAM_TEST, -64, 63),
                     random_range(STREAM_TEST, -64, 63), random_range(STREAM_TEST, -64, 63));
  endfunction

  function automatic bit [31:0] random_word32();
    return 32'(random64(STREAM_TEST));
  endfunction

  // an accumulator value within a few hundred of a correction boundary
  function automatic int near_boundary();
    int value;
    value = random_range(STREAM_TEST, -40, 40) * 131072 + random_range(STREAM_TEST, -200, 200);
    return sat24(longint'(value));
  endfunction

  function automatic int visible_accumulator();
    int correction;
    correction = random_range(STREAM_TEST, 8, 60);
    if (random_below(STREAM_TEST, 2) != 0) correction = -correction;
    return correction * 131072 + random_range(STREAM_TEST, 0, 131071);
  endfunction

  task automatic set_taps(int lane, taps_t taps);
    ring_post(CMD_WRITE, lane_address(lane, REG_TAP_PRE2), {25'(random64(STREAM_TEST)), taps.pre2});
    ring_post(CMD_WRITE, lane_address(lane, REG_TAP_PRE1), {25'(random64(STREAM_TEST)), taps.pre1});
    ring_post(CMD_WRITE, lane_address(lane, REG_TAP_MAIN), {25'(random64(STREAM_TEST)), taps.main});
    ring_post(CMD_WRITE, lane_address(lane, REG_TAP_POST1), {25'(random64(STREAM_TEST)), taps.post1});
    ring_post(CMD_WRITE, lane_address(lane, REG_TAP_LOAD), random_word32());
  endtask

  task automatic set_control(int lane, bit [1:0] control);
    ring_post(CMD_WRITE, lane_address(lane, REG_LANE_CTRL), {30'd0, control});
  endtask

  task automatic set_accumulator(int lane, int entry, int value);
    ring_post(CMD_WRITE, acc_address(lane, entry), {8'(random64(STREAM_TEST)), 24'(value)});
  endtask

  task automatic write_pattern(int lane, int address, bit [63:0] word);
    wait_lane_settled(lane);
    ring_post(CMD_WRITE, lane_address(lane, REG_PAT_DATA_LO), word[31:0]);
    ring_post(CMD_WRITE, lane_address(lane, REG_PAT_DATA_HI), word[63:32]);
    ring_post(CMD_WRITE, lane_address(lane, REG_PAT_WRITE), {24'(random64(STREAM_TEST)), 8'(address)});
  endtask

  task automatic capture_check(bit [15:0] address, bit [31:0] expected);
    bit [31:0] value;
    ring_capture(address, value);
    if (value !== expected)
      mismatch($sformatf("capture of %04h gave %08h, expected %08h", address, value, expected));
  endtask

  // After a tx reset the count starts at 0 and takes every update from the fourth cycle after the release.
  task automatic check_reset_drops();
    bit [31:0] value;
    ring_capture(ADDR_BC_DROP_COUNT, value);
    if (value !== 32'(drop_count))
      mismatch($sformatf("BC_DROP_COUNT is %0d after the tx reset, expected %0d (%0d updates from cycle r+%0d on)", value,
                         drop_count, reset_drops, RELEASE_DELAY));
    drop_count = int'(value);
  endtask

  // a frame refused or accepted by chance has been answered
  function automatic void resolve_acceptance(bit [7:0] status);
    if (status != STATUS_ACCEPTED && status != STATUS_BUSY)
      mismatch($sformatf("status %02h where Accepted or Busy was expected", status));
    if (busy_unresolved > 0) busy_unresolved--;
    if (status == STATUS_BUSY) count_busy();
    if (busy_unresolved == 0) busy_count_known = 1'b1;
  endfunction

  task automatic check_status_clean();
    bit [31:0] value;
    ring_read(ADDR_STATUS, value);
  endtask

  // STATUS read as the first frame after a reset, from the given ring cycle
  int status_ready_plan [int];           // tx_ready as the model held it when the read was planned

  task automatic post_status(input int at, output int start, input int flags = FLAG_EXACT_START);
    ring_burst(request(7'd0, CMD_READ, ADDR_STATUS, 32'd0), 1, flags, start, at);
    status_ready_plan[start] = segment_value(ready_segments, ready_initial, start + 3, start + 8);
  endtask

  // from a cycle counted from the release of the ring reset, as the ring resolves it
  task automatic post_status_after(input int at, output int start);
    post_status(at, start, FLAG_EXACT_START | FLAG_AFTER_RELEASE);
  endtask

  // tx_ready has no reset of its own, and tx_reset_seen is set by every reset. With a slow tx_clk
  // the tx reset may not have reached tx_ready yet, so either level is taken.
  // With busy at SURE_LOW the read must find the flush over, and at SURE_HIGH the flush still on. The
  // node takes STATUS in cycle start+6, so at 1.0 GHz a read from cycle r+1 finds it on.
  task automatic check_first_status(input int start, input int ready, input string after, input int busy = UNSURE);
    byte_queue_t answer;
    bit [31:0] value;
    if (status_ready_plan[start] != ready)
      bench_fault($sformatf("the model does not hold tx_ready at %0d in the first STATUS read after %s", ready, after));
    if (busy == SURE_LOW && start + 6 < flush_idle_from(resolved_ring_release()))
      bench_fault($sformatf("the first STATUS read after %s comes before the flush bound", after));
    if (busy == SURE_HIGH && start + 6 > flush_busy_until(resolved_ring_release()))
      bench_fault($sformatf("the first STATUS read after %s comes after the flush may be over", after));
    wait_answer(start, answer);
    value = answer_data(answer);
    if (answer.size() != 8 || (ready != UNSURE && value[0] !== 1'(ready)) || value[3] !== 1'b1)
      mismatch($sformatf("STATUS read from ring cycle %0d, first after %s: tx_ready %b, tx_reset_seen %b in an answer of %0d bytes, expected %0s and 1",
                         start, after, value[0], value[3], answer.size(), (ready == UNSURE) ? "either" : $sformatf("%0d", ready)));
    if (busy != UNSURE && answer.size() == 8 && value[1] !== 1'(busy))
      mismatch($sformatf("STATUS read from ring cycle %0d, first after %s: bridge_busy %b, expected %0d %0s (ring reset released in cycle %0d)",
                         start, after, value[1], busy, (busy == SURE_LOW) ? "once the flush is over" : "while the flush is on",
                         resolved_ring_release()));
  endtask

  // START OF EVERY RUN
  // Both resets are low from time zero, so nothing is judged before they have acted. In the reset
  // runs the power-up case may start one of them later, and tx-bound writes follow each reset.
  task automatic start_up(int tx_length, int ring_length);
    bit [31:0] value;
    int start;
    int tx_at;
    int ring_at;
    tx_at = 0;
    ring_at = 0;
    if (power_case && power_ring_length > 0) ring_length = power_ring_length;
    if (power_case && power_tx_first) begin
      if (power_ring_lead < 0) power_ring_lead = ring_length + 20;
      if (power_tx_release < 0)
        power_tx_release = power_ring_lead + ((tx_period <= 2.5) ? 40 : int'($ceil(12.0 * tx_period / RING_PERIOD)) + 10);
      tx_length = power_tx_cycle(power_tx_release);
      ring_at = power_tx_release - power_ring_lead;
    end else if (power_case) begin
      tx_at = power_tx_cycle(ring_length + power_tx_offset);
    end
    tx_reset_at = tx_at;
    tx_reset_length = tx_length;
    ring_reset_at = ring_at;
    ring_reset_length = ring_length;
    ring_judged_from = (ring_at > 0) ? ring_at + 3 : 6;
    plan_tx_reset(tx_at, tx_length);
    plan_ring_reset(ring_at, ring_length);
    if (power_case && power_tx_first && ring_at + ring_length < tx_low_from)
      bench_fault("the ring reset of the power-up case ends before the ring surely sees tx_ready low");

    // tx_ready and the acknowledge behind bridge_busy hold their start state until the tx reset
    // has reached them, which with a slow tx_clk is after the ring reset has ended. The rest of
    // bridge_busy holds its start state until the ring reset.
    ready_segments.push_front('{start_cycle: 0, end_cycle: tx_low_from - 1, value: 1'b0, force_unsure: 1'b1});
    busy_segments.push_front('{start_cycle: 0, end_cycle: (tx_low_from > ring_at) ? tx_low_from - 1 : ring_at, value: 1'b0,
                               force_unsure: 1'b1});

    // the first accesses after the resets
    if (power_case && power_tx_first) power_frames_tx_first(start);
    else if (power_case) power_frames(ring_at + ring_length + 1, start);
    else post_status_after(ring_length + 1, start);
    wait_tx_reset_done();
    wait_ring_reset_done();
    check_first_status(start, (status_ready_plan[start] == UNSURE) ? UNSURE : SURE_LOW, "both resets at power-up");
    if (power_case) resolve_power_frames();
    while (cyc < resolved_tx_release() + SETTLE_CYCLES + 8) @(negedge tx_clk);
    wait_ring(8);
    ring_read(ADDR_ID, value);
    ring_read(ADDR_STATUS, value);
    if (value[3:0] !== 4'b1001) mismatch($sformatf("STATUS after start is %h, expected 9", value[3:0]));
    ring_write(ADDR_STATUS, 32'h0000_000C);
    ring_read(ADDR_STATUS, value);
    if (power_case) power_readback();
  endtask

  // POWER-UP CASE
  // In the ring reset first order, the ring reset starts at time zero and the tx reset
  // power_tx_offset ring cycles after the ring reset's release cycle r, or at time zero when that is
  // not later. A write to TAP_PRE1 of one lane is posted from cycle r+1 and again on Busy while the
  // ring may still see tx_ready high. The start state gives the bridge and the ready flag any value,
  // so each attempt may be refused. An accepted one is in flight at the tx reset and must be applied
  // after the sweep, and every other tx register must read its reset value then.
  // At 1.0 GHz the ring sees tx_ready low about 3 ring cycles after tx_rst_n falls, sooner than a
  // frame's status byte is decided, so there the tx reset starts in cycle r+4, after the first
  // byte and before the status byte and the last byte.
  // In the tx reset first order, the tx reset starts at time zero and ends in ring cycle
  // power_tx_release, and the ring reset starts power_ring_lead ring cycles before that, so never
  // after it. The ring has seen tx_ready low long before, so every write is refused.
  localparam int POWER_LANE = 3;
  bit power_case;
  bit power_tx_first;
  real power_period;
  real run_period;                       // the run's own tx_clk period, after the power-up case
  int power_ring_length;
  int power_tx_offset;
  int power_tx_release;
  int power_ring_lead;
  int power_starts [$];
  bit [31:0] power_value;
  int power_failures;

  // the tx cycle that drives the tx reset in the given ring cycle
  function automatic int power_tx_cycle(int ring_cycle);
    if (ring_cycle <= 0) return 0;
    return int'($ceil((real'(ring_cycle) * RING_PERIOD + ring_phase) / tx_period));
  endfunction

  task automatic power_frames(input int first_cycle, output int status_start);
    bit [7:0] status;
    int start;
    power_value = 32'(random_range(STREAM_TEST, 1, 63));
    power_starts.delete();
    ring_burst(request(7'd0, CMD_WRITE, lane_address(POWER_LANE, REG_TAP_PRE1), power_value), 1,
               FLAG_NO_MODEL | FLAG_ANY_STATUS | FLAG_EXACT_START | FLAG_AFTER_RELEASE, start, first_cycle);
    power_starts.push_back(start);
    post_status_after(first_cycle + 9, status_start);
    forever begin
      wait_status_byte(start, status);
      if (status == STATUS_ACCEPTED || rcyc + 2 + 4 >= tx_low_from) break;
      ring_burst(request(7'd0, CMD_WRITE, lane_address(POWER_LANE, REG_TAP_PRE1), power_value), 1,
                 FLAG_NO_MODEL | FLAG_ANY_STATUS, start);
      power_starts.push_back(start);
    end
  endtask

  // A write in the first ring cycle after the ring reset, and another in the first ring cycle after
  // the tx reset where the ring reset has ended well before it, each followed by a STATUS read.
  task automatic power_frames_tx_first(output int status_start);
    int start;
    int other_status;
    int tx_end;
    power_value = 32'(random_range(STREAM_TEST, 1, 63));
    power_starts.delete();
    tx_end = int'($floor((real'(tx_reset_length) * tx_period - ring_phase) / RING_PERIOD)) + 1;
    ring_burst(request(7'd0, CMD_WRITE, lane_address(POWER_LANE, REG_TAP_PRE1), power_value), 1,
               FLAG_NO_MODEL | FLAG_ANY_STATUS | FLAG_EXACT_START | FLAG_AFTER_RELEASE, start,
               ring_reset_at + ring_reset_length + 1);
    power_starts.push_back(start);
    post_status_after(ring_reset_at + ring_reset_length + 10, status_start);
    if (tx_end > resolved_ring_release() + 18) begin
      ring_burst(request(7'd0, CMD_WRITE, lane_address(POWER_LANE, REG_TAP_PRE1), power_value), 1,
                 FLAG_NO_MODEL | FLAG_ANY_STATUS | FLAG_EXACT_START, start, tx_end);
      power_starts.push_back(start);
      post_status(tx_end + 9, other_status);
      check_first_status(other_status, SURE_LOW, "the tx reset at power-up");
    end
  endtask

  // The tx reset has begun, so the model holds reset values and takes the accepted write.
  task automatic resolve_power_frames();
    byte_queue_t answer;
    bit [7:0] status;
    int accepted;
    accepted = -1;
    /*verilator unroll_disable*/
    foreach (power_starts[i]) begin
      wait_answer(power_starts[i], answer);
      status = answer_status(answer);
      resolve_acceptance(status);
      if (status == STATUS_ACCEPTED) begin
        if (accepted >= 0) mismatch("two power-up writes were accepted, though the first holds the bridge");
        accepted = power_starts[i];
      end
    end
    if (accepted >= 0) staged_taps[POWER_LANE].pre1 = power_value[6:0];
    if (power_tx_first)
      $display("power-up, tx reset first: tx_clk %0.1f ns, tx reset released in tx cycle %0d (ring cycle %0d), ring reset from ring cycle %0d to %0d; TAP_PRE1 = %0d of lane %0d %0s in %0d writes from ring cycle %0d",
               tx_period, tx_reset_length, power_tx_release, ring_reset_at, resolved_ring_release(), power_value,
               POWER_LANE, (accepted >= 0) ? $sformatf("accepted from ring cycle %0d", accepted) : "refused",
               power_starts.size(), power_starts[0]);
    else
      $display("power-up: tx_clk %0.1f ns, ring reset released in ring cycle %0d, tx reset from tx cycle %0d (ring cycle %0d); TAP_PRE1 = %0d of lane %0d %0s after %0d attempts from ring cycle %0d",
               tx_period, resolved_ring_release(), tx_reset_at, ring_of_tx(tx_reset_at), power_value, POWER_LANE,
               (accepted >= 0) ? $sformatf("accepted from ring cycle %0d", accepted) : "refused", power_starts.size(),
               power_starts[0]);
  endtask

  // A capture that must give the model's value, at any tx_clk.
  task automatic power_check_register(bit [15:0] address);
    bit [31:0] value;
    bit [31:0] expected;
    bit known;
    expected = tx_register_value(address, known);
    withdraw_capture(address, value);
    if (known && value !== expected) begin
      power_failures++;
      mismatch($sformatf("power-up: tx register %04h reads %08h after the sweep, expected %08h (tx_clk %0.1f ns)", address,
                         value, expected, power_period));
    end
  endtask

  // The captures run at 100 ns, where the many tx cycles of a polled capture cost little.
  task automatic power_readback();
    bit [31:0] value;
    int checked;
    wait_settled();
    set_tx_period(100.0);
    wait_tx(4);
    power_failures = 0;
    checked = 0;
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++) begin
      /*verilator unroll_disable*/
      for (int register = 0; register <= REG_PB_END; register++) begin
        if (register == REG_TAP_LOAD) continue;
        power_check_register(lane_address(lane, register));
        checked++;
      end
    end
    power_check_register(ADDR_ADAPT_CTRL);
    power_check_register(ADDR_BC_DROP_COUNT);
    checked += 2;
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++) begin
      /*verilator unroll_disable*/
      for (int entry = 0; entry < ENTRIES; entry++) begin
        power_check_register(acc_address(lane, entry));
        checked++;
      end
    end
    $display("power-up: %0d tx registers captured after the sweep, %0d differ from the model", checked, power_failures);

    // Once STATUS shows the bridge idle, frames at the run's own period find it idle at once.
    wait_settled();
    poll_status(1, 1'b0, "the bridge idle after the captures", value);
    set_tx_period(run_period);
    if (accept_idle_after > rcyc) accept_idle_after = rcyc;
    wait_tx(4);
  endtask

  // VECTOR FILES
  localparam int MAX_CASES = 96;
  localparam int MAX_CASE_WORDS = 8;
  string case_name [MAX_CASES];
  taps_t case_taps [MAX_CASES];
  bit case_precode [MAX_CASES];
  bit [1:0] case_state [MAX_CASES];
  table_t case_table [MAX_CASES];
  int case_words [MAX_CASES];
  bit [63:0] case_word [MAX_CASES][MAX_CASE_WORDS];
  bit [255:0] case_code [MAX_CASES][MAX_CASE_WORDS];
  bit case_has_code [MAX_CASES][MAX_CASE_WORDS];
  int case_count;
  int fir_cases;

  function automatic bit next_token(int fd, output string token);
    string rest;
    int count;
    forever begin
      count = $fscanf(fd, "%s", token);
      if (count != 1) return 1'b0;
      if (token.substr(0, 0) == "#") begin
        void'($fgets(rest, fd));
        continue;
      end
      return 1'b1;
    end
  endfunction

  function automatic int token_int(string token);
    int value;
    if ($sscanf(token, "%d", value) != 1) mismatch($sformatf("vector file: '%s' is not a number", token));
    return value;
  endfunction

  function automatic void load_cases(string path, bit with_precode);
    int fd;
    string token;
    string field;
    int index;
    int word;
    bit [63:0] lane_word;
    bit [255:0] codes;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      mismatch($sformatf("cannot open %s", path));
      return;
    end
    index = -1;
    while (next_token(fd, token)) begin
      if (token == "case") begin
        if (case_count >= MAX_CASES) begin
          mismatch($sformatf("%s: too many cases", path));
          break;
        end
        index = case_count;
        case_count++;
        void'(next_token(fd, case_name[index]));
        case_taps[index] = DEFAULT_TAPS;
        case_precode[index] = 1'b0;
        case_state[index] = 2'd0;
        case_table[index] = '0;
        case_words[index] = 0;
      end else if (index < 0) begin
        mismatch($sformatf("%s: '%s' outside a case", path, token));
        break;
      end else if (token == "taps") begin
        void'(next_token(fd, field)); case_taps[index].pre2 = 7'(token_int(field));
        void'(next_token(fd, field)); case_taps[index].pre1 = 7'(token_int(field));
        void'(next_token(fd, field)); case_taps[index].main = 7'(token_int(field));
        void'(next_token(fd, field)); case_taps[index].post1 = 7'(token_int(field));
      end else if (token == "precode" && with_precode) begin
        void'(next_token(fd, field)); case_precode[index] = token_int(field) != 0;
        void'(next_token(fd, field)); case_state[index] = 2'(token_int(field));
      end else if (token == "corr") begin
        /*verilator unroll_disable*/
        for (int e = 0; e < ENTRIES; e++) begin
          void'(next_token(fd, field));
          case_table[index][7*e +: 7] = 7'(token_int(field));
        end
      end else if (token == "word") begin
        word = case_words[index];
        if (word >= MAX_CASE_WORDS) begin
          mismatch($sformatf("%s: case %s has too many words", path, case_name[index]));
          break;
        end
        void'(next_token(fd, field));
        if ($sscanf(field, "%h", lane_word) != 1) mismatch($sformatf("%s: bad word '%s'", path, field));
        case_word[index][word] = lane_word;
        void'(next_token(fd, field));
        case_has_code[index][word] = field != "-";
        codes = '0;
        if (field != "-" && $sscanf(field, "%h", codes) != 1) mismatch($sformatf("%s: bad code '%s'", path, field));
        case_code[index][word] = codes;
        case_words[index]++;
      end else if (token == "end") begin
        index = -1;
      end else begin
        mismatch($sformatf("%s: unparsed token '%s'", path, token));
        break;
      end
    end
    $fclose(fd);
  endfunction

  // The model functions must agree with every line of the four files.
  function automatic void check_vector_files();
    int fd;
    string token;
    string field;
    int checked_fir;
    int checked_pins;
    int checked_precode;
    int checked_lms;
    bit [63:0] word_in;
    bit [63:0] word_out;
    bit [63:0] sent;
    bit [63:0] sent_words [MAX_CASE_WORDS];
    bit [1:0] state;
    bit [1:0] state_in;
    int state_out;
    int acc_in;
    int sign;
    int step;
    int acc_out;
    int corr_out;
    int result;
    bit [255:0] codes;

    case_count = 0;
    load_cases("tests/cases/fir_vectors.txt", 1'b0);
    fir_cases = case_count;
    load_cases("tests/cases/top_pin_vectors.txt", 1'b1);

    checked_fir = 0;
    /*verilator unroll_disable*/
    for (int c = 0; c < fir_cases; c++) begin
      /*verilator unroll_disable*/
      for (int w = 0; w < case_words[c]; w++) begin
        if (!case_has_code[c][w]) continue;
        if (w == 0 || w + 1 >= case_words[c]) begin
          mismatch($sformatf("fir case %s gives a code without its neighbours", case_name[c]));
          continue;
        end
        codes = word_codes(case_taps[c], case_table[c], word_to_indices(case_word[c][w-1]),
                           word_to_indices(case_word[c][w]), word_to_indices(case_word[c][w+1]));
        checked_fir++;
        if (codes != case_code[c][w])
          mismatch($sformatf("model disagrees with fir case %s word %0d: %s", case_name[c], w,
                             first_difference(case_code[c][w], codes)));
      end
    end

    checked_pins = 0;
    /*verilator unroll_disable*/
    for (int c = fir_cases; c < case_count; c++) begin
      state = case_state[c];
      /*verilator unroll_disable*/
      for (int w = 0; w < case_words[c]; w++) begin
        sent_words[w] = precode_word(word_to_indices(case_word[c][w]), case_precode[c], state, state);
      end
      /*verilator unroll_disable*/
      for (int w = 0; w < case_words[c]; w++) begin
        if (!case_has_code[c][w]) continue;
        if (w + 1 >= case_words[c]) begin
          mismatch($sformatf("top-pin case %s gives a code without its next word", case_name[c]));
          continue;
        end
        codes = word_codes(case_taps[c], case_table[c],
                           (w == 0) ? word_to_indices(constant_word(case_state[c])) : sent_words[w-1],
                           sent_words[w], sent_words[w+1]);
        checked_pins++;
        if (codes != case_code[c][w])
          mismatch($sformatf("model disagrees with top-pin case %s word %0d: %s", case_name[c], w,
                             first_difference(case_code[c][w], codes)));
      end
    end

    checked_precode = 0;
    fd = $fopen("tests/cases/precode_vectors.txt", "r");
    if (fd == 0) mismatch("cannot open tests/cases/precode_vectors.txt");
    else begin
      while (next_token(fd, token)) begin
        state_in = 2'(token_int(token));
        void'(next_token(fd, field));
        if ($sscanf(field, "%h", word_in) != 1) mismatch($sformatf("precode vectors: bad word '%s'", field));
        void'(next_token(fd, field));
        if ($sscanf(field, "%h", word_out) != 1) mismatch($sformatf("precode vectors: bad word '%s'", field));
        void'(next_token(fd, field));
        state_out = token_int(field);
        sent = precode_word(word_to_indices(word_in), 1'b1, state_in, state);
        checked_precode++;
        if (indices_to_word(sent) != word_out || int'(state) != state_out)
          mismatch($sformatf("model disagrees with precode vector %0d: %h from %h", checked_precode,
                             indices_to_word(sent), word_in));
      end
      $fclose(fd);
    end

    checked_lms = 0;
    fd = $fopen("tests/cases/lms_vectors.txt", "r");
    if (fd == 0) mismatch("cannot open tests/cases/lms_vectors.txt");
    else begin
      while (next_token(fd, token)) begin
        acc_in = token_int(token);
        void'(next_token(fd, field)); sign = token_int(field);
        void'(next_token(fd, field)); step = token_int(field);
        void'(next_token(fd, field)); acc_out = token_int(field);
        void'(next_token(fd, field)); corr_out = token_int(field);
        result = lms_update(acc_in, sign != 0, 7'(step));
        checked_lms++;
        if (result != acc_out || signed7(correction_of(result)) != corr_out)
          mismatch($sformatf("model disagrees with lms vector %0d: %0d %0d %0d gives %0d", checked_lms,
                             acc_in, sign, step, result));
      end
      $fclose(fd);
    end

    $display("vector files: %0d fir codes, %0d top-pin codes, %0d precoder words, %0d updates",
             checked_fir, checked_pins, checked_precode, checked_lms);
    if (checked_fir == 0 || checked_pins == 0 || checked_precode == 0 || checked_lms == 0)
      mismatch("a vector file gave no checks");
  endfunction

  function automatic int add_vector_code(bit [255:0] codes, bit has_code);
    if (vector_count >= VECTOR_CODES) begin
      bench_fault("too many vector codes");
      return 0;
    end
    vector_codes[vector_count] = codes;
    vector_has_code[vector_count] = has_code;
    vector_count++;
    return vector_count;
  endfunction

  // Sets each lane to the taps and corrections of its case (or none, -1), through the accumulators.
  // The sets go round the lanes entry by entry, because a set waits until the lane's previous
  // change has settled.
  task automatic prepare_cases(int lane_case [LANES]);
    int c;
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++)
      if (lane_case[lane] >= 0 && case_taps[lane_case[lane]] != loaded_taps[lane])
        set_taps(lane, case_taps[lane_case[lane]]);
    /*verilator unroll_disable*/
    for (int e = 0; e < ENTRIES; e++) begin
      /*verilator unroll_disable*/
      for (int lane = 0; lane < LANES; lane++) begin
        c = lane_case[lane];
        if (c >= 0 && latest_correction(lane, e) != case_table[c][7*e +: 7])
          set_accumulator(lane, e, signed7(case_table[c][7*e +: 7]) * 131072);
      end
    end
  endtask

  task automatic drive_case(int lane, int c);
    /*verilator unroll_disable*/
    for (int w = 0; w < case_words[c]; w++)
      push_lane_word(lane, case_word[c][w], add_vector_code(case_code[c][w], case_has_code[c][w]));
  endtask

  task automatic wait_scripts();
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++) while (script_head[lane] != script_tail[lane]) @(negedge tx_clk);
    wait_tx(12);
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    bit [31:0] value;
    int window;
    int latency;
    int lane;
    int entry;
    real symbols;
    start_up(random_range(STREAM_TEST, 8, 24), random_range(STREAM_TEST, 8, 12));
    if (!$value$plusargs("cycles=%d", window)) window = 3000;

    /*verilator unroll_disable*/
    for (lane = 0; lane < LANES; lane++) set_taps(lane, realistic_taps());
    /*verilator unroll_disable*/
    for (lane = 0; lane < LANES; lane++) if (random_below(STREAM_TEST, 2) != 0) set_control(lane, 2'b01);
    /*verilator unroll_disable*/
    for (int i = 0; i < 16; i++) set_accumulator(i % LANES, random_below(STREAM_TEST, ENTRIES), near_boundary());
    ring_post(CMD_WRITE, ADDR_ADAPT_CTRL, 32'd1);
    wait_settled();

    // sustained traffic with an update every cycle
    bc_lane_mask = 8'hFF;
    bc_entry_mask = '1;
    bc_out_of_range_percent = 3;
    bc_mode = BC_RANDOM;
    measure_from = cyc + 2;
    measure_until = measure_from + window;
    measuring = 1'b1;
    $display("FIGURE workload_from_ns %0d", int'(real'(measure_from) * tx_period));
    while (cyc < measure_until) begin
      case (random_below(STREAM_TEST, 3))
        0: ring_read(ADDR_ID, value);
        1: ring_read(ADDR_STATUS, value);
        default: ring_read(ADDR_BUSY_COUNT, value);
      endcase
      wait_ring(random_range(STREAM_TEST, 1, 12));
    end
    bc_mode = BC_IDLE;
    while (cyc < measure_until + 20) @(negedge tx_clk);
    measuring = 1'b0;
    $display("FIGURE workload_to_ns %0d", int'(real'(measure_until) * tx_period));

    ring_capture(ADDR_BC_DROP_COUNT, value);
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) begin
      lane = random_below(STREAM_TEST, LANES);
      entry = random_below(STREAM_TEST, ENTRIES);
      ring_capture(acc_address(lane, entry), value);
    end

    symbols = real'(measured_words) * SYMBOLS / (real'(LANES) * window);
    if (measured_words * SYMBOLS == longint'(LANES) * window * 32)
      $display("FIGURE lane_symbols_per_cycle 32");
    else
      $display("FIGURE lane_symbols_per_cycle %0.3f", symbols);
    latency = 0;
    /*verilator unroll_disable*/
    for (int l = 1; l < 16; l++) if (latency == 0 && latency_probes > 0 && latency_hits[l] == latency_probes) latency = l;
    if (latency == 0) begin
      mismatch($sformatf("no latency matches all %0d probed words", latency_probes));
      /*verilator unroll_disable*/
      for (int l = 1; l < 16; l++) if (latency_hits[l] > latency_hits[latency]) latency = l;
    end
    $display("FIGURE latency_cycles %0d", latency);
    $display("workload: %0d updates sent, %0d corrections changed by them, %0d words probed for latency", bc_sent,
             corrections_changed, latency_probes);
  endtask

  // TEST: FIR AND CORRECTION TABLES
  task automatic test_fir();
    taps_t taps;
    start_up(random_range(STREAM_TEST, 8, 24), random_range(STREAM_TEST, 8, 12));

    // every entry of every table, set through its accumulator
    /*verilator unroll_disable*/
    for (int entry = 0; entry < ENTRIES; entry++)
      for (int lane = 0; lane < LANES; lane++)
        set_accumulator(lane, entry, int'(random64(STREAM_TEST) & 64'hFF_FFFF) - 8388608);
    wait_settled();

    // taps over their whole range, loaded while the lanes run
    /*verilator unroll_disable*/
    for (int round = 0; round < 3; round++) begin
      /*verilator unroll_disable*/
      for (int lane = 0; lane < LANES; lane++) set_taps(lane, full_range_taps());
      /*verilator unroll_disable*/
      for (int i = 0; i < 8; i++)
        set_accumulator(random_below(STREAM_TEST, LANES), random_below(STREAM_TEST, ENTRIES),
                        int'(random64(STREAM_TEST) & 64'hFF_FFFF) - 8388608);
    end
    wait_settled();

    // one lane loaded again and again
    /*verilator unroll_disable*/
    for (int i = 0; i < 6; i++) set_taps(3, full_range_taps());
    wait_settled();

    // saturation at both ends
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++) begin
      case (lane % 4)
        0: taps = make_taps(63, -64, 63, -64);
        1: taps = make_taps(-64, 63, -64, 63);
        2: taps = make_taps(63, 63, 63, 63);
        default: taps = make_taps(-64, -64, -64, -64);
      endcase
      set_taps(lane, taps);
    end
    wait_settled();
    wait_tx(100);
    if (saturated_low == 0 || saturated_high == 0)
      mismatch($sformatf("saturation seen %0d times at 0 and %0d times at 255", saturated_low, saturated_high));

    // the main tap alone, the smallest and largest
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++) set_taps(lane, make_taps(0, 0, (lane % 2 == 0) ? 1 : -1, 0));
    wait_settled();
    wait_tx(40);
  endtask

  // TEST: VECTOR FILES THROUGH THE DESIGN
  task automatic test_vectors();
    int chosen [$];
    int pin_cases [$];
    int lane_case [LANES];
    int c;
    int lane;
    int base;
    int pattern_case;
    start_up(random_range(STREAM_TEST, 8, 24), random_range(STREAM_TEST, 8, 12));
    check_vector_files();

    // Adaptation stays off, so a word every cycle takes BC_DROP_COUNT to its limit during the run.
    bc_mode = BC_STEADY;

    // FIR cases: the hand-worked ones and the first eight random ones
    /*verilator unroll_disable*/
    for (int i = 0; i < fir_cases; i++)
      if (case_name[i].substr(0, 6) != "random_" || case_name[i].substr(7, 8).atoi() < 8) chosen.push_back(i);
    /*verilator unroll_disable*/
    for (int first = 0; first < chosen.size(); first += LANES) begin
      /*verilator unroll_disable*/
      for (lane = 0; lane < LANES; lane++)
        lane_case[lane] = (first + lane < chosen.size()) ? chosen[first + lane] : -1;
      prepare_cases(lane_case);
      wait_settled();
      /*verilator unroll_disable*/
      for (lane = 0; lane < LANES && first + lane < chosen.size(); lane++) drive_case(lane, chosen[first + lane]);
      wait_scripts();
    end

    // the drop count on its way, read with the stream paused
    bc_mode = BC_IDLE;
    wait_tx(8);
    $display("vectors: BC_DROP_COUNT expected at %0d after %0d updates", drop_count, bc_sent);
    capture_check(ADDR_BC_DROP_COUNT, 32'(drop_count));
    bc_mode = BC_STEADY;

    // top-pin cases, each after a run of words at its precoder state
    pattern_case = -1;
    /*verilator unroll_disable*/
    for (c = fir_cases; c < case_count; c++) begin
      if (case_name[c] == "pattern_precoded") pattern_case = c;
      else pin_cases.push_back(c);
    end
    /*verilator unroll_disable*/
    for (int first = 0; first < pin_cases.size(); first += LANES) begin
      /*verilator unroll_disable*/
      for (lane = 0; lane < LANES; lane++) begin
        lane_case[lane] = (first + lane < pin_cases.size()) ? pin_cases[first + lane] : -1;
        if (lane_case[lane] < 0) continue;
        lane_hold_word[lane] = constant_word(case_state[lane_case[lane]]);
        lane_hold[lane] = 1'b1;
      end
      prepare_cases(lane_case);
      /*verilator unroll_disable*/
      for (lane = 0; lane < LANES; lane++) begin
        c = lane_case[lane];
        if (c >= 0 && lane_control[lane][0] != case_precode[c]) set_control(lane, {1'b0, case_precode[c]});
      end
      wait_settled();
      /*verilator unroll_disable*/
      for (lane = 0; lane < LANES && first + lane < pin_cases.size(); lane++) drive_case(lane, pin_cases[first + lane]);
      wait_scripts();
      /*verilator unroll_disable*/
      for (lane = 0; lane < LANES; lane++) lane_hold[lane] = 1'b0;
    end

    // the precoded pattern, played from the pattern memory
    if (pattern_case < 0) begin
      mismatch("top-pin vectors have no pattern_precoded case");
      return;
    end
    lane = 5;
    c = pattern_case;
    base = random_range(STREAM_TEST, 0, 255);
    if (lane_control[lane] != 2'b00) set_control(lane, 2'b00);
    /*verilator unroll_disable*/
    for (int w = 0; w < case_words[c]; w++) write_pattern(lane, (base + w) % 256, case_word[c][w]);
    ring_post(CMD_WRITE, lane_address(lane, REG_PB_START), base);
    ring_post(CMD_WRITE, lane_address(lane, REG_PB_END), (base + case_words[c] - 1) % 256);
    /*verilator unroll_disable*/
    for (int other = 0; other < LANES; other++) lane_case[other] = (other == lane) ? c : -1;
    prepare_cases(lane_case);
    lane_hold_word[lane] = constant_word(case_state[c]);
    lane_hold[lane] = 1'b1;
    if (case_precode[c]) set_control(lane, 2'b01);
    wait_settled();
    /*verilator unroll_disable*/
    for (int w = 0; w < case_words[c]; w++)
      pattern_vector_base[(base + w) % 256] = add_vector_code(case_code[c][w], case_has_code[c][w]);
    pattern_vector_lane = lane;
    set_control(lane, {1'b1, case_precode[c]});
    wait_settled();
    wait_tx(12 * case_words[c]);
    set_control(lane, {1'b0, case_precode[c]});
    wait_settled();
    pattern_vector_lane = -1;
    lane_hold[lane] = 1'b0;
    wait_tx(20);
    $display("vectors: %0d lane words compared with the files", vector_checked);
    if (vector_checked == 0) mismatch("no lane word was compared with a vector file");

    // BC_DROP_COUNT holds at its limit
    while (bc_sent < COUNT_MAX + 16) @(negedge tx_clk);
    bc_mode = BC_IDLE;
    wait_tx(8);
    if (drop_count != COUNT_MAX) bench_fault($sformatf("the drop count model stands at %0d", drop_count));
    $display("vectors: %0d updates dropped while adaptation was off", bc_sent);
    capture_check(ADDR_BC_DROP_COUNT, 32'(COUNT_MAX));
  endtask

  // TEST: FEEDER
  task automatic test_feeder();
    int lane;
    int address;
    int loop_start [LANES];
    int loop_end [LANES];
    start_up(random_range(STREAM_TEST, 8, 24), random_range(STREAM_TEST, 8, 12));
    /*verilator unroll_disable*/
    for (lane = 0; lane < LANES; lane++) set_taps(lane, realistic_taps());

    // precoding switched on in every lane, then on and off at random while the lanes run
    /*verilator unroll_disable*/
    for (lane = 0; lane < LANES; lane++) begin
      set_control(lane, lane_control[lane] | 2'b01);
      wait_ring(random_range(STREAM_TEST, 0, 20));
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 16; i++) begin
      lane = random_below(STREAM_TEST, LANES);
      set_control(lane, lane_control[lane] ^ 2'b01);
      wait_ring(random_range(STREAM_TEST, 0, 20));
    end
    wait_settled();

    // pattern loops: across address 255, a single word, precoded, and short loops
    loop_start[0] = 250; loop_end[0] = 4;
    loop_start[1] = 17;  loop_end[1] = 17;
    loop_start[2] = 5;   loop_end[2] = 8;
    /*verilator unroll_disable*/
    for (lane = 3; lane < LANES; lane++) begin
      loop_start[lane] = random_range(STREAM_TEST, 0, 255);
      loop_end[lane] = (loop_start[lane] + random_range(STREAM_TEST, 1, 3)) % 256;
    end
    /*verilator unroll_disable*/
    for (lane = 0; lane < LANES; lane++) begin
      if (lane_control[lane] != ((lane == 2) ? 2'b01 : 2'b00)) set_control(lane, (lane == 2) ? 2'b01 : 2'b00);
      address = loop_start[lane];
      forever begin
        write_pattern(lane, address, random64(STREAM_TEST));
        if (address == loop_end[lane]) break;
        address = (address + 1) % 256;
      end
      ring_post(CMD_WRITE, lane_address(lane, REG_PB_START), {24'd0, 8'(loop_start[lane])});
      ring_post(CMD_WRITE, lane_address(lane, REG_PB_END), {24'd0, 8'(loop_end[lane])});
    end
    wait_settled();

    // playback on: the first word played is PB_START
    /*verilator unroll_disable*/
    for (lane = 0; lane < LANES; lane++) set_control(lane, lane_control[lane] | 2'b10);
    wait_settled();
    wait_tx(60);

    // PAT_WRITE while playback is on is ignored
    /*verilator unroll_disable*/
    for (lane = 0; lane < 2; lane++) begin
      ring_post(CMD_WRITE, lane_address(lane, REG_PAT_DATA_LO), random_word32());
      ring_post(CMD_WRITE, lane_address(lane, REG_PAT_DATA_HI), random_word32());
      ring_post(CMD_WRITE, lane_address(lane, REG_PAT_WRITE), {24'd0, 8'(loop_start[lane] + lane)});
    end
    wait_settled();
    wait_tx(40);

    // off, then on again from PB_START with the old words
    /*verilator unroll_disable*/
    for (lane = 0; lane < LANES; lane++) set_control(lane, lane_control[lane] & 2'b01);
    wait_settled();
    wait_tx(30);
    /*verilator unroll_disable*/
    for (lane = 0; lane < 3; lane++) set_control(lane, lane_control[lane] | 2'b10);
    wait_settled();
    wait_tx(40);

    // playback and precoding toggled at random points
    /*verilator unroll_disable*/
    for (int i = 0; i < 20; i++) begin
      lane = random_below(STREAM_TEST, LANES);
      if (random_below(STREAM_TEST, 3) == 0) set_control(lane, lane_control[lane] ^ 2'b01);
      else set_control(lane, lane_control[lane] ^ 2'b10);
      wait_ring(random_range(STREAM_TEST, 0, 12));
    end
    wait_settled();
    /*verilator unroll_disable*/
    for (lane = 0; lane < LANES; lane++) if (lane_control[lane][1]) set_control(lane, lane_control[lane] & 2'b01);
    wait_settled();

    // every Gray code and transition as lane data, with the main tap alone
    /*verilator unroll_disable*/
    for (lane = 0; lane < LANES; lane++) set_taps(lane, DEFAULT_TAPS);
    wait_settled();
    /*verilator unroll_disable*/
    for (int first = 0; first < 4; first++)
      for (int second = 0; second < 4; second++)
        for (lane = 0; lane < LANES; lane++)
          push_lane_word(lane, {16{index_to_gray(2'(first)), index_to_gray(2'(second))}}, 0);
    wait_scripts();
  endtask

  // TEST: ADAPTATION
  function automatic bit [15:0] update_word(int lane, int entry, bit sign, int step);
    return {3'(lane), 5'(entry), sign, 7'(step)};
  endfunction

  // a step that pushes a copy of the accumulator across zero where it can
  function automatic bit [15:0] crossing_update(input int lane, input int entry, inout int copy);
    bit sign;
    int step;
    sign = copy >= 0;
    step = random_range(STREAM_TEST, 1, 127);
    if (sign && copy - step >= 0) step = (copy + 1 <= 127) ? copy + 1 : 127;
    if (!sign && copy + step < 0) step = (-copy <= 127) ? -copy : 127;
    if (step == 0) step = 1;
    copy = lms_update(copy, sign, 7'(step));
    return update_word(lane, entry, sign, step);
  endfunction

  task automatic run_script();
    bc_mode = BC_SCRIPT;
    while (bc_script.size() > 0) @(negedge tx_clk);
    wait_tx(8);
    bc_mode = BC_IDLE;
  endtask

  task automatic uniform_window(input int lane, input int entry, input bit [7:0] command, input bit [15:0] address,
                                input bit [31:0] data, output int applied, output int dropped);
    byte_queue_t answer;
    bit [31:0] value;
    int base;
    int drops_before;
    int sent;
    base = 65536;
    set_accumulator(lane, entry, base);
    wait_settled();
    ring_capture(ADDR_BC_DROP_COUNT, value);
    drops_before = int'(value);
    uniform_open = 1'b1;
    uniform_lane = 3'(lane);
    uniform_entry = 5'(entry);
    bc_uniform_data = update_word(lane, entry, 1'b0, 3);
    bc_uniform_sent = 0;
    bc_mode = BC_UNIFORM;
    wait_tx(40);
    ring_transact(command, address, data, 1, 0, answer);

    // a capture of the stream's own accumulator takes its place among the updates
    if (command == CMD_CAPTURE && address == acc_address(lane, entry)) begin
      wait_ring(hs_max);
      ring_read(ADDR_CAPTURE_DATA, value);
      if ((int'(value) - base) % 3 != 0 || int'(value) - base < 3 * 40 || int'(value) - base > 3 * bc_uniform_sent)
        mismatch($sformatf("captured accumulator %0d.%0d is %0d, not %0d plus a whole number of steps of 3 sent so far",
                           lane, entry, int'(value), base));
    end
    while (cyc <= adapt_switch + 20 || cyc <= quiet_until + 20) @(negedge tx_clk);
    bc_mode = BC_IDLE;
    sent = bc_uniform_sent;
    wait_tx(10);
    ring_capture(acc_address(lane, entry), value);
    applied = (int'(value) - base) / 3;
    if ((int'(value) - base) % 3 != 0 || int'(value) < base)
      mismatch($sformatf("accumulator %0d.%0d is %0d after steps of 3 from %0d", lane, entry, int'(value), base));
    accumulator[lane][entry] = int'(value);
    ring_capture(ADDR_BC_DROP_COUNT, value);
    dropped = int'(value) - drops_before;
    if (applied + dropped != sent)
      mismatch($sformatf("%0d updates sent, %0d applied and %0d dropped", sent, applied, dropped));
    drop_count = int'(value);
    uniform_open = 1'b0;
  endtask

  function automatic int access_drops(int entry);
    return (entry < ENTRIES) ? 1 : 0;
  endfunction

  // Start-up, then the main tap of every lane at 34 and the others at 0, so that a correction
  // step of one between -1 and 0 moves every code it touches, and adaptation switched on.
  task automatic start_adaptation();
    start_up(random_range(STREAM_TEST, 8, 24), random_range(STREAM_TEST, 8, 12));
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++) set_taps(lane, make_taps(0, 0, 34, 0));
    ring_post(CMD_WRITE, ADDR_ADAPT_CTRL, 32'd1);
  endtask

  task automatic test_adapt();
    string groups [$];
    string group;
    int lane_x;
    int lane_y;
    int entry_x;
    int entry_y;
    int copy_x;
    int copy_y;
    int applied;
    int dropped;
    bit [31:0] value;
    start_adaptation();
    wait_settled();

    // back-to-back updates at distances 1 and 2
    groups = {"XXX", "XYX", "X.X", "XX.X", "X.XX", "XYXY", "XXYY", "XY.X", "X..X", "XXXXXXXX", "XYXYXYXY",
              "X.X.X.X", "XYYX", "YXXY"};
    /*verilator unroll_disable*/
    for (int g = 0; g < groups.size(); g++) begin
      group = groups[g];
      lane_x = random_below(STREAM_TEST, LANES);
      entry_x = random_below(STREAM_TEST, ENTRIES);
      lane_y = (g % 2 == 0) ? lane_x : random_below(STREAM_TEST, LANES);
      do entry_y = random_below(STREAM_TEST, ENTRIES); while (lane_y == lane_x && entry_y == entry_x);
      copy_x = accumulator[lane_x][entry_x];
      copy_y = accumulator[lane_y][entry_y];
      /*verilator unroll_disable*/
      for (int i = 0; i < group.len(); i++) begin
        case (group[i])
          "X": bc_script.push_back({1'b1, crossing_update(lane_x, entry_x, copy_x)});
          "Y": bc_script.push_back({1'b1, crossing_update(lane_y, entry_y, copy_y)});
          default: bc_script.push_back(17'd0);
        endcase
      end
      /*verilator unroll_disable*/
      for (int i = 0; i < 4; i++) bc_script.push_back(17'd0);
      run_script();
      ring_capture(acc_address(lane_x, entry_x), value);
      ring_capture(acc_address(lane_y, entry_y), value);
    end

    // random streams to one or two entries at full rate
    /*verilator unroll_disable*/
    for (int round = 0; round < 3; round++) begin
      lane_x = random_below(STREAM_TEST, LANES);
      entry_x = random_below(STREAM_TEST, ENTRIES);
      entry_y = (entry_x + 1 + random_below(STREAM_TEST, ENTRIES - 1)) % ENTRIES;
      bc_lane_mask = 8'(1 << lane_x);
      bc_entry_mask = ENTRY_SLOTS'(1) << entry_x;
      if (round != 1) bc_entry_mask[entry_y] = 1'b1;
      bc_out_of_range_percent = 0;
      bc_mode = BC_RANDOM;
      wait_tx(300);
      bc_mode = BC_IDLE;
      wait_tx(8);
      ring_capture(acc_address(lane_x, entry_x), value);
      ring_capture(acc_address(lane_x, entry_y), value);
    end

    // entries 16 to 31, dropped and counted when they lie beyond the table
    /*verilator unroll_disable*/
    for (int i = 0; i < 24; i++) begin
      if (i % 3 == 0) bc_script.push_back({1'b1, update_word(random_below(STREAM_TEST, LANES),
                                                            random_range(STREAM_TEST, 0, 15), 1'b0, 1)});
      else bc_script.push_back({1'b1, update_word(random_below(STREAM_TEST, LANES),
                                                 random_range(STREAM_TEST, 16, 31), random_below(STREAM_TEST, 2) != 0,
                                                 random_range(STREAM_TEST, 0, 127))});
    end
    run_script();
    ring_capture(ADDR_BC_DROP_COUNT, value);
    set_accumulator(2, 20, random_word32());
    ring_capture(acc_address(2, 20), value);
    ring_capture(acc_address(2, 31), value);

    // accumulator saturation at both ends
    set_accumulator(2, 7, 8388607 - 150);
    set_accumulator(6, 12, -8388608 + 100);
    wait_settled();
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) bc_script.push_back({1'b1, update_word(2, 7, 1'b0, 127)});
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++) bc_script.push_back({1'b1, update_word(6, 12, 1'b1, 127)});
    bc_script.push_back({1'b1, update_word(2, 7, 1'b1, 5)});
    run_script();
    capture_check(acc_address(2, 7), 32'h007F_FFFA);
    capture_check(acc_address(6, 12), 32'hFF80_0000);

    // BC_DROP_COUNT clears on a write
    ring_write(ADDR_BC_DROP_COUNT, random_word32());
    capture_check(ADDR_BC_DROP_COUNT, 32'd0);

    // adaptation switched off and on while updates arrive every cycle
    uniform_window(1, 3, CMD_WRITE, ADDR_ADAPT_CTRL, 32'd0, applied, dropped);
    if (applied < 40) mismatch($sformatf("only %0d updates applied before adaptation was switched off", applied));
    uniform_window(1, 4, CMD_WRITE, ADDR_ADAPT_CTRL, 32'd1, applied, dropped);
    if (dropped < 40) mismatch($sformatf("only %0d updates dropped before adaptation was switched on", dropped));

    // a ring access to an accumulator takes the pipeline and drops the update of that cycle
    uniform_window(0, 1, CMD_WRITE, acc_address(4, 2), 32'(near_boundary()), applied, dropped);
    if (dropped != 1) mismatch($sformatf("a ring set dropped %0d updates, expected 1", dropped));
    uniform_window(5, 9, CMD_CAPTURE, acc_address(3, 6), 32'd0, applied, dropped);
    if (dropped != 1) mismatch($sformatf("a ring capture dropped %0d updates, expected 1", dropped));
    uniform_window(6, 2, CMD_CAPTURE, acc_address(6, 2), 32'd0, applied, dropped);
    if (dropped != 1) mismatch($sformatf("a capture of the updated accumulator dropped %0d updates, expected 1", dropped));

    // an access to entry 20 or 27 takes the pipeline only when the entry lies inside the table
    uniform_window(7, 11, CMD_WRITE, acc_address(4, 20), random_word32(), applied, dropped);
    if (dropped != access_drops(20))
      mismatch($sformatf("a set of entry 20 dropped %0d updates, expected %0d", dropped, access_drops(20)));
    uniform_window(2, 5, CMD_CAPTURE, acc_address(1, 27), 32'd0, applied, dropped);
    if (dropped != access_drops(27))
      mismatch($sformatf("a capture of entry 27 dropped %0d updates, expected %0d", dropped, access_drops(27)));
    wait_settled();

    // adaptation with random traffic, then a whole lane read back
    bc_lane_mask = 8'hFF;
    bc_entry_mask = '1;
    bc_out_of_range_percent = 5;
    bc_mode = BC_RANDOM;
    wait_tx(600);
    bc_mode = BC_IDLE;
    wait_tx(8);
    lane_x = random_below(STREAM_TEST, LANES);
    /*verilator unroll_disable*/
    for (int entry = 0; entry < ENTRIES; entry++) ring_capture(acc_address(lane_x, entry), value);
    ring_capture(ADDR_BC_DROP_COUNT, value);
  endtask

  // TEST: TABLE BOUND
  // Updates and ring accesses at the last entry of the table and past it. At 4 and 16 entries the
  // entry field also names entries that the table lacks: an update to one is dropped and counted,
  // and an access reads zero, ignores a write and leaves the update of its cycle alone. The first
  // such entry, CORR_ENTRIES, has the low bits of entry 0, so entry 0 of each lane starts one step
  // below a correction boundary, where an update applied to it would move the lane's codes. At 32
  // entries every entry field names an entry, and only the last entry is sent.
  function automatic bit [15:0] past_table_update(int lane, int entry);
    return update_word(lane, entry, 1'b0, 127);
  endfunction

  task automatic test_entry_bound();
    int past [$];
    int first [LANES];
    int copy;
    int sent_past;
    int drops_before;
    int applied;
    int dropped;
    int lane_x;
    int lane_y;
    string sent;
    bit [31:0] value;
    start_adaptation();
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++) begin
      first[lane] = -1 - random_below(STREAM_TEST, 100);
      set_accumulator(lane, 0, first[lane]);
      set_accumulator(lane, ENTRIES - 1, near_boundary());
    end
    wait_settled();

    // the first entry past the table, one more, and entry 31
    past = {};
    if (ENTRIES < ENTRY_SLOTS) begin
      past.push_back(ENTRIES);
      past.push_back(random_range(STREAM_TEST, ENTRIES, ENTRY_SLOTS - 1));
      past.push_back(ENTRY_SLOTS - 1);
    end

    // in every lane, updates past the table around and between updates to the last entry
    ring_capture(ADDR_BC_DROP_COUNT, value);
    drops_before = int'(value);
    sent_past = 0;
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++) begin
      copy = accumulator[lane][ENTRIES - 1];
      if (past.size() > 0) bc_script.push_back({1'b1, past_table_update(lane, past[0])});
      bc_script.push_back({1'b1, crossing_update(lane, ENTRIES - 1, copy)});
      /*verilator unroll_disable*/
      foreach (past[i]) bc_script.push_back({1'b1, past_table_update(lane, past[i])});
      bc_script.push_back({1'b1, crossing_update(lane, ENTRIES - 1, copy)});
      if (past.size() > 0) bc_script.push_back({1'b1, past_table_update(lane, past[0])});
      /*verilator unroll_disable*/
      for (int i = 0; i < 4; i++) bc_script.push_back(17'd0);
      sent_past += (past.size() > 0) ? past.size() + 2 : 0;
    end
    run_script();
    capture_check(ADDR_BC_DROP_COUNT, 32'(drops_before + sent_past));
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++) begin
      capture_check(acc_address(lane, 0), 32'(first[lane]));
      ring_capture(acc_address(lane, ENTRIES - 1), value);
      if (past.size() > 0) capture_check(acc_address(lane, past[0]), 32'd0);
    end

    // a write past the table changes no accumulator
    if (past.size() > 0) begin
      lane_x = random_below(STREAM_TEST, LANES);
      ring_write(acc_address(lane_x, past[0]), 32'(visible_accumulator()));
      capture_check(acc_address(lane_x, past[0]), 32'd0);
      capture_check(acc_address(lane_x, 0), 32'(first[lane_x]));
    end

    // an access past the table leaves the update of its cycle alone, and one to the last entry drops it
    lane_x = random_below(STREAM_TEST, LANES);
    lane_y = random_below(STREAM_TEST, LANES);
    if (past.size() > 0) begin
      uniform_window(lane_x, 0, CMD_WRITE, acc_address(lane_y, past[0]), random_word32(), applied, dropped);
      if (dropped != 0) mismatch($sformatf("a set of entry %0d dropped %0d updates, expected 0", past[0], dropped));
      uniform_window(lane_x, 0, CMD_CAPTURE, acc_address(lane_y, past[0]), 32'd0, applied, dropped);
      if (dropped != 0) mismatch($sformatf("a capture of entry %0d dropped %0d updates, expected 0", past[0], dropped));
    end
    uniform_window(lane_x, 0, CMD_WRITE, acc_address(lane_y, ENTRIES - 1), 32'(near_boundary()), applied, dropped);
    if (dropped != 1) mismatch($sformatf("a set of entry %0d dropped %0d updates, expected 1", ENTRIES - 1, dropped));
    wait_settled();
    sent = "none";
    /*verilator unroll_disable*/
    foreach (past[i]) sent = (i == 0) ? $sformatf("%0d", past[i]) : $sformatf("%s, %0d", sent, past[i]);
    $display("entry_bound: %0d entries, %0d updates past the table to entries %s", ENTRIES, sent_past, sent);
  endtask

  // TEST: RING
  function automatic byte_queue_t random_bytes(int length);
    byte_queue_t bytes;
    bytes = {};
    /*verilator unroll_disable*/
    for (int i = 0; i < length; i++) bytes.push_back(8'(random64(STREAM_TEST)));
    return bytes;
  endfunction

  function automatic bit [15:0] random_address();
    int lane;
    lane = random_below(STREAM_TEST, LANES);
    case (random_below(STREAM_TEST, 12))
      0: return 16'(random_below(STREAM_TEST, 8));
      1: return 16'(random_below(STREAM_TEST, 256));
      2: return lane_address(lane, random_below(STREAM_TEST, 4));
      3: return lane_address(lane, REG_TAP_LOAD);
      4: return lane_address(lane, random_range(STREAM_TEST, REG_PB_START, REG_PAT_DATA_HI));
      5: return lane_address(lane, random_range(STREAM_TEST, 11, 31));
      6: return ADDR_ADAPT_CTRL + 16'(random_below(STREAM_TEST, 3));
      7: return acc_address(lane, random_below(STREAM_TEST, ENTRY_SLOTS));
      8: return 16'(random_range(STREAM_TEST, 16'h1100, 16'h1EFF));
      9: return 16'(random_range(STREAM_TEST, 16'h2100, 16'h2FFF));
      10: return 16'(random_range(STREAM_TEST, 16'h0100, 16'h0FFF));
      default: return 16'(random_range(STREAM_TEST, 16'h3000, 16'hFFFF));
    endcase
  endfunction

  task automatic test_ring();
    bit [31:0] value;
    bit [31:0] first_value;
    byte_queue_t bytes;
    byte_queue_t answer;
    int start;
    int lane;
    bit [7:0] command;
    bit [15:0] address;
    bit [7:0] bad_commands [6];
    bit [15:0] bad_addresses [6];
    start_up(random_range(STREAM_TEST, 8, 24), random_range(STREAM_TEST, 8, 12));

    // ring registers
    ring_read(ADDR_ID, value);
    if (value !== ID_VALUE) mismatch($sformatf("ID reads %08h", value));
    ring_read(ADDR_REVISION, value);
    if (value !== REVISION_VALUE) mismatch($sformatf("REVISION reads %08h, expected %08h", value, REVISION_VALUE));
    ring_read(16'h0005, value);
    ring_read(16'h0080, value);
    ring_read(16'h00FF, value);
    ring_write(ADDR_ID, random_word32());
    ring_write(ADDR_CAPTURE_DATA, random_word32());
    ring_write(16'h0040, random_word32());
    ring_read(ADDR_ID, value);

    // REVISION is read-only, so a write is accepted and changes nothing
    ring_write(ADDR_REVISION, ~REVISION_VALUE);
    ring_write(ADDR_REVISION, 32'hFFFF_FFFF);
    ring_read(ADDR_REVISION, value);
    if (value !== REVISION_VALUE) mismatch($sformatf("REVISION reads %08h after a write", value));

    // errors do nothing
    bad_commands = '{8'h00, 8'h04, 8'h05, 8'h7F, 8'h80, 8'hFF};
    bad_addresses = '{16'h0100, 16'h0FFF, 16'h3000, 16'h8000, 16'hFFFF, 16'h0200};
    /*verilator unroll_disable*/
    foreach (bad_commands[i]) begin
      ring_transact(bad_commands[i], ADDR_BUSY_COUNT, random_word32(), 1, 0, answer);
      ring_transact(bad_commands[i], lane_address(i, REG_TAP_MAIN), random_word32(), 1, 0, answer);
    end
    /*verilator unroll_disable*/
    foreach (bad_addresses[i]) begin
      ring_transact(CMD_READ, bad_addresses[i], random_word32(), 1, 0, answer);
      ring_transact(CMD_WRITE, bad_addresses[i], random_word32(), 1, 0, answer);
      ring_transact(CMD_CAPTURE, bad_addresses[i], random_word32(), 1, 0, answer);
    end
    ring_transact(CMD_READ, lane_address(0, REG_TAP_MAIN), 32'd0, 1, 0, answer);
    ring_transact(CMD_READ, ADDR_ADAPT_CTRL, 32'd0, 1, 0, answer);
    ring_transact(CMD_READ, acc_address(1, 1), 32'd0, 1, 0, answer);
    ring_transact(CMD_CAPTURE, ADDR_ID, 32'd0, 1, 0, answer);
    ring_transact(CMD_CAPTURE, ADDR_STATUS, 32'd0, 1, 0, answer);
    capture_check(lane_address(0, REG_TAP_MAIN), 32'd32);

    // tx registers written and captured
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++) begin
      lane = random_below(STREAM_TEST, LANES);
      /*verilator unroll_disable*/
      for (int register = 0; register < 32; register++) begin
        if (register == REG_LANE_CTRL) continue;
        ring_write(lane_address(lane, register), random_word32());
        ring_capture(lane_address(lane, register), value);
      end
      ring_write(lane_address(lane, REG_LANE_CTRL), 32'd1);
      ring_capture(lane_address(lane, REG_LANE_CTRL), value);
      ring_write(lane_address(lane, REG_LANE_CTRL), 32'd0);
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 10; i++) begin
      case (i)
        0: address = 16'h1100;
        1: address = 16'h1A5A;
        2: address = 16'h1EFF;
        3: address = 16'h1F02;
        4: address = 16'h1FFF;
        5: address = acc_address(3, 16);
        6: address = acc_address(7, 31);
        7: address = 16'h2100;
        8: address = 16'h2FFF;
        default: address = 16'h1000;
      endcase
      ring_write(address, random_word32());
      ring_capture(address, value);
    end
    ring_write(ADDR_ADAPT_CTRL, 32'hFFFF_FFFE);
    ring_capture(ADDR_ADAPT_CTRL, value);
    ring_write(ADDR_ADAPT_CTRL, 32'hFFFF_FFFF);
    ring_capture(ADDR_ADAPT_CTRL, value);
    ring_write(ADDR_ADAPT_CTRL, 32'd0);
    ring_write(ADDR_BC_DROP_COUNT, random_word32());
    ring_capture(ADDR_BC_DROP_COUNT, value);
    /*verilator unroll_disable*/
    for (int i = 0; i < 6; i++) begin
      address = acc_address(random_below(STREAM_TEST, LANES), random_below(STREAM_TEST, ENTRIES));
      set_accumulator((address - ADDR_ACC_BASE) / 32, (address - ADDR_ACC_BASE) % 32, near_boundary());
      ring_capture(address, value);
    end

    // frames at the minimum spacing, refused only inside a capture's replay window
    /*verilator unroll_disable*/
    for (int i = 0; i < 24; i++) begin
      lane = random_below(STREAM_TEST, LANES);
      case (random_below(STREAM_TEST, 5))
        0: ring_post(CMD_WRITE, lane_address(lane, random_below(STREAM_TEST, 4)), random_word32());
        1: ring_post(CMD_CAPTURE, lane_address(lane, random_below(STREAM_TEST, 8)), random_word32());
        2: ring_post(CMD_READ, 16'(random_below(STREAM_TEST, 4)), random_word32());
        3: ring_post(CMD_WRITE, lane_address(lane, random_range(STREAM_TEST, REG_PB_START, REG_PAT_DATA_HI)), random_word32());
        default: ring_post(CMD_WRITE, lane_address(lane, REG_TAP_LOAD), random_word32());
      endcase
    end
    ring_post(CMD_CAPTURE, lane_address(2, REG_TAP_PRE1), 32'd0);
    ring_post(CMD_CAPTURE, lane_address(2, REG_TAP_MAIN), 32'd0);
    wait_ring_idle();
    wait_ring(hs_max);
    ring_read(ADDR_CAPTURE_DATA, value);
    ring_read(ADDR_STATUS, value);
    if (late_on()) close_pairs();
    capture_pairs();

    // a frame with no idle cycle before it belongs to the one in front and is never parsed
    first_value = random_word32();
    bytes = request(7'd0, CMD_WRITE, lane_address(4, REG_TAP_PRE1), first_value);
    answer = request(7'd0, CMD_WRITE, lane_address(4, REG_TAP_PRE1), ~first_value);
    /*verilator unroll_disable*/
    foreach (answer[i]) bytes.push_back(answer[i]);
    answer = request(7'd0, CMD_WRITE, ADDR_BUSY_COUNT, 32'd0);
    /*verilator unroll_disable*/
    foreach (answer[i]) bytes.push_back(answer[i]);
    ring_burst(bytes, 1, 0, start);
    wait_answer(start, answer);
    ring_capture(lane_address(4, REG_TAP_PRE1), value);
    bytes = request(7'd0, CMD_READ, ADDR_ID, 32'd0);
    answer = request(7'd0, CMD_WRITE, ADDR_STATUS, 32'hFFFF_FFFF);
    /*verilator unroll_disable*/
    foreach (answer[i]) bytes.push_back(answer[i]);
    ring_burst(bytes, 1, 0, start);
    wait_answer(start, answer);

    // hop counts above zero are decremented and nothing is done
    /*verilator unroll_disable*/
    foreach (bad_commands[i]) begin
      bytes = request(7'(1 + random_below(STREAM_TEST, 127)), CMD_WRITE, lane_address(5, REG_TAP_PRE1), random_word32());
      if (i == 0) bytes[0] = 8'h01;
      if (i == 1) bytes[0] = 8'h7F;
      if (i == 2) bytes[1] = CMD_READ;
      if (i == 3) bytes[1] = CMD_CAPTURE;
      if (i == 4) void'(bytes.pop_back());
      if (i == 5) bytes.push_back(8'h00);
      ring_burst(bytes, 1, 0, start);
    end
    wait_ring_idle();
    ring_capture(lane_address(5, REG_TAP_PRE1), value);

    // answers are forwarded unchanged
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) begin
      bytes = random_bytes(1 + random_below(STREAM_TEST, 20));
      bytes[0][7] = 1'b1;
      if (i == 0) bytes = request(7'd0, CMD_WRITE, ADDR_BUSY_COUNT, 32'd0);
      if (i == 0) bytes[0] = 8'h80;
      ring_burst(bytes, 1, 0, start);
    end

    // runts are not executed and their answers end where they end
    /*verilator unroll_disable*/
    for (int length = 1; length < 8; length++) begin
      bytes = request(7'd0, CMD_WRITE, lane_address(6, REG_TAP_PRE2), random_word32());
      while (bytes.size() > length) void'(bytes.pop_back());
      ring_burst(bytes, 1, 0, start);
      bytes = request(7'd0, CMD_READ, ADDR_ID, 32'd0);
      while (bytes.size() > length) void'(bytes.pop_back());
      ring_burst(bytes, 1, 0, start);
    end
    wait_ring_idle();
    ring_capture(lane_address(6, REG_TAP_PRE2), value);

    // long frames are executed and their extra bytes forwarded
    /*verilator unroll_disable*/
    for (int length = 9; length < 24; length += 3) begin
      bytes = request(7'd0, CMD_WRITE, lane_address(7, REG_TAP_POST1), random_word32());
      answer = random_bytes(length - 8);
      /*verilator unroll_disable*/
      foreach (answer[i]) bytes.push_back(answer[i]);
      ring_burst(bytes, 1, 0, start);
      ring_capture(lane_address(7, REG_TAP_POST1), value);
      bytes = request(7'd0, CMD_READ, ADDR_ID, 32'd0);
      /*verilator unroll_disable*/
      foreach (answer[i]) bytes.push_back(answer[i]);
      ring_burst(bytes, 1, 0, start);
    end

    // refusals while the tx domain is not ready, and BUSY_COUNT
    wait_ring_idle();
    set_tx_reset(cyc + 2, 300);
    while (rcyc < tx_low_from - 3) @(negedge ring_clk);
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++) ring_post(CMD_WRITE, lane_address(i, REG_TAP_PRE1), random_word32());
    ring_post(CMD_READ, ADDR_STATUS, 32'd0);
    ring_post(CMD_READ, ADDR_BUSY_COUNT, 32'd0);
    wait_tx_reset_done();
    wait_ring_idle();
    wait_tx_ready();
    ring_read(ADDR_BUSY_COUNT, value);
    if (value !== 32'd3) mismatch($sformatf("BUSY_COUNT is %0d after three refusals", value));
    bytes = request(7'd0, CMD_WRITE, ADDR_BUSY_COUNT, 32'd0);
    void'(bytes.pop_back());
    ring_burst(bytes, 1, 0, start);
    ring_transact(8'h06, ADDR_BUSY_COUNT, 32'd0, 1, 0, answer);
    ring_read(ADDR_BUSY_COUNT, value);
    ring_write(ADDR_BUSY_COUNT, random_word32());
    ring_read(ADDR_BUSY_COUNT, value);
    ring_read(ADDR_STATUS, value);
    ring_write(ADDR_STATUS, 32'h0000_0008);
    ring_read(ADDR_STATUS, value);

    // capture_done
    ring_capture(ADDR_ADAPT_CTRL, value);
    ring_read(ADDR_STATUS, value);
    ring_write(ADDR_STATUS, 32'h0000_0004);
    ring_read(ADDR_STATUS, value);
    ring_post(CMD_CAPTURE, lane_address(1, REG_TAP_MAIN), 32'd0);
    ring_post(CMD_READ, ADDR_STATUS, 32'd0);
    wait_ring_idle();
    wait_ring(hs_max);
    ring_read(ADDR_STATUS, value);
    ring_read(ADDR_CAPTURE_DATA, value);

    // random frames of every kind
    /*verilator unroll_disable*/
    for (int i = 0; i < 80; i++) begin
      case (random_below(STREAM_TEST, 8))
        0: command = CMD_READ;
        1, 2: command = CMD_WRITE;
        3, 4: command = CMD_CAPTURE;
        5: command = 8'(random64(STREAM_TEST));
        default: command = (random_below(STREAM_TEST, 2) != 0) ? CMD_READ : CMD_CAPTURE;
      endcase
      address = random_address();
      value = random_word32();
      if (address == ADDR_STATUS && command == CMD_WRITE) value[3] = 1'b0;
      if (is_lane_register(address) && (address - ADDR_LANE_BASE) % 32 == REG_LANE_CTRL) value[1] = 1'b0;
      if (is_lane_register(address) && (address - ADDR_LANE_BASE) % 32 == REG_LANE_CTRL) value[0] = lane_control[(address - ADDR_LANE_BASE) / 32][0];
      bytes = request((random_below(STREAM_TEST, 6) == 0) ? 7'(random_range(STREAM_TEST, 1, 3)) : 7'd0, command, address, value);
      if (random_below(STREAM_TEST, 8) == 0) while (bytes.size() > 1 + random_below(STREAM_TEST, 7)) void'(bytes.pop_back());
      else if (random_below(STREAM_TEST, 8) == 0) begin
        answer = random_bytes(1 + random_below(STREAM_TEST, 10));
        /*verilator unroll_disable*/
        foreach (answer[i2]) bytes.push_back(answer[i2]);
      end
      ring_burst(bytes, random_range(STREAM_TEST, 1, 3), 0, start);
      if (command == CMD_CAPTURE && random_below(STREAM_TEST, 2) == 0) begin
        wait_ring_idle();
        wait_ring(hs_max);
        ring_post(CMD_READ, ADDR_CAPTURE_DATA, 32'd0);
      end
    end
    wait_ring_idle();
    wait_settled();
    ring_read(ADDR_STATUS, value);
  endtask

  // Writes one to three idle cycles behind another write to the same register. Each may be refused
  // once a synchronizer has resolved late, and an accepted one must be applied.
  task automatic close_pairs();
    byte_queue_t answer;
    bit [31:0] value;
    bit [31:0] second;
    bit [15:0] address;
    bit [7:0] status;
    int start;
    int lane;
    int late_before;
    int late_at_decision;
    int refused;
    refused = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 24; i++) begin
      lane = random_below(STREAM_TEST, LANES);
      address = lane_address(lane, REG_TAP_PRE2);
      second = random_word32();
      wait_ring_idle();
      wait_ring(hs_max);
      ring_post(CMD_WRITE, address, random_word32());
      late_before = late_bridge_changes();
      ring_burst(request(7'd0, CMD_WRITE, address, second), 1 + i % 3, FLAG_NO_MODEL | FLAG_ANY_STATUS, start);
      while (rcyc < start + 4) @(negedge ring_clk);
      late_at_decision = late_bridge_changes();
      wait_answer(start, answer);
      status = answer_status(answer);
      resolve_acceptance(status);
      if (status == STATUS_ACCEPTED) staged_taps[lane].pre2 = second[6:0];
      else refused++;
      if (status != STATUS_ACCEPTED && late_at_decision == late_before)
        mismatch($sformatf("a write %0d idle cycles behind another got status %02h, though no synchronizer resolved late",
                           1 + i % 3, status));
      capture_check(address, {25'd0, staged_taps[lane].pre2});
    end
    $display("close pairs: %0d of 24 writes one to three idle cycles behind another refused", refused);
    ring_write(ADDR_BUSY_COUNT, 32'd0);
  endtask

  // Writes one to four idle cycles behind a CAPTURE of the same register, which are decided as behind a
  // write. Each may be refused only once a synchronizer has resolved late and with fewer than four idle
  // cycles, an accepted one must be applied, and the capture keeps the value from before it.
  task automatic capture_pairs();
    byte_queue_t answer;
    bit [31:0] value;
    bit [31:0] first;
    bit [31:0] second;
    bit [15:0] address;
    bit [7:0] status;
    int start;
    int lane;
    int idle;
    int late_before;
    int late_at_decision;
    int refused;
    refused = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) begin
      idle = 1 + i % 4;
      lane = random_below(STREAM_TEST, LANES);
      address = lane_address(lane, REG_TAP_PRE2);
      first = {25'd0, staged_taps[lane].pre2};
      second = random_word32();
      if (second[6:0] == first[6:0]) second[6:0] = ~first[6:0];
      wait_ring_idle();
      wait_ring(hs_max);
      ring_post(CMD_CAPTURE, address, random_word32());
      late_before = late_bridge_changes();
      ring_burst(request(7'd0, CMD_WRITE, address, second), idle, FLAG_NO_MODEL | FLAG_ANY_STATUS, start);
      while (rcyc < start + 4) @(negedge ring_clk);
      late_at_decision = late_bridge_changes();
      wait_answer(start, answer);
      status = answer_status(answer);
      resolve_acceptance(status);
      if (status == STATUS_ACCEPTED) staged_taps[lane].pre2 = second[6:0];
      else refused++;
      if (status != STATUS_ACCEPTED && (late_at_decision == late_before || idle >= 4))
        mismatch($sformatf("a write %0d idle cycles behind a CAPTURE got status %02h, %0s", idle, status,
                           (idle >= 4) ? "though the handshake has surely ended" : "though no synchronizer resolved late"));
      wait_ring(hs_max);
      ring_read(ADDR_CAPTURE_DATA, value);
      if (value !== first)
        mismatch($sformatf("a CAPTURE of %04h with a write %0d idle cycles behind it gave %08h, expected %08h from before the write",
                           address, idle, value, first));
      capture_check(address, {25'd0, staged_taps[lane].pre2});
    end
    $display("capture pairs: %0d of 8 writes one to four idle cycles behind a CAPTURE refused", refused);
    ring_write(ADDR_BUSY_COUNT, 32'd0);
  endtask

  // TEST: RING WITH A SLOW TX CLOCK
  task automatic slow_write(bit [15:0] address, bit [31:0] data);
    ring_write(address, data);
    wait_ring(hs_max);
  endtask

  task automatic test_ring_slow();
    bit [31:0] value;
    bit [31:0] first_value;
    byte_queue_t answer;
    int start;
    start_up(random_range(STREAM_TEST, 8, 12), random_range(STREAM_TEST, 8, 12));
    if (tx_period <= 1.0) bench_fault("the slow ring test needs +tx_period_ns above 1");

    // a tx-bound frame right behind another finds the bridge busy
    first_value = random_word32();
    ring_post(CMD_WRITE, lane_address(0, REG_TAP_PRE1), first_value);
    ring_post(CMD_WRITE, lane_address(0, REG_TAP_PRE1), ~first_value);
    ring_post(CMD_READ, ADDR_STATUS, 32'd0);
    ring_post(CMD_CAPTURE, lane_address(0, REG_TAP_PRE1), 32'd0);
    ring_post(CMD_READ, ADDR_BUSY_COUNT, 32'd0);
    wait_ring_idle();
    wait_ring(hs_max);
    ring_read(ADDR_STATUS, value);
    ring_read(ADDR_BUSY_COUNT, value);
    if (value !== 32'd2) mismatch($sformatf("BUSY_COUNT is %0d after two refusals", value));
    ring_capture(lane_address(0, REG_TAP_PRE1), value);

    // capture_done stays low end_cycle the value has landed
    ring_post(CMD_CAPTURE, lane_address(1, REG_TAP_MAIN), 32'd0);
    ring_post(CMD_READ, ADDR_STATUS, 32'd0);
    ring_post(CMD_READ, ADDR_STATUS, 32'd0, 6);
    wait_ring_idle();
    wait_ring(hs_max);
    ring_read(ADDR_STATUS, value);
    ring_read(ADDR_CAPTURE_DATA, value);

    // pairs at random spacings, where the second may or may not find the bridge busy
    /*verilator unroll_disable*/
    for (int i = 0; i < 10; i++) begin
      ring_post(CMD_WRITE, 16'h1F02, random_word32());
      ring_transact(CMD_WRITE, 16'h1F03, random_word32(), random_range(STREAM_TEST, 1, hs_max + 4),
                    FLAG_NO_MODEL | FLAG_ANY_STATUS, answer);
      resolve_acceptance(answer_status(answer));
      wait_ring(hs_max);
    end
    ring_read(ADDR_BUSY_COUNT, value);
    ring_write(ADDR_BUSY_COUNT, 32'd0);

    // taps loaded at the slow clock
    slow_write(lane_address(2, REG_TAP_PRE1), 32'h7C);
    slow_write(lane_address(2, REG_TAP_MAIN), 32'd50);
    slow_write(lane_address(2, REG_TAP_LOAD), 32'd0);
    wait_settled();

    // the tx domain refuses end_cycle its sweep has ended
    set_tx_reset(cyc + 2, 8);
    wait_tx_reset_done();
    ring_post(CMD_WRITE, lane_address(3, REG_TAP_PRE1), random_word32(), 2);
    ring_post(CMD_READ, ADDR_STATUS, 32'd0);
    ring_post(CMD_CAPTURE, ADDR_ADAPT_CTRL, 32'd0);
    ring_post(CMD_READ, ADDR_BUSY_COUNT, 32'd0);
    wait_tx_ready();
    wait_ring(8);
    ring_read(ADDR_STATUS, value);
    ring_capture(lane_address(3, REG_TAP_PRE1), value);
    ring_capture(lane_address(2, REG_TAP_MAIN), value);
  endtask

  // random updates to every lane and entry, with this share out of range, until stopped
  function automatic void start_random_updates(int out_of_range_percent);
    bc_lane_mask = 8'hFF;
    bc_entry_mask = '1;
    bc_out_of_range_percent = out_of_range_percent;
    bc_random_until = NEVER;
    bc_mode = BC_RANDOM;
  endfunction

  // TEST: TX RESET ALONE
  task automatic configure_traffic();
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++) set_taps(lane, realistic_taps());
    set_control(1, 2'b01);
    set_control(3, 2'b01);
    write_pattern(5, 10, random64(STREAM_TEST));
    write_pattern(5, 11, random64(STREAM_TEST));
    ring_post(CMD_WRITE, lane_address(5, REG_PB_START), 32'd10);
    ring_post(CMD_WRITE, lane_address(5, REG_PB_END), 32'd11);
    set_control(5, 2'b10);
    ring_post(CMD_WRITE, lane_address(6, REG_TAP_PRE1), 32'h12);
    ring_post(CMD_WRITE, ADDR_ADAPT_CTRL, 32'd1);
    wait_settled();
  endtask

  // An update in every cycle from the release to the last cycle given. The first four go to the entries
  // that the sweep clears first, so that one applied after its entry was cleared would show.
  function automatic void queue_reset_updates(int release_cycle, int last_cycle);
    /*verilator unroll_disable*/
    for (int i = 0; i < RELEASE_DELAY; i++)
      bc_timed.push_back('{at: release_cycle + i, data: update_word(0, i, 1'b0, 127)});
    /*verilator unroll_disable*/
    for (int at = release_cycle + RELEASE_DELAY; at <= last_cycle; at++)
      bc_timed.push_back('{at: at, data: update_word(random_below(STREAM_TEST, LANES), random_below(STREAM_TEST, ENTRY_SLOTS),
                                                    random_below(STREAM_TEST, 2) != 0, random_range(STREAM_TEST, 1, 127))});
  endfunction

  // Updates in every cycle from r+250 to r+335, to the entries swept last (lane 7 from entry 22) and
  // to two swept early, each lowering its accumulator by a step of its own.
  function automatic void queue_sweep_probes(int release_cycle);
    int lane;
    int entry;
    probe_from = release_cycle + SWEEP_END - 9;
    probe_to = release_cycle + SWEEP_END + 76;
    /*verilator unroll_disable*/
    for (int at = probe_from; at <= probe_to; at++) begin
      if (at <= release_cycle + SWEEP_END) begin
        lane = 7;
        entry = 31 - (release_cycle + SWEEP_END - at);
      end else begin
        case ((at - release_cycle - SWEEP_END) % 4)
          1: begin lane = 7; entry = 31; end
          2: begin lane = 0; entry = 4; end
          3: begin lane = 7; entry = 30; end
          default: begin lane = 0; entry = 5; end
        endcase
      end
      bc_timed.push_back('{at: at, data: update_word(lane, entry, 1'b1, random_range(STREAM_TEST, 1, 127))});
    end
  endfunction

  // An ADAPT_CTRL write held through the sweep is issued in cycle r+260 and enables the updates
  // sampled from the edge ending cycle r+262 on.
  localparam int HELD_WRITE_FIRST = SWEEP_END + 3;

  // The probed accumulators show from which cycle on the updates were applied. The first must come
  // after the sweep, and each entry must have started from zero. The tile corrections are checked
  // through the codes once the main tap makes a correction of -1 visible.
  task automatic resolve_sweep_probes(int release_cycle);
    int keys [$];
    int captured [$];
    int expected;
    int first;
    int key;
    int dropped;
    bit found;
    bit [31:0] value;
    /*verilator unroll_disable*/
    foreach (sweep_probes[i]) begin
      key = 32 * sweep_probes[i].lane + sweep_probes[i].entry;
      found = 1'b0;
      /*verilator unroll_disable*/
      foreach (keys[k]) if (keys[k] == key) found = 1'b1;
      if (!found) keys.push_back(key);
    end
    /*verilator unroll_disable*/
    foreach (keys[k]) begin
      acc_unknown[keys[k] / 32][keys[k] % 32] = 1'b1;
      ring_capture(acc_address(keys[k] / 32, keys[k] % 32), value);
      captured.push_back(sign_extend24(value));
    end
    first = NEVER;
    /*verilator unroll_disable*/
    for (int from = probe_from; from <= probe_to + 1 && first == NEVER; from++) begin
      found = 1'b1;
      /*verilator unroll_disable*/
      foreach (keys[k]) begin
        expected = 0;
        /*verilator unroll_disable*/
        foreach (sweep_probes[i])
          if (32 * sweep_probes[i].lane + sweep_probes[i].entry == keys[k] && sweep_probes[i].cycle >= from)
            expected = lms_update(expected, 1'b1, sweep_probes[i].step);
        if (expected != captured[k]) found = 1'b0;
      end
      if (found) first = from;
    end
    if (first == NEVER) begin
      mismatch("the accumulators probed across the end of the sweep fit no first applied update");
      /*verilator unroll_disable*/
      foreach (keys[k]) $display("probed accumulator %0d.%0d is %0d", keys[k] / 32, keys[k] % 32, captured[k]);
      first = probe_to + 1;
    end else if (first < release_cycle + SWEEP_END) begin
      mismatch($sformatf("the update sampled on the edge ending cycle r+%0d was applied, before the sweep's last write",
                         first - release_cycle));
    end else if (first > probe_to) begin
      mismatch($sformatf("no update from r+%0d to r+%0d was applied after the sweep", SWEEP_END - 9, probe_to - release_cycle));
    end else if (first != release_cycle + HELD_WRITE_FIRST) begin
      mismatch($sformatf("the first update applied after the sweep was sampled on the edge ending cycle r+%0d, expected r+%0d",
                         first - release_cycle, HELD_WRITE_FIRST));
    end
    $display("end of sweep: updates sampled from the edge ending cycle r+%0d on were applied", first - release_cycle);

    // the model takes the outcome, and the held ADAPT_CTRL write
    dropped = 0;
    /*verilator unroll_disable*/
    foreach (sweep_probes[i]) begin
      if (sweep_probes[i].cycle >= first) continue;
      count_drop();
      dropped++;
      if (sweep_probes[i].cycle < release_cycle + SWEEP_END) reset_drops++;
    end
    /*verilator unroll_disable*/
    foreach (keys[k]) begin
      accumulator[keys[k] / 32][keys[k] % 32] = captured[k];
      acc_unknown[keys[k] / 32][keys[k] % 32] = 1'b0;
      corr_table[keys[k] / 32] = table_with(corr_table[keys[k] / 32], keys[k] % 32, correction_of(captured[k]));
    end
    adapt_register = 1'b1;
    adapt_before = 1'b1;
    adapt_after = 1'b1;
    adapt_switch = 0;
    sweep_probes.delete();
    probe_from = NEVER;
    probe_to = -NEVER;
    set_taps(0, make_taps(0, 0, 34, 0));
    set_taps(7, make_taps(0, 0, 34, 0));
    wait_settled();
    wait_tx(100);
  endtask

  // Every update from the release to the end of the sweep has been sent. Those in cycles r to r+3
  // left no trace, and every later one was counted.
  task automatic check_release_updates();
    if (reset_drops != SWEEP_END - RELEASE_DELAY)
      bench_fault($sformatf("%0d updates were counted after the release, not one in each cycle from r+%0d to the end of the sweep",
                            reset_drops, RELEASE_DELAY));
    check_reset_drops();
    /*verilator unroll_disable*/
    for (int entry = 0; entry < RELEASE_DELAY; entry++) capture_check(acc_address(0, entry), 32'd0);
  endtask

  task automatic read_back_configuration(int lane);
    bit [31:0] value;
    /*verilator unroll_disable*/
    for (int register = 0; register < 12; register++) ring_capture(lane_address(lane, register), value);
  endtask

  task automatic test_reset_tx();
    bit [31:0] value;
    byte_queue_t answer;
    int start;
    int held_start;
    int at;
    int length;
    bit [7:0] status;
    start_up(random_range(STREAM_TEST, 8, 24), random_range(STREAM_TEST, 8, 12));
    /*verilator unroll_disable*/
    for (int round = 0; round < 2; round++) begin
      configure_traffic();
      read_back_configuration(6);
      start_random_updates(5);
      wait_tx(200);

      // the reset lands while updates arrive and, in the second round, while ring frames pass
      length = (round == 0) ? 8 : random_range(STREAM_TEST, 9, 40);
      wait_ring_idle();
      if (round == 1) for (int i = 0; i < 3; i++) ring_post(CMD_READ, ADDR_ID, random_word32());
      // In the first round an ADAPT_CTRL write is in flight at the reset, so it is held through the
      // sweep and updates are applied soon after it. The second round keeps the random updates going
      // through the reset and the sweep.
      if (round == 0) begin
        ring_burst(request(7'd0, CMD_WRITE, ADDR_ADAPT_CTRL, 32'd1), 1, FLAG_NO_MODEL | FLAG_ANY_STATUS, held_start);
        at = tx_of_ring(held_start + 7) + 5;
        bc_random_until = at - 1;
        queue_reset_updates(at + length, at + length + SWEEP_END - 10);
        queue_sweep_probes(at + length);
      end else begin
        at = cyc + 25;
        bc_random_until = at + length + SWEEP_END + 20;
        queue_reset_updates(at + length, at + length + RELEASE_DELAY - 1);
      end
      set_tx_reset(at, length);

      // a tx-bound frame from the first ring cycle after the release is refused, or applied after the sweep
      if (round == 0)
        ring_burst(request(7'd0, CMD_WRITE, lane_address(2, REG_TAP_PRE1), 32'h15), 1,
                   FLAG_NO_MODEL | FLAG_ANY_STATUS | FLAG_EXACT_START, start, ring_of_tx(at + length) + 1);
      else
        ring_burst(request(7'd0, CMD_WRITE, lane_address(2, REG_TAP_PRE1), 32'h15), 1,
                   FLAG_NO_MODEL | FLAG_ANY_STATUS, start);
      wait_tx_reset_done();
      ring_post(CMD_READ, ADDR_STATUS, 32'd0);
      wait_answer(start, answer);
      status = answer_status(answer);
      resolve_acceptance(status);
      if (status == STATUS_ACCEPTED) staged_taps[2].pre1 = 7'h15;
      $display("tx reset round %0d: the frame after release got status %02h", round, status);
      if (round == 0) begin
        wait_answer(held_start, answer);
        resolve_acceptance(answer_status(answer));
        if (answer_status(answer) != STATUS_ACCEPTED)
          mismatch($sformatf("the ADAPT_CTRL write before the tx reset got status %02h", answer_status(answer)));
      end
      wait_tx_ready();
      while (bc_timed.size() > 0) @(negedge tx_clk);
      wait_tx(8);
      bc_mode = BC_IDLE;
      if (round == 0) resolve_sweep_probes(resolved_tx_release());

      // defaults after a tx reset, sticky tx_reset_seen, ring registers untouched
      /*verilator unroll_disable*/
      for (int lane = 0; lane < LANES; lane++) ring_capture(lane_address(lane, REG_TAP_MAIN), value);
      read_back_configuration(5);
      read_back_configuration(6);
      ring_capture(ADDR_ADAPT_CTRL, value);
      check_release_updates();
      ring_read(ADDR_STATUS, value);
      if (!value[3]) mismatch("tx_reset_seen is clear after a tx reset");
      ring_write(ADDR_STATUS, 32'h0000_0008);
      ring_read(ADDR_STATUS, value);
      ring_read(ADDR_BUSY_COUNT, value);
    end
  endtask

  // A set whose landing the bench cannot know: the codes may show it from its frame on.
  function automatic void open_set(int lane, int entry, int set_value, int start);
    change_t change;
    change = '0;
    change.optional = 1'b1;
    change.kind = CHANGE_CORR;
    change.entry = 5'(entry);
    change.value = correction_of(set_value);
    change.first_word = tx_of_ring(start);
    change.last_word = NEVER;
    register_change(lane, change);
    acc_unknown[lane][entry] = 1'b1;
  endfunction

  // A set accepted across a tx reset: the codes may show it from the reset's end on.
  function automatic void open_set_across_reset(int lane, int entry, int set_value);
    lane_change[lane] = '{active: 1'b1, optional: 1'b1, both_at_start: 1'b1, kind: CHANGE_CORR,
                          taps: DEFAULT_TAPS, control: 2'd0, entry: 5'(entry), value: correction_of(set_value),
                          first_word: 0, last_word: NEVER};
    acc_unknown[lane][entry] = 1'b1;
  endfunction

  // TEST: TX RESET ACROSS A BRIDGE TRANSFER AND A PATTERN WRITE
  task automatic test_reset_sweep();
    bit [31:0] value;
    byte_queue_t answer;
    int start;
    int frame_end;
    int lane;
    int entry;
    int other_lane;
    int other_entry;
    int set_value;
    int fall;
    int choice;
    int address;
    bit [7:0] status;
    bit [63:0] new_word;
    string outcome_text;
    start_up(random_range(STREAM_TEST, 8, 24), random_range(STREAM_TEST, 8, 12));

    // an accumulator set with the tx reset in each ring cycle of its transfer
    /*verilator unroll_disable*/
    for (int offset = -2; offset <= 8; offset++) begin
      lane = (offset + 2) % LANES;
      entry = random_below(STREAM_TEST, ENTRIES);
      set_value = visible_accumulator();
      wait_lane_settled(lane);
      ring_burst(request(7'd0, CMD_WRITE, acc_address(lane, entry), set_value), 1, FLAG_NO_MODEL | FLAG_ANY_STATUS,
                 start);
      frame_end = start + 7;
      open_set(lane, entry, set_value, start);
      while (rcyc < frame_end + offset) @(negedge ring_clk);
      set_tx_reset(cyc + 1 + random_below(STREAM_TEST, 10), 8);
      wait_tx_reset_done();

      // a set issued during the sweep is refused
      other_lane = (lane + 3) % LANES;
      other_entry = random_below(STREAM_TEST, ENTRIES);
      ring_post(CMD_WRITE, acc_address(other_lane, other_entry), visible_accumulator(), 1, 0, tx_low_from - 2);

      wait_answer(start, answer);
      status = answer_status(answer);
      resolve_acceptance(status);
      if (status == STATUS_ACCEPTED) begin
        open_set_across_reset(lane, entry, set_value);
      end
      wait_tx_ready();

      ring_capture(acc_address(lane, entry), value);
      $display("tx reset %0d ring cycles after the set's last byte: status %02h, accumulator %06h", offset, status,
               value[23:0]);
      if (value !== 32'd0 && value !== 32'(set_value))
        mismatch($sformatf("accumulator %0d.%0d is %08h, neither 0 nor the set %08h", lane, entry, value, set_value));
      if (status == STATUS_BUSY && value !== 32'd0)
        mismatch("a refused set reached the accumulator");
      if (status == STATUS_ACCEPTED && offset <= 1 && value !== 32'(set_value))
        mismatch($sformatf("a set accepted before the tx reset was lost (reset %0d cycles after its last byte)", offset));
      if (status == STATUS_ACCEPTED) begin
        resolve_optional(lane, value == 32'(set_value));
        accumulator[lane][entry] = int'(value);
        acc_unknown[lane][entry] = 1'b0;
      end
      ring_capture(acc_address(other_lane, other_entry), value);
      wait_tx(20);
    end

    // a pattern write with the tx reset at several points of its transfer
    lane = 6;
    address = random_range(STREAM_TEST, 1, 254);
    /*verilator unroll_disable*/
    for (int i = -1; i <= 1; i++) write_pattern(lane, address + i, random64(STREAM_TEST));
    wait_settled();
    /*verilator unroll_disable*/
    for (int round = 0; round < 4; round++) begin
      new_word = random64(STREAM_TEST);
      ring_post(CMD_WRITE, lane_address(lane, REG_PAT_DATA_LO), new_word[31:0]);
      ring_post(CMD_WRITE, lane_address(lane, REG_PAT_DATA_HI), new_word[63:32]);
      ring_burst(request(7'd0, CMD_WRITE, lane_address(lane, REG_PAT_WRITE), 32'(address)), 1,
                 FLAG_NO_MODEL | FLAG_ANY_STATUS, start);
      frame_end = start + 7;
      while (rcyc < frame_end + 2 * round - 1) @(negedge ring_clk);
      set_tx_reset(cyc + 1 + random_below(STREAM_TEST, 10), 8);
      wait_tx_reset_done();
      wait_answer(start, answer);
      status = answer_status(answer);
      resolve_acceptance(status);
      if (status == STATUS_ACCEPTED && new_word != pattern[lane][address]) begin
        pattern_unsure[lane] = 1'b1;
        unsure_address[lane] = 8'(address);
        unsure_old[lane] = pattern[lane][address];
        unsure_new[lane] = new_word;
      end
      wait_tx_ready();

      // play the word and its neighbours
      ring_post(CMD_WRITE, lane_address(lane, REG_PB_START), 32'(address - 1));
      ring_post(CMD_WRITE, lane_address(lane, REG_PB_END), 32'(address + 1));
      set_control(lane, 2'b10);
      wait_settled();
      wait_tx(20);
      choice = pattern_unsure[lane] ? pattern_choice_of(lane) : 1;
      outcome_text = (choice == 2) ? "written" : (choice == 1) ? "unchanged" : "undecided";
      $display("tx reset %0d ring cycles after PAT_WRITE's last byte: status %02h, word %0s", 2 * round - 1, status,
               outcome_text);
      if (choice == 0 || choice == 3) mismatch("the played pattern word is neither the old nor the new one");
      if (status == STATUS_ACCEPTED && 2 * round - 1 <= 1 && choice != 2)
        mismatch("a pattern write accepted before the tx reset was lost");
      if (pattern_unsure[lane]) settle_pattern(lane, choice);
      set_control(lane, 2'b00);
      wait_settled();
    end

    // a tx reset in every third tx cycle of a transfer, alone and after a ring reset
    handshake_sweep(3);
  endtask

  // TEST: RING RESET ALONE
  function automatic int other_lane(int lane);
    return (lane + 4) % LANES;
  endfunction

  // At 1.0 GHz a tx-bound frame from cycle r+1 is decided while the flush is on and is refused, and
  // the same write again from cycle r+10 is decided in the first cycle after the flush and is
  // accepted. The writes are modelled here, because the bench's ring model keeps the flush open until
  // both are decided.
  task automatic check_first_frame(input int start, input int retry_start, input bit [15:0] address, input bit [31:0] data);
    byte_queue_t answer;
    bit [7:0] status;
    bit [7:0] retry_status;
    wait_answer(start, answer);
    status = answer_status(answer);
    resolve_acceptance(status);
    wait_answer(retry_start, answer);
    retry_status = answer_status(answer);
    resolve_acceptance(retry_status);
    if (late_on())
      $display("first tx-bound frames from ring cycles r+%0d and r+%0d of a ring reset released in cycle %0d%0s: status %02h and %02h",
               start - ring_release, retry_start - ring_release, ring_release, ring_shift ? ", release seen late" : "", status,
               retry_status);
    if (tx_period <= 1.0 && status != STATUS_BUSY)
      mismatch($sformatf("the tx-bound frame from ring cycle %0d, first after a ring reset released in cycle %0d, got status %02h, expected Busy while the flush is on",
                         start, resolved_ring_release(), status));
    if (tx_period <= 1.0 && retry_status != STATUS_ACCEPTED)
      mismatch($sformatf("the tx-bound frame from ring cycle %0d, after a ring reset released in cycle %0d, got status %02h, expected Accepted once the flush is over",
                         retry_start, resolved_ring_release(), retry_status));
    if (status == STATUS_ACCEPTED) tx_write_effect(address, data, tx_of_ring(start), deadline_of(start + 7));
    if (retry_status == STATUS_ACCEPTED) tx_write_effect(address, data, tx_of_ring(retry_start), deadline_of(retry_start + 7));
  endtask

  task automatic test_reset_ring();
    bit [31:0] first_write;
    int first_start;
    int retry_start;
    bit [31:0] value;
    byte_queue_t bytes;
    byte_queue_t embedded;
    byte_queue_t answer;
    int start;
    int at;
    int length;
    int lane;
    int entry;
    int set_value;
    int old_value;
    start_up(random_range(STREAM_TEST, 8, 24), random_range(STREAM_TEST, 8, 12));
    configure_traffic();
    start_random_updates(5);
    wait_tx(200);

    // the ring reset alone, with frames before it and one in its first cycle after
    /*verilator unroll_disable*/
    for (int round = 0; round < 2; round++) begin
      wait_ring_idle();
      length = (round == 0) ? 8 : random_range(STREAM_TEST, 14, 20);
      at = rcyc + 16;
      ring_post(CMD_READ, ADDR_ID, random_word32(), 1, FLAG_NO_MODEL);
      set_ring_reset(at, length);

      // In the second round the reset lands inside one frame, and a whole frame inside the reset is
      // neither answered nor executed.
      if (round == 1) begin
        ring_post(CMD_READ, ADDR_ID, random_word32(), 1, FLAG_NO_MODEL | FLAG_EXACT_START, at - 4);
        ring_post(CMD_WRITE, lane_address(2, REG_LANE_CTRL), 32'd1, 1, FLAG_NO_MODEL | FLAG_EXACT_START, at + 5);
      end
      post_status_after(at + length + 1, start);
      ring_post(CMD_READ, ADDR_BUSY_COUNT, 32'd0);
      wait_ring_reset_done();
      check_first_status(start, 1'b1, (round == 0) ? "a ring reset alone" : "a ring reset inside a frame",
                         (tx_period <= 1.0) ? SURE_HIGH : UNSURE);
      wait_ring_idle();
      while (rcyc + 6 < flush_idle_from(resolved_ring_release())) @(negedge ring_clk);
      ring_read(ADDR_STATUS, value);
      if (value[3:0] !== 4'b1001) mismatch($sformatf("STATUS after a ring reset is %h, expected 9", value[3:0]));
      ring_write(ADDR_STATUS, 32'h0000_0008);
    end

    // the tx configuration is untouched
    read_back_configuration(5);
    read_back_configuration(6);
    bc_mode = BC_IDLE;
    wait_tx(10);
    ring_capture(ADDR_ADAPT_CTRL, value);

    // a ring reset that ends inside a frame whose data decode as a command
    embedded = request(7'd0, CMD_WRITE, lane_address(2, REG_LANE_CTRL), 32'd1);
    bytes = request(7'd0, CMD_READ, ADDR_ID, 32'd0);
    /*verilator unroll_disable*/
    for (int copy = 0; copy < 3; copy++) foreach (embedded[i]) bytes.push_back(embedded[i]);
    wait_ring_idle();
    ring_burst(bytes, 1, FLAG_NO_MODEL, start);
    set_ring_reset(start + 2, 8);
    post_status(start + bytes.size() + 1, start);
    wait_ring_reset_done();
    check_first_status(start, 1'b1, "a ring reset that ended inside a frame", (tx_period <= 1.0) ? SURE_LOW : UNSURE);
    wait_ring_idle();
    wait_tx(300);
    ring_capture(lane_address(2, REG_LANE_CTRL), value);

    // a ring reset during a bridge transfer: the set lands whole or not at all
    /*verilator unroll_disable*/
    for (int offset = -1; offset <= 11; offset++) begin
      lane = (offset + 1) % LANES;
      entry = random_below(STREAM_TEST, ENTRIES);
      wait_lane_settled(lane);
      old_value = accumulator[lane][entry];
      do set_value = visible_accumulator(); while (correction_of(set_value) == correction_of(old_value));
      wait_ring_idle();
      ring_burst(request(7'd0, CMD_WRITE, acc_address(lane, entry), set_value), 1, FLAG_NO_MODEL | FLAG_ANY_STATUS,
                 start);
      open_set(lane, entry, set_value, start);
      while (rcyc < start + 6 + offset) @(negedge ring_clk);
      set_ring_reset(rcyc + 2, 8);

      // every other round, a tx-bound frame is the first one after the reset, and again right after it
      if (offset % 2 != 0) begin
        first_write = 32'(random_range(STREAM_TEST, -64, 63));
        ring_burst(request(7'd0, CMD_WRITE, lane_address(other_lane(lane), REG_TAP_PRE2), first_write), 1,
                   FLAG_NO_MODEL | FLAG_ANY_STATUS | FLAG_EXACT_START | FLAG_AFTER_RELEASE, first_start,
                   ring_reset_at + ring_reset_length + 1);
        ring_burst(request(7'd0, CMD_WRITE, lane_address(other_lane(lane), REG_TAP_PRE2), first_write), 1,
                   FLAG_NO_MODEL | FLAG_ANY_STATUS | FLAG_EXACT_START | FLAG_AFTER_RELEASE, retry_start,
                   ring_reset_at + ring_reset_length + 10);
        post_status_after(ring_reset_at + ring_reset_length + 19, start);
      end else begin
        post_status_after(ring_reset_at + ring_reset_length + 1, start);
      end
      wait_ring_reset_done();
      check_first_status(start, 1'b1, "a ring reset during a bridge transfer",
                         (tx_period <= 1.0 && offset % 2 == 0) ? SURE_HIGH : UNSURE);
      if (offset % 2 != 0)
        check_first_frame(first_start, retry_start, lane_address(other_lane(lane), REG_TAP_PRE2), first_write);
      ring_capture(acc_address(lane, entry), value);
      $display("ring reset %0d ring cycles after the set's last byte: accumulator %06h (old %06h, set %06h)", offset,
               value[23:0], old_value & 32'hFF_FFFF, set_value & 32'hFF_FFFF);
      if (value !== 32'(old_value) && value !== 32'(set_value))
        mismatch($sformatf("accumulator %0d.%0d is %08h, neither the old %08h nor the set %08h", lane, entry, value,
                           old_value, set_value));
      resolve_optional(lane, value == 32'(set_value));
      accumulator[lane][entry] = int'(value);
      acc_unknown[lane][entry] = 1'b0;
    end
    read_back_configuration(1);
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++) ring_capture(lane_address(lane, REG_TAP_PRE2), value);
    ring_capture(ADDR_ADAPT_CTRL, value);
  endtask

  // TEST: BOTH RESETS
  task automatic test_reset_both();
    bit [31:0] value;
    byte_queue_t answer;
    int start;
    int status_start;
    int ring_at;
    int tx_at;
    bit [7:0] status;
    start_up(8, 8);
    /*verilator unroll_disable*/
    for (int round = 0; round < 3; round++) begin
      configure_traffic();
      start_random_updates(5);
      wait_tx(150);

      // together, tx first, ring first
      wait_ring_idle();
      ring_at = rcyc + 6;
      tx_at = tx_of_ring(ring_at) + ((round == 1) ? -15 : (round == 2) ? 25 : 0);
      bc_random_until = tx_at - 1;
      queue_reset_updates(tx_at + 8, tx_at + 8 + SWEEP_END + 8);
      set_ring_reset(ring_at, 8);
      set_tx_reset(tx_at, 8);
      post_status_after(ring_at + 9, status_start);
      ring_burst(request(7'd0, CMD_WRITE, lane_address(0, REG_TAP_PRE1), 32'h2A), 1, FLAG_NO_MODEL | FLAG_ANY_STATUS,
                 start);
      wait_tx_reset_done();
      wait_ring_reset_done();
      check_first_status(status_start, 1'b0, "both resets");
      wait_answer(start, answer);
      status = answer_status(answer);
      resolve_acceptance(status);
      if (status == STATUS_ACCEPTED) staged_taps[0].pre1 = 7'h2A;
      $display("both resets, round %0d: the tx-bound frame after them got status %02h", round, status);
      wait_tx_ready();
      bc_mode = BC_IDLE;

      read_back_configuration(random_below(STREAM_TEST, LANES));
      ring_capture(lane_address(0, REG_TAP_PRE1), value);
      ring_capture(ADDR_ADAPT_CTRL, value);
      check_release_updates();
      ring_read(ADDR_STATUS, value);
      ring_write(ADDR_STATUS, 32'h0000_0008);
      ring_read(ADDR_BUSY_COUNT, value);
    end
  endtask

  // TEST: BUSY_COUNT SATURATION
  task automatic check_busy_count(int expected);
    bit [31:0] value;
    ring_read(ADDR_BUSY_COUNT, value);
    if (value !== 32'(expected)) mismatch($sformatf("BUSY_COUNT is %0d, expected %0d", value, expected));
  endtask

  task automatic post_refused_frame();
    int lane;
    lane = random_below(STREAM_TEST, LANES);
    case (random_below(STREAM_TEST, 4))
      0: ring_post(CMD_WRITE, lane_address(lane, random_below(STREAM_TEST, 32)), random_word32());
      1: ring_post(CMD_CAPTURE, lane_address(lane, random_below(STREAM_TEST, 32)), random_word32());
      2: ring_post(CMD_WRITE, acc_address(lane, random_below(STREAM_TEST, ENTRY_SLOTS)), random_word32());
      default: ring_post(CMD_CAPTURE, ADDR_ADAPT_CTRL + 16'(random_below(STREAM_TEST, 2)), random_word32());
    endcase
  endtask

  // ring accesses, errors, runts and frames for another node
  task automatic post_uncounted_frame();
    byte_queue_t bytes;
    int start;
    int lane;
    lane = random_below(STREAM_TEST, LANES);
    case (random_below(STREAM_TEST, 7))
      0: bytes = request(7'd0, CMD_READ, ADDR_BUSY_COUNT, random_word32());
      1: bytes = request(7'd0, CMD_WRITE, ADDR_ID, random_word32());
      2: bytes = request(7'd0, CMD_CAPTURE, ADDR_STATUS, random_word32());
      3: bytes = request(7'd0, CMD_READ, lane_address(lane, REG_TAP_MAIN), random_word32());
      4: bytes = request(7'd0, 8'h04, acc_address(lane, 0), random_word32());
      5: begin
        bytes = request(7'd0, CMD_WRITE, lane_address(lane, REG_TAP_PRE1), random_word32());
        while (bytes.size() > 1 + random_below(STREAM_TEST, 7)) void'(bytes.pop_back());
      end
      default: bytes = request(7'(random_range(STREAM_TEST, 1, 127)), CMD_WRITE, acc_address(lane, 1), random_word32());
    endcase
    ring_burst(bytes, 1, 0, start);
  endtask

  // The tx domain is held in reset while the frames pass, so that every tx-bound one is refused.
  task automatic refuse_while_not_ready(int count);
    int hold;
    wait_ring_idle();
    hold = int'($ceil(real'(9 * (count + count / 8) + 200) * RING_PERIOD / tx_period)) + 8;
    set_tx_reset(cyc + 2, hold);
    while (rcyc < tx_low_from) @(negedge ring_clk);
    /*verilator unroll_disable*/
    for (int i = 0; i < count; i++) begin
      post_refused_frame();
      if (i % 8 == 7) post_uncounted_frame();
    end
    wait_ring_idle();
    if (cyc >= tx_reset_at + tx_reset_length) bench_fault("the refused frames outlasted the tx reset");
    wait_tx_reset_done();
    wait_tx_ready();
  endtask

  // At the slow tx clock a tx-bound frame right behind an accepted one finds the bridge busy.
  task automatic refuse_while_busy();
    ring_post(CMD_WRITE, lane_address(0, REG_TAP_PRE1), random_word32());
    ring_post(CMD_WRITE, lane_address(0, REG_TAP_PRE1), random_word32());
    wait_ring_idle();
    wait_ring(hs_max);
  endtask

  task automatic test_busy_saturate();
    start_up(random_range(STREAM_TEST, 8, 12), random_range(STREAM_TEST, 8, 12));
    if (tx_period <= 1.0) bench_fault("the saturation test needs +tx_period_ns above 1");

    // three below the limit
    refuse_while_not_ready(COUNT_MAX - 3);
    check_busy_count(COUNT_MAX - 3);

    // to the limit and past it with the bridge busy
    /*verilator unroll_disable*/
    for (int i = 1; i <= 5; i++) begin
      refuse_while_busy();
      check_busy_count((i < 3) ? COUNT_MAX - 3 + i : COUNT_MAX);
    end

    // held at the limit by refusals before ready
    refuse_while_not_ready(40);
    check_busy_count(COUNT_MAX);

    // any write clears it and counting starts again
    ring_write(ADDR_BUSY_COUNT, random_word32());
    check_busy_count(0);
    refuse_while_busy();
    refuse_while_busy();
    check_busy_count(2);

    // a ring reset clears it
    wait_ring_idle();
    schedule_ring_reset(rcyc + 4, 8);
    wait_ring_idle();
    check_busy_count(0);
  endtask

  // TEST: TX RESET IN EACH TX CYCLE OF A BRIDGE TRANSFER
  // The reset is swept in tx cycles from the set's last byte. Ring and tx clocks keep one phase, so
  // every offset meets the handshake at the same point in every round.
  task automatic reset_handshake_round(int offset, int ring_offset, int in_flight_until);
    bit [31:0] value;
    byte_queue_t answer;
    int start;
    int frame_end;
    int lane;
    int entry;
    int set_value;
    bit [7:0] status;
    lane = ((offset % LANES) + LANES) % LANES;
    entry = random_below(STREAM_TEST, ENTRIES);
    set_value = visible_accumulator();
    wait_lane_settled(lane);
    wait_ring_idle();
    ring_burst(request(7'd0, CMD_WRITE, acc_address(lane, entry), set_value), 1, FLAG_NO_MODEL | FLAG_ANY_STATUS,
               start);
    frame_end = start + 7;
    open_set(lane, entry, set_value, start);
    if (ring_offset != NEVER) set_ring_reset(frame_end + ring_offset, 8);
    set_tx_reset(tx_of_ring(frame_end) + offset, 8);
    wait_tx_reset_done();
    if (ring_offset != NEVER) wait_ring_reset_done();
    wait_answer(start, answer);
    status = answer_status(answer);
    resolve_acceptance(status);

    // the frame was decided before either reset could reach the ring side
    if (status != STATUS_ACCEPTED)
      mismatch($sformatf("the set before a tx reset %0d tx cycles after its last byte got status %02h", offset, status));
    if (status == STATUS_ACCEPTED) begin
      open_set_across_reset(lane, entry, set_value);
    end
    wait_tx_ready();
    wait_ring_idle();

    ring_capture(acc_address(lane, entry), value);
    $display("tx reset %0d tx cycles after the set's last byte%s: status %02h, accumulator %0s", offset,
             (ring_offset == NEVER) ? "" : $sformatf(", ring reset from %0d ring cycles after it", ring_offset), status,
             (value == 32'(set_value)) ? "set" : (value == 32'd0) ? "cleared" : "other");
    if (value !== 32'd0 && value !== 32'(set_value))
      mismatch($sformatf("accumulator %0d.%0d is %08h, neither 0 nor the set %08h", lane, entry, value, set_value));
    if (status == STATUS_ACCEPTED && ring_offset == NEVER && offset <= in_flight_until && value !== 32'(set_value))
      mismatch($sformatf("a set in flight at a tx reset %0d tx cycles after its last byte was lost", offset));
    if (status == STATUS_ACCEPTED) begin
      resolve_optional(lane, value == 32'(set_value));
      accumulator[lane][entry] = int'(value);
      acc_unknown[lane][entry] = 1'b0;
    end
    wait_tx(20);
  endtask

  // The sweep run steps the offsets by three tx cycles to keep within the bench's time, and the long
  // run takes every one.
  task automatic handshake_sweep(int stride);
    int ratio;
    int last_offset;
    ratio = int'(RING_PERIOD / tx_period);
    if (ratio < 1) ratio = 1;

    // tx reset alone, from before the last byte until the replay window has surely closed
    // A four-phase handshake through two-flop synchronizers cannot end within two ring cycles of the
    // last byte, so a reset by then meets the access in flight.
    last_offset = (hs_max + 5) * ratio;
    /*verilator unroll_disable*/
    for (int offset = -4; offset <= last_offset; offset += stride) reset_handshake_round(offset, NEVER, 2 * ratio);

    // A ring reset asserted just before the last byte withdraws the access while the tx side answers
    // it, and the tx reset sweeps the tx cycles around the withdrawal.
    /*verilator unroll_disable*/
    for (int ring_offset = -2; ring_offset <= -1; ring_offset++) begin
      /*verilator unroll_disable*/
      for (int offset = (ring_offset + 3) * ratio - 4; offset <= (ring_offset + 5) * ratio + 4; offset += stride)
        reset_handshake_round(offset, ring_offset, 0);
    end
  endtask

  task automatic test_reset_handshake();
    int stride;
    start_up(8, 8);
    if (!$value$plusargs("stride=%d", stride)) stride = 1;
    handshake_sweep(stride);
  endtask

  // TEST: ACCESS WITHDRAWN BY A RING RESET, THEN A TX RESET
  // A write to TAP_PRE1 is withdrawn by a ring reset in each ring cycle of its handshake and replay
  // window. A write to TAP_POST1 follows as soon as the ring accepts one, and a tx reset comes in each
  // tx cycle while it is in flight, or not at all. After the sweep TAP_PRE1 must hold its reset
  // value, and TAP_POST1 the new write wherever the ring surely still waited for it. Without the tx
  // reset the new write must land, and TAP_PRE1 may hold either value.
  int withdraw_failures;
  int withdraw_rounds;

  // The next write after the second of two ring resets is loaded 100 to 800 ns after it. The short
  // sweep of the main run takes the gaps in which the earlier two-phase flush lost that write at
  // 150 ns, a period at which two resets close together meet the first flush's echo.
  localparam int LOAD_FIRST = 10;
  localparam int LOAD_LAST = 80;
  localparam real DOUBLE_PERIOD = 150.0;
  localparam int DOUBLE_FIRST_LAST = 9;
  localparam int DOUBLE_SECOND_LAST = 13;
  localparam int DOUBLE_STRIDE = 3;
  localparam int DOUBLE_LOAD_STRIDE = 20;

  // Three ring resets (design review H6) at 113.7 and 126.1 ns unless +tx_periods gives others.
  localparam int TRIPLE_LEAD_GAPS = 6;
  localparam int TRIPLE_FIRST_LAST = 6;
  localparam int TRIPLE_SECOND_LAST = 7;
  localparam int TRIPLE_SECOND_STRIDE = 2;

  // At 1.0 GHz the handshake ends within 10 ring cycles, so its tx side takes at most 100 tx cycles.
  function automatic void set_tx_period(real period);
    tx_period = period;
    if (tx_period <= 1.0) begin
      hs_min = 0;
      hs_max = 10;
      capture_min = 0;
    end else begin
      hs_min = int'($floor(3.0 * tx_period / RING_PERIOD));
      hs_max = int'($ceil(100.0 * tx_period / RING_PERIOD)) + 10;
      capture_min = int'($floor(2.0 * tx_period / RING_PERIOD));
    end
  endfunction

  // a byte of the answer that starts in the given ring cycle, or -1 while it has not been seen
  function automatic int answer_byte_seen(int out_start, int index);
    /*verilator unroll_disable*/
    for (int i = 0; i < ANSWERS; i++)
      if (answer_start[i] == out_start && answer_length[i] > index) return int'(answer_bytes[i][index]);
    return -1;
  endfunction

  task automatic wait_status_byte(input int start, output bit [7:0] status);
    int seen;
    seen = -1;
    while (seen < 0 && rcyc < start + 30) begin
      @(negedge ring_clk);
      if (rcyc > start + 5) seen = answer_byte_seen(start + 4, 1);
    end
    if (seen < 0) begin
      mismatch($sformatf("no status byte for the frame that started in ring cycle %0d", start));
      seen = 8'hFF;
    end
    status = 8'(seen);
  endtask

  // STATUS is polled, because the slow clock makes the modelled bounds very long.
  task automatic poll_status(input int bit_index, input bit level, input string what, output bit [31:0] value);
    int polls;
    polls = 0;
    do begin
      ring_read(ADDR_STATUS, value);
      polls++;
    end while (value[bit_index] !== level && polls < 2000);
    if (value[bit_index] !== level) mismatch($sformatf("STATUS never showed %0s", what));
  endtask

  task automatic withdraw_capture(input bit [15:0] address, output bit [31:0] value);
    byte_queue_t answer;
    bit [31:0] status;
    int start;
    poll_status(1, 1'b0, "the bridge idle before a capture", status);
    ring_burst(request(7'd0, CMD_CAPTURE, address, 32'd0), 1, FLAG_NO_MODEL | FLAG_ANY_STATUS, start);
    wait_answer(start, answer);
    resolve_acceptance(answer_status(answer));
    if (answer_status(answer) != STATUS_ACCEPTED)
      mismatch($sformatf("capture of %04h with the bridge idle got status %02h", address, answer_status(answer)));
    poll_status(2, 1'b1, "capture_done", status);
    ring_read(ADDR_CAPTURE_DATA, value);
  endtask

  // A write posted from the given ring cycle, again until the ring accepts it. After a ring reset the
  // cycle counts from its release as resolved, and a frame decided once the flush is over must not
  // be refused.
  task automatic write_until_accepted(input bit [15:0] address, input bit [31:0] data, input int at,
                                      input string what, output int start, output int attempts,
                                      input bit after_reset = 1'b0);
    byte_queue_t answer;
    bit [7:0] status;
    bit reported;
    int idle_from;
    attempts = 0;
    reported = 1'b0;
    ring_burst(request(7'd0, CMD_WRITE, address, data), 1,
               FLAG_NO_MODEL | FLAG_ANY_STATUS | FLAG_EXACT_START | (after_reset ? FLAG_AFTER_RELEASE : 0), start, at);
    idle_from = after_reset ? flush_idle_from(resolved_ring_release()) : NEVER;
    forever begin
      attempts++;
      wait_status_byte(start, status);
      if (status != STATUS_ACCEPTED && start + 4 >= idle_from && !reported) begin
        reported = 1'b1;
        mismatch($sformatf("%0s from ring cycle %0d was refused with status %02h, though the flush is over from ring cycle %0d",
                           what, start, status, idle_from));
      end
      if (status == STATUS_ACCEPTED || attempts >= 400) break;
      wait_answer(start, answer);
      resolve_acceptance(status);
      ring_burst(request(7'd0, CMD_WRITE, address, data), 1, FLAG_NO_MODEL | FLAG_ANY_STATUS, start);
    end
    if (status != STATUS_ACCEPTED) mismatch($sformatf("the ring never accepted %0s", what));
  endtask

  // The second write, the tx reset and the checks, after the ring reset that withdraws the first write.
  task automatic withdraw_next(int lane, bit [31:0] first_value, bit [31:0] second_value, int reset_at, int load_gap,
                               int tx_offset, bit trace, string head);
    byte_queue_t answer;
    bit [31:0] value;
    bit [31:0] first_seen;
    bit [31:0] second_seen;
    int second_start;
    int attempts;
    int tx_base;
    int tx_at;
    int tx_at_ring;
    bit [15:0] first_address;
    bit [15:0] second_address;
    string text;
    first_address = lane_address(lane, REG_TAP_PRE1);
    second_address = lane_address(lane, REG_TAP_POST1);

    // the next write from load_gap ring cycles after the first cycle after the reset
    write_until_accepted(second_address, second_value, reset_at + 9 + load_gap, "the write after its reset",
                         second_start, attempts, 1'b1);

    // the tx reset while the second write is in flight
    tx_base = tx_of_ring(second_start + 7);
    tx_at = tx_base + tx_offset;
    if (tx_at <= cyc) tx_at = cyc + 1;
    tx_at_ring = ring_of_tx(tx_at);
    if (tx_offset >= 0) set_tx_reset(tx_at, 8);
    wait_answer(second_start, answer);
    resolve_acceptance(answer_status(answer));
    if (tx_offset >= 0) begin
      wait_tx_reset_done();
      while (cyc < tx_release + SWEEP_CYCLES) @(negedge tx_clk);
      poll_status(0, 1'b1, "tx_ready after the sweep", value);
    end
    poll_status(1, 1'b0, "the bridge idle", value);

    withdraw_capture(first_address, first_seen);
    withdraw_capture(second_address, second_seen);
    withdraw_rounds++;
    text = $sformatf("%0s; second write (TAP_POST1 = %0d) accepted at attempt %0d from ring cycle %0d (%0d after the reset ended); tx reset from tx cycle %0d (%0d after the tx cycle of its last byte, about ring cycle %0d); after the sweep TAP_PRE1 %0d, TAP_POST1 %0d",
                     head, second_value, attempts, second_start, second_start - reset_at - 9, tx_at, tx_at - tx_base,
                     tx_at_ring, first_seen,
                     second_seen);
    if (tx_offset < 0) text = $sformatf("%0s, no tx reset", text.substr(0, find_text(text, "; tx reset") - 1));
    if (trace) $display("withdraw: %0s", text);
    if (tx_offset < 0) begin
      if (first_seen != first_value && first_seen != 32'(staged_taps[lane].pre1)) begin
        withdraw_failures++;
        mismatch($sformatf("TAP_PRE1 is neither its old value %0d nor the withdrawn write: %0s", staged_taps[lane].pre1, text));
      end
      if (second_seen != second_value) begin
        withdraw_failures++;
        mismatch($sformatf("accepted write after a ring reset was not applied: %0s", text));
      end
    end else begin
      if (first_seen != 32'd0) begin
        withdraw_failures++;
        mismatch($sformatf("withdrawn write applied after the sweep: %0s", text));
      end
      if (second_seen != second_value && (second_seen != 32'd0 || tx_at - tx_base <= 2)) begin
        withdraw_failures++;
        mismatch($sformatf("write the ring waited for was not applied after the sweep: %0s", text));
      end
    end
    staged_taps[lane].pre1 = first_seen[6:0];
    staged_taps[lane].post1 = second_seen[6:0];
  endtask

  task automatic withdraw_round(int ring_offset, int tx_offset, int lane, bit trace);
    byte_queue_t answer;
    bit [31:0] first_value;
    bit [31:0] second_value;
    int first_start;
    int reset_at;
    bit [15:0] first_address;
    first_address = lane_address(lane, REG_TAP_PRE1);
    first_value = 32'(random_range(STREAM_TEST, 1, 127));
    second_value = 32'(random_range(STREAM_TEST, 1, 127));
    wait_ring_idle();

    // the write, and a ring reset in a cycle of its handshake or replay window
    ring_burst(request(7'd0, CMD_WRITE, first_address, first_value), 1, FLAG_NO_MODEL | FLAG_ANY_STATUS, first_start);
    reset_at = first_start + 7 + ring_offset;
    set_ring_reset(reset_at, 8);
    wait_answer(first_start, answer);
    resolve_acceptance(answer_status(answer));

    withdraw_next(lane, first_value, second_value, reset_at, 0, tx_offset, trace,
                  $sformatf("period %0.1f ns: first write (TAP_PRE1 = %0d) from ring cycle %0d, ring reset from ring cycle %0d (%0d after its last byte)",
                            tx_period, first_value, first_start, reset_at, ring_offset));
  endtask

  // TWO RING RESETS CLOSE TOGETHER
  // A first ring reset withdraws nothing. The write to TAP_PRE1 is posted from first_gap ring cycles
  // after it ends, so that at a slow tx_clk it is accepted while the tx half still sees the flush,
  // and the second ring reset withdraws it second_gap ring cycles after its last byte. That second
  // flush can end on the echo of the first one before any tx edge has sampled it. The tx half may
  // then issue the withdrawn write once it sees the flush fall, so the next write is posted from
  // load_gap ring cycles after the second reset, to be loaded while that issue is on the bus.
  // With lead_gap at 0 or above, a lead ring reset comes first and the first reset follows it
  // lead_gap ring cycles after its release, so that three flushes meet the echo of the one before.
  task automatic withdraw_double_round(int first_gap, int second_gap, int load_gap, int tx_offset, int lane, bit trace,
                                       int lead_gap = -1);
    byte_queue_t answer;
    bit [31:0] value;
    bit [31:0] first_value;
    bit [31:0] second_value;
    int first_reset_at;
    int first_start;
    int attempts;
    int reset_at;
    bit [15:0] first_address;
    first_address = lane_address(lane, REG_TAP_PRE1);
    first_value = 32'(random_range(STREAM_TEST, 1, 127));
    second_value = 32'(random_range(STREAM_TEST, 1, 127));
    wait_ring_idle();
    poll_status(1, 1'b0, "the bridge idle before the first ring reset", value);

    // first ring reset, then the write until the ring accepts it
    // The reset starts at a fixed distance from a tx edge, so that each gap meets the flush and its
    // echo at one phase of tx_clk.
    @(negedge tx_clk);
    first_reset_at = rcyc + 4;
    if (lead_gap >= 0) begin
      set_ring_reset(first_reset_at, 8);
      wait_ring_reset_done();
      first_reset_at = first_reset_at + 8 + lead_gap;
    end
    set_ring_reset(first_reset_at, 8);
    write_until_accepted(first_address, first_value, first_reset_at + 9 + first_gap, "the write after the first reset",
                         first_start, attempts, 1'b1);

    // second ring reset, never planned inside the coming two cycles
    reset_at = first_start + 7 + second_gap;
    if (reset_at < rcyc + 2) reset_at = rcyc + 2;
    set_ring_reset(reset_at, 8);
    wait_answer(first_start, answer);
    resolve_acceptance(answer_status(answer));

    withdraw_next(lane, first_value, second_value, reset_at, load_gap, tx_offset, trace,
                  $sformatf("period %0.1f ns: %0sfirst ring reset from ring cycle %0d; first write (TAP_PRE1 = %0d) accepted at attempt %0d from ring cycle %0d (%0d after the reset ended); second ring reset from ring cycle %0d (%0d after its last byte)",
                            tx_period, (lead_gap >= 0) ? $sformatf("lead ring reset released %0d ring cycles before the ", lead_gap) : "",
                            first_reset_at, first_value, attempts, first_start,
                            first_start - first_reset_at - 9, reset_at, reset_at - first_start - 7));
  endtask

  // A write that the ring has seen complete, then a tx reset once its replay window has
  // closed: after the sweep the register holds its reset value.
  task automatic withdraw_completed_round(int lane);
    byte_queue_t answer;
    bit [31:0] value;
    bit [31:0] seen;
    bit [15:0] address;
    int start;
    int attempts;
    int tx_at;
    address = lane_address(lane, REG_TAP_PRE1);
    value = 32'(random_range(STREAM_TEST, 1, 127));
    wait_ring_idle();
    write_until_accepted(address, value, rcyc + 2, "the write before a late tx reset", start, attempts);
    wait_answer(start, answer);
    resolve_acceptance(answer_status(answer));
    poll_status(1, 1'b0, "the bridge idle", seen);
    wait_ring(20);
    tx_at = cyc + 1;
    set_tx_reset(tx_at, 8);
    wait_tx_reset_done();
    while (cyc < tx_release + SWEEP_CYCLES) @(negedge tx_clk);
    poll_status(0, 1'b1, "tx_ready after the sweep", seen);
    poll_status(1, 1'b0, "the bridge idle", seen);
    withdraw_capture(address, seen);
    withdraw_rounds++;
    if (seen != 32'(DEFAULT_TAPS.pre1)) begin
      withdraw_failures++;
      mismatch($sformatf("write completed before a tx reset applied again after the sweep: period %0.1f ns, TAP_PRE1 = %0d written, %0d after the sweep",
                         tx_period, value, seen));
    end
    staged_taps[lane].pre1 = seen[6:0];
  endtask

  // Two ring resets, every gap stepped by its stride, and no tx reset unless tx_stride is above 0. A
  // last gap below zero takes the full range of the period.
  task automatic double_sweep(int first_last, int first_stride, int second_last, int second_stride, int load_first,
                              int load_last, int load_stride, int tx_stride, inout int lane, input bit trace);
    int tx_last;
    int only_first;
    int only_second;
    int only_load;
    int only_tx;
    int failures_before;
    int rounds_before;
    if (!$value$plusargs("only_first=%d", only_first)) only_first = NEVER;
    if (!$value$plusargs("only_second=%d", only_second)) only_second = NEVER;
    if (!$value$plusargs("only_load=%d", only_load)) only_load = NEVER;
    if (!$value$plusargs("only_tx=%d", only_tx)) only_tx = NEVER;
    failures_before = withdraw_failures;
    rounds_before = withdraw_rounds;

    // The first flush lasts up to about five tx cycles at a slow tx_clk, and its echo two more.
    if (first_last < 0) first_last = int'($ceil(7.0 * tx_period / RING_PERIOD)) + 10;
    if (second_last < 0) second_last = int'($ceil(4.0 * tx_period / RING_PERIOD)) + 10;
    tx_last = (tx_stride > 0) ? 12 + int'($ceil(14.0 * RING_PERIOD / tx_period)) : -1;
    /*verilator unroll_disable*/
    for (int first_gap = 0; first_gap <= first_last; first_gap += first_stride) begin
      if (only_first != NEVER && first_gap != only_first) continue;
      /*verilator unroll_disable*/
      for (int second_gap = 1; second_gap <= second_last; second_gap += second_stride) begin
        if (only_second != NEVER && second_gap != only_second) continue;
        /*verilator unroll_disable*/
        for (int load_gap = load_first; load_gap <= load_last; load_gap += load_stride) begin
          if (only_load != NEVER && load_gap != only_load) continue;
          /*verilator unroll_disable*/
          for (int tx_offset = -1; tx_offset <= tx_last; tx_offset += (tx_offset < 0) ? 1 : tx_stride) begin
            if (only_tx != NEVER && tx_offset != only_tx) continue;
            withdraw_double_round(first_gap, second_gap, load_gap, tx_offset, lane, trace);
            lane = (lane + 1) % LANES;
          end
        end
      end
    end
    $display("withdraw: period %0.1f ns, two ring resets, %0d rounds (gaps to the write 0 to %0d by %0d, to the second reset 1 to %0d by %0d, to the next write %0d to %0d by %0d, %0s), %0d failures",
             tx_period, withdraw_rounds - rounds_before, first_last, first_stride, second_last, second_stride, load_first,
             load_last, load_stride,
             (tx_stride > 0) ? $sformatf("no tx reset and tx offsets 0 to %0d by %0d", tx_last, tx_stride) : "no tx reset",
             withdraw_failures - failures_before);
  endtask

  // THREE RING RESETS CLOSE TOGETHER
  // With tx_clk slower than about 10 ring cycles, a lead reset whose flush the tx half samples at two
  // edges, and a first reset released about two tx cycles later, let the first flush end on the lead
  // echo. A write accepted in the short idle time after it is withdrawn by the second reset, whose
  // flush ends on the first one's echo between two tx edges. The lead gaps are counted from the
  // period, because only those near two tx cycles less five ring cycles meet both echoes.
  task automatic triple_sweep(inout int lane, input bit trace);
    int lead_first;
    int failures_before;
    int rounds_before;
    failures_before = withdraw_failures;
    rounds_before = withdraw_rounds;
    lead_first = int'($floor(2.0 * tx_period / RING_PERIOD)) - 6;
    /*verilator unroll_disable*/
    for (int lead_gap = lead_first; lead_gap <= lead_first + TRIPLE_LEAD_GAPS - 1; lead_gap++) begin
      /*verilator unroll_disable*/
      for (int first_gap = 0; first_gap <= TRIPLE_FIRST_LAST; first_gap++) begin
        /*verilator unroll_disable*/
        for (int second_gap = 1; second_gap <= TRIPLE_SECOND_LAST; second_gap += TRIPLE_SECOND_STRIDE) begin
          withdraw_double_round(first_gap, second_gap, LOAD_FIRST, -1, lane, trace, lead_gap);
          lane = (lane + 1) % LANES;
        end
      end
    end
    $display("withdraw: period %0.1f ns, three ring resets, %0d rounds (lead gaps %0d to %0d, gaps to the write 0 to %0d, to the second reset 1 to %0d by %0d, next write %0d after it, no tx reset), %0d failures",
             tx_period, withdraw_rounds - rounds_before, lead_first, lead_first + TRIPLE_LEAD_GAPS - 1, TRIPLE_FIRST_LAST,
             TRIPLE_SECOND_LAST, TRIPLE_SECOND_STRIDE, LOAD_FIRST, withdraw_failures - failures_before);
  endtask

  // Writes that the ring has seen complete, each with a late tx reset.
  task automatic completed_rounds(inout int lane);
    int failures_before;
    int rounds_before;
    rounds_before = withdraw_rounds;
    failures_before = withdraw_failures;
    repeat (4) begin
      withdraw_completed_round(lane);
      lane = (lane + 1) % LANES;
    end
    $display("withdraw: period %0.1f ns, %0d completed writes with a late tx reset, %0d failures",
             tx_period, withdraw_rounds - rounds_before, withdraw_failures - failures_before);
  endtask

  // The single-reset rounds run at each period. Unless +double_reset asks for the full two-reset
  // sweep at each period instead, a short one follows at double_period_ns, slower than 100 ns
  // because two resets close together meet the flush's echo only there.
  // periods in ns, separated by commas
  function automatic real_queue_t period_values(string text);
    real_queue_t values;
    int from;
    from = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text.getc(i) == ",") begin
        if (i > from) values.push_back(text.substr(from, i - 1).atoreal());
        from = i + 1;
      end
    end
    return values;
  endfunction

  task automatic test_reset_withdraw();
    real periods [$];
    string period_list;
    real period;
    real double_period;
    int ring_last;
    int tx_last;
    int only_ring;
    int only_tx;
    int ring_stride;
    int tx_stride;
    int load_stride;
    int failures_before;
    int rounds_before;
    int lane;
    bit trace;
    bit double_reset;
    if ($value$plusargs("tx_period_ns=%f", period)) periods.push_back(period);
    else periods = {100.0};
    if ($value$plusargs("tx_periods=%s", period_list)) periods = period_values(period_list);
    if ($test$plusargs("all_periods")) periods = {100.0, 61.7, 37.3, 22.9, 13.7, 10.0};
    if (!$value$plusargs("double_period_ns=%f", double_period)) double_period = DOUBLE_PERIOD;
    if (!$value$plusargs("ring_stride=%d", ring_stride)) ring_stride = 1;
    if (!$value$plusargs("tx_stride=%d", tx_stride)) tx_stride = 1;
    if (!$value$plusargs("load_stride=%d", load_stride)) load_stride = 10;
    if (!$value$plusargs("only_ring=%d", only_ring)) only_ring = NEVER;
    if (!$value$plusargs("only_tx=%d", only_tx)) only_tx = NEVER;
    double_reset = $test$plusargs("double_reset");
    trace = $test$plusargs("trace_withdraw") || only_ring != NEVER || $test$plusargs("only_first");
    if ($test$plusargs("triple_reset") && !$test$plusargs("tx_period_ns") && !$test$plusargs("tx_periods"))
      periods = {113.7, 126.1};
    set_tx_period(periods[0]);
    start_up(8, 8);
    lane = 0;

    // +triple_reset runs the three-reset rounds alone
    if ($test$plusargs("triple_reset")) begin
      /*verilator unroll_disable*/
      foreach (periods[p]) begin
        wait_settled();
        set_tx_period(periods[p]);
        wait_tx(4);
        triple_sweep(lane, trace);
      end
      return;
    end

    /*verilator unroll_disable*/
    foreach (periods[p]) begin
      wait_settled();
      set_tx_period(periods[p]);
      wait_tx(4);
      if (double_reset) begin
        double_sweep(-1, ring_stride, -1, ring_stride, LOAD_FIRST, LOAD_LAST, load_stride, tx_stride, lane, trace);
      end else begin
        tx_last = 12 + int'($ceil(14.0 * RING_PERIOD / tx_period));
        ring_last = int'($ceil(12.0 * tx_period / RING_PERIOD)) + 14;
        failures_before = withdraw_failures;
        rounds_before = withdraw_rounds;
        /*verilator unroll_disable*/
        for (int ring_offset = -2; ring_offset <= ring_last; ring_offset += ring_stride) begin
          if (only_ring != NEVER && ring_offset != only_ring) continue;
          /*verilator unroll_disable*/
          for (int tx_offset = -1; tx_offset <= tx_last; tx_offset += (tx_offset < 0) ? 1 : tx_stride) begin
            if (only_tx != NEVER && tx_offset != only_tx) continue;
            withdraw_round(ring_offset, tx_offset, lane, trace);
            lane = (lane + 1) % LANES;
          end
        end
        $display("withdraw: period %0.1f ns, %0d rounds (ring offsets -2 to %0d, no tx reset and tx offsets 0 to %0d), %0d failures",
                 tx_period, withdraw_rounds - rounds_before, ring_last, tx_last, withdraw_failures - failures_before);
      end
      completed_rounds(lane);
    end

    // the short two-reset sweep
    if (!double_reset && !$test$plusargs("single_only")) begin
      wait_settled();
      set_tx_period(double_period);
      wait_tx(4);
      double_sweep(DOUBLE_FIRST_LAST, DOUBLE_STRIDE, DOUBLE_SECOND_LAST, DOUBLE_STRIDE, LOAD_FIRST, LOAD_LAST - 10,
                   DOUBLE_LOAD_STRIDE, 0, lane, trace);
    end
  endtask

  // TEST: CAPTURE IN FLIGHT AT A TX RESET
  // A CAPTURE of a register that holds another value than the sweep leaves in it, then a tx reset whose
  // fall is stepped in tx cycles from the edge that takes the capture's last byte to past the close of
  // its replay window. A capture in flight is taken again after the sweep and returns the register's
  // value then. In the window's last 3 tx and 4 ring cycles either value is right, and after the
  // window has closed the capture is complete and keeps the value read before the reset.
  localparam int CAPTURE_KINDS = 6;
  localparam int KIND_TAP_PRE2 = 0;
  localparam int KIND_TAP_MAIN = 1;
  localparam int KIND_PB_START = 2;
  localparam int KIND_ADAPT_CTRL = 3;
  localparam int KIND_DROP_COUNT = 4;
  localparam int KIND_ACC = 5;
  localparam int ZONE_IN_FLIGHT = 0;
  localparam int ZONE_EITHER = 1;
  localparam int ZONE_CLOSED = 2;
  localparam int CAPTURE_FLAGS = FLAG_NO_MODEL | FLAG_ANY_STATUS | FLAG_EXACT_START;

  // The four crossings of a handshake each pass a two-flop synchronizer, which takes a change on the
  // second destination edge after it at the earliest, so the ring half cannot see the handshake idle
  // before the edge that ends cycle L+4.
  localparam int IDLE_EARLIEST = 4;

  int capture_failures;
  int capture_rounds;
  int zone_rounds [3];
  int fresh_outcomes;
  int stale_outcomes;
  real last_fresh_ns;                    // latest fall that gave the value after the sweep, in this sweep
  real first_stale_ns;                   // earliest fall that kept the value from before the reset
  int idle_low [int];                    // ring edges after the last byte, by kind and phase
  int idle_high [int];
  int phase_cycles;                      // ring cycles after which ring and tx edges repeat their phase
  int phase_list [$];
  bit trace_capture;

  function automatic bit [15:0] kind_address(int kind, int lane, int entry);
    case (kind)
      KIND_TAP_PRE2: return lane_address(lane, REG_TAP_PRE2);
      KIND_TAP_MAIN: return lane_address(lane, REG_TAP_MAIN);
      KIND_PB_START: return lane_address(lane, REG_PB_START);
      KIND_ADAPT_CTRL: return ADDR_ADAPT_CTRL;
      KIND_DROP_COUNT: return ADDR_BC_DROP_COUNT;
      default: return acc_address(lane, entry);
    endcase
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      KIND_TAP_PRE2: return "TAP_PRE2";
      KIND_TAP_MAIN: return "TAP_MAIN";
      KIND_PB_START: return "PB_START";
      KIND_ADAPT_CTRL: return "ADAPT_CTRL";
      KIND_DROP_COUNT: return "BC_DROP_COUNT";
      default: return "ACC";
    endcase
  endfunction

  function automatic int greatest_divisor(int a, int b);
    int rest;
    while (b != 0) begin
      rest = a % b;
      a = b;
      b = rest;
    end
    return a;
  endfunction

  // Late resolution can end a handshake one destination cycle later at each of its four crossings.
  function automatic real late_handshake_ns();
    if (!late_on()) return 0.0;
    return RING_PERIOD * (2.0 + 2.0 * $ceil(tx_period / RING_PERIOD));
  endfunction

  // the first start from which a frame's last byte falls in the given phase
  function automatic int phase_start(int phase);
    int start;
    start = ring_next_slot + ring_stream.size() + 3 + int'($ceil(tx_period / RING_PERIOD));
    while ((start + 7) % phase_cycles != phase) start++;
    return start;
  endfunction

  task automatic wait_burst(input int id, output int start);
    while (burst_started[id % BURSTS] < 0) @(negedge ring_clk);
    start = burst_started[id % BURSTS];
  endtask

  // The tx edges repeat their phase against the ring edges after the least common multiple of the periods.
  task automatic measure_phase_cycles();
    real first;
    int period_ps;
    @(negedge tx_clk);
    first = $realtime;
    @(negedge tx_clk);
    period_ps = int'($rtoi(($realtime - first) * 1000.0 + 0.5));
    phase_cycles = period_ps / greatest_divisor(period_ps, int'($rtoi(RING_PERIOD * 1000.0)));
    if (phase_cycles > 4000)
      bench_fault($sformatf("tx_clk of %0d ps repeats its phase only every %0d ring cycles", period_ps, phase_cycles));
  endtask

  // A sweep starts from the phase period, with no idle edge of an earlier sweep, at phase_count
  // distinct phases drawn at random, or at phase 0 alone.
  task automatic start_phases(input int phase_count);
    int phase;
    bit taken;
    measure_phase_cycles();
    idle_low.delete();
    idle_high.delete();
    phase_gap.delete();
    phase_list.delete();
    if (phase_cycles == 1 || phase_count <= 0) phase_list.push_back(0);
    /*verilator unroll_disable*/
    while (phase_list.size() < phase_count && phase_list.size() < phase_cycles) begin
      phase = random_below(STREAM_TEST, phase_cycles);
      taken = 1'b0;
      /*verilator unroll_disable*/
      foreach (phase_list[p]) if (phase_list[p] == phase) taken = 1'b1;
      if (!taken) phase_list.push_back(phase);
    end
  endtask

  // Gives the register a value other than the one that the sweep leaves, and returns it.
  task automatic load_capture_value(input int kind, input int lane, input int entry, output bit [31:0] value);
    bit known;
    int drops;
    case (kind)
      KIND_TAP_PRE2: ring_post(CMD_WRITE, kind_address(kind, lane, entry), 32'(random_range(STREAM_TEST, 1, 127)));
      KIND_TAP_MAIN: ring_post(CMD_WRITE, kind_address(kind, lane, entry), 32'(random_range(STREAM_TEST, 33, 127)));
      KIND_PB_START: ring_post(CMD_WRITE, kind_address(kind, lane, entry), 32'(random_range(STREAM_TEST, 1, 255)));
      KIND_ADAPT_CTRL: ring_post(CMD_WRITE, ADDR_ADAPT_CTRL, 32'd1);
      KIND_DROP_COUNT: begin
        if (adapt_register) bench_fault("updates meant to be dropped are sent with adaptation on");
        drops = random_range(STREAM_TEST, 1, 6);
        /*verilator unroll_disable*/
        for (int i = 0; i < drops; i++)
          bc_timed.push_back('{at: cyc + 20 + 3 * i, data: update_word(random_below(STREAM_TEST, LANES),
                                                                     random_below(STREAM_TEST, ENTRIES),
                                                                     random_below(STREAM_TEST, 2) != 0,
                                                                     random_range(STREAM_TEST, 1, 127))});
        while (bc_timed.size() > 0) @(negedge tx_clk);
      end
      default: set_accumulator(lane, entry, visible_accumulator());
    endcase
    wait_settled();
    value = tx_register_value(kind_address(kind, lane, entry), known);
    if (!known) bench_fault($sformatf("the bench does not know %0s before its capture", kind_name(kind)));
  endtask

  // A CAPTURE whose last byte comes in cycle L of the phase, and a second one from cycle L+gap, which is
  // accepted only if the bridge is idle in cycle L+gap+4, where its status byte is decided.
  task automatic probe_handshake(input bit [15:0] address, input int phase, input int gap, output bit accepted);
    byte_queue_t answer;
    bit [31:0] value;
    int start;
    int capture_id;
    int probe_id;
    int capture_start;
    int probe_start;
    wait_ring_idle();
    poll_status(1, 1'b0, "the bridge idle before a handshake probe", value);
    wait_ring(REPLAY_WINDOW + 2);
    start = phase_start(phase);
    capture_id = post_burst(request(7'd0, CMD_CAPTURE, address, 32'd0), 1, CAPTURE_FLAGS, start);
    probe_id = post_burst(request(7'd0, CMD_CAPTURE, address, 32'd0), 1, CAPTURE_FLAGS, start + 7 + gap);
    wait_burst(capture_id, capture_start);
    wait_burst(probe_id, probe_start);
    wait_answer(capture_start, answer);
    resolve_acceptance(answer_status(answer));
    if (answer_status(answer) != STATUS_ACCEPTED)
      mismatch($sformatf("capture of %04h with the bridge idle got status %02h", address, answer_status(answer)));
    wait_answer(probe_start, answer);
    resolve_acceptance(answer_status(answer));
    accepted = answer_status(answer) == STATUS_ACCEPTED;
  endtask

  // The edge on which the handshake of a capture returns to idle, with every synchronizer on its first
  // edge: the first probe gap that is accepted, found by doubling from the gap of the last kind
  // calibrated at this phase, then trying the gap below and halving. Where the first probe from L+2 is
  // accepted, as at 1.0 GHz, the edge is only known to lie between L+4 and the one found.
  int phase_gap [int];

  task automatic calibrate_handshake(int kind, int lane, int phase);
    bit [31:0] value;
    bit [15:0] address;
    bit accepted;
    int key;
    int refused_gap;
    int accepted_gap;
    int gap;
    key = kind * 65536 + phase;
    if (idle_low.exists(key)) return;
    address = kind_address(kind, lane, 0);
    late_paused = 1'b1;
    refused_gap = 1;
    accepted_gap = 0;
    gap = phase_gap.exists(phase) ? phase_gap[phase] : 2;
    while (accepted_gap == 0) begin
      probe_handshake(address, phase, gap, accepted);
      if (accepted) begin
        accepted_gap = gap;
      end else begin
        refused_gap = gap;
        gap = 2 * gap - 1;
        if (gap > hs_max + 8) begin
          mismatch($sformatf("no capture of %04h was accepted within %0d ring cycles of another's last byte", address, gap));
          accepted_gap = gap;
        end
      end
    end
    if (accepted_gap - refused_gap > 1) begin
      probe_handshake(address, phase, accepted_gap - 1, accepted);
      if (accepted) accepted_gap--;
      else refused_gap = accepted_gap - 1;
    end
    while (accepted_gap - refused_gap > 1) begin
      gap = (accepted_gap + refused_gap) / 2;
      probe_handshake(address, phase, gap, accepted);
      if (accepted) accepted_gap = gap;
      else refused_gap = gap;
    end
    wait_ring_idle();
    poll_status(1, 1'b0, "the bridge idle after the probes", value);
    late_paused = 1'b0;
    phase_gap[phase] = accepted_gap;
    idle_high[key] = accepted_gap + 3;
    idle_low[key] = (refused_gap >= 2) ? idle_high[key] : IDLE_EARLIEST;
    $display("capture: period %0.1f ns, %0s, phase %0d of %0d: the handshake is idle from the edge ending cycle L+%0d%0s",
             tx_period, kind_name(kind), phase, phase_cycles, idle_high[key],
             (idle_low[key] < idle_high[key]) ? $sformatf(" or L+%0d", idle_low[key]) : "");
  endtask

  // The reads of one round, STATUS then CAPTURE_DATA, in the ring cycles in which the node takes them.
  bit [3:0] round_status [$];
  bit [31:0] round_data [$];
  int round_sample [$];

  // STATUS and CAPTURE_DATA in turn behind the capture and the frame that follows it, if any, one pair
  // queued ahead, until STATUS shows tx_ready 1 and the bridge idle after the last sweep. The pair behind
  // that one must agree with it.
  task automatic poll_capture(input int capture_id, input int later_id, input int first_assert,
                              output bit [7:0] capture_status, output bit [7:0] later_status, output int first_low,
                              output bit [3:0] final_status, output bit [31:0] final_data);
    byte_queue_t answer;
    bit [31:0] status;
    bit [31:0] data;
    int status_id;
    int data_id;
    int next_status_id;
    int next_data_id;
    int start;
    bit stop;
    round_status.delete();
    round_data.delete();
    round_sample.delete();
    first_low = -1;
    status_id = post_burst(request(7'd0, CMD_READ, ADDR_STATUS, 32'd0), 1, 0, -1);
    data_id = post_burst(request(7'd0, CMD_READ, ADDR_CAPTURE_DATA, 32'd0), 1, 0, -1);
    wait_burst(capture_id, start);
    wait_answer(start, answer);
    capture_status = answer_status(answer);
    resolve_acceptance(capture_status);
    later_status = 8'h00;
    if (later_id >= 0) begin
      wait_burst(later_id, start);
      wait_answer(start, answer);
      later_status = answer_status(answer);
      resolve_acceptance(later_status);
    end
    stop = 1'b0;
    while (!stop) begin
      next_status_id = post_burst(request(7'd0, CMD_READ, ADDR_STATUS, 32'd0), 1, 0, -1);
      next_data_id = post_burst(request(7'd0, CMD_READ, ADDR_CAPTURE_DATA, 32'd0), 1, 0, -1);
      wait_burst(status_id, start);
      wait_answer(start, answer);
      status = answer_data(answer);
      round_sample.push_back(start + 6);
      wait_burst(data_id, start);
      wait_answer(start, answer);
      data = answer_data(answer);
      round_status.push_back(status[3:0]);
      round_data.push_back(data);
      if (!status[0] && round_sample[$] >= first_assert && first_low < 0) first_low = round_status.size() - 1;
      stop = first_low >= 0 && status[0] && !status[1] && round_sample[$] >= planned_rise_from
          && tx_reset_queue.size() == 0 && !tx_in_reset;
      if (!stop && rcyc > planned_rise_by + hs_max + 400) begin
        mismatch("STATUS never showed tx_ready 1 with the bridge idle after the sweep");
        stop = 1'b1;
      end
      status_id = next_status_id;
      data_id = next_data_id;
    end
    final_status = status[3:0];
    final_data = data;
    wait_burst(status_id, start);
    wait_answer(start, answer);
    status = answer_data(answer);
    wait_burst(data_id, start);
    wait_answer(start, answer);
    data = answer_data(answer);
    if (status[2:0] !== 3'b101 || data !== final_data)
      mismatch($sformatf("the reads behind the last gave STATUS %h and CAPTURE_DATA %08h, expected capture_done 1, the bridge idle, tx_ready 1 and %08h",
                         status[3:0], data, final_data));
  endtask

  // The reads of a round that is to end with the value after the sweep: once STATUS has shown tx_ready 0,
  // the capture lands only after the sweep, and the bridge stays busy until it has. In a round that kept
  // the value from before the reset, the capture had landed before it and capture_done never fell.
  // Returns 1 at the first read that breaks this.
  function automatic bit capture_reads_fail(int first_low, bit fresh_outcome, bit [31:0] fresh, bit [31:0] stale,
                                            string head);
    int first_done;
    first_done = -1;
    /*verilator unroll_disable*/
    foreach (round_status[k]) begin
      if (round_status[k][2] && first_done < 0) first_done = k;
      if (fresh_outcome && k > first_low && round_status[k][2] && round_data[k] != fresh) begin
        mismatch($sformatf("%0s: STATUS from ring cycle %0d showed capture_done 1 after tx_ready 0, and CAPTURE_DATA then read %08h, not the value after the sweep %08h",
                           head, round_sample[k] - 6, round_data[k], fresh));
        return 1'b1;
      end
      if (fresh_outcome && k > first_low && !round_status[k][1] && !round_status[k][2]) begin
        mismatch($sformatf("%0s: STATUS from ring cycle %0d showed the bridge idle with capture_done 0 after tx_ready 0",
                           head, round_sample[k] - 6));
        return 1'b1;
      end
      if (!fresh_outcome && first_done >= 0 && (!round_status[k][2] || round_data[k] != stale)) begin
        mismatch($sformatf("%0s: STATUS from ring cycle %0d showed capture_done %b and CAPTURE_DATA %08h, after the capture had landed with %08h",
                           head, round_sample[k] - 6, round_status[k][2], round_data[k], stale));
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // One round: tx_rst_n falls on the tx edge fall_index edges after the first one at or after the edge that
  // takes the capture's last byte. With second_after above 0, another tx reset comes second_after tx
  // cycles after the first one ends.
  task automatic capture_round(input int kind, input int lane, input int phase, input int fall_index,
                               input int second_after, output int zone, output real fall_ns);
    bit [31:0] stale;
    bit [31:0] fresh;
    bit [31:0] value;
    bit [31:0] final_data;
    bit [3:0] final_status;
    bit [7:0] capture_status;
    bit [7:0] later_status;
    bit [15:0] address;
    bit known;
    bit fresh_outcome;
    bit failed;
    int entry;
    int key;
    int start;
    int last_byte;
    int capture_id;
    int tx_edge;
    int edges;
    int at;
    int length;
    int first_assert;
    int first_low;
    real last_byte_time;
    real edge_time;
    real fall_time;
    real in_flight_before;
    real closed_from;
    string head;
    entry = random_below(STREAM_TEST, ENTRIES);
    address = kind_address(kind, lane, entry);
    key = kind * 65536 + phase;
    load_capture_value(kind, lane, entry, stale);

    // At 1.0 GHz the write's handshake has surely ended 10 ring cycles after its last byte.
    if (tx_period > 1.0) poll_status(1, 1'b0, "the bridge idle before the capture", value);
    wait_ring(REPLAY_WINDOW + 2);
    wait_ring_idle();

    // The last byte comes on the edge ending cycle L, half a ring period after this falling edge. The tx
    // reset is planned before the capture is queued, so that the reads behind it are modelled with it.
    start = phase_start(phase);
    last_byte = start + 7;
    last_byte_time = $realtime + RING_PERIOD * (0.5 + real'(last_byte - rcyc));
    @(negedge tx_clk);
    tx_edge = cyc;
    edge_time = $realtime;
    edges = int'($ceil((last_byte_time - edge_time) / tx_period - 1.0e-6));
    if (edges < 1) bench_fault("the tx reset of a capture round is planned too late");
    at = tx_edge + edges + fall_index;
    fall_time = edge_time + real'(edges + fall_index) * tx_period;
    fall_ns = fall_time - last_byte_time;
    length = random_range(STREAM_TEST, 8, 10);
    set_tx_reset(at, length);
    first_assert = planned_assert_ring;
    if (second_after > 0) tx_reset_queue.push_back('{at: at + length + second_after, length: 8});

    // The window may close 4 ring cycles after the handshake's idle edge, and the ring sees tx_ready
    // low up to 3 tx and 4 ring cycles after the fall.
    in_flight_before = last_byte_time + RING_PERIOD * real'(idle_low[key]) - 3.0 * tx_period;
    closed_from = last_byte_time + RING_PERIOD * real'(idle_high[key] + REPLAY_WINDOW) + late_handshake_ns();
    zone = (fall_time < in_flight_before) ? ZONE_IN_FLIGHT : (fall_time < closed_from) ? ZONE_EITHER : ZONE_CLOSED;
    head = $sformatf("capture of %04h (%0s) at %0.1f ns from ring cycle %0d, tx_rst_n falling %0.1f ns after its last byte%0s",
                     address, kind_name(kind), tx_period, start, fall_ns,
                     (second_after > 0) ? $sformatf(" and again %0d tx cycles after the end of that reset", second_after) : "");

    capture_id = post_burst(request(7'd0, CMD_CAPTURE, address, 32'd0), 1, CAPTURE_FLAGS, start);
    poll_capture(capture_id, -1, first_assert, capture_status, later_status, first_low, final_status, final_data);
    if (capture_status != STATUS_ACCEPTED)
      mismatch($sformatf("%0s: the capture got status %02h with the bridge idle", head, capture_status));
    if (first_low < 0) bench_fault($sformatf("%0s: no STATUS read saw tx_ready 0", head));

    // the value after the sweep, and the reads against the outcome
    fresh = tx_register_value(address, known);
    if (!known || fresh == stale) bench_fault($sformatf("%0s: the value after the sweep is not known apart", head));
    fresh_outcome = final_data == fresh;
    capture_rounds++;
    zone_rounds[zone]++;
    if (fresh_outcome) begin
      fresh_outcomes++;
      if (fall_ns > last_fresh_ns) last_fresh_ns = fall_ns;
    end else if (final_data == stale) begin
      stale_outcomes++;
      if (fall_ns < first_stale_ns) first_stale_ns = fall_ns;
    end
    failed = 1'b0;
    if (!final_status[2]) begin
      failed = 1'b1;
      mismatch($sformatf("%0s: capture_done 0 with the bridge idle after the sweep", head));
    end
    if (zone == ZONE_IN_FLIGHT && !fresh_outcome) begin
      failed = 1'b1;
      mismatch($sformatf("%0s, in flight: CAPTURE_DATA %08h after the sweep, expected %08h, the register's value then (%08h before)",
                         head, final_data, fresh, stale));
    end else if (zone == ZONE_CLOSED && final_data != stale) begin
      failed = 1'b1;
      mismatch($sformatf("%0s, after its window closed: CAPTURE_DATA %08h after the sweep, expected %08h, the value before the reset",
                         head, final_data, stale));
    end else if (zone == ZONE_EITHER && !fresh_outcome && final_data != stale) begin
      failed = 1'b1;
      mismatch($sformatf("%0s: CAPTURE_DATA %08h after the sweep, neither %08h before the reset nor %08h after",
                         head, final_data, stale, fresh));
    end
    if (capture_reads_fail(first_low, fresh_outcome || zone == ZONE_IN_FLIGHT, fresh, stale, head)) failed = 1'b1;
    if (failed) capture_failures++;
    if (trace_capture)
      $display("capture: %0s: %0s, CAPTURE_DATA %08h (%0s), %0d read pairs", head,
               (zone == ZONE_IN_FLIGHT) ? "in flight" : (zone == ZONE_EITHER) ? "either" : "window closed", final_data,
               fresh_outcome ? "after the sweep" : (final_data == stale) ? "before the reset" : "neither",
               round_status.size());
  endtask

  // the next register and lane to capture
  function automatic void next_capture_kind(inout int kind, inout int lane);
    kind = (kind + 1) % CAPTURE_KINDS;
    if (kind == 0) lane = (lane + 5) % LANES;
  endfunction

  // Falls from the last byte to past the latest close of the window, every kind calibrated at each phase.
  task automatic capture_sweep(input int stride, input int phase_count, input bit every_kind, inout int kind,
                               inout int lane);
    int zone;
    int failures_before;
    int rounds_before;
    int zones_before [3];
    int key;
    int kinds;
    real fall_ns;
    real last_ns;
    start_phases(phase_count);
    /*verilator unroll_disable*/
    foreach (phase_list[p]) begin
      last_ns = 0.0;
      /*verilator unroll_disable*/
      for (int k = 0; k < CAPTURE_KINDS; k++) begin
        calibrate_handshake(k, lane, phase_list[p]);
        key = k * 65536 + phase_list[p];
        if (RING_PERIOD * real'(idle_high[key] + REPLAY_WINDOW) > last_ns)
          last_ns = RING_PERIOD * real'(idle_high[key] + REPLAY_WINDOW);
      end
      last_ns = last_ns + late_handshake_ns() + ((tx_period > 10.0) ? 2.0 * tx_period : 20.0);
      kinds = every_kind ? CAPTURE_KINDS : 1;
      /*verilator unroll_disable*/
      for (int k = 0; k < kinds; k++) begin
        failures_before = capture_failures;
        rounds_before = capture_rounds;
        zones_before = zone_rounds;
        last_fresh_ns = -1.0;
        first_stale_ns = 1.0e9;
        /*verilator unroll_disable*/
        for (int fall = 0; real'(fall) * tx_period <= last_ns; fall += stride) begin
          capture_round(kind, lane, phase_list[p], fall, 0, zone, fall_ns);
          if (!every_kind) next_capture_kind(kind, lane);
        end
        $display("capture: period %0.1f ns, phase %0d of %0d, %0s, %0d rounds (tx_rst_n falling from the last byte to %0.1f ns after it, every %0d tx cycles): %0d in flight, %0d in the window's last cycles, %0d after it; %0s, %0s; %0d failures",
                 tx_period, phase_list[p], phase_cycles, every_kind ? kind_name(kind) : "every kind in turn",
                 capture_rounds - rounds_before, last_ns, stride, zone_rounds[ZONE_IN_FLIGHT] - zones_before[ZONE_IN_FLIGHT],
                 zone_rounds[ZONE_EITHER] - zones_before[ZONE_EITHER], zone_rounds[ZONE_CLOSED] - zones_before[ZONE_CLOSED],
                 (last_fresh_ns >= 0.0) ? $sformatf("the value after the sweep up to a fall at %0.1f ns", last_fresh_ns)
                                        : "never the value after the sweep",
                 (first_stale_ns < 1.0e9) ? $sformatf("the value before the reset from %0.1f ns", first_stale_ns)
                                          : "never the value before the reset",
                 capture_failures - failures_before);
        if (every_kind) next_capture_kind(kind, lane);
      end
    end
  endtask

  // A first tx reset while the capture is surely in flight, and a second one from the first cycle after
  // it to past the retake after the sweep, every given number of tx cycles or at a few points.
  task automatic second_reset_sweep(input int stride, inout int kind, inout int lane);
    int offsets [$];
    int zone;
    int key;
    int fall;
    int failures_before;
    int rounds_before;
    int last_offset;
    real fall_ns;
    last_offset = SWEEP_END + RELEASE_DELAY + int'($ceil(RING_PERIOD * real'(hs_max + 8) / tx_period));
    if (stride > 0) begin
      /*verilator unroll_disable*/
      for (int offset = 1; offset <= last_offset; offset += stride) offsets.push_back(offset);
    end else begin
      offsets = {1, SWEEP_END, SWEEP_END + int'($ceil(60.0 / tx_period))};
    end
    failures_before = capture_failures;
    rounds_before = capture_rounds;
    /*verilator unroll_disable*/
    foreach (offsets[i]) begin
      calibrate_handshake(kind, lane, phase_list[0]);
      key = kind * 65536 + phase_list[0];
      fall = int'($floor((RING_PERIOD * real'(idle_low[key]) - 3.0 * tx_period) / tx_period)) - 2;
      if (fall < 0) fall = 0;
      capture_round(kind, lane, phase_list[0], fall, offsets[i], zone, fall_ns);
      if (zone != ZONE_IN_FLIGHT) bench_fault("the first tx reset of a two-reset round may miss the capture in flight");
      next_capture_kind(kind, lane);
    end
    $display("capture: period %0.1f ns, %0d rounds with a second tx reset from 1 to %0d tx cycles after the first %0s, %0d failures",
             tx_period, capture_rounds - rounds_before, offsets[$],
             (stride > 0) ? $sformatf("every %0d", stride) : "at three points", capture_failures - failures_before);
  endtask

  task automatic test_reset_capture();
    real periods [$];
    string period_list;
    int fall_stride;
    int phase_count;
    int second_stride;
    int kind;
    int lane;
    bit every_kind;
    if ($value$plusargs("tx_periods=%s", period_list)) periods = period_values(period_list);
    else periods = {tx_period};
    if (!$value$plusargs("fall_stride=%d", fall_stride)) fall_stride = 1;
    if (!$value$plusargs("phases=%d", phase_count)) phase_count = 2;
    if (!$value$plusargs("second_stride=%d", second_stride)) second_stride = 0;
    every_kind = $test$plusargs("every_kind");
    trace_capture = $test$plusargs("trace_capture");
    set_tx_period(periods[0]);
    start_up(8, 8);

    // the reported case comes first: TAP_PRE2 of lane 7
    kind = KIND_TAP_PRE2;
    lane = 7;
    /*verilator unroll_disable*/
    foreach (periods[p]) begin
      wait_settled();
      set_tx_period(periods[p]);
      wait_tx(4);
      capture_sweep(fall_stride, phase_count, every_kind, kind, lane);
      if (!$test$plusargs("single_only")) second_reset_sweep(second_stride, kind, lane);
    end
    $display("capture: %0d rounds, %0d in flight, %0d in the window's last cycles, %0d after it; %0d gave the value after the sweep, %0d the value before the reset; %0d failures",
             capture_rounds, zone_rounds[ZONE_IN_FLIGHT], zone_rounds[ZONE_EITHER], zone_rounds[ZONE_CLOSED],
             fresh_outcomes, stale_outcomes, capture_failures);
  endtask

  // TEST: ACCESS BEHIND A CAPTURE
  // A CAPTURE and, one to four idle cycles after its handshake can have ended, a WRITE to the register
  // that it reads or a CAPTURE of another register. Without a reset the later frame is decided as one
  // behind a write. With a tx reset the capture is taken again if the ring sees tx_ready low in its
  // window, and a later access whose last byte comes after that waits for the retake and is applied
  // after it. A tx reset seen after that byte finds the later access in flight and the capture complete.
  localparam int LATER_WRITE = 0;
  localparam int LATER_CAPTURE = 1;

  int follow_rounds;
  int follow_failures;
  int follow_refused;
  int follow_outcomes [4];               // capture after the sweep, before it, later access in flight, complete
  bit trace_follow;

  function automatic string later_name(int later);
    return (later == LATER_WRITE) ? "WRITE" : "CAPTURE";
  endfunction

  // The later CAPTURE reads a tap of another lane, whose reset value differs from that of the first register.
  function automatic bit [15:0] later_capture_address(int kind, int lane);
    if (kind == KIND_TAP_MAIN) return lane_address((lane + 3) % LANES, REG_TAP_PRE2);
    return lane_address((lane + 3) % LANES, REG_TAP_MAIN);
  endfunction

  // ADAPT_CTRL can only be written with its value from before the reset, and a write to BC_DROP_COUNT
  // clears it as the sweep does. An accumulator is written with correction 0, which the sweep leaves in
  // the tile, so a write applied after the sweep does not change the codes.
  function automatic bit [31:0] later_write_value(int kind, bit [31:0] stale);
    bit [31:0] value;
    case (kind)
      KIND_TAP_PRE2: value = 32'(random_range(STREAM_TEST, 1, 127));
      KIND_TAP_MAIN: value = 32'(random_range(STREAM_TEST, 33, 127));
      KIND_PB_START: value = 32'(random_range(STREAM_TEST, 1, 255));
      KIND_ADAPT_CTRL: return 32'd1;
      KIND_DROP_COUNT: return random_word32();
      default: value = 32'(random_range(STREAM_TEST, 1, 131071));
    endcase
    if (value == stale) value = (kind == KIND_PB_START) ? (value % 255) + 1 : (value == 127) ? 33 : value + 1;
    return value;
  endfunction

  function automatic bit [31:0] written_value(int kind, bit [31:0] data);
    return (kind == KIND_DROP_COUNT) ? 32'd0 : data;
  endfunction

  // The model takes the register's captured value once the round has shown it.
  function automatic void settle_register(int kind, int lane, int entry, bit [31:0] value, bit [31:0] data);
    case (kind)
      KIND_TAP_PRE2: staged_taps[lane].pre2 = value[6:0];
      KIND_TAP_MAIN: staged_taps[lane].main = value[6:0];
      KIND_PB_START: pb_start[lane] = value[7:0];
      KIND_ADAPT_CTRL: begin
        adapt_register = value[0];
        adapt_before = value[0];
        adapt_after = value[0];
      end
      KIND_DROP_COUNT: drop_count = int'(value);
      default: begin
        if (lane_change[lane].active && lane_change[lane].optional) resolve_optional(lane, value == data);
        accumulator[lane][entry] = int'(value);
        acc_unknown[lane][entry] = 1'b0;
      end
    endcase
  endfunction

  // the first register with a value apart from its reset value, and the later register or write data
  task automatic prepare_follow(input int kind, input int lane, input int later, output int entry,
                                output bit [15:0] address, output bit [31:0] stale, output bit [15:0] later_address,
                                output bit [31:0] later_stale, output bit [31:0] data);
    bit [31:0] value;
    bit known;
    if (adapt_register && kind != KIND_ADAPT_CTRL) begin
      ring_post(CMD_WRITE, ADDR_ADAPT_CTRL, 32'd0);
      wait_settled();
    end
    entry = random_below(STREAM_TEST, ENTRIES);
    address = kind_address(kind, lane, entry);
    load_capture_value(kind, lane, entry, stale);
    while (stale == 32'd32 && later == LATER_CAPTURE && kind != KIND_TAP_MAIN) load_capture_value(kind, lane, entry, stale);
    later_address = address;
    later_stale = 32'd0;
    data = 32'd0;
    if (later == LATER_CAPTURE) begin
      later_address = later_capture_address(kind, lane);
      do begin
        value = (kind == KIND_TAP_MAIN) ? 32'(random_range(STREAM_TEST, 1, 127)) : 32'(random_range(STREAM_TEST, 33, 127));
      end while (value == stale || value == 32'd32);
      ring_post(CMD_WRITE, later_address, value);
      wait_settled();
      later_stale = tx_register_value(later_address, known);
    end else begin
      data = later_write_value(kind, stale);
    end
  endtask

  // A CAPTURE whose value the bench reads back once the bridge is idle again.
  task automatic follow_capture_value(input bit [15:0] address, output bit [31:0] value);
    byte_queue_t answer;
    bit [31:0] status;
    int start;
    wait_ring_idle();
    poll_status(1, 1'b0, "the bridge idle before a check capture", status);
    ring_burst(request(7'd0, CMD_CAPTURE, address, 32'd0), 1, FLAG_NO_MODEL | FLAG_ANY_STATUS, start);
    wait_answer(start, answer);
    resolve_acceptance(answer_status(answer));
    if (answer_status(answer) != STATUS_ACCEPTED)
      mismatch($sformatf("check capture of %04h with the bridge idle got status %02h", address, answer_status(answer)));
    poll_status(2, 1'b1, "capture_done after a check capture", status);
    ring_read(ADDR_CAPTURE_DATA, value);
  endtask

  // The later frame starts idle cycles after the capture's last byte, so it is decided in cycle L+idle+5
  // and ends in cycle L+idle+8. At 1.0 GHz the step is the number of idle cycles, which the
  // specification's spacing rule covers. A slower tx_clk has no such rule, so the spacing counts from
  // the handshake's latest idle edge found.
  function automatic int follow_idle(int key, int step);
    int idle;
    if (tx_period <= 1.0) return step;
    idle = idle_high[key] - 5 + step;
    return (idle < 1) ? 1 : idle;
  endfunction

  // The bridge is surely idle when the later frame is decided: at 1.0 GHz after one idle cycle with
  // every synchronizer on its first edge and after four with any resolution, and at a slower tx_clk
  // after the idle edge found, with every synchronizer on its first edge.
  function automatic bit follow_surely_idle(int key, int idle, bit late_seen);
    if (tx_period <= 1.0) return !late_seen || idle >= 4;
    return !late_seen && idle + 4 >= idle_high[key];
  endfunction

  // Without a reset: the later frame must be accepted when no synchronizer has resolved late, and then
  // applied, with BUSY_COUNT unchanged and the capture's value from before it.
  task automatic follow_pair(input int kind, input int lane, input int later, input int step);
    byte_queue_t answer;
    bit [31:0] stale;
    bit [31:0] later_stale;
    bit [31:0] data;
    bit [31:0] value;
    bit [31:0] count_before;
    bit [31:0] count_after;
    bit [31:0] expected;
    bit [15:0] address;
    bit [15:0] later_address;
    bit [7:0] later_status;
    bit accepted;
    int entry;
    int key;
    int idle;
    int start;
    int capture_id;
    int later_id;
    int later_start;
    int late_before;
    int late_at_decision;
    string head;
    prepare_follow(kind, lane, later, entry, address, stale, later_address, later_stale, data);
    key = kind * 65536 + phase_list[0];
    idle = follow_idle(key, step);
    head = $sformatf("%0s of %04h %0d idle cycles behind a capture of %04h (%0s) at %0.1f ns", later_name(later),
                     later_address, idle, address, kind_name(kind), tx_period);
    if (tx_period > 1.0) poll_status(1, 1'b0, "the bridge idle before the pair", value);
    wait_ring(REPLAY_WINDOW + 2);
    wait_ring_idle();
    ring_read(ADDR_BUSY_COUNT, count_before);

    start = phase_start(phase_list[0]);
    capture_id = post_burst(request(7'd0, CMD_CAPTURE, address, 32'd0), 1, CAPTURE_FLAGS, start);
    later_id = post_burst(request(7'd0, (later == LATER_WRITE) ? CMD_WRITE : CMD_CAPTURE, later_address, data), 1,
                          CAPTURE_FLAGS, start + 8 + idle);
    late_before = late_bridge_changes();
    wait_burst(later_id, later_start);
    if (later == LATER_WRITE && kind == KIND_ACC) open_set(lane, entry, data, later_start);
    while (rcyc < later_start + 4) @(negedge ring_clk);
    late_at_decision = late_bridge_changes();
    wait_burst(capture_id, start);
    wait_answer(start, answer);
    resolve_acceptance(answer_status(answer));
    if (answer_status(answer) != STATUS_ACCEPTED)
      mismatch($sformatf("%0s: the capture got status %02h with the bridge idle", head, answer_status(answer)));
    wait_answer(later_start, answer);
    later_status = answer_status(answer);
    resolve_acceptance(later_status);
    accepted = later_status == STATUS_ACCEPTED;
    if (!accepted) follow_refused++;
    if (!accepted && follow_surely_idle(key, idle, late_at_decision != late_before))
      mismatch($sformatf("%0s: got status %02h, %0s", head, later_status,
                         (idle >= 4) ? "though the handshake has surely ended" : "though no synchronizer resolved late"));

    // the later access has landed and the capture it followed has kept its value
    wait_ring(hs_max + REPLAY_WINDOW + 2);
    poll_status(1, 1'b0, "the bridge idle after the pair", value);
    if (!value[2]) mismatch($sformatf("%0s: capture_done 0 with the bridge idle", head));
    ring_read(ADDR_CAPTURE_DATA, value);
    expected = (later == LATER_CAPTURE && accepted) ? later_stale : stale;
    if (value !== expected)
      mismatch($sformatf("%0s (status %02h): CAPTURE_DATA %08h, expected %08h", head, later_status, value, expected));
    ring_read(ADDR_BUSY_COUNT, count_after);
    if (accepted && count_after !== count_before)
      mismatch($sformatf("%0s: BUSY_COUNT went from %0d to %0d though the frame was accepted", head, count_before, count_after));
    if (later == LATER_WRITE) begin
      follow_capture_value(address, value);
      expected = accepted ? written_value(kind, data) : stale;
      if (value !== expected)
        mismatch($sformatf("%0s (status %02h): the register reads %08h, expected %08h", head, later_status, value, expected));
      settle_register(kind, lane, entry, value, data);
    end
    follow_rounds++;
  endtask

  // The time of the ring edge that ends cycle L+offset.
  function automatic real edge_after(real last_byte_time, int offset);
    return last_byte_time + RING_PERIOD * real'(offset);
  endfunction

  // One round with a tx reset falling fall_index tx edges after the first one at or after the edge that
  // takes the capture's last byte, a second tx reset second_after tx cycles after the first one ends
  // when above 0, and a ring reset ring_after ring cycles after the earliest rise of tx_ready when 0 or
  // above. The ring reset withdraws whatever the bridge holds, so that round checks only what holds for
  // a withdrawn access.
  task automatic follow_reset_round(input int kind, input int lane, input int phase, input int later, input int step,
                                    input int fall_index, input int second_after, input int ring_after);
    byte_queue_t answer;
    bit [31:0] stale;
    bit [31:0] fresh;
    bit [31:0] later_stale;
    bit [31:0] later_fresh;
    bit [31:0] data;
    bit [31:0] value;
    bit [31:0] final_data;
    bit [31:0] marked_fresh;
    bit [31:0] marked_stale;
    bit [3:0] final_status;
    bit [7:0] capture_status;
    bit [7:0] later_status;
    bit [15:0] address;
    bit [15:0] later_address;
    bit known;
    bit accepted;
    bit failed;
    bit capture_held;
    bit capture_complete;
    bit later_held;
    bit later_complete;
    bit surely_idle;
    bit marked_in_flight;
    bit marked_complete;
    int entry;
    int key;
    int idle;
    int start;
    int capture_id;
    int later_id;
    int later_start;
    int tx_edge;
    int edges;
    int at;
    int length;
    int first_assert;
    int first_low;
    int bound_rings;
    real last_byte_time;
    real edge_time;
    real fall_time;
    real second_time;
    real seen_by;
    real sweep_end_time;
    real capture_close_low;
    real capture_close_high;
    real fall_ns;
    string head;
    string expected_text;
    prepare_follow(kind, lane, later, entry, address, stale, later_address, later_stale, data);
    key = kind * 65536 + phase;
    idle = follow_idle(key, step);
    if (tx_period > 1.0) poll_status(1, 1'b0, "the bridge idle before the capture", value);
    wait_ring(REPLAY_WINDOW + 2);
    wait_ring_idle();

    // The resets are planned before the frames are queued, so that the reads behind them are modelled with them.
    start = phase_start(phase);
    last_byte_time = $realtime + RING_PERIOD * (0.5 + real'(start + 7 - rcyc));
    @(negedge tx_clk);
    tx_edge = cyc;
    edge_time = $realtime;
    edges = int'($ceil((last_byte_time - edge_time) / tx_period - 1.0e-6));
    if (edges < 1) bench_fault("the tx reset of a follow round is planned too late");
    at = tx_edge + edges + fall_index;
    fall_time = edge_time + real'(edges + fall_index) * tx_period;
    fall_ns = fall_time - last_byte_time;
    length = random_range(STREAM_TEST, 8, 10);
    set_tx_reset(at, length);
    first_assert = planned_assert_ring;
    second_time = fall_time + real'(length + second_after) * tx_period;
    if (second_after > 0) tx_reset_queue.push_back('{at: at + length + second_after, length: 8});
    head = $sformatf("%0s of %04h %0d idle cycles behind a capture of %04h (%0s) at %0.1f ns from ring cycle %0d, tx_rst_n falling %0.1f ns after the capture's last byte%0s%0s",
                     later_name(later), later_address, idle, address, kind_name(kind), tx_period, start, fall_ns,
                     (second_after > 0) ? $sformatf(" and again %0d tx cycles after the end of that reset", second_after) : "",
                     (ring_after >= 0) ? $sformatf(", ring reset from %0d ring cycles after tx_ready can rise", ring_after) : "");

    capture_id = post_burst(request(7'd0, CMD_CAPTURE, address, 32'd0), 1, CAPTURE_FLAGS, start);
    later_id = post_burst(request(7'd0, (later == LATER_WRITE) ? CMD_WRITE : CMD_CAPTURE, later_address, data), 1,
                          CAPTURE_FLAGS, start + 8 + idle);
    wait_burst(later_id, later_start);
    if (later == LATER_WRITE && kind == KIND_ACC) open_set(lane, entry, data, later_start);

    // A ring reset withdraws both accesses: capture_done reads 0, and the later WRITE is applied whole or
    // not at all. The ring reset is planned once both frames have been answered and hold the bridge in the
    // model, so that it clears their Busy count and ends their hold.
    if (ring_after >= 0) begin
      wait_burst(capture_id, start);
      wait_answer(start, answer);
      capture_status = answer_status(answer);
      resolve_acceptance(capture_status);
      wait_answer(later_start, answer);
      later_status = answer_status(answer);
      resolve_acceptance(later_status);
      set_ring_reset(planned_rise_from + ring_after, 8);
      wait_tx_reset_done();
      wait_ring_reset_done();
      wait_tx_ready();
      poll_status(1, 1'b0, "the bridge idle after a ring reset in the retake", value);
      failed = 1'b0;
      if (value[2]) begin
        failed = 1'b1;
        mismatch($sformatf("%0s: capture_done 1 after the ring reset", head));
      end
      fresh = tx_register_value(address, known);
      if (later == LATER_WRITE) begin
        follow_capture_value(address, value);
        if (value !== fresh && value !== written_value(kind, data)) begin
          failed = 1'b1;
          mismatch($sformatf("%0s: the register reads %08h, neither %08h after the sweep nor the write %08h", head, value,
                             fresh, written_value(kind, data)));
        end
        settle_register(kind, lane, entry, value, data);
      end
      if (trace_follow) $display("follow: %0s: status %02h, register %08h", head, later_status, value);
      follow_rounds++;
      if (failed) follow_failures++;
      return;
    end

    poll_capture(capture_id, later_id, first_assert, capture_status, later_status, first_low, final_status, final_data);
    if (capture_status != STATUS_ACCEPTED)
      mismatch($sformatf("%0s: the capture got status %02h with the bridge idle", head, capture_status));
    if (first_low < 0) bench_fault($sformatf("%0s: no STATUS read saw tx_ready 0", head));
    accepted = later_status == STATUS_ACCEPTED;
    if (!accepted) follow_refused++;
    fresh = tx_register_value(address, known);
    if (!known || fresh == stale) bench_fault($sformatf("%0s: the value after the sweep is not known apart", head));
    later_fresh = tx_register_value(later_address, known);

    // The ring sees tx_ready low by seen_by. The later frame is decided in cycle L+idle+5, from the ring
    // edge that ends cycle L+idle+4, and takes the capture's window over on the edge that ends cycle
    // L+idle+8 unless the ring has seen tx_ready low by then.
    seen_by = fall_time + 3.0 * tx_period + 4.0 * RING_PERIOD;
    failed = 1'b0;
    if (seen_by < edge_after(last_byte_time, idle + 4) && accepted) begin
      failed = 1'b1;
      mismatch($sformatf("%0s: the later frame was accepted after the ring had surely seen tx_ready low", head));
    end
    surely_idle = follow_surely_idle(key, idle, late_on());
    if (!accepted && fall_time >= edge_after(last_byte_time, idle + 4) && surely_idle) begin
      failed = 1'b1;
      mismatch($sformatf("%0s: the later frame got status %02h though the ring saw tx_ready high and the bridge idle",
                         head, later_status));
    end
    capture_close_low = edge_after(last_byte_time, idle_low[key] + REPLAY_WINDOW);
    capture_close_high = edge_after(last_byte_time, idle_high[key] + REPLAY_WINDOW) + late_handshake_ns();
    if (accepted && capture_close_low > edge_after(last_byte_time, idle + 8)) capture_close_low = edge_after(last_byte_time, idle + 8);
    if (accepted && capture_close_high > edge_after(last_byte_time, idle + 8)) capture_close_high = edge_after(last_byte_time, idle + 8);
    capture_held = seen_by < capture_close_low;
    capture_complete = fall_time >= capture_close_high;

    // The later access is in flight until its own window closes, no sooner than 8 ring cycles after its
    // last byte and no later than the specification's handshake bound and 4 ring cycles. A second reset
    // finds it in flight surely only before anything issued after the first sweep can have closed its window.
    bound_rings = int'($ceil((late_on() ? 13.0 * tx_period + 7.0 * RING_PERIOD : 11.0 * tx_period + 5.0 * RING_PERIOD)
                             / RING_PERIOD));
    later_held = seen_by < edge_after(last_byte_time, idle + 8 + IDLE_EARLIEST + REPLAY_WINDOW);
    later_complete = fall_time >= edge_after(last_byte_time, idle + 8 + bound_rings + REPLAY_WINDOW);
    sweep_end_time = fall_time + real'(length + SWEEP_END + 1) * tx_period;
    if (second_after > 0 && second_time + 3.0 * tx_period + 4.0 * RING_PERIOD >= sweep_end_time + 8.0 * RING_PERIOD)
      later_held = 1'b0;

    // CAPTURE_DATA and capture_done end with the later capture if it was accepted, and with the first one otherwise.
    if (later == LATER_CAPTURE && accepted) begin
      marked_fresh = later_fresh;
      marked_stale = later_stale;
      marked_in_flight = later_held;
      marked_complete = later_complete;
    end else begin
      marked_fresh = fresh;
      marked_stale = stale;
      marked_in_flight = capture_held;
      marked_complete = capture_complete;
    end
    if (final_data == marked_fresh) follow_outcomes[0]++;
    else if (final_data == marked_stale) follow_outcomes[1]++;
    if (!final_status[2]) begin
      failed = 1'b1;
      mismatch($sformatf("%0s: capture_done 0 with the bridge idle after the sweep", head));
    end
    expected_text = marked_in_flight ? $sformatf("%08h after the sweep", marked_fresh)
                  : marked_complete ? $sformatf("%08h from before the reset", marked_stale)
                  : $sformatf("%08h after the sweep or %08h before", marked_fresh, marked_stale);
    if ((marked_in_flight && final_data != marked_fresh) || (marked_complete && final_data != marked_stale)
        || (final_data != marked_fresh && final_data != marked_stale)) begin
      failed = 1'b1;
      mismatch($sformatf("%0s (status %02h): CAPTURE_DATA %08h after the sweep, expected %0s", head, later_status,
                         final_data, expected_text));
    end
    if (capture_reads_fail(first_low, final_data == marked_fresh || marked_in_flight, marked_fresh, marked_stale, head))
      failed = 1'b1;

    // the later WRITE, applied whole and after the capture, or refused and not applied at all
    if (later == LATER_WRITE) begin
      follow_capture_value(address, value);
      if (accepted && fresh != written_value(kind, data)) follow_outcomes[(value == fresh) ? 3 : 2]++;
      expected_text = !accepted ? $sformatf("%08h after the sweep, as the write was refused", fresh)
                    : later_held ? $sformatf("the write %08h", written_value(kind, data))
                    : later_complete ? $sformatf("%08h after the sweep", fresh)
                    : $sformatf("the write %08h or %08h after the sweep", written_value(kind, data), fresh);
      if ((!accepted && value !== fresh) || (accepted && later_held && value !== written_value(kind, data))
          || (accepted && later_complete && value !== fresh)
          || (value !== fresh && value !== written_value(kind, data))) begin
        failed = 1'b1;
        mismatch($sformatf("%0s (status %02h): the register reads %08h, expected %0s", head, later_status, value,
                           expected_text));
      end
      settle_register(kind, lane, entry, value, data);
    end
    ring_read(ADDR_BUSY_COUNT, value);
    follow_rounds++;
    if (failed) follow_failures++;
    if (trace_follow)
      $display("follow: %0s: status %02h, CAPTURE_DATA %08h, capture %0s, later access %0s", head, later_status,
               final_data, capture_held ? "held" : capture_complete ? "complete" : "either",
               later_held ? "in flight" : later_complete ? "complete" : "either");
  endtask

  // Falls from the capture's last byte to past the close of the later access's window, at each phase.
  task automatic follow_sweep(input int stride, input int phase_count, input int steps [$], inout int kind,
                              inout int lane);
    int failures_before;
    int rounds_before;
    int refused_before;
    int key;
    int idle;
    int bound_rings;
    real last_ns;
    start_phases(phase_count);
    bound_rings = int'($ceil((late_on() ? 13.0 * tx_period + 7.0 * RING_PERIOD : 11.0 * tx_period + 5.0 * RING_PERIOD)
                             / RING_PERIOD));
    /*verilator unroll_disable*/
    foreach (phase_list[p]) begin
      /*verilator unroll_disable*/
      for (int k = 0; k < CAPTURE_KINDS; k++) calibrate_handshake(k, lane, phase_list[p]);
      /*verilator unroll_disable*/
      for (int later = LATER_WRITE; later <= LATER_CAPTURE; later++) begin
        /*verilator unroll_disable*/
        foreach (steps[s]) begin
          failures_before = follow_failures;
          rounds_before = follow_rounds;
          refused_before = follow_refused;
          last_ns = 0.0;
          /*verilator unroll_disable*/
          for (int k = 0; k < CAPTURE_KINDS; k++) begin
            key = k * 65536 + phase_list[p];
            idle = follow_idle(key, steps[s]);
            if (RING_PERIOD * real'(idle + 8 + bound_rings + REPLAY_WINDOW) > last_ns)
              last_ns = RING_PERIOD * real'(idle + 8 + bound_rings + REPLAY_WINDOW);
          end
          last_ns = last_ns + ((tx_period > 10.0) ? 2.0 * tx_period : 20.0);
          /*verilator unroll_disable*/
          for (int fall = 0; real'(fall) * tx_period <= last_ns; fall += stride) begin
            follow_reset_round(kind, lane, phase_list[p], later, steps[s], fall, 0, -1);
            next_capture_kind(kind, lane);
          end
          $display("follow: period %0.1f ns, phase %0d of %0d, %0s at step %0d, %0d rounds (tx_rst_n falling from the capture's last byte to %0.1f ns after it, every %0d tx cycles), %0d refused, %0d failures",
                   tx_period, phase_list[p], phase_cycles, later_name(later), steps[s], follow_rounds - rounds_before,
                   last_ns, stride, follow_refused - refused_before, follow_failures - failures_before);
        end
      end
    end
  endtask

  // A few rounds whose tx reset falls as the later frame is decided, so that the ring can see tx_ready
  // low before its last byte: with a second tx reset during the sweep, at its end and while the capture
  // is taken again, and with a ring reset during the retake.
  task automatic follow_extra_rounds(inout int kind, inout int lane);
    int key;
    int fall;
    int failures_before;
    int rounds_before;
    int offsets [$];
    offsets = {1, SWEEP_END, SWEEP_END + int'($ceil(60.0 / tx_period))};
    failures_before = follow_failures;
    rounds_before = follow_rounds;
    /*verilator unroll_disable*/
    for (int later = LATER_WRITE; later <= LATER_CAPTURE; later++) begin
      /*verilator unroll_disable*/
      foreach (offsets[i]) begin
        calibrate_handshake(kind, lane, phase_list[0]);
        key = kind * 65536 + phase_list[0];
        fall = int'($ceil(RING_PERIOD * real'(follow_idle(key, 1) + 4) / tx_period));
        follow_reset_round(kind, lane, phase_list[0], later, 1, fall, offsets[i], -1);
        next_capture_kind(kind, lane);
      end
      /*verilator unroll_disable*/
      for (int ring_after = 2; ring_after <= 10; ring_after += 4) begin
        calibrate_handshake(kind, lane, phase_list[0]);
        key = kind * 65536 + phase_list[0];
        fall = int'($ceil(RING_PERIOD * real'(follow_idle(key, 1) + 4) / tx_period));
        follow_reset_round(kind, lane, phase_list[0], later, 1, fall, 0, ring_after);
        next_capture_kind(kind, lane);
      end
    end
    $display("follow: period %0.1f ns, %0d rounds with a second tx reset or a ring reset, %0d failures", tx_period,
             follow_rounds - rounds_before, follow_failures - failures_before);
  endtask

  task automatic test_capture_follow();
    real periods [$];
    real step_values [$];
    int steps [$];
    string period_list;
    string step_list;
    int fall_stride;
    int phase_count;
    int kind;
    int lane;
    int pairs_before;
    int refused_before;
    if ($value$plusargs("tx_periods=%s", period_list)) periods = period_values(period_list);
    else periods = {tx_period};
    if ($value$plusargs("follow_steps=%s", step_list)) step_values = period_values(step_list);
    else step_values = {1.0, 2.0, 3.0, 4.0};
    /*verilator unroll_disable*/
    foreach (step_values[i]) steps.push_back(int'(step_values[i]));
    if (!$value$plusargs("fall_stride=%d", fall_stride)) fall_stride = 1;
    if (!$value$plusargs("phases=%d", phase_count)) phase_count = 1;
    trace_follow = $test$plusargs("trace_follow");
    follow_rounds = 0;
    follow_failures = 0;
    follow_refused = 0;
    follow_outcomes = '{0, 0, 0, 0};
    set_tx_period(periods[0]);
    start_up(8, 8);

    kind = KIND_TAP_PRE2;
    lane = 7;
    /*verilator unroll_disable*/
    foreach (periods[p]) begin
      wait_settled();
      set_tx_period(periods[p]);
      wait_tx(4);
      start_phases(0);

      // every kind behind a capture of every kind at every spacing, without a reset
      pairs_before = follow_rounds;
      refused_before = follow_refused;
      /*verilator unroll_disable*/
      for (int later = LATER_WRITE; later <= LATER_CAPTURE; later++) begin
        /*verilator unroll_disable*/
        for (int step = 1; step <= 4; step++) begin
          /*verilator unroll_disable*/
          for (int k = 0; k < CAPTURE_KINDS; k++) begin
            calibrate_handshake(kind, lane, phase_list[0]);
            follow_pair(kind, lane, later, step);
            next_capture_kind(kind, lane);
          end
        end
      end
      $display("follow: period %0.1f ns, %0d pairs without a reset, %0d later frames refused", tx_period,
               follow_rounds - pairs_before, follow_refused - refused_before);
      if (!$test$plusargs("pairs_only")) begin
        follow_sweep(fall_stride, phase_count, steps, kind, lane);
        follow_extra_rounds(kind, lane);
      end
    end
    $display("follow: %0d rounds, %0d later frames refused; capture_done marked the value after the sweep %0d times and the value before it %0d times; an accepted later WRITE was applied %0d times and gone after the sweep %0d times; %0d failures",
             follow_rounds, follow_refused, follow_outcomes[0], follow_outcomes[1], follow_outcomes[2], follow_outcomes[3],
             follow_failures);
  endtask

  // TEST: POWER INTENT
  // Needs the monitors of the power run, which record the register files' ports and the tiles'
  // clock gates. Updates and captures read their file, forwarded ones and sets do not, and the
  // product registers clock only after a tap load and in reset.
  task automatic forwarding_groups(int lane_x);
    string groups [$];
    string group;
    int entry;
    int copy_x;
    int copy_y;
    bit [31:0] value;
    groups = {"XXX", "X.X", "XYX", "X..X", "XYYX", "XX.XX"};
    /*verilator unroll_disable*/
    for (int g = 0; g < groups.size(); g++) begin
      group = groups[g];
      entry = random_below(STREAM_TEST, ENTRIES);
      copy_x = accumulator[lane_x][entry];
      copy_y = accumulator[lane_x ^ 4][entry];

      // Y has the same address in the other file, so it never stands in for X.
      /*verilator unroll_disable*/
      for (int i = 0; i < group.len(); i++) begin
        case (group[i])
          "X": bc_script.push_back({1'b1, crossing_update(lane_x, entry, copy_x)});
          "Y": bc_script.push_back({1'b1, crossing_update(lane_x ^ 4, entry, copy_y)});
          default: bc_script.push_back(17'd0);
        endcase
      end
      run_script();
      ring_capture(acc_address(lane_x, entry), value);
    end
  endtask

  task automatic test_power();
    bit [31:0] value;
    int at;
    power_checking = 1'b1;
    power_from = 16;
    start_up(random_range(STREAM_TEST, 8, 24), random_range(STREAM_TEST, 8, 12));

    // tap loads in both halves, one of them with unchanged taps
    set_taps(0, realistic_taps());
    set_taps(3, realistic_taps());
    set_taps(4, realistic_taps());
    set_taps(7, realistic_taps());
    set_taps(4, loaded_taps[4]);
    ring_post(CMD_WRITE, ADDR_ADAPT_CTRL, 32'd1);
    wait_settled();

    // forwarding in each file, then random traffic
    forwarding_groups(1);
    forwarding_groups(6);
    start_random_updates(0);
    wait_tx(300);
    bc_mode = BC_IDLE;
    wait_tx(8);

    // sets read nothing, captures read once
    set_accumulator(2, 9, visible_accumulator());
    set_accumulator(5, 9, visible_accumulator());
    wait_settled();
    ring_capture(acc_address(2, 9), value);
    ring_capture(acc_address(5, 9), value);
    ring_capture(acc_address(7, 31), value);

    // dropped updates read nothing
    ring_post(CMD_WRITE, ADDR_ADAPT_CTRL, 32'd0);
    wait_settled();
    /*verilator unroll_disable*/
    for (int i = 0; i < 40; i++)
      bc_script.push_back({1'b1, update_word(random_below(STREAM_TEST, LANES), random_below(STREAM_TEST, ENTRIES), 1'b0, 5)});
    run_script();

    // a tx reset in mid-traffic, with updates through the reset and the sweep
    ring_post(CMD_WRITE, ADDR_ADAPT_CTRL, 32'd1);
    wait_settled();
    bc_mode = BC_RANDOM;
    wait_tx(50);
    at = cyc + 20;
    bc_random_until = at + 120;
    set_tx_reset(at, 10);
    wait_tx_reset_done();
    wait_tx_ready();
    bc_mode = BC_IDLE;

    // adaptation and taps again after the reset
    set_taps(2, realistic_taps());
    ring_post(CMD_WRITE, ADDR_ADAPT_CTRL, 32'd1);
    wait_settled();
    bc_random_until = NEVER;
    bc_mode = BC_RANDOM;
    wait_tx(200);
    bc_mode = BC_IDLE;
    wait_tx(8);
    ring_capture(acc_address(3, 4), value);
    wait_settled();
    wait_tx(8);

    // every monitor was bound, every capture read, every tap load clocked the products
    if (!file_bound[0] || !file_bound[1]) mismatch("the register-file monitors are not bound");
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++) begin
      if (!gate_bound[lane][GATE_TAP] || !gate_bound[lane][GATE_PRODUCT])
        mismatch($sformatf("the clock-gate monitors of lane %0d are not bound", lane));
      if (tap_pulses[lane] != tap_loads[lane])
        mismatch($sformatf("lane %0d: %0d tap loads, %0d tap clock edges outside reset", lane, tap_loads[lane], tap_pulses[lane]));
    end
    if (capture_reads.size() != 0) mismatch($sformatf("%0d accumulator captures never read their file", capture_reads.size()));
    power_checking = 1'b0;
    $display("power: %0d register-file reads and %0d product clock edges checked", reads_checked, edges_checked);
  endtask

  // INITIAL STATE
  // Every variable is set here, because a gate-level run may start the bench from random values.
  function automatic void init_state();
    cyc = 0;
    rcyc = 0;
    errors = 0;
    words_checked = 0;
    finished = 1'b0;
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++) begin
      script_head[lane] = 0;
      script_tail[lane] = 0;
      lane_hold[lane] = 1'b0;
      lane_hold_word[lane] = 64'd0;
      pat_data_lo[lane] = 32'd0;
      pat_data_hi[lane] = 32'd0;
      pat_data_known[lane] = 2'b00;
      pattern_unsure[lane] = 1'b0;
      unsure_address[lane] = 8'd0;
      unsure_old[lane] = 64'd0;
      unsure_new[lane] = 64'd0;
      /*verilator unroll_disable*/
      for (int w = 0; w < HISTORY; w++) begin
        lane_history[lane][w] = 64'd0;
        lane_tag_history[lane][w] = 0;
      end
      /*verilator unroll_disable*/
      for (int a = 0; a < PATTERN_WORDS; a++) begin
        pattern[lane][a] = 64'd0;
        pattern_known[lane][a] = 1'b0;
      end
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < VECTOR_CODES; i++) vector_has_code[i] = 1'b0;
    /*verilator unroll_disable*/
    for (int a = 0; a < PATTERN_WORDS; a++) pattern_vector_base[a] = 0;
    vector_count = 0;
    vector_checked = 0;
    pattern_vector_lane = -1;
    measuring = 1'b0;
    measure_from = 0;
    measure_until = 0;
    measured_words = 0;
    latency_probes = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 16; i++) latency_hits[i] = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 32; i++) begin
      observed_history[i] = '0;
      expected_history[i] = '0;
      expected_valid[i] = 1'b0;
    end
    saturated_low = 0;
    saturated_high = 0;
    corrections_changed = 0;
    midscale_from = NEVER;
    midscale_until = 0;

    bc_mode = BC_IDLE;
    bc_lane_mask = 8'hFF;
    bc_entry_mask = '1;
    bc_out_of_range_percent = 0;
    bc_script.delete();
    bc_timed.delete();
    bc_uniform_data = 16'd0;
    bc_uniform_sent = 0;
    bc_random_until = NEVER;
    bc_sent = 0;
    quiet_from = NEVER;
    quiet_until = NEVER;
    uniform_open = 1'b0;
    uniform_lane = 3'd0;
    uniform_entry = 5'd0;
    busy_unresolved = 0;

    ring_stream.delete();
    pending_bursts.delete();
    burst_next = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < BURSTS; i++) begin
      burst_started[i] = -1;
      burst_length[i] = 0;
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 256; i++) ring_expect[i] = '0;
    ring_expected_to = 0;
    ring_next_slot = 1;
    ring_previous_valid = 1'b0;
    burst_start = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < ANSWERS; i++) begin
      answer_start[i] = -1;
      answer_length[i] = 0;
      answer_closed[i] = 1'b0;
    end
    answer_next = 0;
    answer_current = 0;
    out_previous_valid = 1'b0;
    ring_bytes_checked = 0;
    busy_count = 16'd0;
    busy_count_known = 1'b1;
    capture_old = 32'd0;
    capture_new = 32'd0;
    capture_old_known = 1'b0;
    capture_new_known = 1'b0;
    capture_land_from = 0;
    capture_land_by = 0;
    accept_idle_after = -1;
    ready_segments.delete();
    busy_segments.delete();
    done_segments.delete();
    seen_segments.delete();
    refusal_windows.delete();
    tx_low_from = 0;
    planned_assert_ring = -NEVER;
    planned_rise_by = -NEVER;
    last_access_end = -NEVER;
    last_access_capture = 1'b0;
    follow_capture_end = -NEVER;
    hold_capture = 1'b0;
    hold_behind = 1'b0;
    hold_until = -NEVER;
    hold_busy_until = -NEVER;
    planned_rise_from = -NEVER;
    tx_reset_queue.delete();
    ready_initial = 1'b0;
    busy_initial = 1'b0;
    done_initial = 1'b0;
    seen_initial = 1'b1;

    // inputs, with both resets asserted from time zero unless the power-up case starts one later
    tx_rst_n = (power_case && !power_tx_first && power_ring_length + power_tx_offset > 0) ? 1'b1 : 1'b0;
    ring_rst_n = (power_case && power_tx_first) ? 1'b1 : 1'b0;
    lane_data = '0;
    bc_valid = 1'b0;
    bc_data = 16'd0;
    ring_in_valid = 1'b0;
    ring_in_data = 8'd0;
    scan_en = 1'b0;
    scan_in = '0;
    power_checking = 1'b0;
    power_from = NEVER;
    capture_reads.delete();
    /*verilator unroll_disable*/
    for (int i = 0; i < 2; i++) begin
      pipeline_cycle[i] = -NEVER;
      pipeline_key[i] = 0;
      file_bound[i] = 1'b0;
    end
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++) begin
      tap_loads[lane] = 0;
      tap_pulses[lane] = 0;
      gate_bound[lane][GATE_TAP] = 1'b0;
      gate_bound[lane][GATE_PRODUCT] = 1'b0;
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < POWER_LOG; i++) begin
      expected_read[i] = '0;
      port_reset[i] = 1'b1;
      file_read[0][i] = 1'b0;
      file_read[1][i] = 1'b0;
      file_write[0][i] = 1'b0;
      file_write[1][i] = 1'b0;
      /*verilator unroll_disable*/
      for (int lane = 0; lane < LANES; lane++) begin
        gate_pulse[lane][GATE_TAP][i] = 1'b0;
        gate_pulse[lane][GATE_PRODUCT][i] = 1'b0;
        gate_test[lane][GATE_TAP][i] = 1'b0;
        gate_test[lane][GATE_PRODUCT][i] = 1'b0;
      end
    end
    reset_drops = 0;
    withdraw_failures = 0;
    withdraw_rounds = 0;
    capture_failures = 0;
    capture_rounds = 0;
    zone_rounds = '{0, 0, 0};
    fresh_outcomes = 0;
    stale_outcomes = 0;
    idle_low.delete();
    idle_high.delete();
    phase_gap.delete();
    phase_cycles = 1;
    phase_list.delete();
    trace_capture = 1'b0;
    sweep_probes.delete();
    probe_from = NEVER;
    probe_to = -NEVER;
    reads_checked = 0;
    edges_checked = 0;
    tx_reset_at = 0;
    tx_reset_length = NEVER;
    ring_reset_at = 0;
    ring_reset_length = NEVER;
    tx_release = 0;
    tx_reset_asserted();
    ring_reset_asserted();
    if (tx_rst_n) begin
      tx_reset_at = NEVER;
      tx_in_reset = 1'b0;
      midscale_from = NEVER;
    end
    if (ring_rst_n) begin
      ring_in_reset = 1'b0;
      ring_release = -NEVER;
    end
    ring_judged_from = 6;
    /*verilator unroll_disable*/
    for (int kind = 0; kind < LATE_KINDS; kind++) begin
      late_changes[kind] = 0;
      late_ring_cycle[kind] = -NEVER;
      late_value[kind] = 1'b0;
    end
    tx_shift = 0;
    ring_shift = 0;
  endfunction

  // TESTS
  // Each test runs in a process of its own, which keeps Verilator's build time down.
  bit test_done = 1'b0;

  initial begin
    wait (settings_ready);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "fir") begin
      test_fir();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "vectors") begin
      test_vectors();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "feeder") begin
      test_feeder();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "adapt") begin
      test_adapt();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "entry_bound") begin
      test_entry_bound();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "ring") begin
      test_ring();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "ring_slow") begin
      test_ring_slow();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "reset_tx") begin
      test_reset_tx();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "reset_sweep") begin
      test_reset_sweep();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "reset_ring") begin
      test_reset_ring();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "reset_both") begin
      test_reset_both();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "busy_saturate") begin
      test_busy_saturate();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "reset_handshake") begin
      test_reset_handshake();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "reset_withdraw") begin
      test_reset_withdraw();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "reset_capture") begin
      test_reset_capture();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "capture_follow") begin
      test_capture_follow();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "power") begin
      test_power();
      test_done = 1'b1;
    end
  end

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    // The slow ring runs set their own tx_clk, because the sign-off period is appended to every run.
    if (!$value$plusargs("tx_period_ns=%f", tx_period)) begin
      if (test_name == "ring_slow" || test_name == "busy_saturate" || test_name == "reset_withdraw") tx_period = 100.0;
      else if (!$value$plusargs("period_ns=%f", tx_period)) tx_period = 1.0;
    end
    /*verilator unroll_disable*/
    for (int stream = 0; stream < 4; stream++)
      random_state[stream] = 64'h5EED_0000_0000_0000 ^ (longint'(seed) << 8) ^ longint'(stream);
    ring_phase = 0.05 + 0.001 * real'(random_below(STREAM_TEST, 400));

    // The power-up case runs at power_period_ns and the rest of the run at the run's own period.
    power_case = (test_name == "reset_tx" || test_name == "reset_sweep" || test_name == "reset_ring"
                  || test_name == "reset_both") && !$test$plusargs("no_power_case");
    run_period = tx_period;
    if (!$value$plusargs("power_period_ns=%f", power_period))
      power_period = (test_name == "reset_both" || test_name == "reset_ring") ? 100.0 : tx_period;
    if (!$value$plusargs("power_ring_length=%d", power_ring_length)) power_ring_length = (power_period > 1.0) ? 25 : 0;
    if (!$value$plusargs("power_tx_offset=%d", power_tx_offset))
      power_tx_offset = (power_period <= 1.0) ? 4 : (test_name == "reset_both") ? -6 : -1;
    power_tx_first = $test$plusargs("power_tx_first");
    if (!$value$plusargs("power_tx_release=%d", power_tx_release)) power_tx_release = -1;
    if (!$value$plusargs("power_ring_lead=%d", power_ring_lead)) power_ring_lead = -1;
    if (power_case) tx_period = power_period;
    set_tx_period(tx_period);
    // Counting BUSY_COUNT to its limit takes 65,535 frames of nine ring cycles, about 6 ms.
    if (!$value$plusargs("watchdog_ns=%d", watchdog_ns)) begin
      if (test_name == "busy_saturate") watchdog_ns = 12_000_000;
      else if (test_name == "reset_withdraw" || test_name == "reset_capture" || test_name == "capture_follow")
        watchdog_ns = 1_500_000_000;
      else watchdog_ns = (tx_period > 1.0) ? 4_000_000 : 400_000;
      if (power_case) watchdog_ns += 4_000_000;
    end
    late_requested = $test$plusargs("late_sync");
    $display("test %s seed %0d tx_clk %0.3f ns ring_clk %0.1f ns phase %0.3f ns %0s", test_name, seed, tx_period,
             RING_PERIOD, ring_phase, late_requested ? $sformatf("late_sync seed %0d", late_sync_seed()) : "late_sync off");
    trace_ring = $test$plusargs("trace_ring");
    if (!$value$plusargs("error_limit=%d", error_limit)) error_limit = 30;
    init_state();
    settings_ready = 1'b1;

    if (test_name != "workload" &&
        test_name != "fir" &&
        test_name != "vectors" &&
        test_name != "feeder" &&
        test_name != "adapt" &&
        test_name != "entry_bound" &&
        test_name != "ring" &&
        test_name != "ring_slow" &&
        test_name != "reset_tx" &&
        test_name != "reset_sweep" &&
        test_name != "reset_ring" &&
        test_name != "reset_both" &&
        test_name != "busy_saturate" &&
        test_name != "reset_handshake" &&
        test_name != "reset_withdraw" &&
        test_name != "reset_capture" &&
        test_name != "capture_follow" &&
        test_name != "power") begin
      mismatch($sformatf("unknown test %s", test_name));
      test_done = 1'b1;
    end
    wait (test_done);
    wait_ring_idle();
    wait_tx(16);
    finish_run();
  end

endmodule
