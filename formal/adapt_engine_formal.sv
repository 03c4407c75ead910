// Adaptation engine checked against a reference that applies one request at a time.
module adapt_engine_formal #(
  parameter int ENTRIES = 4   // entries a lane
) (
  input logic        tx_clk,
  input logic        tx_rst_n,
  input logic        scan_en,
  input logic        bc_valid,
  input logic [15:0] bc_data,
  input logic        cfg_valid,
  input logic        cfg_write,
  input logic [15:0] cfg_addr,
  input logic [31:0] cfg_wdata
);

  localparam int ENTRY_BITS = $clog2(ENTRIES);
  localparam int ADDRESSES = 8 * ENTRIES;
  localparam int ADDRESS_BITS = 3 + ENTRY_BITS;
  localparam int ACC_BITS = 24;
  localparam logic signed [ACC_BITS:0] ACC_MAX = 25'sd8388607;
  localparam logic signed [ACC_BITS:0] ACC_MIN = -25'sd8388608;

  logic [31:0] cfg_rdata;
  logic        tx_ready;
  logic [7:0]  corr_wr_valid;
  logic [39:0] corr_wr_entry;
  logic [55:0] corr_wr_data;

  adapt_engine #(
    .ENTRIES (ENTRIES)
  ) u_engine (
    .tx_clk        (tx_clk),
    .tx_rst_n      (tx_rst_n),
    .scan_en       (scan_en),
    .bc_valid      (bc_valid),
    .bc_data       (bc_data),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata),
    .tx_ready      (tx_ready),
    .corr_wr_valid (corr_wr_valid),
    .corr_wr_entry (corr_wr_entry),
    .corr_wr_data  (corr_wr_data)
  );

  // START FROM RESET
  logic first_cycle = 1'b1;
  logic checking = 1'b0;

  always_ff @(posedge tx_clk) begin
    first_cycle <= 1'b0;
    if (!tx_rst_n) begin
      checking <= 1'b1;
    end
  end

  always_comb begin
    if (first_cycle) begin
      assume (!tx_rst_n);
    end
  end

  // REQUESTS AS SAMPLED
  logic        bc_valid_q;
  logic [15:0] bc_data_q;
  logic        cfg_valid_q;
  logic        cfg_write_q;
  logic [15:0] cfg_addr_q;
  logic [31:0] cfg_wdata_q;

  always_ff @(posedge tx_clk) begin
    bc_valid_q <= tx_rst_n & bc_valid;
    bc_data_q <= bc_data;
    cfg_valid_q <= tx_rst_n & cfg_valid;
    cfg_write_q <= cfg_write;
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
  end

  // REFERENCE STATE
  logic [ACC_BITS-1:0]     accumulator [ADDRESSES];
  logic                    adapt_en;
  logic [15:0]             drop_count;
  logic                    ready;
  logic [ADDRESS_BITS-1:0] sweep_index;

  // REFERENCE STEP
  // Every request sampled on one edge is applied here in full before the next one.
  logic                    acc_hit;
  logic                    bc_accept;
  logic                    op_write;
  logic                    op_capture;
  logic [ADDRESS_BITS-1:0] op_address;
  logic [ACC_BITS-1:0]     op_value;
  logic                    register_capture;
  logic [15:0]             register_value;
  logic signed [ACC_BITS:0] stepped;

  always_comb begin
    acc_hit = cfg_valid_q & ready & (cfg_addr_q[15:8] == 8'h20) & ({1'b0, cfg_addr_q[4:0]} < 6'(ENTRIES));
    bc_accept = bc_valid_q & adapt_en & ready & ~acc_hit & ({1'b0, bc_data_q[12:8]} < 6'(ENTRIES));
    op_write = 1'b0;
    op_capture = 1'b0;
    op_address = {bc_data_q[15:13], bc_data_q[ENTRY_BITS+7:8]};
    stepped = $signed({accumulator[op_address][ACC_BITS-1], accumulator[op_address]});
    if (bc_data_q[7]) begin
      stepped = stepped - $signed({18'd0, bc_data_q[6:0]});
    end else begin
      stepped = stepped + $signed({18'd0, bc_data_q[6:0]});
    end
    if (stepped > ACC_MAX) begin
      stepped = ACC_MAX;
    end
    if (stepped < ACC_MIN) begin
      stepped = ACC_MIN;
    end
    op_value = stepped[ACC_BITS-1:0];
    if (!ready) begin
      op_write = 1'b1;
      op_address = sweep_index;
      op_value = '0;
    end else if (acc_hit) begin
      op_address = {cfg_addr_q[7:5], cfg_addr_q[ENTRY_BITS-1:0]};
      op_write = cfg_write_q;
      op_capture = ~cfg_write_q;
      op_value = cfg_write_q ? cfg_wdata_q[ACC_BITS-1:0] : accumulator[op_address];
    end else if (bc_accept) begin
      op_write = 1'b1;
    end
    register_capture = cfg_valid_q & ~cfg_write_q & (cfg_addr_q == 16'h1F00 || cfg_addr_q == 16'h1F01);
    register_value = 16'(adapt_en);
    if (cfg_addr_q == 16'h1F01) begin
      register_value = drop_count;
      if (bc_valid_q & ~bc_accept & ~&drop_count) begin
        register_value = drop_count + 1'b1;
      end
    end
  end

  always_ff @(posedge tx_clk) begin
    if (op_write) begin
      accumulator[op_address] <= op_value;
    end
  end

  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      adapt_en <= 1'b0;
      drop_count <= '0;
      ready <= 1'b0;
      sweep_index <= '0;
    end else begin
      if (cfg_valid_q & cfg_write_q & (cfg_addr_q == 16'h1F00)) begin
        adapt_en <= cfg_wdata_q[0];
      end
      if (cfg_valid_q & cfg_write_q & (cfg_addr_q == 16'h1F01)) begin
        drop_count <= '0;
      end else if (bc_valid_q & ~bc_accept & ~&drop_count) begin
        drop_count <= drop_count + 1'b1;
      end
      if (!ready) begin
        sweep_index <= sweep_index + 1'b1;
        ready <= &sweep_index;
      end
    end
  end

  // EXPECTED OUTPUTS
  // Write-back data is seen at the tile pins after four more edges, capture data after three.
  logic [3:0]                   expect_write;
  logic [1:0]                   expect_read;
  logic                         expect_operand;
  logic [2:0]                   expect_update;
  logic [3:0][ADDRESS_BITS-1:0] expect_address;
  logic [3:0][ACC_BITS-1:0]     expect_value;
  logic [2:0]                   expect_capture;
  logic [2:0][31:0]             expect_rdata;

  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      expect_write <= '0;
      expect_read <= '0;
      expect_operand <= 1'b0;
      expect_update <= '0;
      expect_capture <= '0;
    end else begin
      expect_write <= {expect_write[2:0], op_write};
      expect_read <= {expect_read[0], op_capture};
      expect_operand <= op_capture | bc_accept;
      expect_update <= {expect_update[1:0], bc_accept};
      expect_capture <= {expect_capture[1:0], op_capture | register_capture};
    end
    expect_address <= {expect_address[2:0], op_address};
    expect_value <= {expect_value[2:0], op_value};
    expect_rdata <= {expect_rdata[1:0], op_capture ? 32'(signed'(op_value)) : 32'(register_value)};
  end

  // OUTPUT CHECKS
  logic [7:0]  wanted_valid;
  logic [2:0]  wanted_lane;

  assign wanted_lane = expect_address[3][ADDRESS_BITS-1 -: 3];
  assign wanted_valid = expect_write[3] ? (8'd1 << wanted_lane) : 8'd0;

  always_comb begin
    if (checking) begin
      assert (tx_ready == ready);
      assert (corr_wr_valid == wanted_valid);
      for (int lane = 0; lane < 8; lane++) begin
        if (expect_write[3] && wanted_lane == 3'(lane)) begin
          assert (corr_wr_entry[5*lane +: 5] == 5'(expect_address[3][ENTRY_BITS-1:0]));
          assert (corr_wr_data[7*lane +: 7] == expect_value[3][ACC_BITS-1 -: 7]);
        end
      end
      assert (cfg_rdata == (expect_capture[2] ? expect_rdata[2] : 32'd0));
    end
  end

  // PIPELINE INVARIANTS
  // These tie the SRAM, the forward registers and the counters to the reference, so that
  // induction closes in two steps. They are proved along with the output checks.
  logic [ACC_BITS-1:0] stored [ADDRESSES];

  // At 32 entries the second register file holds lanes 4 to 7, the upper 128 words.
  for (genvar address = 0; address < ADDRESSES; address++) begin : g_word
    if (address < 128) begin : g_lower
      assign stored[address] = u_engine.g_bank[0].u_sram.u_macro.memory[address][ACC_BITS-1:0];
    end else begin : g_upper
      assign stored[address] = u_engine.g_bank[1].u_sram.u_macro.memory[address-128][ACC_BITS-1:0];
    end
  end

  always_comb begin
    if (checking) begin
      // input registers
      assert (u_engine.bc_valid_a0 == bc_valid_q);
      assert (u_engine.bc_data_a0 == bc_data_q);
      assert (u_engine.cfg_valid_a0 == cfg_valid_q);
      if (cfg_valid_q) begin
        assert (u_engine.cfg_write_a0 == cfg_write_q);
        assert (u_engine.cfg_addr_a0 == cfg_addr_q);
        assert (u_engine.cfg_wdata_a0 == cfg_wdata_q[ACC_BITS-1:0]);
      end
      // register captures
      assert ((u_engine.a1_capture_ctrl | u_engine.a1_capture_count) == (expect_capture[0] & ~expect_read[0]));
      if (u_engine.a1_capture_ctrl) begin
        assert (32'(u_engine.adapt_en) == expect_rdata[0]);
      end
      if (u_engine.a1_capture_count) begin
        assert (32'(u_engine.drop_count) == expect_rdata[0]);
      end
      assert (u_engine.a2_capture_register == (expect_capture[1] & ~expect_read[1]));
      if (u_engine.a2_capture_register) begin
        assert (32'(u_engine.a2_register_value) == expect_rdata[1]);
      end
      // first write-back stage
      for (int side = 0; side < 2; side++) begin
        if (expect_write[2] && expect_address[2][ADDRESS_BITS-1] == 1'(side)) begin
          assert (u_engine.u_writeback.side_valid[side] == 4'(4'd1 << expect_address[2][ADDRESS_BITS-2 -: 2]));
          assert (u_engine.u_writeback.side_entry[side] == expect_address[2][ENTRY_BITS-1:0]);
          assert (u_engine.u_writeback.side_data[side] == expect_value[2][ACC_BITS-1 -: 7]);
        end else begin
          assert (u_engine.u_writeback.side_valid[side] == 4'd0);
        end
      end
      // reference pipeline
      for (int stage = 0; stage < 2; stage++) begin
        if (expect_read[stage]) begin
          assert (expect_capture[stage] && !expect_write[stage]);
          assert (expect_rdata[stage] == 32'(signed'(expect_value[stage])));
        end
      end
      // control registers and sweep
      assert (u_engine.adapt_en == adapt_en);
      assert (u_engine.drop_count == drop_count);
      if (!ready) begin
        assert (u_engine.sweep_address == sweep_index);
      end
      // operations in A1 and A2
      assert (u_engine.a1_write == expect_write[0]);
      assert (u_engine.a2_write == expect_write[1]);
      assert (u_engine.a1_capture == expect_read[0]);
      assert (u_engine.a2_capture == expect_read[1]);
      if (expect_write[0] | u_engine.a1_capture) begin
        assert (u_engine.a1_address == expect_address[0]);
        assert (u_engine.result == expect_value[0]);
      end
      if (expect_write[1] | u_engine.a2_capture) begin
        assert (u_engine.a2_address == expect_address[1]);
        assert (u_engine.a2_value == expect_value[1]);
      end
      // operand select
      if (expect_operand) begin
        assert (u_engine.a1_forward_result + u_engine.a1_forward_hold + u_engine.a1_use_sram == 2'd1);
      end else if (expect_write[0]) begin
        assert (!u_engine.a1_forward_result && !u_engine.a1_forward_hold && !u_engine.a1_use_sram);
      end
      if (expect_operand && u_engine.a1_forward_result) begin
        assert (expect_write[1] && expect_address[1] == u_engine.a1_address);
      end
      if (expect_operand && (u_engine.a1_forward_hold | u_engine.a1_use_sram)) begin
        assert (!(expect_write[1] && expect_address[1] == u_engine.a1_address));
      end
      for (int address = 0; address < ADDRESSES; address++) begin
        if (expect_operand && u_engine.a1_address == ADDRESS_BITS'(address)) begin
          if (u_engine.a1_forward_hold) begin
            assert (u_engine.a3_value == stored[address]);
          end
          if (u_engine.a1_use_sram) begin
            assert (u_engine.sram_value == stored[address]);
          end
        end
      end
    end
  end

  // Every accumulator equals the SRAM word overlaid with the writes still in A1 and A2.
  for (genvar address = 0; address < ADDRESSES; address++) begin : g_match
    logic live;
    logic [ACC_BITS-1:0] engine_value;

    assign live = ready | (ADDRESS_BITS'(address) < sweep_index);

    always_comb begin
      if (expect_write[0] && expect_address[0] == ADDRESS_BITS'(address)) begin
        engine_value = expect_value[0];
      end else if (expect_write[1] && expect_address[1] == ADDRESS_BITS'(address)) begin
        engine_value = u_engine.a2_value;
      end else begin
        engine_value = stored[address];
      end
      if (checking && live) begin
        assert (engine_value == accumulator[address]);
      end
    end
  end

  // REACHED SEQUENCES
  // Updates to one entry back to back (X X X), around another (X Y X) and one cycle apart
  // (X idle X), each with the last one in A1 and read from a forward register.
  always_comb begin
    if (checking) begin
      cover (&expect_update && expect_address[0] == expect_address[1]
             && expect_address[1] == expect_address[2]);
      cover (&expect_update && expect_address[0] == expect_address[2]
             && expect_address[0] != expect_address[1]);
      cover (expect_update[0] && expect_update[2] && !expect_write[1]
             && expect_address[0] == expect_address[2]);
      cover (expect_read[0] && expect_update[1] && expect_update[2]
             && expect_address[0] == expect_address[1] && expect_address[1] == expect_address[2]);
    end
  end

endmodule
