// the clock model with its register gates opened by their loads alone, so
// that the lane reset of a memory test never reaches the gated registers
module rmx_clock_model
  import rmx_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic [3:0]                    slot_cycle,

  input  logic                          commit_valid,
  input  logic [PROGRAM_BITS-1:0]       commit_program,
  input  logic [TIME_BITS-1:0]          commit_arrival,
  input  logic                          commit_pcr,
  input  logic                          commit_pcr_pid,
  input  logic                          commit_discontinuity,
  input  logic [TIME_BITS-1:0]          commit_pcr_value,
  output logic [BUDGET_BITS-1:0]        budget,

  input  logic [PROGRAM_BITS-1:0]       drift_program,
  output logic signed [DRIFT_BITS-1:0]  drift,
  output logic [PROGRAMS_PER_LINK-1:0]  configured,

  input  logic                          cfg_valid,
  input  logic                          cfg_write,
  input  logic                          cfg_program_select,
  input  logic                          cfg_clock_select,
  input  logic [5:0]                    cfg_index,
  input  logic [31:0]                   cfg_wdata,
  output logic [31:0]                   cfg_read_data,

  input  logic                          bist_select,
  input  logic                          bist_enable,
  input  logic                          bist_write,
  input  logic [6:0]                    bist_address,
  input  logic                          bist_data,
  output logic [63:0]                   memory_rdata
);

  localparam int P = PROGRAMS_PER_LINK;
  localparam int INDEX_BITS = $clog2(P);
  localparam int STEP_SPLIT = 12;

  // per-program clock state
  logic [P-1:0][1:0]                    count;
  logic [P-1:0][DRIFT_BITS-1:0]         drift_estimate;
  logic [63:0][1:0]                     count_wide;
  logic [63:0][DRIFT_BITS-1:0]          drift_wide;

  // update of the committed packet
  logic                                 update_valid;
  logic [PROGRAM_BITS-1:0]              update_program;
  logic [TIME_BITS-1:0]                 update_arrival;
  logic [TIME_BITS-1:0]                 update_pcr;
  logic                                 update_has_pcr;
  logic                                 update_discontinuity;
  logic [1:0]                           start_count;
  logic                                 need_state;
  logic [1:0]                           base_count;
  logic signed [DRIFT_BITS-1:0]         base_drift;
  logic signed [DRIFT_BITS+1:0]         triple_drift;

  // division
  logic [TIME_BITS-1:0]                 pcr_step;
  logic [TIME_BITS-1:0]                 arrival_step;
  logic                                 pcr_borrow;
  logic                                 arrival_borrow;
  logic [TIME_BITS-1:0]                 stored_pcr;
  logic [TIME_BITS-1:0]                 stored_arrival;
  logic [TIME_BITS-1:0]                 error_value;
  logic [9:0]                           opposite_low;
  logic [9:0]                           magnitude_low;
  logic                                 magnitude_high;
  logic                                 error_negative;
  logic                                 error_high;
  logic [TIME_BITS+1:0]                 divisor_triple;
  logic                                 out_of_range;
  logic [TIME_BITS-1:0]                 partial;
  logic [TIME_BITS-1:0]                 partial_next;
  logic [9:0]                           quotient;
  logic [1:0]                           digit;

  // write-back
  logic signed [DRIFT_BITS+1:0]         filter_sum;
  logic signed [DRIFT_BITS-1:0]         measured;
  logic signed [DRIFT_BITS-1:0]         filtered;
  logic [1:0]                           new_count;
  logic signed [DRIFT_BITS-1:0]         new_drift;

  // register access
  logic                                 index_mapped;
  logic                                 program_read;
  logic                                 clock_read;
  logic [1:0]                           clock_read_count;
  logic [DRIFT_BITS-1:0]                clock_read_drift;

  // memory port
  logic                                 memory_enable;
  logic                                 memory_write;
  logic [6:0]                           memory_address;
  logic [63:0]                          memory_wdata;

  // gated clocks
  logic                                 update_clock;
  logic                                 base_clock;
  logic                                 steps_clock;
  logic                                 triple_clock;
  logic                                 error_clock;
  logic                                 division_clock;
  logic                                 configured_clock;

  assign count_wide = (64 * 2)'(count);
  assign drift_wide = (64 * DRIFT_BITS)'(drift_estimate);
  assign index_mapped = 32'(cfg_index) < P;

  // drift for the restamp
  assign drift = count_wide[drift_program] == 2'd2 ? drift_wide[drift_program] : '0;

  // capture in cycle 0
  rmx_icg u_gate_update (
    .clk         (clk),
    .enable      (slot_cycle == 4'd0),
    .test_enable (scan_en),
    .gated_clk   (update_clock)
  );

  always_ff @(posedge update_clock) begin
    if (rst) begin
      update_valid <= 1'b0;
      update_program <= '0;
      update_arrival <= '0;
      update_pcr <= '0;
      update_has_pcr <= 1'b0;
      update_discontinuity <= 1'b0;
    end
    else begin
      update_valid <= commit_valid && commit_pcr_pid && (commit_pcr || commit_discontinuity);
      update_program <= commit_program;
      update_arrival <= commit_arrival;
      update_pcr <= commit_pcr_value;
      update_has_pcr <= commit_pcr;
      update_discontinuity <= commit_discontinuity;
    end
  end

  // state read in cycle 1
  assign start_count = update_discontinuity ? 2'd0 : count_wide[update_program];
  assign need_state = update_valid && update_has_pcr && start_count != 2'd0;

  rmx_icg u_gate_base (
    .clk         (clk),
    .enable      (slot_cycle == 4'd2),
    .test_enable (scan_en),
    .gated_clk   (base_clock)
  );

  always_ff @(posedge base_clock) begin
    if (rst) begin
      base_count <= '0;
      base_drift <= '0;
    end
    else begin
      base_count <= start_count;
      base_drift <= drift_wide[update_program];
    end
  end

  // steps of pcr and arrival, low halves in cycle 2 and high halves in cycle 3
  // in cycle 3 the step registers hold the stored high halves, so that only a
  // half-width subtract follows the read data
  assign stored_pcr = memory_rdata[2*TIME_BITS-1:TIME_BITS];
  assign stored_arrival = memory_rdata[TIME_BITS-1:0];

  rmx_icg u_gate_steps (
    .clk         (clk),
    .enable      ((slot_cycle == 4'd2 || slot_cycle == 4'd3) && need_state),
    .test_enable (scan_en),
    .gated_clk   (steps_clock)
  );

  always_ff @(posedge steps_clock) begin
    if (rst) begin
      pcr_step <= '0;
      arrival_step <= '0;
      pcr_borrow <= 1'b0;
      arrival_borrow <= 1'b0;
    end
    else if (slot_cycle == 4'd2) begin
      {pcr_borrow, pcr_step[STEP_SPLIT-1:0]} <= {1'b0, update_pcr[STEP_SPLIT-1:0]} - {1'b0, stored_pcr[STEP_SPLIT-1:0]};
      {arrival_borrow, arrival_step[STEP_SPLIT-1:0]} <= {1'b0, update_arrival[STEP_SPLIT-1:0]} - {1'b0, stored_arrival[STEP_SPLIT-1:0]};
      pcr_step[TIME_BITS-1:STEP_SPLIT] <= stored_pcr[TIME_BITS-1:STEP_SPLIT];
      arrival_step[TIME_BITS-1:STEP_SPLIT] <= stored_arrival[TIME_BITS-1:STEP_SPLIT];
    end
    else begin
      pcr_step[TIME_BITS-1:STEP_SPLIT] <= update_pcr[TIME_BITS-1:STEP_SPLIT] - pcr_step[TIME_BITS-1:STEP_SPLIT] - (TIME_BITS-STEP_SPLIT)'(pcr_borrow);
      arrival_step[TIME_BITS-1:STEP_SPLIT] <= update_arrival[TIME_BITS-1:STEP_SPLIT] - arrival_step[TIME_BITS-1:STEP_SPLIT] - (TIME_BITS-STEP_SPLIT)'(arrival_borrow);
    end
  end

  rmx_icg u_gate_triple_drift (
    .clk         (clk),
    .enable      (slot_cycle == 4'd3),
    .test_enable (scan_en),
    .gated_clk   (triple_clock)
  );

  always_ff @(posedge triple_clock) begin
    if (rst) begin
      triple_drift <= '0;
    end
    else begin
      triple_drift <= (DRIFT_BITS+2)'(base_drift) + (DRIFT_BITS+2)'(base_drift) * (DRIFT_BITS+2)'(2);
    end
  end

  // error and triple divisor, cycle 4
  // only the low ten bits of the magnitude reach the division; the rest
  // matters only as a flag, since a larger error is out of range
  assign error_value = pcr_step - arrival_step;
  assign opposite_low = arrival_step[9:0] - pcr_step[9:0];
  assign magnitude_low = error_value[TIME_BITS-1] ? opposite_low : error_value[9:0];
  assign magnitude_high = error_value[TIME_BITS-1] ? (error_value[TIME_BITS-1:10] != '1 || error_value[9:0] == '0) : error_value[TIME_BITS-1:10] != '0;

  rmx_icg u_gate_error (
    .clk         (clk),
    .enable      (slot_cycle == 4'd4),
    .test_enable (scan_en),
    .gated_clk   (error_clock)
  );

  always_ff @(posedge error_clock) begin
    if (rst) begin
      error_negative <= 1'b0;
      error_high <= 1'b0;
      divisor_triple <= '0;
    end
    else begin
      error_negative <= error_value[TIME_BITS-1];
      error_high <= magnitude_high;
      divisor_triple <= {2'd0, arrival_step} + {1'b0, arrival_step, 1'b0};
    end
  end

  // restoring radix-4 division, one digit a cycle in cycles 5 to 9
  // the divisor is the arrival step, which holds until the next slot's read
  always_comb begin
    logic [TIME_BITS+1:0] shifted;
    logic [TIME_BITS+2:0] less_one;
    logic [TIME_BITS+2:0] less_two;
    logic [TIME_BITS+2:0] less_three;
    shifted = {partial, 2'b00};
    less_one = {1'b0, shifted} - {3'd0, arrival_step};
    less_two = {1'b0, shifted} - {2'd0, arrival_step, 1'b0};
    less_three = {1'b0, shifted} - {1'b0, divisor_triple};
    if (!less_three[TIME_BITS+2]) begin
      digit = 2'd3;
      partial_next = less_three[TIME_BITS-1:0];
    end
    else if (!less_two[TIME_BITS+2]) begin
      digit = 2'd2;
      partial_next = less_two[TIME_BITS-1:0];
    end
    else if (!less_one[TIME_BITS+2]) begin
      digit = 2'd1;
      partial_next = less_one[TIME_BITS-1:0];
    end
    else begin
      digit = 2'd0;
      partial_next = shifted[TIME_BITS-1:0];
    end
  end

  // cycle 4 loads the first partial remainder. The quotient shifts in that
  // cycle too, and its digit has left the register by cycle 9
  rmx_icg u_gate_division (
    .clk         (clk),
    .enable      (slot_cycle >= 4'd4 && slot_cycle <= 4'd9),
    .test_enable (scan_en),
    .gated_clk   (division_clock)
  );

  always_ff @(posedge division_clock) begin
    if (rst) begin
      partial <= '0;
      quotient <= '0;
    end
    else begin
      partial <= slot_cycle == 4'd4 ? {magnitude_low, (TIME_BITS-10)'(0)} : partial_next;
      quotient <= {quotient[7:0], digit};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_of_range <= 1'b0;
    end
    else if (slot_cycle == 4'd5) begin
      out_of_range <= error_high || partial >= arrival_step;
    end
  end

  // new count and drift, written in cycle 10
  assign measured = error_negative ? -$signed({1'b0, quotient}) : $signed({1'b0, quotient});
  assign filter_sum = error_negative ? triple_drift - (DRIFT_BITS+2)'(quotient) : triple_drift + (DRIFT_BITS+2)'(quotient);
  assign filtered = DRIFT_BITS'(filter_sum >>> 2);

  always_comb begin
    new_count = 2'd0;
    new_drift = '0;
    if (!update_has_pcr) begin
      new_count = 2'd0;
    end
    else if (base_count == 2'd0 || out_of_range) begin
      new_count = 2'd1;
    end
    else if (base_count == 2'd1) begin
      new_count = 2'd2;
      new_drift = measured;
    end
    else begin
      new_count = 2'd2;
      new_drift = filtered;
    end
  end

  // one gate for each program's state
  for (genvar p = 0; p < P; p++) begin : g_program
    logic                         state_clock;
    logic [1:0]                   program_count;
    logic [DRIFT_BITS-1:0]        program_drift;

    rmx_icg u_gate_state (
      .clk         (clk),
      .enable      (slot_cycle == 4'd10 && update_valid && update_program[INDEX_BITS-1:0] == INDEX_BITS'(p)),
      .test_enable (scan_en),
      .gated_clk   (state_clock)
    );

    always_ff @(posedge state_clock) begin
      if (rst) begin
        program_count <= '0;
        program_drift <= '0;
      end
      else begin
        program_count <= new_count;
        program_drift <= new_drift;
      end
    end

    assign count[p] = program_count;
    assign drift_estimate[p] = program_drift;
  end

  // configuration flops; a write loads only the addressed flag
  rmx_icg u_gate_configured (
    .clk         (clk),
    .enable      (cfg_valid && cfg_write && cfg_program_select && index_mapped),
    .test_enable (scan_en),
    .gated_clk   (configured_clock)
  );

  always_ff @(posedge configured_clock) begin
    if (rst) begin
      configured <= '0;
    end
    else begin
      configured[cfg_index[INDEX_BITS-1:0]] <= cfg_wdata[31];
    end
  end

  // memory accesses by slot cycle
  always_comb begin
    memory_enable = 1'b0;
    memory_write = 1'b0;
    memory_address = '0;
    memory_wdata = '0;
    if (cfg_valid && cfg_program_select && index_mapped) begin
      memory_enable = cfg_write || configured[cfg_index[INDEX_BITS-1:0]];
      memory_write = cfg_write;
      memory_address = {1'b0, cfg_index};
      memory_wdata[BUDGET_BITS-1:0] = cfg_wdata[BUDGET_BITS-1:0];
    end
    else if (slot_cycle == 4'd0) begin
      memory_enable = commit_valid;
      memory_address = {1'b0, commit_program};
    end
    else if (slot_cycle == 4'd1) begin
      memory_enable = need_state;
      memory_address = {1'b1, update_program};
    end
    else if (slot_cycle == 4'd10) begin
      memory_enable = update_valid && update_has_pcr;
      memory_write = 1'b1;
      memory_address = {1'b1, update_program};
      memory_wdata[2*TIME_BITS-1:0] = {update_pcr, update_arrival};
    end
  end

  rmx_sram_128x64 u_state (
    .clk          (clk),
    .scan_en      (scan_en),
    .bist_select  (bist_select),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .enable       (memory_enable),
    .write        (memory_write),
    .address      (memory_address),
    .write_data   (memory_wdata),
    .read_data    (memory_rdata)
  );

  assign budget = memory_rdata[BUDGET_BITS-1:0];

  // register reads
  always_ff @(posedge clk) begin
    if (rst) begin
      program_read <= 1'b0;
      clock_read <= 1'b0;
      clock_read_count <= '0;
      clock_read_drift <= '0;
    end
    else begin
      program_read <= cfg_valid && !cfg_write && cfg_program_select && index_mapped && configured[cfg_index[INDEX_BITS-1:0]];
      clock_read <= cfg_valid && !cfg_write && cfg_clock_select && index_mapped;
      clock_read_count <= count_wide[cfg_index];
      clock_read_drift <= drift_wide[cfg_index];
    end
  end

  always_comb begin
    cfg_read_data = '0;
    if (program_read) begin
      cfg_read_data = {1'b1, 9'd0, memory_rdata[BUDGET_BITS-1:0]};
    end
    if (clock_read) begin
      cfg_read_data = {14'd0, clock_read_count, 5'd0, clock_read_drift};
    end
  end

  // the check starts once the unit has been in reset, since before that
  // its registers hold whatever they powered up with
  logic check_armed = 1'b0;
  always_ff @(posedge clk) begin
    if (rst) begin
      check_armed <= 1'b1;
    end
    if (!rst && check_armed) begin
      assert (!cfg_valid || slot_cycle == 4'd7)
        else $error("register access outside slot cycle 7");
    end
  end

endmodule
