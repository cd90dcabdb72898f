// Top level of the flow-state tracker: the front end, four banks and the
// sensor, with the top's own reset, control, export merge and capture stages.
// Every functional signal into a partition comes from a top register or a top
// port, except the partitions' reset, an AND of two top registers, and the
// partitions register each again at their pins.
module fst_top
  import fst_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // scan
  input  logic                   scan_en,
  input  logic [7:0]             scan_in,
  output logic [7:0]             scan_out,

  // descriptor link, west
  input  logic                   desc_valid,
  output logic                   desc_ready,
  input  logic [DESC_W-1:0]      desc_data,

  // export link, east
  output logic                   exp_valid,
  input  logic                   exp_ready,
  output logic [EXP_W-1:0]       exp_data,

  // neighbour's capture bus, west to east
  input  logic [CAP_DATA_W-1:0]  cap_in_data,
  input  logic [CAP_CTRL_W-1:0]  cap_in_ctrl,
  output logic [CAP_DATA_W-1:0]  cap_out_data,
  output logic [CAP_CTRL_W-1:0]  cap_out_ctrl
);

  logic                         partition_rst_n;
  logic                         reset_n;
  logic                         sensor_open;

  logic [BANKS-1:0]             req_valid;
  logic [BANKS-1:0][REQ_W-1:0]  req_data;
  logic [BANKS-1:0]             req_credit;

  logic [BANKS-1:0]             evx_valid;
  logic [BANKS-1:0][EXP_W-1:0]  evx_data;
  logic [BANKS-1:0]             evx_credit;

  logic                         cfg_valid;
  logic [CFG_W-1:0]             cfg_data;
  logic                         cfg_credit;

  logic [15:0]                  ctl_threshold;
  logic                         ctl_purge_start;

  logic                         front_accept;
  logic                         front_drop;
  logic                         front_discard;
  logic [BANKS-1:0][3:0]        bank_occ_delta;
  logic [BANKS-1:0]             bank_purge_done;
  logic [BANKS-1:0]             bank_hit;
  logic [BANKS-1:0]             bank_insert;
  logic [BANKS-1:0]             bank_refuse;
  logic [BANKS-1:0]             bank_drop;

  logic                         status_valid;
  logic                         status_ready;
  logic [59:0]                  status_entry;
  logic [3:0]                   exported;

  logic                         command_write;
  logic [7:0]                   command_value;
  logic [7:0]                   sensor_cmd;
  logic [15:0]                  sensor_reading;
  logic                         sensor_reading_valid;
  logic                         slot_valid;
  logic                         slot_ready;
  logic [15:0]                  slot_reading;

  logic [CAP_DATA_W-1:0]        capture_data;
  logic [CAP_CTRL_W-1:0]        capture_ctrl;

  logic [3:0]                   front_scan_out;
  logic [BANKS-1:0][3:0]        bank_scan_out;

  // reset
  fst_top_reset u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .partition_rst_n (partition_rst_n),
    .reset_n         (reset_n),
    .sensor_open     (sensor_open)
  );

  // front end
  fst_front u_front (
    .clk           (clk),
    .rst_n         (partition_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (front_scan_out),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .req0_valid    (req_valid[0]),
    .req0_data     (req_data[0]),
    .req0_credit   (req_credit[0]),
    .req1_valid    (req_valid[1]),
    .req1_data     (req_data[1]),
    .req1_credit   (req_credit[1]),
    .req2_valid    (req_valid[2]),
    .req2_data     (req_data[2]),
    .req2_credit   (req_credit[2]),
    .req3_valid    (req_valid[3]),
    .req3_data     (req_data[3]),
    .req3_credit   (req_credit[3]),
    .cfg_valid     (cfg_valid),
    .cfg_data      (cfg_data),
    .cfg_credit    (cfg_credit),
    .ctl_threshold (ctl_threshold),
    .sts_accept    (front_accept),
    .sts_drop      (front_drop),
    .sts_discard   (front_discard)
  );

  // banks
  fst_bank u_bank0 (
    .clk             (clk),
    .rst_n           (partition_rst_n),
    .scan_en         (scan_en),
    .scan_in         (front_scan_out),
    .scan_out        (bank_scan_out[0]),
    .req_valid       (req_valid[0]),
    .req_data        (req_data[0]),
    .req_credit      (req_credit[0]),
    .evx_valid       (evx_valid[0]),
    .evx_data        (evx_data[0]),
    .evx_credit      (evx_credit[0]),
    .ctl_threshold   (ctl_threshold),
    .ctl_purge_start (ctl_purge_start),
    .sts_occ_delta   (bank_occ_delta[0]),
    .sts_purge_done  (bank_purge_done[0]),
    .sts_hit         (bank_hit[0]),
    .sts_insert      (bank_insert[0]),
    .sts_refuse      (bank_refuse[0]),
    .sts_drop        (bank_drop[0])
  );

  fst_bank u_bank1 (
    .clk             (clk),
    .rst_n           (partition_rst_n),
    .scan_en         (scan_en),
    .scan_in         (bank_scan_out[0]),
    .scan_out        (bank_scan_out[1]),
    .req_valid       (req_valid[1]),
    .req_data        (req_data[1]),
    .req_credit      (req_credit[1]),
    .evx_valid       (evx_valid[1]),
    .evx_data        (evx_data[1]),
    .evx_credit      (evx_credit[1]),
    .ctl_threshold   (ctl_threshold),
    .ctl_purge_start (ctl_purge_start),
    .sts_occ_delta   (bank_occ_delta[1]),
    .sts_purge_done  (bank_purge_done[1]),
    .sts_hit         (bank_hit[1]),
    .sts_insert      (bank_insert[1]),
    .sts_refuse      (bank_refuse[1]),
    .sts_drop        (bank_drop[1])
  );

  fst_bank u_bank2 (
    .clk             (clk),
    .rst_n           (partition_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (bank_scan_out[2]),
    .req_valid       (req_valid[2]),
    .req_data        (req_data[2]),
    .req_credit      (req_credit[2]),
    .evx_valid       (evx_valid[2]),
    .evx_data        (evx_data[2]),
    .evx_credit      (evx_credit[2]),
    .ctl_threshold   (ctl_threshold),
    .ctl_purge_start (ctl_purge_start),
    .sts_occ_delta   (bank_occ_delta[2]),
    .sts_purge_done  (bank_purge_done[2]),
    .sts_hit         (bank_hit[2]),
    .sts_insert      (bank_insert[2]),
    .sts_refuse      (bank_refuse[2]),
    .sts_drop        (bank_drop[2])
  );

  fst_bank u_bank3 (
    .clk             (clk),
    .rst_n           (partition_rst_n),
    .scan_en         (scan_en),
    .scan_in         (bank_scan_out[2]),
    .scan_out        (bank_scan_out[3]),
    .req_valid       (req_valid[3]),
    .req_data        (req_data[3]),
    .req_credit      (req_credit[3]),
    .evx_valid       (evx_valid[3]),
    .evx_data        (evx_data[3]),
    .evx_credit      (evx_credit[3]),
    .ctl_threshold   (ctl_threshold),
    .ctl_purge_start (ctl_purge_start),
    .sts_occ_delta   (bank_occ_delta[3]),
    .sts_purge_done  (bank_purge_done[3]),
    .sts_hit         (bank_hit[3]),
    .sts_insert      (bank_insert[3]),
    .sts_refuse      (bank_refuse[3]),
    .sts_drop        (bank_drop[3])
  );

  // configuration, counters, occupancy and raise
  fst_top_control u_control (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .cfg_valid       (cfg_valid),
    .cfg_data        (cfg_data),
    .cfg_credit      (cfg_credit),
    .ctl_threshold   (ctl_threshold),
    .ctl_purge_start (ctl_purge_start),
    .front_accept    (front_accept),
    .front_drop      (front_drop),
    .front_discard   (front_discard),
    .bank_occ_delta  (bank_occ_delta),
    .bank_purge_done (bank_purge_done),
    .bank_hit        (bank_hit),
    .bank_insert     (bank_insert),
    .bank_refuse     (bank_refuse),
    .bank_drop       (bank_drop),
    .exported        (exported),
    .status_valid    (status_valid),
    .status_ready    (status_ready),
    .status_entry    (status_entry),
    .sensor_open     (sensor_open),
    .command_write   (command_write),
    .command_value   (command_value)
  );

  // sensor
  fst_sensor u_sensor (
    .clk           (clk),
    .cmd           (sensor_cmd),
    .reading       (sensor_reading),
    .reading_valid (sensor_reading_valid)
  );

  fst_top_sensor u_sensor_port (
    .clk           (clk),
    .rst_n         (reset_n),
    .open          (sensor_open),
    .scan_en       (scan_en),
    .early_rst_n   (partition_rst_n),
    .command_write (command_write),
    .command_value (command_value),
    .cmd           (sensor_cmd),
    .reading       (sensor_reading),
    .reading_valid (sensor_reading_valid),
    .slot_valid    (slot_valid),
    .slot_ready    (slot_ready),
    .slot_reading  (slot_reading)
  );

  // export merge
  fst_top_merge u_merge (
    .clk          (clk),
    .rst_n        (reset_n),
    .evx_valid    (evx_valid),
    .evx_data     (evx_data),
    .evx_credit   (evx_credit),
    .status_valid (status_valid),
    .status_ready (status_ready),
    .status_entry (status_entry),
    .slot_valid   (slot_valid),
    .slot_ready   (slot_ready),
    .slot_reading (slot_reading),
    .exp_valid    (exp_valid),
    .exp_ready    (exp_ready),
    .exp_data     (exp_data),
    .exported     (exported)
  );

  // capture bus, two stages
  fst_capture_stage u_capture_west (
    .clk      (clk),
    .in_data  (cap_in_data),
    .in_ctrl  (cap_in_ctrl),
    .out_data (capture_data),
    .out_ctrl (capture_ctrl)
  );

  fst_capture_stage u_capture_east (
    .clk      (clk),
    .in_data  (capture_data),
    .in_ctrl  (capture_ctrl),
    .out_data (cap_out_data),
    .out_ctrl (cap_out_ctrl)
  );

  // Scan chains end at the east banks. The flow stitches the top's own flops in
  // between these ends and the scan_out ports.
  assign scan_out[3:0] = bank_scan_out[1];
  assign scan_out[7:4] = bank_scan_out[3];

endmodule
