// release 1.5's rmx_apb, kept unchanged below this line as an input of the check cases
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
  logic        doomed;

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

  rmx_reset_sync u_reset_sync_core_seen (
    .clk        (pclk),
    .reset_in_n (rst_n),
    .reset      (core_reset_seen)
  );

  rmx_reset_sync u_reset_sync_apb_seen (
    .clk        (clk),
    .reset_in_n (presetn),
    .reset      (apb_reset_seen)
  );

  // both synchronizers reset high, so neither side takes the other's line as
  // low before a real low has passed through after a reset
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
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      request_write <= 1'b0;
      request_address <= '0;
      request_wdata <= '0;
    end else if (start) begin
      request_write <= pwrite_pin;
      request_address <= paddr_pin;
      request_wdata <= pwdata_pin;
    end
  end

  // an access that meets a core reset in any phase, its setup phase
  // included, ends with an error even if the reset is over before the
  // access phase begins, because the registers it targets were cleared
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      doomed <= 1'b0;
    end else if (core_reset_seen & (psel_pin | active)) begin
      doomed <= 1'b1;
    end else if (pready | (~psel_pin & ~active)) begin
      doomed <= 1'b0;
    end
  end

  // four-phase request, completion
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      active <= 1'b0;
      request <= 1'b0;
      pready <= 1'b0;
      pready_last <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready_last <= pready;
      if (core_reset_seen) begin
        // clk in reset: drop the request, fail the access
        request <= 1'b0;
        active <= 1'b0;
        pready <= active | start;
        pslverr <= active | start;
        if (active | start) begin
          prdata <= '0;
        end
      end else if (start & doomed) begin
        pready <= 1'b1;
        pslverr <= 1'b1;
        prdata <= '0;
      end else if (start) begin
        active <= 1'b1;
        pready <= 1'b0;
        pslverr <= 1'b0;
      end else if (active & ~request & ~acknowledge_seen) begin
        request <= 1'b1;
        pready <= 1'b0;
        pslverr <= 1'b0;
      end else if (active & request & acknowledge_seen) begin
        request <= 1'b0;
        active <= 1'b0;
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
      acknowledge_rdata <= '0;
      acknowledge_error <= 1'b0;
    end else if (command_valid & response_valid) begin
      acknowledge <= 1'b1;
      acknowledge_rdata <= response_rdata;
      acknowledge_error <= response_error;
    end else if (acknowledge & ~request_seen) begin
      acknowledge <= 1'b0;
    end
  end

endmodule
