// a lane select whose restamp offset subtracts the drift correction
module rmx_lane_select
  import rmx_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst,
  input  logic                                          scan_en,
  input  logic [3:0]                                    slot_cycle,
  input  logic [SAMPLE_COPIES-1:0][TIME_BITS-1:0]       slot_sample,

  input  logic [PROGRAMS_PER_LINK-1:0]                  head_valid,
  input  logic [PROGRAMS_PER_LINK-1:0][TIME_BITS-1:0]   head_deadline,

  output logic                                          offer_valid,
  output logic [TIME_BITS-1:0]                          offer_key,
  output logic [PROGRAM_BITS-1:0]                       offer_program,
  output logic                                          drop_valid,
  output logic [PROGRAM_BITS-1:0]                       drop_program,
  output logic                                          late_drop,

  input  logic                                          grant,
  input  logic                                          packet_word_valid,
  input  logic [TIME_BITS-1:0]                          packet_arrival,
  input  logic                                          packet_pcr,
  input  logic signed [DRIFT_BITS-1:0]                  drift,

  output logic                                          pcr_valid,
  output logic [OFFSET_BASE_BITS-1:0]                   offset_base,
  output logic [OFFSET_EXT_BITS-1:0]                    offset_ext
);

  localparam int P = PROGRAMS_PER_LINK;
  localparam int GROUP_SIZE = 4;
  localparam int GROUPS = (P + GROUP_SIZE - 1) / GROUP_SIZE;
  localparam int ORDERS = GROUP_SIZE * (GROUP_SIZE - 1) / 2;
  localparam int FINALISTS = (GROUPS + 1) / 2;
  localparam int HALF = TIME_BITS / 2;
  localparam int WIDE = 48;
  localparam logic [23:0] RECIPROCAL = 24'd14316558;

  // carry networks
  function automatic logic [WIDE-1:0] prefix_generate(input logic [WIDE-1:0] generate_bits,
                                                      input logic [WIDE-1:0] propagate_bits);
    logic [WIDE-1:0] group_generate;
    logic [WIDE-1:0] group_propagate;
    int span;
    group_generate = generate_bits;
    group_propagate = propagate_bits;
    for (span = 1; span < WIDE; span = 2 * span) begin
      for (int i = 2 * span - 1; i < WIDE; i = i + 2 * span) begin
        group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i-span]);
        group_propagate[i] = group_propagate[i] & group_propagate[i-span];
      end
    end
    for (span = span / 2; span >= 1; span = span / 2) begin
      for (int i = 3 * span - 1; i < WIDE; i = i + 2 * span) begin
        group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i-span]);
        group_propagate[i] = group_propagate[i] & group_propagate[i-span];
      end
    end
    return group_generate;
  endfunction

  function automatic logic [TIME_BITS-1:0] total(input logic [TIME_BITS-1:0] first,
                                                 input logic [TIME_BITS-1:0] second,
                                                 input logic carry_in);
    logic [WIDE-1:0] carry;
    carry = prefix_generate(WIDE'(first & second) | WIDE'(carry_in & (first[0] | second[0])),
                            WIDE'(first | second));
    return first ^ second ^ {carry[TIME_BITS-2:0], carry_in};
  endfunction

  function automatic logic [TIME_BITS-1:0] difference(input logic [TIME_BITS-1:0] first,
                                                      input logic [TIME_BITS-1:0] second);
    return total(first, ~second, 1'b1);
  endfunction

  // first - second is negative: for two times within half the modulo range,
  // first lies strictly before second
  function automatic logic precedes(input logic [TIME_BITS-1:0] first,
                                    input logic [TIME_BITS-1:0] second);
    logic [TIME_BITS-1:0] inverse;
    logic [WIDE-1:0]      carry;
    inverse = ~second;
    carry = prefix_generate(WIDE'(first & inverse) | WIDE'(first[0] | inverse[0]), WIDE'(first | inverse));
    return first[TIME_BITS-1] ^ inverse[TIME_BITS-1] ^ carry[TIME_BITS-2];
  endfunction

  function automatic int order_index(input int first, input int second);
    return first * (2 * GROUP_SIZE - first - 1) / 2 + second - first - 1;
  endfunction

  // order of the heads within each group, from the slot before
  logic [GROUPS-1:0][ORDERS-1:0]    order_carry;
  logic [GROUPS-1:0][ORDERS-1:0]    order;

  // lateness and group leaders, cycle 0
  logic [P-1:0]                     late;
  logic [P-1:0]                     eligible;
  logic [P-1:0]                     late_held;
  logic [P-1:0]                     leader;

  // leaders of group pairs, cycle 1
  logic [GROUPS-1:0]                group_valid;
  logic [GROUPS-1:0][TIME_BITS-1:0] group_deadline;
  logic [GROUPS-1:0][PROGRAM_BITS-1:0] group_program;
  logic [FINALISTS-1:0]             finalist_valid;
  logic [FINALISTS-1:0][TIME_BITS-1:0] finalist_deadline;
  logic [FINALISTS-1:0][PROGRAM_BITS-1:0] finalist_program;

  // final choice, cycle 2
  logic                             final_valid;
  logic [TIME_BITS-1:0]             final_key;
  logic [PROGRAM_BITS-1:0]          final_program;

  // restamp pipeline
  logic                             granted;
  logic                             stamp_pcr;
  logic [TIME_BITS-1:0]             elapsed;
  logic signed [DRIFT_BITS-1:0]     stamp_drift;
  logic signed [DRIFT_BITS+12:0]    product_low;
  logic signed [DRIFT_BITS+12:0]    product_high;
  logic [TIME_BITS-1:0]             elapsed_product;
  logic signed [DRIFT_BITS+TIME_BITS:0] product;
  logic signed [DRIFT_BITS-1:0]     correction;
  logic [TIME_BITS-1:0]             elapsed_offset;
  logic [TIME_BITS-1:0]             offset;
  logic [35:0]                      scaled_low;
  logic [35:0]                      scaled_high;
  logic [8:0]                       offset_low;
  logic [8:0]                       offset_quotient;
  logic [47:0]                      scaled;
  logic [OFFSET_BASE_BITS-1:0]      quotient;
  logic [8:0]                       offset_remainder;
  logic [8:0]                       remainder;
  logic                             pcr_stage4;
  logic                             pcr_stage5;
  logic                             pcr_stage6;
  logic                             pcr_stage7;
  logic                             pcr_stage8;

  // gated clocks
  logic                             order_carry_clock;
  logic                             order_clock;
  logic                             offer_clock;
  logic                             stamp_clock;
  logic                             offset_clock;

  // head order in cycles 10 and 11, while the heads hold from cycle 8 to
  // cycle 1. The bit of a pair is set when its second head is strictly
  // earlier, which is the order of their keys whenever neither is late
  logic [GROUPS-1:0][ORDERS-1:0]    order_carry_next;
  logic [GROUPS-1:0][ORDERS-1:0]    order_next;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int a = 0; a < GROUP_SIZE; a++) begin
        for (int b = a + 1; b < GROUP_SIZE; b++) begin
          logic [TIME_BITS-1:0] first;
          logic [TIME_BITS-1:0] second;
          logic [HALF-1:0]      upper;
          first = GROUP_SIZE * g + a < P ? head_deadline[GROUP_SIZE*g+a] : '0;
          second = GROUP_SIZE * g + b < P ? head_deadline[GROUP_SIZE*g+b] : '0;
          upper = second[TIME_BITS-1:HALF] + ~first[TIME_BITS-1:HALF] + HALF'(order_carry[g][order_index(a, b)]);
          order_carry_next[g][order_index(a, b)] = second[HALF-1:0] >= first[HALF-1:0];
          order_next[g][order_index(a, b)] = upper[HALF-1];
        end
      end
    end
  end

  rmx_icg u_gate_order_carry (
    .clk         (clk),
    .enable      (rst || slot_cycle == 4'd10),
    .test_enable (scan_en),
    .gated_clk   (order_carry_clock)
  );

  always_ff @(posedge order_carry_clock) begin
    if (rst) begin
      order_carry <= '0;
    end
    else begin
      order_carry <= order_carry_next;
    end
  end

  rmx_icg u_gate_order (
    .clk         (clk),
    .enable      (rst || slot_cycle == 4'd11),
    .test_enable (scan_en),
    .gated_clk   (order_clock)
  );

  always_ff @(posedge order_clock) begin
    if (rst) begin
      order <= '0;
    end
    else begin
      order <= order_next;
    end
  end

  // lateness against the sample, and the earliest eligible head of each group
  logic [P-1:0] leader_next;

  always_comb begin
    for (int p = 0; p < P; p++) begin
      late[p] = head_valid[p] && precedes(head_deadline[p], slot_sample[p/SAMPLE_FANOUT]);
      eligible[p] = head_valid[p] && !late[p];
    end
    for (int g = 0; g < GROUPS; g++) begin
      for (int a = 0; a < GROUP_SIZE; a++) begin
        logic leads;
        if (GROUP_SIZE * g + a < P) begin
          leads = eligible[GROUP_SIZE*g+a];
          for (int b = 0; b < GROUP_SIZE; b++) begin
            if (b < a && GROUP_SIZE * g + b < P && eligible[GROUP_SIZE*g+b] && !order[g][order_index(b, a)]) begin
              leads = 1'b0;
            end
            if (b > a && GROUP_SIZE * g + b < P && eligible[GROUP_SIZE*g+b] && order[g][order_index(a, b)]) begin
              leads = 1'b0;
            end
          end
          leader_next[GROUP_SIZE*g+a] = leads;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      leader <= '0;
      late_held <= '0;
    end
    else begin
      leader <= leader_next;
      late_held <= late;
    end
  end

  // group leaders read from the heads, two groups compared
  logic [FINALISTS-1:0]                   finalist_valid_next;
  logic [FINALISTS-1:0][TIME_BITS-1:0]    finalist_deadline_next;
  logic [FINALISTS-1:0][PROGRAM_BITS-1:0] finalist_program_next;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_valid[g] = 1'b0;
      group_deadline[g] = '0;
      group_program[g] = '0;
      for (int a = 0; a < GROUP_SIZE; a++) begin
        if (GROUP_SIZE * g + a < P) begin
          group_valid[g] = group_valid[g] || leader[GROUP_SIZE*g+a];
          group_deadline[g] = group_deadline[g] | (leader[GROUP_SIZE*g+a] ? head_deadline[GROUP_SIZE*g+a] : '0);
          group_program[g] = group_program[g] | (leader[GROUP_SIZE*g+a] ? PROGRAM_BITS'(GROUP_SIZE * g + a) : '0);
        end
      end
    end
    for (int f = 0; f < FINALISTS; f++) begin
      logic second_wins;
      if (2 * f + 1 < GROUPS) begin
        second_wins = group_valid[2*f+1]
                   && (!group_valid[2*f] || precedes(group_deadline[2*f+1], group_deadline[2*f]));
      end
      else begin
        second_wins = 1'b0;
      end
      finalist_valid_next[f] = group_valid[2*f] || second_wins;
      finalist_deadline_next[f] = second_wins ? group_deadline[2*f+1] : group_deadline[2*f];
      finalist_program_next[f] = second_wins ? group_program[2*f+1] : group_program[2*f];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      finalist_valid <= '0;
      finalist_deadline <= '0;
      finalist_program <= '0;
    end
    else begin
      finalist_valid <= finalist_valid_next;
      finalist_deadline <= finalist_deadline_next;
      finalist_program <= finalist_program_next;
    end
  end

  // final choice, with the key formed beside the compare
  logic [FINALISTS-1:0][FINALISTS-1:0] finalist_earlier;

  always_comb begin
    finalist_earlier = '0;
    for (int i = 0; i < FINALISTS; i++) begin
      for (int j = 0; j < i; j++) begin
        finalist_earlier[i][j] = precedes(finalist_deadline[i], finalist_deadline[j]);
      end
    end
  end

  always_comb begin
    final_valid = 1'b0;
    final_key = '0;
    final_program = '0;
    for (int i = 0; i < FINALISTS; i++) begin
      logic wins;
      wins = finalist_valid[i];
      for (int j = 0; j < FINALISTS; j++) begin
        if (j < i && finalist_valid[j] && !finalist_earlier[i][j]) begin
          wins = 1'b0;
        end
        if (j > i && finalist_valid[j] && finalist_earlier[j][i]) begin
          wins = 1'b0;
        end
      end
      final_valid = final_valid || wins;
      final_key = final_key | (wins ? difference(finalist_deadline[i], slot_sample[i%SAMPLE_COPIES]) : '0);
      final_program = final_program | (wins ? finalist_program[i] : '0);
    end
  end

  rmx_icg u_gate_offer (
    .clk         (clk),
    .enable      (rst || slot_cycle == 4'd2),
    .test_enable (scan_en),
    .gated_clk   (offer_clock)
  );

  always_ff @(posedge offer_clock) begin
    if (rst) begin
      offer_valid <= 1'b0;
      offer_key <= '0;
      offer_program <= '0;
    end
    else begin
      offer_valid <= final_valid;
      offer_key <= final_key;
      offer_program <= final_program;
    end
  end

  // lowest late program
  logic                     drop_found;
  logic [PROGRAM_BITS-1:0]  drop_lowest;

  always_comb begin
    drop_found = 1'b0;
    drop_lowest = '0;
    for (int p = P - 1; p >= 0; p--) begin
      if (late_held[p]) begin
        drop_found = 1'b1;
        drop_lowest = PROGRAM_BITS'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_valid <= 1'b0;
      drop_program <= '0;
      late_drop <= 1'b0;
    end
    else begin
      if (slot_cycle == 4'd1) begin
        drop_valid <= drop_found;
        drop_program <= drop_lowest;
      end
      late_drop <= slot_cycle == 4'd4 && drop_valid;
    end
  end

  // elapsed time and drift, cycle 4
  rmx_icg u_gate_stamp (
    .clk         (clk),
    .enable      (rst || packet_word_valid),
    .test_enable (scan_en),
    .gated_clk   (stamp_clock)
  );

  always_ff @(posedge stamp_clock) begin
    if (rst) begin
      elapsed <= '0;
      stamp_drift <= '0;
      stamp_pcr <= 1'b0;
    end
    else begin
      elapsed <= slot_sample[0] - packet_arrival;
      stamp_drift <= drift;
      stamp_pcr <= packet_pcr;
    end
  end

  // elapsed times drift in two halves, cycle 5
  always_ff @(posedge clk) begin
    if (rst) begin
      product_low <= '0;
      product_high <= '0;
      elapsed_product <= '0;
      pcr_stage4 <= 1'b0;
    end
    else begin
      product_low <= $signed({1'b0, elapsed[11:0]}) * stamp_drift;
      product_high <= $signed({1'b0, elapsed[23:12]}) * stamp_drift;
      elapsed_product <= elapsed;
      pcr_stage4 <= stamp_pcr;
    end
  end

  // correction, cycle 6
  assign product = (DRIFT_BITS+TIME_BITS+1)'(product_high) * (DRIFT_BITS+TIME_BITS+1)'(4096)
                 + (DRIFT_BITS+TIME_BITS+1)'(product_low);

  always_ff @(posedge clk) begin
    if (rst) begin
      correction <= '0;
      elapsed_offset <= '0;
      pcr_stage5 <= 1'b0;
    end
    else begin
      correction <= product[DRIFT_BITS+TIME_BITS-1:TIME_BITS];
      elapsed_offset <= elapsed_product;
      pcr_stage5 <= pcr_stage4;
    end
  end

  // offset, cycle 7
  always_ff @(posedge clk) begin
    if (rst) begin
      offset <= '0;
      pcr_stage6 <= 1'b0;
    end
    else begin
      offset <= elapsed_offset - TIME_BITS'(correction);
      pcr_stage6 <= pcr_stage5;
    end
  end

  // division by 300 through the reciprocal, cycles 8 and 9
  always_ff @(posedge clk) begin
    if (rst) begin
      scaled_low <= '0;
      scaled_high <= '0;
      offset_low <= '0;
      pcr_stage7 <= 1'b0;
    end
    else begin
      scaled_low <= 36'(offset[11:0]) * 36'(RECIPROCAL);
      scaled_high <= 36'(offset[23:12]) * 36'(RECIPROCAL);
      offset_low <= offset[8:0];
      pcr_stage7 <= pcr_stage6;
    end
  end

  assign scaled = {scaled_high, 12'd0} + 48'(scaled_low);

  always_ff @(posedge clk) begin
    if (rst) begin
      quotient <= '0;
      offset_quotient <= '0;
      pcr_stage8 <= 1'b0;
    end
    else begin
      quotient <= scaled[47:32];
      offset_quotient <= offset_low;
      pcr_stage8 <= pcr_stage7;
    end
  end

  // remainder needs only its low nine bits, since it is below 300
  assign offset_remainder = 9'(quotient) * 9'd300;
  assign remainder = offset_quotient - offset_remainder;

  // grant and output, cycle 10
  always_ff @(posedge clk) begin
    if (rst) begin
      granted <= 1'b0;
    end
    else if (slot_cycle == 4'd6) begin
      granted <= grant && offer_valid;
    end
  end

  rmx_icg u_gate_offset (
    .clk         (clk),
    .enable      (rst || slot_cycle == 4'd10),
    .test_enable (scan_en),
    .gated_clk   (offset_clock)
  );

  always_ff @(posedge offset_clock) begin
    if (rst) begin
      pcr_valid <= 1'b0;
      offset_base <= '0;
      offset_ext <= '0;
    end
    else begin
      pcr_valid <= granted && pcr_stage8;
      offset_base <= granted ? quotient : '0;
      offset_ext <= granted ? remainder : '0;
    end
  end

endmodule
