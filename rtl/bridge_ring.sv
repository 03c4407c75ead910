// Ring half of the bridge: holds one tx-bound access and runs its four-phase handshake.
module bridge_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_reset_sync_n,   // reset synchronizer output, two cycles ahead of ring_rst_n

  // FROM THE RING NODE
  input  logic        accept,              // tx-bound frame accepted at its status byte
  input  logic        start,               // last byte of the accepted frame
  input  logic        cancel,              // frame ended, harmless after start
  input  logic        refuse,              // last byte of a refused frame
  input  logic        start_write,         // 1 WRITE, 0 CAPTURE
  input  logic [15:0] start_address,
  input  logic [31:0] start_data,
  input  logic        clear_capture_done,
  input  logic        clear_busy_count,

  // TO THE RING NODE
  output logic        bridge_busy,
  output logic        tx_ready_sync,
  output logic        capture_done,
  output logic [15:0] busy_count,
  output logic [31:0] capture_data,

  // HANDSHAKE WITH THE TX HALF
  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  output logic        replay_window,       // the last access may need a replay after a tx reset
  input  logic        acknowledge,         // tx_clk domain
  input  logic [31:0] return_data,         // tx_clk domain, held while acknowledge is high
  input  logic        tx_ready,            // tx_clk domain
  output logic        flush,               // a ring reset has withdrawn the access
  input  logic        flushed              // tx_clk domain, the tx half has seen the flush
);

  // SYNCHRONIZERS
  logic acknowledge_sync;

  sync_2ff u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  sync_2ff u_tx_ready_sync (
    .clk (ring_clk),
    .d   (tx_ready),
    .q   (tx_ready_sync)
  );

  logic flushed_sync;

  sync_2ff u_flushed_sync (
    .clk (ring_clk),
    .d   (flushed),
    .q   (flushed_sync)
  );

  // FLUSH AFTER A RING RESET
  // A ring reset withdraws the held access, so the tx half must drop its replay note before the
  // ring loads another. The flush is set for as long as the reset synchronizer's output is low,
  // so every ring reset raises it whatever state the registers powered up in. After that output
  // has risen, the flush ends only on an echo that the ring has seen low since then, because an
  // echo still high from an earlier flush, or from power-up, can come from a tx_clk edge that
  // never sampled this flush. While such a stale echo is high the flush is lowered, so that the
  // tx half lets the echo fall even where it has seen the earlier flush without a break, and it
  // is raised again once the echo has been seen low. The bridge stays busy until the echo that
  // ends the flush has fallen again. The synchronizer's output falls asynchronously, so the first
  // edge may sample it late; the next edge sets the flush.
  logic flush_q;
  logic echo_low_q;   // the echo has been seen low since the release; no reset, cleared by it

  always_ff @(posedge ring_clk) begin
    echo_low_q <= ring_reset_sync_n & (~flushed_sync | echo_low_q);
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_sync_n) begin
      flush_q <= 1'b1;
    end else if (flushed_sync) begin
      flush_q <= 1'b0;
    end else if (!echo_low_q) begin
      flush_q <= 1'b1;
    end
  end

  assign flush = flush_q;

  // HANDSHAKE
  logic pending_q;
  logic request_q;
  logic handshake_idle;
  logic load;
  logic load_now;
  logic load_deferred;
  logic complete;

  logic       window_q;
  logic [2:0] window_count_q;

  logic retake_q;
  logic retake;
  logic take_again;

  logic        deferred_q;
  logic        deferred_write_q;
  logic [15:0] deferred_address_q;
  logic [31:0] deferred_data_q;

  assign handshake_idle = ~request_q & ~acknowledge_sync;
  assign complete = request_q & acknowledge_sync;
  assign bridge_busy = pending_q | request_q | acknowledge_sync | retake_q | deferred_q | flush_q
                     | flushed_sync | ~echo_low_q;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      pending_q <= 1'b0;
    end else if (accept) begin
      pending_q <= 1'b1;
    end else if (start || cancel) begin
      pending_q <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request_q <= 1'b0;
    end else if (load || retake) begin
      request_q <= 1'b1;
    end else if (complete) begin
      request_q <= 1'b0;
    end
  end

  assign request = request_q;

  // DEFERRED ACCESS
  // A frame can end while a CAPTURE that the ring must take again is still held. Loading it then
  // would put its fields under the retake, so it waits here until the capture's window has closed
  // and is issued after the retake. Without a tx reset in the window it loads at once.
  assign load_now = start & handshake_idle & ~retake_q & ~take_again;
  assign load_deferred = deferred_q & ~window_q;
  assign load = load_now | load_deferred;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      deferred_q <= 1'b0;
    end else if (start && !load_now) begin
      deferred_q <= 1'b1;
    end else if (load_deferred) begin
      deferred_q <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (start && !load_now) begin
      deferred_write_q <= start_write;
      deferred_address_q <= start_address;
      deferred_data_q <= start_data;
    end
  end

  // HELD ACCESS
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request_write <= 1'b0;
    end else if (load_now) begin
      request_write <= start_write;
    end else if (load_deferred) begin
      request_write <= deferred_write_q;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (load_now) begin
      request_address <= start_address;
      request_data <= start_data;
    end else if (load_deferred) begin
      request_address <= deferred_address_q;
      request_data <= deferred_data_q;
    end
  end

  // REPLAY WINDOW
  // Open from the load until 4 cycles after the handshake is idle, and for as long as tx_ready is seen
  // low. A tx reset before the idle cycle shows in tx_ready_sync within 3 cycles, so the window is
  // still open when the tx half looks at it at the end of the sweep.
  localparam logic [2:0] WINDOW_CYCLES = 3'd4;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      window_q <= 1'b0;
      window_count_q <= WINDOW_CYCLES;
    end else if (load) begin
      window_q <= 1'b1;
      window_count_q <= WINDOW_CYCLES;
    end else if (window_q) begin
      if (request_q || acknowledge_sync || retake_q || !tx_ready_sync) begin
        window_count_q <= WINDOW_CYCLES;
      end else if (window_count_q == 3'd1) begin
        window_q <= 1'b0;
      end else begin
        window_count_q <= window_count_q - 3'd1;
      end
    end
  end

  assign replay_window = window_q;

  // CAPTURE AFTER A TX RESET
  // The tx half replays an access in flight at a tx reset, but a replay returns nothing to the
  // ring, so a CAPTURE is taken again by the ring half. When the ring sees tx_ready low while
  // the replay window of a held CAPTURE is open, it clears capture_done and notes the retake.
  // Once it sees tx_ready high again and the handshake is idle, it raises the request again,
  // and the tx half issues it after its replay. Only a completion seen with tx_ready high lands:
  // one seen with tx_ready low carries a value read before the reset, and the retake follows it.
  // An acknowledge from before the reset is seen no later than one edge after tx_ready is seen
  // low, and tx_ready stays low for the whole sweep, so a completion with tx_ready seen high
  // after the retake was noted comes from an issue after the sweep and ends the retake.
  logic landed;

  assign take_again = window_q & ~tx_ready_sync & ~request_write;
  assign retake = retake_q & handshake_idle & tx_ready_sync;
  assign landed = complete & ~request_write & tx_ready_sync;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      retake_q <= 1'b0;
    end else if (take_again) begin
      retake_q <= 1'b1;
    end else if (retake || landed) begin
      retake_q <= 1'b0;
    end
  end

  // CAPTURE RESULT
  always_ff @(posedge ring_clk) begin
    if (landed) begin
      capture_data <= return_data;
    end
  end

  // A CAPTURE waiting behind the retake clears capture_done when its frame ends, and the retake's
  // landing leaves it clear, so that capture_done always marks the last accepted capture.
  logic capture_deferred;

  assign capture_deferred = deferred_q & ~deferred_write_q;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      capture_done <= 1'b0;
    end else if (take_again || (start && !start_write)) begin
      capture_done <= 1'b0;
    end else if (landed && !capture_deferred) begin
      capture_done <= 1'b1;
    end else if (clear_capture_done) begin
      capture_done <= 1'b0;
    end
  end

  // REFUSED FRAMES
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      busy_count <= 16'd0;
    end else if (clear_busy_count) begin
      busy_count <= 16'd0;
    end else if (refuse && busy_count != 16'hFFFF) begin
      busy_count <= busy_count + 16'd1;
    end
  end

endmodule
