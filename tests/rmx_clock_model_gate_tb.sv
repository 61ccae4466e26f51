`timescale 1ns/1ps

// The clock model alone, with the gate of its error and divisor registers
// watched at the gate's own output. Those registers load in slot cycle 4, so
// the gate must pass exactly the edge that ends cycle 4 of every slot, and
// every edge while the lane reset is asserted. A gate held open in other
// cycles loads the same values and is seen only here. Random commits with
// PCRs run through the slots, and the lane reset is asserted a second time
// from the middle of a slot, as the memory test asserts it.
module rmx_clock_model_gate_tb;
  import rmx_pkg::*;

  localparam int FIRST_RESET = 30;
  localparam int SLOTS = 300;
  localparam int SECOND_RESET = 101;

  logic                          clk = 1'b0;
  logic                          rst = 1'b1;
  logic [3:0]                    slot_cycle = 4'd0;
  logic                          commit_valid = 1'b0;
  logic [PROGRAM_BITS-1:0]       commit_program = '0;
  logic [TIME_BITS-1:0]          commit_arrival = '0;
  logic                          commit_pcr = 1'b0;
  logic                          commit_pcr_pid = 1'b0;
  logic                          commit_discontinuity = 1'b0;
  logic [TIME_BITS-1:0]          commit_pcr_value = '0;

  logic [BUDGET_BITS-1:0]        budget;
  logic signed [DRIFT_BITS-1:0]  drift;
  logic [PROGRAMS_PER_LINK-1:0]  configured;
  logic [31:0]                   cfg_read_data;
  logic [63:0]                   memory_rdata;

  rmx_clock_model dut (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (1'b0),
    .slot_cycle           (slot_cycle),
    .commit_valid         (commit_valid),
    .commit_program       (commit_program),
    .commit_arrival       (commit_arrival),
    .commit_pcr           (commit_pcr),
    .commit_pcr_pid       (commit_pcr_pid),
    .commit_discontinuity (commit_discontinuity),
    .commit_pcr_value     (commit_pcr_value),
    .budget               (budget),
    .drift_program        ('0),
    .drift                (drift),
    .configured           (configured),
    .cfg_valid            (1'b0),
    .cfg_write            (1'b0),
    .cfg_program_select   (1'b0),
    .cfg_clock_select     (1'b0),
    .cfg_index            ('0),
    .cfg_wdata            ('0),
    .cfg_read_data        (cfg_read_data),
    .bist_select          (1'b0),
    .bist_enable          (1'b0),
    .bist_write           (1'b0),
    .bist_address         ('0),
    .bist_data            (1'b0),
    .memory_rdata         (memory_rdata)
  );

  always #0.5 clk = ~clk;

  // slot counter and commits, driven as the lane's registers drive them
  longint cycle;
  longint arrival = 1000;
  longint pcr = 5000;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    slot_cycle <= slot_cycle == 4'd11 ? 4'd0 : slot_cycle + 4'd1;
    commit_valid <= 1'b0;
    if (slot_cycle == 4'd11) begin
      arrival += 12 + $urandom_range(0, 3);
      pcr += 12 + $urandom_range(0, 3);
      commit_valid <= $urandom_range(0, 3) != 0;
      commit_program <= PROGRAM_BITS'($urandom_range(0, PROGRAMS_PER_LINK - 1));
      commit_arrival <= TIME_BITS'(arrival);
      commit_pcr <= $urandom_range(0, 1);
      commit_pcr_pid <= 1'b1;
      commit_discontinuity <= $urandom_range(0, 15) == 0;
      commit_pcr_value <= TIME_BITS'(pcr);
    end
  end

  // reset at the start and once more from slot cycle 7
  bit finished;

  initial begin
    repeat (FIRST_RESET) @(posedge clk);
    rst <= 1'b0;
    repeat (SLOTS * SLOT_CYCLES) @(posedge clk);
    while (slot_cycle != 4'd6)
      @(posedge clk);
    rst <= 1'b1;
    repeat (SECOND_RESET) @(posedge clk);
    rst <= 1'b0;
    repeat (SLOTS * SLOT_CYCLES) @(posedge clk);
    finished = 1'b1;
    $finish;
  end

  // each cycle's reset and slot cycle are taken at the falling edge, and
  // judged at the next one against whether the rising edge between them
  // passed the gate
  bit edge_passed;
  bit recorded;
  bit recorded_reset;
  logic [3:0] recorded_slot;

  longint reset_cycles;
  longint reset_edges;
  longint load_cycles;
  longint load_edges;
  longint other_cycles;
  longint other_edges;
  longint first_other = -1;
  int unknown_cycles;

  always @(posedge dut.u_gate_error.gated_clk)
    edge_passed = 1'b1;

  always @(negedge clk) begin
    if (recorded) begin
      if (recorded_reset) begin
        reset_cycles++;
        reset_edges += edge_passed;
      end
      else if (recorded_slot == 4'd4) begin
        load_cycles++;
        load_edges += edge_passed;
      end
      else begin
        other_cycles++;
        other_edges += edge_passed;
        if (edge_passed && first_other < 0)
          first_other = cycle;
      end
    end
    edge_passed = 1'b0;
    recorded = !$isunknown({rst, slot_cycle});
    unknown_cycles += !recorded;
    recorded_reset = rst;
    recorded_slot = slot_cycle;
  end

  // commits that the model took, so that the run is known to carry traffic
  int commits;

  always @(posedge clk) begin
    if (!rst && slot_cycle == 4'd0 && commit_valid && commit_pcr)
      commits++;
  end

  function automatic void result(string name, bit passed, string figure);
    $display("%s  %s: %s", passed ? "PASS" : "FAIL", name, figure);
  endfunction

  final begin
    result("error gate in reset", finished && unknown_cycles == 0 && reset_cycles > SECOND_RESET && reset_edges == reset_cycles,
           $sformatf("passed %0d of %0d edges in reset, expected all; %0d cycles with an unknown reset or slot cycle",
                     reset_edges, reset_cycles, unknown_cycles));
    result("error gate in slot cycle 4", finished && load_cycles >= 2 * SLOTS && load_edges == load_cycles,
           $sformatf("passed %0d of %0d edges that end slot cycle 4 outside reset", load_edges, load_cycles));
    result("error gate in other cycles", finished && other_cycles >= 2 * SLOTS * (SLOT_CYCLES - 1) && other_edges == 0,
           $sformatf("passed %0d of %0d edges that end another slot cycle outside reset, expected none%s", other_edges, other_cycles,
                     first_other < 0 ? "" : $sformatf("; the first in cycle %0d", first_other)));
    $display("note  clk cycles simulated: %0d, commits with a PCR %0d", cycle, commits);
  end

endmodule
