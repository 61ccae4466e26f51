`timescale 1ns/1ps

// every chain of both levels shifts its own stretch of one maximal-length
// sequence through its scan port; the chain table comes from the chain lists
// of the layout
module rmx_scan_tb;

  // pclk shifts at another rate, so that a chain on the wrong clock fails
  localparam real CLK_PERIOD = 10.0;
  localparam real PCLK_PERIOD = 12.5;
  // each flop is compared in every one of the last WINDOW shifts; a window
  // longer than the sequence's degree is unique to its position, also against
  // the inverted window of a position of the other parity
  localparam int DEGREE = 16;
  localparam int PERIOD = 2 ** DEGREE - 1;
  // x^16 + x^14 + x^13 + x^11 + 1
  localparam bit [DEGREE-1:0] TAPS = 16'hB400;
  localparam int WINDOW = 32;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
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
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [16:0] scan_in = 'x;
  logic [16:0] scan_out;

  oeta_rmx dut (.*);

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  `include "rmx_scan_chains.svh"

  int shifts [2];
  bit stream [CHAINS][];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int flops_checked [CHAINS];
  int flop_mismatches [CHAINS];
  string first_flop_mismatch [CHAINS];

  // after some shifts, flop p of a chain holds the bit shifted in p shifts
  // ago, inverted when p is odd
  function automatic void flop_state(int chain, int position, int shifted, logic value);
    logic expected = stream[chain][shifted - position] ^ position[0];
    flops_checked[chain]++;
    if (value !== expected) begin
      flop_mismatches[chain]++;
      if (flop_mismatches[chain] == 1)
        first_flop_mismatch[chain] = $sformatf("flop %0d after %0d shifts holds %b, expected %b", position, shifted, value, expected);
    end
  endfunction

  // each chain starts the sequence at an offset of its own, so that no two
  // positions of any chains of a clock see the same bits
  task automatic make_streams();
    int longest [2];
    int spacing;
    for (int chain = 0; chain < CHAINS; chain++)
      if (LENGTH[chain] > longest[ON_PCLK[chain]])
        longest[ON_PCLK[chain]] = LENGTH[chain];
    for (int clock = 0; clock < 2; clock++) begin
      shifts[clock] = 2 * longest[clock] + WINDOW;
      if (shifts[clock] > spacing)
        spacing = shifts[clock];
    end
    if (CHAINS * spacing > PERIOD)
      $fatal(1, "%0d chains of %0d shifts do not fit one period of %0d", CHAINS, spacing, PERIOD);
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit [DEGREE-1:0] lfsr = 1;
      for (int step = 0; step < chain * spacing; step++)
        lfsr = {lfsr[DEGREE-2:0], ^(lfsr & TAPS)};
      stream[chain] = new[shifts[ON_PCLK[chain]]];
      for (int shift = 0; shift < stream[chain].size(); shift++) begin
        lfsr = {lfsr[DEGREE-2:0], ^(lfsr & TAPS)};
        stream[chain][shift] = lfsr[0];
      end
    end
  endtask

  // the states that each flop must show over the window, held against those
  // of every other position of its clock's chains
  task automatic check_windows();
    int positions [2];
    int repeated [2];
    string first_repeat [2];
    for (int clock = 0; clock < 2; clock++) begin
      string owner [bit [WINDOW-1:0]];
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (ON_PCLK[chain] != clock)
          continue;
        for (int position = 1; position <= LENGTH[chain]; position++) begin
          bit [WINDOW-1:0] window;
          string here = $sformatf("chain %0d flop %0d", chain, position);
          for (int offset = 0; offset < WINDOW; offset++)
            window[offset] = stream[chain][shifts[clock] - WINDOW + 1 + offset - position] ^ position[0];
          positions[clock]++;
          if (owner.exists(window)) begin
            repeated[clock]++;
            if (repeated[clock] == 1)
              first_repeat[clock] = $sformatf(", first: %s as %s", here, owner[window]);
          end else begin
            owner[window] = here;
          end
        end
      end
    end
    $display("%s  windows: %0d flop positions on clk and %0d on pclk, each compared over %0d shifts, %0d windows repeated%s%s",
             repeated[0] + repeated[1] == 0 ? "PASS" : "FAIL", positions[0], positions[1], WINDOW,
             repeated[0] + repeated[1], first_repeat[0], first_repeat[1]);
  endtask

  // one clock's chains: compare each scan output in the low phase, then
  // drive the next bit
  task automatic shift_chains(int clock);
    for (int shift = 0; shift <= shifts[clock]; shift++) begin
      if (clock == 0)
        @(negedge clk);
      else
        @(negedge pclk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (ON_PCLK[chain] != clock)
          continue;
        if (shift >= LENGTH[chain]) begin
          logic expected = stream[chain][shift - LENGTH[chain]] ^ INVERTING[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] == 1)
              first_mismatch[chain] = shift;
          end
        end
        if (shift > shifts[clock] - WINDOW)
          check_flops(chain, shift);
        if (shift < shifts[clock])
          scan_in[chain] = stream[chain][shift];
      end
    end
  endtask

  initial begin
    make_streams();
    check_windows();
    fork
      shift_chains(0);
      shift_chains(1);
    join

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int expected_compares = shifts[ON_PCLK[chain]] - LENGTH[chain] + 1;
      automatic bit pass = mismatches[chain] == 0 && flop_mismatches[chain] == 0 && compared[chain] == expected_compares
                              && flops_checked[chain] == WINDOW * LENGTH[chain];
      automatic string level = LANE_CHAIN[chain] < 0 ? "top" : $sformatf("partition chain %0d", LANE_CHAIN[chain]);
      $display("%s  chain %0d: %s, %0d flops on %s, %sinverting, %0d of %0d shifts compared, %0d mismatches, %0d of %0d flop states wrong%s%s",
               pass ? "PASS" : "FAIL", chain, level, LENGTH[chain], ON_PCLK[chain] ? "pclk" : "clk",
               INVERTING[chain] ? "" : "not ", compared[chain], shifts[ON_PCLK[chain]] + 1, mismatches[chain],
               flop_mismatches[chain], flops_checked[chain],
               mismatches[chain] ? $sformatf(", first at shift %0d", first_mismatch[chain]) : "",
               flop_mismatches[chain] ? $sformatf(", first: %s", first_flop_mismatch[chain]) : "");
    end
    $finish;
  end

endmodule
