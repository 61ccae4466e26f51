`timescale 1ns/1ps

// the sign-off testbench runs one of its tests inside this one, which
// switches domain b's power under it and watches the always-on side
module rmx_power_tb;

  localparam longint MAX_CYCLES = 50000;

  // power controller sequence
  localparam int POWER_OFF_DELAY = 2;
  localparam int MIN_ISOLATE = 32;
  localparam int MIN_RETURN = 16;

  // always-on flops must all be known this soon after the reset ends
  localparam int SETTLE_CYCLES = 64;

  oeta_rmx_tb bench ();

  `include "rmx_power_hooks.svh"

  typedef enum {POWERED, ISOLATED, OFF, RETURNING} power_state_t;

  power_state_t state = POWERED;
  longint edges;
  longint isolate_start;
  longint power_off_edge;
  longint power_on_edge;
  int power_cycles;
  longint off_cycles;
  int sequence_errors;
  longint shortest_isolation = -1;
  longint shortest_return = -1;
  longint accepted_a_at_first_off = -1;
  bit probe_clamps;
  int clamp_probes;
  int clamp_inputs_left_known;

  // with +power_after=N, this bench asks for isolation itself once each link
  // has delivered N packets, for +power_cycles=M cycles, so that a test
  // without isolation of its own can power down in mid-traffic
  int power_after = -1;
  longint power_length = 900;

  initial begin
    if ($value$plusargs("power_after=%d", power_after)) begin
      void'($value$plusargs("power_cycles=%d", power_length));
      while (bench.packets_accepted[0] < power_after || bench.packets_accepted[1] < power_after)
        @(negedge bench.clk);
      bench.isolate_request = 1'b1;
      repeat (power_length)
        @(negedge bench.clk);
      bench.isolate_request = 1'b0;
    end
  end

  // power switch, following the isolation request of the testbench; the
  // request's fall is held back until power has been on long enough
  always @(posedge bench.clk) begin
    edges++;
    if ((state == OFF || state == RETURNING) && bench.b_isolate !== 1'b1) begin
      sequence_errors++;
      $display("power: cycle %0d isolation low while domain b is %s", edges, state.name());
    end
    case (state)
      POWERED: begin
        if (bench.b_isolate === 1'b1 && bench.rst_n === 1'b1) begin
          state = ISOLATED;
          isolate_start = edges;
        end
      end
      ISOLATED: begin
        if (bench.b_isolate !== 1'b1) begin
          state = POWERED;
        end else if (edges - isolate_start >= POWER_OFF_DELAY) begin
          domain_b_off();
          probe_clamps = 1'b1;
          state = OFF;
          power_off_edge = edges;
          if (accepted_a_at_first_off < 0)
            accepted_a_at_first_off = bench.packets_accepted[0];
        end
      end
      OFF: begin
        if (bench.isolate_request === 1'b0) begin
          domain_b_on();
          force bench.b_isolate = 1'b1;
          state = RETURNING;
          power_on_edge = edges;
          power_cycles++;
          off_cycles += edges - power_off_edge;
        end
      end
      RETURNING: begin
        if (edges - power_on_edge >= MIN_RETURN && edges - isolate_start + 1 >= MIN_ISOLATE) begin
          if (shortest_isolation < 0 || edges - isolate_start + 1 < shortest_isolation)
            shortest_isolation = edges - isolate_start + 1;
          if (shortest_return < 0 || edges - power_on_edge < shortest_return)
            shortest_return = edges - power_on_edge;
          release bench.b_isolate;
          state = POWERED;
        end
      end
    endcase
  end

  // unknown values on the always-on side
  longint release_edge = -1;
  longint settled_edge = -1;
  int unknown_at_release;
  longint unknown_output_cycles;
  longint unknown_flop_cycles;
  longint first_unknown_flop_edge = -1;

  always @(negedge bench.clk) begin
    int unknown;
    int known;
    if (probe_clamps) begin
      known = clamp_inputs_known();
      if (known > clamp_inputs_left_known)
        clamp_inputs_left_known = known;
      clamp_probes++;
      probe_clamps = 1'b0;
    end
    if (bench.rst_n !== 1'b1) begin
      release_edge = -1;
    end else if (release_edge < 0) begin
      release_edge = edges;
      settled_edge = -1;
      unknown_at_release = walk_always_on(0);
    end else if (settled_edge < 0) begin
      if (walk_always_on(0) == 0)
        settled_edge = edges;
    end else begin
      if ($isunknown({bench.tx_tvalid, bench.tx_tlast, bench.tx_tkeep, bench.tx_tuser, bench.tx_tdata,
                      bench.rxa_tready, bench.rxb_tready, bench.pready, bench.pslverr, bench.prdata})) begin
        unknown_output_cycles++;
        if (unknown_output_cycles <= 5)
          $display("power: cycle %0d unknown output: tx_tvalid %b tx_tlast %b tx_tuser %b tx_tkeep %h rxa_tready %b rxb_tready %b pready %b pslverr %b",
                    edges, bench.tx_tvalid, bench.tx_tlast, bench.tx_tuser, bench.tx_tkeep, bench.rxa_tready,
                    bench.rxb_tready, bench.pready, bench.pslverr);
      end
      unknown = walk_always_on(unknown_flop_cycles == 0 ? 10 : 0);
      if (unknown > 0) begin
        if (unknown_flop_cycles == 0) begin
          first_unknown_flop_edge = edges;
          $display("power: cycle %0d %0d always-on flops unknown, power state %s", edges, unknown, state.name());
        end
        unknown_flop_cycles++;
      end
    end
  end

  function automatic void result(string name, bit passed, string figure);
    $display("%s  %s: %s", passed ? "PASS" : "FAIL", name, figure);
  endfunction

  final begin
    longint accepted_a;
    accepted_a = bench.packets_accepted[0];
    result("cycles", edges > 0 && edges <= MAX_CYCLES, $sformatf("%0d cycles, at most %0d", edges, MAX_CYCLES));
    result("power cycles", power_cycles > 0 && accepted_a_at_first_off > 0 && accepted_a > accepted_a_at_first_off,
           $sformatf("domain b off %0d times for %0d cycles in all, link a accepted %0d packets before the first and %0d in all",
                     power_cycles, off_cycles, accepted_a_at_first_off, accepted_a));
    result("power off reaches the clamps", clamp_probes == power_cycles + (state == OFF) && clamp_inputs_left_known == 0,
           $sformatf("at most %0d of %0d clamp inputs known while domain b was off, over %0d power-offs",
                     clamp_inputs_left_known, CLAMPS, clamp_probes));
    result("power sequence", sequence_errors == 0 && shortest_isolation >= MIN_ISOLATE && shortest_return >= MIN_RETURN,
           $sformatf("%0d cycles without isolation while off, isolation at least %0d cycles (%0d), powered at least %0d cycles before release (%0d)",
                     sequence_errors, shortest_isolation, MIN_ISOLATE, shortest_return, MIN_RETURN));
    result("reference model", bench.model.errors == 0 && bench.cycle > 0,
           $sformatf("%0d mismatches of the output link and ready against the model", bench.model.errors));
    result("outputs known", settled_edge >= 0 && unknown_output_cycles == 0,
           $sformatf("%0d cycles with an unknown output after reset", unknown_output_cycles));
    result("always-on flops settle", settled_edge >= 0 && settled_edge - release_edge <= SETTLE_CYCLES,
           settled_edge < 0 ? $sformatf("%0d of %0d unknown at release, never all known", unknown_at_release, ALWAYS_ON_FLOPS)
                            : $sformatf("%0d of %0d unknown at release, all known %0d cycles later (at most %0d)",
                                        unknown_at_release, ALWAYS_ON_FLOPS, settled_edge - release_edge, SETTLE_CYCLES));
    result("always-on flops known", settled_edge >= 0 && unknown_flop_cycles == 0,
           $sformatf("%0d cycles with an unknown always-on flop after they settled%s", unknown_flop_cycles,
                     first_unknown_flop_edge >= 0 ? $sformatf(", first in cycle %0d", first_unknown_flop_edge) : ""));
    $display("note  testbench's own checks: %0d errors", bench.bench_errors);
  end

endmodule
