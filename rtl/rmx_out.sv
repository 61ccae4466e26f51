module rmx_out
  import rmx_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic [3:0]                  slot_count,
  input  logic                        isolated,

  input  logic                        decision_valid,
  input  logic                        decision_null,
  input  logic                        decision_lane_b,

  input  logic [127:0]                beat_a,
  input  logic                        pcr_valid_a,
  input  logic [OFFSET_BASE_BITS-1:0] offset_base_a,
  input  logic [OFFSET_EXT_BITS-1:0]  offset_ext_a,
  input  logic [127:0]                beat_b,
  input  logic                        pcr_valid_b,
  input  logic [OFFSET_BASE_BITS-1:0] offset_base_b,
  input  logic [OFFSET_EXT_BITS-1:0]  offset_ext_b,

  output logic [127:0]                tx_tdata,
  output logic [15:0]                 tx_tkeep,
  output logic                        tx_tlast,
  output logic                        tx_tvalid,
  output logic                        tx_tuser
);

  // the decision moves here as the beats of the previous slot's packet begin
  localparam int LOAD_CYCLE = SLOT_CYCLES - 1;
  localparam int LAST_BEAT = BEATS - 1;

  // header 0x47 0x1F 0xFF 0x10, then 0xFF, byte 0 lowest
  localparam logic [127:0] NULL_FIRST_BEAT = {{12{8'hFF}}, 8'h10, 8'hFF, 8'h1F, 8'h47};
  localparam logic [127:0] NULL_BEAT = {16{8'hFF}};

  logic                        sending;
  logic                        sending_null;
  logic                        sending_lane_b;
  logic                        clamp_seen;

  logic                        first_beat;
  logic                        last_beat;
  logic [127:0]                beat;
  logic                        pcr_valid;
  logic [OFFSET_BASE_BITS-1:0] offset_base;
  logic [OFFSET_EXT_BITS-1:0]  offset_ext;

  logic [47:0]                 pcr_field;
  logic [32:0]                 pcr_base;
  logic [5:0]                  pcr_reserved;
  logic [8:0]                  pcr_extension;
  logic [9:0]                  extension_sum;
  logic                        extension_wrap;
  logic [8:0]                  extension_out;
  logic [32:0]                 base_sum;
  logic [32:0]                 base_sum_carry;
  logic [32:0]                 base_out;
  logic [47:0]                 restamped_field;

  logic [127:0]                beat_restamped;
  logic [127:0]                beat_framed;

  // decision of the packet on the link
  always_ff @(posedge clk) begin
    if (reset) begin
      sending <= 1'b0;
      sending_null <= 1'b0;
      sending_lane_b <= 1'b0;
    end else if (slot_count == 4'(LOAD_CYCLE)) begin
      sending <= decision_valid;
      sending_null <= decision_null;
      sending_lane_b <= decision_lane_b;
    end
  end

  // beat b of the packet is in the lane registers in slot cycle b
  assign first_beat = slot_count == 4'd0;
  assign last_beat = slot_count == 4'(LAST_BEAT);

  // a lane that was not granted drives zeros
  assign beat = beat_a | beat_b;
  assign pcr_valid = pcr_valid_a | pcr_valid_b;
  assign offset_base = offset_base_a | offset_base_b;
  assign offset_ext = offset_ext_a | offset_ext_b;

  // pcr in bytes 6 to 11, most significant byte first
  assign pcr_field = {beat[55:48], beat[63:56], beat[71:64], beat[79:72], beat[87:80], beat[95:88]};
  assign pcr_base = pcr_field[47:15];
  assign pcr_reserved = pcr_field[14:9];
  assign pcr_extension = pcr_field[8:0];

  // base plus quotient, extension plus remainder modulo 300
  assign extension_sum = {1'b0, pcr_extension} + {1'b0, offset_ext};
  assign extension_wrap = extension_sum >= 10'd300;
  assign extension_out = extension_wrap ? 9'(extension_sum - 10'd300) : extension_sum[8:0];
  assign base_sum = pcr_base + 33'(offset_base);
  assign base_sum_carry = pcr_base + 33'(offset_base) + 33'd1;
  assign base_out = extension_wrap ? base_sum_carry : base_sum;
  assign restamped_field = {base_out, pcr_reserved, extension_out};

  always_comb begin
    beat_restamped = beat;
    if (first_beat & pcr_valid) begin
      beat_restamped[55:48] = restamped_field[47:40];
      beat_restamped[63:56] = restamped_field[39:32];
      beat_restamped[71:64] = restamped_field[31:24];
      beat_restamped[79:72] = restamped_field[23:16];
      beat_restamped[87:80] = restamped_field[15:8];
      beat_restamped[95:88] = restamped_field[7:0];
    end
  end

  // null packets and the short last beat
  always_comb begin
    beat_framed = beat_restamped;
    if (sending_null & first_beat) begin
      beat_framed = NULL_FIRST_BEAT;
    end else if (sending_null) begin
      beat_framed = NULL_BEAT;
    end
    if (last_beat) begin
      beat_framed[127:96] = '0;
    end
  end

  // a link b beat was clamped if isolation was seen during the packet
  always_ff @(posedge clk) begin
    if (reset) begin
      clamp_seen <= 1'b0;
    end else if (first_beat) begin
      clamp_seen <= isolated;
    end else begin
      clamp_seen <= clamp_seen | isolated;
    end
  end

  // output registers
  always_ff @(posedge clk) begin
    if (reset) begin
      tx_tdata <= '0;
      tx_tkeep <= '0;
      tx_tlast <= 1'b0;
      tx_tvalid <= 1'b0;
      tx_tuser <= 1'b0;
    end else begin
      tx_tdata <= beat_framed;
      tx_tkeep <= !sending ? 16'h0000 : last_beat ? 16'h0FFF : 16'hFFFF;
      tx_tlast <= sending & last_beat;
      tx_tvalid <= sending;
      tx_tuser <= sending & sending_lane_b & last_beat & (clamp_seen | isolated);
    end
  end

endmodule
