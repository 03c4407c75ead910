// Register ring node: forwards frames four cycles late and answers those addressed to it in place.
module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // RING
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // BRIDGE
  output logic        bridge_accept,
  output logic        bridge_start,
  output logic        bridge_cancel,
  output logic        bridge_refuse,
  output logic        bridge_write,
  output logic [15:0] bridge_address,
  output logic [31:0] bridge_data,
  output logic        clear_capture_done,
  output logic        clear_busy_count,
  input  logic        bridge_busy,
  input  logic        tx_ready_sync,
  input  logic        capture_done,
  input  logic [15:0] busy_count,
  input  logic [31:0] capture_data
);

  localparam logic [7:0] CMD_READ = 8'h01;
  localparam logic [7:0] CMD_WRITE = 8'h02;
  localparam logic [7:0] CMD_CAPTURE = 8'h03;
  localparam logic [7:0] ANSWER = 8'h80;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_CAPTURE_DATA = 8'h02;
  localparam logic [7:0] REG_BUSY_COUNT = 8'h03;
  localparam logic [7:0] REG_REVISION = 8'h04;
  localparam logic [31:0] ID_VALUE = 32'h5458_4645;
  localparam logic [7:0] REVISION_VALUE = 8'h23;   // major 2, minor 3

  // DELAY LINE
  // No reset here, so that ring_in_valid is followed through a ring reset and a frame cut by the
  // release is told from a real frame start. Every byte is parsed at stage 2, where the three bytes
  // behind it are visible at stage 1, stage 0 and the pins.
  logic [2:0]      stage_valid_q;
  logic [2:0][7:0] stage_data_q;
  logic            passed_valid_q;

  always_ff @(posedge ring_clk) begin
    stage_valid_q <= {stage_valid_q[1:0], ring_in_valid};
    stage_data_q <= {stage_data_q[1:0], ring_in_data};
    passed_valid_q <= stage_valid_q[2];
  end

  logic       parse_valid;
  logic [7:0] parse_byte;
  logic       frame_start;

  assign parse_valid = stage_valid_q[2];
  assign parse_byte = stage_data_q[2];
  assign frame_start = parse_valid & ~passed_valid_q;

  // FRAME POSITION
  logic       parsing_q;    // a request for this node is passing stage 2
  logic [2:0] position_q;   // its byte number, 1 to 7
  logic       own_request;

  assign own_request = frame_start & (parse_byte == 8'h00);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      parsing_q <= 1'b0;
      position_q <= 3'd0;
    end else if (frame_start) begin
      parsing_q <= own_request;
      position_q <= 3'd1;
    end else if (parsing_q) begin
      parsing_q <= parse_valid & (position_q != 3'd7);
      position_q <= position_q + 3'd1;
    end
  end

  // COMMAND DECODE AT BYTE 1
  logic [15:0] frame_address;
  logic        ring_address;
  logic        tx_address;
  logic        is_read;
  logic        is_write;
  logic        tx_bound;
  logic        tx_free;
  logic        accepted;
  logic        refused;
  logic [7:0]  status_byte;
  logic        decide;

  assign frame_address = {stage_data_q[1], stage_data_q[0]};
  assign ring_address = frame_address[15:8] == 8'h00;
  assign tx_address = (frame_address[15:12] == 4'h1) | (frame_address[15:12] == 4'h2);
  assign is_read = parse_byte == CMD_READ;
  assign is_write = parse_byte == CMD_WRITE;
  assign tx_bound = (is_write | (parse_byte == CMD_CAPTURE)) & tx_address;
  assign tx_free = ~bridge_busy & tx_ready_sync;
  assign accepted = ((is_read | is_write) & ring_address) | (tx_bound & tx_free);
  assign refused = tx_bound & ~tx_free;
  assign status_byte = {5'd0, ~accepted & ~refused, refused, accepted};
  assign decide = parsing_q & parse_valid & (position_q == 3'd1);

  logic        read_q;
  logic        ring_write_q;
  logic        tx_accept_q;
  logic        tx_refuse_q;
  logic        command_write_q;
  logic [15:0] address_q;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      read_q <= 1'b0;
      ring_write_q <= 1'b0;
      tx_accept_q <= 1'b0;
      tx_refuse_q <= 1'b0;
    end else if (decide) begin
      read_q <= is_read & ring_address;
      ring_write_q <= is_write & ring_address;
      tx_accept_q <= tx_bound & tx_free;
      tx_refuse_q <= refused;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (decide) begin
      command_write_q <= is_write;
      address_q <= frame_address;
    end
  end

  // RING REGISTER READ
  // Taken while byte 3 passes, one cycle before the first data byte is replaced.
  logic        tx_reset_seen_q;
  logic [31:0] status_value;
  logic [31:0] read_value;
  logic [31:0] read_data_q;

  assign status_value = {28'd0, tx_reset_seen_q, capture_done, bridge_busy, tx_ready_sync};

  // REVISION BITS
  logic [7:0] revision_value;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : revision_bit
    revision_tie #(
      .VALUE (REVISION_VALUE[bit_index])
    ) u_tie (
      .value (revision_value[bit_index])
    );
  end

  always_comb begin
    case (address_q[7:0])
      REG_ID:           read_value = ID_VALUE;
      REG_STATUS:       read_value = status_value;
      REG_CAPTURE_DATA: read_value = capture_data;
      REG_BUSY_COUNT:   read_value = {16'd0, busy_count};
      REG_REVISION:     read_value = {24'd0, revision_value};
      default:          read_value = 32'd0;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (parsing_q && position_q == 3'd3) begin
      read_data_q <= read_value;
    end
  end

  // EXECUTION AT THE LAST BYTE
  // Byte 4 is at stage 2, so byte 7 is on the pins and the access starts without waiting for it to be registered.
  logic        last_byte;
  logic [31:0] frame_data;
  logic        status_write;

  assign last_byte = parsing_q & (position_q == 3'd4) & parse_valid & stage_valid_q[1] & stage_valid_q[0] & ring_in_valid;
  assign frame_data = {parse_byte, stage_data_q[1], stage_data_q[0], ring_in_data};
  assign status_write = last_byte & ring_write_q & (address_q[7:0] == REG_STATUS);

  assign bridge_accept = decide & tx_bound & tx_free;
  assign bridge_start = last_byte & tx_accept_q;
  assign bridge_cancel = parsing_q & ~parse_valid;
  assign bridge_refuse = last_byte & tx_refuse_q;
  assign bridge_write = command_write_q;
  assign bridge_address = address_q;
  assign bridge_data = frame_data;
  assign clear_capture_done = status_write & frame_data[2];
  assign clear_busy_count = last_byte & ring_write_q & (address_q[7:0] == REG_BUSY_COUNT);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      tx_reset_seen_q <= 1'b1;
    end else if (!tx_ready_sync) begin
      tx_reset_seen_q <= 1'b1;
    end else if (status_write && frame_data[3]) begin
      tx_reset_seen_q <= 1'b0;
    end
  end

  // ANSWER BYTES
  logic [7:0] out_byte;

  always_comb begin
    out_byte = parse_byte;
    if (frame_start && !parse_byte[7]) begin
      out_byte = own_request ? ANSWER : parse_byte - 8'd1;
    end else if (parsing_q) begin
      case (position_q)
        3'd1: out_byte = status_byte;
        3'd4: out_byte = read_q ? read_data_q[31:24] : parse_byte;
        3'd5: out_byte = read_q ? read_data_q[23:16] : parse_byte;
        3'd6: out_byte = read_q ? read_data_q[15:8] : parse_byte;
        3'd7: out_byte = read_q ? read_data_q[7:0] : parse_byte;
        default: out_byte = parse_byte;
      endcase
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= parse_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= out_byte;
  end

endmodule
