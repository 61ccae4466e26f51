`timescale 1ns/1ps

// measures, under the sign-off testbench's workload, the clock edges from the
// load of the scheduler's decision register to the first beat on the output
module rmx_latency_tb;

  localparam int MAX_LATENCY = 9;
  localparam int DECISION_SLOT_CYCLE = 4;
  localparam int MIN_PACKETS = 1000;

  oeta_rmx_tb bench ();

  typedef struct {
    longint edge_number;
    int kind;
  } decision_t;

  localparam int KIND_A = 0;
  localparam int KIND_B = 1;
  localparam int KIND_NULL = 2;

  decision_t pending [$];
  longint edges;
  longint decisions;
  int wrong_slot_cycle;
  int orphan_beats;
  longint packets [3];
  int smallest = 1000;
  int largest = -1;
  bit load_seen;
  longint load_edge;
  bit previous_valid;
  bit previous_last;

  // the decision register loads on the edges at which the compare is enabled
  always @(posedge bench.clk) begin
    edges++;
    load_seen = 1'b0;
    if (bench.dut.u_sched.reset === 1'b0 && bench.dut.u_sched.decide === 1'b1) begin
      load_seen = 1'b1;
      load_edge = edges;
      if (bench.dut.u_sched.slot_count !== 4'(DECISION_SLOT_CYCLE))
        wrong_slot_cycle++;
    end
  end

  always @(negedge bench.clk) begin
    decision_t decision;
    int latency;
    if (bench.dut.u_sched.reset !== 1'b0) begin
      pending.delete();
      previous_valid = 1'b0;
      previous_last = 1'b0;
    end else begin
      if (load_seen) begin
        decision.edge_number = load_edge;
        decision.kind = bench.dut.u_sched.decision_null === 1'b1 ? KIND_NULL
                      : bench.dut.u_sched.decision_lane_b === 1'b1 ? KIND_B : KIND_A;
        pending.push_back(decision);
        decisions++;
      end
      if (bench.tx_tvalid === 1'b1 && (!previous_valid || previous_last)) begin
        if (pending.size() == 0) begin
          orphan_beats++;
        end else begin
          decision = pending.pop_front();
          latency = int'(edges - decision.edge_number);
          packets[decision.kind]++;
          if (latency < smallest)
            smallest = latency;
          if (latency > largest)
            largest = latency;
        end
      end
      previous_valid = bench.tx_tvalid === 1'b1;
      previous_last = bench.tx_tlast === 1'b1;
    end
  end

  function automatic void result(string name, bit passed, string figure);
    $display("%s  %s: %s", passed ? "PASS" : "FAIL", name, figure);
  endfunction

  final begin
    longint measured;
    measured = packets[KIND_A] + packets[KIND_B] + packets[KIND_NULL];
    result("decision slot cycle", decisions > 0 && wrong_slot_cycle == 0,
           $sformatf("%0d of %0d decisions loaded outside slot cycle %0d", wrong_slot_cycle, decisions,
                     DECISION_SLOT_CYCLE));
    result("latency", measured >= MIN_PACKETS && smallest == largest && largest <= MAX_LATENCY && orphan_beats == 0,
           $sformatf("%0d to %0d cycles from decision to first beat over %0d packets (fixed, at most %0d), %0d first beats without a decision",
                     smallest, largest, measured, MAX_LATENCY, orphan_beats));
    result("packet kinds", packets[KIND_A] > 0 && packets[KIND_B] > 0 && packets[KIND_NULL] > 0,
           $sformatf("%0d from link a, %0d from link b, %0d null", packets[KIND_A], packets[KIND_B], packets[KIND_NULL]));
  end

endmodule
