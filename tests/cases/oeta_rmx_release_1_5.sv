// release 1.5's oeta_rmx, kept unchanged below this line as an input of the check cases
module oeta_rmx
  import rmx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [15:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  input  logic [127:0] rxa_tdata,
  input  logic [15:0]  rxa_tkeep,
  input  logic [3:0]   rxa_tid,
  input  logic         rxa_tlast,
  input  logic         rxa_tvalid,
  output logic         rxa_tready,

  input  logic [127:0] rxb_tdata,
  input  logic [15:0]  rxb_tkeep,
  input  logic [3:0]   rxb_tid,
  input  logic         rxb_tlast,
  input  logic         rxb_tvalid,
  output logic         rxb_tready,

  input  logic [41:0]  time_count,

  output logic [127:0] tx_tdata,
  output logic [15:0]  tx_tkeep,
  output logic         tx_tlast,
  output logic         tx_tvalid,
  output logic         tx_tuser,

  input  logic         b_isolate,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  localparam int CHAINS = TOP_CLK_CHAINS + 1 + LANE_CHAINS;

  logic                        reset;
  logic                        isolated;

  logic [3:0]                  slot_count;
  logic [3:0]                  slot_cycle_ahead;
  logic [TIME_BITS-1:0]        reference;
  logic [TIME_BITS-1:0]        slot_sample;

  logic                        decision_valid;
  logic                        decision_null;
  logic                        decision_lane_b;
  logic                        null_sent;

  logic                        command_valid;
  logic                        command_write;
  logic [13:0]                 command_address;
  logic [31:0]                 command_wdata;
  logic                        response_valid;
  logic [31:0]                 response_rdata;
  logic                        response_error;

  // lane a: top registers into the lane
  logic                        rst_a;
  logic                        rx_valid_a;
  logic [127:0]                rx_data_a;
  logic [15:0]                 rx_keep_a;
  logic [3:0]                  rx_tid_a;
  logic                        rx_last_a;
  logic [TIME_BITS-1:0]        arrival_ref_a;
  logic [3:0]                  slot_cycle_a;
  logic [TIME_BITS-1:0]        slot_sample_a;
  logic                        grant_a;
  logic                        cfg_req_a;
  logic                        cfg_write_a;
  logic [CFG_ADDR_BITS-1:0]    cfg_addr_a;
  logic [31:0]                 cfg_wdata_a;
  logic                        bist_start_a;

  // lane a: lane outputs
  logic                        lane_rx_ready_a;
  logic                        lane_offer_valid_a;
  logic [TIME_BITS-1:0]        lane_offer_key_a;
  logic [127:0]                lane_beat_a;
  logic                        lane_pcr_valid_a;
  logic [OFFSET_BASE_BITS-1:0] lane_offset_base_a;
  logic [OFFSET_EXT_BITS-1:0]  lane_offset_ext_a;
  logic [31:0]                 lane_cfg_rdata_a;
  logic [5:0]                  lane_events_a;
  logic [2:0]                  lane_bist_a;

  // lane a: top registers out of the lane
  logic                        offer_valid_a;
  logic [TIME_BITS-1:0]        offer_key_a;
  logic [127:0]                beat_a;
  logic                        pcr_valid_a;
  logic [OFFSET_BASE_BITS-1:0] offset_base_a;
  logic [OFFSET_EXT_BITS-1:0]  offset_ext_a;
  logic [31:0]                 cfg_rdata_a;
  logic [5:0]                  events_a;
  logic [2:0]                  bist_a;

  // lane b: top registers into the partition
  logic                        rst_b;
  logic                        rx_valid_b;
  logic [127:0]                rx_data_b;
  logic [15:0]                 rx_keep_b;
  logic [3:0]                  rx_tid_b;
  logic                        rx_last_b;
  logic [TIME_BITS-1:0]        arrival_ref_b;
  logic [3:0]                  slot_cycle_b;
  logic [TIME_BITS-1:0]        slot_sample_b;
  logic                        grant_b;
  logic                        cfg_req_b;
  logic                        cfg_write_b;
  logic [CFG_ADDR_BITS-1:0]    cfg_addr_b;
  logic [31:0]                 cfg_wdata_b;
  logic                        bist_start_b;

  // lane b: partition outputs, in domain b
  logic                        lane_rx_ready_b;
  logic                        lane_offer_valid_b;
  logic [TIME_BITS-1:0]        lane_offer_key_b;
  logic [127:0]                lane_beat_b;
  logic                        lane_pcr_valid_b;
  logic [OFFSET_BASE_BITS-1:0] lane_offset_base_b;
  logic [OFFSET_EXT_BITS-1:0]  lane_offset_ext_b;
  logic [31:0]                 lane_cfg_rdata_b;
  logic [5:0]                  lane_events_b;
  logic [2:0]                  lane_bist_b;
  logic [LANE_CHAINS-1:0]      lane_scan_out_b;

  // lane b: partition outputs after the clamps
  logic                        clamped_rx_ready_b;
  logic                        clamped_offer_valid_b;
  logic [TIME_BITS-1:0]        clamped_offer_key_b;
  logic [127:0]                clamped_beat_b;
  logic                        clamped_pcr_valid_b;
  logic [OFFSET_BASE_BITS-1:0] clamped_offset_base_b;
  logic [OFFSET_EXT_BITS-1:0]  clamped_offset_ext_b;
  logic [31:0]                 clamped_cfg_rdata_b;
  logic [5:0]                  clamped_events_b;
  logic [2:0]                  clamped_bist_b;

  // lane b: top registers out of the partition
  logic                        offer_valid_b;
  logic [TIME_BITS-1:0]        offer_key_b;
  logic [127:0]                beat_b;
  logic                        pcr_valid_b;
  logic [OFFSET_BASE_BITS-1:0] offset_base_b;
  logic [OFFSET_EXT_BITS-1:0]  offset_ext_b;
  logic [31:0]                 cfg_rdata_b;
  logic [5:0]                  events_b;
  logic [2:0]                  bist_b;
  logic [SPARE_CROSSINGS-1:0]  lane_spare_b;

  // core reset
  rmx_reset_sync u_reset_sync (
    .clk        (clk),
    .reset_in_n (rst_n),
    .reset      (reset)
  );

  // enable of the layout's spare clock gates on clk
  rmx_spare_enable u_spare_enable (
    .reset  (reset),
    .enable ()
  );

  // registered isolation drives control; the clamps take the pin
  always_ff @(posedge clk) begin
    if (reset) begin
      isolated <= 1'b1;
    end else begin
      isolated <= b_isolate;
    end
  end

  // lane resets
  always_ff @(posedge clk) begin
    if (reset) begin
      rst_a <= 1'b1;
      rst_b <= 1'b1;
    end else begin
      rst_a <= 1'b0;
      rst_b <= isolated;
    end
  end

  // link a pin registers
  always_ff @(posedge clk) begin
    if (reset) begin
      rxa_tready <= 1'b0;
      rx_valid_a <= 1'b0;
      rx_data_a <= '0;
      rx_keep_a <= '0;
      rx_tid_a <= '0;
      rx_last_a <= 1'b0;
    end else begin
      rxa_tready <= lane_rx_ready_a;
      rx_valid_a <= rxa_tvalid & rxa_tready;
      rx_data_a <= rxa_tdata;
      rx_keep_a <= rxa_tkeep;
      rx_tid_a <= rxa_tid;
      rx_last_a <= rxa_tlast;
    end
  end

  // link b pin registers
  always_ff @(posedge clk) begin
    if (reset) begin
      rxb_tready <= 1'b0;
      rx_valid_b <= 1'b0;
      rx_data_b <= '0;
      rx_keep_b <= '0;
      rx_tid_b <= '0;
      rx_last_b <= 1'b0;
    end else begin
      rxb_tready <= clamped_rx_ready_b;
      rx_valid_b <= rxb_tvalid & rxb_tready;
      rx_data_b <= rxb_tdata;
      rx_keep_b <= rxb_tkeep;
      rx_tid_b <= rxb_tid;
      rx_last_b <= rxb_tlast;
    end
  end

  // time and slot into both lanes
  rmx_time u_time (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .time_count  (time_count[32:0]),
    .slot_count  (slot_count),
    .reference   (reference),
    .slot_sample (slot_sample)
  );

  // the lane registers slot cycle c during s_k + c, one cycle after the top
  assign slot_cycle_ahead = (slot_count >= 4'(SLOT_CYCLES - 2)) ? slot_count + 4'd2 - 4'(SLOT_CYCLES) : slot_count + 4'd2;

  // slot cycle resets to 1, the value due in the first cycle of slot 0
  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_ref_a <= '0;
      slot_cycle_a <= 4'd1;
      slot_sample_a <= '0;
      arrival_ref_b <= '0;
      slot_cycle_b <= 4'd1;
      slot_sample_b <= '0;
    end else begin
      arrival_ref_a <= reference;
      slot_cycle_a <= slot_cycle_ahead;
      slot_sample_a <= slot_sample;
      arrival_ref_b <= reference;
      slot_cycle_b <= slot_cycle_ahead;
      slot_sample_b <= slot_sample;
    end
  end

  // link a lane
  rmx_lane u_lane_a (
    .clk             (clk),
    .rst             (rst_a),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .rx_valid        (rx_valid_a),
    .rx_data         (rx_data_a),
    .rx_keep         (rx_keep_a),
    .rx_tid          (rx_tid_a),
    .rx_last         (rx_last_a),
    .rx_ready        (lane_rx_ready_a),
    .arrival_ref     (arrival_ref_a),
    .slot_cycle      (slot_cycle_a),
    .slot_sample     (slot_sample_a),
    .offer_valid     (lane_offer_valid_a),
    .offer_key       (lane_offer_key_a),
    .grant           (grant_a),
    .beat_data       (lane_beat_a),
    .pcr_valid       (lane_pcr_valid_a),
    .offset_base     (lane_offset_base_a),
    .offset_ext      (lane_offset_ext_a),
    .cfg_req         (cfg_req_a),
    .cfg_write       (cfg_write_a),
    .cfg_addr        (cfg_addr_a),
    .cfg_wdata       (cfg_wdata_a),
    .cfg_rdata       (lane_cfg_rdata_a),
    .ev_accepted     (lane_events_a[0]),
    .ev_framing      (lane_events_a[1]),
    .ev_unknown_pid  (lane_events_a[2]),
    .ev_unconfigured (lane_events_a[3]),
    .ev_buffer_full  (lane_events_a[4]),
    .ev_late_drop    (lane_events_a[5]),
    .bist_start      (bist_start_a),
    .bist_busy       (lane_bist_a[0]),
    .bist_done       (lane_bist_a[1]),
    .bist_fail       (lane_bist_a[2])
  );

  // link b partition
  rmx_lane_b u_lane_b (
    .clk             (clk),
    .rst             (rst_b),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[CHAINS-1:TOP_CLK_CHAINS+1]),
    .scan_out        (lane_scan_out_b),
    .rx_valid        (rx_valid_b),
    .rx_data         (rx_data_b),
    .rx_keep         (rx_keep_b),
    .rx_tid          (rx_tid_b),
    .rx_last         (rx_last_b),
    .rx_ready        (lane_rx_ready_b),
    .arrival_ref     (arrival_ref_b),
    .slot_cycle      (slot_cycle_b),
    .slot_sample     (slot_sample_b),
    .offer_valid     (lane_offer_valid_b),
    .offer_key       (lane_offer_key_b),
    .grant           (grant_b),
    .beat_data       (lane_beat_b),
    .pcr_valid       (lane_pcr_valid_b),
    .offset_base     (lane_offset_base_b),
    .offset_ext      (lane_offset_ext_b),
    .cfg_req         (cfg_req_b),
    .cfg_write       (cfg_write_b),
    .cfg_addr        (cfg_addr_b),
    .cfg_wdata       (cfg_wdata_b),
    .cfg_rdata       (lane_cfg_rdata_b),
    .ev_accepted     (lane_events_b[0]),
    .ev_framing      (lane_events_b[1]),
    .ev_unknown_pid  (lane_events_b[2]),
    .ev_unconfigured (lane_events_b[3]),
    .ev_buffer_full  (lane_events_b[4]),
    .ev_late_drop    (lane_events_b[5]),
    .bist_start      (bist_start_b),
    .bist_busy       (lane_bist_b[0]),
    .bist_done       (lane_bist_b[1]),
    .bist_fail       (lane_bist_b[2]),
    .spare_out       (lane_spare_b),
    .spare_in        ('0)
  );

  // clamps on every partition output
  rmx_clamp #(
    .WIDTH (1)
  ) u_clamp_rx_ready (
    .isolate  (b_isolate),
    .data_in  (lane_rx_ready_b),
    .data_out (clamped_rx_ready_b)
  );

  rmx_clamp #(
    .WIDTH (1 + TIME_BITS)
  ) u_clamp_offer (
    .isolate  (b_isolate),
    .data_in  ({lane_offer_valid_b, lane_offer_key_b}),
    .data_out ({clamped_offer_valid_b, clamped_offer_key_b})
  );

  rmx_clamp #(
    .WIDTH (128)
  ) u_clamp_beat (
    .isolate  (b_isolate),
    .data_in  (lane_beat_b),
    .data_out (clamped_beat_b)
  );

  rmx_clamp #(
    .WIDTH (1 + OFFSET_BASE_BITS + OFFSET_EXT_BITS)
  ) u_clamp_offset (
    .isolate  (b_isolate),
    .data_in  ({lane_pcr_valid_b, lane_offset_base_b, lane_offset_ext_b}),
    .data_out ({clamped_pcr_valid_b, clamped_offset_base_b, clamped_offset_ext_b})
  );

  rmx_clamp #(
    .WIDTH (32)
  ) u_clamp_cfg_rdata (
    .isolate  (b_isolate),
    .data_in  (lane_cfg_rdata_b),
    .data_out (clamped_cfg_rdata_b)
  );

  rmx_clamp #(
    .WIDTH (6)
  ) u_clamp_events (
    .isolate  (b_isolate),
    .data_in  (lane_events_b),
    .data_out (clamped_events_b)
  );

  rmx_clamp #(
    .WIDTH (3)
  ) u_clamp_bist (
    .isolate  (b_isolate),
    .data_in  (lane_bist_b),
    .data_out (clamped_bist_b)
  );

  rmx_clamp #(
    .WIDTH (LANE_CHAINS)
  ) u_clamp_scan (
    .isolate  (b_isolate),
    .data_in  (lane_scan_out_b),
    .data_out (scan_out[CHAINS-1:TOP_CLK_CHAINS+1])
  );

  // spare crossings out of domain b end open after their clamps
  rmx_clamp #(
    .WIDTH (SPARE_CROSSINGS)
  ) u_clamp_spare (
    .isolate  (b_isolate),
    .data_in  (lane_spare_b),
    .data_out ()
  );

  // top chains are stitched after placement
  assign scan_out[TOP_CLK_CHAINS:0] = '0;

  // lane outputs into the top
  always_ff @(posedge clk) begin
    if (reset) begin
      offer_valid_a <= 1'b0;
      offer_key_a <= '0;
      beat_a <= '0;
      pcr_valid_a <= 1'b0;
      offset_base_a <= '0;
      offset_ext_a <= '0;
      cfg_rdata_a <= '0;
      events_a <= '0;
      bist_a <= '0;
    end else begin
      offer_valid_a <= lane_offer_valid_a;
      offer_key_a <= lane_offer_key_a;
      beat_a <= lane_beat_a;
      pcr_valid_a <= lane_pcr_valid_a;
      offset_base_a <= lane_offset_base_a;
      offset_ext_a <= lane_offset_ext_a;
      cfg_rdata_a <= lane_cfg_rdata_a;
      events_a <= lane_events_a;
      bist_a <= lane_bist_a;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      offer_valid_b <= 1'b0;
      offer_key_b <= '0;
      beat_b <= '0;
      pcr_valid_b <= 1'b0;
      offset_base_b <= '0;
      offset_ext_b <= '0;
      cfg_rdata_b <= '0;
      events_b <= '0;
      bist_b <= '0;
    end else begin
      offer_valid_b <= clamped_offer_valid_b;
      offer_key_b <= clamped_offer_key_b;
      beat_b <= clamped_beat_b;
      pcr_valid_b <= clamped_pcr_valid_b;
      offset_base_b <= clamped_offset_base_b;
      offset_ext_b <= clamped_offset_ext_b;
      cfg_rdata_b <= clamped_cfg_rdata_b;
      events_b <= clamped_events_b;
      bist_b <= clamped_bist_b;
    end
  end

  // final compare and grants
  rmx_sched u_sched (
    .clk             (clk),
    .reset           (reset),
    .isolated        (isolated),
    .offer_valid_a   (offer_valid_a),
    .offer_key_a     (offer_key_a),
    .offer_valid_b   (offer_valid_b),
    .offer_key_b     (offer_key_b),
    .slot_count      (slot_count),
    .grant_a         (grant_a),
    .grant_b         (grant_b),
    .null_sent       (null_sent),
    .decision_valid  (decision_valid),
    .decision_null   (decision_null),
    .decision_lane_b (decision_lane_b)
  );

  // output link
  rmx_out u_out (
    .clk             (clk),
    .reset           (reset),
    .slot_count      (slot_count),
    .isolated        (isolated),
    .decision_valid  (decision_valid),
    .decision_null   (decision_null),
    .decision_lane_b (decision_lane_b),
    .beat_a          (beat_a),
    .pcr_valid_a     (pcr_valid_a),
    .offset_base_a   (offset_base_a),
    .offset_ext_a    (offset_ext_a),
    .beat_b          (beat_b),
    .pcr_valid_b     (pcr_valid_b),
    .offset_base_b   (offset_base_b),
    .offset_ext_b    (offset_ext_b),
    .tx_tdata        (tx_tdata),
    .tx_tkeep        (tx_tkeep),
    .tx_tlast        (tx_tlast),
    .tx_tvalid       (tx_tvalid),
    .tx_tuser        (tx_tuser)
  );

  // apb bridge and registers
  rmx_apb u_apb (
    .pclk            (pclk),
    .presetn         (presetn),
    .rst_n           (rst_n),
    .clk             (clk),
    .reset           (reset),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .paddr           (paddr),
    .pwdata          (pwdata),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .command_valid   (command_valid),
    .command_write   (command_write),
    .command_address (command_address),
    .command_wdata   (command_wdata),
    .response_valid  (response_valid),
    .response_rdata  (response_rdata),
    .response_error  (response_error)
  );

  rmx_regs u_regs (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .slot_count      (slot_count),
    .isolated        (isolated),
    .command_valid   (command_valid),
    .command_write   (command_write),
    .command_address (command_address),
    .command_wdata   (command_wdata),
    .response_valid  (response_valid),
    .response_rdata  (response_rdata),
    .response_error  (response_error),
    .events_a        (events_a),
    .events_b        (events_b),
    .sent_a          (grant_a),
    .sent_b          (grant_b),
    .null_sent       (null_sent),
    .bist_busy_a     (bist_a[0]),
    .bist_done_a     (bist_a[1]),
    .bist_fail_a     (bist_a[2]),
    .bist_busy_b     (bist_b[0]),
    .bist_done_b     (bist_b[1]),
    .bist_fail_b     (bist_b[2]),
    .bist_start_a    (bist_start_a),
    .bist_start_b    (bist_start_b),
    .cfg_req_a       (cfg_req_a),
    .cfg_write_a     (cfg_write_a),
    .cfg_addr_a      (cfg_addr_a),
    .cfg_wdata_a     (cfg_wdata_a),
    .cfg_rdata_a     (cfg_rdata_a),
    .cfg_req_b       (cfg_req_b),
    .cfg_write_b     (cfg_write_b),
    .cfg_addr_b      (cfg_addr_b),
    .cfg_wdata_b     (cfg_wdata_b),
    .cfg_rdata_b     (cfg_rdata_b)
  );

endmodule
