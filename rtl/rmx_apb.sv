module rmx_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        rst_n,
  input  logic        clk,
  input  logic        reset,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [15:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        command_valid,
  output logic        command_write,
  output logic [13:0] command_address,
  output logic [31:0] command_wdata,
  input  logic        response_valid,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  // pclk side
  logic        apb_reset;
  logic        core_reset_caught;
  logic        core_reset_seen;
  logic        psel_pin;
  logic        penable_pin;
  logic        pwrite_pin;
  logic [13:0] paddr_pin;
  logic [31:0] pwdata_pin;
  logic        pready_last;
  logic        start;
  logic        active;
  logic        request;
  logic        request_write;
  logic [13:0] request_address;
  logic [31:0] request_wdata;
  logic        acknowledge_seen;
  logic        engaged;
  logic        engaged_last;
  logic        engaged_before;
  logic        core_reset_met;
  logic        doomed;
  logic        failing;

  // clk side
  logic        apb_reset_seen;
  logic        request_seen;
  logic        wait_low;
  logic        accept;
  logic        acknowledge;
  logic [31:0] acknowledge_rdata;
  logic        acknowledge_error;

  // resets seen across the crossing
  rmx_reset_sync u_reset_sync_apb (
    .clk        (pclk),
    .reset_in_n (presetn),
    .reset      (apb_reset)
  );

  // enable of the layout's spare clock gate on pclk
  rmx_spare_enable u_spare_enable (
    .reset  (apb_reset),
    .enable ()
  );

  // each side takes the other's reset as data only through a two-flop
  // synchronizer, since an asynchronously asserted copy would reach the
  // flops that it steers at different edges. On the pclk side a reset
  // synchronizer first stretches rst_n, so that a pulse shorter than a pclk
  // cycle is still seen. Its output is otherwise used only as the
  // synchronous reset of the request and its active flag
  rmx_reset_sync u_reset_sync_core_seen (
    .clk        (pclk),
    .reset_in_n (rst_n),
    .reset      (core_reset_caught)
  );

  rmx_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync_core_reset (
    .clk      (pclk),
    .reset    (apb_reset),
    .data_in  (core_reset_caught),
    .data_out (core_reset_seen)
  );

  rmx_sync #(
    .RESET_VALUE (1'b1)
  ) u_sync_apb_reset (
    .clk      (clk),
    .reset    (reset),
    .data_in  (apb_reset),
    .data_out (apb_reset_seen)
  );

  // both handshake synchronizers reset high, so neither side takes the
  // other's line as low before a real low has passed through after a reset
  rmx_sync #(
    .RESET_VALUE (1'b1)
  ) u_sync_request (
    .clk      (clk),
    .reset    (reset),
    .data_in  (request),
    .data_out (request_seen)
  );

  rmx_sync #(
    .RESET_VALUE (1'b1)
  ) u_sync_acknowledge (
    .clk      (pclk),
    .reset    (apb_reset),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  // apb pin registers
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      psel_pin <= 1'b0;
      penable_pin <= 1'b0;
      pwrite_pin <= 1'b0;
      paddr_pin <= '0;
      pwdata_pin <= '0;
    end else begin
      psel_pin <= psel;
      penable_pin <= penable;
      pwrite_pin <= pwrite;
      paddr_pin <= paddr[15:2];
      pwdata_pin <= pwdata;
    end
  end

  // the pin registers still show a finished access for one cycle after
  // pready, so no access starts in that cycle or in the pready cycle
  assign start = psel_pin & penable_pin & ~active & ~pready & ~pready_last;

  // access held for the crossing
  // the APB reset clears the held access only once no request is up or can
  // rise, a pclk cycle after that reset asserts, because the clk side can
  // take the access until its copy of the reset or of the low request has
  // passed its synchronizer. That relies on two clk cycles being shorter
  // than a pclk cycle
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      if (!request && !active) begin
        request_write <= 1'b0;
        request_address <= '0;
        request_wdata <= '0;
      end
    end else if (start) begin
      request_write <= pwrite_pin;
      request_address <= paddr_pin;
      request_wdata <= pwdata_pin;
    end
  end

  // an access meets a core reset when it is in progress at an edge at which
  // the reset synchronizer is asserted. The synchronized copy lags that edge
  // by two cycles, so the access's state is delayed to match
  assign engaged = psel_pin | active;

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      engaged_last <= 1'b0;
      engaged_before <= 1'b0;
    end else begin
      engaged_last <= engaged;
      engaged_before <= engaged_last;
    end
  end

  assign core_reset_met = core_reset_seen & engaged_before;

  // an access that meets a core reset in any phase, its setup phase
  // included, ends with an error even if the reset is over before the
  // access phase begins, because the registers it targets were cleared
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      doomed <= 1'b0;
    end else if (core_reset_met) begin
      doomed <= 1'b1;
    end else if (pready | (~psel_pin & ~active)) begin
      doomed <= 1'b0;
    end
  end

  assign failing = start & (doomed | core_reset_met);

  // four-phase request
  // the reset synchronizer of rst_n is the synchronous reset of these two
  // registers, so that no request rises once a core reset has met the
  // access. A new access waits while the synchronized copy is 1, until it
  // is known whether the reset met it
  always_ff @(posedge pclk) begin
    if (apb_reset | core_reset_caught) begin
      active <= 1'b0;
      request <= 1'b0;
    end else if (start & ~doomed & ~core_reset_seen) begin
      active <= 1'b1;
    end else if (active & ~request & ~acknowledge_seen) begin
      request <= 1'b1;
    end else if (active & request & acknowledge_seen) begin
      request <= 1'b0;
      active <= 1'b0;
    end
  end

  // completion
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      pready <= 1'b0;
      pready_last <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready_last <= pready;
      if (failing) begin
        pready <= 1'b1;
        pslverr <= 1'b1;
        prdata <= '0;
      end else if (active & request & acknowledge_seen) begin
        pready <= 1'b1;
        pslverr <= acknowledge_error;
        prdata <= acknowledge_rdata;
      end else begin
        pready <= 1'b0;
        pslverr <= 1'b0;
      end
    end
  end

  // after either reset a request is served only once it has been seen low,
  // so an access served before the reset is not repeated
  always_ff @(posedge clk) begin
    if (reset) begin
      wait_low <= 1'b1;
    end else if (apb_reset_seen) begin
      wait_low <= 1'b1;
    end else if (~request_seen) begin
      wait_low <= 1'b0;
    end
  end

  assign accept = request_seen & ~wait_low & ~apb_reset_seen & ~command_valid & ~acknowledge;

  // command to the registers, held data taken once the request is seen
  always_ff @(posedge clk) begin
    if (reset) begin
      command_valid <= 1'b0;
      command_write <= 1'b0;
      command_address <= '0;
      command_wdata <= '0;
    end else if (accept) begin
      command_valid <= 1'b1;
      command_write <= request_write;
      command_address <= request_address;
      command_wdata <= request_wdata;
    end else if (response_valid) begin
      command_valid <= 1'b0;
    end
  end

  // acknowledge with the response held until the request falls
  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge <= 1'b0;
    end else if (command_valid & response_valid) begin
      acknowledge <= 1'b1;
    end else if (acknowledge & ~request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // the response data has no core reset, because the pclk side can still
  // take it with an acknowledge that it saw before the reset. It clears
  // once the request is seen low with no acknowledge
  always_ff @(posedge clk) begin
    if (command_valid & response_valid) begin
      acknowledge_rdata <= response_rdata;
      acknowledge_error <= response_error;
    end else if (~acknowledge & ~request_seen) begin
      acknowledge_rdata <= '0;
      acknowledge_error <= 1'b0;
    end
  end

endmodule
