module rmx_sched
  import rmx_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 isolated,

  input  logic                 offer_valid_a,
  input  logic [TIME_BITS-1:0] offer_key_a,
  input  logic                 offer_valid_b,
  input  logic [TIME_BITS-1:0] offer_key_b,

  output logic [3:0]           slot_count,
  output logic                 grant_a,
  output logic                 grant_b,
  output logic                 null_sent,
  output logic                 decision_valid,
  output logic                 decision_null,
  output logic                 decision_lane_b
);

  // offers are in the top registers in this slot cycle
  localparam int DECIDE_CYCLE = 4;
  localparam int KEY_GROUPS = TIME_BITS / 4;

  logic [KEY_GROUPS-1:0]   group_less;
  logic [KEY_GROUPS-1:0]   group_equal;
  logic [KEY_GROUPS/2-1:0] pair_less;
  logic [KEY_GROUPS/2-1:0] pair_equal;
  logic decide;
  logic eligible_a;
  logic eligible_b;
  logic earlier_b;
  logic win_a;
  logic win_b;

  // slot counter
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_count <= '0;
    end else if (slot_count == 4'(SLOT_CYCLES - 1)) begin
      slot_count <= '0;
    end else begin
      slot_count <= slot_count + 4'd1;
    end
  end

  // compare of the two offers, link a on a tie. The keys are compared in
  // 4-bit groups joined in a tree, because synthesis was seen to build the
  // 24-bit compare as one serial chain that filled the cycle.
  for (genvar g = 0; g < KEY_GROUPS; g++) begin : g_key_group
    assign group_less[g] = offer_key_b[4*g+:4] < offer_key_a[4*g+:4];
    assign group_equal[g] = offer_key_b[4*g+:4] == offer_key_a[4*g+:4];
  end

  for (genvar p = 0; p < KEY_GROUPS / 2; p++) begin : g_key_pair
    assign pair_less[p] = group_less[2*p+1] | (group_equal[2*p+1] & group_less[2*p]);
    assign pair_equal[p] = group_equal[2*p+1] & group_equal[2*p];
  end

  assign decide = slot_count == 4'(DECIDE_CYCLE);
  assign eligible_a = offer_valid_a;
  assign eligible_b = offer_valid_b & ~isolated;
  assign earlier_b = pair_less[2] | (pair_equal[2] & (pair_less[1] | (pair_equal[1] & pair_less[0])));
  assign win_b = eligible_b & (~eligible_a | earlier_b);
  assign win_a = eligible_a & ~win_b;

  // grants and events
  always_ff @(posedge clk) begin
    if (reset) begin
      grant_a <= 1'b0;
      grant_b <= 1'b0;
      null_sent <= 1'b0;
    end else begin
      grant_a <= decide & win_a;
      grant_b <= decide & win_b;
      null_sent <= decide & ~win_a & ~win_b;
    end
  end

  // decision register
  always_ff @(posedge clk) begin
    if (reset) begin
      decision_valid <= 1'b0;
      decision_null <= 1'b0;
      decision_lane_b <= 1'b0;
    end else if (decide) begin
      decision_valid <= 1'b1;
      decision_null <= ~win_a & ~win_b;
      decision_lane_b <= win_b;
    end
  end

endmodule
