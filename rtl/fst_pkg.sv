// Widths, field positions and codes shared by every level of the tracker
package fst_pkg;

  // table geometry
  localparam int WAYS = 4;
  localparam int SETS = 256;
  localparam int SET_BITS = 8;
  localparam int BANKS = 4;

  // link widths
  localparam int DESC_W = 384;
  localparam int REQ_W = 130;
  localparam int REC_W = 128;
  localparam int EXP_W = 128;
  localparam int CFG_W = 57;
  localparam int KEY_W = 320;
  localparam int CAP_DATA_W = 512;
  localparam int CAP_CTRL_W = 16;

  // descriptor fields
  localparam int DESC_TYPE_MSB = 383;
  localparam int DESC_TYPE_LSB = 380;
  localparam int DESC_TS_MSB = 367;
  localparam int DESC_TS_LSB = 336;
  localparam int DESC_LEN_MSB = 335;
  localparam int DESC_LEN_LSB = 320;
  localparam int DESC_WDATA_MSB = 63;
  localparam int DESC_WDATA_LSB = 32;
  localparam int DESC_TAG_MSB = 31;
  localparam int DESC_TAG_LSB = 16;
  localparam int DESC_ADDR_MSB = 7;
  localparam int DESC_ADDR_LSB = 0;

  // descriptor types
  localparam logic [3:0] TYPE_FLOW = 4'h1;
  localparam logic [3:0] TYPE_CFG_WRITE = 4'h2;
  localparam logic [3:0] TYPE_CFG_READ = 4'h3;

  // request word {op, flow hash [63:2], sampling hash, length, timestamp}
  localparam int REQ_OP_MSB = 129;
  localparam int REQ_OP_LSB = 126;
  localparam int REQ_HASH_MSB = 125;
  localparam int REQ_HASH_LSB = 64;
  localparam int REQ_SHASH_MSB = 63;
  localparam int REQ_SHASH_LSB = 48;
  localparam int REQ_LEN_MSB = 47;
  localparam int REQ_LEN_LSB = 32;
  localparam int REQ_TS_MSB = 31;
  localparam int REQ_TS_LSB = 0;
  localparam logic [3:0] OP_UPDATE = 4'h1;

  // record fields
  localparam int REC_VALID = 127;
  localparam int REC_TAG_MSB = 126;
  localparam int REC_TAG_LSB = 73;
  localparam int REC_SHASH_MSB = 72;
  localparam int REC_SHASH_LSB = 57;
  localparam int REC_PKTS_MSB = 56;
  localparam int REC_PKTS_LSB = 47;
  localparam int REC_BYTES_MSB = 46;
  localparam int REC_BYTES_LSB = 24;
  localparam int REC_FIRST_MSB = 23;
  localparam int REC_FIRST_LSB = 12;
  localparam int REC_LAST_MSB = 11;
  localparam int REC_LAST_LSB = 0;

  // export word kinds
  localparam logic [1:0] KIND_EVICTED = 2'd0;
  localparam logic [1:0] KIND_PURGED = 2'd1;
  localparam logic [1:0] KIND_SATURATED = 2'd2;
  localparam logic [1:0] KIND_STATUS = 2'd3;

  // status word subtypes
  localparam logic [3:0] STATUS_READ = 4'h0;
  localparam logic [3:0] STATUS_RAISE = 4'h1;
  localparam logic [3:0] STATUS_SENSOR = 4'h2;

  // configuration link word {read, tag, address, write data}
  localparam int CFG_READ = 56;
  localparam int CFG_TAG_MSB = 55;
  localparam int CFG_TAG_LSB = 40;
  localparam int CFG_ADDR_MSB = 39;
  localparam int CFG_ADDR_LSB = 32;

  // link flow control
  localparam int LINK_FIFO_DEPTH = 4;

  // reset stretch, longer than any reset depth difference plus a link latency
  localparam int RESET_STRETCH = 16;

  // Longest time from a command on the sensor's cmd pins to its reading, in
  // cycles, as the sensor's interface states it
  localparam int SENSOR_LATENCY_MAX = 32;

  // purge starvation limit in slots
  localparam int PURGE_WAIT_LIMIT = 128;

endpackage
