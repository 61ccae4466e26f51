package rmx_pkg;

  // sizing
  parameter int PROGRAMS_PER_LINK = 24;
  parameter int PROGRAM_BITS = 6;
  parameter int CAM_ENTRIES = 64;
  parameter int PACKET_SLOTS = 85;
  parameter int SLOT_BITS = 7;

  // packet and slot
  parameter int BEATS = 12;
  parameter int SLOT_CYCLES = 12;
  parameter int LATENCY = 8;

  // time
  parameter int TIME_BITS = 24;
  parameter int BUDGET_BITS = 22;
  parameter int DRIFT_BITS = 11;
  parameter int DRIFT_SHIFT = 24;

  // restamp offset in base and extension form
  parameter int OFFSET_BASE_BITS = 16;
  parameter int OFFSET_EXT_BITS = 9;

  // register window of a lane, in words
  parameter int CFG_ADDR_BITS = 8;

  // copies of the slot sample, one for each group of programs, so that no
  // sample bit drives every program's key subtract
  parameter int SAMPLE_FANOUT = 6;
  parameter int SAMPLE_COPIES = (PROGRAMS_PER_LINK + SAMPLE_FANOUT - 1) / SAMPLE_FANOUT;

  // scan chains
  parameter int TOP_CLK_CHAINS = 8;
  parameter int LANE_CHAINS = 8;

  // spare crossings of domain b, each way
  parameter int SPARE_CROSSINGS = 4;

endpackage
