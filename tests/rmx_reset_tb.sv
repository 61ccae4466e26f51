`timescale 1ns/1ps

// every input starts unknown, as does every register; after both resets the
// control outputs must be known in every cycle
module rmx_reset_tb;

  localparam int RESET_CYCLES = 40;
  localparam int RUN_CYCLES = 600;
  localparam int APB_TIMEOUT = 200;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'bx;
  logic presetn = 1'bx;
  logic psel = 1'bx;
  logic penable = 1'bx;
  logic pwrite = 1'bx;
  logic [15:0] paddr = 'x;
  logic [31:0] pwdata = 'x;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic [127:0] rxa_tdata = 'x;
  logic [15:0] rxa_tkeep = 'x;
  logic [3:0] rxa_tid = 'x;
  logic rxa_tlast = 1'bx;
  logic rxa_tvalid = 1'bx;
  logic rxa_tready;
  logic [127:0] rxb_tdata = 'x;
  logic [15:0] rxb_tkeep = 'x;
  logic [3:0] rxb_tid = 'x;
  logic rxb_tlast = 1'bx;
  logic rxb_tvalid = 1'bx;
  logic rxb_tready;
  logic [41:0] time_count = 'x;
  logic [127:0] tx_tdata;
  logic [15:0] tx_tkeep;
  logic tx_tlast;
  logic tx_tvalid;
  logic tx_tuser;
  logic b_isolate = 1'bx;
  logic test_mode = 1'bx;
  logic scan_en = 1'bx;
  logic [16:0] scan_in = 'x;
  logic [16:0] scan_out;

  oeta_rmx dut (.*);

  always #0.5 clk = ~clk;

  initial begin
    #3.37;
    forever #5.0 pclk = ~pclk;
  end

  // time count, stepping once in 31 cycles once it is driven
  longint ticks = 64'd1200000000;
  bit time_running;

  always @(posedge clk) begin
    if (time_running) begin
      if ($urandom_range(0, 30) == 0)
        ticks++;
      time_count <= {33'(ticks / 300), 9'(ticks % 300)};
    end
  end

  // unknown control outputs after the resets
  bit checking;
  longint clk_cycles;
  longint pclk_cycles;
  longint unknown_clk_cycles;
  longint unknown_pclk_cycles;
  int apb_done;
  int apb_timeouts;
  int packets_offered;
  bit ready_seen [2];

  always @(negedge clk) begin
    if (checking) begin
      clk_cycles++;
      if ($isunknown({tx_tvalid, tx_tlast, tx_tkeep, tx_tuser, rxa_tready, rxb_tready})) begin
        unknown_clk_cycles++;
        if (unknown_clk_cycles <= 5)
          $display("reset: clk cycle %0d after release: tx_tvalid %b tx_tlast %b tx_tkeep %h tx_tuser %b rxa_tready %b rxb_tready %b",
                   clk_cycles, tx_tvalid, tx_tlast, tx_tkeep, tx_tuser, rxa_tready, rxb_tready);
      end
      if (rxa_tready === 1'b1)
        ready_seen[0] = 1'b1;
      if (rxb_tready === 1'b1)
        ready_seen[1] = 1'b1;
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      pclk_cycles++;
      if ($isunknown({pready, pslverr})) begin
        unknown_pclk_cycles++;
        if (unknown_pclk_cycles <= 5)
          $display("reset: pclk cycle %0d after release: pready %b pslverr %b", pclk_cycles, pready, pslverr);
      end
    end
  end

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
    if (pready === 1'b1)
      apb_done++;
    else
      apb_timeouts++;
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  // one packet whose pid no entry holds, so ingest drops it
  task automatic send_packet(int link);
    for (int beat = 0; beat < 12; beat++) begin
      logic [127:0] data = {4{32'($urandom)}};
      if (beat == 0)
        data[31:0] = 32'h1012_0147;
      if (link == 0) begin
        rxa_tdata <= data;
        rxa_tkeep <= beat == 11 ? 16'h0FFF : 16'hFFFF;
        rxa_tid <= 4'h3;
        rxa_tlast <= beat == 11;
        rxa_tvalid <= 1'b1;
      end else begin
        rxb_tdata <= data;
        rxb_tkeep <= beat == 11 ? 16'h0FFF : 16'hFFFF;
        rxb_tid <= 4'h5;
        rxb_tlast <= beat == 11;
        rxb_tvalid <= 1'b1;
      end
      @(posedge clk);
    end
    rxa_tvalid <= 1'b0;
    rxb_tvalid <= 1'b0;
    packets_offered++;
  endtask

  initial begin
    #5.0;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);

    // idle inputs before the release, so that the ports see defined levels
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    rxa_tvalid = 1'b0;
    rxb_tvalid = 1'b0;
    rxa_tdata = '0;
    rxa_tkeep = '0;
    rxa_tid = '0;
    rxa_tlast = 1'b0;
    rxb_tdata = '0;
    rxb_tkeep = '0;
    rxb_tid = '0;
    rxb_tlast = 1'b0;
    b_isolate = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    time_running = 1'b1;
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;

    // register accesses to the top and to both lanes, then a packet on each link
    apb(1'b0, 16'h0000, 32'h0);
    apb(1'b1, 16'h1000, 32'h8000_1234);
    apb(1'b0, 16'h1000, 32'h0);
    apb(1'b1, 16'h2000, 32'h8000_0567);
    apb(1'b0, 16'h2000, 32'h0);
    apb(1'b0, 16'h000C, 32'h0);
    wait (rxa_tready === 1'b1 && rxb_tready === 1'b1);
    @(negedge clk);
    fork
      send_packet(0);
      send_packet(1);
    join
    while (clk_cycles < RUN_CYCLES)
      @(negedge clk);
    $finish;
  end

  initial begin
    #(1.0 * (RESET_CYCLES + RUN_CYCLES + 4000));
    $display("reset: watchdog");
    $finish;
  end

  function automatic void result(string name, bit passed, string figure);
    $display("%s  %s: %s", passed ? "PASS" : "FAIL", name, figure);
  endfunction

  final begin
    result("control outputs known", checking && clk_cycles >= RUN_CYCLES && unknown_clk_cycles == 0 && unknown_pclk_cycles == 0,
           $sformatf("%0d of %0d clk cycles and %0d of %0d pclk cycles after reset with tx_tvalid, tx_tlast, tx_tkeep, tx_tuser, rx*_tready, pready or pslverr unknown",
                     unknown_clk_cycles, clk_cycles, unknown_pclk_cycles, pclk_cycles));
    result("traffic after reset", apb_done == 6 && apb_timeouts == 0 && packets_offered == 2 && ready_seen[0] && ready_seen[1],
           $sformatf("%0d of 6 register accesses completed, %0d packets offered, rxa_tready rose %0d, rxb_tready rose %0d",
                     apb_done, packets_offered, ready_seen[0], ready_seen[1]));
  end

endmodule
