// Ring bridge checked for every synchronizer resolution and every order of tx_clk and ring_clk edges.
module bridge_formal #(
  parameter int CHECK = 0,   // property to assert, 0 for all
  parameter bit STEADY = 0,  // clocks of fixed frequencies
  parameter int TX_PERIOD = 0,  // ring_clk edges per tx_clk edge with steady clocks, 0 for any
  parameter int RING_PERIOD = 0,  // tx_clk edges per ring_clk edge with steady clocks, 0 for any
  parameter logic [7:0] LATE = 8'hFF,  // synchronizers free to resolve late, one bit each as below
  parameter logic [2:0] RULES = '0,    // usage rules assumed: ring reset spacing, power-up order, clocks
  parameter int SPACING_RING = 10,     // ring_clk and then tx_clk edges from the end of cycle r + 1
  parameter int SPACING_TX = 8,        // of a ring reset to the next assertion of ring_rst_n
  parameter int POWER_UP_TX = 4,       // tx_clk edges with tx_rst_n low before ring_rst_n is first released
  parameter int FLUSH_RING = 18,       // ring_clk and then tx_clk edges, counted as the spacing is,
  parameter int FLUSH_TX = 10,         // within which the flush after a ring reset is over
  parameter int RETAKE_RING = 4,       // ring_clk, then tx_clk, then ring_clk edges after the sweep
  parameter int RETAKE_TX = 13,        // within which a capture taken again has landed
  parameter int RETAKE_LAND = 4,
  parameter bit RETAKE_WRITTEN = 0     // the watched capture finds the register written
) (
  // A clock input is high in each proof step that holds one of its rising edges.
  input logic tx_clk,
  input logic ring_clk,
  input logic tx_rst_n,
  input logic ring_rst_n,

  // RING NODE CHOICES
  input logic frame_begin,   // a tx-bound request reaches its status byte in the next cycle
  input logic frame_write,   // 1 WRITE, 0 CAPTURE
  input logic frame_full,    // the frame reaches its last byte
  input logic frame_end,     // a short frame ends in this cycle

  // SWEEP
  input logic sweep_end
);

  localparam int TAG_BITS = 4;
  localparam logic [15:0] REGISTER_ADDRESS = 16'h1001;
  localparam int RESET_CYCLES = 8;
  localparam int SWEEP_RING_EDGES = 4;
  localparam int SWEEP_TX_EDGES = 3;
  localparam int ISSUE_TX_EDGES = 7;
  localparam int REPLAY_TX_EDGES = 14;

  logic step_clk;

  assign step_clk = tx_clk | ring_clk;

  // STEPS AND RESET PINS
  logic first_q = 1'b1;
  logic tx_rst_n_q;
  logic ring_rst_n_q;
  logic [3:0] tx_low_q = '0;
  logic [3:0] ring_low_q = '0;
  logic tx_fall;
  logic ring_fall;

  always_ff @(posedge step_clk) begin
    first_q <= 1'b0;
    tx_rst_n_q <= tx_rst_n;
    ring_rst_n_q <= ring_rst_n;
  end

  assign tx_fall = !tx_rst_n && (tx_rst_n_q || first_q);
  assign ring_fall = !ring_rst_n && (ring_rst_n_q || first_q);

  // Edges sampled while each pin is low.
  always_ff @(posedge step_clk) begin
    if (tx_rst_n) begin
      tx_low_q <= '0;
    end else if (tx_clk && tx_low_q != 4'(RESET_CYCLES)) begin
      tx_low_q <= tx_low_q + 4'd1;
    end
    if (ring_rst_n) begin
      ring_low_q <= '0;
    end else if (ring_clk && ring_low_q != 4'(RESET_CYCLES)) begin
      ring_low_q <= ring_low_q + 4'd1;
    end
  end

  // Both resets are asserted at power-up, and each one stays low for its minimum length.
  always_comb begin
    assume (tx_clk || ring_clk);
    if (first_q) begin
      assume (!tx_rst_n);
      assume (!ring_rst_n);
    end else begin
      if (!tx_rst_n_q && tx_low_q != 4'(RESET_CYCLES)) begin
        assume (!tx_rst_n);
      end
      if (!ring_rst_n_q && ring_low_q != 4'(RESET_CYCLES)) begin
        assume (!ring_rst_n);
      end
    end
  end

  // RING RESET SPACING
  // Counted from the second ring_clk edge that samples ring_rst_n high, first in ring_clk edges
  // and then in tx_clk edges, so that the wait is the sum of the two whatever the ratio.
  logic       ring_released_q = 1'b0;
  logic [3:0] ring_high_q = '0;
  logic [3:0] spacing_ring_q = '0;
  logic [3:0] spacing_tx_q = '0;
  logic       spaced;

  assign spaced = spacing_ring_q == 4'(SPACING_RING) && spacing_tx_q == 4'(SPACING_TX);

  always_ff @(posedge step_clk) begin
    if (!ring_rst_n) begin
      ring_high_q <= '0;
      spacing_ring_q <= '0;
      spacing_tx_q <= '0;
    end else begin
      if (ring_clk && ring_high_q != 4'd2) begin
        ring_high_q <= ring_high_q + 4'd1;
      end
      if (ring_clk && ring_high_q == 4'd2 && spacing_ring_q != 4'(SPACING_RING)) begin
        spacing_ring_q <= spacing_ring_q + 4'd1;
      end
      if (tx_clk && spacing_ring_q == 4'(SPACING_RING) && spacing_tx_q != 4'(SPACING_TX)) begin
        spacing_tx_q <= spacing_tx_q + 4'd1;
      end
      ring_released_q <= 1'b1;
    end
  end

  always_comb begin
    if (RULES[0] && ring_released_q && ring_rst_n_q && !ring_rst_n) begin
      assume (spaced);
    end
  end

  // POWER-UP ORDER
  // tx_rst_n is low from power-up for at least 8 tx_clk edges, so edges since power-up count
  // those of the power-up reset.
  logic [3:0] power_up_tx_q = '0;

  always_ff @(posedge step_clk) begin
    if (tx_clk && power_up_tx_q != 4'd15) begin
      power_up_tx_q <= power_up_tx_q + 4'd1;
    end
  end

  always_comb begin
    if (RULES[1] && !ring_released_q && ring_rst_n) begin
      assume (power_up_tx_q >= 4'(POWER_UP_TX));
    end
  end

  // STEADY CLOCKS
  // Two clocks of fixed periods see either g or g + 1 edges of one between two edges of the
  // other, for some g. This holds for every ratio, so it keeps every pair of fixed clocks and
  // drops only clocks that stop or change frequency.
  logic [3:0] ring_gap_q = '0;   // ring_clk edges since the last tx_clk edge
  logic [3:0] tx_gap_q = '0;
  logic [3:0] ring_gap;
  logic [3:0] tx_gap;
  logic       ring_seen_q = 1'b0;
  logic       tx_seen_q = 1'b0;
  logic [3:0] ring_per_tx_q;    // the g of each clock, chosen once
  logic [3:0] tx_per_ring_q;
  (* anyseq *) logic [3:0] ring_per_tx_next;
  (* anyseq *) logic [3:0] tx_per_ring_next;
  logic       clocks_free;
  logic       clocks_steady;

  // Under the clock rule either clock may stop or take a new frequency while both reset pins
  // are low, and the count of each gap starts again when the pins are no longer both low.
  assign clocks_free = RULES[2] && !STEADY && !tx_rst_n && !ring_rst_n;
  assign clocks_steady = STEADY || (RULES[2] && !clocks_free);
  assign ring_gap = ring_gap_q + 4'(ring_clk);
  assign tx_gap = tx_gap_q + 4'(tx_clk);

  always_ff @(posedge step_clk) begin
    ring_per_tx_q <= clocks_free ? ring_per_tx_next : ring_per_tx_q;
    tx_per_ring_q <= clocks_free ? tx_per_ring_next : tx_per_ring_q;
    if (clocks_free) begin
      ring_gap_q <= '0;
      tx_gap_q <= '0;
      tx_seen_q <= 1'b0;
      ring_seen_q <= 1'b0;
    end else begin
      if (tx_clk) begin
        ring_gap_q <= '0;
        tx_seen_q <= 1'b1;
      end else if (ring_clk && ring_gap_q != 4'd15) begin
        ring_gap_q <= ring_gap_q + 4'd1;
      end
      if (ring_clk) begin
        tx_gap_q <= '0;
        ring_seen_q <= 1'b1;
      end else if (tx_clk && tx_gap_q != 4'd15) begin
        tx_gap_q <= tx_gap_q + 4'd1;
      end
    end
  end

  always_comb begin
    if (clocks_steady) begin
      assume (ring_per_tx_q < 4'd14 && tx_per_ring_q < 4'd14);
      if (TX_PERIOD != 0) begin
        assume (ring_per_tx_q == 4'(TX_PERIOD) && tx_per_ring_q == 4'd0);
      end
      if (RING_PERIOD != 0) begin
        assume (tx_per_ring_q == 4'(RING_PERIOD) && ring_per_tx_q == 4'd0);
      end
      assume (ring_gap <= ring_per_tx_q + 4'd1 && tx_gap <= tx_per_ring_q + 4'd1);
      if (tx_clk && tx_seen_q) begin
        assume (ring_gap >= ring_per_tx_q);
      end
      if (ring_clk && ring_seen_q) begin
        assume (tx_gap >= tx_per_ring_q);
      end
    end
  end

  // RESET SYNCHRONIZERS AND PIPELINES
  logic       tx_reset_sync_n;
  logic [1:0] tx_reset_pipe_q;
  logic       tx_reset_n;
  logic       feeder_reset_n;
  logic       ring_reset_sync_n;
  logic [1:0] ring_reset_pipe_q;
  logic       ring_reset_n;

  reset_sync #(
    .LATE (LATE[6])
  ) u_tx_reset_sync (
    .clk       (tx_clk),
    .rst_n_in  (tx_rst_n),
    .rst_n_out (tx_reset_sync_n)
  );

  always_ff @(posedge tx_clk) begin
    tx_reset_pipe_q <= {tx_reset_pipe_q[0], tx_reset_sync_n};
    feeder_reset_n <= tx_reset_n;
  end

  assign tx_reset_n = tx_reset_pipe_q[1];

  reset_sync #(
    .LATE (LATE[7])
  ) u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .rst_n_out (ring_reset_sync_n)
  );

  always_ff @(posedge ring_clk) begin
    ring_reset_pipe_q <= {ring_reset_pipe_q[0], ring_reset_sync_n};
  end

  assign ring_reset_n = ring_reset_pipe_q[1];

  // RING NODE
  // Request frames only, parsed as the node does. The status byte is decided in position 1,
  // the last byte is on the pins in position 4, and a frame of 8 bytes leaves position 7.
  logic                parsing_q;
  logic [2:0]          position_q;
  logic                accepted_q;
  logic                refused_q;
  logic                full_q;
  logic                write_q;
  logic                wait_q;
  logic [TAG_BITS-1:0] tag_q = TAG_BITS'(1);
  logic                node_reset_q = 1'b0;   // the node has been reset since power-up
  logic                bridge_busy;
  logic                tx_ready_sync;
  logic                decide;
  logic                tx_free;
  logic                accept;
  logic                last_byte;
  logic                start;
  logic                refuse;
  logic                cancel;

  assign decide = parsing_q && position_q == 3'd1;
  assign tx_free = !bridge_busy && tx_ready_sync;
  assign accept = decide && tx_free;
  assign last_byte = parsing_q && position_q == 3'd4 && frame_full && !full_q;
  assign start = last_byte && accepted_q;
  assign refuse = last_byte && refused_q;
  assign cancel = parsing_q && position_q >= 3'd2 && !full_q && !last_byte && (frame_end || position_q == 3'd7);

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      parsing_q <= 1'b0;
      position_q <= 3'd0;
      accepted_q <= 1'b0;
      refused_q <= 1'b0;
      full_q <= 1'b0;
      wait_q <= 1'b0;
    end else if (!parsing_q) begin
      wait_q <= 1'b0;
      if (frame_begin && !wait_q) begin
        parsing_q <= 1'b1;
        position_q <= 3'd1;
        full_q <= 1'b0;
      end
    end else begin
      position_q <= position_q + 3'd1;
      if (decide) begin
        accepted_q <= tx_free;
        refused_q <= !tx_free;
        write_q <= frame_write;
      end
      if (last_byte) begin
        full_q <= 1'b1;
      end
      // The idle cycle after a frame of 8 bytes comes before the next frame's first byte.
      if (cancel) begin
        parsing_q <= 1'b0;
      end else if (position_q == 3'd7) begin
        parsing_q <= 1'b0;
        wait_q <= 1'b1;
      end
    end
  end

  // Every access that starts carries its own tag in the data. Until the node's first reset its
  // outputs come from the power-up state, and what it starts then carries no tag.
  logic [TAG_BITS-1:0] start_tag;

  assign start_tag = node_reset_q ? tag_q : '0;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n && ring_low_q >= 4'd3) begin
      node_reset_q <= 1'b1;
    end
    if (start && node_reset_q) begin
      tag_q <= tag_q + TAG_BITS'(1);
    end
  end

  always_comb begin
    assume (!(start && tag_q == '1));
  end

  // BRIDGE
  logic        capture_done;
  logic [15:0] busy_count;
  logic [31:0] capture_data;
  logic        request;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        replay_window;
  logic        acknowledge;
  logic [31:0] return_data;
  logic        tx_ready;
  logic        flush;
  logic        flushed;

  bridge_ring u_bridge_ring (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_reset_n),
    .ring_reset_sync_n  (ring_reset_sync_n),
    .accept             (accept),
    .start              (start),
    .cancel             (cancel),
    .refuse             (refuse),
    .start_write        (write_q),
    .start_address      (REGISTER_ADDRESS),
    .start_data         (32'(start_tag)),
    .clear_capture_done (1'b0),
    .clear_busy_count   (1'b0),
    .bridge_busy        (bridge_busy),
    .tx_ready_sync      (tx_ready_sync),
    .capture_done       (capture_done),
    .busy_count         (busy_count),
    .capture_data       (capture_data),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .replay_window      (replay_window),
    .acknowledge        (acknowledge),
    .return_data        (return_data),
    .tx_ready           (tx_ready),
    .flush              (flush),
    .flushed            (flushed)
  );

  // BRIDGE SYNCHRONIZERS
  defparam u_bridge_ring.u_acknowledge_sync.LATE = LATE[0];
  defparam u_bridge_ring.u_tx_ready_sync.LATE = LATE[1];
  defparam u_bridge_ring.u_flushed_sync.LATE = LATE[2];
  defparam u_bridge_tx.u_request_sync.LATE = LATE[3];
  defparam u_bridge_tx.u_window_sync.LATE = LATE[4];
  defparam u_bridge_tx.u_flush_sync.LATE = LATE[5];

  logic        cfg_valid;
  logic        cfg_write;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [31:0] cfg_rdata;

  bridge_tx #(
    .RETURN_LATENCY (5)
  ) u_bridge_tx (
    .tx_clk          (tx_clk),
    .tx_rst_n        (tx_reset_n),
    .tx_ready        (tx_ready),
    .scan_en         (1'b0),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .replay_window   (replay_window),
    .flush           (flush),
    .flushed         (flushed),
    .acknowledge     (acknowledge),
    .return_data     (return_data),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata)
  );

  // CONFIGURATION BUS STAGE
  logic        group_valid;
  logic        group_write;
  logic [15:0] group_addr;
  logic [31:0] group_wdata;
  logic [7:0]  lane_rdata;
  logic [7:0]  group_rdata;

  cfg_pipe #(
    .SOURCES   (1),
    .READ_BITS (8)
  ) u_cfg_pipe (
    .tx_clk        (tx_clk),
    .tx_rst_n      (tx_reset_n),
    .cfg_valid_in  (cfg_valid),
    .cfg_write_in  (cfg_write),
    .cfg_addr_in   (cfg_addr),
    .cfg_wdata_in  (cfg_wdata),
    .cfg_valid_out (group_valid),
    .cfg_write_out (group_write),
    .cfg_addr_out  (group_addr),
    .cfg_wdata_out (group_wdata),
    .read_in       (lane_rdata),
    .read_out      (group_rdata)
  );

  // The engine answers nothing outside its own captures.
  assign cfg_rdata = {24'd0, group_rdata};

  // LANE REGISTER
  // One register behind its feeder's bus stage, which holds the tag of the last write.
  logic        lane_hit_q;
  logic        lane_write_q;
  logic [31:0] lane_wdata_q;
  logic [7:0]  lane_register_q;
  logic [7:0]  lane_read_q;

  always_ff @(posedge tx_clk) begin
    if (!feeder_reset_n) begin
      lane_hit_q <= 1'b0;
    end else begin
      lane_hit_q <= group_valid && group_addr == REGISTER_ADDRESS;
    end
    lane_write_q <= group_write;
    lane_wdata_q <= group_wdata;
  end

  always_ff @(posedge tx_clk) begin
    if (!feeder_reset_n) begin
      lane_register_q <= '0;
    end else if (lane_hit_q && lane_write_q) begin
      lane_register_q <= lane_wdata_q[7:0];
    end
    lane_read_q <= (lane_hit_q && !lane_write_q) ? lane_register_q : 8'd0;
  end

  assign lane_rdata = lane_read_q;

  // The tx side holds its power-up state until the reset has passed its whole pipeline.
  logic tx_reset_seen_q = 1'b0;

  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n && tx_low_q >= 4'd4) begin
      tx_reset_seen_q <= 1'b1;
    end
  end

  // ENGINE READY
  // The sweep ends when the solver chooses, but no sooner than the real one could, which takes
  // 256 tx_clk cycles and so at least 25 ring_clk cycles.
  logic [2:0] sweep_ring_q;
  logic [1:0] sweep_tx_q;
  logic       sweeping;

  assign sweeping = tx_reset_n && !tx_ready;

  always_ff @(posedge step_clk) begin
    if (!sweeping) begin
      sweep_ring_q <= '0;
      sweep_tx_q <= '0;
    end else begin
      if (ring_clk && sweep_ring_q != 3'(SWEEP_RING_EDGES)) begin
        sweep_ring_q <= sweep_ring_q + 3'd1;
      end
      if (tx_clk && sweep_ring_q == 3'(SWEEP_RING_EDGES) && sweep_tx_q != 2'(SWEEP_TX_EDGES)) begin
        sweep_tx_q <= sweep_tx_q + 2'd1;
      end
    end
  end

  always_ff @(posedge tx_clk) begin
    if (!tx_reset_n) begin
      tx_ready <= 1'b0;
    end else if (!tx_ready && sweep_end && sweep_tx_q == 2'(SWEEP_TX_EDGES)) begin
      tx_ready <= 1'b1;
    end
  end

  // WATCHED ACCESS
  // The solver picks one tag, and the checks below follow the access that carries it.
  logic [TAG_BITS-1:0] watch_q;

  always_ff @(posedge step_clk) begin
    watch_q <= watch_q;
  end

  always_comb begin
    assume (watch_q != '0 && watch_q != '1);
  end

  logic is_watched_request;
  logic is_watched_bus;
  logic is_watched_lane;
  logic watch_accept;
  logic watch_start;
  logic watch_load;
  logic watch_complete;
  logic watch_issue;
  logic watch_hit;

  assign is_watched_request = request_data == 32'(watch_q);
  assign is_watched_bus = cfg_wdata == 32'(watch_q);
  assign is_watched_lane = lane_wdata_q == 32'(watch_q);
  assign watch_accept = ring_clk && accept && start_tag == watch_q;
  assign watch_start = ring_clk && start && start_tag == watch_q;
  assign watch_load = ring_clk && u_bridge_ring.load && start_tag == watch_q;
  assign watch_complete = ring_clk && u_bridge_ring.complete && is_watched_request;
  assign watch_issue = tx_clk && ((u_bridge_tx.issue_request && is_watched_request)
                                  || (u_bridge_tx.issue_replay && is_watched_bus));

  // WATCHED ACCESS HISTORY
  logic       pending_q = 1'b0;     // accepted, last byte not yet seen
  logic       started_q = 1'b0;
  logic       loaded_q = 1'b0;
  logic       completed_q = 1'b0;
  logic       issued_q = 1'b0;      // issued on the bus since its load
  logic [1:0] hits_q = '0;          // times it reached the register
  logic [7:0] read_q;               // value read by its last capture
  logic       read_seen_q = 1'b0;
  logic       ring_reset_q = 1'b0;  // a ring reset since its acceptance
  logic       tx_reset_q = 1'b0;    // a tx reset since its acceptance
  logic       settled_q = 1'b0;     // both domains out of reset and ready, no flush
  logic       clean_q = 1'b0;       // accepted while settled, with no reset since
  logic       powered_q = 1'b0;     // both power-up resets released
  logic       reset_again_q = 1'b0; // a reset after power-up
  logic       fresh_q = 1'b0;       // clean, and no reset after power-up at all
  logic [3:0] load_tx_q = '0;       // tx_clk edges since its load
  logic [1:0] late_issues_q = '0;   // issues from its withdrawal on
  logic       withdrawn_q = 1'b0;   // a ring reset came before its completion

  logic withdraw;

  assign watch_hit = tx_clk && lane_hit_q && is_watched_lane && started_q && tx_reset_seen_q;
  assign withdraw = !ring_rst_n && (started_q || watch_start) && !completed_q && !watch_complete;

  always_ff @(posedge step_clk) begin
    if (!tx_rst_n || !ring_rst_n) begin
      settled_q <= 1'b0;
      fresh_q <= 1'b0;
    end else if (tx_ready && !flush) begin
      settled_q <= 1'b1;
    end
    if (tx_rst_n && ring_rst_n) begin
      powered_q <= 1'b1;
    end
    if (powered_q && (!tx_rst_n || !ring_rst_n)) begin
      reset_again_q <= 1'b1;
    end
    if (watch_accept && !started_q) begin
      pending_q <= 1'b1;
      ring_reset_q <= !ring_rst_n;
      tx_reset_q <= !tx_rst_n;
      clean_q <= settled_q && tx_rst_n && ring_rst_n;
      fresh_q <= settled_q && tx_rst_n && ring_rst_n && !reset_again_q;
    end else if (!started_q) begin
      if (ring_clk && cancel) begin
        pending_q <= 1'b0;
      end
      if (!ring_reset_n) begin
        pending_q <= 1'b0;
      end
    end
    if (pending_q || started_q) begin
      if (!ring_rst_n) begin
        ring_reset_q <= 1'b1;
        clean_q <= 1'b0;
      end
      if (!tx_rst_n) begin
        tx_reset_q <= 1'b1;
        clean_q <= 1'b0;
      end
    end
    if (watch_start) begin
      started_q <= 1'b1;
      pending_q <= 1'b0;
    end
    if (watch_load) begin
      loaded_q <= 1'b1;
    end
    if (watch_complete && loaded_q) begin
      completed_q <= 1'b1;
    end
    if (watch_issue && loaded_q) begin
      issued_q <= 1'b1;
    end
    if (watch_hit && hits_q != 2'd3) begin
      hits_q <= hits_q + 2'd1;
    end
    if (watch_hit && !lane_write_q) begin
      read_q <= lane_register_q;
      read_seen_q <= 1'b1;
    end
    if (watch_issue && (withdrawn_q || withdraw) && late_issues_q != 2'd3) begin
      late_issues_q <= late_issues_q + 2'd1;
    end
    if (tx_clk && loaded_q && load_tx_q != 4'd15) begin
      load_tx_q <= load_tx_q + 4'd1;
    end
  end

  // (1) ACCESSES WITHOUT RESETS
  always_comb begin
    if (CHECK == 0 || CHECK == 1) begin
      if (clean_q) begin
        applied_at_most_once: assert (hits_q <= 2'd1);
        if (watch_complete) begin
          applied_before_completion: assert (hits_q == 2'd1);
        end
      end
      if (fresh_q && loaded_q && load_tx_q >= 4'(ISSUE_TX_EDGES)) begin
        applied_in_time: assert (hits_q != 2'd0);
      end
      if (started_q && !ring_reset_q && !tx_reset_q && clean_q) begin
        loaded_at_start: assert (loaded_q);
      end
    end
  end

  // (2) ACKNOWLEDGE OWNER
  always_comb begin
    if (CHECK == 0 || CHECK == 2) begin
      if (watch_complete && loaded_q) begin
        completion_follows_issue: assert (issued_q);
      end
    end
  end

  // (3) ACCESS WITHDRAWN BY A RING RESET
  // Ring edges since the latest assertion of ring_rst_n, then tx edges after the third.
  logic [1:0] fall_ring_q;
  logic [1:0] fall_tx_q;
  logic [1:0] fall_ring;
  logic [1:0] fall_tx;

  always_comb begin
    fall_ring = ring_fall ? 2'd0 : fall_ring_q;
    fall_tx = ring_fall ? 2'd0 : fall_tx_q;
    if (tx_clk && fall_ring == 2'd3 && fall_tx != 2'd3) begin
      fall_tx = fall_tx + 2'd1;
    end
    if (ring_clk && fall_ring != 2'd3) begin
      fall_ring = fall_ring + 2'd1;
    end
  end

  always_ff @(posedge step_clk) begin
    fall_ring_q <= fall_ring;
    fall_tx_q <= fall_tx;
  end

  logic [1:0] withdrawn_ring_q;
  logic [1:0] withdrawn_tx_q;
  logic       issue_late;
  logic       later_tx_reset_q = 1'b0;
  logic       later_tx_clear_q = 1'b0;
  logic       later_swept_q = 1'b0;


  // An issue is late once three tx edges have followed the third ring edge.
  assign issue_late = withdrawn_q && withdrawn_ring_q == 2'd3 && withdrawn_tx_q == 2'd3;

  always_ff @(posedge step_clk) begin
    if (withdraw && !withdrawn_q) begin
      withdrawn_q <= 1'b1;
      withdrawn_ring_q <= fall_ring;
      withdrawn_tx_q <= fall_tx;
    end else if (withdrawn_q) begin
      if (tx_clk && withdrawn_ring_q == 2'd3 && withdrawn_tx_q != 2'd3) begin
        withdrawn_tx_q <= withdrawn_tx_q + 2'd1;
      end
      if (ring_clk && withdrawn_ring_q != 2'd3) begin
        withdrawn_ring_q <= withdrawn_ring_q + 2'd1;
      end
    end
    if ((withdrawn_q || withdraw) && tx_fall) begin
      later_tx_reset_q <= 1'b1;
    end
    if (later_tx_reset_q && !tx_reset_n) begin
      later_tx_clear_q <= 1'b1;
    end
    if (later_tx_clear_q && tx_reset_n && tx_ready) begin
      later_swept_q <= 1'b1;
    end
  end

  always_comb begin
    if (CHECK == 0 || CHECK == 3) begin
      if (withdrawn_q) begin
        withdrawn_applied_at_most_once: assert (late_issues_q <= 2'd1);
        if (watch_issue) begin
          withdrawn_issued_in_time: assert (!issue_late);
        end
        if (watch_hit) begin
          withdrawn_not_after_sweep: assert (!later_swept_q);
        end
      end
    end
  end

  // (4) CAPTURE DATA
  always_comb begin
    if (CHECK == 0 || CHECK == 4) begin
      if (watch_complete && loaded_q && !request_write) begin
        capture_was_read: assert (read_seen_q);
        capture_data_read: assert (return_data == 32'(read_q));
      end
    end
  end

  // (5) REPLAY AFTER A TX RESET
  // From the assertion of tx_rst_n, three tx edges and then four ring edges. An access whose
  // replay window is still open after them must be applied after the sweep.
  logic       replay_armed_q = 1'b0;
  logic [1:0] replay_tx_q;
  logic [2:0] replay_ring_q;
  logic       replay_due_q = 1'b0;
  logic       replay_clear_q;
  logic       replay_swept_q;
  logic [3:0] replay_after_q;       // tx_clk edges after both the sweep and its load
  logic       replay_hit_q;
  logic       window_open;
  logic       in_flight;

  assign window_open = loaded_q && replay_window && is_watched_request;
  assign in_flight = (pending_q || started_q || watch_accept) && !ring_reset_q && ring_rst_n
                     && (!loaded_q || window_open);

  always_ff @(posedge step_clk) begin
    if (tx_fall) begin
      replay_armed_q <= in_flight;
      replay_tx_q <= tx_clk ? 2'd1 : 2'd0;
      replay_ring_q <= '0;
      replay_due_q <= 1'b0;
      replay_clear_q <= 1'b0;
      replay_swept_q <= 1'b0;
      replay_after_q <= '0;
      replay_hit_q <= 1'b0;
    end else if (replay_armed_q) begin
      if (!ring_rst_n || ring_reset_q || !(pending_q || started_q)) begin
        replay_armed_q <= 1'b0;
      end
      if (tx_clk && replay_tx_q != 2'd3) begin
        replay_tx_q <= replay_tx_q + 2'd1;
      end
      if (ring_clk && replay_tx_q == 2'd3 && replay_ring_q != 3'd4) begin
        replay_ring_q <= replay_ring_q + 3'd1;
      end
      if (replay_ring_q == 3'd4 && !replay_due_q) begin
        replay_due_q <= !loaded_q || window_open;
        replay_armed_q <= !loaded_q || window_open;
      end
      if (!tx_reset_n) begin
        replay_clear_q <= 1'b1;
      end
      if (replay_clear_q && tx_reset_n && tx_ready) begin
        replay_swept_q <= 1'b1;
      end
      if (replay_swept_q && loaded_q && tx_clk && replay_after_q != 4'd15) begin
        replay_after_q <= replay_after_q + 4'd1;
      end
      if (replay_swept_q && watch_hit) begin
        replay_hit_q <= 1'b1;
      end
    end
  end

  always_comb begin
    if (CHECK == 0 || CHECK == 5) begin
      if (replay_armed_q && replay_due_q && replay_after_q >= 4'(REPLAY_TX_EDGES)) begin
        applied_after_sweep: assert (replay_hit_q);
      end
    end
  end

  // (6) NO ACCESS FROM POWER-UP STATE
  // Once both domains have passed their reset, the bus carries only accesses that the ring loaded.
  logic [31:0] issued_data;
  logic [15:0] issued_address;

  assign issued_data = u_bridge_tx.issue_request ? request_data : cfg_wdata;
  assign issued_address = u_bridge_tx.issue_request ? request_address : cfg_addr;

  always_comb begin
    if (CHECK == 0 || CHECK == 6) begin
      if (tx_clk && (u_bridge_tx.issue_request || u_bridge_tx.issue_replay) && tx_reset_seen_q && node_reset_q) begin
        issued_access_was_loaded: assert (issued_address == REGISTER_ADDRESS && issued_data != 32'd0
                                          && issued_data < 32'(tag_q));
      end
    end
  end

  // (7) FLUSH LENGTH
  // Counted like the ring reset spacing. The flush's part of bridge_busy is what remains with the
  // access and handshake terms masked, so that the same check reads revision 2.0's flush too.
  // The terms of a capture taken again and of an access waiting behind it are masked only here,
  // because the copy with revision 2.1's capture has neither register.
  logic [4:0] flush_ring_q = '0;
  logic [4:0] flush_tx_q = '0;
  logic       flush_busy;

  if (CHECK == 7) begin : g_flush_busy
    assign flush_busy = bridge_busy & ~u_bridge_ring.pending_q & ~u_bridge_ring.request_q
                        & ~u_bridge_ring.acknowledge_sync & ~u_bridge_ring.retake_q
                        & ~u_bridge_ring.deferred_q;
  end else begin : g_no_flush_busy
    assign flush_busy = 1'b0;
  end

  always_ff @(posedge step_clk) begin
    if (!ring_rst_n) begin
      flush_ring_q <= '0;
      flush_tx_q <= '0;
    end else begin
      if (ring_clk && ring_high_q == 4'd2 && flush_ring_q != 5'(FLUSH_RING)) begin
        flush_ring_q <= flush_ring_q + 5'd1;
      end
      if (tx_clk && flush_ring_q == 5'(FLUSH_RING) && flush_tx_q != 5'(FLUSH_TX)) begin
        flush_tx_q <= flush_tx_q + 5'd1;
      end
    end
  end

  always_comb begin
    if (CHECK == 7) begin
      if (ring_rst_n && flush_ring_q == 5'(FLUSH_RING) && flush_tx_q == 5'(FLUSH_TX)) begin
        flush_over: assert (!flush_busy);
      end
    end
  end

  // (8) CAPTURE TAKEN AGAIN AFTER A TX RESET, AND (9) ITS LANDING IN TIME
  // The window of the watched access as the specification defines it, kept apart from the
  // bridge's own: open from acceptance until 4 ring_clk edges have found its handshake idle and
  // tx_ready seen high. An edge on which the bridge holds another access counts as idle.
  logic       watch_capture_q = 1'b0;
  logic [1:0] window_idle_q = '0;
  logic       window_closed_q = 1'b0;
  logic       watch_busy;

  assign watch_busy = is_watched_request && (u_bridge_ring.request_q || u_bridge_ring.acknowledge_sync);

  always_ff @(posedge step_clk) begin
    if (watch_accept && !started_q) begin
      watch_capture_q <= !frame_write;
    end
    if (watch_load) begin
      window_idle_q <= '0;
      window_closed_q <= 1'b0;
    end else if (ring_clk && loaded_q && !window_closed_q) begin
      if (watch_busy || !tx_ready_sync) begin
        window_idle_q <= '0;
      end else if (window_idle_q == 2'd3) begin
        window_closed_q <= 1'b1;
      end else begin
        window_idle_q <= window_idle_q + 2'd1;
      end
    end
  end

  // Armed at each assertion of tx_rst_n while the watched capture is in flight, and due when its
  // window is still open three tx_clk edges and then four ring_clk edges later. A second tx reset
  // arms the check again from its own assertion. One during the sweep keeps tx_ready low, so the
  // ring's view of it carries over; one after the sweep starts that view again.
  logic       retake_in_flight;
  logic       retake_armed_q = 1'b0;
  logic       retake_due_q = 1'b0;
  logic [1:0] retake_fall_tx_q;
  logic [2:0] retake_fall_ring_q;
  logic       retake_cleared_q;     // the tx reset has reached the bridge
  logic       retake_swept_q;       // and its sweep has ended
  logic       retake_low_q = 1'b0;  // the ring has seen tx_ready low with the capture loaded
  logic       retake_stale_q;       // capture_done seen without the value read after the sweep
  logic       retake_landed_q;
  logic       retake_read_q;        // a capture has read the register since the sweep
  logic [7:0] retake_value_q;
  logic [2:0] retake_ring_q;        // liveness count after the sweep
  logic [4:0] retake_tx_q;
  logic [2:0] retake_land_q;
  logic       retake_value_ok;
  logic       retake_checked;
  logic       retake_late;
  logic       follow_started_q = 1'b0;  // the next access has reached its last byte
  logic       follow_write_q = 1'b0;
  logic       follow_capture;           // and it is a capture, which owns capture_done from then on

  // For a trace whose stale value differs from the one read after the sweep.
  always_comb begin
    if (RETAKE_WRITTEN && watch_accept) begin
      assume (lane_register_q != 8'd0);
    end
  end

  assign retake_in_flight = (pending_q || started_q || watch_accept) && !ring_reset_q && ring_rst_n
                            && (!loaded_q || !window_closed_q) && (watch_accept ? !frame_write : watch_capture_q);
  assign retake_value_ok = retake_read_q && capture_data == 32'(retake_value_q);

  // capture_done is checked once the ring has seen tx_ready low, or after the sweep once the
  // capture is loaded. Before its last byte it still belongs to the access before.
  assign retake_checked = retake_low_q || (retake_swept_q && loaded_q);
  assign retake_late = retake_ring_q == 3'(RETAKE_RING) && retake_tx_q == 5'(RETAKE_TX)
                       && retake_land_q == 3'(RETAKE_LAND);

  always_ff @(posedge step_clk) begin
    if (tx_fall) begin
      retake_armed_q <= retake_in_flight;
      retake_due_q <= 1'b0;
      retake_fall_tx_q <= tx_clk ? 2'd1 : 2'd0;
      retake_fall_ring_q <= '0;
      retake_cleared_q <= 1'b0;
      retake_swept_q <= 1'b0;
      retake_low_q <= retake_low_q && !retake_swept_q && retake_in_flight;
      retake_stale_q <= 1'b0;
      retake_landed_q <= 1'b0;
      retake_read_q <= 1'b0;
      retake_ring_q <= '0;
      retake_tx_q <= '0;
      retake_land_q <= '0;
    end else if (retake_armed_q) begin
      if (tx_clk && retake_fall_tx_q != 2'd3) begin
        retake_fall_tx_q <= retake_fall_tx_q + 2'd1;
      end
      if (ring_clk && retake_fall_tx_q == 2'd3 && retake_fall_ring_q != 3'd4) begin
        retake_fall_ring_q <= retake_fall_ring_q + 3'd1;
      end
      if (retake_fall_ring_q == 3'd4 && !retake_due_q) begin
        retake_due_q <= !loaded_q || !window_closed_q;
        retake_armed_q <= !loaded_q || !window_closed_q;
      end
      if (!ring_rst_n || ring_reset_q || !(pending_q || started_q)) begin
        retake_armed_q <= 1'b0;
      end
      if (!tx_reset_n) begin
        retake_cleared_q <= 1'b1;
      end
      if (retake_cleared_q && tx_reset_n && tx_ready) begin
        retake_swept_q <= 1'b1;
      end
      if (ring_clk && loaded_q && !tx_ready_sync) begin
        retake_low_q <= 1'b1;
      end
      if (retake_swept_q && tx_clk && lane_hit_q && !lane_write_q) begin
        retake_read_q <= 1'b1;
        retake_value_q <= lane_register_q;
      end
      if (!retake_landed_q && capture_done && retake_checked) begin
        retake_stale_q <= retake_stale_q || !retake_value_ok;
        retake_landed_q <= retake_value_ok && retake_swept_q;
      end
      if (retake_swept_q) begin
        if (ring_clk && retake_ring_q != 3'(RETAKE_RING)) begin
          retake_ring_q <= retake_ring_q + 3'd1;
        end
        if (tx_clk && retake_ring_q == 3'(RETAKE_RING) && retake_tx_q != 5'(RETAKE_TX)) begin
          retake_tx_q <= retake_tx_q + 5'd1;
        end
        if (ring_clk && retake_tx_q == 5'(RETAKE_TX) && retake_land_q != 3'(RETAKE_LAND)) begin
          retake_land_q <= retake_land_q + 3'd1;
        end
      end
    end
  end

  always_comb begin
    if (retake_armed_q && retake_due_q) begin
      if (CHECK == 0 || CHECK == 8) begin
        retake_capture_after_sweep: assert (!retake_stale_q && !(!retake_landed_q && capture_done && retake_checked
                                                                 && !retake_value_ok));
      end
      if ((CHECK == 0 || CHECK == 9) && retake_late) begin
        retake_landed_in_time: assert (retake_landed_q || (capture_done && retake_value_ok) || follow_capture);
      end
    end
  end

  // (10) ACCESS HELD BEHIND A RETAKE
  // The follower is the access that starts next after the watched one. It is checked when it was
  // accepted inside the watched CAPTURE's window and the ring saw tx_ready low in that window by
  // the edge of its last byte, so that it must wait for the retake. The watched capture must be
  // accepted with both domains settled, so that the ring's low tx_ready belongs to a reset after
  // it. The order holds through any number of tx resets. The count of issues, capture_done and
  // the bound follow the first tx reset only, and a second one ends them, since it can replay the
  // follower.
  localparam int ORDER_RING = 26;
  localparam int ORDER_TX = 33;

  logic [TAG_BITS-1:0] follow_tag;
  logic                follow_accept;
  logic                follow_start;
  logic                follow_issue;
  logic                follow_complete;
  logic                follow_read;
  logic                watch_read;
  logic                watch_window_low;

  assign follow_tag = watch_q + TAG_BITS'(1);
  assign follow_accept = ring_clk && accept && start_tag == follow_tag;
  assign follow_start = ring_clk && start && start_tag == follow_tag;
  assign follow_issue = tx_clk && ((u_bridge_tx.issue_request && request_data == 32'(follow_tag))
                                   || (u_bridge_tx.issue_replay && cfg_wdata == 32'(follow_tag)));
  assign follow_complete = ring_clk && u_bridge_ring.complete && request_data == 32'(follow_tag);
  assign follow_read = tx_clk && lane_hit_q && !lane_write_q && lane_wdata_q == 32'(follow_tag) && tx_reset_seen_q;
  assign watch_read = tx_clk && lane_hit_q && !lane_write_q && is_watched_lane && tx_reset_seen_q;
  assign watch_window_low = ring_clk && loaded_q && !window_closed_q && !tx_ready_sync;

  logic       watch_settled_q = 1'b0;      // watched capture accepted with both domains settled
  logic       order_low_q = 1'b0;          // the ring saw tx_ready low in its window
  logic [1:0] order_resets_q = '0;         // tx resets since its acceptance
  logic       order_cleared_q = 1'b0;
  logic       order_swept_q = 1'b0;        // the first of them has ended its sweep
  logic       retake_issued_q = 1'b0;      // watched issued from the ring after that sweep
  logic [7:0] watch_value_q;               // its last read after that sweep
  logic       watch_value_seen_q = 1'b0;
  logic       follow_inside_q = 1'b0;      // follower accepted inside the window
  logic       order_q = 1'b0;              // follower must wait for the retake
  logic [1:0] follow_issues_q = '0;
  logic       follow_completed_q = 1'b0;
  logic [7:0] follow_value_q;
  logic       follow_value_seen_q = 1'b0;
  logic [4:0] order_ring_q = '0;           // bound after that sweep
  logic [5:0] order_tx_q = '0;
  logic       order_swept;
  logic       order_single;
  logic       order_late;

  // The tx half can issue on the edge that first sees tx_ready high after the sweep, one step
  // before order_swept_q shows it.
  assign order_swept = order_swept_q || (order_cleared_q && tx_reset_n && tx_ready);
  assign follow_capture = follow_started_q && !follow_write_q;
  assign order_single = order_q && order_resets_q == 2'd1 && !ring_reset_q;
  assign order_late = order_ring_q == 5'(ORDER_RING) && order_tx_q == 6'(ORDER_TX);

  // A frame cut before its last byte leaves its tag to the next one, so everything counted from
  // the watched acceptance starts again when the tag is accepted again.
  always_ff @(posedge step_clk) begin
    if (watch_accept && !started_q) begin
      watch_settled_q <= settled_q && tx_rst_n && ring_rst_n && !frame_write;
      order_resets_q <= '0;
      order_low_q <= 1'b0;
      order_cleared_q <= 1'b0;
      order_swept_q <= 1'b0;
      retake_issued_q <= 1'b0;
      watch_value_seen_q <= 1'b0;
      order_ring_q <= '0;
      order_tx_q <= '0;
    end else begin
      if ((pending_q || started_q) && tx_fall && order_resets_q != 2'd2) begin
        order_resets_q <= order_resets_q + 2'd1;
      end
      if (watch_window_low && watch_settled_q && watch_capture_q && !ring_reset_q) begin
        order_low_q <= 1'b1;
      end
      if (order_resets_q != 2'd0 && !tx_reset_n) begin
        order_cleared_q <= 1'b1;
      end
      if (order_cleared_q && tx_reset_n && tx_ready) begin
        order_swept_q <= 1'b1;
      end
      if (order_swept && tx_clk && u_bridge_tx.issue_request && is_watched_request) begin
        retake_issued_q <= 1'b1;
      end
      if (order_swept && watch_read) begin
        watch_value_q <= lane_register_q;
        watch_value_seen_q <= 1'b1;
      end
      if (order_swept_q) begin
        if (ring_clk && order_ring_q != 5'(ORDER_RING)) begin
          order_ring_q <= order_ring_q + 5'd1;
        end
        if (tx_clk && order_ring_q == 5'(ORDER_RING) && order_tx_q != 6'(ORDER_TX)) begin
          order_tx_q <= order_tx_q + 6'd1;
        end
      end
    end

    if (follow_accept && !follow_started_q) begin
      follow_inside_q <= started_q && loaded_q && !window_closed_q && watch_settled_q && watch_capture_q;
    end
    if (follow_start && !follow_started_q) begin
      follow_started_q <= 1'b1;
      follow_write_q <= write_q;
      order_q <= follow_inside_q && !ring_reset_q && (order_low_q || watch_window_low);
    end
    if (follow_started_q && follow_issue && follow_issues_q != 2'd3) begin
      follow_issues_q <= follow_issues_q + 2'd1;
    end
    if (follow_started_q && follow_complete) begin
      follow_completed_q <= 1'b1;
    end
    if (follow_started_q && follow_read) begin
      follow_value_q <= lane_register_q;
      follow_value_seen_q <= 1'b1;
    end
  end

  always_comb begin
    if (CHECK == 0 || CHECK == 10) begin
      if (order_q && !ring_reset_q && follow_issue) begin
        held_after_retake: assert (retake_issued_q);
      end
      if (order_single) begin
        held_issued_once: assert (follow_issues_q <= 2'd1);
        if (capture_done && !follow_write_q) begin
          held_capture_done: assert (follow_completed_q && follow_value_seen_q && capture_data == 32'(follow_value_q));
        end
        if (capture_done && follow_write_q) begin
          retake_done_under_write: assert (watch_value_seen_q && capture_data == 32'(watch_value_q));
        end
        if (order_late) begin
          held_done_in_time: assert (follow_completed_q && follow_issues_q == 2'd1
                                     && (follow_write_q || capture_done));
        end
      end
    end
  end

  // REACHED CASES
  always_comb begin
    if (CHECK == 0) begin
      cover (watch_complete && clean_q && request_write);
      cover (watch_complete && clean_q && !request_write);
      cover (withdrawn_q && hits_q == 2'd1);
      cover (withdrawn_q && later_swept_q && tx_ready);
      cover (replay_armed_q && replay_due_q && replay_hit_q);
      cover (watch_complete && tx_reset_q && !ring_reset_q && hits_q == 2'd2);
      cover (retake_armed_q && retake_due_q && retake_low_q && retake_landed_q);
      cover (order_single && follow_completed_q && follow_write_q);
      cover (order_single && follow_completed_q && !follow_write_q && capture_done);
    end
  end

endmodule
