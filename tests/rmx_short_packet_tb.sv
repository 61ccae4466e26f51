`timescale 1ns/1ps

module rmx_short_packet_tb;

  import rmx_packet_pkg::*;

  localparam int SLOTS = 85;
  localparam int ROUNDS = 4;
  localparam int TICK_CYCLES = 37;
  localparam int APB_TIMEOUT = 200;
  localparam int RESET_CYCLES = 20;
  localparam int FILL_DROPS = 4;
  localparam int GAP_TRIES = 10;
  localparam int DRAIN_LIMIT = 4000;
  localparam int RUN_LIMIT = 100000;
  localparam int SHOWN = 8;

  // packet kinds
  localparam int FILL = 0;
  localparam int SUBJECT = 1;
  localparam int UNKNOWN = 2;
  localparam int SHORT = 3;

  // round kinds: the slot comes free by a grant, or by a dropped packet
  localparam int BY_GRANT = 0;
  localparam int BY_DROP = 1;

  // stream numbers and pids; the lane that fills keeps its packets behind
  // the other lane's, whose budget is far shorter
  localparam bit [3:0] FILL_TID = 4'h1;
  localparam bit [3:0] SUBJECT_TID = 4'h6;
  localparam bit [12:0] FILL_PID = 13'h0100;
  localparam bit [12:0] SUBJECT_PID = 13'h0101;
  localparam bit [12:0] UNKNOWN_PID = 13'h01E5;
  localparam bit [12:0] OUT_PID [2][2] = '{'{13'h0A10, 13'h0B01}, '{13'h0A21, 13'h0B12}};
  localparam int FULL_BUDGETS [2] = '{2000000, 20000};
  localparam int WINNER_BUDGET = 200;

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

  // every packet offered, by its number
  typedef struct {
    packet_t packet;
    int link;
    int kind;
    int round;
    bit [12:0] out_pid;
    longint first_cycle;
    longint last_cycle;
    bit started;
    bit complete;
    bit allocated;
    bit stored;
    int sent;
    bit beat0_right;
    bit others_right;
    string problem;
  } record_t;

  record_t records [$];

  // link sources, one item a cycle
  typedef struct {
    bit idle;
    int number;
    int beat;
  } item_t;

  item_t source [2][$];
  bit presenting [2];
  bit idling [2];
  bit stream_on [2];
  bit gap_request [2];

  function automatic int add_packet(int link, int kind, int round);
    record_t record;
    int number = records.size();
    bit [12:0] pid = kind == SUBJECT ? SUBJECT_PID : kind == UNKNOWN ? UNKNOWN_PID : FILL_PID;
    bit [3:0] tid = kind == SUBJECT ? SUBJECT_TID : FILL_TID;
    record.packet = make_packet(tid, pid, 4'(number), {16'h5A17, 8'(link), 8'(kind), 32'(number)}, 33'({$urandom, $urandom}),
                                9'($urandom_range(0, 299)));
    record.link = link;
    record.kind = kind;
    record.round = round;
    record.out_pid = kind == SUBJECT ? OUT_PID[link][1] : OUT_PID[link][0];
    records.push_back(record);
    for (int b = 0; b < (kind == SHORT ? 1 : 12); b++)
      source[link].push_back('{idle: 1'b0, number: number, beat: b});
    return number;
  endfunction

  function automatic void add_idle(int link, int count);
    for (int i = 0; i < count; i++)
      source[link].push_back('{idle: 1'b1, number: -1, beat: 0});
  endfunction

  function automatic void refill(int link);
    while (stream_on[link] && source[link].size() < 24) begin
      if (gap_request[link]) begin
        add_idle(link, 12);
        gap_request[link] = 1'b0;
      end
      void'(add_packet(link, FILL, -1));
    end
  endfunction

  // time count, one tick in TICK_CYCLES, kept for every cycle
  longint ticks = 64'd123456789012;
  longint cycle;
  bit [41:0] count_during [longint];

  function automatic bit [23:0] reference(longint n);
    return count_during.exists(n) ? lin(count_during[n]) : 24'h0;
  endfunction

  // free slots of each lane as the rules give them: a slot is taken in
  // cycle n0 + 4, a dropped packet's slot is free from n + 6 of its last
  // beat, and a sent packet's from s_k + 21, 8 cycles after its first beat
  int free_slots [2];
  int frees_due [2][longint];
  int allocations [2][$];
  longint allocation_cycles [2][$];

  function automatic void schedule_free(int link, longint when);
    if (frees_due[link].exists(when))
      frees_due[link][when]++;
    else
      frees_due[link][when] = 1;
  endfunction

  function automatic bit frees_pending(int link, longint after);
    longint when;
    if (frees_due[link].last(when))
      return when > after;
    return 1'b0;
  endfunction

  function automatic void dropped_at_end(int number);
    if (records[number].complete && records[number].stored && records[number].kind inside {UNKNOWN, SHORT})
      schedule_free(records[number].link, records[number].last_cycle + 6);
  endfunction

  function automatic void slot_rules(longint n);
    for (int link = 0; link < 2; link++) begin
      if (frees_due[link].exists(n)) begin
        free_slots[link] += frees_due[link][n];
        frees_due[link].delete(n);
      end
      while (allocation_cycles[link].size() > 0 && allocation_cycles[link][0] == n) begin
        int number = allocations[link].pop_front();
        void'(allocation_cycles[link].pop_front());
        records[number].allocated = 1'b1;
        records[number].stored = free_slots[link] > 0;
        if (records[number].stored)
          free_slots[link]--;
        dropped_at_end(number);
      end
    end
  endfunction

  // rounds: a short packet and its subject, each with the rule's view of the lane
  typedef struct {
    int link;
    int kind;
    int short_number;
    int subject_number;
  } round_t;

  round_t rounds [$];
  int armed_link = -1;
  int armed_kind;
  bit round_started;

  function automatic void start_round(int link, int kind);
    round_t round;
    round.link = link;
    round.kind = kind;
    if (kind == BY_GRANT) begin
      add_idle(link, 2);
    end else begin
      add_idle(link, 3);
      void'(add_packet(link, UNKNOWN, rounds.size()));
    end
    round.short_number = add_packet(link, SHORT, rounds.size());
    round.subject_number = add_packet(link, SUBJECT, rounds.size());
    rounds.push_back(round);
    round_started = 1'b1;
    armed_link = -1;
  endfunction

  // output link
  beat_t tx_beats [12];
  int tx_index;
  longint tx_first_cycle;
  int nulls;
  int unidentified;
  string unidentified_text;

  function automatic void packet_left();
    bit [63:0] marker = marker_of(tx_beats[1]);
    int number = int'(marker[31:0]);
    beat_t expected;
    if (marker[63:48] != 16'h5A17 || number >= records.size() || records[number].kind == SHORT) begin
      if (unidentified++ == 0)
        unidentified_text = $sformatf("cycle %0d: %s, beat 1 %032h", tx_first_cycle, describe(tx_beats[0]), tx_beats[1]);
      return;
    end
    records[number].sent++;
    expected = sent_first_beat(records[number].packet.beat[0], records[number].out_pid,
                               reference(tx_first_cycle - 19) - reference(records[number].first_cycle - 19));
    records[number].beat0_right = tx_beats[0] == expected;
    records[number].others_right = 1'b1;
    for (int b = 1; b < 12; b++)
      if (tx_beats[b] != records[number].packet.beat[b])
        records[number].others_right = 1'b0;
    if (!records[number].beat0_right)
      records[number].problem = $sformatf("beat 0 left in cycle %0d as %s, expected %s", tx_first_cycle, describe(tx_beats[0]),
                                          describe(expected));
    else if (!records[number].others_right)
      records[number].problem = $sformatf("beats 1 to 11 differ, left in cycle %0d", tx_first_cycle);
  endfunction

  // every rising edge: sample the cycle that ends, apply the rules, drive the next
  always @(posedge clk) begin
    logic valid [2];
    logic ready [2];
    valid[0] = rxa_tvalid;
    valid[1] = rxb_tvalid;
    ready[0] = rxa_tready;
    ready[1] = rxb_tready;
    count_during[cycle] = time_count;

    // accepted beats
    for (int link = 0; link < 2; link++) begin
      if (presenting[link] && valid[link] === 1'b1 && ready[link] === 1'b1) begin
        automatic item_t item = source[link].pop_front();
        automatic int number = item.number;
        if (item.beat == 0) begin
          records[number].first_cycle = cycle;
          records[number].started = 1'b1;
          allocations[link].push_back(number);
          allocation_cycles[link].push_back(cycle + 4);
        end
        if (item.beat == 11 || records[number].kind == SHORT) begin
          records[number].last_cycle = cycle;
          records[number].complete = 1'b1;
          dropped_at_end(number);
        end
        presenting[link] = 1'b0;
      end
    end

    // output beats; a packet's lane is known from its first beat's pid
    if (tx_tvalid === 1'b1) begin
      if (tx_index == 0)
        tx_first_cycle = cycle;
      tx_beats[tx_index] = tx_tdata;
      if (tx_index == 0 && pid_of(tx_tdata) == 13'h1FFF) begin
        nulls++;
      end else if (tx_index == 0 && armed_link >= 0 && pid_of(tx_tdata) inside {OUT_PID[armed_link][0], OUT_PID[armed_link][1]} &&
                   free_slots[armed_link] == 0 && !frees_pending(armed_link, cycle) && allocations[armed_link].size() == 0 &&
                   source[armed_link].size() == 0) begin
        start_round(armed_link, armed_kind);
      end
      if (tx_index == 1 && pid_of(tx_beats[0]) != 13'h1FFF) begin
        automatic bit [63:0] marker = marker_of(tx_tdata);
        if (marker[63:48] == 16'h5A17 && int'(marker[31:0]) < records.size())
          schedule_free(records[int'(marker[31:0])].link, tx_first_cycle + 8);
      end
      if (tx_index == 11) begin
        if (pid_of(tx_beats[0]) != 13'h1FFF)
          packet_left();
        tx_index = 0;
      end else begin
        tx_index++;
      end
    end else begin
      tx_index = 0;
    end

    slot_rules(cycle);
    cycle++;

    // sources: idle items take their cycle, beats wait for tready
    for (int link = 0; link < 2; link++) begin
      if (idling[link])
        void'(source[link].pop_front());
      refill(link);
      presenting[link] = source[link].size() > 0 && !source[link][0].idle;
      idling[link] = source[link].size() > 0 && source[link][0].idle;
    end
    if (presenting[0]) begin
      rxa_tdata <= records[source[0][0].number].packet.beat[source[0][0].beat];
      rxa_tkeep <= source[0][0].beat == 11 ? 16'h0FFF : 16'hFFFF;
      rxa_tid <= records[source[0][0].number].packet.tid;
      rxa_tlast <= source[0][0].beat == 11 || records[source[0][0].number].kind == SHORT;
    end
    rxa_tvalid <= presenting[0];
    if (presenting[1]) begin
      rxb_tdata <= records[source[1][0].number].packet.beat[source[1][0].beat];
      rxb_tkeep <= source[1][0].beat == 11 ? 16'h0FFF : 16'hFFFF;
      rxb_tid <= records[source[1][0].number].packet.tid;
      rxb_tlast <= source[1][0].beat == 11 || records[source[1][0].number].kind == SHORT;
    end
    rxb_tvalid <= presenting[1];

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

  task automatic configure(int full_link);
    for (int link = 0; link < 2; link++) begin
      bit full = link == full_link;
      apb(1'b1, WINDOW[link] + 16'h000, {1'b1, 14'b0, FILL_TID, FILL_PID});
      apb(1'b1, WINDOW[link] + 16'h100, {11'b0, 1'b1, 1'b0, 6'd0, OUT_PID[link][0]});
      apb(1'b1, WINDOW[link] + 16'h004, {1'b1, 14'b0, SUBJECT_TID, SUBJECT_PID});
      apb(1'b1, WINDOW[link] + 16'h104, {11'b0, 1'b1, 1'b0, 6'd1, OUT_PID[link][1]});
      apb(1'b1, WINDOW[link] + 16'h200, {1'b1, 9'b0, 22'(full ? FULL_BUDGETS[0] : WINNER_BUDGET)});
      apb(1'b1, WINDOW[link] + 16'h204, {1'b1, 9'b0, 22'(full ? FULL_BUDGETS[1] : WINNER_BUDGET)});
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // counters of both links against the rules' outcome of every packet
  int counter_checks;
  int counter_errors;
  string counter_text;

  task automatic check_counters(int full_link, int first_record);
    for (int link = 0; link < 2; link++) begin
      int expected [7] = '{default: 0};
      foreach (records[number]) begin
        if (number < first_record || records[number].link != link || !records[number].started)
          continue;
        case (records[number].kind)
          FILL, SUBJECT: begin
            expected[0] += records[number].stored;
            expected[4] += !records[number].stored;
            expected[6] += records[number].stored;
          end
          UNKNOWN: begin
            expected[2] += records[number].stored;
            expected[4] += !records[number].stored;
          end
          SHORT: expected[1]++;
        endcase
      end
      for (int word = 0; word < 7; word++) begin
        apb(1'b0, COUNTERS[link] + 16'(4 * word), 32'h0);
        counter_checks++;
        if (read_error || read_data !== 32'(expected[word])) begin
          if (counter_errors++ < SHOWN)
            counter_text = {counter_text, $sformatf("; link %s filled, link %s %s read %0d, expected %0d",
                                                    LINK_NAMES[full_link], LINK_NAMES[link], COUNTER_NAMES[word],
                                                    read_error ? -1 : int'(read_data), expected[word])};
        end
      end
    end
  endtask

  // one link's lane filled while the other link wins its slots, then the rounds
  int phases_done;
  string phase_problems;

  task automatic run_phase(int full_link);
    int winner = 1 - full_link;
    int first_record = records.size();
    int first_round = rounds.size();
    longint limit;

    rst_n <= 1'b0;
    wait_cycles(RESET_CYCLES);
    rst_n <= 1'b1;
    for (int link = 0; link < 2; link++) begin
      free_slots[link] = SLOTS;
      frees_due[link].delete();
      allocations[link].delete();
      allocation_cycles[link].delete();
    end
    wait (rxa_tready === 1'b1 && rxb_tready === 1'b1);
    configure(full_link);

    // fill until the rules have turned packets away for want of a slot
    stream_on[winner] = 1'b1;
    wait_cycles(24);
    stream_on[full_link] = 1'b1;
    limit = cycle + 4000;
    while (cycle < limit) begin
      int drops = 0;
      foreach (records[number])
        if (number >= first_record && records[number].link == full_link && records[number].allocated && !records[number].stored)
          drops++;
      if (drops >= FILL_DROPS)
        break;
      wait_cycles(1);
    end
    stream_on[full_link] = 1'b0;
    while (source[full_link].size() > 0)
      wait_cycles(1);
    wait_cycles(8);

    // each round waits for a slot of the filled lane's own, which a gap in
    // the other link's stream gives it
    for (int round = 0; round < ROUNDS; round++) begin
      int tries = 0;
      round_started = 1'b0;
      armed_kind = round % 2 == 0 ? BY_GRANT : BY_DROP;
      armed_link = full_link;
      while (!round_started && tries < GAP_TRIES) begin
        gap_request[winner] = 1'b1;
        tries++;
        limit = cycle + 60;
        while (!round_started && cycle < limit)
          wait_cycles(1);
      end
      if (!round_started) begin
        armed_link = -1;
        phase_problems = {phase_problems, $sformatf("; link %s round %0d: the lane had no slot of its own after %0d gaps",
                                                    LINK_NAMES[full_link], round, GAP_TRIES)};
        break;
      end
      while (source[full_link].size() > 0)
        wait_cycles(1);
      wait_cycles(30);
    end

    // everything stored leaves once the winning link stops
    stream_on[winner] = 1'b0;
    limit = cycle + DRAIN_LIMIT;
    while (cycle < limit) begin
      bit waiting = 1'b0;
      foreach (records[number])
        if (number >= first_record && records[number].stored && records[number].kind inside {FILL, SUBJECT} && records[number].sent == 0)
          waiting = 1'b1;
      if (!waiting)
        break;
      wait_cycles(1);
    end
    wait_cycles(40);
    check_counters(full_link, first_record);
    phases_done++;
  endtask

  bit finished;

  initial begin
    void'($urandom(1));
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    run_phase(0);
    run_phase(1);
    finished = 1'b1;
    $finish;
  end

  initial begin
    #(1.0 * RUN_LIMIT);
    $display("short packet: watchdog after %0d cycles", RUN_LIMIT);
    $finish;
  end

  function automatic void result(string name, bit passed, string figure);
    $display("%s  %s: %s", passed ? "PASS" : "FAIL", name, figure);
  endfunction

  final begin
    int reached [2];
    int right [2];
    int total [2];
    string subject_text [2];
    automatic int fills_sent = 0;
    automatic int fills_wrong = 0;
    automatic int lost = 0;
    automatic int twice = 0;
    string fill_text;

    // the rules' view of each round: the short packet finds no free slot in
    // n + 4, and the subject takes the one that comes free in n + 5
    foreach (rounds[index]) begin
      automatic int link = rounds[index].link;
      automatic record_t short_packet = records[rounds[index].short_number];
      automatic record_t subject = records[rounds[index].subject_number];
      total[link]++;
      if (short_packet.allocated && !short_packet.stored && subject.stored && subject.first_cycle == short_packet.first_cycle + 1)
        reached[link]++;
      if (subject.sent == 1 && subject.beat0_right && subject.others_right) begin
        right[link]++;
      end else if (subject_text[link] == "") begin
        subject_text[link] = $sformatf("round %0d (%s), short packet in cycle %0d: %s", total[link] - 1,
                                       rounds[index].kind == BY_GRANT ? "slot freed by a grant" : "slot freed by a drop",
                                       short_packet.first_cycle,
                                       subject.sent == 0 ? "never sent" : subject.sent > 1 ? "sent more than once" : subject.problem);
      end
    end
    foreach (records[number]) begin
      if (records[number].kind == UNKNOWN && records[number].sent > 0)
        unidentified++;
      if (records[number].kind != FILL)
        continue;
      if (records[number].sent > 1)
        twice++;
      if (records[number].stored && records[number].sent == 0)
        lost++;
      if (records[number].sent > 0) begin
        fills_sent++;
        if (!records[number].beat0_right || !records[number].others_right) begin
          if (fills_wrong++ == 0)
            fill_text = $sformatf(", first link %s packet %0d: %s", LINK_NAMES[records[number].link], number, records[number].problem);
        end
      end
    end

    result("lane full at each short packet", finished && phases_done == 2 && phase_problems == "" &&
           total[0] == ROUNDS && total[1] == ROUNDS && reached[0] == ROUNDS && reached[1] == ROUNDS,
           $sformatf("link A %0d of %0d rounds, link B %0d of %0d, in which the rules leave no free slot at the short packet and one at its successor%s",
                     reached[0], ROUNDS, reached[1], ROUNDS, phase_problems));
    for (int link = 0; link < 2; link++)
      result($sformatf("link %s short packet then packet", LINK_NAMES[link]), finished && total[link] == ROUNDS && right[link] == ROUNDS,
             right[link] == total[link] && total[link] > 0 ?
               $sformatf("%0d of %0d packets after a one-beat packet sent with their own beat 0, output PID and restamped PCR",
                         right[link], total[link]) :
               $sformatf("%0d of %0d rounds right; first wrong %s", right[link], total[link], subject_text[link]));
    result("other packets", finished && fills_sent > 2 * SLOTS && fills_wrong == 0 && lost == 0 && twice == 0 && unidentified == 0,
           $sformatf("%0d filling packets sent, %0d wrong, %0d stored and never sent, %0d sent twice, %0d sent packets unknown to the bench%s%s",
                     fills_sent, fills_wrong, lost, twice, unidentified, fill_text,
                     unidentified > 0 ? {", first ", unidentified_text} : ""));
    result("counters", finished && counter_checks == 28 && counter_errors == 0 && apb_failures == 0,
           $sformatf("%0d of %0d counter words as the rules give them, %0d accesses failed%s%s", counter_checks - counter_errors,
                     counter_checks, apb_failures, apb_failures > 0 ? {", first ", first_apb_failure} : "", counter_text));
    $display("note  short packet: %0d cycles, %0d packets offered, %0d null packets", cycle, records.size(), nulls);
  end

endmodule
