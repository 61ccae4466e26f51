module rmx_regs
  import rmx_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic [3:0]               slot_count,
  input  logic                     isolated,

  input  logic                     command_valid,
  input  logic                     command_write,
  input  logic [13:0]              command_address,
  input  logic [31:0]              command_wdata,
  output logic                     response_valid,
  output logic [31:0]              response_rdata,
  output logic                     response_error,

  input  logic [5:0]               events_a,
  input  logic [5:0]               events_b,
  input  logic                     sent_a,
  input  logic                     sent_b,
  input  logic                     null_sent,

  input  logic                     bist_busy_a,
  input  logic                     bist_done_a,
  input  logic                     bist_fail_a,
  input  logic                     bist_busy_b,
  input  logic                     bist_done_b,
  input  logic                     bist_fail_b,
  output logic                     bist_start_a,
  output logic                     bist_start_b,

  output logic                     cfg_req_a,
  output logic                     cfg_write_a,
  output logic [CFG_ADDR_BITS-1:0] cfg_addr_a,
  output logic [31:0]              cfg_wdata_a,
  input  logic [31:0]              cfg_rdata_a,
  output logic                     cfg_req_b,
  output logic                     cfg_write_b,
  output logic [CFG_ADDR_BITS-1:0] cfg_addr_b,
  output logic [31:0]              cfg_wdata_b,
  input  logic [31:0]              cfg_rdata_b
);

  // the request is in the top registers during slot cycle 5, its read
  // data during slot cycle 10
  localparam int ISSUE_CYCLE = 4;
  localparam int RETURN_CYCLE = 10;

  // lane b is refused while isolation was seen in this many cycles before issue
  localparam int ISOLATION_GUARD = 15;

  // the low byte of ID is the revision, drawn from tie cells
  localparam logic [23:0] IDENTITY = 24'h524D58;
  localparam logic [7:0] REVISION = 8'h02;
  localparam logic [31:0] BUILD = {16'h0000, 8'(LATENCY), 8'(PROGRAMS_PER_LINK)};

  // word addresses within the top space
  localparam logic [5:0] WORD_ID = 6'h00;
  localparam logic [5:0] WORD_BUILD = 6'h01;
  localparam logic [5:0] WORD_CTRL = 6'h02;
  localparam logic [5:0] WORD_STATUS = 6'h03;

  // lane windows at 0x1000 and 0x2000, by address bits 15 to 10
  localparam logic [5:0] WINDOW_A = 6'h04;
  localparam logic [5:0] WINDOW_B = 6'h08;

  // accepted, framing, unknown pid, unconfigured, buffer full, late drop,
  // sent for link a, the same for link b, then nulls
  localparam int LANE_COUNTERS = 7;
  localparam int COUNTERS = 2 * LANE_COUNTERS + 1;

  function automatic logic [5:0] counter_word(int index);
    if (index < LANE_COUNTERS) begin
      return 6'(4 + index);
    end else if (index < 2 * LANE_COUNTERS) begin
      return 6'(12 + index - LANE_COUNTERS);
    end else begin
      return 6'h14;
    end
  endfunction

  logic [5:0]          word;
  logic                top_space;
  logic                window_a;
  logic                window_b;
  logic                issue;
  logic                finish;
  logic                isolation_recent;
  logic [3:0]          isolation_quiet;
  logic                refused_a;
  logic                refused_b;
  logic                blocked;
  logic                fault_now;
  logic                power_lost;
  logic                power_lost_clear;

  logic                in_flight;
  logic                target_a;
  logic                target_b;
  logic                target_write;
  logic                fault;
  logic [31:0]         top_rdata;
  logic [31:0]         read_data;
  logic [31:0]         lane_rdata;

  logic [COUNTERS-1:0] count_event;
  logic [31:0]         counter [COUNTERS];

  // gated clocks
  logic                access_a_clock;
  logic                access_b_clock;
  logic                read_clock;
  logic                response_clock;

  // decode
  assign word = command_address[5:0];
  assign top_space = command_address[13:6] == 8'h00;
  assign window_a = command_address[13:8] == WINDOW_A;
  assign window_b = command_address[13:8] == WINDOW_B;

  assign issue = command_valid & ~in_flight & (slot_count == 4'(ISSUE_CYCLE));
  assign finish = in_flight & (slot_count == 4'(RETURN_CYCLE));

  // cycles since isolation was last seen
  always_ff @(posedge clk) begin
    if (reset) begin
      isolation_quiet <= '0;
    end else if (isolated) begin
      isolation_quiet <= '0;
    end else if (isolation_quiet != 4'(ISOLATION_GUARD)) begin
      isolation_quiet <= isolation_quiet + 4'd1;
    end
  end

  assign isolation_recent = isolation_quiet != 4'(ISOLATION_GUARD);

  // refusals: memory test, and isolation near the access for lane b
  assign refused_a = bist_busy_a;
  assign refused_b = bist_busy_b | isolated | isolation_recent;
  assign blocked = (window_a & refused_a) | (window_b & refused_b);
  assign fault_now = (target_a & bist_busy_a) | (target_b & (bist_busy_b | isolated));

  // access in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      in_flight <= 1'b0;
      target_a <= 1'b0;
      target_b <= 1'b0;
      target_write <= 1'b0;
      fault <= 1'b0;
    end else if (issue) begin
      in_flight <= 1'b1;
      target_a <= window_a;
      target_b <= window_b;
      target_write <= command_write;
      fault <= blocked;
    end else if (finish) begin
      in_flight <= 1'b0;
      target_a <= 1'b0;
      target_b <= 1'b0;
      fault <= 1'b0;
    end else if (in_flight) begin
      fault <= fault | fault_now;
    end
  end

  // lane requests
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_req_a <= 1'b0;
      cfg_req_b <= 1'b0;
    end else begin
      cfg_req_a <= issue & window_a & ~refused_a;
      cfg_req_b <= issue & window_b & ~refused_b;
    end
  end

  rmx_icg u_gate_access_a (
    .clk         (clk),
    .enable      (reset | (issue & window_a)),
    .test_enable (scan_en),
    .gated_clk   (access_a_clock)
  );

  always_ff @(posedge access_a_clock) begin
    if (reset) begin
      cfg_write_a <= 1'b0;
      cfg_addr_a <= '0;
      cfg_wdata_a <= '0;
    end else begin
      cfg_write_a <= command_write;
      cfg_addr_a <= command_address[7:0];
      cfg_wdata_a <= command_wdata;
    end
  end

  rmx_icg u_gate_access_b (
    .clk         (clk),
    .enable      (reset | (issue & window_b)),
    .test_enable (scan_en),
    .gated_clk   (access_b_clock)
  );

  always_ff @(posedge access_b_clock) begin
    if (reset) begin
      cfg_write_b <= 1'b0;
      cfg_addr_b <= '0;
      cfg_wdata_b <= '0;
    end else begin
      cfg_write_b <= command_write;
      cfg_addr_b <= command_address[7:0];
      cfg_wdata_b <= command_wdata;
    end
  end

  // memory test start
  always_ff @(posedge clk) begin
    if (reset) begin
      bist_start_a <= 1'b0;
      bist_start_b <= 1'b0;
    end else begin
      bist_start_a <= issue & command_write & top_space & (word == WORD_CTRL) & command_wdata[0];
      bist_start_b <= issue & command_write & top_space & (word == WORD_CTRL) & command_wdata[1];
    end
  end

  // link b power lost
  // no reset term: the registered isolation is 1 through reset, so the bit
  // reads 1 after it
  assign power_lost_clear = issue & command_write & top_space & (word == WORD_CTRL) & command_wdata[2];

  always_ff @(posedge clk) begin
    if (isolated) begin
      power_lost <= 1'b1;
    end else if (power_lost_clear) begin
      power_lost <= 1'b0;
    end
  end

  // counters, cleared by any write
  assign count_event = {null_sent, sent_b, events_b, sent_a, events_a};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        clear;
    logic        counter_clock;
    logic [31:0] count;

    assign clear = issue & command_write & top_space & (word == counter_word(i));

    rmx_icg u_gate_counter (
      .clk         (clk),
      .enable      (reset | clear | count_event[i]),
      .test_enable (scan_en),
      .gated_clk   (counter_clock)
    );

    always_ff @(posedge counter_clock) begin
      if (reset) begin
        count <= '0;
      end else if (clear) begin
        count <= '0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign counter[i] = count;
  end

  // revision byte
  // each bit has a tie-high and a tie-low cell side by side, kept through
  // synthesis so that a metal change can move the bit from one to the other
  (* keep *) logic [7:0] revision;
  (* keep *) logic [7:0] revision_high;
  (* keep *) logic [7:0] revision_low;

  for (genvar i = 0; i < 8; i++) begin : g_revision
    (* keep *) TIEHIx1_ASAP7_75t_R u_high (
      .H (revision_high[i])
    );

    (* keep *) TIELOx1_ASAP7_75t_R u_low (
      .L (revision_low[i])
    );

    assign revision[i] = REVISION[i] ? revision_high[i] : revision_low[i];
  end

  // top register reads
  always_comb begin
    top_rdata = '0;
    case (word)
      WORD_ID: top_rdata = {IDENTITY, revision};
      WORD_BUILD: top_rdata = BUILD;
      WORD_STATUS: begin
        top_rdata[0] = isolated;
        top_rdata[1] = power_lost;
        top_rdata[4] = bist_busy_a;
        top_rdata[5] = bist_done_a;
        top_rdata[6] = bist_fail_a;
        top_rdata[8] = bist_busy_b;
        top_rdata[9] = bist_done_b;
        top_rdata[10] = bist_fail_b;
      end
      default: top_rdata = '0;
    endcase
    for (int i = 0; i < COUNTERS; i++) begin
      if (word == counter_word(i)) begin
        top_rdata = counter[i];
      end
    end
  end

  rmx_icg u_gate_read_data (
    .clk         (clk),
    .enable      (reset | issue),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (reset) begin
      read_data <= '0;
    end else begin
      read_data <= (top_space & ~command_write) ? top_rdata : 32'h0000_0000;
    end
  end

  // response
  assign lane_rdata = ({32{target_a}} & cfg_rdata_a) | ({32{target_b}} & cfg_rdata_b);

  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= finish;
    end
  end

  rmx_icg u_gate_response (
    .clk         (clk),
    .enable      (reset | finish),
    .test_enable (scan_en),
    .gated_clk   (response_clock)
  );

  always_ff @(posedge response_clock) begin
    if (reset) begin
      response_rdata <= '0;
      response_error <= 1'b0;
    end else begin
      response_rdata <= (fault | fault_now | target_write) ? 32'h0000_0000 : read_data | lane_rdata;
      response_error <= fault | fault_now;
    end
  end

endmodule
