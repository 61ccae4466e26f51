`timescale 1ns/1ps

// the sign-off testbench runs one of its tests inside this one, which
// switches domain b's power under it and watches the always-on side
module rmx_power_tb;

  import rmx_pkg::*;
  import oeta_rmx_tb_pkg::source_beat_t;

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
  longint first_off_cycle = -1;
  longint first_return_cycle = -1;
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
          if (first_off_cycle < 0)
            first_off_cycle = bench.cycle;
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
          if (first_return_cycle < 0)
            first_return_cycle = bench.cycle;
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

  // ID, read once while this bench holds domain b off, when the testbench's
  // own test leaves the registers alone
  bit id_read;
  bit id_error;
  bit id_clash;
  bit [31:0] id_word;

  initial begin
    if ($test$plusargs("power_after")) begin
      int issued;
      while (state != OFF)
        @(negedge bench.clk);
      issued = bench.requests;
      bench.apb_access(1'b0, 16'h0000, 32'h0, id_word, id_error);
      id_clash = bench.requests != issued + 1;
      id_read = 1'b1;
    end
  end

  // register writes of this bench, through the testbench's requester; the
  // testbench's own test must not access the registers meanwhile, which the
  // request count shows
  int writes;
  int write_clashes;
  int writes_refused;

  task automatic write_register(bit [15:0] address, bit [31:0] data);
    bit [31:0] read_data;
    bit error = 1'b1;
    for (int tries = 0; tries < 40 && error; tries++) begin
      int issued = bench.requests;
      bench.apb_access(1'b1, address, data, read_data, error);
      writes++;
      if (bench.requests != issued + 1)
        write_clashes++;
    end
    if (error)
      writes_refused++;
  endtask

  // drift on link a: with +drift, one program's clock is set fast and another's
  // slow while link a is still idle, a step of the time count between their
  // two pcrs giving each a drift of about 755 (2^-24 units); their other pid
  // then carries a pcr in every packet, which is restamped without updating
  // the clock
  localparam int FAST_PROGRAM = PROGRAMS_PER_LINK - 7;
  localparam int SLOW_PROGRAM = PROGRAMS_PER_LINK - 6;
  localparam longint CLOCK_STEP = 1000000;
  localparam longint PCR_ERROR = 45;

  // the fast program's packets wait in the queue across a later step of the
  // time count, because a positive correction needs at least 2^24 / drift
  // ticks of waiting; its budget is raised so that they are not late
  localparam int LONG_BUDGET = 4000000;
  localparam longint LATE_STEP = 100000;

  bit drift_run;
  string drift_problem = "";
  int drift_programs [2] = '{FAST_PROGRAM, SLOW_PROGRAM};
  bit [12:0] clock_pid [2];
  bit [3:0] clock_stream [2];
  longint pcr_origin [2];
  int drift_set [2];
  int restamp_flows;
  int fast_waiting;

  function automatic int cam_entry(bit [3:0] stream, bit [12:0] pid);
    for (int i = 0; i < CAM_ENTRIES; i++)
      if (bench.model.cam_key[0][i][31] && bench.model.cam_written[0][i] &&
          bench.model.cam_key[0][i][16:13] == stream && bench.model.cam_key[0][i][12:0] == pid)
        return i;
    return -1;
  endfunction

  // an enabled entry of the program with the pcr-pid flag, first of its key
  function automatic int clock_entry(int program_id);
    for (int i = 0; i < CAM_ENTRIES; i++)
      if (bench.model.cam_written[0][i] && bench.model.cam_result[0][i][20:19] == 2'b11 &&
          int'(bench.model.cam_result[0][i][18:13]) == program_id &&
          cam_entry(bench.model.cam_key[0][i][16:13], bench.model.cam_key[0][i][12:0]) == i)
        return i;
    return -1;
  endfunction

  function automatic bit clocks_ready();
    foreach (drift_programs[j])
      if (clock_entry(drift_programs[j]) < 0 || !bench.model.program_configured[0][drift_programs[j]])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit clocks_at(int count);
    foreach (drift_programs[j])
      if (bench.model.clock_count[0][drift_programs[j]] != count)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic send_clock_pcr(int j, longint error);
    bench.stim.build_packet(clock_pid[j], 4'($urandom));
    // no transport error indicator, which would drop the packet
    bench.stim.build[1][7] = 1'b0;
    bench.stim.add_pcr(bench.stim.ticks + pcr_origin[j] + error, 1'b0);
    bench.stim.push_built(0, clock_stream[j], 0);
  endtask

  task automatic wait_clocks(int count, string step);
    int waited = 0;
    while (!(clocks_at(count) && bench.model.queued(0) == 0) && waited < 2000) begin
      @(negedge bench.clk);
      waited++;
    end
    if (waited >= 2000 && drift_problem == "")
      drift_problem = $sformatf("; the clocks did not reach count %0d after the %s", count, step);
  endtask

  initial begin
    if ($test$plusargs("drift")) begin
      drift_run = 1'b1;
      drift_problem = "; link a was never configured for the drift programs";
      @(negedge bench.clk);
      while (!clocks_ready())
        @(negedge bench.clk);
      drift_problem = "";
      if (bench.stim.flow_count[0] != 0 || bench.model.queued(0) != 0)
        drift_problem = "; link a was busy before the clocks were set";
      foreach (drift_programs[j]) begin
        automatic int entry = clock_entry(drift_programs[j]);
        clock_pid[j] = bench.model.cam_key[0][entry][12:0];
        clock_stream[j] = bench.model.cam_key[0][entry][16:13];
        pcr_origin[j] = longint'($urandom) * 1000;
      end

      // two pcrs of each program across a step of the time count
      foreach (drift_programs[j])
        send_clock_pcr(j, 0);
      wait_clocks(1, "first pcr");
      bench.stim.time_jump = CLOCK_STEP;
      while (bench.stim.time_jump != 0)
        @(negedge bench.clk);
      repeat (64)
        @(negedge bench.clk);
      send_clock_pcr(0, PCR_ERROR);
      send_clock_pcr(1, -PCR_ERROR);
      wait_clocks(2, "second pcr");
      foreach (drift_programs[j])
        drift_set[j] = bench.model.clock_drift[0][drift_programs[j]];
      if (drift_problem == "" && !(drift_set[0] > 0 && drift_set[1] < 0))
        drift_problem = "; the clocks did not take a drift of each sign";

      // link a's workload streams: pcrs of the programs' clock pid are left
      // out, and every packet of their other pids carries one
      while (bench.stim.flow_count[0] == 0)
        @(negedge bench.clk);
      for (int f = 0; f < bench.stim.flow_count[0]; f++) begin
        automatic int entry = cam_entry(bench.stim.flow_tid[0][f], bench.stim.flow_pid[0][f]);
        if (entry < 0 || !(int'(bench.model.cam_result[0][entry][18:13]) inside {FAST_PROGRAM, SLOW_PROGRAM}))
          continue;
        if (bench.model.cam_result[0][entry][19]) begin
          if (bench.stim.flow_sent[0][f] != 0 && bench.stim.flow_pcr_every[0][f] != 0 && drift_problem == "")
            drift_problem = "; a workload pcr reached a drift program's clock";
          bench.stim.flow_pcr_every[0][f] = 0;
        end else begin
          bench.stim.flow_pcr_every[0][f] = 1;
          restamp_flows++;
        end
      end
      if (restamp_flows == 0 && drift_problem == "")
        drift_problem = "; no workload stream carries pcrs of the drift programs";
      write_register(16'h1200 + 16'(4 * FAST_PROGRAM), {1'b1, 9'b0, 22'(LONG_BUDGET)});
      for (int f = 0; f < bench.stim.flow_count[0]; f++)
        if (bench.stim.flow_sent[0][f] != 0 && cam_entry(bench.stim.flow_tid[0][f], bench.stim.flow_pid[0][f]) >= 0 &&
            int'(bench.model.cam_result[0][cam_entry(bench.stim.flow_tid[0][f], bench.stim.flow_pid[0][f])][18:13]) == FAST_PROGRAM &&
            drift_problem == "")
          drift_problem = "; a packet of the fast program was sent before its budget was raised";

      // the late step, once link a's stream has ended
      while (bench.stim.stream_on[0])
        @(negedge bench.clk);
      fast_waiting = bench.model.queue[FAST_PROGRAM].size();
      bench.stim.time_jump = LATE_STEP;
    end
  end

  // link b after power returns: with +configure_b, its configuration from
  // before the first power-off is written again, programs first and each key
  // after its result, and link b's stream is kept on for LINK_B_TRAFFIC cycles
  // after that, also when the testbench's test would stop it. Link b's stream
  // pauses while the configuration is written, because a packet that meets the
  // write of its cam entry may be taken or dropped; an idle entry parked in its
  // source meanwhile keeps the testbench's test from seeing the sources idle.
  localparam int LINK_B_TRAFFIC = 12 * 150;

  bit configure_run;
  bit hold_link_b;
  int held_stream;
  int programs_written;
  int entries_written;
  longint configure_start = -1;
  longint configure_end = -1;

  initial begin
    if ($test$plusargs("configure_b")) begin
      bit configured [PROGRAMS_PER_LINK];
      bit [21:0] budget [PROGRAMS_PER_LINK];
      bit written [CAM_ENTRIES];
      bit [20:0] result_word [CAM_ENTRIES];
      bit [31:0] key [CAM_ENTRIES];
      source_beat_t parked;
      configure_run = 1'b1;
      while (first_return_cycle < 0)
        @(negedge bench.clk);
      for (int p = 0; p < PROGRAMS_PER_LINK; p++) begin
        configured[p] = bench.model.saved_configured[p];
        budget[p] = bench.model.saved_budget[p];
      end
      for (int i = 0; i < CAM_ENTRIES; i++) begin
        written[i] = bench.model.saved_written[i];
        result_word[i] = bench.model.saved_result[i];
        key[i] = bench.model.saved_key[i];
      end
      bench.stim.stream_on[1] = 1'b0;
      parked = '0;
      parked.idle = 1'b1;
      parked.not_before = 64'h7FFF_FFFF_FFFF_FFFF;
      bench.stim.source[1].push_back(parked);
      while (bench.stim.source[1].size() > 1 || bench.model.receiving[1] != null)
        @(negedge bench.clk);
      repeat (8)
        @(negedge bench.clk);
      configure_start = bench.cycle;
      for (int p = 0; p < PROGRAMS_PER_LINK; p++)
        if (configured[p]) begin
          write_register(16'h2200 + 16'(4 * p), {1'b1, 9'b0, budget[p]});
          programs_written++;
        end
      for (int i = 0; i < CAM_ENTRIES; i++) begin
        if (written[i])
          write_register(16'h2100 + 16'(4 * i), {11'b0, result_word[i]});
        if (key[i][31])
          write_register(16'h2000 + 16'(4 * i), key[i]);
        if (written[i] || key[i][31])
          entries_written++;
      end
      configure_end = bench.cycle;
      hold_link_b = 1'b1;
      bench.stim.source[1][0].not_before = 0;
      repeat (LINK_B_TRAFFIC)
        @(negedge bench.clk);
      hold_link_b = 1'b0;
      bench.stim.stream_on[1] = bench.stim.stream_on[0];
    end
  end

  always @(negedge bench.clk) begin
    if (hold_link_b && !bench.stim.stream_on[1]) begin
      bench.stim.stream_on[1] = 1'b1;
      held_stream++;
    end
  end

  // slots followed to the comparison of their beats: link a restamps with a
  // positive or negative drift correction decided after the first power-off
  // (beat 0, which holds the pcr), and link b packets decided after the first
  // power return (all beats)
  localparam int POSITIVE = 0;
  localparam int NEGATIVE = 1;
  localparam int LINK_B = 2;

  typedef struct {
    longint slot;
    int kind;
    longint first;
    longint last;
    int errors_before;
  } followed_t;

  followed_t followed [$];
  longint slots_examined;
  int drifted_seen;
  int errors_seen;
  int compared [3];
  int mismatched [3];
  int unattributed;

  function automatic void follow(longint k, int kind);
    followed_t item;
    item.slot = k;
    item.kind = kind;
    item.first = bench.model.slot_start(k) + 13;
    item.last = item.first + (kind == LINK_B ? BEATS - 1 : 0);
    item.errors_before = bench.model.errors;
    followed.push_back(item);
  endfunction

  always @(negedge bench.clk) begin
    longint n;
    longint k;
    longint decided;
    int drifted;
    automatic followed_t waiting [$];
    n = bench.cycle - 1;
    drifted = bench.model.drifted_restamps - drifted_seen;
    drifted_seen = bench.model.drifted_restamps;

    // slots decided in this cycle, normally one
    if (bench.model.slots_done < slots_examined)
      slots_examined = 0;
    if (drifted > 0 && !(bench.model.aligned && bench.model.slots_done == slots_examined + 1))
      unattributed += drifted;
    while (bench.model.aligned && slots_examined < bench.model.slots_done) begin
      k = slots_examined;
      slots_examined++;
      if (bench.model.slots.exists(k)) begin
        decided = bench.model.slot_start(k) + 4;
        if (bench.model.slots[k].lane == 0 && drifted > 0 && first_off_cycle >= 0 && decided >= first_off_cycle)
          follow(k, bench.model.offer_drift[0] > 0 ? POSITIVE : NEGATIVE);
        if (bench.model.slots[k].lane == 1 && first_return_cycle >= 0 && decided > first_return_cycle)
          follow(k, LINK_B);
      end
    end

    // outcome once the followed beats have been compared
    foreach (followed[i]) begin
      if (n == followed[i].first)
        followed[i].errors_before = errors_seen;
      if (n >= followed[i].last) begin
        if (bench.model.errors > followed[i].errors_before)
          mismatched[followed[i].kind]++;
        else
          compared[followed[i].kind]++;
      end else begin
        waiting.push_back(followed[i]);
      end
    end
    followed = waiting;
    errors_seen = bench.model.errors;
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
    if (drift_run) begin
      result("positive drift restamps", compared[POSITIVE] > 0 && mismatched[POSITIVE] == 0 && unattributed == 0 && drift_problem == "",
             $sformatf("%0d link a restamps with a positive drift correction compared after the first power-off, %0d mismatched; program %0d at drift %0d, %0d packets waiting at the late step%s",
                       compared[POSITIVE], mismatched[POSITIVE], FAST_PROGRAM, drift_set[0], fast_waiting, drift_problem));
      result("negative drift restamps", compared[NEGATIVE] > 0 && mismatched[NEGATIVE] == 0 && unattributed == 0 && drift_problem == "",
             $sformatf("%0d link a restamps with a negative drift correction compared after the first power-off, %0d mismatched; program %0d at drift %0d%s",
                       compared[NEGATIVE], mismatched[NEGATIVE], SLOW_PROGRAM, drift_set[1],
                       unattributed > 0 ? $sformatf(", %0d drift restamps not traced to a slot", unattributed) : ""));
    end
    result("link b after power returns",
           compared[LINK_B] > 0 && mismatched[LINK_B] == 0 && write_clashes == 0 && writes_refused == 0 &&
           (!configure_run || configure_end >= 0),
           $sformatf("%0d link b packets compared after the first power return, %0d mismatched; %s",
                     compared[LINK_B], mismatched[LINK_B],
                     !configure_run ? "configuration written again by the testbench's test"
                     : configure_end < 0 ? "configuration never finished"
                     : $sformatf("%0d programs and %0d cam entries written again in cycles %0d to %0d, link b's stream turned on %0d times",
                                 programs_written, entries_written, configure_start, configure_end, held_stream)));
    if (power_after >= 0)
      result("ID", id_read && !id_error && !id_clash && rmx_revision_pkg::id_problem(id_word) == "",
             !id_read ? "not read while domain b was off"
                      : $sformatf("0x%08h with %s while domain b was off%s%s", id_word, id_error ? "PSLVERR" : "OKAY",
                                  id_clash ? ", and a testbench access met the read" : "", rmx_revision_pkg::id_problem(id_word)));
    if (writes > 0)
      $display("note  power bench: %0d register writes, %0d met a testbench access, %0d refused", writes, write_clashes, writes_refused);
    $display("note  testbench's own checks: %0d errors", bench.bench_errors);
  end

endmodule
