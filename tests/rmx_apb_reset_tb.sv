`timescale 1ns/1ps

// two bridges driven alike, except that a reset reaches bridge E just before
// a capturing edge and bridge L just after it. Right after that edge, L takes
// E's value in some of the registers that the edge loaded, as flops would
// whose reset copy arrived late, and L's outcome is judged at its ports
module rmx_apb_reset_tb;

  localparam int EARLY = 0;
  localparam int LATE = 1;
  localparam realtime SKEW = 0.020;
  localparam int NEAR_EDGES = 4;
  localparam int PHASES = 4;
  localparam realtime PHASE [PHASES] = '{0.13, 0.37, 0.61, 0.87};
  localparam realtime PRESETN_WIDTH = 25.5;
  localparam realtime RST_N_WIDTH = 5.5;
  localparam int APB_TIMEOUT = 100;
  localparam int SHOWN = 3;

  // registers that L takes from E: for presetn the command port on clk,
  // for rst_n the completion on pclk, and beside them wait_low, active and
  // request, which every version of the bridge has so far
  localparam int MIXES = 10;
  localparam bit [6:0] COMMAND_MIXES [MIXES] = '{7'b0001100, 7'b0110000, 7'b0000100, 7'b0101000, 7'b0010101, 7'b0000001,
                                                 7'b0100010, 7'b1000000, 7'b1001100, 7'b1000001};
  localparam bit [5:0] COMPLETION_MIXES [MIXES] = '{6'b000100, 6'b001000, 6'b000010, 6'b000101, 6'b001010, 6'b000001,
                                                    6'b001110, 6'b010000, 6'b100000, 6'b110000};

  localparam bit [13:0] ADDRESS [3] = '{14'h0A5C, 14'h35A3, 14'h1234};
  localparam bit [31:0] WDATA [2] = '{32'h3C5A_96F0, 32'hC3A5_690F};

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic presetn [2] = '{1'b0, 1'b0};
  logic rst_n [2] = '{1'b0, 1'b0};
  logic reset [2];
  logic psel [2] = '{1'b0, 1'b0};
  logic penable [2] = '{1'b0, 1'b0};
  logic pwrite [2] = '{1'b0, 1'b0};
  logic [15:0] paddr [2] = '{16'h0, 16'h0};
  logic [31:0] pwdata [2] = '{32'h0, 32'h0};
  logic [31:0] prdata [2];
  logic pready [2];
  logic pslverr [2];
  logic command_valid [2];
  logic command_write [2];
  logic [13:0] command_address [2];
  logic [31:0] command_wdata [2];
  logic response_valid [2] = '{1'b0, 1'b0};
  logic [31:0] response_rdata [2] = '{32'h0, 32'h0};
  logic response_error [2] = '{1'b0, 1'b0};

  // the clk side's reset of each bridge, made as the top makes it
  rmx_reset_sync u_reset_early (.clk(clk), .reset_in_n(rst_n[EARLY]), .reset(reset[EARLY]));
  rmx_reset_sync u_reset_late (.clk(clk), .reset_in_n(rst_n[LATE]), .reset(reset[LATE]));

  rmx_apb u_early (
    .pclk(pclk), .presetn(presetn[EARLY]), .rst_n(rst_n[EARLY]), .clk(clk), .reset(reset[EARLY]),
    .psel(psel[EARLY]), .penable(penable[EARLY]), .pwrite(pwrite[EARLY]), .paddr(paddr[EARLY]), .pwdata(pwdata[EARLY]),
    .prdata(prdata[EARLY]), .pready(pready[EARLY]), .pslverr(pslverr[EARLY]),
    .command_valid(command_valid[EARLY]), .command_write(command_write[EARLY]), .command_address(command_address[EARLY]),
    .command_wdata(command_wdata[EARLY]), .response_valid(response_valid[EARLY]), .response_rdata(response_rdata[EARLY]),
    .response_error(response_error[EARLY])
  );

  rmx_apb u_late (
    .pclk(pclk), .presetn(presetn[LATE]), .rst_n(rst_n[LATE]), .clk(clk), .reset(reset[LATE]),
    .psel(psel[LATE]), .penable(penable[LATE]), .pwrite(pwrite[LATE]), .paddr(paddr[LATE]), .pwdata(pwdata[LATE]),
    .prdata(prdata[LATE]), .pready(pready[LATE]), .pslverr(pslverr[LATE]),
    .command_valid(command_valid[LATE]), .command_write(command_write[LATE]), .command_address(command_address[LATE]),
    .command_wdata(command_wdata[LATE]), .response_valid(response_valid[LATE]), .response_rdata(response_rdata[LATE]),
    .response_error(response_error[LATE])
  );

  // clk rises on every whole nanosecond; pclk's rising edges keep the
  // fraction of a nanosecond that the trial asks for
  initial begin
    #1.0;
    forever begin
      clk = 1'b1;
      #0.5;
      clk = 1'b0;
      #0.5;
    end
  end

  realtime pclk_fraction = PHASE[0];

  initial begin
    realtime rise;
    #3.0;
    forever begin
      rise = $realtime + 5.0;
      rise = rise - (rise - $floor(rise)) + pclk_fraction;
      if (rise < $realtime + 5.0)
        rise = rise + 1.0;
      #(rise - $realtime);
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
    end
  end

  // register side: each command is taken once, in its first cycle, and
  // answered a few cycles later, the delay set by its address
  typedef struct {
    bit write;
    bit [13:0] address;
    bit [31:0] wdata;
  } command_t;

  command_t taken [2][$];
  bit serving [2];
  int countdown [2];

  function automatic bit [31:0] register_data(bit [13:0] address);
    return (32'(address) * 32'h9E37_79B1) | 32'h8001_8001;
  endfunction

  always @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      if (reset[side] !== 1'b0) begin
        serving[side] = 1'b0;
        response_valid[side] <= 1'b0;
      end else if (response_valid[side]) begin
        response_valid[side] <= 1'b0;
      end else if (serving[side]) begin
        if (countdown[side] == 0) begin
          serving[side] = 1'b0;
          response_valid[side] <= 1'b1;
          response_rdata[side] <= register_data(taken[side][$].address);
        end else begin
          countdown[side]--;
        end
      end else if (command_valid[side] === 1'b1) begin
        taken[side].push_back('{write: command_write[side], address: command_address[side], wdata: command_wdata[side]});
        serving[side] = 1'b1;
        countdown[side] = 1 + command_address[side] % 9;
      end
    end
  end

  // apb requester of one bridge; presetn resets it, which ends its access
  typedef struct {
    bit done;
    bit aborted;
    bit error;
    bit [31:0] rdata;
  } outcome_t;

  task automatic access(int side, bit write, bit [13:0] address, bit [31:0] data, output outcome_t outcome);
    int waits = 0;
    outcome = '{default: 0};
    @(posedge pclk);
    psel[side] <= 1'b1;
    penable[side] <= 1'b0;
    pwrite[side] <= write;
    paddr[side] <= {address, 2'b00};
    pwdata[side] <= data;
    @(posedge pclk);
    if (presetn[side] !== 1'b1) begin
      outcome.aborted = 1'b1;
    end else begin
      penable[side] <= 1'b1;
      do begin
        @(posedge pclk);
        if (presetn[side] !== 1'b1)
          outcome.aborted = 1'b1;
        else if (pready[side] === 1'b1)
          outcome.done = 1'b1;
      end while (!outcome.aborted && !outcome.done && waits++ < APB_TIMEOUT);
    end
    outcome.error = pslverr[side] !== 1'b0;
    outcome.rdata = prdata[side];
    psel[side] <= 1'b0;
    penable[side] <= 1'b0;
  endtask

  task automatic both(bit write, bit [13:0] address, bit [31:0] data, output outcome_t outcomes [2]);
    fork
      access(EARLY, write, address, data, outcomes[EARLY]);
      access(LATE, write, address, data, outcomes[LATE]);
    join
  endtask

  task automatic wait_pclk(int count);
    repeat (count) @(posedge pclk);
  endtask

  // time of the event that a sweep centres on, from the trial without a
  // reset: the clk edge that loads the command, the pclk edge that raises
  // pready
  realtime command_edge [2][PHASES];
  realtime ready_edge [2][PHASES];
  realtime access_start;
  realtime command_rise;
  realtime ready_rise;

  always @(posedge command_valid[LATE])
    command_rise = $realtime;

  always @(posedge pready[LATE])
    ready_rise = $realtime;

  // the late arrival: right after the split edge, L takes E's value in
  // the registers that the mix names
  int mixed_trials [2];
  int unheld;
  string unheld_text;

  // forced values live outside the tasks, since a force takes no automatic variable
  logic mixed_valid;
  logic mixed_write;
  logic [13:0] mixed_address;
  logic [31:0] mixed_wdata;
  logic mixed_wait;
  logic mixed_ready;
  logic mixed_error;
  logic [31:0] mixed_rdata;
  logic mixed_active;
  logic mixed_request;

  task automatic mix_command(bit [6:0] mix);
    mixed_valid = mix[0] ? u_early.command_valid : u_late.command_valid;
    mixed_write = mix[1] ? u_early.command_write : u_late.command_write;
    mixed_address = {mix[3] ? u_early.command_address[13:7] : u_late.command_address[13:7],
                     mix[2] ? u_early.command_address[6:0] : u_late.command_address[6:0]};
    mixed_wdata = {mix[5] ? u_early.command_wdata[31:16] : u_late.command_wdata[31:16],
                   mix[4] ? u_early.command_wdata[15:0] : u_late.command_wdata[15:0]};
    mixed_wait = mix[6] ? u_early.wait_low : u_late.wait_low;
    if ({mixed_valid, mixed_write, mixed_address, mixed_wdata, mixed_wait} !==
        {u_late.command_valid, u_late.command_write, u_late.command_address, u_late.command_wdata, u_late.wait_low})
      mixed_trials[0]++;
    force u_late.wait_low = mixed_wait;
    force u_late.command_valid = mixed_valid;
    force u_late.command_write = mixed_write;
    force u_late.command_address = mixed_address;
    force u_late.command_wdata = mixed_wdata;
    #0.001;
    release u_late.wait_low;
    release u_late.command_valid;
    release u_late.command_write;
    release u_late.command_address;
    release u_late.command_wdata;
    #0.001;
    if ({mixed_valid, mixed_write, mixed_address, mixed_wdata, mixed_wait} !==
        {u_late.command_valid, u_late.command_write, u_late.command_address, u_late.command_wdata, u_late.wait_low})
      if (unheld++ == 0)
        unheld_text = "the clk side's registers did not keep their mixed value until the next edge";
  endtask

  task automatic mix_completion(bit [5:0] mix);
    mixed_ready = mix[0] ? u_early.pready : u_late.pready;
    mixed_error = mix[1] ? u_early.pslverr : u_late.pslverr;
    mixed_rdata = {mix[3] ? u_early.prdata[31:16] : u_late.prdata[31:16], mix[2] ? u_early.prdata[15:0] : u_late.prdata[15:0]};
    mixed_active = mix[4] ? u_early.active : u_late.active;
    mixed_request = mix[5] ? u_early.request : u_late.request;
    if ({mixed_ready, mixed_error, mixed_rdata, mixed_active, mixed_request} !==
        {u_late.pready, u_late.pslverr, u_late.prdata, u_late.active, u_late.request})
      mixed_trials[1]++;
    force u_late.active = mixed_active;
    force u_late.request = mixed_request;
    force u_late.pready = mixed_ready;
    force u_late.pslverr = mixed_error;
    force u_late.prdata = mixed_rdata;
    #0.001;
    release u_late.active;
    release u_late.request;
    release u_late.pready;
    release u_late.pslverr;
    release u_late.prdata;
    #0.001;
    if ({mixed_ready, mixed_error, mixed_rdata, mixed_active, mixed_request} !==
        {u_late.pready, u_late.pslverr, u_late.prdata, u_late.active, u_late.request})
      if (unheld++ == 0)
        unheld_text = "the pclk side's registers did not keep their mixed value until the next edge";
  endtask

  // a reset whose copies reach E at split - SKEW and L at split + SKEW
  task automatic split_reset(int kind, realtime split, bit do_mix, int mix, realtime width);
    #(split - SKEW - $realtime);
    if (kind == 0)
      presetn[EARLY] = 1'b0;
    else
      rst_n[EARLY] = 1'b0;
    #(SKEW + 0.001);
    if (do_mix && kind == 0)
      mix_command(COMMAND_MIXES[mix]);
    if (do_mix && kind == 1)
      mix_completion(COMPLETION_MIXES[mix]);
    #(split + SKEW - $realtime);
    if (kind == 0)
      presetn[LATE] = 1'b0;
    else
      rst_n[LATE] = 1'b0;
    #(width - 2 * SKEW);
    if (kind == 0)
      presetn[EARLY] = 1'b1;
    else
      rst_n[EARLY] = 1'b1;
    #(2 * SKEW);
    if (kind == 0)
      presetn[LATE] = 1'b1;
    else
      rst_n[LATE] = 1'b1;
  endtask

  // judged at each bridge's ports: the commands that the register side took
  // after the first access, and the requester's outcomes
  typedef struct {
    int kind;
    int phase;
    int position;
    int mix;
    bit do_mix;
    string problem [2];
  } trial_t;

  trial_t trials [$];

  function automatic string judge(int kind, int side, outcome_t subject, outcome_t next, bit reset_given);
    int subject_count = 0;
    int next_count = 0;
    string text = "";
    for (int index = 0; index < taken[side].size(); index++) begin
      command_t c = taken[side][index];
      if (kind == 0 && c.write && c.address == ADDRESS[1] && c.wdata == WDATA[1]) begin
        subject_count++;
        if (next_count > 0)
          text = "the write was performed after the next access";
      end else if (kind == 1 && !c.write && c.address == ADDRESS[1]) begin
        subject_count++;
      end else if (!c.write && c.address == ADDRESS[2]) begin
        next_count++;
      end else if (text == "") begin
        text = $sformatf("the register side took a %s of 0x%04h data 0x%08h, where the access was a %s of 0x%04h data 0x%08h",
                         c.write ? "write" : "read", c.address, c.wdata, kind == 0 ? "write" : "read", ADDRESS[1],
                         kind == 0 ? WDATA[1] : 32'h0);
      end
    end
    if (text != "")
      return text;
    if (subject_count > 1)
      return $sformatf("the access was performed %0d times", subject_count);
    if (!reset_given && (!subject.done || subject.error || subject_count != 1))
      return "without a reset the access did not end with OKAY once";
    if (kind == 0 && subject.done && !subject.error && subject_count != 1)
      return "the write ended with OKAY and was not performed";
    if (kind == 1 && !subject.done)
      return "the read met rst_n and never ended";
    if (kind == 1 && subject.done && !subject.error && subject.rdata !== register_data(ADDRESS[1]))
      return $sformatf("the read ended with OKAY and data 0x%08h, where the register holds 0x%08h", subject.rdata,
                       register_data(ADDRESS[1]));
    if (next_count != 1 || !next.done || next.error || next.rdata !== register_data(ADDRESS[2]))
      return $sformatf("the next read ended %s with data 0x%08h after %0d commands, expected OKAY with 0x%08h",
                       !next.done ? "never" : next.error ? "with PSLVERR" : "with OKAY", next.rdata, next_count,
                       register_data(ADDRESS[2]));
    return "";
  endfunction

  // one trial: both bridges from reset, a first access, the access under
  // test with the split reset, then a read that must work
  task automatic run_trial(int kind, int phase, int position, bit do_mix, int mix);
    trial_t trial;
    outcome_t first [2];
    outcome_t subject [2];
    outcome_t next [2];
    bit reset_given = position > -100;
    realtime split;

    pclk_fraction = PHASE[phase];
    presetn = '{1'b0, 1'b0};
    rst_n = '{1'b0, 1'b0};
    wait_pclk(3);
    #2.3;
    presetn = '{1'b1, 1'b1};
    rst_n = '{1'b1, 1'b1};
    wait_pclk(4);

    both(kind == 0, ADDRESS[0], WDATA[0], first);
    wait_pclk(2);
    taken[EARLY].delete();
    taken[LATE].delete();
    command_rise = 0;
    ready_rise = 0;

    @(posedge pclk);
    access_start = $realtime;
    if (!reset_given) begin
      both(kind == 0, ADDRESS[1], WDATA[1], subject);
      command_edge[kind][phase] = command_rise - access_start;
      ready_edge[kind][phase] = ready_rise - access_start;
    end else begin
      split = access_start + (kind == 0 ? command_edge[kind][phase] + position * 1.0 : ready_edge[kind][phase] + position * 10.0);
      if (split - SKEW <= access_start) begin
        $display("apb reset: trial split at %0.3f ns lies before its access at %0.3f ns", split, access_start);
        $finish;
      end
      fork
        both(kind == 0, ADDRESS[1], WDATA[1], subject);
        split_reset(kind, split, do_mix, mix, kind == 0 ? PRESETN_WIDTH : RST_N_WIDTH);
      join
    end
    wait_pclk(8);
    both(1'b0, ADDRESS[2], 32'h0, next);
    wait_pclk(2);

    trial.kind = kind;
    trial.phase = phase;
    trial.position = position;
    trial.mix = mix;
    trial.do_mix = do_mix;
    for (int side = 0; side < 2; side++)
      trial.problem[side] = first[side].done && !first[side].error ? judge(kind, side, subject[side], next[side], reset_given) :
                            "the first access did not end with OKAY";
    trials.push_back(trial);
  endtask

  // the bridge clears its held access at a pclk edge that finds the APB
  // reset asserted and no request up, which is every edge from the second
  // of that reset on. No port shows the held access, so it is read inside
  wire [46:0] held [2];
  wire apb_reset_inside [2];
  bit apb_reset_last [2];
  int held_checked;
  int held_kept;
  string held_text;

  assign held[EARLY] = {u_early.request_write, u_early.request_address, u_early.request_wdata};
  assign held[LATE] = {u_late.request_write, u_late.request_address, u_late.request_wdata};
  assign apb_reset_inside[EARLY] = u_early.apb_reset;
  assign apb_reset_inside[LATE] = u_late.apb_reset;

  always @(posedge pclk) begin
    bit second [2];
    for (int side = 0; side < 2; side++) begin
      second[side] = apb_reset_last[side] && apb_reset_inside[side] === 1'b1;
      apb_reset_last[side] = apb_reset_inside[side] === 1'b1;
    end
    #0.001;
    for (int side = 0; side < 2; side++) begin
      if (!second[side])
        continue;
      held_checked++;
      if (held[side] !== '0 && held_kept++ == 0)
        held_text = $sformatf("; first %s at %0.3f ns: write %b, address 0x%04h, data 0x%08h", side == EARLY ? "E" : "L",
                              $realtime, held[side][46], held[side][45:32], held[side][31:0]);
    end
  end

  // the clk side takes no request once its copy of the APB reset is up, from
  // the third clk edge after presetn falls, for as long as presetn is low
  int presetn_edges [2];
  int commands_late;
  int commands_near;
  int windows;
  string command_text;

  always @(posedge clk) begin
    bit valid_before [2];
    for (int side = 0; side < 2; side++) begin
      valid_before[side] = command_valid[side] === 1'b1;
      if (presetn[side] === 1'b1) begin
        presetn_edges[side] = 0;
      end else begin
        presetn_edges[side]++;
        if (presetn_edges[side] == 3)
          windows++;
      end
    end
    #0.001;
    for (int side = 0; side < 2; side++) begin
      if (valid_before[side] || command_valid[side] !== 1'b1 || presetn_edges[side] == 0)
        continue;
      if (presetn_edges[side] < 3) begin
        commands_near++;
      end else if (commands_late++ == 0) begin
        command_text = $sformatf("; first %s at %0.3f ns, clk edge %0d after presetn fell", side == EARLY ? "E" : "L",
                                 $realtime, presetn_edges[side]);
      end
    end
  end

  bit finished;

  initial begin
    for (int kind = 0; kind < 2; kind++) begin
      for (int phase = 0; phase < PHASES; phase++) begin
        run_trial(kind, phase, -100, 1'b0, 0);
        for (int position = -NEAR_EDGES; position <= NEAR_EDGES; position++) begin
          run_trial(kind, phase, position, 1'b0, 0);
          for (int mix = 0; mix < MIXES; mix++)
            run_trial(kind, phase, position, 1'b1, mix);
        end
      end
    end
    finished = 1'b1;
    $finish;
  end

  function automatic void result(string name, bit passed, string figure);
    $display("%s  %s: %s", passed ? "PASS" : "FAIL", name, figure);
  endfunction

  function automatic string trial_name(trial_t trial, int side);
    return $sformatf("%s %s %0d %s edges from the %s, pclk phase %0.2f ns%s", side == EARLY ? "E" : "L",
                     trial.kind == 0 ? "presetn" : "rst_n", trial.position, trial.kind == 0 ? "clk" : "pclk",
                     trial.kind == 0 ? "command's load" : "read's pready", PHASE[trial.phase],
                     !trial.do_mix ? "" : trial.kind == 0 ?
                       $sformatf(", L given E's wait_low, data high, data low, address high, address low, write, valid %b",
                                 COMMAND_MIXES[trial.mix]) :
                       $sformatf(", L given E's request, active, data high, data low, pslverr, pready %b", COMPLETION_MIXES[trial.mix]));
  endfunction

  // one line over a set of judged outcomes
  function automatic void summarize(string name, int kind, bit mixed, bit clean);
    int checked = 0;
    int wrong = 0;
    string shown = "";
    foreach (trials[index]) begin
      for (int side = 0; side < 2; side++) begin
        bit is_clean = trials[index].position == -100;
        if (trials[index].kind != kind || is_clean != clean)
          continue;
        if (!clean && mixed != (trials[index].do_mix && side == LATE))
          continue;
        checked++;
        if (trials[index].problem[side] != "") begin
          if (wrong < SHOWN)
            shown = {shown, $sformatf("; %s: %s", trial_name(trials[index], side), trials[index].problem[side])};
          wrong++;
        end
      end
    end
    result(name, finished && checked > 0 && wrong == 0, $sformatf("%0d of %0d outcomes wrong%s", wrong, checked, shown));
  endfunction

  final begin
    automatic bit measured = 1'b1;
    for (int kind = 0; kind < 2; kind++)
      for (int phase = 0; phase < PHASES; phase++)
        measured &= command_edge[kind][phase] > 0 && ready_edge[kind][phase] > 0;
    summarize("write without a reset", 0, 1'b0, 1'b1);
    summarize("read without a reset", 1, 1'b0, 1'b1);
    summarize("presetn during a write at zero delay", 0, 1'b0, 1'b0);
    summarize("rst_n during a read at zero delay", 1, 1'b0, 1'b0);
    summarize("presetn during a write with late arrival", 0, 1'b1, 1'b0);
    summarize("rst_n during a read with late arrival", 1, 1'b1, 1'b0);
    result("presetn clears the held access", finished && held_checked > 0 && held_kept == 0,
           $sformatf("held access left set after %0d of %0d pclk edges in the APB reset's second cycle or later%s",
                     held_kept, held_checked, held_text));
    result("no command once presetn reaches clk", finished && windows > 0 && commands_late == 0,
           $sformatf("%0d commands issued from the third clk edge after presetn fell, %0d in its first two, over %0d presetn pulses%s",
                     commands_late, commands_near, windows, command_text));
    result("late arrival emulated", finished && measured && unheld == 0,
           $sformatf("edges measured %0d, forced values lost %0d%s; L changed by the mix in %0d presetn and %0d rst_n trials",
                     measured, unheld, unheld > 0 ? {", ", unheld_text} : "", mixed_trials[0], mixed_trials[1]));
    $display("note  apb reset: %0d trials, command load %0.3f ns and pready %0.3f ns after the access starts at the first phase",
             trials.size(), command_edge[0][0], ready_edge[1][0]);
  end

endmodule
