`timescale 1ns/1ps

module rmx_lookup_tag_tb;

  import rmx_pkg::*;
  import rmx_packet_pkg::*;

  localparam int RESET_CYCLES = 8;
  localparam int ENTRIES = 6;
  localparam int LENGTHS [4] = '{1, 2, 3, 12};
  localparam int TAIL_IDLE = 12;
  localparam int JUDGE_DELAY = 8;
  localparam int DRAIN_LIMIT = 3000;
  localparam int RUN_LIMIT = 1000000;
  localparam int SHOWN = 4;
  localparam bit [3:0] TID = 4'h3;
  localparam bit [21:0] BUDGET = 22'd5000;

  // spaces of the lane window
  localparam bit [1:0] KEY_SPACE = 2'd0;
  localparam bit [1:0] RESULT_SPACE = 2'd1;
  localparam bit [1:0] PROGRAM_SPACE = 2'd2;

  logic                         clk = 1'b0;
  logic                         rst = 1'b1;
  logic                         test_mode = 1'b0;
  logic                         scan_en = 1'b0;
  logic                         rx_valid = 1'b0;
  logic [127:0]                 rx_data = '0;
  logic [15:0]                  rx_keep = '0;
  logic [3:0]                   rx_tid = '0;
  logic                         rx_last = 1'b0;
  logic                         rx_ready;
  logic [TIME_BITS-1:0]         arrival_ref = '0;
  logic [3:0]                   slot_cycle = '0;
  logic [TIME_BITS-1:0]         slot_sample = '0;
  logic                         offer_valid;
  logic [TIME_BITS-1:0]         offer_key;
  logic                         grant = 1'b0;
  logic [127:0]                 beat_data;
  logic                         pcr_valid;
  logic [OFFSET_BASE_BITS-1:0]  offset_base;
  logic [OFFSET_EXT_BITS-1:0]   offset_ext;
  logic                         cfg_req = 1'b0;
  logic                         cfg_write = 1'b0;
  logic [CFG_ADDR_BITS-1:0]     cfg_addr = '0;
  logic [31:0]                  cfg_wdata = '0;
  logic [31:0]                  cfg_rdata;
  logic                         ev_accepted;
  logic                         ev_framing;
  logic                         ev_unknown_pid;
  logic                         ev_unconfigured;
  logic                         ev_buffer_full;
  logic                         ev_late_drop;
  logic                         bist_start = 1'b0;
  logic                         bist_busy;
  logic                         bist_done;
  logic                         bist_fail;

  rmx_lane dut (.*);

  always #0.5 clk = ~clk;

  // the lane's slot cycle during cycle n is n mod 12, so its port carries
  // the next cycle's value
  longint cycle;

  function automatic int lane_slot_cycle(longint n);
    return int'(n % SLOT_CYCLES);
  endfunction

  // cam entries: key, output pid and program
  function automatic bit [12:0] input_pid(int entry);
    return 13'h0100 + 13'(entry);
  endfunction

  function automatic bit [12:0] output_pid(int entry);
    return 13'h1000 + 13'(entry) * 13'h0111;
  endfunction

  function automatic bit [20:0] result_word(int entry);
    return {1'b1, 1'b0, 6'(entry), output_pid(entry)};
  endfunction

  // every packet offered, by its number; cycles are those in which the
  // ingest sees the beat, one after the lane's port
  typedef struct {
    packet_t packet;
    int length;
    int entry;
    int point;
    longint first_cycle;
    longint last_cycle;
    bit lookup_seen;
    bit tag;
    bit allocated;
    int slot;
    int beat0_writes;
    bit judged;
    int sent;
  } record_t;

  record_t records [$];
  int first_at [longint];
  int allocation_at [longint];
  int judge_at [longint];

  // sweep points: the register access falls in cycle delay after the first
  // packet's first beat, then three packets and a closing packet
  typedef struct {
    int delay;
    int lengths [3];
    int gaps [3];
    int first_number;
  } sequence_t;

  sequence_t sequences [$];
  int next_sequence;

  function automatic void plan_sweep();
    for (int delay = 0; delay < SLOT_CYCLES; delay++)
      for (int a = 0; a < 4; a++)
        for (int b = 0; b < 4; b++)
          for (int c = 0; c < 4; c++)
            for (int gaps = 0; gaps < 8; gaps++) begin
              sequence_t point;
              point.delay = delay;
              point.lengths = '{LENGTHS[a], LENGTHS[b], LENGTHS[c]};
              point.gaps = '{gaps & 1, (gaps >> 1) & 1, (gaps >> 2) & 1};
              sequences.push_back(point);
            end
  endfunction

  // link source, one item a cycle
  typedef struct {
    bit idle;
    int number;
    int beat;
  } item_t;

  item_t source [$];

  function automatic void add_idle(int count);
    for (int i = 0; i < count; i++)
      source.push_back('{idle: 1'b1, number: -1, beat: 0});
  endfunction

  function automatic int add_packet(int length, int point);
    record_t record;
    int number = records.size();
    longint port_cycle = cycle + source.size();
    record.entry = number % ENTRIES;
    record.packet = make_packet(TID, input_pid(record.entry), 4'(number), {16'h7A61, 16'(point), 32'(number)},
                                33'({$urandom, $urandom}), 9'($urandom_range(0, 299)));
    record.length = length;
    record.point = point;
    record.first_cycle = port_cycle + 1;
    record.last_cycle = port_cycle + length;
    records.push_back(record);
    first_at[record.first_cycle] = number;
    allocation_at[record.first_cycle + 3] = number;
    if (length == BEATS)
      judge_at[record.last_cycle + JUDGE_DELAY] = number;
    for (int b = 0; b < length; b++)
      source.push_back('{idle: 1'b0, number: number, beat: b});
    return number;
  endfunction

  // the first beat reaches the port in the slot cycle that puts the access
  // of slot cycle 7 at the wanted delay after it at the ingest
  function automatic void add_sequence(int index);
    int wanted = (6 - sequences[index].delay + SLOT_CYCLES) % SLOT_CYCLES;
    int align = 0;
    while (lane_slot_cycle(cycle + source.size() + align) != wanted)
      align++;
    add_idle(align);
    sequences[index].first_number = records.size();
    for (int i = 0; i < 3; i++) begin
      void'(add_packet(sequences[index].lengths[i], index));
      add_idle(sequences[index].gaps[i]);
    end
    void'(add_packet(BEATS, index));
    add_idle(TAIL_IDLE);
  endfunction

  // beat 0 as the buffer must hold it: the packet's own output pid in
  // bytes 1 and 2
  function automatic beat_t own_first_beat(int number);
    beat_t beat = records[number].packet.beat[0];
    bit [12:0] pid = output_pid(records[number].entry);
    beat[12:8] = pid[12:8];
    beat[23:16] = pid[7:0];
    return beat;
  endfunction

  function automatic beat_t expected_beat(int number, int b);
    return b == 0 ? own_first_beat(number) : records[number].packet.beat[b];
  endfunction

  function automatic string name_of(int number);
    automatic sequence_t point = sequences[records[number].point];
    return $sformatf("packet %0d (%0d beats, packet %0d of sweep point: access %0d cycles after the first packet, lengths %0d %0d %0d 12, gaps %0d %0d %0d)",
                     number, records[number].length, number - point.first_number, point.delay, point.lengths[0],
                     point.lengths[1], point.lengths[2], point.gaps[0], point.gaps[1], point.gaps[2]);
  endfunction

  function automatic void note(ref int count, ref string text, input string problem);
    if (count++ < SHOWN)
      text = {text, "; ", problem};
  endfunction

  // buffer as written by the ingest, and the packet that holds each slot
  beat_t buffer [4][256];
  int owner [int];

  int beat0_write_count;
  int beat0_errors;
  string beat0_text;

  task automatic watch_allocation(longint now);
    int number;
    if (!allocation_at.exists(now))
      return;
    number = allocation_at[now];
    if (dut.alloc_ok === 1'b1) begin
      records[number].allocated = 1'b1;
      records[number].slot = int'(dut.alloc_slot);
      owner[records[number].slot] = number;
    end
  endtask

  task automatic watch_writes(longint now);
    for (int bank = 0; bank < 4; bank++) begin
      if (dut.write_enable[bank] === 1'b1) begin
        automatic int row = int'(dut.write_row[bank]);
        automatic int slot = row / 3;
        automatic int beat = 4 * (row % 3) + bank;
        automatic beat_t data = dut.write_data[bank];
        buffer[bank][row] = data;
        if (beat != 0)
          continue;
        beat0_write_count++;
        if (!owner.exists(slot)) begin
          note(beat0_errors, beat0_text, $sformatf("cycle %0d: beat 0 written to slot %0d, which no packet holds, as %s", now, slot,
                                                   describe(data)));
        end else if (records[owner[slot]].length == 1) begin
          note(beat0_errors, beat0_text, $sformatf("cycle %0d: beat 0 written as %s to slot %0d of one-beat %s", now, describe(data),
                                                   slot, name_of(owner[slot])));
        end else begin
          automatic int number = owner[slot];
          records[number].beat0_writes++;
          if (data !== own_first_beat(number))
            note(beat0_errors, beat0_text, $sformatf("cycle %0d: beat 0 of %s written as %s, expected %s", now, name_of(number),
                                                     describe(data), describe(own_first_beat(number))));
        end
      end
    end
  endtask

  // accepted packets, once their last beat is written
  int judged;
  int accepted_errors;
  string accepted_text;

  task automatic judge(longint now);
    int number;
    int wrong = 0;
    if (!judge_at.exists(now))
      return;
    number = judge_at[now];
    records[number].judged = 1'b1;
    judged++;
    if (!records[number].allocated) begin
      note(accepted_errors, accepted_text, $sformatf("%s found no slot", name_of(number)));
      return;
    end
    for (int b = 0; b < BEATS; b++)
      if (buffer[b % 4][3 * records[number].slot + b / 4] !== expected_beat(number, b))
        wrong++;
    if (records[number].beat0_writes != 1 || wrong > 0)
      note(accepted_errors, accepted_text, $sformatf("%s in slot %0d: beat 0 written %0d times, %0d of 12 beats wrong in the buffer, beat 0 there %s",
                                                     name_of(number), records[number].slot, records[number].beat0_writes, wrong,
                                                     describe(buffer[0][3 * records[number].slot])));
  endtask

  // lookups and results at the ingest's ports: the cam answers in order,
  // and a result that carries the tag of the packet whose beat 0 is held
  // is taken by the ingest as that packet's own
  typedef struct {
    int number;
    longint cycle;
  } lookup_t;

  lookup_t outstanding [$];
  int held = -1;
  int lookups;
  int results;
  int result_errors;
  string result_text;
  int delayed_after_first;
  int delayed_across_short;
  int delayed_across_short_accepted;

  task automatic watch_lookups(longint now);
    if (dut.lookup_valid === 1'b1) begin
      if (!first_at.exists(now) || records[first_at[now]].length == 1) begin
        note(result_errors, result_text, $sformatf("cycle %0d: a lookup with no first beat of a packet longer than one beat", now));
      end else begin
        automatic int number = first_at[now];
        records[number].lookup_seen = 1'b1;
        records[number].tag = dut.lookup_tag;
        outstanding.push_back('{number: number, cycle: now});
        lookups++;
      end
    end else if (first_at.exists(now) && records[first_at[now]].length > 1) begin
      note(result_errors, result_text, $sformatf("cycle %0d: no lookup for the first beat of %s", now, name_of(first_at[now])));
    end

    if (dut.cam_strobe === 1'b1) begin
      results++;
      if (outstanding.size() == 0) begin
        note(result_errors, result_text, $sformatf("cycle %0d: a result with no lookup outstanding", now));
      end else begin
        automatic lookup_t answered = outstanding.pop_front();
        automatic int number = answered.number;
        if (dut.cam_tag !== records[number].tag || dut.cam_hit !== 1'b1 || dut.cam_pid !== output_pid(records[number].entry))
          note(result_errors, result_text, $sformatf("cycle %0d: the result of %s reads tag %b hit %b pid 0x%04h, expected tag %b and pid 0x%04h",
                                                     now, name_of(number), dut.cam_tag, dut.cam_hit, dut.cam_pid,
                                                     records[number].tag, output_pid(records[number].entry)));
        if (held >= 0 && held != number && records[held].length > 1) begin
          automatic bit across_short = 1'b0;
          for (int between = number + 1; between < held; between++)
            if (records[between].length == 1)
              across_short = 1'b1;
          if (now - answered.cycle > 3) begin
            delayed_after_first++;
            if (across_short) begin
              delayed_across_short++;
              if (records[held].length == BEATS)
                delayed_across_short_accepted++;
            end
          end
          if (dut.cam_tag === records[held].tag)
            note(result_errors, result_text, $sformatf("cycle %0d: the result of %s, looked up in cycle %0d, carries tag %b of %s, whose beat 0 is held since cycle %0d",
                                                       now, name_of(number), answered.cycle, dut.cam_tag, name_of(held),
                                                       records[held].first_cycle));
        end
      end
    end

    if (first_at.exists(now))
      held = records[first_at[now]].length > 1 ? first_at[now] : -1;
  endtask

  // the ingest's decisions at the lane's ports
  int events [6];

  task automatic watch_events();
    events[0] += ev_accepted === 1'b1;
    events[1] += ev_framing === 1'b1;
    events[2] += ev_unknown_pid === 1'b1;
    events[3] += ev_unconfigured === 1'b1;
    events[4] += ev_buffer_full === 1'b1;
    events[5] += ev_late_drop === 1'b1;
  endtask

  // grants of every offer, and the packet read out of the lane
  bit grant_at [longint];
  longint capture_starts [$];
  bit capturing;
  int capture_index;
  beat_t sent_beats [12];
  int sent_total;
  int sent_errors;
  string sent_text;
  int stray_beats;

  function automatic void packet_sent(longint now);
    bit [63:0] marker = marker_of(sent_beats[1]);
    int number = int'(marker[31:0]);
    int wrong = 0;
    sent_total++;
    if (marker[63:48] != 16'h7A61 || number >= records.size()) begin
      note(sent_errors, sent_text, $sformatf("cycle %0d: a packet unknown to the bench, %s", now, describe(sent_beats[0])));
      return;
    end
    records[number].sent++;
    for (int b = 0; b < BEATS; b++)
      if (sent_beats[b] !== expected_beat(number, b))
        wrong++;
    if (wrong > 0)
      note(sent_errors, sent_text, $sformatf("%s left in cycle %0d with %0d beats wrong, beat 0 %s, expected %s", name_of(number),
                                             now, wrong, describe(sent_beats[0]), describe(own_first_beat(number))));
  endfunction

  task automatic watch_output(longint now);
    if (lane_slot_cycle(now) == 3 && offer_valid === 1'b1)
      grant_at[now + 2] = 1'b1;
    if (!capturing && capture_starts.size() > 0 && capture_starts[0] == now) begin
      void'(capture_starts.pop_front());
      capturing = 1'b1;
      capture_index = 0;
    end
    if (capturing) begin
      sent_beats[capture_index] = beat_data;
      capture_index++;
      if (capture_index == BEATS) begin
        packet_sent(now);
        capturing = 1'b0;
      end
    end else if (beat_data !== '0) begin
      stray_beats++;
    end
  endtask

  // register accesses, one a slot in slot cycle 5 at the port
  typedef struct {
    bit write;
    bit [1:0] space;
    bit [5:0] index;
    bit [31:0] data;
  } access_t;

  access_t accesses [$];
  bit [31:0] read_due [longint];
  int sweep_accesses;
  int reads;
  int read_errors;
  string read_text;

  function automatic void configure();
    for (int entry = 0; entry < ENTRIES; entry++) begin
      accesses.push_back('{write: 1'b1, space: KEY_SPACE, index: 6'(entry), data: {1'b1, 14'd0, TID, input_pid(entry)}});
      accesses.push_back('{write: 1'b1, space: RESULT_SPACE, index: 6'(entry), data: {11'd0, result_word(entry)}});
      accesses.push_back('{write: 1'b1, space: PROGRAM_SPACE, index: 6'(entry), data: {1'b1, 9'd0, BUDGET}});
    end
  endfunction

  // in the sweep every slot has an access to the cam results, a read or a
  // write of the value it holds, so that each lookup can meet one
  function automatic access_t sweep_access();
    int entry = (sweep_accesses / 2) % ENTRIES;
    bit write = sweep_accesses % 2;
    sweep_accesses++;
    return '{write: write, space: RESULT_SPACE, index: 6'(entry), data: {11'd0, result_word(entry)}};
  endfunction

  task automatic watch_reads(longint now);
    if (!read_due.exists(now))
      return;
    reads++;
    if (cfg_rdata !== read_due[now])
      note(read_errors, read_text, $sformatf("cycle %0d: read %08h, expected %08h", now, cfg_rdata, read_due[now]));
    read_due.delete(now);
  endtask

  // run state
  bit configured;
  bit sweeping;
  bit finished;
  int ready_drops;

  always @(posedge clk) begin
    automatic longint now = cycle;
    if (configured) begin
      if (rx_ready !== 1'b1)
        ready_drops++;
      watch_allocation(now);
      watch_writes(now);
      watch_lookups(now);
      watch_events();
      watch_output(now);
      watch_reads(now);
      judge(now);
    end
    cycle++;

    // next cycle's inputs
    rst <= cycle < RESET_CYCLES;
    slot_cycle <= 4'(lane_slot_cycle(cycle + 1));

    cfg_req <= 1'b0;
    if (cycle > RESET_CYCLES + 16 && lane_slot_cycle(cycle) == 5) begin
      automatic access_t access;
      automatic bit issue = 1'b1;
      if (accesses.size() > 0)
        access = accesses.pop_front();
      else if (configured)
        access = sweep_access();
      else
        issue = 1'b0;
      if (!issue)
        configured = 1'b1;
      if (issue) begin
        cfg_req <= 1'b1;
        cfg_write <= access.write;
        cfg_addr <= {access.space, access.index};
        cfg_wdata <= access.data;
        if (!access.write && configured)
          read_due[cycle + 4] = {11'd0, result_word(access.index)};
      end
    end

    grant <= grant_at.exists(cycle);
    if (grant_at.exists(cycle)) begin
      capture_starts.push_back(cycle + 6);
      grant_at.delete(cycle);
    end

    if (configured && source.size() == 0 && next_sequence < sequences.size() && cycle > RESET_CYCLES + 16) begin
      sweeping = 1'b1;
      add_sequence(next_sequence);
      next_sequence++;
    end
    if (source.size() > 0) begin
      automatic item_t item = source.pop_front();
      rx_valid <= !item.idle;
      if (!item.idle) begin
        rx_data <= records[item.number].packet.beat[item.beat];
        rx_keep <= item.beat == BEATS - 1 ? 16'h0FFF : 16'hFFFF;
        rx_tid <= records[item.number].packet.tid;
        rx_last <= item.beat == records[item.number].length - 1;
      end
    end else begin
      rx_valid <= 1'b0;
    end
  end

  // finish once the sweep is sent and everything stored has left
  initial begin
    automatic longint limit;
    void'($urandom(1));
    plan_sweep();
    configure();
    wait (sweeping);
    wait (next_sequence == sequences.size() && source.size() == 0);
    limit = cycle + DRAIN_LIMIT;
    while (cycle < limit) begin
      automatic bit waiting = 1'b0;
      foreach (records[number])
        if (records[number].length == BEATS && records[number].sent == 0)
          waiting = 1'b1;
      if (!waiting)
        break;
      @(negedge clk);
    end
    repeat (40) @(negedge clk);
    finished = 1'b1;
    $finish;
  end

  initial begin
    #(1.0 * RUN_LIMIT);
    $display("lookup tag: watchdog after %0d cycles", RUN_LIMIT);
    $finish;
  end

  function automatic void result(string name, bit passed, string figure);
    $display("%s  %s: %s", passed ? "PASS" : "FAIL", name, figure);
  endfunction

  final begin
    automatic int full = 0;
    automatic int short_packets = 0;
    automatic int unsent = 0;
    automatic int twice = 0;
    automatic int unjudged = 0;
    automatic int accepted_wrong = accepted_errors;
    foreach (records[number]) begin
      if (records[number].length == BEATS) begin
        full++;
        unsent += records[number].sent == 0;
        twice += records[number].sent > 1;
        unjudged += !records[number].judged;
      end else begin
        short_packets++;
      end
    end

    result("sweep", finished && next_sequence == sequences.size() && sequences.size() == SLOT_CYCLES * 64 * 8 && ready_drops == 0 &&
           delayed_across_short > 0 && delayed_across_short_accepted > 0,
           $sformatf("%0d of %0d sweep points run, tready low in %0d cycles; %0d results held up by the access past a later packet's first beat, %0d of them across a one-beat packet, %0d of those with a 12-beat packet held",
                     next_sequence, sequences.size(), ready_drops, delayed_after_first, delayed_across_short,
                     delayed_across_short_accepted));
    result("own lookup results", finished && result_errors == 0 && lookups > 0 && lookups == results && outstanding.size() == 0,
           $sformatf("%0d lookups, %0d results, %0d problems%s", lookups, results, result_errors, result_text));
    result("beat 0 writes", finished && beat0_errors == 0 && beat0_write_count >= full,
           $sformatf("%0d beat-0 writes, %0d wrong%s", beat0_write_count, beat0_errors, beat0_text));
    result("accepted packets", finished && accepted_wrong == 0 && unjudged == 0 && judged == full,
           $sformatf("%0d of %0d 12-beat packets with beat 0 written once and all 12 beats right in their slot%s",
                     judged - accepted_wrong, full, accepted_text));
    result("packets sent", finished && sent_errors == 0 && unsent == 0 && twice == 0 && stray_beats == 0 && sent_total == full,
           $sformatf("%0d of %0d 12-beat packets read out, %0d wrong, %0d never, %0d twice, %0d cycles with stray beat data%s",
                     sent_total, full, sent_errors, unsent, twice, stray_beats, sent_text));
    result("decisions", finished && events[0] == full && events[1] == short_packets && events[2] == 0 && events[3] == 0 &&
           events[4] == 0 && events[5] == 0,
           $sformatf("accepted %0d of %0d, framing error %0d of %0d, unknown PID %0d, unconfigured %0d, buffer full %0d, late drop %0d",
                     events[0], full, events[1], short_packets, events[2], events[3], events[4], events[5]));
    result("register reads", finished && reads > 0 && read_errors == 0,
           $sformatf("%0d reads of the cam results, %0d wrong%s", reads, read_errors, read_text));
    $display("note  lookup tag: %0d cycles, %0d packets, %0d register accesses in the sweep", cycle, records.size(), sweep_accesses);
  end

endmodule
