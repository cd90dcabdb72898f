// Configuration registers, event counters, occupancy and the threshold raise.
// Configuration packets from the front end are handled in order, one per cycle,
// and a read waits until the status queue has an entry for it beyond the one
// kept for threshold reports. When occupancy reaches HIGH_WATER the threshold
// rises, every bank starts a purge and a report is queued. No new raise is made
// until all four banks have finished.
module fst_top_control
  import fst_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // configuration link from the front end
  input  logic                 cfg_valid,
  input  logic [CFG_W-1:0]     cfg_data,
  output logic                 cfg_credit,

  // control to the partitions
  output logic [15:0]          ctl_threshold,
  output logic                 ctl_purge_start,

  // event pins of the partitions
  input  logic                 front_accept,
  input  logic                 front_drop,
  input  logic                 front_discard,
  input  logic [BANKS-1:0][3:0] bank_occ_delta,
  input  logic [BANKS-1:0]     bank_purge_done,
  input  logic [BANKS-1:0]     bank_hit,
  input  logic [BANKS-1:0]     bank_insert,
  input  logic [BANKS-1:0]     bank_refuse,
  input  logic [BANKS-1:0]     bank_drop,

  // words that left on the export link, by kind
  input  logic [3:0]           exported,

  // status queue towards the export merge
  output logic                 status_valid,
  input  logic                 status_ready,
  output logic [59:0]          status_entry,

  // sensor command, taken only while the sensor port is open
  input  logic                 sensor_open,
  output logic                 command_write,
  output logic [7:0]           command_value
);

  // register addresses
  localparam logic [7:0] ADDR_THRESHOLD = 8'h00;
  localparam logic [7:0] ADDR_HIGH_WATER = 8'h01;
  localparam logic [7:0] ADDR_RAISE_STEP = 8'h02;
  localparam logic [7:0] ADDR_OCCUPANCY = 8'h03;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_SENSOR_CMD = 8'h05;
  localparam logic [7:0] ADDR_CAPACITY = 8'h06;
  localparam logic [7:0] ADDR_COUNTERS = 8'h10;

  localparam int COUNTERS = 12;
  localparam int CNT_ACCEPT = 0;
  localparam int CNT_SAMPLE_DROP = 1;
  localparam int CNT_DISCARD = 2;
  localparam int CNT_BANK_DROP = 3;
  localparam int CNT_HIT = 4;
  localparam int CNT_INSERT = 5;
  localparam int CNT_REFUSE = 6;
  localparam int CNT_EVICTED = 7;
  localparam int CNT_RAISE = 11;

  // Three entries for read answers, the fourth kept for a threshold report.
  localparam int STATUS_DEPTH = 4;
  localparam logic [2:0] READ_LIMIT = 3'd3;

  logic                          front_accept_pin;
  logic                          front_drop_pin;
  logic                          front_discard_pin;
  logic [BANKS-1:0][3:0]         occ_delta_pin;
  logic [BANKS-1:0]              purge_done_pin;
  logic [BANKS-1:0]              hit_pin;
  logic [BANKS-1:0]              insert_pin;
  logic [BANKS-1:0]              refuse_pin;
  logic [BANKS-1:0]              drop_pin;

  logic                          head_valid;
  logic                          head_ready;
  logic [CFG_W-1:0]              head;
  logic                          head_read;
  logic [15:0]                   head_tag;
  logic [7:0]                    head_address;
  logic [15:0]                   head_value;
  logic                          command_held;
  logic                          write;
  logic                          read;
  logic [31:0]                   read_value;

  logic [15:0]                   high_water;
  logic [15:0]                   raise_step;
  logic [7:0]                    sensor_command;
  logic [15:0]                   occupancy;
  logic signed [5:0]             occ_change;
  logic                          busy;
  logic [BANKS-1:0]              done_seen;
  logic                          raise;
  logic [16:0]                   raised_sum;
  logic [15:0]                   raised_threshold;
  logic                          threshold_max;

  logic                          status_push;
  logic                          status_free;
  logic [59:0]                   push_entry;
  logic [2:0]                    status_count;
  logic                          status_room;

  logic [COUNTERS-1:0][2:0]      increment;
  logic [COUNTERS-1:0][31:0]     counter;

  // event pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_accept_pin <= 1'b0;
      front_drop_pin <= 1'b0;
      front_discard_pin <= 1'b0;
      occ_delta_pin <= '0;
      purge_done_pin <= '0;
      hit_pin <= '0;
      insert_pin <= '0;
      refuse_pin <= '0;
      drop_pin <= '0;
    end else begin
      front_accept_pin <= front_accept;
      front_drop_pin <= front_drop;
      front_discard_pin <= front_discard;
      occ_delta_pin <= bank_occ_delta;
      purge_done_pin <= bank_purge_done;
      hit_pin <= bank_hit;
      insert_pin <= bank_insert;
      refuse_pin <= bank_refuse;
      drop_pin <= bank_drop;
    end
  end

  // configuration link
  fst_link_rx #(
    .WIDTH (CFG_W)
  ) u_receive (
    .clk         (clk),
    .rst_n       (rst_n),
    .open        (rst_n),
    .link_valid  (cfg_valid),
    .link_data   (cfg_data),
    .link_credit (cfg_credit),
    .out_valid   (head_valid),
    .out_ready   (head_ready),
    .out_data    (head)
  );

  assign head_read = head[CFG_READ];
  assign head_tag = head[CFG_TAG_MSB:CFG_TAG_LSB];
  assign head_address = head[CFG_ADDR_MSB:CFG_ADDR_LSB];
  assign head_value = head[15:0];

  // Every writable register is 16 bits or less.
  logic unused_write_bits;
  assign unused_write_bits = ^head[31:16];

  // A SENSOR_CMD write waits in the link FIFO during the sensor's quiet time
  // after a reset, so that its reading cannot be taken for one from before it.
  assign command_held = !head_read && (head_address == ADDR_SENSOR_CMD) && !sensor_open;

  // A raise takes the cycle, so a packet never meets it in the status queue
  // or on the THRESHOLD register.
  assign head_ready = !raise && !command_held && (!head_read || (status_count < READ_LIMIT));
  assign write = head_valid && head_ready && !head_read;
  assign read = head_valid && head_ready && head_read;

  // writable registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_threshold <= 16'h0000;
      high_water <= 16'd3072;
      raise_step <= 16'h1000;
      sensor_command <= 8'h00;
    end else if (raise) begin
      ctl_threshold <= raised_threshold;
    end else if (write) begin
      case (head_address)
        ADDR_THRESHOLD: ctl_threshold <= head_value;
        ADDR_HIGH_WATER: high_water <= head_value;
        ADDR_RAISE_STEP: raise_step <= head_value;
        ADDR_SENSOR_CMD: sensor_command <= head_value[7:0];
        default: ;
      endcase
    end
  end

  assign command_write = write && (head_address == ADDR_SENSOR_CMD);
  assign command_value = head_value[7:0];

  // No raise is taken at 0xFFFF. A write can still lower the threshold, and bit 1 then clears.
  assign threshold_max = (ctl_threshold == 16'hFFFF);

  // read answers
  always_comb begin
    read_value = '0;
    case (head_address)
      ADDR_THRESHOLD: read_value = {16'h0000, ctl_threshold};
      ADDR_HIGH_WATER: read_value = {16'h0000, high_water};
      ADDR_RAISE_STEP: read_value = {16'h0000, raise_step};
      ADDR_OCCUPANCY: read_value = {16'h0000, occupancy};
      ADDR_STATUS: read_value = {30'd0, threshold_max, busy};
      ADDR_SENSOR_CMD: read_value = {24'd0, sensor_command};
      ADDR_CAPACITY: read_value = 32'(WAYS * 1024);
      default: begin
        if ((head_address >= ADDR_COUNTERS) && (head_address < ADDR_COUNTERS + 8'(COUNTERS))) begin
          read_value = counter[4'(head_address - ADDR_COUNTERS)];
        end
      end
    endcase
  end

  // occupancy
  always_comb begin
    occ_change = '0;
    for (int k = 0; k < BANKS; k++) begin
      occ_change = occ_change + 6'(signed'(occ_delta_pin[k]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy + 16'(occ_change);
    end
  end

  // threshold raise
  assign status_free = (status_count != 3'(STATUS_DEPTH));
  // At 0xFFFF a purge can remove nothing, so no raise is taken there.
  assign raise = (occupancy >= high_water) && !busy && status_free && (ctl_threshold != 16'hFFFF);
  assign raised_sum = {1'b0, ctl_threshold} + {1'b0, raise_step};
  assign raised_threshold = raised_sum[16] ? 16'hFFFF : raised_sum[15:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_purge_start <= 1'b0;
    end else begin
      ctl_purge_start <= raise;
    end
  end

  // purge busy until every bank has sent its done pulse
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done_seen <= '0;
    end else if (raise) begin
      busy <= 1'b1;
      done_seen <= '0;
    end else if (busy) begin
      if ((done_seen | purge_done_pin) == '1) begin
        busy <= 1'b0;
        done_seen <= '0;
      end else begin
        done_seen <= done_seen | purge_done_pin;
      end
    end
  end

  // status queue
  assign status_push = raise || read;

  always_comb begin
    if (raise) begin
      push_entry = {STATUS_RAISE, 16'h0000, ADDR_THRESHOLD, occupancy, raised_threshold};
    end else begin
      push_entry = {STATUS_READ, head_tag, head_address, read_value};
    end
  end

  fst_fifo #(
    .WIDTH (60),
    .DEPTH (STATUS_DEPTH)
  ) u_status (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (status_push),
    .in_ready  (status_room),
    .in_data   (push_entry),
    .out_valid (status_valid),
    .out_ready (status_ready),
    .out_data  (status_entry),
    .count     (status_count)
  );

  // Checks start with the first reset, since every register holds a random value before it in simulation
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // status queue overflow check
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!status_push || status_room);
    end
  end

  // event counters
  always_comb begin
    increment = '0;
    increment[CNT_ACCEPT] = {2'b00, front_accept_pin};
    increment[CNT_SAMPLE_DROP] = {2'b00, front_drop_pin};
    increment[CNT_DISCARD] = {2'b00, front_discard_pin};
    for (int k = 0; k < BANKS; k++) begin
      increment[CNT_BANK_DROP] = increment[CNT_BANK_DROP] + 3'(drop_pin[k]);
      increment[CNT_HIT] = increment[CNT_HIT] + 3'(hit_pin[k]);
      increment[CNT_INSERT] = increment[CNT_INSERT] + 3'(insert_pin[k]);
      increment[CNT_REFUSE] = increment[CNT_REFUSE] + 3'(refuse_pin[k]);
    end
    // export counters follow the kind codes, evicted to status
    for (int k = 0; k < 4; k++) begin
      increment[CNT_EVICTED + k] = {2'b00, exported[k]};
    end
    increment[CNT_RAISE] = {2'b00, raise};
  end

  fst_top_counters #(
    .COUNTERS (COUNTERS)
  ) u_counters (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (increment),
    .value     (counter)
  );

endmodule
