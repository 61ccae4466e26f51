package rmx_model_pkg;

  import rmx_pkg::*;

  localparam int LINKS = 2;
  localparam int TIME_MASK = (1 << TIME_BITS) - 1;
  localparam int HISTORY = 4096;
  localparam int COUNTERS = 15;
  localparam int COUNTER_SLACK = 24;
  localparam int MEMORY_FAILS_WORD = 255;

  // drop reasons, in counting order
  localparam int KEPT = 0;
  localparam int DROP_FRAMING = 1;
  localparam int DROP_FULL = 2;
  localparam int DROP_UNKNOWN = 3;
  localparam int DROP_UNCONFIGURED = 4;

  // counter words
  localparam int COUNT_ACCEPTED = 0;
  localparam int COUNT_FRAMING = 1;
  localparam int COUNT_UNKNOWN = 2;
  localparam int COUNT_UNCONFIGURED = 3;
  localparam int COUNT_FULL = 4;
  localparam int COUNT_LATE = 5;
  localparam int COUNT_SENT = 6;
  localparam int COUNT_NULLS = 14;

  typedef struct packed {
    bit valid;
    bit ready;
    bit [127:0] data;
    bit [15:0] keep;
    bit [3:0] tid;
    bit last;
  } link_beat_t;

  typedef struct packed {
    bit valid;
    bit [127:0] data;
    bit [15:0] keep;
    bit last;
    bit user;
  } tx_beat_t;

  class rmx_packet;
    int id;
    int lane;
    longint first_cycle;
    longint last_cycle;
    bit [7:0] bytes [192];
    int beats;
    bit keep_ok;
    bit [3:0] stream;
    bit has_slot;
    bit took;
    int lookup_reason;
    int reason;
    int program_id;
    bit [12:0] out_pid;
    bit pcr_pid;
    bit [23:0] arrival;
    bit [23:0] deadline;

    function bit [12:0] pid();
      return {bytes[1][4:0], bytes[2]};
    endfunction

    function bit carries_pcr();
      return bytes[3][5] && bytes[4] >= 8'd7 && bytes[5][4];
    endfunction

    function bit discontinuity();
      return bytes[3][5] && bytes[4] >= 8'd1 && bytes[5][7];
    endfunction

    // a set transport error indicator is dropped as a wrong sync byte is
    function bit framing_ok();
      return beats == BEATS && bytes[0] == 8'h47 && !bytes[1][7] && keep_ok;
    endfunction
  endclass

  class rmx_fifo;
    rmx_packet items [$];

    function int size();
      return items.size();
    endfunction

    function rmx_packet head();
      return items[0];
    endfunction

    function rmx_packet pop();
      rmx_packet packet;
      packet = items[0];
      items.delete(0);
      return packet;
    endfunction

    function void push(rmx_packet packet);
      items.push_back(packet);
    endfunction

    function void clear();
      items = {};
    endfunction
  endclass

  // cycles at which buffer slots become free
  class rmx_frees;
    longint items [$];

    function void push(longint n);
      items.push_back(n);
    endfunction

    function int release_until(longint n);
      longint pending [$];
      int count = 0;
      foreach (items[i]) begin
        if (items[i] <= n)
          count++;
        else
          pending.push_back(items[i]);
      end
      items = pending;
      return count;
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  // event cycles of one counter since its last clear; maybe events need not be counted
  class rmx_counter;
    longint sure [$];
    longint maybe [$];
    longint clear_start;
    longint clear_end;

    function void add(longint n);
      sure.push_back(n);
    endfunction

    function void add_maybe(longint n);
      maybe.push_back(n);
    endfunction

    function void mark_uncertain(longint from);
      longint kept [$];
      foreach (sure[i]) begin
        if (sure[i] >= from)
          maybe.push_back(sure[i]);
        else
          kept.push_back(sure[i]);
      end
      sure = kept;
    endfunction

    function void clear(longint start_cycle, longint end_cycle, longint slack);
      longint kept [$];
      longint kept_maybe [$];
      foreach (sure[i])
        if (sure[i] >= start_cycle - slack)
          kept.push_back(sure[i]);
      foreach (maybe[i])
        if (maybe[i] >= start_cycle - slack)
          kept_maybe.push_back(maybe[i]);
      sure = kept;
      maybe = kept_maybe;
      clear_start = start_cycle;
      clear_end = end_cycle;
    endfunction

    function void reset(longint n);
      sure.delete();
      maybe.delete();
      clear_start = n;
      clear_end = n;
    endfunction

    function void range(longint start_cycle, longint end_cycle, longint slack, output longint low, output longint high);
      low = 0;
      high = 0;
      foreach (sure[i]) begin
        if (sure[i] > clear_end + slack && sure[i] < start_cycle - slack)
          low++;
        if (sure[i] >= clear_start - slack && sure[i] <= end_cycle + slack)
          high++;
      end
      foreach (maybe[i])
        if (maybe[i] >= clear_start - slack && maybe[i] <= end_cycle + slack)
          high++;
    endfunction

    function longint total();
      return sure.size();
    endfunction
  endclass

  class rmx_slot;
    longint number;
    int lane;
    int program_id;
    bit [7:0] bytes [192];
  endclass

  class rmx_model;

    string name = "model";
    int verbose;
    int errors;
    int max_errors = 20;
    bit quiet;

    // lane configuration
    bit [31:0] cam_key [LINKS][CAM_ENTRIES];
    bit [20:0] cam_result [LINKS][CAM_ENTRIES];
    bit cam_written [LINKS][CAM_ENTRIES];
    bit program_configured [LINKS][PROGRAMS_PER_LINK];
    bit [21:0] program_budget [LINKS][PROGRAMS_PER_LINK];

    // configuration of link b before its last isolation
    bit [31:0] saved_key [CAM_ENTRIES];
    bit [20:0] saved_result [CAM_ENTRIES];
    bit saved_written [CAM_ENTRIES];
    bit saved_configured [PROGRAMS_PER_LINK];
    bit [21:0] saved_budget [PROGRAMS_PER_LINK];
    int saved_count [PROGRAMS_PER_LINK];
    int saved_drift [PROGRAMS_PER_LINK];

    // program clocks
    int clock_count [LINKS][PROGRAMS_PER_LINK];
    int clock_drift [LINKS][PROGRAMS_PER_LINK];
    bit [23:0] clock_pcr [LINKS][PROGRAMS_PER_LINK];
    bit [23:0] clock_arrival [LINKS][PROGRAMS_PER_LINK];

    // queues and buffer
    rmx_fifo queue [LINKS * PROGRAMS_PER_LINK];
    int free_slots [LINKS];
    rmx_frees free_at [LINKS];
    rmx_packet receiving [LINKS];
    rmx_fifo take_list [LINKS];
    rmx_fifo commit_list [LINKS];
    int packet_count;

    // slot grid and output
    bit aligned;
    longint first_slot;
    longint next_step;
    rmx_slot slots [longint];
    longint packets_sent;
    longint nulls_sent;
    longint slots_done;

    // history of inputs
    bit [23:0] time_history [HISTORY];
    bit isolate_history [HISTORY];
    bit isolate_now;
    longint last_cycle;

    // resets
    bit in_reset;
    longint reset_cycle;
    longint release_cycle;
    longint reset_starts [$];
    longint reset_ends [$];
    longint isolate_rises [$];
    longint isolate_falls [$];

    // ready expectation: 0 low, 1 high, 2 free until seen high, 3 free
    int ready_state [LINKS];
    longint ready_from [LINKS];
    longint ready_deadline [LINKS];

    // memory test: 0 idle, 1 running, 2 done
    int bist_state [LINKS];
    longint bist_start [LINKS];

    // memory test results: the map that a test leaves, which is 0 unless the
    // bench plants a stuck bit in the SRAM models
    bit [6:0] planted_fails [LINKS];
    bit [6:0] memory_fails [LINKS];
    bit [6:0] saved_fails;

    // counters
    rmx_counter counters [COUNTERS];

    // statistics
    int late_drops [LINKS];
    int shadowed_drops [LINKS];
    int crowded_drops [LINKS];
    int restamps;
    int drifted_restamps;
    int zeroed_beats;
    int ties;
    int edge_offers;
    int edge_lates;
    int isolated_offers;

    // link b power lost (STATUS[1]): the cycles in which the registered
    // isolation or the core reset sets it, and the cycles in which the last
    // CTRL[2] write may have been issued
    longint lost_set_first [$];
    longint lost_set_last [$];
    longint lost_clear_first;
    longint lost_clear_last;
    int lost_sure_set;
    int lost_sure_clear;
    int lost_open [2];
    int lost_rise_seen;

    function new(string name = "model");
      this.name = name;
      for (int i = 0; i < LINKS * PROGRAMS_PER_LINK; i++)
        queue[i] = new();
      for (int lane = 0; lane < LINKS; lane++) begin
        take_list[lane] = new();
        commit_list[lane] = new();
        free_at[lane] = new();
      end
      for (int c = 0; c < COUNTERS; c++)
        counters[c] = new();
      reset_all(0);
      for (int lane = 0; lane < LINKS; lane++) begin
        bist_state[lane] = 0;
      end
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= max_errors)
        $display("BENCH FAIL %s", text);
    endfunction

    function void note(string text);
      if (!quiet)
        $display("%s", text);
    endfunction

    // time

    static function bit [23:0] linear(bit [41:0] count);
      longint base;
      longint value;
      base = longint'(count[41:9]);
      value = base * 300 + longint'(count[8:0]);
      return value[23:0];
    endfunction

    function bit [23:0] time_at(longint n);
      return time_history[n % HISTORY];
    endfunction

    function bit isolate_at(longint n);
      if (n < 0)
        return 1'b0;
      return isolate_history[n % HISTORY];
    endfunction

    function longint slot_start(longint k);
      return first_slot + 12 * k;
    endfunction

    // lanes and resets

    function void clear_lane(int lane);
      for (int i = 0; i < CAM_ENTRIES; i++) begin
        cam_key[lane][i] = '0;
        cam_result[lane][i] = '0;
        cam_written[lane][i] = 1'b0;
      end
      for (int p = 0; p < PROGRAMS_PER_LINK; p++) begin
        program_configured[lane][p] = 1'b0;
        program_budget[lane][p] = '0;
        clock_count[lane][p] = 0;
        clock_drift[lane][p] = 0;
        clock_pcr[lane][p] = '0;
        clock_arrival[lane][p] = '0;
        queue[lane * PROGRAMS_PER_LINK + p].clear();
      end
      memory_fails[lane] = '0;
      free_slots[lane] = PACKET_SLOTS;
      free_at[lane].clear();
      receiving[lane] = null;
      take_list[lane].clear();
      commit_list[lane].clear();
    endfunction

    function void reset_all(longint n);
      for (int lane = 0; lane < LINKS; lane++) begin
        clear_lane(lane);
        bist_state[lane] = 0;
      end
      slots.delete();
      aligned = 1'b0;
      for (int c = 0; c < COUNTERS; c++) begin
        counters[c].reset(n);
      end
    endfunction

    function void save_lane_b();
      for (int i = 0; i < CAM_ENTRIES; i++) begin
        saved_key[i] = cam_key[1][i];
        saved_result[i] = cam_result[1][i];
        saved_written[i] = cam_written[1][i];
      end
      for (int p = 0; p < PROGRAMS_PER_LINK; p++) begin
        saved_configured[p] = program_configured[1][p];
        saved_budget[p] = program_budget[1][p];
        saved_count[p] = clock_count[1][p];
        saved_drift[p] = clock_drift[1][p];
      end
      saved_fails = memory_fails[1];
    endfunction

    // lane b's events near a rising isolation may be lost on the way to the counters
    function void isolate_lane_b(longint n);
      rmx_packet packet;
      for (int c = 7; c < 14; c++)
        mark_uncertain(c, n - COUNTER_SLACK);
      packet = receiving[1];
      if (packet != null) begin
        if (packet.took && !packet.has_slot)
          counters[7 + COUNT_FULL].add_maybe(n);
        else if (packet.lookup_reason == DROP_UNKNOWN)
          counters[7 + COUNT_UNKNOWN].add_maybe(n);
        else if (packet.lookup_reason == DROP_UNCONFIGURED)
          counters[7 + COUNT_UNCONFIGURED].add_maybe(n);
        counters[7 + COUNT_FRAMING].add_maybe(n);
      end
      for (int i = 0; i < commit_list[1].size(); i++)
        counters[7 + COUNT_ACCEPTED].add_maybe(n);
      for (int p = 0; p < PROGRAMS_PER_LINK; p++)
        if (queue[1 * PROGRAMS_PER_LINK + p].size() > 0)
          counters[7 + COUNT_LATE].add_maybe(n);
      if (aligned && (n - first_slot) % 12 >= 0 && (n - first_slot) % 12 <= 3)
        for (int p = 0; p < PROGRAMS_PER_LINK; p++)
          if (queue[PROGRAMS_PER_LINK + p].size() > 0) begin
            isolated_offers++;
            break;
          end
      save_lane_b();
      clear_lane(1);
      bist_state[1] = 0;
      isolate_rises.push_back(n);
    endfunction

    function void mark_uncertain(int index, longint from);
      counters[index].mark_uncertain(from);
    endfunction

    // a memory test may start at any point of the CTRL write
    function void bist_coming(int lane, longint n);
      ready_state[lane] = 3;
      ready_from[lane] = n;
      ready_deadline[lane] = n + 1000000;
    endfunction

    function void start_bist(int lane, longint n);
      for (int p = 0; p < PROGRAMS_PER_LINK; p++)
        if (queue[lane * PROGRAMS_PER_LINK + p].size() > 0)
          fail($sformatf("%s: memory test of lane %0d started with packets queued", name, lane));
      if (receiving[lane] != null || commit_list[lane].size() > 0)
        fail($sformatf("%s: memory test of lane %0d started with packets in ingest", name, lane));
      clear_lane(lane);
      bist_state[lane] = 1;
      bist_start[lane] = n;
      ready_state[lane] = 2;
      ready_from[lane] = n;
      ready_deadline[lane] = n + 1000000;
    endfunction

    // counters

    function void count(int index, longint n);
      counters[index].add(n);
    endfunction

    function void lane_count(int lane, int kind, longint n);
      count(lane * 7 + kind, n);
    endfunction

    function void clear_counter(int index, longint start_cycle, longint end_cycle);
      counters[index].clear(start_cycle, end_cycle, COUNTER_SLACK);
    endfunction

    function void counter_range(int index, longint start_cycle, longint end_cycle,
                                output longint low, output longint high);
      counters[index].range(start_cycle, end_cycle, COUNTER_SLACK, low, high);
    endfunction

    function longint counter_total(int index);
      return counters[index].total();
    endfunction

    // cam and clock

    function void lookup(rmx_packet packet);
      int lane = packet.lane;
      int hit = -1;
      bit [20:0] result;
      for (int i = 0; i < CAM_ENTRIES; i++) begin
        if (cam_key[lane][i][31] && cam_written[lane][i] &&
            cam_key[lane][i][16:13] == packet.stream && cam_key[lane][i][12:0] == packet.pid()) begin
          hit = i;
          break;
        end
      end
      packet.lookup_reason = KEPT;
      if (hit < 0) begin
        packet.lookup_reason = DROP_UNKNOWN;
        return;
      end
      result = cam_result[lane][hit];
      if (!result[20]) begin
        packet.lookup_reason = DROP_UNKNOWN;
        return;
      end
      packet.program_id = int'(result[18:13]);
      packet.out_pid = result[12:0];
      packet.pcr_pid = result[19];
      if (packet.program_id >= PROGRAMS_PER_LINK || !program_configured[lane][packet.program_id])
        packet.lookup_reason = DROP_UNCONFIGURED;
    endfunction

    static function bit [23:0] packet_pcr(rmx_packet packet);
      longint base;
      longint ext;
      longint value;
      base = {packet.bytes[6], packet.bytes[7], packet.bytes[8], packet.bytes[9], packet.bytes[10][7]};
      ext = {packet.bytes[10][0], packet.bytes[11]};
      value = (base % (longint'(1) << 24)) * 300 + ext;
      return value[23:0];
    endfunction

    function void clock_update(rmx_packet packet);
      int lane = packet.lane;
      int p = packet.program_id;
      bit [23:0] pcr;
      bit [23:0] delta_pcr;
      bit [23:0] delta_arrival;
      bit [23:0] error_bits;
      longint error;
      longint magnitude;
      longint m;
      longint d;
      if (!packet.pcr_pid)
        return;
      if (packet.discontinuity()) begin
        clock_count[lane][p] = 0;
        clock_drift[lane][p] = 0;
      end
      if (!packet.carries_pcr())
        return;
      pcr = packet_pcr(packet);
      if (clock_count[lane][p] == 0) begin
        clock_pcr[lane][p] = pcr;
        clock_arrival[lane][p] = packet.arrival;
        clock_count[lane][p] = 1;
        return;
      end
      delta_pcr = pcr - clock_pcr[lane][p];
      delta_arrival = packet.arrival - clock_arrival[lane][p];
      error_bits = delta_pcr - delta_arrival;
      error = longint'(signed'(error_bits));
      magnitude = error < 0 ? -error : error;
      clock_pcr[lane][p] = pcr;
      clock_arrival[lane][p] = packet.arrival;
      if (magnitude * (longint'(1) << 14) >= longint'(delta_arrival)) begin
        clock_count[lane][p] = 1;
        clock_drift[lane][p] = 0;
        return;
      end
      m = (error * (longint'(1) << 24)) / longint'(delta_arrival);
      if (clock_count[lane][p] == 1) begin
        d = m;
      end else begin
        d = clock_drift[lane][p];
        d = d + ((m - d) >>> 2);
      end
      clock_drift[lane][p] = int'(d);
      clock_count[lane][p] = 2;
    endfunction

    // packet bytes as sent

    function void restamp(rmx_slot slot, rmx_packet packet, bit [23:0] sample, int drift);
      bit [23:0] elapsed;
      longint product;
      longint correction;
      bit [23:0] offset;
      longint q;
      longint r;
      longint base;
      longint ext;
      longint x;
      bit [32:0] base_out;
      bit [8:0] ext_out;
      elapsed = sample - packet.arrival;
      product = longint'(elapsed) * longint'(drift);
      correction = product >>> 24;
      offset = 24'(longint'(elapsed) + correction);
      q = longint'(offset) / 300;
      r = longint'(offset) % 300;
      base = {packet.bytes[6], packet.bytes[7], packet.bytes[8], packet.bytes[9], packet.bytes[10][7]};
      ext = {packet.bytes[10][0], packet.bytes[11]};
      x = ext + r;
      if (x >= 300) begin
        ext_out = 9'(x - 300);
        base_out = 33'(base + q + 1);
      end else begin
        ext_out = 9'(x);
        base_out = 33'(base + q);
      end
      slot.bytes[6] = base_out[32:25];
      slot.bytes[7] = base_out[24:17];
      slot.bytes[8] = base_out[16:9];
      slot.bytes[9] = base_out[8:1];
      slot.bytes[10] = {base_out[0], packet.bytes[10][6:1], ext_out[8]};
      slot.bytes[11] = ext_out[7:0];
      restamps++;
      if (drift != 0 && correction != 0)
        drifted_restamps++;
      if (verbose > 0)
        $display("%s: restamp lane %0d program %0d elapsed %0d drift %0d correction %0d offset %0d", name, packet.lane,
                 packet.program_id, elapsed, drift, correction, offset);
    endfunction

    function rmx_slot make_slot(longint k, rmx_packet packet, bit [23:0] sample, int drift);
      rmx_slot slot = new();
      slot.number = k;
      if (packet == null) begin
        slot.lane = -1;
        slot.program_id = -1;
        for (int i = 0; i < 192; i++)
          slot.bytes[i] = 8'hFF;
        slot.bytes[0] = 8'h47;
        slot.bytes[1] = 8'h1F;
        slot.bytes[2] = 8'hFF;
        slot.bytes[3] = 8'h10;
      end else begin
        slot.lane = packet.lane;
        slot.program_id = packet.program_id;
        for (int i = 0; i < 192; i++)
          slot.bytes[i] = packet.bytes[i];
        slot.bytes[1] = {packet.bytes[1][7:5], packet.out_pid[12:8]};
        slot.bytes[2] = packet.out_pid[7:0];
        if (packet.carries_pcr())
          restamp(slot, packet, sample, drift);
      end
      for (int i = 188; i < 192; i++)
        slot.bytes[i] = 8'h00;
      return slot;
    endfunction

    // one slot, at slot cycle 4

    // per-lane results of a slot
    int offer_program [LINKS];
    bit [23:0] offer_key [LINKS];
    int offer_drift [LINKS];
    int late_program [LINKS];

    function void lane_step(int lane, longint k, longint s, bit [23:0] sample);
      rmx_packet packet;
      bit [23:0] key;
      int index;
      int late_count = 0;
      offer_program[lane] = -1;
      offer_key[lane] = '0;
      offer_drift[lane] = 0;
      late_program[lane] = -1;

      // heads at cycle 0
      for (int p = 0; p < PROGRAMS_PER_LINK; p++) begin
        index = lane * PROGRAMS_PER_LINK + p;
        if (queue[index].size() > 0) begin
          key = queue[index].head().deadline - sample;
          if (key == 24'h000000)
            edge_offers++;
          if (key == 24'hFFFFFF)
            edge_lates++;
          if (key[23]) begin
            late_count++;
            if (late_program[lane] < 0)
              late_program[lane] = p;
          end else if (offer_program[lane] < 0 || key < offer_key[lane]) begin
            offer_program[lane] = p;
            offer_key[lane] = key;
          end
        end
      end
      if (offer_program[lane] >= 0 && clock_count[lane][offer_program[lane]] == 2)
        offer_drift[lane] = clock_drift[lane][offer_program[lane]];

      // join at cycle 2
      if (commit_list[lane].size() > 0 && commit_list[lane].head().last_cycle + 6 <= s) begin
        packet = commit_list[lane].pop();
        packet.deadline = packet.arrival + 24'(program_budget[lane][packet.program_id]);
        queue[lane * PROGRAMS_PER_LINK + packet.program_id].push(packet);
        if (verbose > 1)
          $display("%s: slot %0d lane %0d packet %0d joins program %0d, queue %0d, deadline %06h", name, k, lane, packet.id,
                   packet.program_id, queue[lane * PROGRAMS_PER_LINK + packet.program_id].size(), packet.deadline);
        clock_update(packet);
        lane_count(lane, COUNT_ACCEPTED, s + 2);
        if (commit_list[lane].size() > 0 && commit_list[lane].head().last_cycle + 6 <= s)
          fail($sformatf("%s: two packets of lane %0d join slot %0d", name, lane, k));
      end

      // late drop at cycle 4
      if (late_program[lane] >= 0) begin
        void'(queue[lane * PROGRAMS_PER_LINK + late_program[lane]].pop());
        free_at[lane].push(s + 6);
        lane_count(lane, COUNT_LATE, s + 4);
        late_drops[lane]++;
        if (late_count > 1)
          crowded_drops[lane]++;
        if (late_program[lane][3] && queue[lane * PROGRAMS_PER_LINK + late_program[lane] - 8].size() > 0)
          shadowed_drops[lane]++;
      end
    endfunction

    function void slot_step(longint k);
      longint s;
      bit [23:0] sample;
      int winner;
      int winner_index;
      rmx_packet packet;
      rmx_slot slot;
      s = slot_start(k);
      sample = time_at(s - 6);
      lane_step(0, k, s, sample);
      lane_step(1, k, s, sample);

      // decision
      if (isolate_at(s + 3))
        offer_program[1] = -1;
      winner = -1;
      if (offer_program[0] >= 0)
        winner = 0;
      if (offer_program[1] >= 0) begin
        if (winner < 0 || offer_key[1] < offer_key[0])
          winner = 1;
        else if (offer_key[1] == offer_key[0])
          ties++;
      end

      if (winner < 0) begin
        slot = make_slot(k, null, sample, 0);
        count(COUNT_NULLS, s + 4);
        nulls_sent++;
      end else begin
        winner_index = winner * PROGRAMS_PER_LINK + offer_program[winner];
        packet = queue[winner_index].head();
        void'(queue[winner_index].pop());
        slot = make_slot(k, packet, sample, offer_drift[winner]);
        free_at[winner].push(s + 21);
        lane_count(winner, COUNT_SENT, s + 4);
        packets_sent++;
      end
      slots[k] = slot;
      slots_done = k + 1;
      if (verbose > 0)
        $display("%s: slot %0d at cycle %0d sample %06h: offers %0d/%06h %0d/%06h late %0d %0d winner %0d lane %0d", name, k, s,
                 sample, offer_program[0], offer_key[0], offer_program[1], offer_key[1], late_program[0], late_program[1], winner,
                 slots[k].lane);
    endfunction

    // ingest

    function void finish_packet(rmx_packet packet, longint n);
      packet.last_cycle = n;
      if (!packet.framing_ok())
        packet.reason = DROP_FRAMING;
      else if (!packet.has_slot)
        packet.reason = DROP_FULL;
      else
        packet.reason = packet.lookup_reason;
      case (packet.reason)
        DROP_FRAMING: lane_count(packet.lane, COUNT_FRAMING, n);
        DROP_FULL: lane_count(packet.lane, COUNT_FULL, n);
        DROP_UNKNOWN: lane_count(packet.lane, COUNT_UNKNOWN, n);
        DROP_UNCONFIGURED: lane_count(packet.lane, COUNT_UNCONFIGURED, n);
        default: ;
      endcase
      if (verbose > 0)
        $display("%s: lane %0d packet %0d beats %0d first %0d last %0d reason %0d program %0d arrival %06h", name,
                 packet.lane, packet.id, packet.beats, packet.first_cycle, n, packet.reason, packet.program_id, packet.arrival);
      if (packet.reason == KEPT)
        commit_list[packet.lane].push(packet);
      else if (packet.took && packet.has_slot)
        free_at[packet.lane].push(n + 6);
    endfunction

    function void accept_beat(int lane, link_beat_t beat, longint n);
      rmx_packet packet = receiving[lane];
      if (packet == null) begin
        packet = new();
        packet.id = packet_count++;
        packet.lane = lane;
        packet.first_cycle = n;
        packet.beats = 0;
        packet.keep_ok = 1'b1;
        packet.stream = beat.tid;
        packet.arrival = time_at(n - 19);
        packet.took = 1'b0;
        packet.has_slot = 1'b0;
        for (int i = 0; i < 192; i++)
          packet.bytes[i] = 8'h00;
        receiving[lane] = packet;
        take_list[lane].push(packet);
      end
      if (packet.beats < BEATS) begin
        for (int i = 0; i < 16; i++)
          packet.bytes[16 * packet.beats + i] = beat.data[8 * i +: 8];
        if (packet.beats < BEATS - 1 && beat.keep != 16'hFFFF)
          packet.keep_ok = 1'b0;
        if (packet.beats == BEATS - 1 && beat.keep != 16'h0FFF)
          packet.keep_ok = 1'b0;
      end
      packet.beats++;
      if (packet.beats == 1)
        lookup(packet);
      if (beat.last) begin
        receiving[lane] = null;
        if (packet.took)
          finish_packet(packet, n);
        else
          packet.last_cycle = n;
      end
    endfunction

    function void lane_buffer(int lane, longint n);
      rmx_packet packet;
      free_slots[lane] += free_at[lane].release_until(n);
      while (take_list[lane].size() > 0 && take_list[lane].head().first_cycle + 4 <= n) begin
        packet = take_list[lane].pop();
        packet.took = 1'b1;
        if (free_slots[lane] > 0) begin
          free_slots[lane]--;
          packet.has_slot = 1'b1;
        end
        if (receiving[lane] != packet)
          finish_packet(packet, packet.last_cycle);
      end
      if (free_slots[lane] > PACKET_SLOTS)
        fail($sformatf("%s: lane %0d has %0d free slots", name, lane, free_slots[lane]));
    endfunction

    function void buffer_cycle(longint n);
      lane_buffer(0, n);
      lane_buffer(1, n);
    endfunction

    // output check

    function void check_output(longint n, tx_beat_t tx);
      longint k;
      int b;
      rmx_slot slot;
      bit [127:0] data;
      bit [15:0] keep;
      bit zeroed;
      bit user;
      if (!aligned) begin
        if (n >= reset_cycle + 3 && (tx.valid || tx.user))
          fail($sformatf("%s: cycle %0d tx_tvalid %0b tx_tuser %0b before the first slot", name, n, tx.valid, tx.user));
        return;
      end
      k = (n - first_slot - 13) / 12;
      b = int'((n - first_slot - 13) % 12);
      if (!slots.exists(k)) begin
        fail($sformatf("%s: cycle %0d no decision for slot %0d", name, n, k));
        return;
      end
      slot = slots[k];
      zeroed = 1'b0;
      for (int j = 0; j <= b; j++)
        if (slot.lane == 1 && isolate_at(slot_start(k) + 11 + j))
          zeroed = 1'b1;
      for (int i = 0; i < 16; i++)
        data[8 * i +: 8] = slot.bytes[16 * b + i];
      if (slot.lane == 1 && isolate_at(slot_start(k) + 11 + b)) begin
        data = '0;
        zeroed_beats++;
      end
      keep = (b == BEATS - 1) ? 16'h0FFF : 16'hFFFF;
      user = (b == BEATS - 1) && zeroed;
      if (!tx.valid || tx.data != data || tx.keep != keep || tx.last != (b == BEATS - 1) || tx.user != user) begin
        fail($sformatf("%s: cycle %0d slot %0d beat %0d lane %0d program %0d: expected valid 1 keep %04h last %0b user %0b data %032h, seen valid %0b keep %04h last %0b user %0b data %032h",
                       name, n, k, b, slot.lane, slot.program_id, keep, b == BEATS - 1, user, data,
                       tx.valid, tx.keep, tx.last, tx.user, tx.data));
      end
      if (b == BEATS - 1)
        slots.delete(k);
    endfunction

    function void check_ready(int lane, longint n, bit ready);
      case (ready_state[lane])
        0: if (n >= ready_from[lane] && ready)
             fail($sformatf("%s: cycle %0d lane %0d tready 1 in reset or isolation", name, n, lane));
        1: if (n >= ready_from[lane] && !ready)
             fail($sformatf("%s: cycle %0d lane %0d tready 0 while the lane runs", name, n, lane));
        3: ;
        default: begin
          if (ready) begin
            ready_state[lane] = 1;
            ready_from[lane] = n;
          end else if (n > ready_deadline[lane]) begin
            fail($sformatf("%s: cycle %0d lane %0d tready still 0 after its reset ended", name, n, lane));
            ready_state[lane] = 1;
          end
        end
      endcase
    endfunction

    // every cycle, with the values sampled at its end

    function void cycle(longint n, bit reset_low, bit [41:0] time_count, bit isolate,
                        link_beat_t rx_a, link_beat_t rx_b, tx_beat_t tx);
      last_cycle = n;
      time_history[n % HISTORY] = linear(time_count);
      isolate_history[n % HISTORY] = isolate;

      // link b power lost; the reset synchronizer holds the registered
      // isolation at 1 for a few cycles after rst_n rises
      if (isolate)
        lost_set(n + 1);
      if (reset_low)
        for (int c = 0; c < 4; c++)
          lost_set(n + c);

      // core reset
      if (reset_low) begin
        if (!in_reset) begin
          if (aligned)
            check_output(n, tx);
          in_reset = 1'b1;
          reset_cycle = n;
          reset_starts.push_back(n);
          reset_all(n);
          for (int lane = 0; lane < LINKS; lane++) begin
            ready_state[lane] = 0;
            ready_from[lane] = n + 2;
          end
        end else begin
          if (n >= reset_cycle + 3 && (tx.valid || tx.user))
            fail($sformatf("%s: cycle %0d tx_tvalid %0b tx_tuser %0b in reset", name, n, tx.valid, tx.user));
          check_ready(0, n, rx_a.ready);
          check_ready(1, n, rx_b.ready);
        end
        isolate_now = isolate;
        return;
      end
      if (in_reset) begin
        in_reset = 1'b0;
        release_cycle = n;
        note($sformatf("%s: core reset from cycle %0d to %0d", name, reset_cycle, n));
        reset_ends.push_back(n);
        for (int lane = 0; lane < LINKS; lane++) begin
          ready_state[lane] = 2;
          ready_from[lane] = n;
          ready_deadline[lane] = n + 48;
        end
        if (isolate) begin
          ready_state[1] = 0;
          ready_from[1] = n;
        end
      end

      // slot grid from the first packet on the output
      if (!aligned && tx.valid) begin
        if (n < release_cycle + 13 || n > release_cycle + 40)
          fail($sformatf("%s: first tx_tvalid in cycle %0d, reset released in cycle %0d", name, n, release_cycle));
        aligned = 1'b1;
        first_slot = n - 13;
        next_step = 0;
        note($sformatf("%s: slot 0 begins in cycle %0d", name, first_slot));
      end
      if (!aligned && n > release_cycle + 40 && n < release_cycle + 42)
        fail($sformatf("%s: no tx_tvalid within 40 cycles of reset release", name));

      // slot decisions
      while (aligned && slot_start(next_step) + 4 <= n) begin
        slot_step(next_step);
        next_step++;
      end

      // isolation edges
      if (isolate && !isolate_now) begin
        isolate_lane_b(n);
        ready_state[1] = 0;
        ready_from[1] = n + 1;
      end
      if (!isolate && isolate_now) begin
        isolate_falls.push_back(n);
        ready_state[1] = 2;
        ready_from[1] = n;
        ready_deadline[1] = n + 48;
      end
      isolate_now = isolate;

      check_output(n, tx);
      check_ready(0, n, rx_a.ready);
      check_ready(1, n, rx_b.ready);

      // buffer and beats
      buffer_cycle(n);
      if (rx_a.valid && rx_a.ready)
        accept_beat(0, rx_a, n);
      if (rx_b.valid && rx_b.ready && !isolate)
        accept_beat(1, rx_b, n);
    endfunction

    // register access

    function bit isolation_between(longint first, longint last);
      for (longint c = first; c <= last; c++)
        if (isolate_at(c - 1))
          return 1'b1;
      return 1'b0;
    endfunction

    function bit isolation_throughout(longint first, longint last);
      for (longint c = first; c <= last; c++)
        if (!isolate_at(c - 1))
          return 1'b0;
      return 1'b1;
    endfunction

    function bit reset_between(longint first, longint last);
      foreach (reset_starts[i]) begin
        longint stop;
        stop = (i < reset_ends.size()) ? reset_ends[i] : last_cycle + 1;
        if (reset_starts[i] <= last && stop + 40 >= first)
          return 1'b1;
      end
      return 1'b0;
    endfunction

    function bit reset_required(longint first, longint last);
      foreach (reset_starts[i]) begin
        longint stop;
        stop = (i < reset_ends.size()) ? reset_ends[i] : last_cycle + 1;
        if (reset_starts[i] <= last - 45 && stop >= first)
          return 1'b1;
      end
      return 1'b0;
    endfunction

    function bit [31:0] lane_read(int lane, int word, bit saved);
      int i;
      if (word < 64) begin
        i = word;
        return saved ? (saved_key[i] & 32'h8001_FFFF) : (cam_key[lane][i] & 32'h8001_FFFF);
      end
      if (word < 128) begin
        i = word - 64;
        if (saved)
          return saved_written[i] ? {11'b0, saved_result[i]} : 32'h0;
        return cam_written[lane][i] ? {11'b0, cam_result[lane][i]} : 32'h0;
      end
      if (word < 128 + PROGRAMS_PER_LINK) begin
        i = word - 128;
        if (saved)
          return saved_configured[i] ? {1'b1, 9'b0, saved_budget[i]} : 32'h0;
        return program_configured[lane][i] ? {1'b1, 9'b0, program_budget[lane][i]} : 32'h0;
      end
      if (word >= 192 && word < 192 + PROGRAMS_PER_LINK) begin
        bit [1:0] count_bits;
        bit [10:0] drift_bits;
        i = word - 192;
        count_bits = 2'(saved ? saved_count[i] : clock_count[lane][i]);
        drift_bits = 11'(saved ? saved_drift[i] : clock_drift[lane][i]);
        return {14'b0, count_bits, 5'b0, drift_bits};
      end
      if (word == MEMORY_FAILS_WORD)
        return {25'b0, saved ? saved_fails : memory_fails[lane]};
      return 32'h0;
    endfunction

    function void lane_write(int lane, int word, bit [31:0] data);
      int i;
      if (word < 64) begin
        cam_key[lane][word] = data & 32'h8001_FFFF;
      end else if (word < 128) begin
        i = word - 64;
        cam_result[lane][i] = data[20:0];
        cam_written[lane][i] = 1'b1;
      end else if (word < 128 + PROGRAMS_PER_LINK) begin
        i = word - 128;
        program_configured[lane][i] = data[31];
        program_budget[lane][i] = data[21:0];
      end
    endfunction

    function void lost_set(longint c);
      if (lost_set_last.size() > 0 && lost_set_last[$] >= c - 1) begin
        if (c > lost_set_last[$])
          lost_set_last[$] = c;
      end else begin
        lost_set_first.push_back(c);
        lost_set_last.push_back(c);
      end
    endfunction

    function bit lost_set_between(longint from, longint to);
      for (int i = lost_set_first.size() - 1; i >= 0; i--) begin
        if (lost_set_first[i] <= to && lost_set_last[i] >= from)
          return 1'b1;
        if (lost_set_last[i] < from)
          return 1'b0;
      end
      return 1'b0;
    endfunction

    // An access is issued in slot cycle 5, once its request has left a pclk
    // register, no earlier than the pclk edge after first, and passed two clk
    // flops. Its response follows the return in slot cycle 9 and passes two
    // pclk flops before pready. That puts the issue from first + 10 to
    // last - 22, here with a cycle of margin at each end. Slot cycle 4 is
    // accepted too, because the plan does not say whether cycle 5 is the
    // cycle of the decision or the one in which its register holds the request.
    function bit issue_cycle(longint c);
      longint phase;
      if (!aligned)
        return 1'b1;
      phase = (((c - first_slot) % 12) + 12) % 12;
      return phase == 4 || phase == 5;
    endfunction

    function bit issue_window(longint first, longint last, output longint low, output longint high);
      low = first + 9;
      high = last - 21;
      while (low <= high && !issue_cycle(low))
        low++;
      while (high >= low && !issue_cycle(high))
        high--;
      return high >= low;
    endfunction

    // STATUS is read in one cycle, so bit 0 at 1 beside bit 1 at 0 is allowed
    // only where the registered isolation rose in a cycle in which the read
    // may have been issued, and nothing set bit 1 since the last clear
    function bit lost_rise_allowed(longint first, longint last);
      longint low;
      longint high;
      if (!issue_window(first, last, low, high))
        return 1'b0;
      for (longint r = low; r <= high; r++)
        if (issue_cycle(r) && lost_set_between(r, r) &&
            !lost_set_between(lost_clear_last, r - 1))
          return 1'b1;
      return 1'b0;
    endfunction

    // 1 or 0 where STATUS[1] is certain, 2 where either value is allowed
    function int lost_expected(longint first, longint last);
      longint low;
      longint high;
      if (!issue_window(first, last, low, high)) begin
        fail($sformatf("%s: STATUS read in cycles %0d to %0d has no issue cycle", name, first, last));
        return 2;
      end
      if (lost_set_between(lost_clear_last, low - 1))
        return 1;
      if (!lost_set_between(lost_clear_first, high + 4))
        return 0;
      return 2;
    endfunction

    function void lost_clear(longint first, longint last, string what);
      longint low;
      longint high;
      if (!issue_window(first, last, low, high)) begin
        fail({what, " has no issue cycle"});
        low = first;
        high = last;
      end
      lost_clear_first = low;
      lost_clear_last = high;
    endfunction

    function void check_status(bit [31:0] data, longint first, longint last);
      bit ok = 1'b1;
      int lost;
      string lost_text;
      if (data[31:11] != 0 || data[7] || data[3:2] != 0)
        ok = 1'b0;
      lost = lost_expected(first, last);
      if (lost == 2)
        lost_open[data[1]]++;
      else if (lost == 1)
        lost_sure_set++;
      else
        lost_sure_clear++;
      if (lost != 2 && data[1] != lost[0])
        ok = 1'b0;
      if (data[0] && !data[1]) begin
        if (lost_rise_allowed(first, last))
          lost_rise_seen++;
        else
          ok = 1'b0;
      end
      if (!isolation_between(first, last + 1) && data[0])
        ok = 1'b0;
      if (isolation_throughout(first, last + 1) && !data[0])
        ok = 1'b0;
      for (int lane = 0; lane < LINKS; lane++) begin
        bit [2:0] bits;
        bits = data[4 + 4 * lane +: 3];
        case (bist_state[lane])
          0: if (bits != 0 && !(lane == 1 && isolation_between(first - 2, last + 2))) ok = 1'b0;
          1: begin
            if (bits == {planted_fails[lane] != 0, 2'b10}) begin
              bist_state[lane] = 2;
              memory_fails[lane] = planted_fails[lane];
            end
            else if (bits != 3'b001 && !(bits == 3'b101 && planted_fails[lane] != 0))
              ok = 1'b0;
          end
          default: if (bits != {memory_fails[lane] != 0, 2'b10}) ok = 1'b0;
        endcase
      end
      lost_text = lost == 2 ? "either" : $sformatf("%0d", lost);
      if (!ok)
        fail($sformatf("%s: STATUS read %08h in cycles %0d to %0d, memory test states %0d %0d, power lost %s", name, data,
                       first, last, bist_state[0], bist_state[1], lost_text));
    endfunction

    // an access seen by the requester: start and end are clk cycles of its first and last pclk edge
    function void access(bit write, bit [15:0] address, bit [31:0] wdata, bit [31:0] rdata, bit error,
                         longint first, longint last);
      int lane = -1;
      int word;
      bit error_allowed = 1'b0;
      bit error_required = 1'b0;
      bit before_rise = 1'b0;
      bit after_fall = 1'b0;
      string what;
      what = $sformatf("%s: %s %04h data %08h in cycles %0d to %0d", name, write ? "write" : "read", address,
                       write ? wdata : rdata, first, last);

      if (address[15:10] == 6'b0001_00) lane = 0;
      if (address[15:10] == 6'b0010_00) lane = 1;
      word = int'(address[9:2]);

      if (reset_between(first - 10, last)) error_allowed = 1'b1;
      if (reset_required(first, last)) error_required = 1'b1;
      if (lane >= 0 && bist_state[lane] == 1) begin
        error_allowed = 1'b1;
        if (last < bist_start[lane] + 500) error_required = 1'b1;
      end
      if (lane == 1) begin
        longint rise = -1;
        longint fall = -1;
        if (isolation_between(first - 18, last + 2)) error_allowed = 1'b1;
        if (isolate_at(first - 3) && isolation_throughout(first - 2, last - 14)) error_required = 1'b1;
        foreach (isolate_rises[i])
          if (isolate_rises[i] + 1 >= first - 18 && isolate_rises[i] + 1 <= last + 2) rise = isolate_rises[i] + 1;
        foreach (isolate_falls[i])
          if (isolate_falls[i] + 1 >= first - 18 && isolate_falls[i] + 1 <= last + 2) fall = isolate_falls[i] + 1;
        if (rise >= 0 && rise > first - 2) before_rise = 1'b1;
        if (fall >= 0 && fall + 16 <= last + 2) after_fall = 1'b1;
        if (rise < 0 && fall < 0 && !isolate_at(last)) after_fall = 1'b1;
        if (rise >= 0 && fall >= 0) after_fall = fall > rise && fall + 16 <= last + 2;
      end

      if (error) begin
        if (!error_allowed)
          fail({what, " ended with PSLVERR"});
        return;
      end
      if (error_required) begin
        fail({what, " ended with OKAY where PSLVERR is required"});
        return;
      end
      if (reset_between(first - 10, last)) begin
        if (write && reset_ends.size() > 0 && first > reset_ends[$] && lane >= 0)
          lane_write(lane, word, wdata);
        if (write && address == 16'h0008 && wdata[2]) begin
          lost_clear_first = first;
          lost_clear_last = last;
        end
        return;
      end

      // top registers
      if (lane < 0) begin
        bit [31:0] expect_data = 32'h0;
        bit checked = 1'b1;
        if (address[15:12] != 4'h0) begin
          expect_data = 32'h0;
        end else if (address[11:0] == 12'h000) begin
          expect_data = 32'h524D_5802;
        end else if (address[11:0] == 12'h004) begin
          expect_data = {16'h0, 8'(LATENCY), 8'(PROGRAMS_PER_LINK)};
        end else if (address[11:0] == 12'h008) begin
          if (write) begin
            for (int l = 0; l < LINKS; l++)
              if (wdata[l])
                start_bist(l, last);
            if (wdata[2])
              lost_clear(first, last, what);
          end
        end else if (address[11:0] == 12'h00C) begin
          checked = 1'b0;
          if (!write)
            check_status(rdata, first, last);
        end else if ((address[11:0] >= 12'h010 && address[11:0] <= 12'h028) ||
                     (address[11:0] >= 12'h030 && address[11:0] <= 12'h048) || address[11:0] == 12'h050) begin
          int index;
          longint low;
          longint high;
          checked = 1'b0;
          if (address[11:0] == 12'h050)
            index = COUNT_NULLS;
          else if (address[11:0] >= 12'h030)
            index = 7 + int'((address[11:0] - 12'h030) >> 2);
          else
            index = int'((address[11:0] - 12'h010) >> 2);
          if (write) begin
            clear_counter(index, first, last);
          end else begin
            counter_range(index, first, last, low, high);
            if (longint'(rdata) < low || longint'(rdata) > high)
              fail($sformatf("%s: counter %0d expected %0d to %0d", what, index, low, high));
          end
        end
        if (checked && !write && rdata != expect_data)
          fail($sformatf("%s: expected %08h", what, expect_data));
        return;
      end

      // lane windows
      if (lane == 1 && (before_rise || after_fall) && (rise_or_fall_near(first, last))) begin
        bit [31:0] old_data = lane_read(1, word, 1'b1);
        bit [31:0] new_data = lane_read(1, word, 1'b0);
        if (!write) begin
          if (!((before_rise && rdata == old_data) || (after_fall && rdata == new_data)))
            fail($sformatf("%s: near isolation, expected %s%08h%s%08h", what,
                           before_rise ? "before rise " : "", old_data, after_fall ? " or after fall " : "", new_data));
        end else if (after_fall && !before_rise) begin
          lane_write(1, word, wdata);
        end else if (after_fall && before_rise) begin
          fail({what, " ended with OKAY with isolation inside the access; the bench cannot decide its effect"});
        end
        return;
      end
      if (lane == 1 && isolate_at(last) && isolate_at(first)) begin
        fail({what, " ended with OKAY while link b was isolated"});
        return;
      end
      if (write) begin
        lane_write(lane, word, wdata);
      end else begin
        bit [31:0] expect_data = lane_read(lane, word, 1'b0);
        if (rdata != expect_data)
          fail($sformatf("%s: expected %08h", what, expect_data));
      end
    endfunction

    function bit rise_or_fall_near(longint first, longint last);
      foreach (isolate_rises[i])
        if (isolate_rises[i] + 1 >= first - 18 && isolate_rises[i] + 1 <= last + 2) return 1'b1;
      foreach (isolate_falls[i])
        if (isolate_falls[i] + 1 >= first - 18 && isolate_falls[i] + 1 <= last + 2) return 1'b1;
      return 1'b0;
    endfunction

    // quiet state

    function int queued(int lane);
      int total = 0;
      for (int p = 0; p < PROGRAMS_PER_LINK; p++)
        total += queue[lane * PROGRAMS_PER_LINK + p].size();
      return total + commit_list[lane].size() + (receiving[lane] != null ? 1 : 0);
    endfunction

    function void report();
      $display("%s: %0d slots, %0d packets sent, %0d nulls, late drops %0d %0d, %0d restamps (%0d with drift), %0d ties, %0d zeroed beats",
               name, slots_done, packets_sent, nulls_sent, late_drops[0], late_drops[1], restamps, drifted_restamps, ties, zeroed_beats);
      $display("%s: heads with key 0 %0d, with key -1 %0d, link b heads lost to isolation before a decision %0d", name, edge_offers, edge_lates,
               isolated_offers);
      $display("%s: late drops among several late heads %0d %0d, above a waiting head eight programs lower %0d %0d", name,
               crowded_drops[0], crowded_drops[1], shadowed_drops[0], shadowed_drops[1]);
    endfunction

  endclass

endpackage
