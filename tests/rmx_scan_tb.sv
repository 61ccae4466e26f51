`timescale 1ns/1ps

// every chain of both levels shifts an alternating run, a walking one and a
// pseudo-random run through its scan port; the chain table comes from the
// chain lists of the layout
module rmx_scan_tb;

  // pclk shifts at another rate, so that a chain on the wrong clock fails
  localparam real CLK_PERIOD = 10.0;
  localparam real PCLK_PERIOD = 12.5;
  localparam int SNAPSHOTS = 8;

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

  // streams: alternating, then a walking one at a place of its own for each
  // chain, then a 32-bit lfsr
  task automatic make_streams();
    int longest [2];
    for (int chain = 0; chain < CHAINS; chain++)
      if (LENGTH[chain] > longest[ON_PCLK[chain]])
        longest[ON_PCLK[chain]] = LENGTH[chain];
    for (int clock = 0; clock < 2; clock++)
      shifts[clock] = 3 * longest[clock] + SNAPSHOTS * 8 + 64;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int longest_here = longest[ON_PCLK[chain]];
      bit [31:0] lfsr = 32'hACE1_0000 + chain;
      stream[chain] = new[shifts[ON_PCLK[chain]]];
      for (int shift = 0; shift < stream[chain].size(); shift++) begin
        if (shift < longest_here) begin
          stream[chain][shift] = shift[0];
        end else if (shift < 2 * longest_here) begin
          stream[chain][shift] = shift == longest_here + 1 + 3 * chain;
        end else begin
          lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
          stream[chain][shift] = lfsr[0];
        end
      end
    end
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
        if (shift > shifts[clock] - SNAPSHOTS * 8 && (shifts[clock] - shift) % 8 == 0)
          check_flops(chain, shift);
        if (shift < shifts[clock])
          scan_in[chain] = stream[chain][shift];
      end
    end
  endtask

  initial begin
    make_streams();
    fork
      shift_chains(0);
      shift_chains(1);
    join

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int expected_compares = shifts[ON_PCLK[chain]] - LENGTH[chain] + 1;
      automatic bit pass = mismatches[chain] == 0 && flop_mismatches[chain] == 0 && compared[chain] == expected_compares
                              && flops_checked[chain] == SNAPSHOTS * LENGTH[chain];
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
