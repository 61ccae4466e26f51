`timescale 1ns/1ps

package oeta_rmx_tb_pkg;

  import rmx_pkg::*;

  typedef struct packed {
    bit idle;
    bit [127:0] data;
    bit [15:0] keep;
    bit [3:0] tid;
    bit last;
    bit [63:0] not_before;
  } source_beat_t;

  // packets and beats offered to the links; one source entry is one link cycle
  class rmx_stimulus;

    source_beat_t source [2][$];
    bit [7:0] build [192];

    // time count in 27 MHz ticks, stepping once in 31 or 32 cycles
    longint ticks;
    int time_phase;
    longint time_jump;

    // stream generators
    int flow_count [2];
    bit [3:0] flow_tid [2][64];
    bit [12:0] flow_pid [2][64];
    int flow_pcr_every [2][64];
    int flow_ppm [2][64];
    longint flow_pcr_offset [2][64];
    longint flow_start [2][64];
    int flow_sent [2][64];
    bit [3:0] flow_counter [2][64];
    int flow_next [2];
    bit flow_random [2];
    bit stream_on [2];
    int stream_gap [2];
    int stream_left [2];

    function bit [41:0] time_value();
      longint base = ticks / 300;
      return {base[32:0], 9'(ticks % 300)};
    endfunction

    function void step_time();
      time_phase += 27;
      if (time_phase >= 850) begin
        time_phase -= 850;
        ticks += 1 + time_jump;
        time_jump = 0;
      end
    endfunction

    function void build_packet(bit [12:0] pid, bit [3:0] counter);
      for (int i = 0; i < 192; i++)
        build[i] = 8'($urandom);
      build[0] = 8'h47;
      build[1] = {3'($urandom), pid[12:8]};
      build[1][7] = 1'b0;
      build[2] = pid[7:0];
      build[3] = {2'b00, 2'b01, counter};
      if ($urandom_range(0, 7) == 0) begin
        build[3][5:4] = 2'b11;
        build[4] = 8'($urandom_range(1, 6));
        build[5] = {1'b0, 3'($urandom), 4'($urandom)};
        if ($urandom_range(0, 1) == 0)
          build[5][4] = 1'b1;
      end
    endfunction

    function void add_pcr(longint pcr, bit discontinuity);
      longint base = (pcr / 300) % (longint'(1) << 33);
      longint ext = pcr % 300;
      build[3][5:4] = ($urandom_range(0, 3) == 0) ? 2'b10 : 2'b11;
      build[4] = 8'($urandom_range(7, 40));
      build[5] = {discontinuity, 2'($urandom), 1'b1, 4'($urandom)};
      build[6] = base[32:25];
      build[7] = base[24:17];
      build[8] = base[16:9];
      build[9] = base[8:1];
      build[10] = {base[0], 6'($urandom), ext[8]};
      build[11] = ext[7:0];
    endfunction

    function void add_pcr_fields(longint base, int ext, bit discontinuity);
      add_pcr(0, discontinuity);
      build[6] = base[32:25];
      build[7] = base[24:17];
      build[8] = base[16:9];
      build[9] = base[8:1];
      build[10] = {base[0], build[10][6:1], 1'(ext >> 8)};
      build[11] = 8'(ext);
    endfunction

    function void add_discontinuity();
      build[3][5:4] = 2'b11;
      build[4] = 8'($urandom_range(1, 30));
      build[5] = {1'b1, 2'($urandom), 1'b0, 4'($urandom)};
    endfunction

    function void push_beat(int link, bit [127:0] data, bit [15:0] keep, bit [3:0] tid, bit last, longint not_before);
      source_beat_t beat;
      beat.idle = 1'b0;
      beat.data = data;
      beat.keep = keep;
      beat.tid = tid;
      beat.last = last;
      beat.not_before = not_before;
      source[link].push_back(beat);
    endfunction

    function void push_idle(int link, int count);
      source_beat_t beat;
      beat = '0;
      beat.idle = 1'b1;
      for (int i = 0; i < count; i++)
        source[link].push_back(beat);
    endfunction

    function bit [127:0] build_beat(int b);
      bit [127:0] data;
      for (int i = 0; i < 16; i++)
        data[8 * i +: 8] = build[16 * b + i];
      return data;
    endfunction

    function void push_built(int link, bit [3:0] tid, longint not_before);
      for (int b = 0; b < BEATS; b++)
        push_beat(link, build_beat(b), b == BEATS - 1 ? 16'h0FFF : 16'hFFFF, b == 0 ? tid : 4'($urandom),
                  b == BEATS - 1, b == 0 ? not_before : 0);
    endfunction

    // framing faults: 0 bad sync, 1 short, 2 long, 3 keep inside, 4 keep last, 5 single beat, 6 no last on beat 11
    function void push_faulty(int link, bit [3:0] tid, int fault);
      int beats = BEATS;
      if (fault == 0)
        build[0] = 8'h46;
      if (fault == 1)
        beats = $urandom_range(2, 11);
      if (fault == 2 || fault == 6)
        beats = $urandom_range(13, 20);
      if (fault == 5)
        beats = 1;
      for (int b = 0; b < beats; b++) begin
        bit [15:0] keep;
        bit [127:0] data;
        keep = (b == beats - 1) ? 16'h0FFF : 16'hFFFF;
        data = (b < BEATS) ? build_beat(b) : {4{32'($urandom)}};
        if (fault == 3 && b == 5)
          keep = 16'h7FFF;
        if (fault == 4 && b == BEATS - 1)
          keep = 16'hFFFF;
        if (fault == 6 && b == BEATS - 1)
          keep = 16'h0FFF;
        push_beat(link, data, keep, tid, b == beats - 1, 0);
      end
    endfunction

    function void add_flow(int link, bit [3:0] tid, bit [12:0] pid, int pcr_every, int ppm);
      int f = flow_count[link];
      flow_tid[link][f] = tid;
      flow_pid[link][f] = pid;
      flow_pcr_every[link][f] = pcr_every;
      flow_ppm[link][f] = ppm;
      flow_pcr_offset[link][f] = longint'($urandom) * 7;
      flow_start[link][f] = ticks;
      flow_sent[link][f] = 0;
      flow_counter[link][f] = 4'($urandom);
      flow_count[link] = f + 1;
    endfunction

    function void clear_flows(int link);
      flow_count[link] = 0;
      flow_next[link] = 0;
      stream_on[link] = 1'b0;
    endfunction

    function longint flow_pcr(int link, int f);
      return flow_pcr_offset[link][f] + ticks + (ticks - flow_start[link][f]) * flow_ppm[link][f] / 1000000;
    endfunction

    function void stream_packet(int link);
      int f;
      if (flow_count[link] == 0)
        return;
      f = flow_random[link] ? $urandom_range(0, flow_count[link] - 1) : flow_next[link];
      flow_next[link] = (flow_next[link] + 1) % flow_count[link];
      build_packet(flow_pid[link][f], flow_counter[link][f]);
      flow_counter[link][f]++;
      if (flow_pcr_every[link][f] > 0 && flow_sent[link][f] % flow_pcr_every[link][f] == 0)
        add_pcr(flow_pcr(link, f), 1'b0);
      flow_sent[link][f]++;
      if (stream_gap[link] > 0)
        push_idle(link, stream_gap[link]);
      push_built(link, flow_tid[link][f], 0);
      if (stream_left[link] > 0)
        stream_left[link]--;
      if (stream_left[link] == 0)
        stream_on[link] = 1'b0;
    endfunction

    function void refill(int link);
      while (stream_on[link] && source[link].size() < 24)
        stream_packet(link);
    endfunction

    function void start_stream(int link, int packets);
      stream_left[link] = packets;
      stream_on[link] = packets != 0;
    endfunction

    // pids of program p are 0x400 + 0x200 * lane + 0x40 * k + p
    static function bit [12:0] lane_pid(int lane, int program_id, int k);
      return 13'(16'h0400 + 16'h0200 * lane + 16'h0040 * k + program_id);
    endfunction

    static function bit [12:0] lane_out_pid(int lane, int program_id, int k);
      return 13'(16'h1000 + 16'h0400 * lane + 16'h0040 * k + 16'(program_id) * 3 % 64);
    endfunction

    function void lane_flows(int link, int programs, int pids, int pcr_every);
      clear_flows(link);
      for (int k = 0; k < pids; k++)
        for (int p = 0; p < programs; p++)
          add_flow(link, 4'(p % 16), lane_pid(link, p, k), k == 0 ? pcr_every : 0, 0);
    endfunction

    function bit idle();
      return source[0].size() == 0 && source[1].size() == 0 && !stream_on[0] && !stream_on[1];
    endfunction

  endclass

endpackage

module oeta_rmx_tb;

  import rmx_pkg::*;
  import rmx_model_pkg::*;
  import oeta_rmx_tb_pkg::*;

  real period_ns = 1.176;
  string test = "workload";
  int seed = 1;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pclk = 1'b0;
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

  oeta_rmx dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .rxa_tdata(rxa_tdata),
    .rxa_tkeep(rxa_tkeep),
    .rxa_tid(rxa_tid),
    .rxa_tlast(rxa_tlast),
    .rxa_tvalid(rxa_tvalid),
    .rxa_tready(rxa_tready),
    .rxb_tdata(rxb_tdata),
    .rxb_tkeep(rxb_tkeep),
    .rxb_tid(rxb_tid),
    .rxb_tlast(rxb_tlast),
    .rxb_tvalid(rxb_tvalid),
    .rxb_tready(rxb_tready),
    .time_count(time_count),
    .tx_tdata(tx_tdata),
    .tx_tkeep(tx_tkeep),
    .tx_tlast(tx_tlast),
    .tx_tvalid(tx_tvalid),
    .tx_tuser(tx_tuser),
    .b_isolate(b_isolate),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  rmx_model model;
  longint cycle;
  realtime clk_edge_time;
  int bench_errors;
  longint watchdog_cycles = 60000;

  function automatic void bench_fail(string text);
    bench_errors++;
    if (bench_errors <= 20)
      $display("BENCH FAIL %s", text);
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  initial begin
    #3.37;
    forever begin
      #5.0 pclk = 1'b1;
      #5.0 pclk = 1'b0;
    end
  end

  // output statistics
  longint window_start;
  longint window_end;
  longint window_packets;
  longint window_nulls;
  longint tx_packets;
  longint tx_nulls;

  bit isolate_request;
  bit [31:0] build_word;
  bit build_error;

  rmx_stimulus stim;
  int presenting [2];
  longint beats_accepted [2];
  longint packets_accepted [2];

  // every clk edge: sample, model, drive
  always @(posedge clk) begin
    longint n;
    link_beat_t beat_a;
    link_beat_t beat_b;
    tx_beat_t tx;
    bit ready [2];

    n = cycle;
    clk_edge_time = $realtime;
    beat_a.valid = rxa_tvalid;
    beat_a.ready = rxa_tready;
    beat_a.data = rxa_tdata;
    beat_a.keep = rxa_tkeep;
    beat_a.tid = rxa_tid;
    beat_a.last = rxa_tlast;
    beat_b.valid = rxb_tvalid;
    beat_b.ready = rxb_tready;
    beat_b.data = rxb_tdata;
    beat_b.keep = rxb_tkeep;
    beat_b.tid = rxb_tid;
    beat_b.last = rxb_tlast;
    tx.valid = tx_tvalid;
    tx.data = tx_tdata;
    tx.keep = tx_tkeep;
    tx.last = tx_tlast;
    tx.user = tx_tuser;
    model.cycle(n, !rst_n, time_count, b_isolate, beat_a, beat_b, tx);

    // output statistics
    if (model.aligned && tx_tvalid && (n - model.first_slot - 13) % 12 == 0) begin
      bit null_packet;
      null_packet = {tx_tdata[12:8], tx_tdata[23:16]} == 13'h1FFF;
      if (null_packet)
        tx_nulls++;
      else
        tx_packets++;
      if (n >= window_start && n < window_end) begin
        if (null_packet)
          window_nulls++;
        else
          window_packets++;
      end
    end

    // sources
    ready[0] = rxa_tready;
    ready[1] = rxb_tready;
    for (int link = 0; link < 2; link++) begin
      if (presenting[link] == 1 && ready[link]) begin
        source_beat_t beat;
        beat = stim.source[link].pop_front();
        beats_accepted[link]++;
        if (beat.last)
          packets_accepted[link]++;
      end else if (presenting[link] == 2) begin
        void'(stim.source[link].pop_front());
      end
      stim.refill(link);
      presenting[link] = 0;
      if (stim.source[link].size() > 0 && longint'(stim.source[link][0].not_before) <= n + 1)
        presenting[link] = stim.source[link][0].idle ? 2 : 1;
    end
    if (presenting[0] == 1) begin
      rxa_tdata <= stim.source[0][0].data;
      rxa_tkeep <= stim.source[0][0].keep;
      rxa_tid <= stim.source[0][0].tid;
      rxa_tlast <= stim.source[0][0].last;
    end
    rxa_tvalid <= presenting[0] == 1;
    if (presenting[1] == 1) begin
      rxb_tdata <= stim.source[1][0].data;
      rxb_tkeep <= stim.source[1][0].keep;
      rxb_tid <= stim.source[1][0].tid;
      rxb_tlast <= stim.source[1][0].last;
    end
    rxb_tvalid <= presenting[1] == 1;

    stim.step_time();
    time_count <= stim.time_value();

    b_isolate <= isolate_request;

    cycle = n + 1;
    if (model.errors >= model.max_errors)
      finish_run();
    if (cycle > watchdog_cycles) begin
      bench_fail($sformatf("watchdog at cycle %0d in test %s", cycle, test));
      finish_run();
    end
  end

  function automatic void finish_run();
    model.report();
    $display("bench: %0d cycles, %0d packets and %0d nulls sent, accepted packets %0d %0d",
             cycle, tx_packets, tx_nulls, packets_accepted[0], packets_accepted[1]);
    if (model.errors == 0 && bench_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test %s: %0d model mismatches, %0d bench errors", test, model.errors, bench_errors);
      $error("test %s failed", test);
    end
    $finish;
  endfunction

  // waiting

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_cycle(longint target);
    while (cycle < target)
      @(negedge clk);
  endtask

  task automatic wait_sources();
    while (!stim.idle())
      @(negedge clk);
    wait_cycles(4);
  endtask

  task automatic wait_source(int link);
    while (stim.source[link].size() > 0 || stim.stream_on[link])
      @(negedge clk);
    wait_cycles(4);
  endtask

  task automatic wait_quiet();
    wait_sources();
    while (model.queued(0) > 0 || model.queued(1) > 0)
      @(negedge clk);
    wait_cycles(40);
  endtask

  task automatic wait_aligned();
    while (!model.aligned)
      @(negedge clk);
  endtask

  // cycle number of slot k's cycle c
  function automatic longint slot_cycle(longint k, int c);
    return model.first_slot + 12 * k + c;
  endfunction

  function automatic longint next_slot(longint after);
    return (after - model.first_slot + 11) / 12;
  endfunction

  // apb requester

  bit apb_last_error;
  bit apb_last_aborted;
  longint apb_last_first;
  longint apb_last_last;

  // requester outputs change after the pclk edge, as a register's would, so the
  // pin registers still see a finished access in the cycle after pready
  realtime drive_delay = 1.0;

  // one requester process serves every access, so the protocol code exists once
  bit request_write;
  bit request_raw;
  bit [15:0] request_address;
  bit [31:0] request_data;
  bit [31:0] response_data;
  bit response_error;
  int requests;
  int responses;

  task automatic apb_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                            output bit [31:0] rdata, output bit error);
    request_write = write;
    request_raw = 1'b0;
    request_address = address;
    request_data = data;
    requests++;
    wait (responses == requests);
    rdata = response_data;
    error = response_error;
  endtask

  initial begin
    longint first;
    int waits;
    forever begin
      wait (requests != responses);
      apb_last_aborted = 1'b0;
      @(posedge pclk);
      first = cycle;
      if (!presetn) begin
        apb_last_aborted = 1'b1;
      end else begin
        #(drive_delay);
        psel <= 1'b1;
        penable <= 1'b0;
        pwrite <= request_write;
        paddr <= request_address;
        pwdata <= request_write ? request_data : 32'($urandom);
        @(posedge pclk);
        #(drive_delay);
        penable <= 1'b1;
        waits = 0;
      end
      while (!apb_last_aborted) begin
        @(posedge pclk);
        if (!presetn) begin
          apb_last_aborted = 1'b1;
          break;
        end
        if (pready)
          break;
        waits++;
        if (waits > 200) begin
          bench_fail($sformatf("apb access to %04h never completed", request_address));
          break;
        end
      end
      response_data = apb_last_aborted ? 32'h0 : prdata;
      response_error = apb_last_aborted ? 1'b1 : pslverr;
      apb_last_error = response_error;
      apb_last_first = first;
      apb_last_last = cycle;
      #(drive_delay);
      psel <= 1'b0;
      penable <= 1'b0;
      if (model.verbose > 0)
        $display("bench: apb %s %04h %08h error %0b aborted %0b cycles %0d to %0d", request_write ? "write" : "read",
                 request_address, request_write ? request_data : response_data, response_error, apb_last_aborted, first, cycle);
      if (!apb_last_aborted && !request_raw)
        model.access(request_write, request_address, request_data, response_data, response_error, first, cycle);
      responses++;
    end
  end

  task automatic apb_write(input bit [15:0] address, input bit [31:0] data);
    bit [31:0] rdata;
    bit error;
    apb_access(1'b1, address, data, rdata, error);
  endtask

  task automatic apb_read(input bit [15:0] address, output bit [31:0] data);
    bit error;
    apb_access(1'b0, address, 32'h0, data, error);
  endtask

  task automatic apb_check(input bit [15:0] address);
    bit [31:0] data;
    apb_read(address, data);
  endtask

  // retried while link b recovers or clk leaves reset
  task automatic apb_write_until_okay(input bit [15:0] address, input bit [31:0] data);
    bit [31:0] rdata;
    bit error = 1'b1;
    int tries = 0;
    while (error) begin
      apb_access(1'b1, address, data, rdata, error);
      tries++;
      if (tries > 40) begin
        bench_fail($sformatf("write to %04h keeps ending with PSLVERR", address));
        return;
      end
    end
  endtask

  function automatic bit [15:0] lane_base(int lane);
    return lane == 0 ? 16'h1000 : 16'h2000;
  endfunction

  task automatic write_key(int lane, int entry, bit valid, bit [3:0] stream, bit [12:0] pid);
    apb_write_until_okay(lane_base(lane) + 16'(4 * entry), {valid, 14'b0, stream, pid});
  endtask

  task automatic write_result(int lane, int entry, bit enable, bit pcr_pid, int program_id, bit [12:0] out_pid);
    apb_write_until_okay(lane_base(lane) + 16'h100 + 16'(4 * entry), {11'b0, enable, pcr_pid, 6'(program_id), out_pid});
  endtask

  task automatic write_program(int lane, int program_id, bit configured, int budget);
    apb_write_until_okay(lane_base(lane) + 16'h200 + 16'(4 * program_id), {configured, 9'b0, 22'(budget)});
  endtask

  task automatic read_clock(int lane, int program_id);
    apb_check(lane_base(lane) + 16'h300 + 16'(4 * program_id));
  endtask

  // memory test results
  localparam bit [15:0] MEMORY_FAILS = 16'h03FC;

  task automatic check_memory_fails(int lane, string when);
    bit [31:0] data;
    bit error;
    bit [31:0] expect_data;
    expect_data = {25'b0, model.memory_fails[lane]};
    apb_access(1'b0, lane_base(lane) + MEMORY_FAILS, 32'h0, data, error);
    if (error || data != expect_data)
      bench_fail($sformatf("MEMORY FAILS of lane %0d %s read %08h with %s, expected %08h with OKAY", lane, when, data,
                           error ? "PSLVERR" : "OKAY", expect_data));
  endtask

  task automatic check_memory_fails_both(string when);
    for (int lane = 0; lane < 2; lane++)
      check_memory_fails(lane, when);
  endtask

  // a read between two STATUS reads that show the lane's test busy
  task automatic memory_fails_during_test(int lane);
    bit [31:0] status_before;
    bit [31:0] status_after;
    bit [31:0] data;
    bit error;
    apb_read(16'h000C, status_before);
    apb_access(1'b0, lane_base(lane) + MEMORY_FAILS, 32'h0, data, error);
    apb_read(16'h000C, status_after);
    if (!status_before[4 + 4 * lane] || !status_after[4 + 4 * lane])
      bench_fail($sformatf("MEMORY FAILS of lane %0d not read inside its memory test: STATUS %08h before, %08h after", lane,
                           status_before, status_after));
    else if (!error || data != 0)
      bench_fail($sformatf("MEMORY FAILS of lane %0d read %08h with %s during its memory test, expected 0 with PSLVERR", lane,
                           data, error ? "PSLVERR" : "OKAY"));
  endtask

  task automatic memory_fails_isolated();
    bit [31:0] data;
    bit error;
    apb_access(1'b0, lane_base(1) + MEMORY_FAILS, 32'h0, data, error);
    if (!error)
      bench_fail($sformatf("MEMORY FAILS of lane 1 read %08h with OKAY while isolated", data));
  endtask

  task automatic configure_lane(int lane, int programs, int pids, int budget_base, int budget_step);
    for (int p = 0; p < programs; p++)
      write_program(lane, p, 1'b1, budget_base + budget_step * p);
    for (int k = 0; k < pids; k++)
      for (int p = 0; p < programs; p++) begin
        int entry = k * programs + p;
        write_result(lane, entry, 1'b1, k == 0, p, stim.lane_out_pid(lane, p, k));
        write_key(lane, entry, 1'b1, 4'(p % 16), stim.lane_pid(lane, p, k));
      end
  endtask

  // reads every counter; the model holds the bounds
  task automatic check_counters();
    for (int i = 0; i < 7; i++)
      apb_check(16'h0010 + 16'(4 * i));
    for (int i = 0; i < 7; i++)
      apb_check(16'h0030 + 16'(4 * i));
    apb_check(16'h0050);
  endtask

  task automatic clear_counters();
    for (int i = 0; i < 7; i++)
      apb_write(16'h0010 + 16'(4 * i), 32'($urandom));
    for (int i = 0; i < 7; i++)
      apb_write(16'h0030 + 16'(4 * i), 32'($urandom));
    apb_write(16'h0050, 32'h0);
  endtask

  // resets

  task automatic power_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    isolate_request = 1'b0;
    wait_cycles(20);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_aligned();
    wait_cycles(30);
  endtask

  task automatic core_reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(length);
    rst_n = 1'b1;
  endtask

  // free-slot check: lane a fills behind link b's earlier deadlines, then link b fills behind lane a
  task automatic free_slot_check();
    longint full_a;
    longint full_b;
    longint start;
    wait_quiet();
    write_program(0, PROGRAMS_PER_LINK - 1, 1'b1, 4000000);
    write_result(0, 63, 1'b1, 1'b0, PROGRAMS_PER_LINK - 1, 13'h1E31);
    write_key(0, 63, 1'b1, 4'hF, 13'h1F31);
    write_program(1, PROGRAMS_PER_LINK - 2, 1'b1, 1000);
    write_program(1, PROGRAMS_PER_LINK - 1, 1'b1, 4190000);
    write_result(1, 62, 1'b1, 1'b0, PROGRAMS_PER_LINK - 2, 13'h1E30);
    write_key(1, 62, 1'b1, 4'hE, 13'h1F30);
    write_result(1, 63, 1'b1, 1'b0, PROGRAMS_PER_LINK - 1, 13'h1E32);
    write_key(1, 63, 1'b1, 4'hF, 13'h1F31);
    wait_cycles(20);
    if (model.free_slots[0] != PACKET_SLOTS || model.free_slots[1] != PACKET_SLOTS)
      bench_fail($sformatf("free-slot check starts with %0d and %0d free slots", model.free_slots[0], model.free_slots[1]));

    full_a = model.counter_total(COUNT_FULL);
    full_b = model.counter_total(7 + COUNT_FULL);
    stim.clear_flows(0);
    stim.clear_flows(1);
    stim.add_flow(1, 4'hE, 13'h1F30, 0, 0);
    stim.start_stream(1, 100);
    wait_cycles(120);
    stim.add_flow(0, 4'hF, 13'h1F31, 0, 0);
    stim.start_stream(0, PACKET_SLOTS + 1);
    wait_source(0);
    wait_cycles(30);
    if (model.counter_total(COUNT_FULL) != full_a + 1 || model.free_slots[0] != 0)
      bench_fail($sformatf("lane a fill: %0d dropped as buffer full, %0d free slots",
                           model.counter_total(COUNT_FULL) - full_a, model.free_slots[0]));
    wait_source(1);
    stim.clear_flows(1);
    stim.add_flow(1, 4'hF, 13'h1F31, 0, 0);
    stim.start_stream(1, PACKET_SLOTS + 1);
    wait_source(1);
    wait_cycles(30);
    if (model.counter_total(7 + COUNT_FULL) != full_b + 1 || model.free_slots[1] != 0)
      bench_fail($sformatf("lane b fill: %0d dropped as buffer full, %0d free slots",
                           model.counter_total(7 + COUNT_FULL) - full_b, model.free_slots[1]));
    wait_quiet();
    if (model.free_slots[0] != PACKET_SLOTS || model.free_slots[1] != PACKET_SLOTS)
      bench_fail($sformatf("free-slot check ends with %0d and %0d free slots", model.free_slots[0], model.free_slots[1]));
  endtask

  task automatic end_of_run();
    wait_quiet();
    check_counters();
    finish_run();
  endtask

  // tests

  // workload: both links at line rate, every program active, every slot filled
  task automatic test_workload();
    int pids = 2;
    watchdog_cycles = 60000;
    power_up();
    configure_lane(0, PROGRAMS_PER_LINK, pids, 3000, 41);
    configure_lane(1, PROGRAMS_PER_LINK, pids, 3050, 37);
    stim.lane_flows(0, PROGRAMS_PER_LINK, pids, 4);
    stim.lane_flows(1, PROGRAMS_PER_LINK, pids, 4);
    stim.start_stream(0, -1);
    stim.start_stream(1, -1);
    wait_cycles(12 * 120);
    window_start = cycle;
    window_end = cycle + 12 * 600;
    $display("FIGURE window_start_ns %0.1f", $realtime);
    wait_cycle(window_end + 1);
    $display("FIGURE window_end_ns %0.1f", $realtime);
    if (window_packets + window_nulls != 600)
      bench_fail($sformatf("window holds %0d packets and %0d nulls, not 600 slots", window_packets, window_nulls));
    if (window_nulls != 0)
      bench_fail($sformatf("%0d null packets after warm-up", window_nulls));
    if (window_packets > 0)
      $display("FIGURE cycles_per_packet %0.3f", real'(window_end - window_start) / real'(window_packets));
    else
      bench_fail("no packets in the measurement window");
    stim.stream_on[0] = 1'b0;
    stim.stream_on[1] = 1'b0;
    free_slot_check();
    end_of_run();
  endtask

  // reads of every result entry, and writes to entries without a valid key
  bit poking;
  bit poke_busy;
  int poke_lane;

  task automatic cam_result_accesses();
    poke_busy = 1'b1;
    while (poking) begin
      int entry;
      entry = $urandom_range(0, 63);
      if (entry >= 40 && $urandom_range(0, 1) == 0)
        apb_write(lane_base(poke_lane) + 16'h100 + 16'(4 * entry), $urandom);
      else
        apb_check(lane_base(poke_lane) + 16'h100 + 16'(4 * entry));
    end
    poke_busy = 1'b0;
  endtask

  // several pids of one program with their own output pids
  task automatic test_remap();
    bit [12:0] in_a [6] = '{13'h0100, 13'h0101, 13'h1FFE, 13'h0000, 13'h0ABC, 13'h0100};
    bit [12:0] out_a [6] = '{13'h0200, 13'h0201, 13'h0001, 13'h1FFE, 13'h0ABC, 13'h0555};
    bit [3:0] tid_a [6] = '{4'h1, 4'h1, 4'h1, 4'h1, 4'h1, 4'h2};
    int program_a [6] = '{3, 3, 3, 3, 3, 4};
    bit [12:0] in_b [5] = '{13'h0100, 13'h0102, 13'h1000, 13'h0FFF, 13'h0103};
    bit [12:0] out_b [5] = '{13'h0300, 13'h0100, 13'h0FFF, 13'h1000, 13'h1F00};
    int program_b [5] = '{7, 7, 7, 7, 2};
    watchdog_cycles = 40000;
    power_up();
    write_program(0, 3, 1'b1, 5000);
    write_program(0, 4, 1'b1, 4000);
    write_program(1, 7, 1'b1, 4500);
    write_program(1, 2, 1'b1, 4200);
    for (int i = 0; i < 6; i++) begin
      write_result(0, 8 + i, 1'b1, i == 0 || i == 5, program_a[i], out_a[i]);
      write_key(0, 8 + i, 1'b1, tid_a[i], in_a[i]);
    end
    for (int i = 0; i < 5; i++) begin
      write_result(1, 20 + i, 1'b1, i == 1 || i == 4, program_b[i], out_b[i]);
      write_key(1, 20 + i, 1'b1, 4'h5, in_b[i]);
    end
    stim.clear_flows(0);
    stim.clear_flows(1);
    for (int i = 0; i < 6; i++)
      stim.add_flow(0, tid_a[i], in_a[i], i == 0 || i == 5 ? 3 : 5, 0);
    for (int i = 0; i < 5; i++)
      stim.add_flow(1, 4'h5, in_b[i], i == 1 || i == 4 ? 3 : 4, 0);
    stim.flow_random[0] = 1'b1;
    stim.flow_random[1] = 1'b1;
    stim.start_stream(0, 300);
    stim.start_stream(1, 300);
    wait_sources();
    stim.stream_gap[0] = 7;
    stim.stream_gap[1] = 19;
    stim.start_stream(0, 120);
    stim.start_stream(1, 80);
    wait_sources();
    stim.stream_gap[0] = 0;
    stim.stream_gap[1] = 0;
    stim.flow_random[0] = 1'b0;
    stim.flow_random[1] = 1'b0;

    // cam lookups at every slot phase meet register accesses, one link at a
    // time so that no packet is lost to a full buffer
    for (int link = 0; link < 2; link++) begin
      poke_lane = link;
      poking = 1'b1;
      fork
        cam_result_accesses();
      join_none
      for (int phase = 0; phase < 12; phase++) begin
        longint first = slot_cycle(next_slot(cycle) + 2, phase);
        for (int i = 0; i < 40; i++) begin
          int f;
          f = link == 0 ? $urandom_range(0, 5) : $urandom_range(0, 4);
          stim.build_packet(link == 0 ? in_a[f] : in_b[f], 4'(i));
          stim.push_built(link, link == 0 ? tid_a[f] : 4'h5, first + 12 * i);
        end
        wait_sources();
      end
      poking = 1'b0;
      wait (!poke_busy);
    end
    free_slot_check();
    end_of_run();
  endtask

  // each cam entry of both lanes hit once, then missed once its key is disabled
  function automatic bit [12:0] entry_pid(int entry);
    return 13'(13'h0800 + 13'h0011 * entry);
  endfunction

  task automatic send_entries(bit other_stream);
    for (int entry = 0; entry < CAM_ENTRIES; entry++)
      for (int link = 0; link < 2; link++) begin
        stim.build_packet(entry_pid(entry), 4'(entry));
        stim.push_built(link, 4'(entry), 0);
        if (other_stream) begin
          stim.build_packet(entry_pid(entry), 4'(entry));
          stim.push_built(link, 4'(entry + 5), 0);
        end
      end
    wait_quiet();
  endtask

  task automatic every_entry();
    longint unknown_a;
    longint unknown_b;
    wait_quiet();
    for (int lane = 0; lane < 2; lane++)
      for (int entry = 0; entry < CAM_ENTRIES; entry++) begin
        write_result(lane, entry, 1'b1, 1'b0, entry % 4, 13'(13'h1400 + 13'h0400 * lane + 13'(3 * entry)));
        write_key(lane, entry, 1'b1, 4'(entry), entry_pid(entry));
      end
    unknown_a = model.counter_total(COUNT_UNKNOWN);
    unknown_b = model.counter_total(7 + COUNT_UNKNOWN);
    send_entries(1'b1);
    if (model.counter_total(COUNT_UNKNOWN) != unknown_a + CAM_ENTRIES ||
        model.counter_total(7 + COUNT_UNKNOWN) != unknown_b + CAM_ENTRIES)
      bench_fail("every-entry pass with valid keys did not drop exactly the packets of other streams");

    // a key written valid and then rewritten invalid matches nothing
    for (int lane = 0; lane < 2; lane++)
      for (int entry = 0; entry < CAM_ENTRIES; entry++)
        write_key(lane, entry, 1'b0, 4'(entry), entry_pid(entry));
    unknown_a = model.counter_total(COUNT_UNKNOWN);
    unknown_b = model.counter_total(7 + COUNT_UNKNOWN);
    send_entries(1'b0);
    if (model.counter_total(COUNT_UNKNOWN) != unknown_a + CAM_ENTRIES ||
        model.counter_total(7 + COUNT_UNKNOWN) != unknown_b + CAM_ENTRIES)
      bench_fail("every-entry pass with disabled keys did not drop every packet as unknown pid");
  endtask

  // transport error indicator
  task automatic indicator_packet(int link, bit [12:0] pid, bit [3:0] tid, bit [3:0] counter);
    stim.build_packet(pid, counter);
    stim.build[1][7] = 1'b1;
    stim.push_built(link, tid, 0);
  endtask

  task automatic indicator_counts(string when, int framing_a, int framing_b, int accepted_a, int accepted_b,
                                  longint framing [2], longint accepted [2]);
    int expect_framing [2] = '{framing_a, framing_b};
    int expect_accepted [2] = '{accepted_a, accepted_b};
    for (int lane = 0; lane < 2; lane++)
      if (model.counter_total(7 * lane + COUNT_FRAMING) - framing[lane] != expect_framing[lane] ||
          model.counter_total(7 * lane + COUNT_ACCEPTED) - accepted[lane] != expect_accepted[lane])
        bench_fail($sformatf("%s: lane %0d counted %0d framing errors and %0d accepted, expected %0d and %0d", when, lane,
                             model.counter_total(7 * lane + COUNT_FRAMING) - framing[lane],
                             model.counter_total(7 * lane + COUNT_ACCEPTED) - accepted[lane], expect_framing[lane],
                             expect_accepted[lane]));
  endtask

  // programs 0 to 3 and an entry of an unconfigured program, so that every
  // drop counter but the late one holds events at the end of the run
  task automatic indicator_config(int lane);
    configure_lane(lane, 4, 1, 2000, 100);
    write_result(lane, 14, 1'b1, 1'b0, 40, 13'h0123);
    write_key(lane, 14, 1'b1, 4'h4, 13'h0666);
  endtask

  task automatic error_indicator();
    longint framing [2];
    longint accepted [2];
    wait_quiet();
    clear_counters();
    for (int lane = 0; lane < 2; lane++) begin
      framing[lane] = model.counter_total(7 * lane + COUNT_FRAMING);
      accepted[lane] = model.counter_total(7 * lane + COUNT_ACCEPTED);
    end

    // back to back with good packets, and with other drop reasons
    for (int link = 0; link < 2; link++) begin
      for (int p = 0; p < 4; p++) begin
        stim.build_packet(stim.lane_pid(link, p, 0), 4'(p));
        stim.push_built(link, 4'(p), 0);
        indicator_packet(link, stim.lane_pid(link, p, 0), 4'(p), 4'(p + 1));
      end
      stim.build_packet(stim.lane_pid(link, 2, 0), 4'h8);
      stim.push_built(link, 4'h2, 0);
      indicator_packet(link, 13'h0999, 4'h2, 4'h9);
      indicator_packet(link, 13'h0666, 4'h4, 4'hA);
      indicator_packet(link, 13'h0555, 4'h3, 4'hB);
      for (int fault = 0; fault < 3; fault++) begin
        stim.build_packet(stim.lane_pid(link, 1, 0), 4'(12 + fault));
        stim.build[1][7] = 1'b1;
        stim.push_faulty(link, 4'h1, fault);
      end
      stim.build_packet(stim.lane_pid(link, 3, 0), 4'hF);
      stim.push_built(link, 4'h3, 0);
    end
    wait_quiet();
    indicator_counts("indicator packets", 10, 10, 6, 6, framing, accepted);
    check_counters();

    // pcr packets of a program with the pcr pid flag: the indicator loads no
    // clock state, sets no drift and clears no count
    for (int link = 0; link < 2; link++) begin
      bit [12:0] pid = stim.lane_pid(link, 1, 0);
      read_clock(link, 1);
      pcr_indicator = 1'b1;
      send_pcr(link, 1, pid, 0, 1'b0, 1'b1);
      pcr_indicator = 1'b0;
      wait_cycles(60);
      read_clock(link, 1);
      send_pcr(link, 1, pid, 0, 1'b0, 1'b1);
      wait_cycles(60);
      read_clock(link, 1);
      stim.time_jump = 1000000;
      wait_cycles(40);
      pcr_indicator = 1'b1;
      send_pcr(link, 1, pid, 40, 1'b0, 1'b1);
      pcr_indicator = 1'b0;
      wait_cycles(60);
      read_clock(link, 1);
      stim.time_jump = 1000000;
      wait_cycles(40);
      send_pcr(link, 1, pid, 45, 1'b0, 1'b1);
      wait_cycles(60);
      read_clock(link, 1);
      pcr_indicator = 1'b1;
      send_pcr(link, 1, pid, 0, 1'b1, 1'b0);
      send_pcr(link, 1, pid, -30, 1'b1, 1'b1);
      pcr_indicator = 1'b0;
      wait_cycles(60);
      read_clock(link, 1);
      if (model.clock_count[link][1] != 2 || model.clock_drift[link][1] == 0)
        bench_fail($sformatf("indicator pcr packets left lane %0d program 1 at count %0d drift %0d", link,
                             model.clock_count[link][1], model.clock_drift[link][1]));
    end
    wait_quiet();
    indicator_counts("indicator pcr packets", 14, 14, 8, 8, framing, accepted);
    check_counters();

    // first packet after a core reset, and on link b after isolation; they
    // are offered while the lanes are in reset, so each lane's first
    // accepted beat is theirs
    fork
      core_reset(8);
      begin
        wait_cycles(4);
        for (int link = 0; link < 2; link++)
          indicator_packet(link, stim.lane_pid(link, 0, 0), 4'h0, 4'h0);
      end
    join
    wait_aligned();
    wait_sources();
    for (int lane = 0; lane < 2; lane++) begin
      framing[lane] = 0;
      accepted[lane] = 0;
    end
    indicator_counts("first packet after a core reset", 1, 1, 0, 0, framing, accepted);
    for (int lane = 0; lane < 2; lane++)
      indicator_config(lane);
    isolate_request = 1'b1;
    wait_cycles(8);
    indicator_packet(1, stim.lane_pid(1, 2, 0), 4'h2, 4'h1);
    wait_cycles(32);
    isolate_request = 1'b0;
    wait_source(1);
    indicator_counts("first packet after isolation", 1, 2, 0, 0, framing, accepted);
    indicator_config(1);
    for (int link = 0; link < 2; link++) begin
      for (int p = 0; p < 4; p++) begin
        stim.build_packet(stim.lane_pid(link, p, 0), 4'(p));
        stim.push_built(link, 4'(p), 0);
      end
      stim.build_packet(13'h0666, 4'h4);
      stim.push_built(link, 4'h4, 0);
    end
    wait_quiet();
    indicator_counts("packets after the indicator", 1, 2, 4, 4, framing, accepted);
    check_counters();
  endtask

  // framing errors, cam misses, disabled entries and unconfigured programs
  task automatic test_framing();
    watchdog_cycles = 90000;
    power_up();
    for (int lane = 0; lane < 2; lane++) begin
      configure_lane(lane, 4, 1, 2000, 100);
      write_key(lane, 10, 1'b1, 4'h2, 13'h0777);
      write_key(lane, 11, 1'b1, 4'h2, 13'h0777);
      write_result(lane, 11, 1'b1, 1'b0, 1, 13'h0ABC);
      write_result(lane, 12, 1'b0, 1'b0, 1, 13'h0DEF);
      write_key(lane, 12, 1'b1, 4'h3, 13'h0555);
      write_result(lane, 13, 1'b1, 1'b0, 2, 13'h0DEE);
      write_key(lane, 13, 1'b1, 4'h3, 13'h0555);
      write_result(lane, 14, 1'b1, 1'b0, 40, 13'h0123);
      write_key(lane, 14, 1'b1, 4'h4, 13'h0666);
      write_result(lane, 15, 1'b1, 1'b0, 5, 13'h0124);
      write_key(lane, 15, 1'b1, 4'h4, 13'h0667);
      write_result(lane, 16, 1'b1, 1'b0, 1, 13'h0125);
      write_key(lane, 16, 1'b0, 4'h4, 13'h0668);
      write_result(lane, 17, 1'b1, 1'b0, 0, 13'h0111);
      write_key(lane, 17, 1'b1, 4'h5, 13'h0669);
      write_result(lane, 18, 1'b1, 1'b0, 1, 13'h0222);
      write_key(lane, 18, 1'b1, 4'h5, 13'h0669);
      write_result(lane, 19, 1'b1, 1'b0, 36, 13'h0126);
      write_key(lane, 19, 1'b1, 4'h6, 13'h066A);
    end
    write_program(0, 3, 1'b0, 2300);

    for (int round = 0; round < 3; round++) begin
      for (int item = 0; item < 20; item++) begin
        for (int link = 0; link < 2; link++) begin
          int kind = (item + 7 * link + round) % 20;
          int program_id = $urandom_range(0, 3);
          stim.build_packet(stim.lane_pid(link, program_id, 0), 4'(item));
          if (kind < 7) begin
            stim.push_faulty(link, 4'(program_id), kind);
          end else begin
            case (kind)
              7: begin stim.build_packet(13'h0777, 4'(item)); stim.push_built(link, 4'h2, 0); end
              8: begin stim.build_packet(13'h0555, 4'(item)); stim.push_built(link, 4'h3, 0); end
              9: begin stim.build_packet(13'h0666, 4'(item)); stim.push_built(link, 4'h4, 0); end
              10: begin stim.build_packet(13'h0667, 4'(item)); stim.push_built(link, 4'h4, 0); end
              11: begin stim.build_packet(13'h0668, 4'(item)); stim.push_built(link, 4'h4, 0); end
              12: begin stim.build_packet(13'h0669, 4'(item)); stim.push_built(link, 4'h5, 0); end
              13: begin stim.build_packet(13'h0999, 4'(item)); stim.push_built(link, 4'h2, 0); end
              14: stim.push_built(link, 4'(program_id + 1), 0);
              15: begin stim.build_packet(13'h066A, 4'(item)); stim.push_built(link, 4'h6, 0); end
              default: stim.push_built(link, 4'(program_id), 0);
            endcase
          end
          if (round == 1)
            stim.push_idle(link, $urandom_range(0, 30));
        end
      end
      wait_sources();
      wait_cycles(12 * 20);
    end

    // enable the shadowing entry with its pid quiet
    write_result(0, 12, 1'b1, 1'b0, 1, 13'h0DEF);
    write_result(1, 12, 1'b1, 1'b0, 3, 13'h0DF0);
    write_program(0, 3, 1'b1, 2300);
    write_result(0, 11, 1'b0, 1'b0, 1, 13'h0ABC);
    for (int item = 0; item < 12; item++)
      for (int link = 0; link < 2; link++) begin
        case (item % 4)
          0: begin stim.build_packet(13'h0555, 4'(item)); stim.push_built(link, 4'h3, 0); end
          1: begin stim.build_packet(13'h0777, 4'(item)); stim.push_built(link, 4'h2, 0); end
          2: begin stim.build_packet(stim.lane_pid(link, 3, 0), 4'(item)); stim.push_built(link, 4'h3, 0); end
          default: begin stim.build_packet(stim.lane_pid(link, 0, 0), 4'(item)); stim.push_faulty(link, 4'h0, item % 7); end
        endcase
      end
    wait_sources();
    error_indicator();
    free_slot_check();
    every_entry();

    // every drop counter holds events when it is cleared
    check_counters();
    clear_counters();
    end_of_run();
  endtask

  // late drops under overload, deadlines passing the slot sample on every tick phase
  task automatic test_overload();
    watchdog_cycles = 60000;
    stim.ticks = (longint'(1) << 24) * 300 - 250 + $urandom_range(0, 20);
    power_up();
    for (int lane = 0; lane < 2; lane++) begin
      for (int p = 0; p < 12; p++)
        write_program(lane, p, 1'b1, p < 3 ? p : 20 + 6 * p);
      for (int p = 0; p < 12; p++) begin
        write_result(lane, p, 1'b1, 1'b0, p, stim.lane_out_pid(lane, p, 0));
        write_key(lane, p, 1'b1, 4'(p), stim.lane_pid(lane, p, 0));
      end
    end
    stim.lane_flows(0, 12, 1, 0);
    stim.lane_flows(1, 12, 1, 0);
    stim.start_stream(0, 250);
    stim.start_stream(1, 250);
    wait_sources();
    stim.flow_random[0] = 1'b1;
    stim.flow_random[1] = 1'b1;
    stim.start_stream(0, 300);
    stim.start_stream(1, 300);
    wait_sources();
    stim.flow_random[0] = 1'b0;
    stim.flow_random[1] = 1'b0;
    if (model.late_drops[0] < 25 || model.late_drops[1] < 25)
      bench_fail($sformatf("overload gave only %0d and %0d late drops", model.late_drops[0], model.late_drops[1]));
    if (model.ties < 20)
      bench_fail($sformatf("overload gave only %0d equal keys between the lanes", model.ties));
    if (model.edge_offers < 20 || model.edge_lates < 20)
      bench_fail($sformatf("overload judged only %0d heads at key 0 and %0d at key -1", model.edge_offers, model.edge_lates));
    high_programs_late();
    free_slot_check();
    check_counters();
    clear_counters();
    end_of_run();
  endtask

  // late heads in programs 8 and up while the other lane takes every slot, so
  // heads eight programs lower wait behind them
  task automatic high_programs_late();
    for (int lane = 0; lane < 2; lane++)
      for (int p = 12; p < PROGRAMS_PER_LINK; p++) begin
        write_result(lane, p, 1'b1, 1'b0, p, stim.lane_out_pid(lane, p, 0));
        write_key(lane, p, 1'b1, 4'(p), stim.lane_pid(lane, p, 0));
      end
    for (int round = 0; round < 4; round++) begin
      int victim;
      victim = round % 2;
      wait_quiet();
      for (int lane = 0; lane < 2; lane++)
        for (int p = 0; p < PROGRAMS_PER_LINK; p++)
          write_program(lane, p, 1'b1, lane != victim ? 4 - round : (p < 8 ? 400000 : (round < 2 ? p % 3 : 10 + p % 5)));
      for (int link = 0; link < 2; link++) begin
        stim.clear_flows(link);
        for (int p = link == victim ? 0 : 8; p < PROGRAMS_PER_LINK; p++)
          stim.add_flow(link, 4'(p), stim.lane_pid(link, p, 0), 0, 0);
        stim.flow_random[link] = 1'b1;
        stim.start_stream(link, 150);
      end

      // steps of the time count make several queued heads late at once
      while (!stim.idle()) begin
        wait_cycles(120);
        if (round >= 2)
          stim.time_jump = $urandom_range(8, 20);
      end
      wait_cycles(4);
    end
    stim.flow_random[0] = 1'b0;
    stim.flow_random[1] = 1'b0;
    if (model.shadowed_drops[0] < 20 || model.shadowed_drops[1] < 20)
      bench_fail($sformatf("only %0d and %0d late drops above a waiting head eight programs lower", model.shadowed_drops[0],
                           model.shadowed_drops[1]));
    if (model.crowded_drops[0] < 30 || model.crowded_drops[1] < 30)
      bench_fail($sformatf("only %0d and %0d late drops among several late heads", model.crowded_drops[0], model.crowded_drops[1]));
  endtask

  // one-packet queue granted or dropped in the slot in which its next packet joins
  task automatic test_join();
    watchdog_cycles = 30000;
    power_up();
    write_program(0, 0, 1'b1, 60000);
    write_program(0, 1, 1'b1, 0);
    write_program(1, 0, 1'b1, 0);
    write_program(1, 1, 1'b1, 60000);
    for (int lane = 0; lane < 2; lane++)
      for (int p = 0; p < 2; p++) begin
        write_result(lane, p, 1'b1, 1'b0, p, stim.lane_out_pid(lane, p, 0));
        write_key(lane, p, 1'b1, 4'(p), stim.lane_pid(lane, p, 0));
      end

    // lane a grants, lane b drops late, last beat on every slot cycle
    for (int phase = 0; phase < 12; phase++) begin
      longint k = next_slot(cycle) + 3;
      for (int link = 0; link < 2; link++) begin
        int program_id = link == 0 ? 0 : 0;
        longint last_beat = slot_cycle(k, link == 0 ? phase : (phase * 5) % 12);
        for (int i = 0; i < 8; i++) begin
          stim.build_packet(stim.lane_pid(link, program_id, 0), 4'(i));
          stim.push_built(link, 4'(program_id), last_beat - 11 + 12 * i);
        end
      end
      wait_sources();
      wait_cycles(12 * 4);
    end

    // both kinds in one lane: program 0 granted while program 1 is dropped late
    for (int phase = 0; phase < 12; phase++) begin
      longint k = next_slot(cycle) + 3;
      for (int link = 0; link < 2; link++) begin
        longint last_beat = slot_cycle(k, (phase + 6 * link) % 12);
        for (int i = 0; i < 10; i++) begin
          int program_id = (i % 2) ^ link;
          stim.build_packet(stim.lane_pid(link, program_id, 0), 4'(i));
          stim.push_built(link, 4'(program_id), last_beat - 11 + 12 * i);
        end
      end
      wait_sources();
      wait_cycles(12 * 5);
    end

    // spacing of 13 cycles walks the join across the slot
    stim.lane_flows(0, 1, 1, 0);
    stim.lane_flows(1, 1, 1, 0);
    stim.stream_gap[0] = 1;
    stim.stream_gap[1] = 1;
    stim.start_stream(0, 40);
    stim.start_stream(1, 40);
    wait_sources();
    stim.stream_gap[0] = 0;
    stim.stream_gap[1] = 0;
    if (model.late_drops[1] < 100)
      bench_fail($sformatf("join run dropped only %0d late packets of lane b", model.late_drops[1]));
    free_slot_check();
    end_of_run();
  endtask

  // program clock and restamp
  longint pcr_value [2];
  bit pcr_indicator = 1'b0;

  task automatic send_pcr(int link, int program_id, bit [12:0] pid, int error, bit discontinuity, bit pcr_present);
    longint arrival;
    longint pcr;
    wait_source(link);
    arrival = stim.ticks;
    pcr = pcr_value[link] + 0;
    stim.build_packet(pid, 4'($urandom));
    if (pcr_present) begin
      stim.add_pcr(arrival + pcr_value[link] + error, discontinuity);
    end else if (discontinuity) begin
      stim.add_discontinuity();
    end
    stim.build[1][7] = pcr_indicator;
    stim.push_built(link, 4'(program_id), cycle + 19);
    wait_source(link);
  endtask

  task automatic congested_restamps(int link, int program_id, bit [12:0] pid);
    int other = 1 - link;
    stim.clear_flows(other);
    stim.add_flow(other, 4'h9, stim.lane_pid(other, 9, 0), 0, 0);
    stim.start_stream(other, 60);
    wait_cycles(12 * 6);
    for (int i = 0; i < 4; i++) begin
      stim.build_packet(stim.lane_pid(link, program_id, 1), 4'(i));
      stim.add_pcr(stim.ticks + 1234567 * i, 1'b0);
      stim.push_built(link, 4'(program_id), 0);
      stim.build_packet(stim.lane_pid(link, 1, 0), 4'(i));
      stim.add_pcr(stim.ticks + 7654321 * i + 17, 1'b0);
      stim.push_built(link, 4'h1, 0);
    end
    wait_source(link);
    wait_cycles(12 * 8);
    stim.stream_on[other] = 1'b0;
    wait_cycles(2);
    stim.time_jump = 900000 + $urandom_range(0, 1000);
    wait_quiet();
  endtask

  task automatic test_pcr();
    watchdog_cycles = 80000;
    stim.ticks = 64'd300 * ((64'd1 << 33) - 64'd40) - 64'd100;
    power_up();
    for (int lane = 0; lane < 2; lane++) begin
      write_program(lane, 0, 1'b1, 4000000);
      write_program(lane, 1, 1'b1, 4100000);
      write_program(lane, 9, 1'b1, 300);
      write_result(lane, 0, 1'b1, 1'b1, 0, stim.lane_out_pid(lane, 0, 0));
      write_key(lane, 0, 1'b1, 4'h0, stim.lane_pid(lane, 0, 0));
      write_result(lane, 1, 1'b1, 1'b0, 1, stim.lane_out_pid(lane, 1, 0));
      write_key(lane, 1, 1'b1, 4'h1, stim.lane_pid(lane, 1, 0));
      write_result(lane, 9, 1'b1, 1'b0, 9, stim.lane_out_pid(lane, 9, 0));
      write_key(lane, 9, 1'b1, 4'h9, stim.lane_pid(lane, 9, 0));
      write_result(lane, 2, 1'b1, 1'b0, 0, stim.lane_out_pid(lane, 0, 1));
      write_key(lane, 2, 1'b1, 4'h0, stim.lane_pid(lane, 0, 1));
      pcr_value[lane] = longint'($urandom) * 1000;
    end

    for (int lane = 0; lane < 2; lane++) begin
      bit [12:0] pid = stim.lane_pid(lane, 0, 0);
      // first pcr after reset, then a step inside the range
      send_pcr(lane, 0, pid, 0, 1'b0, 1'b1);
      wait_cycles(60);
      read_clock(lane, 0);
      stim.time_jump = 1000000 + $urandom_range(0, 5000);
      wait_cycles(40);
      send_pcr(lane, 0, pid, 45, 1'b0, 1'b1);
      wait_cycles(60);
      read_clock(lane, 0);
      congested_restamps(lane, 0, pid);

      // out of range, then back in range, then a negative step
      stim.time_jump = 1000000;
      wait_cycles(40);
      send_pcr(lane, 0, pid, 45 - 75, 1'b0, 1'b1);
      wait_cycles(60);
      read_clock(lane, 0);
      stim.time_jump = 1100000;
      wait_cycles(40);
      send_pcr(lane, 0, pid, -10, 1'b0, 1'b1);
      wait_cycles(40);
      stim.time_jump = 950000;
      wait_cycles(40);
      send_pcr(lane, 0, pid, -60, 1'b0, 1'b1);
      wait_cycles(60);
      read_clock(lane, 0);
      congested_restamps(lane, 0, pid);

      // discontinuity without and with a pcr
      send_pcr(lane, 0, pid, 0, 1'b1, 1'b0);
      wait_cycles(60);
      read_clock(lane, 0);
      send_pcr(lane, 0, pid, 3, 1'b0, 1'b1);
      stim.time_jump = 1200000;
      wait_cycles(40);
      send_pcr(lane, 0, pid, 40, 1'b0, 1'b1);
      wait_cycles(60);
      read_clock(lane, 0);
      send_pcr(lane, 0, pid, -500, 1'b1, 1'b1);
      wait_cycles(60);
      read_clock(lane, 0);
      read_clock(lane, 1);

      // pcr flag with a short adaptation field, and a base at its wrap
      stim.build_packet(pid, 4'h0);
      stim.add_pcr(stim.ticks, 1'b0);
      stim.build[4] = 8'd6;
      stim.push_built(lane, 4'h0, 0);
      stim.build_packet(stim.lane_pid(lane, 1, 0), 4'h1);
      stim.add_pcr_fields(64'h1_FFFF_FFFF, 250, 1'b0);
      stim.push_built(lane, 4'h1, 0);
      stim.build_packet(stim.lane_pid(lane, 1, 0), 4'h2);
      stim.add_pcr_fields(64'h1_FFFF_FFF0, 299, 1'b0);
      stim.push_built(lane, 4'h1, 0);
      wait_quiet();
    end

    // first pcr after a core reset uses no drift
    stim.stream_on[0] = 1'b0;
    core_reset(8);
    wait_aligned();
    wait_cycles(30);
    for (int lane = 0; lane < 2; lane++) begin
      write_program(lane, 0, 1'b1, 4000000);
      write_program(lane, 9, 1'b1, 300);
      write_program(lane, 1, 1'b1, 4100000);
      write_result(lane, 0, 1'b1, 1'b1, 0, stim.lane_out_pid(lane, 0, 0));
      write_key(lane, 0, 1'b1, 4'h0, stim.lane_pid(lane, 0, 0));
      write_result(lane, 1, 1'b1, 1'b0, 1, stim.lane_out_pid(lane, 1, 0));
      write_key(lane, 1, 1'b1, 4'h1, stim.lane_pid(lane, 1, 0));
      write_result(lane, 9, 1'b1, 1'b0, 9, stim.lane_out_pid(lane, 9, 0));
      write_key(lane, 9, 1'b1, 4'h9, stim.lane_pid(lane, 9, 0));
      write_result(lane, 2, 1'b1, 1'b0, 0, stim.lane_out_pid(lane, 0, 1));
      write_key(lane, 2, 1'b1, 4'h0, stim.lane_pid(lane, 0, 1));
      read_clock(lane, 0);
      send_pcr(lane, 0, stim.lane_pid(lane, 0, 0), 0, 1'b0, 1'b1);
      congested_restamps(lane, 0, stim.lane_pid(lane, 0, 0));
      read_clock(lane, 0);
    end

    // isolation clears link b's clocks
    stim.time_jump = 1000000;
    wait_cycles(40);
    send_pcr(1, 0, stim.lane_pid(1, 0, 0), 20, 1'b0, 1'b1);
    wait_cycles(60);
    read_clock(1, 0);
    isolate_request = 1'b1;
    wait_cycles(40);
    isolate_request = 1'b0;
    wait_cycles(40);
    write_program(1, 0, 1'b1, 4000000);
    write_result(1, 0, 1'b1, 1'b1, 0, stim.lane_out_pid(1, 0, 0));
    write_key(1, 0, 1'b1, 4'h0, stim.lane_pid(1, 0, 0));
    read_clock(1, 0);
    if (model.drifted_restamps < 4)
      bench_fail($sformatf("only %0d restamps used a drift", model.drifted_restamps));
    every_clock();
    free_slot_check();
    end_of_run();
  endtask

  // Bursts start a multiple of 850 cycles apart, in which the time count steps
  // exactly 27 times, so each pcr step sets its error exactly. An error of -1
  // gives a drift of -1 (all ones), a power of two from 2^10 up is out of range.
  localparam longint TIME_JUMP = 9000000;

  task automatic every_clock();
    longint start;
    longint pcr [2][PROGRAMS_PER_LINK];
    longint arrival_step;
    wait_quiet();
    for (int lane = 0; lane < 2; lane++)
      for (int p = 0; p < PROGRAMS_PER_LINK; p++) begin
        write_program(lane, p, 1'b1, 4000000);
        write_result(lane, 30 + p, 1'b1, 1'b1, p, stim.lane_out_pid(lane, p, 2));
        write_key(lane, 30 + p, 1'b1, 4'(p), stim.lane_pid(lane, p, 2));
        pcr[lane][p] = pcr_value[lane] + 1000003 * p;
      end
    for (int lane = 0; lane < 2; lane++)
      for (int p = 0; p < PROGRAMS_PER_LINK; p++)
        read_clock(lane, p);

    start = slot_cycle(next_slot(cycle) + 4, 0);
    arrival_step = 0;
    for (int burst = 0; burst < 3; burst++) begin
      for (int link = 0; link < 2; link++)
        for (int i = 0; i < PROGRAMS_PER_LINK; i++) begin
          int p;
          longint error;
          p = (5 * i) % PROGRAMS_PER_LINK;
          error = 0;
          if (burst > 0 && (p % 2 == burst % 2))
            error = -1;
          else if (burst > 0)
            error = (longint'(1) << (10 + (p / 2 + burst) % 13)) * (p % 4 < 2 ? 1 : -1);
          pcr[link][p] += arrival_step + error;
          stim.build_packet(stim.lane_pid(link, p, 2), 4'(i));
          stim.add_pcr(pcr[link][p], 1'b0);
          stim.push_built(link, 4'(p), start + 12 * i);
        end
      wait_quiet();
      for (int lane = 0; lane < 2; lane++)
        for (int p = 0; p < PROGRAMS_PER_LINK; p++) begin
          if (burst > 0 && !(p % 2 == burst % 2 ? model.clock_count[lane][p] == 2 && model.clock_drift[lane][p] == -1
                                                 : model.clock_count[lane][p] == 1 && model.clock_drift[lane][p] == 0))
            bench_fail($sformatf("burst %0d left lane %0d program %0d at count %0d drift %0d", burst, lane, p,
                                 model.clock_count[lane][p], model.clock_drift[lane][p]));
          read_clock(lane, p);
        end

      stim.time_jump = TIME_JUMP;
      while (stim.time_jump != 0)
        @(negedge clk);
      arrival_step = TIME_JUMP;
      while (start < cycle + 100) begin
        start += 850;
        arrival_step += 27;
      end
    end
  endtask

  // core reset in mid-traffic, during an apb write and with the handshake idle
  task automatic traffic_config();
    configure_lane(0, 6, 1, 2500, 50);
    configure_lane(1, 6, 1, 2400, 60);
    stim.lane_flows(0, 6, 1, 5);
    stim.lane_flows(1, 6, 1, 5);
  endtask

  task automatic stream_on_both(bit on);
    stim.stream_on[0] = on;
    stim.stream_on[1] = on;
  endtask

  task automatic test_reset_core();
    bit [31:0] data;
    bit error;
    watchdog_cycles = 40000;
    power_up();
    traffic_config();
    stim.start_stream(0, -1);
    stim.start_stream(1, -1);
    wait_cycles(12 * 100);

    // reset during a write
    fork
      apb_write(16'h1000 + 4 * 40, 32'h8000_1AAA);
      begin
        #25.0;
        stim.stream_on[0] = 1'b0;
        stim.stream_on[1] = 1'b0;
        core_reset(12);
      end
    join
    $display("bench: write across the reset ended with %s", apb_last_error ? "PSLVERR" : "OKAY");
    apb_access(1'b1, 16'h1000 + 4 * 41, 32'h8000_1BBB, data, error);
    $display("bench: first write after the reset ended with %s", error ? "PSLVERR" : "OKAY");
    if (error)
      apb_write_until_okay(16'h1000 + 4 * 41, 32'h8000_1BBB);
    apb_check(16'h1000 + 4 * 40);
    apb_check(16'h1000 + 4 * 41);
    wait_sources();
    wait_quiet();
    traffic_config();
    stim.start_stream(0, -1);
    stim.start_stream(1, -1);
    wait_cycles(12 * 100);

    // reset with the handshake idle, then an access at once
    core_reset(3);
    apb_access(1'b0, 16'h0000, 32'h0, data, error);
    $display("bench: first read after the reset ended with %s", error ? "PSLVERR" : "OKAY");
    stim.stream_on[0] = 1'b0;
    stim.stream_on[1] = 1'b0;
    wait_sources();
    wait_quiet();
    traffic_config();
    stim.start_stream(0, -1);
    stim.start_stream(1, -1);
    wait_cycles(12 * 100);

    // shortest reset pulse at several points of an access
    stream_on_both(1'b0);
    wait_sources();
    wait_quiet();
    for (int i = 0; i < 24; i++) begin
      realtime delay;
      bit write;
      delay = 0.3 + 0.6 * (i % 16) + (i >= 16 ? 10.0 + 3.1 * (i - 16) : 0.0);
      write = i % 2;
      fork
        if (write)
          apb_write(16'h1000 + 4 * 44, 32'h8000_1CCC + i);
        else
          apb_check(16'h2000 + 4 * 2);
        begin
          @(posedge psel);
          #(delay);
          rst_n = 1'b0;
          #1.5;
          rst_n = 1'b1;
        end
      join
      $display("bench: %s with a reset %0.1f ns into it ended with %s", write ? "write" : "read", delay,
               apb_last_error ? "PSLVERR" : "OKAY");
      wait_aligned();
      wait_cycles(40);
      apb_check(16'h1000 + 4 * 44);
    end
    traffic_config();
    free_slot_check();
    end_of_run();
  endtask

  // apb reset during accesses, traffic running throughout
  task automatic test_reset_apb();
    bit [31:0] data;
    bit error;
    watchdog_cycles = 40000;
    power_up();
    traffic_config();
    stim.start_stream(0, -1);
    stim.start_stream(1, -1);
    wait_cycles(12 * 60);
    for (int v = 0; v < 8; v++) begin
      bit [31:0] value = {1'b1, 14'b0, 4'hC, 13'h1A00 + 13'(v)};
      bit [15:0] address = 16'h1000 + 16'(4 * (50 + v));
      if (v >= 4)
        address = 16'h2000 + 16'(4 * (50 + v));
      fork
        apb_access(1'b1, address, value, data, error);
        begin
          #(3.0 + 6.1 * v);
          presetn = 1'b0;
        end
      join
      $display("bench: write %0d across the apb reset %s", v, apb_last_aborted ? "aborted" : (error ? "PSLVERR" : "OKAY"));
      #(10.0 + 3.3 * v);
      presetn = 1'b1;
      // first access after the release waits and completes
      apb_access(1'b1, address - 16'h28, value ^ 32'h0000_0F00, data, error);
      if (error)
        bench_fail("first access after the apb reset ended with PSLVERR");
      begin
        bit [31:0] seen;
        bit seen_error;
        bit [31:0] before_write;
        before_write = model.lane_read(address[13] ? 1 : 0, int'(address[9:2]), 1'b0);
        model.quiet = 1'b1;
        apb_raw(1'b0, address, 32'h0, seen, seen_error);
        model.quiet = 1'b0;
        if (seen_error || !(seen == before_write || seen == value))
          bench_fail($sformatf("write across the apb reset left %08h (error %0b), expected %08h or %08h", seen,
                               seen_error, before_write, value));
        model.lane_write(address[13] ? 1 : 0, int'(address[9:2]), seen);
      end
      apb_write(address, value ^ 32'h0000_00F0);
      apb_check(address);
      apb_check(address - 16'h28);
      wait_cycles($urandom_range(10, 40));
    end

    // apb reset with the bus idle
    presetn = 1'b0;
    #17.0;
    @(negedge pclk);
    presetn = 1'b1;
    apb_check(16'h0000);
    apb_check(16'h1000 + 4 * 50);
    stim.stream_on[0] = 1'b0;
    stim.stream_on[1] = 1'b0;
    wait_quiet();
    free_slot_check();
    end_of_run();
  endtask

  task automatic apb_raw(input bit write, input bit [15:0] address, input bit [31:0] data,
                         output bit [31:0] rdata, output bit error);
    request_write = write;
    request_raw = 1'b1;
    request_address = address;
    request_data = data;
    requests++;
    wait (responses == requests);
    rdata = response_data;
    error = response_error;
  endtask

  // domain b off and on mid-workload
  task automatic reconfigure_b();
    configure_lane(1, 2, 1, 1200, 150);
  endtask

  task automatic test_isolate();
    watchdog_cycles = 40000;
    power_up();
    configure_lane(0, 8, 1, 2600, 40);
    reconfigure_b();
    stim.lane_flows(0, 8, 1, 3);
    stim.lane_flows(1, 2, 1, 2);
    stim.start_stream(0, -1);
    stim.start_stream(1, -1);
    wait_cycles(12 * 40);
    for (int pulse = 0; pulse < 26; pulse++) begin
      longint k = next_slot(cycle) + 2;
      int offset = pulse;
      int length = 32 + (pulse % 5) * 9;
      if (pulse == 25)
        length = 900;
      wait_cycle(slot_cycle(k, offset) - 1);
      isolate_request = 1'b1;
      stim.stream_on[1] = 1'b0;
      wait_cycles(length);
      isolate_request = 1'b0;
      wait_source(1);
      reconfigure_b();
      stim.start_stream(1, -1);
      wait_cycles(12 * 6);
    end
    stim.stream_on[0] = 1'b0;
    stim.stream_on[1] = 1'b0;
    if (model.zeroed_beats < 50)
      bench_fail($sformatf("isolation zeroed only %0d beats", model.zeroed_beats));
    if (model.isolated_offers < 3)
      bench_fail($sformatf("isolation dropped only %0d offers of link b", model.isolated_offers));
    free_slot_check();
    end_of_run();
  endtask

  // lane b register accesses at every cycle offset around isolation edges
  int sweep_step = 1;

  task automatic isolation_access(bit rising, int offset, bit write);
    realtime target;
    longint planned;
    int length = rising ? 48 : 110;
    int lead = rising ? 9 : 18;
    bit [31:0] data;
    bit error;
    @(negedge pclk);
    target = $realtime + 5.0 + 10.0 * lead;
    planned = cycle + longint'($floor((target - clk_edge_time) / period_ns));
    fork
      begin
        repeat (lead) @(posedge pclk);
        if (write)
          apb_access(1'b1, 16'h2000 + 4 * 1, {1'b1, 14'b0, 4'h7, 13'(offset & 13'h1FFF)}, data, error);
        else
          apb_access(1'b0, 16'h2000 + 4 * 0, 32'h0, data, error);
      end
      begin
        wait_cycle(planned + offset - 1 - (rising ? 0 : length));
        isolate_request = 1'b1;
        wait_cycles(length);
        isolate_request = 1'b0;
      end
    join
    $display("bench: %s at offset %0d, access in cycles %0d to %0d: %s", rising ? "rise" : "fall", offset,
             apb_last_first, apb_last_last, apb_last_error ? "PSLVERR" : "OKAY");
    wait_cycles(20);
    if (write)
      apb_check(16'h2000 + 4 * 1);
    if (rising || write)
      apb_write_until_okay(16'h2000 + 4 * 0, 32'h8000_E555);
  endtask

  // a CTRL[2] write whose first pclk edge comes offset cycles before the last
  // cycle of isolation, then a read of STATUS
  task automatic clear_at_fall(int offset);
    realtime target;
    longint planned;
    int length = 40;
    int lead = 8;
    int sure_set;
    int sure_clear;
    bit [31:0] status;
    @(negedge pclk);
    target = $realtime + 5.0 + 10.0 * lead;
    planned = cycle + longint'($floor((target - clk_edge_time) / period_ns));
    fork
      begin
        repeat (lead) @(posedge pclk);
        apb_write(16'h0008, 32'h0000_0004);
      end
      begin
        wait_cycle(planned + offset - 1 - length);
        isolate_request = 1'b1;
        wait_cycles(length);
        isolate_request = 1'b0;
      end
    join
    sure_set = model.lost_sure_set;
    sure_clear = model.lost_sure_clear;
    apb_read(16'h000C, status);
    $display("bench: isolation ends at offset %0d, CTRL[2] write in cycles %0d to %0d, STATUS %08h, bit 1 %s", offset,
             apb_last_first, apb_last_last, status, model.lost_sure_set > sure_set ? "must be 1" :
             (model.lost_sure_clear > sure_clear ? "must be 0" : "may be either"));
  endtask

  // a STATUS read whose first pclk edge comes offset cycles before the first
  // cycle of isolation, with link b power lost cleared before it
  task automatic read_at_rise(int offset);
    realtime target;
    longint planned;
    int lead = 4;
    bit [31:0] status;
    apb_write(16'h0008, 32'h0000_0004);
    @(negedge pclk);
    target = $realtime + 5.0 + 10.0 * lead;
    planned = cycle + longint'($floor((target - clk_edge_time) / period_ns));
    fork
      begin
        repeat (lead) @(posedge pclk);
        apb_read(16'h000C, status);
      end
      begin
        wait_cycle(planned + offset - 2);
        isolate_request = 1'b1;
        wait_cycles(32);
        isolate_request = 1'b0;
      end
    join
    $display("bench: isolation starts at offset %0d, STATUS read in cycles %0d to %0d: %08h", offset, apb_last_first,
             apb_last_last, status);
  endtask

  task automatic test_isolate_apb();
    int sure_set;
    int sure_clear;
    int open [2];
    int rise_seen;
    watchdog_cycles = 160000;
    void'($value$plusargs("step=%d", sweep_step));
    power_up();
    configure_lane(0, 4, 1, 2000, 40);
    stim.lane_flows(0, 4, 1, 3);
    stim.start_stream(0, -1);
    apb_write_until_okay(16'h2000 + 4 * 0, 32'h8000_E555);
    for (int offset = -22; offset <= 84; offset += sweep_step)
      isolation_access(1'b1, offset, offset % 2 != 0);
    for (int offset = -30; offset <= 84; offset += sweep_step)
      isolation_access(1'b0, offset, offset % 2 == 0);

    // link b power lost cleared around the end of isolation: 1 where the
    // write is surely issued inside it, 0 where surely after, else either
    sure_set = model.lost_sure_set;
    sure_clear = model.lost_sure_clear;
    open = model.lost_open;
    for (int offset = -8; offset <= 76; offset += sweep_step)
      clear_at_fall(offset);
    $display("bench: STATUS[1] after clears around the end of isolation: %0d sure 1, %0d sure 0, %0d either (%0d read 0, %0d read 1)",
             model.lost_sure_set - sure_set, model.lost_sure_clear - sure_clear,
             model.lost_open[0] + model.lost_open[1] - open[0] - open[1], model.lost_open[0] - open[0],
             model.lost_open[1] - open[1]);
    if (model.lost_sure_set - sure_set < 8 / sweep_step || model.lost_sure_clear - sure_clear < 8 / sweep_step)
      bench_fail("clears around the end of isolation reached too few certain outcomes");

    // STATUS reads around the start of isolation: bit 0 set beside bit 1
    // clear only when the read is issued in the first cycle of isolation
    rise_seen = model.lost_rise_seen;
    for (int offset = 0; offset <= 64; offset += sweep_step)
      read_at_rise(offset);
    $display("bench: %0d STATUS reads in the first cycle of isolation", model.lost_rise_seen - rise_seen);
    stim.stream_on[0] = 1'b0;
    wait_quiet();
    configure_lane(1, 2, 1, 1500, 100);
    configure_lane(0, 2, 1, 1500, 100);
    free_slot_check();
    end_of_run();
  endtask

  // link b power lost
  task automatic check_power_lost(bit lost, string when);
    bit [31:0] status;
    apb_read(16'h000C, status);
    if (status[1] != lost)
      bench_fail($sformatf("STATUS read %08h %s, expected bit 1 at %0b", status, when, lost));
  endtask

  // bit 1 shows in STATUS alone, not in the other words at offset 0x0C
  task automatic offset_0c_reads();
    bit [15:0] words [9] = '{16'h000C, 16'h100C, 16'h200C, 16'h110C, 16'h210C, 16'h120C, 16'h010C, 16'h300C, 16'h800C};
    foreach (words[i])
      apb_check(words[i]);
  endtask

  task automatic power_lost_registers();
    bit [31:0] status;
    check_power_lost(1'b1, "after reset");
    offset_0c_reads();
    write_key(0, 3, 1'b1, 4'h5, 13'h1FFD);
    write_key(1, 3, 1'b1, 4'hA, 13'h0FF9);
    write_program(0, 3, 1'b1, 22'h3FFFFD);
    offset_0c_reads();

    // writes that are not a CTRL[2] write leave it set
    apb_write(16'h1008, 32'h0000_0004);
    apb_write(16'h2008, 32'hFFFF_FFFF);
    apb_write(16'h0108, 32'h0000_0004);
    apb_write(16'h3008, 32'h0000_0004);
    apb_write(16'h8008, 32'hFFFF_FFFF);
    apb_write(16'h000C, 32'h0000_0004);
    apb_write(16'h0000, 32'h0000_0004);
    apb_write(16'h0008, 32'h0000_0000);
    apb_write(16'h0008, 32'hFFFF_FFF8);
    check_power_lost(1'b1, "after writes other than CTRL[2]");

    // cleared by CTRL[2], which reads 0
    apb_write(16'h0008, 32'h0000_0004);
    apb_check(16'h0008);
    check_power_lost(1'b0, "after a CTRL[2] write");
    offset_0c_reads();

    // a pulse between two polls of STATUS[0] still sets it
    apb_read(16'h000C, status);
    isolate_request = 1'b1;
    wait_cycles(32);
    isolate_request = 1'b0;
    wait_cycles(20);
    apb_read(16'h000C, status);
    if (status[0] || !status[1])
      bench_fail($sformatf("STATUS read %08h after a 32-cycle isolation pulse, expected bit 0 clear and bit 1 set", status));
    offset_0c_reads();
    write_key(1, 3, 1'b1, 4'hA, 13'h0FF9);
    apb_check(16'h200C);
  endtask

  // every register kind, and the memory test of both lanes
  task automatic memory_test(int lanes);
    bit [31:0] status;
    int polls = 0;
    for (int lane = 0; lane < 2; lane++)
      if (lanes[lane])
        model.bist_coming(lane, cycle);
    apb_write(16'h0008, lanes);
    for (int lane = 0; lane < 2; lane++)
      if (lanes[lane]) begin
        apb_check(lane_base(lane) + 16'h0004);
        apb_check(lane_base(lane) + 16'h0204);
      end
    for (int lane = 0; lane < 2; lane++)
      if (lanes[lane])
        memory_fails_during_test(lane);
    wait_cycles(20);
    for (int lane = 0; lane < 2; lane++)
      if (lanes[lane]) begin
        if ((lane == 0 ? rxa_tready : rxb_tready) !== 1'b0)
          bench_fail($sformatf("lane %0d tready 1 during its memory test", lane));
        stim.build_packet(stim.lane_pid(lane, 0, 0), 4'h0);
        stim.push_built(lane, 4'h0, 0);
      end
    do begin
      wait_cycles(150);
      apb_read(16'h000C, status);
      polls++;
    end while ((status[4] || status[8]) && polls < 100);
    if (polls >= 100)
      bench_fail("memory test never finished");
    for (int lane = 0; lane < 2; lane++)
      if (lanes[lane] && (!status[5 + 4 * lane] || status[6 + 4 * lane] != (model.planted_fails[lane] != 0)))
        bench_fail($sformatf("memory test of lane %0d: STATUS %08h", lane, status));
    check_memory_fails_both($sformatf("after the memory test of lanes %0d", lanes));
    wait_sources();
    apb_check(lane_base(0) + 16'h0000);
    apb_check(lane_base(1) + 16'h0100);
    apb_check(lane_base(1) + 16'h0200);
  endtask

  // cycles in test mode load every cam key of a lane with the write data of the
  // last access to that lane's window
  task automatic test_mode_keys();
    bit [31:0] window_data [2] = '{32'h5A5B_4F0E, 32'h2A4D_2E71};
    for (int lane = 0; lane < 2; lane++)
      apb_write_until_okay(lane_base(lane) + 16'(4 * (CAM_ENTRIES - 1)), window_data[lane]);
    wait_cycles(20);
    test_mode = 1'b1;
    wait_cycles(6);
    test_mode = 1'b0;
    for (int lane = 0; lane < 2; lane++)
      for (int entry = 0; entry < CAM_ENTRIES; entry++)
        model.lane_write(lane, entry, window_data[lane]);
    wait_cycles(4);
    for (int lane = 0; lane < 2; lane++)
      for (int entry = 0; entry < CAM_ENTRIES; entry++)
        apb_check(lane_base(lane) + 16'(4 * entry));
  endtask

  task automatic test_registers();
    bit [15:0] unmapped [18] = '{16'h002C, 16'h004C, 16'h0054, 16'h0100, 16'h0FFC, 16'h1280, 16'h12FC, 16'h1380,
                                 16'h13FC, 16'h1400, 16'h1FFC, 16'h2280, 16'h2380, 16'h2400, 16'h3000, 16'h8000,
                                 16'hFFFC, 16'h23FC};
    watchdog_cycles = 100000;
    power_up();
    check_memory_fails_both("after reset");
    apb_check(16'h0000);
    apb_check(16'h0004);
    apb_check(16'h0008);
    apb_check(16'h000C);
    foreach (unmapped[i]) begin
      apb_write(unmapped[i], $urandom);
      apb_check(unmapped[i]);
    end
    apb_write(16'h0000, 32'hFFFF_FFFF);
    apb_write(16'h0004, 32'h0);
    apb_write(16'h000C, 32'hFFFF_FFFF);
    apb_check(16'h0000);
    apb_check(16'h0004);
    apb_check(16'h000C);
    power_lost_registers();

    for (int lane = 0; lane < 2; lane++) begin
      int entries [6] = '{0, 63, 1, 31, 32, $urandom_range(2, 62)};
      foreach (entries[i]) begin
        bit [15:0] key = lane_base(lane) + 16'(4 * entries[i]);
        bit [15:0] result = key + 16'h100;
        apb_check(key);
        apb_check(result);
        apb_write(key, $urandom);
        apb_write(key, 32'hFFFF_FFFF);
        apb_check(key);
        apb_write(key, $urandom);
        apb_check(key);
        apb_write(result, $urandom);
        apb_check(result);
        apb_write(result, 32'hFFFF_FFFF);
        apb_check(result);
      end
      for (int i = 0; i < 4; i++) begin
        int p = i == 0 ? 0 : (i == 1 ? PROGRAMS_PER_LINK - 1 : $urandom_range(1, PROGRAMS_PER_LINK - 2));
        bit [15:0] program_id = lane_base(lane) + 16'h200 + 16'(4 * p);
        bit [15:0] clock = lane_base(lane) + 16'h300 + 16'(4 * p);
        apb_check(program_id);
        apb_write(program_id, $urandom & 32'h7FFF_FFFF);
        apb_check(program_id);
        apb_write(program_id, $urandom | 32'h8000_0000);
        apb_check(program_id);
        apb_write(program_id, 32'hFFFF_FFFF);
        apb_check(program_id);
        apb_write(clock, 32'hFFFF_FFFF);
        apb_check(clock);
      end
    end

    // counters clear on a write
    configure_lane(0, 2, 1, 1000, 10);
    configure_lane(1, 2, 1, 1000, 10);
    stim.lane_flows(0, 2, 1, 0);
    stim.lane_flows(1, 2, 1, 0);
    stim.start_stream(0, 20);
    stim.start_stream(1, 20);
    wait_quiet();
    check_counters();
    clear_counters();
    check_counters();
    stim.start_stream(0, 10);
    wait_quiet();
    check_counters();

    // a key written last before isolation is cleared with the rest of link b
    for (int entry = 0; entry < CAM_ENTRIES; entry++) begin
      write_key(1, entry, 1'b1, 4'(entry), 13'h1A00 + 13'(entry));
      isolate_request = 1'b1;
      wait_cycles(34);
      isolate_request = 1'b0;
      wait_cycles(20);
      apb_check(16'h2000 + 16'(4 * entry));
    end

    // status with link b isolated
    isolate_request = 1'b1;
    wait_cycles(40);
    apb_check(16'h000C);
    apb_access(1'b0, 16'h2000, 32'h0, build_word, build_error);
    if (!build_error)
      bench_fail("lane b read while isolated ended with OKAY");
    memory_fails_isolated();
    check_memory_fails(0, "while link b is isolated");
    isolate_request = 1'b0;
    wait_cycles(40);
    apb_check(16'h000C);
    apb_check(16'h2000);
    check_memory_fails(1, "after power returns");
    test_mode_keys();

    // memory test: lane a, lane b, then both, then both with the power lost clear
    memory_test(1);
    memory_test(2);
    memory_test(3);
    check_power_lost(1'b1, "after the memory tests");
    memory_test(7);
    check_power_lost(1'b0, "after a CTRL write of 7");
    apb_write(16'h0008, 32'h0);
    apb_check(16'h000C);
    configure_lane(0, 2, 1, 1000, 10);
    configure_lane(1, 2, 1, 1000, 10);
    stim.start_stream(0, 30);
    stim.start_stream(1, 30);
    wait_quiet();
    free_slot_check();
    end_of_run();
  endtask

  task automatic apb_reset();
    presetn = 1'b0;
    #17.0;
    @(negedge pclk);
    presetn = 1'b1;
  endtask

  // memory test results through resets and isolation. With a stuck bit
  // planted in the SRAM models, +memory_fails_a and +memory_fails_b give the
  // map that each lane's test must leave.
  task automatic test_memory_fails();
    int map;
    watchdog_cycles = 40000;
    for (int lane = 0; lane < 2; lane++)
      if ($value$plusargs(lane == 0 ? "memory_fails_a=%d" : "memory_fails_b=%d", map))
        model.planted_fails[lane] = 7'(map);
    power_up();
    check_memory_fails_both("after reset");

    // each lane's results stay through the other lane's test
    memory_test(1);
    memory_test(2);
    memory_test(1);

    // an apb reset keeps them, and keeps link b power lost clear
    apb_write(16'h0008, 32'h0000_0004);
    check_power_lost(1'b0, "after a CTRL[2] write");
    apb_reset();
    check_memory_fails_both("after an apb reset");
    check_power_lost(1'b0, "after an apb reset");

    // isolation clears link b's alone, and sets link b power lost
    isolate_request = 1'b1;
    wait_cycles(40);
    memory_fails_isolated();
    check_memory_fails(0, "while link b is isolated");
    isolate_request = 1'b0;
    wait_cycles(40);
    check_memory_fails_both("after power returns");
    check_power_lost(1'b1, "after power returns");
    apb_reset();
    check_power_lost(1'b1, "after power returns and an apb reset");

    // a core reset clears both, and sets link b power lost
    memory_test(3);
    apb_write(16'h0008, 32'h0000_0004);
    check_power_lost(1'b0, "before a core reset");
    core_reset(8);
    wait_aligned();
    wait_cycles(30);
    check_memory_fails_both("after a core reset");
    check_power_lost(1'b1, "after a core reset");
    end_of_run();
  endtask

  task automatic run_test();
    case (test)
      "workload": test_workload();
      "remap": test_remap();
      "framing": test_framing();
      "overload": test_overload();
      "join": test_join();
      "pcr": test_pcr();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "isolate": test_isolate();
      "isolate_apb": test_isolate_apb();
      "registers": test_registers();
      "memory_fails": test_memory_fails();
      default: begin
        bench_fail($sformatf("unknown test %s", test));
        finish_run();
      end
    endcase
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model = new("model");
    void'($value$plusargs("verbose=%d", model.verbose));
    stim = new();
    stim.ticks = 64'd300 * 64'd4000000 + 64'($urandom_range(0, 100000));
    time_count = stim.time_value();
    $display("bench: test %s seed %0d period %0.3f ns", test, seed, period_ns);
    run_test();
  end

endmodule
