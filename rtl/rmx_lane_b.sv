module rmx_lane_b
  import rmx_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         test_mode,
  input  logic                         scan_en,
  input  logic [LANE_CHAINS-1:0]       scan_in,
  output logic [LANE_CHAINS-1:0]       scan_out,

  input  logic                         rx_valid,
  input  logic [127:0]                 rx_data,
  input  logic [15:0]                  rx_keep,
  input  logic [3:0]                   rx_tid,
  input  logic                         rx_last,
  output logic                         rx_ready,

  input  logic [TIME_BITS-1:0]         arrival_ref,
  input  logic [3:0]                   slot_cycle,
  input  logic [TIME_BITS-1:0]         slot_sample,

  output logic                         offer_valid,
  output logic [TIME_BITS-1:0]         offer_key,
  input  logic                         grant,

  output logic [127:0]                 beat_data,
  output logic                         pcr_valid,
  output logic [OFFSET_BASE_BITS-1:0]  offset_base,
  output logic [OFFSET_EXT_BITS-1:0]   offset_ext,

  input  logic                         cfg_req,
  input  logic                         cfg_write,
  input  logic [CFG_ADDR_BITS-1:0]     cfg_addr,
  input  logic [31:0]                  cfg_wdata,
  output logic [31:0]                  cfg_rdata,

  output logic                         ev_accepted,
  output logic                         ev_framing,
  output logic                         ev_unknown_pid,
  output logic                         ev_unconfigured,
  output logic                         ev_buffer_full,
  output logic                         ev_late_drop,

  input  logic                         bist_start,
  output logic                         bist_busy,
  output logic                         bist_done,
  output logic                         bist_fail,

  output logic [SPARE_CROSSINGS-1:0]   spare_out,
  input  logic [SPARE_CROSSINGS-1:0]   spare_in
);

  // scan chains are stitched after placement
  assign scan_out = '0;

  // spare crossings for a metal-only fix; spare_in ends open
  assign spare_out = '0;

  // enable of the layout's spare clock gates
  rmx_spare_enable u_spare_enable (
    .reset  (rst),
    .enable ()
  );

  rmx_lane u_lane_b (
    .clk             (clk),
    .rst             (rst),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .rx_valid        (rx_valid),
    .rx_data         (rx_data),
    .rx_keep         (rx_keep),
    .rx_tid          (rx_tid),
    .rx_last         (rx_last),
    .rx_ready        (rx_ready),
    .arrival_ref     (arrival_ref),
    .slot_cycle      (slot_cycle),
    .slot_sample     (slot_sample),
    .offer_valid     (offer_valid),
    .offer_key       (offer_key),
    .grant           (grant),
    .beat_data       (beat_data),
    .pcr_valid       (pcr_valid),
    .offset_base     (offset_base),
    .offset_ext      (offset_ext),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata),
    .ev_accepted     (ev_accepted),
    .ev_framing      (ev_framing),
    .ev_unknown_pid  (ev_unknown_pid),
    .ev_unconfigured (ev_unconfigured),
    .ev_buffer_full  (ev_buffer_full),
    .ev_late_drop    (ev_late_drop),
    .bist_start      (bist_start),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail)
  );

endmodule
