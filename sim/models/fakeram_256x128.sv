module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [0:255];

`ifndef RMX_STUCK_BIT
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end
  end
`else
  // planted stuck bit for the memory test check. The instance whose path
  // contains +stuck_macro reads bit +stuck_bit of word +stuck_address as
  // +stuck_value. Backslashes and spaces of escaped netlist names are dropped
  // from the path first, so that one name finds the macro in the rtl and in
  // the netlists. A testbench clears stuck_enable to take the fault away
  // at run time.
  string       scope;
  string       path;
  string       wanted;
  bit          stuck;
  bit          stuck_enable = 1'b1;
  int unsigned stuck_address;
  int unsigned stuck_bit;
  bit          stuck_value;
  int          stuck_reads;
  int          stuck_changed;

  initial begin
    scope = $sformatf("%m");
    for (int i = 0; i < scope.len(); i++) begin
      if (scope[i] != "\\" && scope[i] != " ") begin
        path = {path, scope.substr(i, i)};
      end
    end
    if ($value$plusargs("stuck_macro=%s", wanted) && wanted.len() > 0) begin
      for (int i = 0; i + wanted.len() <= path.len(); i++) begin
        if (path.substr(i, i + wanted.len() - 1) == wanted) begin
          stuck = 1'b1;
        end
      end
    end
    if (stuck) begin
      void'($value$plusargs("stuck_address=%d", stuck_address));
      void'($value$plusargs("stuck_bit=%d", stuck_bit));
      void'($value$plusargs("stuck_value=%d", stuck_value));
      $display("note  stuck bit planted in %s: word %0d bit %0d stuck at %0d", path, stuck_address, stuck_bit, stuck_value);
    end
  end

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
      if (stuck && stuck_enable && 32'(addr_in) == stuck_address) begin
        rd_out[stuck_bit] <= stuck_value;
        stuck_reads <= stuck_reads + 1;
        if (memory[addr_in][stuck_bit] !== stuck_value) begin
          stuck_changed <= stuck_changed + 1;
        end
      end
    end
  end

  // the fault counts as planted only if it changed a read
  final begin
    if (stuck) begin
      $display("%s  stuck bit planted: %s word %0d bit %0d stuck at %0d, %0d of %0d reads of the word changed",
               stuck_changed > 0 && stuck_bit < 128 && stuck_address < 256 ? "PASS" : "FAIL",
               path, stuck_address, stuck_bit, stuck_value, stuck_changed, stuck_reads);
    end
  end
`endif

  // a clean rising edge with the chip enable low means that the macro's
  // clock gate failed to close; scan shift, where scan_en opens every gate,
  // defines RMX_SRAM_IDLE_CLOCK
`ifndef RMX_SRAM_IDLE_CLOCK
  logic clock_before;
  always @(clk) begin
    if (clock_before === 1'b0 && clk === 1'b1 && ce_in === 1'b0) begin
      $error("%m: clock edge with the chip enable low");
    end
    clock_before = clk;
  end
`endif

endmodule
