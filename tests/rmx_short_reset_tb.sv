`timescale 1ns/1ps

module rmx_short_reset_tb;

  import rmx_packet_pkg::*;

  localparam int TICK_CYCLES = 37;
  localparam int APB_TIMEOUT = 200;
  localparam int RESET_CYCLES = 20;
  localparam int BEFORE_CYCLES = 24;
  localparam int SETTLE_CYCLES = 100;
  localparam int RISE_LIMIT = 60;
  localparam int LEAVE_LIMIT = 400;
  localparam int RUN_LIMIT = 400000;
  localparam int SHOWN = 3;

  // traffic around each pulse: none; one-beat packets on both links until
  // the pulse; those, then a packet waiting for tready after it
  localparam int QUIET = 0;
  localparam int BEFORE = 1;
  localparam int AFTER = 2;
  localparam string MODE_NAMES [3] = '{"quiet", "one-beat packets before", "one-beat packets before, a packet after"};

  // pulses without a clk edge inside, as (start after the edge, width) in
  // ps, then the controls: one that holds an edge and a long one
  localparam int SHORT_PULSES = 12;
  localparam int PULSES = SHORT_PULSES + 2;
  localparam int PULSE_START [PULSES] = '{50, 850, 50, 700, 50, 550, 50, 400, 50, 250, 100, 50, 600, 300};
  localparam int PULSE_WIDTH [PULSES] = '{100, 100, 250, 250, 400, 400, 550, 550, 700, 700, 850, 850, 800, 10400};

  localparam bit [3:0] TID = 4'h2;
  localparam bit [12:0] PID [2] = '{13'h0123, 13'h0456};
  localparam bit [12:0] OUT_PID [2] = '{13'h0A55, 13'h0B66};
  localparam int BUDGET = 100000;

  localparam bit [15:0] COUNTERS [2] = '{16'h0010, 16'h0030};
  localparam string COUNTER_NAMES [7] = '{"accepted", "framing error", "unknown PID", "unconfigured", "buffer full",
                                          "late drop", "sent"};
  localparam bit [15:0] WINDOW [2] = '{16'h1000, 16'h2000};
  localparam string LINK_NAMES [2] = '{"A", "B"};

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [15:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic [127:0] rxa_tdata = '0;
  logic [15:0] rxa_tkeep = '0;
  logic [3:0] rxa_tid = '0;
  logic rxa_tlast = 1'b0;
  logic rxa_tvalid = 1'b0;
  logic rxa_tready;
  logic [127:0] rxb_tdata = '0;
  logic [15:0] rxb_tkeep = '0;
  logic [3:0] rxb_tid = '0;
  logic rxb_tlast = 1'b0;
  logic rxb_tvalid = 1'b0;
  logic rxb_tready;
  logic [41:0] time_count = '0;
  logic [127:0] tx_tdata;
  logic [15:0] tx_tkeep;
  logic tx_tlast;
  logic tx_tvalid;
  logic tx_tuser;
  logic b_isolate = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  oeta_rmx dut (.*);

  always #0.5 clk = ~clk;

  initial begin
    #3.37;
    forever #5.0 pclk = ~pclk;
  end

  // time count, one tick in TICK_CYCLES, kept for every cycle
  longint ticks = 64'd98765432109;
  longint cycle;
  bit [41:0] count_during [longint];

  function automatic bit [23:0] reference(longint n);
    return count_during.exists(n) ? lin(count_during[n]) : 24'h0;
  endfunction

  // what each pulse left, per scenario
  typedef struct {
    int pulse;
    int mode;
    longint pulse_cycle;
    string ready_pattern [2];
    string ready_problem [2];
    string valid_problem;
    longint first_rise [2];
    int beats_accepted [2];
    longint first_beat_cycle [2];
    int counter [2][7];
    bit counters_read;
    int packets_right;
    string packet_problem;
  } scenario_t;

  scenario_t scenarios [$];
  int current = -1;

  // link sources: beats of the packet offered after the pulse, then of the
  // packet sent once the lanes are configured; one-beat packets otherwise
  packet_t offered [2];
  int offered_beat [2];
  bit offering [2];
  bit one_beats;
  bit rst_n_fell;
  longint first_cycle_of [2];

  // a packet on the link is followed to the output link by its marker
  packet_t sent_packet [2];
  bit expecting [2];
  bit [12:0] expected_out [2];
  longint sent_first_cycle [2];
  int left_right;
  int left_checked;

  always @(negedge rst_n)
    rst_n_fell = 1'b1;

  // tready and tx_tvalid after the pulse: 0, then 1 once and for good
  int watch_phase [2];
  int valid_phase;
  longint watch_start;

  function automatic void watch_ready(int link, logic ready);
    scenario_t s = scenarios[current];
    longint offset = cycle - watch_start;
    if (offset < 16)
      scenarios[current].ready_pattern[link] = {s.ready_pattern[link], ready === 1'b1 ? "1" : ready === 1'b0 ? "0" : "x"};
    if (s.ready_problem[link] != "")
      return;
    if (watch_phase[link] == 0 && ready !== 1'b0) begin
      scenarios[current].ready_problem[link] = $sformatf("%b in the first cycle after the pulse", ready);
    end else if (watch_phase[link] == 0) begin
      watch_phase[link] = 1;
    end else if (watch_phase[link] == 1 && ready === 1'b1) begin
      watch_phase[link] = 2;
      scenarios[current].first_rise[link] = cycle;
    end else if (watch_phase[link] == 1 && ready !== 1'b0) begin
      scenarios[current].ready_problem[link] = $sformatf("%b %0d cycles after the pulse", ready, offset);
    end else if (watch_phase[link] == 1 && offset > RISE_LIMIT) begin
      scenarios[current].ready_problem[link] = $sformatf("still 0 %0d cycles after the pulse", RISE_LIMIT);
    end else if (watch_phase[link] == 2 && ready !== 1'b1) begin
      scenarios[current].ready_problem[link] = $sformatf("rose in cycle %0d after the pulse, then read %b in cycle %0d",
                                                         s.first_rise[link] - watch_start, ready, offset);
    end
  endfunction

  function automatic void watch_valid(logic valid);
    longint offset = cycle - watch_start;
    if (scenarios[current].valid_problem != "")
      return;
    if (valid_phase == 0 && valid !== 1'b0)
      scenarios[current].valid_problem = $sformatf("%b in the first cycle after the pulse", valid);
    else if (valid_phase == 0)
      valid_phase = 1;
    else if (valid_phase == 1 && valid === 1'b1)
      valid_phase = 2;
    else if (valid_phase == 1 && valid !== 1'b0)
      scenarios[current].valid_problem = $sformatf("%b %0d cycles after the pulse", valid, offset);
    else if (valid_phase == 2 && valid !== 1'b1)
      scenarios[current].valid_problem = $sformatf("fell again %0d cycles after the pulse", offset);
  endfunction

  // output link
  beat_t tx_beats [12];
  int tx_index;
  longint tx_first_cycle;

  function automatic void packet_left();
    bit [63:0] marker = marker_of(tx_beats[1]);
    int link = int'(marker[47:40]);
    beat_t expected;
    bit right;
    if (marker[63:48] != 16'h5A17 || link > 1 || !expecting[link] || marker_of(sent_packet[link].beat[1]) != marker) begin
      if (scenarios[current].packet_problem == "")
        scenarios[current].packet_problem = $sformatf("a packet the bench did not send left in cycle %0d: %s", tx_first_cycle,
                                                      describe(tx_beats[0]));
      return;
    end
    expecting[link] = 1'b0;
    expected = sent_first_beat(sent_packet[link].beat[0], expected_out[link],
                               reference(tx_first_cycle - 19) - reference(sent_first_cycle[link] - 19));
    right = tx_beats[0] == expected;
    for (int b = 1; b < 12; b++)
      right &= tx_beats[b] == sent_packet[link].beat[b];
    left_checked++;
    if (right) begin
      scenarios[current].packets_right++;
      left_right++;
    end else if (scenarios[current].packet_problem == "") begin
      scenarios[current].packet_problem = $sformatf("link %s packet left in cycle %0d as %s, expected %s", LINK_NAMES[link],
                                                    tx_first_cycle, describe(tx_beats[0]), describe(expected));
    end
  endfunction

  // every rising edge: sample the cycle that ends, drive the next
  always @(posedge clk) begin
    logic valid [2];
    logic ready [2];
    logic last [2];
    valid[0] = rxa_tvalid;
    valid[1] = rxb_tvalid;
    ready[0] = rxa_tready;
    ready[1] = rxb_tready;
    count_during[cycle] = time_count;

    if (current >= 0 && watch_start > 0 && cycle >= watch_start) begin
      watch_ready(0, rxa_tready);
      watch_ready(1, rxb_tready);
      watch_valid(tx_tvalid);
    end

    // accepted beats of the offered packets
    for (int link = 0; link < 2; link++) begin
      if (offering[link] && valid[link] === 1'b1 && ready[link] === 1'b1) begin
        if (offered_beat[link] == 0)
          first_cycle_of[link] = cycle;
        if (current >= 0 && !expecting[link]) begin
          if (offered_beat[link] == 0)
            scenarios[current].first_beat_cycle[link] = cycle;
          scenarios[current].beats_accepted[link]++;
        end
        offered_beat[link]++;
        if (offered_beat[link] == 12) begin
          offering[link] = 1'b0;
          if (expecting[link])
            sent_first_cycle[link] = first_cycle_of[link];
        end
      end
    end

    // output beats
    if (tx_tvalid === 1'b1) begin
      if (tx_index == 0)
        tx_first_cycle = cycle;
      tx_beats[tx_index] = tx_tdata;
      if (tx_index == 11) begin
        if (pid_of(tx_beats[0]) != 13'h1FFF && current >= 0)
          packet_left();
        tx_index = 0;
      end else begin
        tx_index++;
      end
    end else begin
      tx_index = 0;
    end

    cycle++;

    // the pulse ends the one-beat packets and any packet on the link; in
    // its scenario, a packet then waits for tready
    if (rst_n_fell) begin
      rst_n_fell = 1'b0;
      one_beats = 1'b0;
      offering[0] = 1'b0;
      offering[1] = 1'b0;
      tx_index = 0;
      if (current >= 0) begin
        scenarios[current].pulse_cycle = cycle;
        watch_start = cycle;
        watch_phase = '{0, 0};
        valid_phase = 0;
        if (scenarios[current].mode == AFTER) begin
          for (int link = 0; link < 2; link++) begin
            offered[link] = make_packet(TID, PID[link], 4'h0, {16'h5A17, 8'(link), 8'hF0, 32'(current)}, 33'($urandom), 9'd7);
            offered_beat[link] = 0;
            offering[link] = 1'b1;
          end
        end
      end
    end

    for (int link = 0; link < 2; link++) begin
      automatic beat_t data = offering[link] ? offered[link].beat[offered_beat[link]] : {8{16'h0147}};
      last[link] = offering[link] ? offered_beat[link] == 11 : 1'b1;
      if (link == 0) begin
        rxa_tdata <= data;
        rxa_tkeep <= last[0] && offering[0] ? 16'h0FFF : 16'hFFFF;
        rxa_tid <= TID;
        rxa_tlast <= last[0];
        rxa_tvalid <= offering[0] || one_beats;
      end else begin
        rxb_tdata <= data;
        rxb_tkeep <= last[1] && offering[1] ? 16'h0FFF : 16'hFFFF;
        rxb_tid <= TID;
        rxb_tlast <= last[1];
        rxb_tvalid <= offering[1] || one_beats;
      end
    end

    if (cycle % TICK_CYCLES == 0)
      ticks++;
    time_count <= {33'(ticks / 300), 9'(ticks % 300)};
  end

  // apb requester
  logic [31:0] read_data;
  bit read_error;
  int accesses;
  int apb_failures;
  string first_apb_failure;

  task automatic apb(input bit write, input bit [15:0] address, input bit [31:0] data);
    int waits = 0;
    @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;
    @(posedge pclk);
    penable <= 1'b1;
    @(posedge pclk);
    while (pready !== 1'b1 && waits < APB_TIMEOUT) begin
      waits++;
      @(posedge pclk);
    end
    accesses++;
    read_data = prdata;
    read_error = pready !== 1'b1 || pslverr !== 1'b0;
    if (read_error && apb_failures++ == 0)
      first_apb_failure = $sformatf("%s 0x%04h %s", write ? "write" : "read", address, pready === 1'b1 ? "PSLVERR" : "timed out");
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // one pulse with its traffic, then the counters, then a packet on each
  // link once the lanes are configured again
  task automatic run_scenario(int pulse, int mode);
    scenario_t s;
    longint limit;
    s.pulse = pulse;
    s.mode = mode;
    s.first_beat_cycle = '{-1, -1};
    s.first_rise = '{-1, -1};
    scenarios.push_back(s);
    current = scenarios.size() - 1;
    watch_start = 0;

    one_beats = mode != QUIET;
    wait_cycles(BEFORE_CYCLES);
    @(posedge clk);
    #(PULSE_START[pulse] * 1ps);
    rst_n = 1'b0;
    #(PULSE_WIDTH[pulse] * 1ps);
    rst_n = 1'b1;
    wait_cycles(SETTLE_CYCLES);

    for (int link = 0; link < 2; link++) begin
      for (int word = 0; word < 7; word++) begin
        apb(1'b0, COUNTERS[link] + 16'(4 * word), 32'h0);
        scenarios[current].counter[link][word] = read_error ? -1 : int'(read_data);
      end
    end
    scenarios[current].counters_read = 1'b1;

    for (int link = 0; link < 2; link++) begin
      apb(1'b1, WINDOW[link] + 16'h000, {1'b1, 14'b0, TID, PID[link]});
      apb(1'b1, WINDOW[link] + 16'h100, {11'b0, 1'b1, 1'b0, 6'd0, OUT_PID[link]});
      apb(1'b1, WINDOW[link] + 16'h200, {1'b1, 9'b0, 22'(BUDGET)});
    end
    @(posedge clk);
    for (int link = 0; link < 2; link++) begin
      sent_packet[link] = make_packet(TID, PID[link], 4'h1, {16'h5A17, 8'(link), 8'h0F, 32'(current)}, 33'({$urandom, $urandom}),
                                      9'($urandom_range(0, 299)));
      offered[link] = sent_packet[link];
      expected_out[link] = OUT_PID[link];
      expecting[link] = 1'b1;
      offered_beat[link] = 0;
      offering[link] = 1'b1;
    end
    limit = cycle + LEAVE_LIMIT;
    while ((expecting[0] || expecting[1]) && cycle < limit)
      wait_cycles(1);
    if ((expecting[0] || expecting[1]) && scenarios[current].packet_problem == "")
      scenarios[current].packet_problem = $sformatf("link %s's packet did not leave within %0d cycles",
                                                    expecting[0] ? "A" : "B", LEAVE_LIMIT);
    expecting = '{0, 0};
    offering = '{0, 0};
    wait_cycles(40);
  endtask

  bit finished;

  initial begin
    void'($urandom(1));
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    wait_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    wait (rxa_tready === 1'b1 && rxb_tready === 1'b1);
    wait_cycles(20);
    for (int pulse = 0; pulse < PULSES; pulse++)
      for (int mode = 0; mode < 3; mode++)
        run_scenario(pulse, mode);
    finished = 1'b1;
    $finish;
  end

  initial begin
    #(1.0 * RUN_LIMIT);
    $display("short reset: watchdog after %0d cycles", RUN_LIMIT);
    $finish;
  end

  function automatic void result(string name, bit passed, string figure);
    $display("%s  %s: %s", passed ? "PASS" : "FAIL", name, figure);
  endfunction

  function automatic string pulse_name(int index);
    scenario_t s = scenarios[index];
    return $sformatf("%0d ps pulse %0d ps after an edge, %s", PULSE_WIDTH[s.pulse], PULSE_START[s.pulse], MODE_NAMES[s.mode]);
  endfunction

  // counters as the traffic since the pulse gives them: a packet offered
  // after it meets an empty CAM, so it counts once as an unknown PID
  function automatic string counter_problem(int index);
    scenario_t s = scenarios[index];
    string text = "";
    if (!s.counters_read)
      return "not read";
    for (int link = 0; link < 2; link++)
      for (int word = 0; word < 7; word++)
        if (s.counter[link][word] != (s.mode == AFTER && word == 2 ? 1 : 0))
          text = {text, text == "" ? "" : ", ", $sformatf("link %s %s %0d", LINK_NAMES[link], COUNTER_NAMES[word], s.counter[link][word])};
    return text;
  endfunction

  function automatic string first_beat_problem(int index);
    scenario_t s = scenarios[index];
    string text = "";
    for (int link = 0; link < 2; link++) begin
      if (s.beats_accepted[link] != 12)
        text = {text, text == "" ? "" : "; ", $sformatf("link %s accepted %0d beats", LINK_NAMES[link], s.beats_accepted[link])};
      else if (s.first_beat_cycle[link] != s.first_rise[link])
        text = {text, text == "" ? "" : "; ", $sformatf("link %s's first beat accepted %0d cycles after the pulse, tready rose %0d after it",
                                                        LINK_NAMES[link], s.first_beat_cycle[link] - s.pulse_cycle,
                                                        s.first_rise[link] - s.pulse_cycle)};
    end
    if (s.counter[0][1] != 0 || s.counter[1][1] != 0 || s.counter[0][2] != 1 || s.counter[1][2] != 1)
      text = {text, text == "" ? "" : "; ", $sformatf("framing errors %0d and %0d, unknown PIDs %0d and %0d, expected 0, 0, 1, 1",
                                                      s.counter[0][1], s.counter[1][1], s.counter[0][2], s.counter[1][2])};
    return text;
  endfunction

  // one line over a set of scenarios: each problem found, the first few shown
  function automatic void summarize(string name, bit controls, int kind);
    int checked = 0;
    int wrong = 0;
    string shown = "";
    foreach (scenarios[index]) begin
      string problem = "";
      if ((scenarios[index].pulse >= SHORT_PULSES) != controls)
        continue;
      case (kind)
        0: for (int link = 0; link < 2; link++)
             if (scenarios[index].ready_problem[link] != "")
               problem = {problem, problem == "" ? "" : "; ", $sformatf("rx%s_tready %s (%s)", link ? "b" : "a",
                          scenarios[index].ready_problem[link], scenarios[index].ready_pattern[link])};
        1: if (scenarios[index].mode != AFTER)
             continue;
           else
             problem = first_beat_problem(index);
        2: if (scenarios[index].mode == AFTER)
             continue;
           else
             problem = counter_problem(index);
        3: problem = scenarios[index].packet_problem;
        4: problem = scenarios[index].valid_problem;
      endcase
      checked++;
      if (problem != "") begin
        if (wrong < SHOWN)
          shown = {shown, $sformatf("; %s: %s", pulse_name(index), problem)};
        wrong++;
      end
    end
    result(name, finished && checked > 0 && wrong == 0, $sformatf("%0d of %0d pulses wrong%s", wrong, checked, shown));
  endfunction

  final begin
    summarize("tready after short resets", 1'b0, 0);
    summarize("first beat after short resets", 1'b0, 1);
    summarize("counters after short resets", 1'b0, 2);
    summarize("packets after short resets", 1'b0, 3);
    summarize("tx_tvalid after short resets", 1'b0, 4);
    summarize("tready after control resets", 1'b1, 0);
    summarize("first beat after control resets", 1'b1, 1);
    summarize("counters after control resets", 1'b1, 2);
    summarize("packets after control resets", 1'b1, 3);
    summarize("tx_tvalid after control resets", 1'b1, 4);
    $display("note  short reset: %0d cycles, %0d pulses, %0d packets checked after them, %0d right, %0d register accesses, %0d failed%s",
             cycle, scenarios.size(), left_checked, left_right, accesses, apb_failures,
             apb_failures > 0 ? {", first ", first_apb_failure} : "");
  end

endmodule
