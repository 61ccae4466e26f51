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
  localparam int PAIRS = (P + 1) / 2;
  localparam int GROUPS = (PAIRS + 3) / 4;
  localparam logic [23:0] RECIPROCAL = 24'd14316558;

  // keys and lateness of the heads in cycle 0
  logic [P-1:0][TIME_BITS-1:0]      key;
  logic [P-1:0]                     late;
  logic [P-1:0]                     eligible;
  logic [P-1:0]                     late_held;

  // first level: pairs compared by deadline
  logic [PAIRS-1:0]                 pair_valid;
  logic [PAIRS-1:0][TIME_BITS-1:0]  pair_key;
  logic [PAIRS-1:0][PROGRAM_BITS-1:0] pair_program;

  // second level: groups of four pairs
  logic [GROUPS-1:0]                group_valid;
  logic [GROUPS-1:0][TIME_BITS-1:0] group_key;
  logic [GROUPS-1:0][PROGRAM_BITS-1:0] group_program;

  // final level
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
  logic                             offer_clock;
  logic                             stamp_clock;
  logic                             offset_clock;

  // keys
  always_comb begin
    for (int p = 0; p < P; p++) begin
      key[p] = head_deadline[p] - slot_sample[p/SAMPLE_FANOUT];
      late[p] = head_valid[p] && key[p][TIME_BITS-1];
      eligible[p] = head_valid[p] && !key[p][TIME_BITS-1];
    end
  end

  // pairs are ordered by the sign of their deadline difference, which is
  // exact for on-time heads and does not wait for the keys
  logic [PAIRS-1:0]                 pair_valid_next;
  logic [PAIRS-1:0][TIME_BITS-1:0]  pair_key_next;
  logic [PAIRS-1:0][PROGRAM_BITS-1:0] pair_program_next;

  always_comb begin
    for (int i = 0; i < PAIRS; i++) begin
      logic [TIME_BITS-1:0] difference;
      logic                 upper;
      if (2 * i + 1 < P) begin
        difference = head_deadline[2*i+1] - head_deadline[2*i];
        upper = eligible[2*i+1] && (!eligible[2*i] || difference[TIME_BITS-1]);
        pair_valid_next[i] = eligible[2*i] || eligible[2*i+1];
        pair_key_next[i] = upper ? key[2*i+1] : key[2*i];
        pair_program_next[i] = upper ? PROGRAM_BITS'(2 * i + 1) : PROGRAM_BITS'(2 * i);
      end
      else begin
        difference = '0;
        upper = 1'b0;
        pair_valid_next[i] = eligible[2*i];
        pair_key_next[i] = key[2*i];
        pair_program_next[i] = PROGRAM_BITS'(2 * i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= '0;
      pair_key <= '0;
      pair_program <= '0;
      late_held <= '0;
    end
    else begin
      pair_valid <= pair_valid_next;
      pair_key <= pair_key_next;
      pair_program <= pair_program_next;
      late_held <= late;
    end
  end

  // groups of four, all pairs compared at once
  logic [GROUPS-1:0]                group_valid_next;
  logic [GROUPS-1:0][TIME_BITS-1:0] group_key_next;
  logic [GROUPS-1:0][PROGRAM_BITS-1:0] group_program_next;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_valid_next[g] = 1'b0;
      group_key_next[g] = '0;
      group_program_next[g] = '0;
      for (int i = 4 * g; i < 4 * g + 4 && i < PAIRS; i++) begin
        logic wins;
        wins = pair_valid[i];
        for (int j = 4 * g; j < 4 * g + 4 && j < PAIRS; j++) begin
          if (j < i && pair_valid[j] && pair_key[j] <= pair_key[i]) begin
            wins = 1'b0;
          end
          if (j > i && pair_valid[j] && pair_key[j] < pair_key[i]) begin
            wins = 1'b0;
          end
        end
        group_valid_next[g] = group_valid_next[g] || wins;
        group_key_next[g] = group_key_next[g] | (wins ? pair_key[i] : '0);
        group_program_next[g] = group_program_next[g] | (wins ? pair_program[i] : '0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid <= '0;
      group_key <= '0;
      group_program <= '0;
    end
    else begin
      group_valid <= group_valid_next;
      group_key <= group_key_next;
      group_program <= group_program_next;
    end
  end

  // final choice
  always_comb begin
    final_valid = 1'b0;
    final_key = '0;
    final_program = '0;
    for (int i = 0; i < GROUPS; i++) begin
      logic wins;
      wins = group_valid[i];
      for (int j = 0; j < GROUPS; j++) begin
        if (j < i && group_valid[j] && group_key[j] <= group_key[i]) begin
          wins = 1'b0;
        end
        if (j > i && group_valid[j] && group_key[j] < group_key[i]) begin
          wins = 1'b0;
        end
      end
      final_valid = final_valid || wins;
      final_key = final_key | (wins ? group_key[i] : '0);
      final_program = final_program | (wins ? group_program[i] : '0);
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
      offset <= elapsed_offset + TIME_BITS'(correction);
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
