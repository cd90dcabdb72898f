// Self-checking top-level bench of the flow-state tracker
module fst_tb;

  import fst_pkg::*;
  import fst_tb_pkg::*;

  // A read may miss events of the last 40 cycles before it is handled.
  localparam int LAG = 40;
  localparam int HISTORY = 64;
  localparam int CASE_STEPS = 4096;
  localparam int CASE_WORDS = 1024;
  localparam int QUIET_LIMIT = 80000;
  localparam int PURGE_BOUND = SETS * (PURGE_WAIT_LIMIT + 1) * 2;
  localparam int STEP_INTERVAL = (PURGE_WAIT_LIMIT + 1) * 2;

  // The merge passes at most seven words of other sources ahead of a waiting word. The pins only
  // show that a bank still owes words, not that one has reached the merge, so we allow two more
  // for its next word to cross the evx link. That takes a few cycles, two words at half link rate.
  localparam int FAIR_BOUND = 7;
  localparam int FAIR_TRANSIT = 2;
  localparam int FAIR_STREAM = 10;

  // A held SENSOR_CMD write is taken 34 cycles after a low cycle of rst_n at the earliest. The top
  // registers the reading and exp_data comes from a flop, so a reading that the sensor gives in
  // cycle c reaches the link in cycle c + 2 at the earliest.
  localparam int SENSOR_QUIET = 34;
  localparam int SENSOR_EXPORT_MIN = 2;
  localparam int SENSOR_SWEEP = 48;

  // The top's cmd register powers up with any value and holds it until the first reset acts, up to
  // three cycles after rst_n is first low. The sensor can count those as commands, and the top drops
  // their readings in the quiet time, so none of them is expected.
  localparam int SENSOR_POWER_UP = 3;

  // clock
  real period_ns;
  logic clk;

  initial begin
    period_ns = 0.952;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ports
  logic rst_n;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic desc_valid;
  logic desc_ready;
  desc_t desc_data;
  logic exp_valid;
  logic exp_ready;
  word_t exp_data;
  logic [CAP_DATA_W-1:0] cap_in_data;
  logic [CAP_CTRL_W-1:0] cap_in_ctrl;
  logic [CAP_DATA_W-1:0] cap_out_data;
  logic [CAP_CTRL_W-1:0] cap_out_ctrl;

  fst_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .desc_data    (desc_data),
    .exp_valid    (exp_valid),
    .exp_ready    (exp_ready),
    .exp_data     (exp_data),
    .cap_in_data  (cap_in_data),
    .cap_in_ctrl  (cap_in_ctrl),
    .cap_out_data (cap_out_data),
    .cap_out_ctrl (cap_out_ctrl)
  );

  // bench state
  random_source rng;
  key_maker keys;
  tracker_model model;
  longint cycle;
  longint watchdog;
  int errors;
  string test_name;

  typedef struct {
    desc_t word;
    bit uncertain;
    int gap;
  } offer_t;

  offer_t offers [$];
  int offer_gap_percent;
  int exp_ready_percent;
  bit exp_stall;
  longint accepted_total;

  // order of status words at the port, R for an answer and T for a report, while a run logs it
  bit status_log_on;
  string status_log;
  longint flows_accepted;
  logic [31:0] stamp_counter;

  // A run that tests configuration order puts descriptors right behind a threshold change on purpose
  bit ordered_run;
  longint packet_cycle;
  longint flow_cycle;
  longint input_stalls;

  // reset tracking
  // With rst_n low in cycles t to t+n-1 the logic is in reset from cycle t+2 to t+n+17, so both
  // desc_ready and exp_valid must be low from cycle t+3 to t+n+17 and may still move before that.
  localparam int RESET_FALL = 3;
  localparam int RESET_HOLD = 18;

  typedef enum int {RUNNING, WINDOW, INTERNAL} reset_state_t;
  reset_state_t reset_state;
  bit checks_on;
  longint fall_cycle;
  int ready_low_run;
  int window_cycles;
  longint rise_cycle;
  bit rise_seen;
  longint first_ready_cycle;
  bit expect_first_accept;
  int resets_confirmed;
  longint lost_descriptors;

  // reads and reports in flight
  typedef struct {
    logic [15:0] tag;
    logic [7:0] address;
    logic [31:0] low;
    logic [31:0] high;
    bit frozen;
    bit confirms_purge;
  } read_t;

  typedef struct {
    logic [15:0] previous;
    logic [15:0] threshold;
    logic [15:0] high_water;
    int low;
    int occupancy;
    logic [31:0] inserts;
    bit has_alternative;
    logic [15:0] alternative;
  } report_t;

  read_t reads [$];
  report_t reports [$];
  logic [31:0] answers [logic [15:0]];
  logic [15:0] next_tag;
  bit purge_unconfirmed;
  longint last_raise_cycle;
  int reports_seen;
  longint last_report_cycle;
  logic [15:0] last_report_threshold;

  // threshold changes of the last cycles, to catch a run that makes an outcome depend on timing
  longint threshold_change_cycle;
  logic [15:0] threshold_before;
  logic [15:0] threshold_after;

  // A THRESHOLD write close to a raise may take effect before it, and then the raise starts
  // from the written value. The next raise then also allows this threshold.
  bit alternative_armed;
  logic [15:0] alternative_threshold;

  // bounds of every register over the last cycles
  logic [31:0] history_low [HISTORY][32];
  logic [31:0] history_high [HISTORY][32];
  logic [31:0] exported [4];

  // sensor
  logic [7:0] sensor_list [$];
  logic [7:0] sensor_before_reset [$];
  int sensor_next;
  int sensor_base;
  bit sensor_base_known;
  int sensor_exported;
  int sensor_skipped;
  int sensor_last;
  int sensor_exported_at_reset;
  int sensor_latency;
  longint rst_low_cycle;
  longint sensor_first_cycle;

  // The sensor has no reset, so its count runs on. A command near a reset may or may not have
  // reached it, so the count of the first reading after a reset is known only within these bounds.
  int sensor_count_low;
  int sensor_count_high;

  // cases from the reference model
  bit case_active;
  word_t case_records [BANKS][2][$];
  word_t case_reads [$];
  word_t case_reports [$];
  logic [391:0] case_steps [CASE_STEPS];
  logic [131:0] case_words [CASE_WORDS];

  // purge step timing per bank
  int purge_words [BANKS];
  int purge_last_index [BANKS];
  longint purge_last_cycle [BANKS];
  longint purge_interval_max [BANKS];

  // A purge step needs a slot of two cycles, so a bank whose last purged word was set N when a
  // lowering THRESHOLD write is taken has the write before it reaches set N + LAG.
  int contest_limit [BANKS];

  // export fairness per bank
  bit fair_on;
  bit exp_toggle;
  int fair_run [BANKS];
  int fair_worst;
  longint fair_words;

  // export link protocol and capture bus
  logic exp_valid_q;
  logic exp_ready_q;
  word_t exp_data_q;
  bit exp_checked_q;
  logic [CAP_DATA_W-1:0] cap_data_seen [2];
  logic [CAP_CTRL_W-1:0] cap_ctrl_seen [2];

  // sensor guard
  // The top sends no command while scan_en is high or for GUARD_CYCLES cycles after it falls. A
  // SENSOR_CMD write taken at the descriptor pins with the links free reaches cmd COMMAND_LATENCY
  // cycles later: two hash stages, dispatch, the link's two registers, the top's FIFO and the
  // command register.
  localparam int GUARD_CYCLES = 7;
  localparam int COMMAND_LATENCY = 7;
  longint scan_rise_cycle;
  longint scan_fall_cycle;
  bit scan_seen;

  // scan_en leaves from the clock edge like every other input
  bit scan_request;

  // desc_ready from the second cycle of a reset
  bit ready_watch;
  bit watch_window;
  longint watch_fall;
  longint watch_low;
  int watch_ready_cycles;
  int watch_taken;
  int watch_resets;
  int watch_late_resets;

  // messages

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void note(input string message);
    $display("NOTE cycle %0d: %s", cycle, message);
  endfunction

  // register bounds

  function automatic bit frozen_register(input logic [7:0] address);
    return address == REG_HIGH_WATER || address == REG_RAISE_STEP || address == REG_SENSOR_CMD
      || address == REG_CAPACITY || !listed(address);
  endfunction

  function automatic void bounds(input logic [7:0] address, output logic [31:0] low, output logic [31:0] high);
    low = model.register_value(address);
    high = low;
    case (address)
      REG_THRESHOLD: begin
        if (reports.size() > 0 && 32'(reports[0].previous) < low) low = 32'(reports[0].previous);
      end
      REG_OCCUPANCY: begin
        high = low + 32'(model.purge_slack + model.uncertain_slack);
        low = low - 32'(model.contested_count());
      end
      // For STATUS, low holds the bits that must be set and high the bits that may be set. Bit 1 is
      // left open while a report is due, because the raise may not have reached the top yet.
      REG_STATUS: begin
        low[0] = 1'b0;
        high[0] = purge_unconfirmed;
        low[1] = model.threshold == 16'hFFFF && reports.size() == 0;
        high[1] = model.threshold == 16'hFFFF || reports.size() > 0;
      end
      CNT_RAISE: begin
        low = low - 32'(reports.size());
      end
      CNT_ACCEPT, CNT_SAMPLE_DROP, CNT_BANK_DROP, CNT_HIT, CNT_INSERT: begin
        high = low + 32'(model.uncertain_slack);
      end
      CNT_EVICTED: begin
        low = exported[KIND_EVICTED];
        high = low;
      end
      CNT_PURGED: begin
        low = exported[KIND_PURGED];
        high = low;
      end
      CNT_SATURATED: begin
        low = exported[KIND_SATURATED];
        high = low;
      end
      CNT_STATUS: begin
        low = exported[KIND_STATUS];
        high = low;
      end
      default: ;
    endcase
  endfunction

  function automatic void widen(input logic [7:0] address, inout logic [31:0] low, inout logic [31:0] high,
                                input logic [31:0] other_low, input logic [31:0] other_high);
    if (address == REG_STATUS) begin
      low = low & other_low;
      high = high | other_high;
    end else begin
      if (other_low < low) low = other_low;
      if (other_high > high) high = other_high;
    end
  endfunction

  function automatic void record_history();
    int slot;
    logic [31:0] low;
    logic [31:0] high;
    slot = int'(cycle % HISTORY);
    for (int index = 0; index < 32; index++) begin
      bounds(8'(index), low, high);
      history_low[slot][index] = low;
      history_high[slot][index] = high;
    end
    foreach (reads[i]) begin
      if (!reads[i].frozen) begin
        bounds(reads[i].address, low, high);
        widen(reads[i].address, reads[i].low, reads[i].high, low, high);
      end
    end
  endfunction

  function automatic void fill_history();
    logic [31:0] low;
    logic [31:0] high;
    for (int index = 0; index < 32; index++) begin
      bounds(8'(index), low, high);
      for (int slot = 0; slot < HISTORY; slot++) begin
        history_low[slot][index] = low;
        history_high[slot][index] = high;
      end
    end
  endfunction

  // accepted descriptors

  function automatic void collect_model_events();
    while (model.raises.size() > 0) begin
      raise_t event_record;
      report_t report;
      int low;
      event_record = model.raises.pop_front();
      low = event_record.occupancy;
      for (int back = 1; back <= LAG; back++) begin
        int value;
        value = int'(history_low[int'((cycle - back + HISTORY) % HISTORY)][REG_OCCUPANCY]);
        if (value < low) low = value;
      end
      report.previous = event_record.previous;
      report.threshold = event_record.threshold;
      report.high_water = event_record.high_water;
      report.low = low;
      report.occupancy = event_record.occupancy;
      report.inserts = model.counters[CNT_INSERT[3:0]];
      report.has_alternative = alternative_armed;
      report.alternative = alternative_threshold;
      alternative_armed = 1'b0;
      reports.push_back(report);
      if ($test$plusargs("trace")) $display("TRACE cycle %0d raise to %04h at occupancy %0d mark %0d", cycle, report.threshold, report.occupancy, report.high_water);
      purge_unconfirmed = 1'b1;
      last_raise_cycle = cycle;
      threshold_change_cycle = cycle;
      threshold_before = event_record.previous;
      threshold_after = event_record.threshold;
      for (int bank = 0; bank < BANKS; bank++) purge_words[bank] = 0;
    end
    while (model.sensor_commands.size() > 0) begin
      sensor_list.push_back(model.sensor_commands.pop_front());
    end
  endfunction

  function automatic void note_threshold_change(input logic [15:0] value);
    threshold_change_cycle = cycle;
    threshold_before = model.threshold;
    threshold_after = value;
  endfunction

  // The new threshold reaches the front end and the banks some cycles after the write or raise, so a
  // descriptor between the two values in that time has no single outcome. Runs must avoid that.
  function automatic void check_timing_hazard(input key_t key, input bit uncertain);
    logic [15:0] shash;
    shash = sample_hash_of(key);
    if (!uncertain && !ordered_run && cycle - threshold_change_cycle < LAG
        && (shash < threshold_before) != (shash < threshold_after)) begin
      fail($sformatf("bench: a descriptor with sampling hash %04h follows a threshold change from %04h to %04h too closely",
                     shash, threshold_before, threshold_after));
    end
  endfunction

  function automatic void accept(input offer_t offer);
    desc_t word;
    logic [3:0] kind;
    word = offer.word;
    accepted_total++;
    if (reset_state != RUNNING) begin
      lost_descriptors++;
      return;
    end
    if (expect_first_accept) begin
      if (cycle != first_ready_cycle) begin
        fail($sformatf("first descriptor after reset taken in cycle %0d, desc_ready first high in cycle %0d",
                       cycle, first_ready_cycle));
      end
      expect_first_accept = 1'b0;
    end

    kind = word[DESC_TYPE_MSB:DESC_TYPE_LSB];
    if (kind == TYPE_FLOW) flow_cycle = cycle;
    else packet_cycle = cycle;
    if ($test$plusargs("trace") && kind != TYPE_FLOW) begin
      $display("TRACE cycle %0d descriptor type %0d address %02h data %08h taken", cycle, kind,
               word[DESC_ADDR_MSB:DESC_ADDR_LSB], word[DESC_WDATA_MSB:DESC_WDATA_LSB]);
    end
    case (kind)
      TYPE_FLOW: begin
        logic [63:0] flow_hash;
        logic [15:0] shash;
        flows_accepted++;
        check_timing_hazard(word[KEY_W-1:0], offer.uncertain);
        flow_hash = flow_hash_of(word[KEY_W-1:0]);
        shash = sample_hash_of(word[KEY_W-1:0]);
        if (purge_unconfirmed && !offer.uncertain && shash >= model.threshold) begin
          model.note_new_flow(int'(flow_hash[1:0]), int'(flow_hash[9:2]), flow_hash[63:10], shash);
        end
        model.flow(word[KEY_W-1:0], word[DESC_LEN_MSB:DESC_LEN_LSB], word[DESC_TS_MSB:DESC_TS_LSB],
                   offer.uncertain);
      end
      TYPE_CFG_WRITE: begin
        if (word[DESC_ADDR_MSB:DESC_ADDR_LSB] == REG_THRESHOLD) begin
          note_threshold_change(word[47:32]);
          if (purge_unconfirmed && word[47:32] < model.threshold) begin
            if (model.contest(word[47:32]) != 0) begin
              fail("bench: a record that a THRESHOLD write keeps has lost its way to a descriptor during the purge");
            end
            for (int bank = 0; bank < BANKS; bank++) begin
              contest_limit[bank] = (purge_words[bank] > 0 ? purge_last_index[bank] : -1) + LAG;
            end
          end
        end
        model.write(word[DESC_ADDR_MSB:DESC_ADDR_LSB], word[DESC_WDATA_MSB:DESC_WDATA_LSB]);
      end
      TYPE_CFG_READ: begin
        read_t read;
        logic [31:0] low;
        logic [31:0] high;
        read.tag = word[DESC_TAG_MSB:DESC_TAG_LSB];
        read.address = word[DESC_ADDR_MSB:DESC_ADDR_LSB];
        read.frozen = frozen_register(read.address);
        read.confirms_purge = read.address == REG_STATUS && reports.size() == 0;
        bounds(read.address, low, high);
        if (!read.frozen) begin
          for (int back = 1; back <= LAG; back++) begin
            int slot;
            slot = int'((cycle - back + HISTORY) % HISTORY);
            widen(read.address, low, high, history_low[slot][read.address[4:0]], history_high[slot][read.address[4:0]]);
          end
        end
        read.low = low;
        read.high = high;
        reads.push_back(read);
      end
      default: begin
        model.count(CNT_DISCARD);
      end
    endcase
    collect_model_events();
  endfunction

  // export words

  function automatic void check_read_answer(input word_t word);
    read_t read;
    logic [31:0] value;
    word_t case_word;
    if (reads.size() == 0) begin
      fail($sformatf("read answer with no read outstanding: %032h", word));
      return;
    end
    read = reads.pop_front();
    value = word[31:0];
    if (word[121:106] != read.tag || word[105:98] != read.address || word[97:32] != '0) begin
      fail($sformatf("read answer %032h, expected tag %04h address %02h", word, read.tag, read.address));
    end else if (read.address == REG_STATUS) begin
      if ((value & read.low) != read.low || (value & ~read.high) != '0) begin
        fail($sformatf("read of STATUS (tag %04h) gave %0h, the scoreboard needs bits %0h and allows bits %0h",
                       read.tag, value, read.low, read.high));
      end
    end else if (value < read.low || value > read.high) begin
      fail($sformatf("read of address %02h (tag %04h) gave %0d, the scoreboard allows %0d to %0d",
                     read.address, read.tag, value, read.low, read.high));
    end
    if (read.confirms_purge && value[0] == 1'b0) begin
      purge_unconfirmed = 1'b0;
      model.purge_slack = 0;
    end
    answers[read.tag] = value;
    if (case_active) begin
      if (case_reads.size() == 0) begin
        fail($sformatf("read answer %032h is not in the model's case", word));
      end else begin
        case_word = case_reads.pop_front();
        if (case_word != word) begin
          fail($sformatf("read answer %032h, the model's case expects %032h", word, case_word));
        end
      end
    end
  endfunction

  function automatic void check_report(input word_t word);
    report_t report;
    int occupancy;
    int high;
    word_t case_word;
    reports_seen++;
    last_report_cycle = cycle;
    if (reports.size() == 0) begin
      fail($sformatf("threshold report with no raise expected: %032h", word));
      return;
    end
    report = reports.pop_front();
    occupancy = int'(word[31:16]);
    high = report.occupancy + int'(model.counters[CNT_INSERT[3:0]] - report.inserts) + model.uncertain_slack;
    last_report_threshold = word[15:0];
    if (report.has_alternative && word[15:0] == report.alternative) begin
      model.threshold = report.alternative;
    end else if (word[121:32] != '0 || word[15:0] != report.threshold) begin
      fail($sformatf("threshold report %032h, expected threshold %04h", word, report.threshold));
    end else if (occupancy < report.low || occupancy > high || occupancy < int'(report.high_water)) begin
      fail($sformatf("threshold report at occupancy %0d, the scoreboard allows %0d to %0d at a mark of %0d",
                     occupancy, report.low, high, report.high_water));
    end
    if (case_active) begin
      if (case_reports.size() == 0) begin
        fail($sformatf("threshold report %032h is not in the model's case", word));
      end else begin
        case_word = case_reports.pop_front();
        if (case_word != word) begin
          fail($sformatf("threshold report %032h, the model's case expects %032h", word, case_word));
        end
      end
    end
  endfunction

  function automatic void check_sensor_word(input word_t word);
    logic [7:0] command;
    logic [7:0] count;
    int found;
    command = word[15:8];
    count = word[7:0];
    if (word[121:106] != '0 || word[105:98] != REG_SENSOR_CMD || word[97:16] != '0) begin
      fail($sformatf("sensor word %032h has a wrong tag, address or reserved field", word));
    end
    found = -1;
    for (int index = sensor_next; index < sensor_list.size() && found < 0; index++) begin
      if (sensor_list[index] == command
          && (!sensor_base_known || count == 8'(sensor_base + index))) found = index;
    end
    if (found < 0) begin
      foreach (sensor_before_reset[i]) begin
        if (sensor_before_reset[i] == command) found = i;
      end
      if (found >= 0) fail($sformatf("sensor reading %04h of a command sent before the reset left after it", word[15:0]));
      else fail($sformatf("sensor reading %04h matches no command sent and not yet exported", word[15:0]));
      return;
    end
    if (!sensor_base_known) begin
      int span;
      int offset;
      span = sensor_count_high - sensor_count_low;
      offset = int'(8'(int'(count) - sensor_count_low - found));
      if (span < 256 && offset > span) begin
        fail($sformatf("sensor reading %04h counts %0d earlier commands, the sensor can have seen %0d to %0d",
                       word[15:0], count, 8'(sensor_count_low + found), 8'(sensor_count_high + found)));
      end
      sensor_base = int'(count) - found;
      sensor_base_known = 1'b1;
    end
    if (sensor_exported == 0) sensor_first_cycle = cycle;
    if (cycle > rst_low_cycle && cycle < rst_low_cycle + SENSOR_QUIET + 1 + sensor_latency + SENSOR_EXPORT_MIN) begin
      fail($sformatf("sensor reading %04h left %0d cycles after rst_n was low, %0d at the earliest at latency %0d",
                     word[15:0], cycle - rst_low_cycle, SENSOR_QUIET + 1 + sensor_latency + SENSOR_EXPORT_MIN,
                     sensor_latency));
    end
    sensor_skipped += found - sensor_next;
    sensor_next = found + 1;
    sensor_last = found;
    sensor_exported++;
  endfunction

  function automatic void note_purge_step(input int bank, input int index);
    if (purge_words[bank] > 0 && index != purge_last_index[bank]) begin
      longint interval;
      interval = cycle - purge_last_cycle[bank];
      if (interval > purge_interval_max[bank]) purge_interval_max[bank] = interval;
      if (index > purge_last_index[bank]
          && interval > longint'(index - purge_last_index[bank]) * STEP_INTERVAL + 8) begin
        fail($sformatf("bank %0d purge step on set %0d came %0d cycles after set %0d, more than %0d slots a step",
                       bank, index, interval, purge_last_index[bank], PURGE_WAIT_LIMIT + 1));
      end
    end
    if (purge_words[bank] == 0 || index != purge_last_index[bank]) begin
      purge_last_index[bank] = index;
      purge_last_cycle[bank] = cycle;
    end
    purge_words[bank]++;
  endfunction

  function automatic void check_record_word(input word_t word);
    int bank;
    bit purge_word;
    bit matched;
    int contested_before;
    word_t case_word;
    bank = int'(word[63:62]);
    purge_word = word[127:126] == KIND_PURGED;
    matched = 1'b0;
    if (purge_word) begin
      contested_before = model.contested_purged;
      if (model.take_purged(bank, word)) matched = 1'b1;
      if (model.contested_purged != contested_before && purge_words[bank] > 0
          && int'(word[71:64]) < purge_last_index[bank]) begin
        fail($sformatf("bank %0d purged set %0d after set %0d in one scan", bank, word[71:64], purge_last_index[bank]));
      end
      if (model.contested_purged != contested_before && int'(word[71:64]) > contest_limit[bank]) begin
        fail($sformatf("bank %0d purged set %0d against the threshold from before a write, though its scan had only reached set %0d when the write was taken",
                       bank, word[71:64], contest_limit[bank] - LAG));
      end
      foreach (model.optional[bank][i]) begin
        if (!matched && model.optional[bank][i] == word) begin
          model.optional[bank].delete(i);
          matched = 1'b1;
        end
      end
      if (!matched && model.purged[bank].size() > 0) begin
        fail($sformatf("bank %0d purged word %032h, the scoreboard expects %032h next", bank, word,
                       model.purged[bank][0]));
      end else if (!matched) begin
        fail($sformatf("bank %0d purged word %032h, the scoreboard expects none", bank, word));
      end
      note_purge_step(bank, int'(word[71:64]));
    end else begin
      if (model.expected[bank].size() > 0 && model.expected[bank][0] == word) begin
        void'(model.expected[bank].pop_front());
      end else if (word[127:126] == KIND_EVICTED && model.take_evicted(bank, word)) begin
        matched = 1'b1;
      end else if (model.expected[bank].size() > 0) begin
        fail($sformatf("bank %0d export word %032h, the scoreboard expects %032h next", bank, word,
                       model.expected[bank][0]));
      end else begin
        fail($sformatf("bank %0d export word %032h, the scoreboard expects none", bank, word));
      end
    end
    if (case_active) begin
      if (case_records[bank][purge_word].size() == 0) begin
        fail($sformatf("bank %0d export word %032h is not in the model's case", bank, word));
      end else begin
        case_word = case_records[bank][purge_word].pop_front();
        if (case_word != word) begin
          fail($sformatf("bank %0d export word %032h, the model's case expects %032h", bank, word, case_word));
        end
      end
    end
  endfunction

  // Every word that leaves adds one to the run of each other bank that still owes words. A bank's
  // own word ends its run, and so does having nothing left to deliver.
  function automatic void check_fairness(input word_t word);
    int source;
    source = word[127:126] == KIND_STATUS ? BANKS : int'(word[63:62]);
    fair_words++;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank == source || model.expected[bank].size() + model.purged[bank].size() == 0) begin
        fair_run[bank] = 0;
      end else begin
        fair_run[bank]++;
        if (fair_run[bank] > fair_worst) fair_worst = fair_run[bank];
        if (fair_run[bank] == FAIR_BOUND + FAIR_TRANSIT + 1) begin
          fail($sformatf("bank %0d owes %0d words and %0d words of other sources left before its next one",
                         bank, model.expected[bank].size() + model.purged[bank].size(), fair_run[bank]));
        end
      end
    end
  endfunction

  function automatic void take_export(input word_t word);
    logic [1:0] kind;
    kind = word[127:126];
    if (fair_on) check_fairness(word);
    if ($test$plusargs("trace")) $display("TRACE cycle %0d export %032h", cycle, word);
    if (kind == KIND_STATUS) begin
      if (status_log_on && word[125:122] == STATUS_READ) status_log = {status_log, "R"};
      if (status_log_on && word[125:122] == STATUS_RAISE) status_log = {status_log, "T"};
      case (word[125:122])
        STATUS_READ: check_read_answer(word);
        STATUS_RAISE: check_report(word);
        STATUS_SENSOR: check_sensor_word(word);
        default: fail($sformatf("status word of unknown subtype: %032h", word));
      endcase
    end else begin
      if (word[61:57] != '0) fail($sformatf("export word %032h has reserved bits set", word));
      check_record_word(word);
    end
    exported[kind] = exported[kind] + 32'd1;
  endfunction

  // reset

  function automatic void confirm_reset();
    if (sensor_base_known) begin
      sensor_count_low = sensor_base + sensor_last + 1;
      sensor_count_high = sensor_base + sensor_list.size();
    end else begin
      sensor_count_high += sensor_list.size();
    end
    sensor_before_reset = sensor_list;
    sensor_exported_at_reset = sensor_exported;
    model.reset();
    offers.delete();
    reads.delete();
    reports.delete();
    answers.delete();
    sensor_list.delete();
    sensor_next = 0;
    sensor_base_known = 1'b0;
    sensor_exported = 0;
    sensor_skipped = 0;
    sensor_last = -1;
    purge_unconfirmed = 1'b0;
    for (int kind = 0; kind < 4; kind++) exported[kind] = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      purge_words[bank] = 0;
      case_records[bank][0].delete();
      case_records[bank][1].delete();
    end
    case_reads.delete();
    case_reports.delete();
    fill_history();
    flows_accepted = 0;
    resets_confirmed++;
    checks_on = 1'b1;
  endfunction

  function automatic void track_reset();
    if (reset_state != RUNNING && cycle >= fall_cycle + RESET_FALL && cycle <= rst_low_cycle + RESET_HOLD) begin
      if (desc_ready) fail($sformatf("desc_ready high %0d cycles after rst_n fell", cycle - fall_cycle));
      if (exp_valid) fail($sformatf("exp_valid high %0d cycles after rst_n fell", cycle - fall_cycle));
    end

    case (reset_state)
      RUNNING: begin
        if (!rst_n) begin
          if ($test$plusargs("trace")) $display("TRACE cycle %0d rst_n low", cycle);
          reset_state = WINDOW;
          fall_cycle = cycle;
          ready_low_run = 0;
          window_cycles = 0;
        end
      end
      WINDOW: begin
        window_cycles++;
        ready_low_run = desc_ready ? 0 : ready_low_run + 1;
        if (ready_low_run >= 8 || window_cycles > 64) begin
          if (ready_low_run < 8) fail("desc_ready did not fall after rst_n fell");
          confirm_reset();
          reset_state = INTERNAL;
          rise_seen = 1'b0;
        end
      end
      INTERNAL: begin
        if (!rst_n) begin
          rise_seen = 1'b0;
          if (desc_ready) fail("desc_ready high while rst_n is low");
        end else if (!rise_seen) begin
          rise_seen = 1'b1;
          rise_cycle = cycle;
        end
        if (exp_valid) fail("exp_valid high during reset");
        if (rst_n && desc_ready) begin
          if ($test$plusargs("trace")) $display("TRACE cycle %0d desc_ready high after reset, rst_n high since cycle %0d", cycle, rise_cycle);
          first_ready_cycle = cycle;
          if (cycle - rise_cycle > 25) begin
            fail($sformatf("desc_ready rose %0d cycles after rst_n", cycle - rise_cycle));
          end
          reset_state = RUNNING;
        end else if (rise_seen && cycle - rise_cycle > 600) begin
          fail("desc_ready stays low after reset");
          reset_state = RUNNING;
        end
      end
      default: ;
    endcase
  endfunction

  // capture bus: two register stages, also during a reset

  function automatic void check_capture();
    if (cycle > 4 && (cap_out_data != cap_data_seen[1] || cap_out_ctrl != cap_ctrl_seen[1])) begin
      fail("capture bus output differs from the input two cycles earlier");
    end
    cap_data_seen[1] = cap_data_seen[0];
    cap_ctrl_seen[1] = cap_ctrl_seen[0];
    cap_data_seen[0] = cap_in_data;
    cap_ctrl_seen[0] = cap_in_ctrl;
  endfunction

  function automatic void check_export_protocol();
    if (exp_checked_q && exp_valid_q && !exp_ready_q && (!exp_valid || exp_data != exp_data_q)) begin
      fail("exp_valid fell or exp_data changed before the word was taken");
    end
  endfunction

  function automatic void track_scan_en();
    if (scan_en && !scan_seen) scan_rise_cycle = cycle;
    if (!scan_en && scan_seen) scan_fall_cycle = cycle;
    scan_seen = scan_en;
  endfunction

  // With rst_n low in cycles t to t+n-1, desc_ready must be low from t+2 to t+n+17
  function automatic void watch_reset_ready();
    if (!ready_watch) return;
    if (!rst_n) begin
      if (!watch_window) begin
        watch_window = 1'b1;
        watch_fall = cycle;
        watch_ready_cycles = 0;
        watch_resets++;
      end
      watch_low = cycle;
    end
    if (watch_window && cycle >= watch_fall + 2) begin
      if (desc_ready && (!rst_n || cycle <= watch_low + RESET_HOLD)) begin
        if (watch_ready_cycles == 0) begin
          watch_late_resets++;
          fail($sformatf("desc_ready high %0d cycles after rst_n fell, rst_n low for %0d cycles%s", cycle - watch_fall,
                         watch_low - watch_fall + 1, desc_valid ? ", a descriptor taken" : ""));
        end
        watch_ready_cycles++;
        if (desc_valid) watch_taken++;
      end else if (desc_ready) begin
        watch_window = 1'b0;
      end
    end
  endfunction

  // one clock edge of the bench

  always @(posedge clk) begin
    logic [CAP_DATA_W-1:0] cap_next;
    logic [63:0] cap_ctrl_next;
    bit taken;
    cycle++;
    if (!rst_n) rst_low_cycle = cycle;
    check_capture();
    track_scan_en();
    watch_reset_ready();
    track_reset();
    if (reset_state == RUNNING && desc_valid && !desc_ready) input_stalls++;

    if (reset_state == RUNNING && checks_on) check_export_protocol();
    exp_checked_q = reset_state == RUNNING && checks_on;
    exp_valid_q = exp_valid;
    exp_ready_q = exp_ready;
    exp_data_q = exp_data;

    taken = desc_valid && desc_ready;
    if (taken) accept(offers.pop_front());
    if (exp_valid && exp_ready && checks_on) take_export(exp_data);
    record_history();

    // next offer, after its idle cycles
    if (offers.size() > 0 && !(desc_valid && !taken) && offers[0].gap > 0) begin
      offers[0].gap--;
      desc_valid <= 1'b0;
      desc_data <= {rng.key(), 64'd0};
    end else if (offers.size() > 0 && ((desc_valid && !taken) || rng.below(100) >= offer_gap_percent)) begin
      desc_valid <= 1'b1;
      desc_data <= offers[0].word;
    end else begin
      desc_valid <= 1'b0;
      desc_data <= {rng.key(), 64'd0};
    end

    // export link ready
    if (reset_state != RUNNING || exp_stall) begin
      exp_ready <= 1'b0;
    end else if (exp_toggle) begin
      exp_ready <= !exp_ready;
    end else begin
      exp_ready <= rng.below(100) < exp_ready_percent;
    end

    scan_en <= scan_request;

    for (int i = 0; i < CAP_DATA_W / 64; i++) cap_next[i*64 +: 64] = rng.next();
    cap_in_data <= cap_next;
    cap_ctrl_next = rng.next();
    cap_in_ctrl <= cap_ctrl_next[CAP_CTRL_W-1:0];

    if (cycle > watchdog) begin
      $display("ERROR cycle %0d: watchdog, the run did not finish", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // stimulus helpers

  function automatic void offer(input desc_t word, input bit uncertain = 1'b0, input int gap = 0);
    offer_t item;
    item.word = word;
    item.uncertain = uncertain;
    item.gap = gap;
    offers.push_back(item);
  endfunction

  function automatic desc_t make_flow(input logic [63:0] flow_hash, input logic [15:0] shash,
                                      input logic [15:0] length);
    logic [31:0] timestamp;
    logic [63:0] noise;
    stamp_counter = stamp_counter + 32'd1;
    noise = rng.next();
    timestamp = {stamp_counter[13:0], noise[17:0]};
    return flow_descriptor(keys.make(flow_hash, shash, rng.key()), length, timestamp, noise[63:52]);
  endfunction

  function automatic logic [15:0] random_length();
    case (rng.below(8))
      0: return 16'hFFFF;
      1: return 16'(rng.below(64));
      default: return 16'(rng.between(40, 1500));
    endcase
  endfunction

  function automatic logic [63:0] flow_hash_in(input int bank, input int index);
    logic [63:0] value;
    value = rng.next();
    value[9:2] = 8'(index);
    value[1:0] = 2'(bank);
    return value;
  endfunction

  // a set of the bank that the model holds empty and no earlier call returned
  bit set_taken [BANKS][SETS];

  function automatic int free_set(input int bank);
    for (int attempt = 0; attempt < 4096; attempt++) begin
      int index;
      index = rng.below(SETS);
      if (!set_taken[bank][index] && model.valid_ways(bank, index) == 0) begin
        set_taken[bank][index] = 1'b1;
        return index;
      end
    end
    fail("no free set left for the run");
    return 0;
  endfunction

  function automatic void release_sets();
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int index = 0; index < SETS; index++) set_taken[bank][index] = 1'b0;
    end
  endfunction

  function automatic logic [15:0] post_read(input logic [7:0] address);
    next_tag = next_tag + 16'd1;
    offer(config_descriptor(TYPE_CFG_READ, address, 32'(rng.next()), next_tag, {rng.key(), rng.next()}));
    return next_tag;
  endfunction

  function automatic void post_write(input logic [7:0] address, input logic [31:0] data);
    offer(config_descriptor(TYPE_CFG_WRITE, address, data, 16'(rng.next()), {rng.key(), rng.next()}));
  endfunction

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_offered();
    while (offers.size() > 0 || desc_valid) @(posedge clk);
  endtask

  task automatic settle(input int cycles);
    wait_offered();
    idle(cycles);
  endtask

  function automatic bit quiet();
    int outstanding;
    outstanding = reads.size() + reports.size() + offers.size();
    for (int bank = 0; bank < BANKS; bank++) outstanding += model.expected[bank].size() + model.purged[bank].size();
    return outstanding == 0 && !desc_valid;
  endfunction

  task automatic wait_quiet();
    longint start;
    start = cycle;
    while (1) begin
      while (!quiet() && cycle - start < QUIET_LIMIT) @(posedge clk);
      idle(64);
      if (quiet() || cycle - start >= QUIET_LIMIT) break;
    end
    if (!quiet()) begin
      string text;
      text = $sformatf("still outstanding after %0d cycles: %0d offers, %0d reads, %0d reports, records",
                       QUIET_LIMIT, offers.size(), reads.size(), reports.size());
      for (int bank = 0; bank < BANKS; bank++) begin
        text = {text, $sformatf(" %0d", model.expected[bank].size() + model.purged[bank].size())};
      end
      fail(text);
    end
  endtask

  task automatic collect(input logic [15:0] tag, output logic [31:0] value);
    longint start;
    start = cycle;
    while (!answers.exists(tag) && cycle - start < QUIET_LIMIT) @(posedge clk);
    if (answers.exists(tag)) begin
      value = answers[tag];
      answers.delete(tag);
    end else begin
      fail($sformatf("no answer to the read with tag %04h", tag));
      value = '0;
    end
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    collect(post_read(address), value);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    post_write(address, data);
    wait_offered();
  endtask

  task automatic wait_purge_done();
    logic [31:0] value;
    longint start;
    start = last_raise_cycle;
    while (purge_unconfirmed && cycle - start < 2 * PURGE_BOUND) begin
      read_register(REG_STATUS, value);
      if (purge_unconfirmed) idle(64);
    end
    if (purge_unconfirmed) fail("purge still running after twice the scan bound");
    else if (cycle - start > PURGE_BOUND + 400) begin
      fail($sformatf("purge took %0d cycles from the raise, the bound is %0d", cycle - start, PURGE_BOUND));
    end
  endtask

  task automatic wait_report(input int count);
    longint start;
    start = cycle;
    while (reports_seen < count && cycle - start < QUIET_LIMIT) @(posedge clk);
    if (reports_seen < count) fail("no threshold report after the crossing");
  endtask

  task automatic restore_defaults();
    post_write(REG_HIGH_WATER, 32'(HIGH_WATER_RESET));
    post_write(REG_THRESHOLD, 32'd0);
    post_write(REG_RAISE_STEP, 32'(RAISE_STEP_RESET));
    wait_quiet();
  endtask

  // one raise to 0xFFFF exports every record below it, so the whole table is checked
  task automatic flush();
    int kept;
    kept = model.occupancy - model.records_below(16'hFFFF);
    post_write(REG_RAISE_STEP, 32'hFFFF);
    post_write(REG_HIGH_WATER, 32'(kept + 1));
    wait_offered();
    wait_purge_done();
    wait_quiet();
    if (model.occupancy != kept) fail("flush left records in the model");
    restore_defaults();
  endtask

  task automatic read_all();
    logic [31:0] value;
    for (int address = 0; address < 32; address++) begin
      if (listed(8'(address))) read_register(8'(address), value);
    end
  endtask

  task automatic apply_reset(input int low_cycles);
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (low_cycles) @(posedge clk);
    rst_n <= 1'b1;
    while (reset_state != INTERNAL) @(posedge clk);
  endtask

  // The first descriptor waits for the first cycle of desc_ready, with a read and a bank 0 burst
  // behind it, so that every link spends its first credits at once. Its record is evicted later.
  task automatic first_access_after_reset();
    logic [63:0] burst [$];
    logic [15:0] tag;
    logic [31:0] value;
    longint base;
    real rate;
    expect_first_accept = 1'b1;
    base = flows_accepted;
    offer(make_flow(flow_hash_in(1, 7), 16'h0800, 16'd100));
    tag = post_read(REG_OCCUPANCY);
    for (int i = 0; i < 8; i++) burst.push_back(flow_hash_in(0, free_set(0)));
    for (int i = 0; i < 400; i++) offer(make_flow(burst[i % 8], 16'h4000 + 16'(i % 8), 16'd64));
    collect(tag, value);
    if (value > 32'd1) fail($sformatf("occupancy %0d just after reset", value));

    // a lost credit on the request or export link would slow one bank below one descriptor per slot
    measure_rate(base + 100, base + 380, rate);
    if (rate < 0.49) fail($sformatf("bank 0 takes %0.3f descriptors per cycle after reset", rate));
    while (cycle < first_ready_cycle + 2 * SETS + 100) @(posedge clk);
    wait_quiet();
    if (expect_first_accept) fail("first descriptor after reset was not taken");
    read_register(REG_OCCUPANCY, value);
    read_register(CNT_ACCEPT, value);
    read_register(CNT_INSERT, value);
    for (int way = 0; way < WAYS; way++) offer(make_flow(flow_hash_in(1, 7), 16'h0900 + 16'(way), 16'd64));
    wait_quiet();
    if (exported[KIND_EVICTED] != 32'd1) fail("the first record after reset was not evicted as expected");
  endtask

  // runs

  // A patched copy of the sources names its own case folder with +cases=DIR/
  task automatic load_case(input string name);
    string folder;
    if (!$value$plusargs("cases=%s", folder)) folder = "tests/cases/";
    for (int i = 0; i < CASE_STEPS; i++) case_steps[i] = '0;
    for (int i = 0; i < CASE_WORDS; i++) case_words[i] = '0;
    $readmemh({folder, name, "_stimulus.hex"}, case_steps);
    $readmemh({folder, name, "_expected.hex"}, case_words);
    for (int i = 0; i < CASE_WORDS; i++) begin
      word_t word;
      word = case_words[i][127:0];
      if (case_words[i][131:128] == 4'hF) break;
      if (case_words[i][131:128] != 4'h1) begin
        fail($sformatf("case %s: expected word %0d is missing or unreadable", name, i));
        break;
      end
      if (word[127:126] != KIND_STATUS) case_records[int'(word[63:62])][word[127:126] == KIND_PURGED].push_back(word);
      else if (word[125:122] == STATUS_READ) case_reads.push_back(word);
      else case_reports.push_back(word);
    end
  endtask

  task automatic run_case(input string name);
    int steps;
    load_case(name);
    case_active = 1'b1;
    steps = 0;
    for (int i = 0; i < CASE_STEPS; i++) begin
      logic [7:0] step;
      step = case_steps[i][391:384];
      if (step == 8'hFF) break;
      steps++;
      if (step == 8'h01) begin
        offer(case_steps[i][DESC_W-1:0]);
      end else if (step == 8'h02) begin
        settle(int'(case_steps[i][31:0]));
      end else begin
        fail($sformatf("case %s: step %0d is missing or unreadable", name, i));
        break;
      end
    end
    wait_quiet();
    case_active = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (case_records[bank][0].size() + case_records[bank][1].size() != 0) begin
        fail($sformatf("case %s: %0d words of bank %0d never came", name,
                       case_records[bank][0].size() + case_records[bank][1].size(), bank));
      end
    end
    if (case_reads.size() != 0 || case_reports.size() != 0) begin
      fail($sformatf("case %s: %0d read answers and %0d reports never came", name, case_reads.size(),
                     case_reports.size()));
    end
    note($sformatf("case %s: %0d steps replayed", name, steps));
    restore_defaults();
  endtask

  task automatic finish_run();
    exp_stall = 1'b0;
    exp_ready_percent = 100;
    offer_gap_percent = 0;
    wait_quiet();
    flush();
    read_all();
    wait_quiet();
    if (sensor_list.size() > 0 && sensor_last != sensor_list.size() - 1) begin
      fail("the newest sensor reading was never exported");
    end
  endtask

  task automatic wait_flows(input longint count);
    while (flows_accepted < count) @(posedge clk);
  endtask

  // rate of flow descriptors over a window of a stream that keeps the input busy
  real window_from_ns;
  real window_to_ns;

  task automatic measure_rate(input longint first, input longint last, output real rate);
    longint start_cycle;
    wait_flows(first);
    start_cycle = cycle;
    window_from_ns = $realtime;
    wait_flows(last);
    window_to_ns = $realtime;
    rate = real'(last - first) / real'(cycle - start_cycle);
  endtask

  task automatic run_workload();
    logic [63:0] hashes [$];
    logic [15:0] shashes [$];
    int bank_flows [$];
    int pick;
    real spread_rate;
    real bank_rate;
    real front_rate;
    longint start_cycle;
    logic [15:0] status_tag;
    logic [31:0] value;
    logic [31:0] counts [5];
    longint base;

    // random flows over all banks, above any threshold that this run raises to
    for (int i = 0; i < 384; i++) begin
      hashes.push_back(rng.next());
      shashes.push_back(16'(rng.between(32'h2000, 32'hFFFE)));
    end
    for (int i = 0; i < 384; i++) offer(make_flow(hashes[i], shashes[i], random_length()));
    for (int i = 0; i < 6016; i++) begin
      pick = rng.below(384);
      offer(make_flow(hashes[pick], shashes[pick], random_length()));
    end
    measure_rate(400, 6000, spread_rate);
    wait_quiet();
    $display("FIGURE desc_per_cycle %0.4f", spread_rate);
    $display("FIGURE activity_from_ns %0.1f", window_from_ns);
    $display("FIGURE activity_to_ns %0.1f", window_to_ns);

    // Every key in bank 0 with a purge running. A few records below the new threshold in the
    // other banks let the purge bring the occupancy under the mark, so it raises once.
    for (int i = 0; i < 12; i++) begin
      int bank;
      bank = 1 + rng.below(3);
      offer(make_flow(flow_hash_in(bank, free_set(bank)), 16'(rng.between(32'h0100, 32'h0FFF)), 16'd64));
    end
    wait_quiet();
    for (int i = 0; i < 384; i++) begin
      if (hashes[i][1:0] == 2'd0) bank_flows.push_back(i);
    end
    base = flows_accepted;
    post_write(REG_HIGH_WATER, 32'(model.occupancy));
    for (int i = 0; i < 8400; i++) begin
      if (i == 7800) status_tag = post_read(REG_STATUS);
      pick = bank_flows[rng.below(bank_flows.size())];
      offer(make_flow(hashes[pick], shashes[pick], random_length()));
    end
    measure_rate(base + 400, base + 7600, bank_rate);
    collect(status_tag, value);
    if (value != 32'd1) fail("no purge was running while the one-bank rate was measured");
    wait_purge_done();
    wait_quiet();
    $display("FIGURE bank_desc_per_cycle %0.4f", bank_rate);

    // every descriptor taken was handled by a bank, and none was dropped
    read_register(CNT_ACCEPT, counts[0]);
    read_register(CNT_HIT, counts[1]);
    read_register(CNT_INSERT, counts[2]);
    read_register(CNT_REFUSE, counts[3]);
    read_register(CNT_BANK_DROP, counts[4]);
    read_register(CNT_SAMPLE_DROP, value);
    if (counts[0] != 32'(flows_accepted) || counts[1] + counts[2] + counts[3] != counts[0]
        || counts[4] != 0 || value != 0) begin
      fail($sformatf("of %0d flow descriptors taken, %0d accepted, %0d hit, %0d inserted, %0d refused, %0d dropped",
                     flows_accepted, counts[0], counts[1], counts[2], counts[3], counts[4] + value));
    end
    note($sformatf("%0d flow descriptors taken and handled by the banks", flows_accepted));

    // The front end alone takes one descriptor per cycle: flows below the threshold and unknown
    // types, which never reach a bank.
    post_write(REG_THRESHOLD, 32'hF000);
    settle(LAG);
    base = accepted_total;
    for (int i = 0; i < 6000; i++) begin
      if (i % 8 == 5) begin
        desc_t word;
        word = {rng.key(), rng.next()};
        word[DESC_TYPE_MSB:DESC_TYPE_LSB] = (i % 16 == 5) ? 4'd0 : 4'(rng.between(4, 15));
        offer(word);
      end else begin
        offer(make_flow(rng.next(), 16'(rng.between(0, 32'hEFFF)), random_length()));
      end
    end
    while (accepted_total < base + 400) @(posedge clk);
    start_cycle = cycle;
    while (accepted_total < base + 5600) @(posedge clk);
    front_rate = 5200.0 / real'(cycle - start_cycle);
    wait_quiet();
    $display("FIGURE front_desc_per_cycle %0.4f", front_rate);
    if (front_rate < 1.0) fail($sformatf("the front end alone takes %0.4f descriptors per cycle, not one", front_rate));
    read_register(CNT_SAMPLE_DROP, value);
    read_register(CNT_DISCARD, value);
    finish_run();
  endtask

  // pool of flows crowded on 16 sets of every bank, so that records keep leaving
  task automatic crowded_pool(output logic [63:0] hashes [$], output logic [15:0] shashes [$],
                              input int per_set, input int low);
    hashes.delete();
    shashes.delete();
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int set_number = 0; set_number < 16; set_number++) begin
        for (int i = 0; i < per_set; i++) begin
          hashes.push_back(flow_hash_in(bank, set_number * 16 + 3));
          shashes.push_back(16'(rng.between(low, 32'hFFFE)));
        end
      end
    end
  endtask

  task automatic offer_picks(input logic [63:0] hashes [$], input logic [15:0] shashes [$], input int count);
    int pick;
    for (int i = 0; i < count; i++) begin
      pick = rng.below(hashes.size());
      offer(make_flow(hashes[pick], shashes[pick], random_length()));
    end
  endtask

  task automatic run_reset();
    logic [63:0] hashes [$];
    logic [15:0] shashes [$];
    logic [31:0] value;
    crowded_pool(hashes, shashes, 6, 32'h0100);

    // long reset while words wait on a stalled export link
    exp_ready_percent = 60;
    offer_picks(hashes, shashes, 1500);
    wait_flows(400);
    exp_stall = 1'b1;
    idle(24);
    apply_reset(30);
    exp_stall = 1'b0;
    first_access_after_reset();

    // one-cycle pulse in mid-traffic
    offer_picks(hashes, shashes, 1500);
    wait_flows(flows_accepted + 300);
    apply_reset(1);
    first_access_after_reset();

    // pulse during the table clear, while the first descriptor waits for a bank's credit
    apply_reset(1);
    expect_first_accept = 1'b1;
    offer(make_flow(flow_hash_in(2, 9), 16'h0700, 16'd80));
    idle(150);
    apply_reset(1);
    first_access_after_reset();

    // reset during a purge, with reads and a report waiting on a stalled link
    for (int i = 0; i < 300; i++) offer(make_flow(rng.next(), 16'(rng.between(0, 32'h0FFF)), 16'd64));
    wait_quiet();
    exp_stall = 1'b1;
    post_write(REG_HIGH_WATER, 32'd1);
    for (int i = 0; i < 3; i++) void'(post_read(REG_CAPACITY));
    idle(300);
    apply_reset(20);
    exp_stall = 1'b0;
    first_access_after_reset();
    read_register(REG_STATUS, value);
    read_register(REG_THRESHOLD, value);

    // one-cycle pulse with exports flowing, a purge running and credits in flight
    crowded_pool(hashes, shashes, 5, 32'h1000);
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int set_number = 0; set_number < 16; set_number++) set_taken[bank][set_number * 16 + 3] = 1'b1;
    end
    for (int i = 0; i < 200; i++) begin
      int bank;
      bank = rng.below(BANKS);
      offer(make_flow(flow_hash_in(bank, free_set(bank)), 16'(rng.between(0, 32'h0FFF)), 16'd64));
    end
    exp_ready_percent = 70;
    offer_picks(hashes, shashes, 200);
    post_write(REG_HIGH_WATER, 32'd300);
    offer_picks(hashes, shashes, 1000);
    wait_flows(flows_accepted + 600);
    if (reports_seen == 0) fail("no raise before the reset in a purge");
    apply_reset(1);
    exp_ready_percent = 100;
    first_access_after_reset();

    // a mark of zero written first after reset raises during the table clear, so the banks hold the purge start
    apply_reset(1);
    model.chained = 1'b0;
    expect_first_accept = 1'b1;
    post_write(REG_HIGH_WATER, 32'd0);
    post_write(REG_HIGH_WATER, 32'(HIGH_WATER_RESET));
    wait_offered();
    wait_purge_done();
    model.purge_finished();
    model.chained = 1'b1;
    if (reports_seen == 0 || last_report_cycle > first_ready_cycle + 2 * SETS) begin
      fail("the threshold report of a raise during the table clear did not come before the clear ended");
    end
    for (int i = 0; i < 8; i++) offer(make_flow(rng.next(), 16'(rng.between(32'h1000, 32'hFFFE)), 16'd64));
    note($sformatf("%0d resets, %0d descriptors lost inside them", resets_confirmed, lost_descriptors));
    finish_run();
  endtask

  task automatic run_table();
    logic [63:0] hashes [$];
    logic [15:0] shashes [$];
    logic [63:0] heavy;
    run_case("table");

    // An insert on one set, a refusal that leaves the next set as it was and a new flow on that
    // set, all back to back. Then two descriptors of one new flow back to back.
    for (int way = 0; way < WAYS; way++) offer(make_flow(flow_hash_in(2, 32'h60), 16'h9000 + 16'(way), 16'd64));
    wait_quiet();
    offer(make_flow(flow_hash_in(2, 32'h61), 16'h8000, 16'd64));
    offer(make_flow(flow_hash_in(2, 32'h60), 16'h5000, 16'd64));
    offer(make_flow(flow_hash_in(2, 32'h60), 16'hA000, 16'd64));
    heavy = flow_hash_in(2, 32'h62);
    offer(make_flow(heavy, 16'h7000, 16'd100));
    offer(make_flow(heavy, 16'h7000, 16'd200));
    wait_quiet();

    // random traffic on four sets of every bank, back to back, with a slow export link
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int index = 32'h20; index < 32'h24; index++) begin
        for (int i = 0; i < 7; i++) begin
          hashes.push_back(flow_hash_in(bank, index));
          shashes.push_back(16'(rng.between(0, 32'hFFFE)));
        end
      end
    end
    exp_ready_percent = 70;
    offer_picks(hashes, shashes, 2500);

    // one flow hit back to back until its byte count saturates twice
    heavy = flow_hash_in(3, 32'h21);
    for (int i = 0; i < 300; i++) offer(make_flow(heavy, 16'hFFF0, 16'hFFFF));
    wait_quiet();
    finish_run();
  endtask

  task automatic run_purge();
    int index;
    int bank;
    int raises_before;
    logic [31:0] base [4];
    logic [31:0] after [4];
    logic [31:0] value;
    int optional_seen;
    int uncertain_accept;
    int uncertain_insert;
    logic [63:0] busy_hashes [$];
    logic [15:0] busy_shashes [$];
    int pick;
    int mark;
    int write_first;

    run_case("purge");
    release_sets();

    // a crossing made by traffic raises the threshold once
    for (int i = 0; i < 100; i++) begin
      bank = rng.below(BANKS);
      offer(make_flow(flow_hash_in(bank, free_set(bank)), 16'(rng.between(32'h0100, 32'h0FFF)), 16'd64));
    end
    wait_quiet();
    raises_before = reports_seen;
    post_write(REG_HIGH_WATER, 32'(model.occupancy + 50));
    for (int i = 0; i < 80; i++) begin
      bank = rng.below(BANKS);
      offer(make_flow(flow_hash_in(bank, free_set(bank)), 16'(rng.between(32'h4000, 32'hFFFE)), random_length()));
    end
    wait_purge_done();
    wait_quiet();
    if (reports_seen - raises_before != 1) fail($sformatf("%0d raises for one crossing", reports_seen - raises_before));
    read_register(CNT_RAISE, value);
    read_register(REG_THRESHOLD, value);
    post_write(REG_HIGH_WATER, 32'(HIGH_WATER_RESET));
    wait_quiet();

    // descriptors queued in bank 0 when the threshold rises are dropped there or purged
    read_register(CNT_SAMPLE_DROP, base[0]);
    read_register(CNT_BANK_DROP, base[1]);
    read_register(CNT_ACCEPT, base[2]);
    read_register(CNT_INSERT, base[3]);
    for (int i = 0; i < 20; i++) begin
      bank = rng.below(BANKS);
      offer(make_flow(flow_hash_in(bank, free_set(bank)), 16'(rng.between(32'h1000, 32'h1FFF)), 16'd64));
    end
    wait_quiet();
    for (int i = 0; i < 24; i++) begin
      offer(make_flow(flow_hash_in(0, free_set(0)), 16'(rng.between(32'h1000, 32'h1FFF)), 16'd64), 1'b1);
    end
    post_write(REG_HIGH_WATER, 32'(model.occupancy - 10));
    wait_offered();
    idle(200);
    post_write(REG_HIGH_WATER, 32'(HIGH_WATER_RESET));
    wait_purge_done();
    wait_quiet();
    read_register(CNT_SAMPLE_DROP, after[0]);
    read_register(CNT_BANK_DROP, after[1]);
    read_register(CNT_ACCEPT, after[2]);
    read_register(CNT_INSERT, after[3]);
    optional_seen = 24 - model.optional[0].size();
    uncertain_accept = int'(after[2] - base[2]) - 20;
    uncertain_insert = int'(after[3] - base[3]) - 20;
    if (int'(after[0] - base[0]) + uncertain_accept != 24 || uncertain_insert != optional_seen
        || int'(after[1] - base[1]) + uncertain_insert != uncertain_accept || after[1] == base[1]) begin
      fail($sformatf("24 descriptors queued at a raise: %0d dropped at the front end, %0d in bank 0, %0d inserted and %0d purged",
                     after[0] - base[0], after[1] - base[1], uncertain_insert, optional_seen));
    end
    note($sformatf("of 24 descriptors queued at a raise, %0d were dropped in bank 0 and %0d inserted and purged",
                   after[1] - base[1], optional_seen));
    model.counters[CNT_SAMPLE_DROP[3:0]] = after[0];
    model.counters[CNT_BANK_DROP[3:0]] = after[1];
    model.counters[CNT_ACCEPT[3:0]] = after[2];
    model.counters[CNT_INSERT[3:0]] = after[3];
    model.uncertain_slack = 0;
    model.optional[0].delete();

    // one bank at full load: a purge step at least every 129 slots
    for (int set_index = 0; set_index < 40; set_index++) begin
      offer(make_flow(flow_hash_in(1, set_index), 16'(rng.between(32'h2000, 32'h2FFF)), 16'd64));
    end
    for (int i = 0; i < 16; i++) begin
      busy_hashes.push_back(flow_hash_in(1, 128 + i));
      busy_shashes.push_back(16'(rng.between(32'h8000, 32'hFFFE)));
      offer(make_flow(busy_hashes[i], busy_shashes[i], 16'd64));
    end
    wait_quiet();
    purge_words[1] = 0;
    purge_interval_max[1] = 0;
    mark = model.occupancy - 20;
    for (int i = 0; i < 6400; i++) begin
      if (i == 200) post_write(REG_HIGH_WATER, 32'(mark));
      pick = rng.below(16);
      offer(make_flow(busy_hashes[pick], busy_shashes[pick], random_length()));
    end
    wait_offered();
    if (purge_words[1] < 40) begin
      fail($sformatf("only %0d of 40 purge steps of bank 1 ran under full load", purge_words[1]));
    end
    wait_purge_done();
    wait_quiet();
    note($sformatf("bank 1 under full load: %0d purged words, longest wait between purge steps %0d cycles",
                   purge_words[1], purge_interval_max[1]));

    // only the last set of the last bank holds records below the new threshold, so the occupancy
    // falls under the mark with the last done pulse
    for (int way = 0; way < WAYS; way++) begin
      offer(make_flow(flow_hash_in(3, 255), 16'(rng.between(32'h3000, 32'h3FFF)), 16'd64));
    end
    wait_quiet();
    raises_before = reports_seen;
    post_write(REG_HIGH_WATER, 32'(model.occupancy - model.records_below(16'h4000) + 1));
    wait_offered();
    wait_purge_done();
    wait_quiet();
    if (reports_seen - raises_before != 1) begin
      fail($sformatf("%0d raises when the last purge step leaves the occupancy under the mark",
                     reports_seen - raises_before));
    end
    read_register(REG_OCCUPANCY, value);
    post_write(REG_HIGH_WATER, 32'(HIGH_WATER_RESET));

    // THRESHOLD written at a delay of 0 to 15 cycles after the crossing descriptor
    write_first = 0;
    for (int delay = 0; delay < 16; delay++) begin
      post_write(REG_HIGH_WATER, 32'(HIGH_WATER_RESET));
      post_write(REG_THRESHOLD, 32'd0);
      wait_quiet();
      for (int i = 0; i < 2; i++) begin
        bank = rng.below(BANKS);
        offer(make_flow(flow_hash_in(bank, free_set(bank)), 16'(rng.between(32'h0100, 32'h0FFF)), 16'd64));
      end
      wait_quiet();
      post_write(REG_THRESHOLD, 32'h2000);
      post_write(REG_HIGH_WATER, 32'(model.occupancy + 1));
      wait_quiet();
      alternative_armed = 1'b1;
      alternative_threshold = 16'h1000 + model.raise_step;
      bank = rng.below(BANKS);
      offer(make_flow(flow_hash_in(bank, free_set(bank)), 16'(rng.between(32'h4000, 32'hFFFE)), 16'd64));
      wait_offered();
      idle(delay);
      post_write(REG_THRESHOLD, 32'h1000);
      wait_offered();
      wait_purge_done();
      wait_quiet();
      if (last_report_threshold == 16'h1000 + model.raise_step) write_first++;
      read_register(REG_THRESHOLD, value);
    end
    note($sformatf("THRESHOLD written near a raise: the write went first in %0d of 16 delays", write_first));
    finish_run();
  endtask

  task automatic run_backpressure();
    logic [63:0] hashes [$];
    logic [15:0] shashes [$];
    logic [15:0] tags [$];
    logic [31:0] value;
    longint stall_start;
    int bank;
    logic [7:0] addresses [8];
    int full_sets [$];

    // answers and a threshold report wait out a 1,000-cycle stall
    for (int i = 0; i < 170; i++) begin
      hashes.push_back(rng.next());
      shashes.push_back(16'(rng.between(32'h2000, 32'hFFFE)));
      offer(make_flow(hashes[i], shashes[i], random_length()));
    end
    for (int i = 0; i < 30; i++) begin
      bank = rng.below(BANKS);
      offer(make_flow(flow_hash_in(bank, free_set(bank)), 16'(rng.between(32'h0100, 32'h0FFF)), 16'd64));
    end
    wait_quiet();
    exp_stall = 1'b1;
    stall_start = cycle;
    addresses = '{REG_HIGH_WATER, REG_RAISE_STEP, REG_CAPACITY, REG_OCCUPANCY, CNT_ACCEPT, REG_THRESHOLD,
                  CNT_RAISE, REG_STATUS};
    for (int i = 0; i < 16; i++) begin
      if (i == 2) post_write(REG_HIGH_WATER, 32'(model.occupancy - 10));
      tags.push_back(post_read(addresses[i % 8]));
    end
    for (int i = 0; i < 20; i++) begin
      int pick;
      pick = rng.below(170);
      offer(make_flow(hashes[pick], shashes[pick], random_length()));
    end
    while (cycle - stall_start < 1000) @(posedge clk);
    if (offers.size() == 0) fail("the descriptor input did not stop behind the waiting reads");
    exp_stall = 1'b0;
    foreach (tags[i]) collect(tags[i], value);
    wait_purge_done();
    wait_quiet();
    post_write(REG_HIGH_WATER, 32'(HIGH_WATER_RESET));
    wait_quiet();

    // one bank with evictions and saturations against a link that stops and starts
    hashes.delete();
    shashes.delete();
    for (int set_number = 0; set_number < 32; set_number++) begin
      int index;
      index = free_set(2);
      for (int i = 0; i < 10; i++) begin
        hashes.push_back(flow_hash_in(2, index));
        shashes.push_back(16'(rng.between(32'h1000, 32'hFFFE)));
      end
    end
    offer_picks(hashes, shashes, 3000);
    while (offers.size() > 0) begin
      case (rng.below(4))
        0: exp_ready_percent = 0;
        1: exp_ready_percent = 5;
        2: exp_ready_percent = 30;
        default: exp_ready_percent = 100;
      endcase
      idle(rng.between(20, 300));
    end
    exp_ready_percent = 100;
    wait_quiet();

    // all banks the same way
    crowded_pool(hashes, shashes, 8, 32'h1000);
    offer_picks(hashes, shashes, 3000);
    while (offers.size() > 0) begin
      exp_ready_percent = rng.below(4) == 0 ? 0 : rng.between(10, 90);
      idle(rng.between(20, 200));
    end
    exp_ready_percent = 100;
    wait_quiet();

    // every descriptor evicts, back to back in one bank, until its export queue is full
    for (int target = BANKS - 1; target >= 0; target--) begin
      full_sets.delete();
      for (int set_number = 0; set_number < 4; set_number++) begin
        full_sets.push_back(free_set(target));
        for (int way = 0; way < WAYS; way++) begin
          offer(make_flow(flow_hash_in(target, full_sets[set_number]), 16'(rng.between(32'h2000, 32'h2FFF)),
                          16'd64));
        end
      end
      wait_quiet();
      exp_stall = 1'b1;
      for (int i = 0; i < 48; i++) begin
        offer(make_flow(flow_hash_in(target, full_sets[i % 4]), 16'h3000 + 16'(i * 16), random_length()));
      end
      idle(400);
      exp_stall = 1'b0;
      wait_quiet();
    end
    full_sets.delete();

    // purge steps and evictions in bank 1 against a full export queue and evx FIFO
    for (int i = 0; i < 40; i++) begin
      offer(make_flow(flow_hash_in(1, free_set(1)), 16'(rng.between(32'h1000, 32'h1FFF)), 16'd64));
    end
    for (int set_number = 0; set_number < 8; set_number++) begin
      full_sets.push_back(free_set(1));
      for (int way = 0; way < WAYS; way++) begin
        offer(make_flow(flow_hash_in(1, full_sets[set_number]), 16'(rng.between(32'h3000, 32'h3FFF)), 16'd64));
      end
    end
    wait_quiet();
    exp_stall = 1'b1;
    post_write(REG_HIGH_WATER, 32'(model.occupancy - 20));
    for (int i = 0; i < 64; i++) begin
      offer(make_flow(flow_hash_in(1, full_sets[i % 8]), 16'(rng.between(32'h4000, 32'hFFFE)), 16'd64));
    end
    idle(600);
    exp_stall = 1'b0;
    wait_purge_done();
    wait_quiet();
    post_write(REG_HIGH_WATER, 32'(HIGH_WATER_RESET));
    wait_quiet();

    // eviction streams from every bank at once, link ready every other cycle
    fair_streams();
    finish_run();
  endtask

  // Each bank gets four full sets and then, behind a stalled link, a run of descriptors that each
  // evict one record. They are offered bank by bank in turn and stay few enough that every one is
  // taken in before the link starts again, so each bank owes words from the first to the last.
  task automatic fair_streams();
    int sets [BANKS][4];
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int set_number = 0; set_number < 4; set_number++) begin
        sets[bank][set_number] = free_set(bank);
        for (int way = 0; way < WAYS; way++) begin
          offer(make_flow(flow_hash_in(bank, sets[bank][set_number]), 16'(rng.between(32'h2000, 32'h2FFF)),
                          16'd64));
        end
      end
    end
    wait_quiet();

    exp_stall = 1'b1;
    for (int i = 0; i < FAIR_STREAM; i++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        offer(make_flow(flow_hash_in(bank, sets[bank][i % 4]), 16'h3000 + 16'(i * 16), 16'd64));
      end
    end
    idle(400);
    exp_toggle = 1'b1;
    exp_stall = 1'b0;

    // Counting starts once every descriptor is in. Before that a bank can owe words that are still
    // queued in the front end behind another bank.
    wait_offered();
    for (int bank = 0; bank < BANKS; bank++) fair_run[bank] = 0;
    fair_worst = 0;
    fair_words = 0;
    fair_on = 1'b1;
    wait_quiet();
    fair_on = 1'b0;
    exp_toggle = 1'b0;
    if (fair_words < BANKS * FAIR_STREAM / 2) begin
      fail($sformatf("only %0d words left in the fairness window", fair_words));
    end
    note($sformatf("export fairness: %0d words, at most %0d of other sources before a waiting bank's next",
                   fair_words, fair_worst));
  endtask

  task automatic run_config();
    logic [63:0] high_hashes [$];
    logic [15:0] high_shashes [$];
    logic [63:0] mid_hashes [$];
    logic [15:0] mid_shashes [$];
    logic [63:0] new_hashes [$];
    logic [31:0] value;
    int bank;
    int pick;
    int occupancy;
    int below;
    int inserted;

    run_case("config");
    release_sets();

    // THRESHOLD written in mid-traffic, keeping the records below it
    for (int i = 0; i < 200; i++) begin
      high_hashes.push_back(rng.next());
      high_shashes.push_back(16'(rng.between(32'h9000, 32'hFFFE)));
    end
    for (int i = 0; i < 100; i++) begin
      bank = rng.below(BANKS);
      mid_hashes.push_back(flow_hash_in(bank, free_set(bank)));
      mid_shashes.push_back(16'(rng.between(32'h1000, 32'h7FFF)));
    end
    exp_ready_percent = 80;
    offer_gap_percent = 10;
    for (int i = 0; i < 400; i++) begin
      if (i % 4 == 0) begin
        offer(make_flow(mid_hashes[i / 4], mid_shashes[i / 4], random_length()));
      end else begin
        pick = rng.below(200);
        offer(make_flow(high_hashes[pick], high_shashes[pick], random_length()));
      end
    end
    for (int i = 0; i < 300; i++) begin
      if (i == 150) post_write(REG_THRESHOLD, 32'h8000);
      pick = rng.below(200);
      offer(make_flow(high_hashes[pick], high_shashes[pick], random_length()));
    end
    for (int i = 0; i < 200; i++) begin
      pick = rng.below(100);
      if (i % 2 == 0) offer(make_flow(mid_hashes[pick], mid_shashes[pick], random_length()));
      else offer(make_flow(high_hashes[pick], high_shashes[pick], random_length()));
    end
    wait_quiet();
    read_register(REG_THRESHOLD, value);
    read_register(CNT_SAMPLE_DROP, value);

    // HIGH_WATER written in mid-traffic: one raise, and the records below 0x9000 are purged
    occupancy = model.occupancy;
    below = model.records_below(16'h9000);
    inserted = 0;
    for (int i = 0; i < 60; i++) begin
      bank = rng.below(BANKS);
      new_hashes.push_back(flow_hash_in(bank, free_set(bank)));
    end
    for (int i = 0; i < 400; i++) begin
      if (i == 200) post_write(REG_HIGH_WATER, 32'(occupancy + inserted - below / 2));
      if (i % 5 == 0 && i / 5 < 60) begin
        offer(make_flow(new_hashes[i / 5], 16'hA000 + 16'(i), random_length()));
        inserted++;
      end else begin
        pick = rng.below(200);
        offer(make_flow(high_hashes[pick], high_shashes[pick], random_length()));
      end
    end
    wait_offered();
    idle(100);
    post_write(REG_HIGH_WATER, 32'(HIGH_WATER_RESET));
    wait_purge_done();
    wait_quiet();
    if (model.records_below(16'h9000) != 0) fail("the model kept records below the raised threshold");
    read_register(REG_OCCUPANCY, value);
    read_register(CNT_RAISE, value);
    finish_run();
  endtask

  task automatic run_sensor();
    logic [63:0] hashes [$];
    logic [15:0] shashes [$];
    logic [31:0] value;
    logic [15:0] command_tag;
    logic [15:0] threshold_tag;
    string map;
    int first;
    int lost;

    // each reading leaves while the link moves
    for (int i = 0; i < 8; i++) begin
      post_write(REG_SENSOR_CMD, 32'h21 + 32'(i));
      settle(60);
    end
    wait_quiet();
    if (sensor_exported != 8 || sensor_skipped != 0) begin
      fail($sformatf("%0d of 8 sensor readings exported, %0d skipped", sensor_exported, sensor_skipped));
    end
    read_register(REG_SENSOR_CMD, value);

    // with the link stalled a newer reading replaces an unsent one
    first = sensor_exported;
    exp_stall = 1'b1;
    for (int i = 0; i < 6; i++) begin
      post_write(REG_SENSOR_CMD, 32'h31 + 32'(i));
      settle(30);
    end
    settle(60);
    exp_stall = 1'b0;
    wait_quiet();
    idle(40);
    if (sensor_last != sensor_list.size() - 1 || sensor_skipped == 0) begin
      fail($sformatf("stalled link: %0d of 6 readings exported, newest exported %0d",
                     sensor_exported - first, sensor_last == sensor_list.size() - 1));
    end
    note($sformatf("stalled link: %0d of 6 readings exported", sensor_exported - first));

    // readings among traffic and reads
    crowded_pool(hashes, shashes, 5, 32'h0100);
    exp_ready_percent = 40;
    for (int i = 0; i < 10; i++) begin
      offer_picks(hashes, shashes, 60);
      post_write(REG_SENSOR_CMD, 32'h41 + 32'(i));
      void'(post_read(REG_SENSOR_CMD));
    end
    wait_quiet();
    idle(40);

    // resets in mid-traffic, with commands and reads among the descriptors
    exp_ready_percent = 70;
    for (int round = 0; round < 3; round++) begin
      longint target;
      for (int i = 0; i < 12; i++) begin
        offer_picks(hashes, shashes, 40);
        post_write(REG_SENSOR_CMD, 32'h90 + 32'(round * 16 + i));
        void'(post_read(REG_SENSOR_CMD));
      end
      target = flows_accepted + 150 + 90 * round;
      wait_flows(target);
      apply_reset(round == 1 ? 6 : 1);
    end
    expect_first_accept = 1'b1;
    for (int i = 0; i < 8; i++) begin
      post_write(REG_SENSOR_CMD, 32'hC0 + 32'(i));
      void'(post_read(REG_SENSOR_CMD));
      offer_picks(hashes, shashes, 40);
    end
    wait_quiet();
    idle(SENSOR_LATENCY_MAX + 20);
    expect_every_reading("traffic after a reset");
    note($sformatf("first reading after a reset in mid-traffic left %0d cycles after rst_n was low",
                   sensor_first_cycle - rst_low_cycle));

    // A one-cycle pulse 0 to SENSOR_SWEEP - 1 cycles after a command is taken on the descriptor link,
    // with the port open, so that the top handles the write from well before the pulse to after it.
    // In the map, r marks a reading that left before the pulse and a dot one that the reset lost.
    exp_ready_percent = 100;
    map = "";
    for (int offset = 0; offset < SENSOR_SWEEP; offset++) begin
      while (cycle < rst_low_cycle + 2 * SENSOR_QUIET) @(posedge clk);
      first = sensor_exported;
      post_write(REG_SENSOR_CMD, 32'h10 + 32'(offset));
      wait_offered();
      idle(offset);
      apply_reset(1);
      if (sensor_exported_at_reset > first) map = {map, "r"};
      else map = {map, "."};
    end
    note($sformatf("pulse 0 to %0d cycles after a command: %s", SENSOR_SWEEP - 1, map));

    // A reset 0 to 30 cycles after a command that is the first access after the reset before it,
    // so that it is held, in flight to the sensor or anywhere on the way out. One is on a stalled link.
    lost = 0;
    for (int offset = 0; offset <= 30; offset++) begin
      expect_first_accept = 1'b1;
      post_write(REG_SENSOR_CMD, 32'h60 + 32'(offset));
      wait_offered();
      if (offset == 30) begin
        exp_stall = 1'b1;
        idle(60);
      end else begin
        idle(offset);
      end
      if (sensor_exported == 0) lost++;
      apply_reset(offset % 2 == 0 ? 1 : 6);
      exp_stall = 1'b0;
    end
    note($sformatf("31 resets after a sensor command: %0d readings lost", lost));

    // The last command before the reset is answered first, so the count is known exactly after it.
    post_write(REG_SENSOR_CMD, 32'h7F);
    settle(SENSOR_LATENCY_MAX + 20);
    expect_every_reading("before the last reset");

    // Two commands and two reads in the first cycles after the reset ends. Both writes wait out
    // the quiet time with the reads behind them and are answered once each, in order.
    apply_reset(1);
    expect_first_accept = 1'b1;
    post_write(REG_SENSOR_CMD, 32'h7E);
    command_tag = post_read(REG_SENSOR_CMD);
    post_write(REG_SENSOR_CMD, 32'h7D);
    threshold_tag = post_read(REG_THRESHOLD);
    collect(command_tag, value);
    if (value != 32'h7E) fail($sformatf("SENSOR_CMD read behind a held write answers %02h", value));
    collect(threshold_tag, value);
    settle(SENSOR_LATENCY_MAX + 20);
    wait_quiet();
    if (expect_first_accept) fail("the first SENSOR_CMD write after a reset was not taken in the first cycle");
    expect_every_reading("commands in the first cycles after a reset");
    note($sformatf("held command answered %0d cycles after rst_n was low at latency %0d",
                   sensor_first_cycle - rst_low_cycle, sensor_latency));
    finish_run();
  endtask

  function automatic void expect_every_reading(input string when);
    if (sensor_exported != sensor_list.size() || sensor_skipped != 0) begin
      fail($sformatf("%s: %0d sensor commands, %0d readings exported, %0d skipped", when, sensor_list.size(),
                     sensor_exported, sensor_skipped));
    end
  endfunction

  task automatic run_capture();
    logic [63:0] hashes [$];
    logic [15:0] shashes [$];
    crowded_pool(hashes, shashes, 5, 32'h0100);
    offer_picks(hashes, shashes, 800);
    wait_flows(200);
    apply_reset(12);
    first_access_after_reset();
    offer_picks(hashes, shashes, 400);
    wait_flows(flows_accepted + 100);
    apply_reset(1);
    first_access_after_reset();
    finish_run();
    note($sformatf("capture bus compared in %0d cycles", cycle - 4));
  endtask

  // Purges that meet traffic and a THRESHOLD write. Records below 0x1000 get hits in flight at
  // the raise, full sets hold one record below it and get a new flow during the scan, and a
  // second purge has THRESHOLD lowered under it at three points of the scan.
  task automatic run_purge_traffic();
    logic [63:0] low_hashes [$];
    logic [15:0] low_shashes [$];
    int full_banks [$];
    int full_sets [$];
    logic [7:0] watched [5];
    logic [31:0] after [5];
    int added [5];
    logic [31:0] value;
    int uncertain;
    int bank;
    int index;
    int reports_before;
    int delays [3];

    // records of one packet in their own sets, and full sets with one record below 0x1000
    for (int i = 0; i < 24; i++) begin
      bank = i % BANKS;
      low_hashes.push_back(flow_hash_in(bank, free_set(bank)));
      low_shashes.push_back(16'(rng.between(32'h0100, 32'h0FFF)));
      offer(make_flow(low_hashes[i], low_shashes[i], 16'd64));
    end
    for (int i = 0; i < 24; i++) begin
      bank = i % BANKS;
      index = free_set(bank);
      full_banks.push_back(bank);
      full_sets.push_back(index);
      offer(make_flow(flow_hash_in(bank, index), 16'(rng.between(32'h0100, 32'h0FFF)), 16'd64));
      for (int way = 1; way < WAYS; way++) begin
        offer(make_flow(flow_hash_in(bank, index), 16'(rng.between(32'h4000, 32'h7FFF)), 16'd64));
      end
    end
    wait_quiet();

    // Three hits on every low record follow the crossing descriptor back to back. Each may hit
    // before the threshold reaches the bank, or be dropped in the bank or at the front end.
    post_write(REG_HIGH_WATER, 32'(model.occupancy + 1));
    wait_quiet();
    reports_before = reports_seen;
    bank = rng.below(BANKS);
    offer(make_flow(flow_hash_in(bank, free_set(bank)), 16'(rng.between(32'h8000, 32'hFFFE)), 16'd64));
    uncertain = 0;
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 24; i++) begin
        offer(make_flow(low_hashes[i], low_shashes[i], 16'(rng.between(40, 1500))), 1'b1);
        uncertain++;
      end
    end
    wait_offered();
    wait_report(reports_before + 1);
    post_write(REG_HIGH_WATER, 32'(HIGH_WATER_RESET));
    settle(LAG);

    // one new flow for each full set, spread over the scan, with hits on the records above 0x1000
    for (int i = 0; i < 24; i++) begin
      offer(make_flow(flow_hash_in(full_banks[i], full_sets[i]), 16'(rng.between(32'h8000, 32'hFFFE)), 16'd64));
      offer(make_flow(low_hashes[i], low_shashes[i], 16'd64));
      settle(rng.between(10, 30));
    end
    wait_purge_done();
    wait_quiet();

    // the hits that the purge words carry, and the drops, account for every uncertain descriptor
    watched = '{CNT_HIT, CNT_ACCEPT, CNT_BANK_DROP, CNT_SAMPLE_DROP, CNT_INSERT};
    foreach (watched[i]) begin
      read_register(watched[i], after[i]);
      added[i] = int'(after[i] - model.counters[watched[i][3:0]]);
      model.counters[watched[i][3:0]] = after[i];
    end
    if (added[0] != model.choice_hits || added[1] != added[0] + added[2] || added[1] + added[3] != uncertain
        || added[4] != 0) begin
      fail($sformatf("%0d descriptors in flight at a raise: purge words carry %0d hits, counters add %0d hits, %0d accepted, %0d dropped in a bank, %0d at the front end, %0d inserted",
                     uncertain, model.choice_hits, added[0], added[1], added[2], added[3], added[4]));
    end
    note($sformatf("%0d descriptors in flight at a raise: %0d hit before the purge, %0d dropped in a bank, %0d at the front end",
                   uncertain, added[0], added[2], added[3]));
    note($sformatf("new flows in 24 full sets during the scan: %0d evicted the record below the threshold first",
                   model.evicted_instead));
    model.uncertain_slack = 0;
    read_register(REG_OCCUPANCY, value);
    if (model.records_below(model.threshold) != 0) fail("the model kept records below the raised threshold");

    // THRESHOLD lowered from 0x3000 to 0x1000 at three points of a purge. Records between the two
    // stay in their sets from some index on in each bank, and those below 0x1000 all leave.
    delays = '{40, 200, 420};
    foreach (delays[d]) begin
      post_write(REG_THRESHOLD, 32'd0);
      wait_quiet();
      idle(LAG);
      for (int i = 0; i < 64; i++) begin
        bank = i % BANKS;
        case (i % 3)
          0: offer(make_flow(flow_hash_in(bank, free_set(bank)), 16'(rng.between(32'h0100, 32'h0FFF)), 16'd64));
          1: offer(make_flow(flow_hash_in(bank, free_set(bank)), 16'(rng.between(32'h1000, 32'h2FFF)), 16'd64));
          default: offer(make_flow(flow_hash_in(bank, free_set(bank)), 16'(rng.between(32'h3000, 32'hFFFE)), 16'd64));
        endcase
      end
      wait_quiet();
      post_write(REG_THRESHOLD, 32'h2000);
      wait_quiet();
      reports_before = reports_seen;
      post_write(REG_HIGH_WATER, 32'(model.occupancy));
      wait_offered();
      wait_report(reports_before + 1);
      post_write(REG_HIGH_WATER, 32'(HIGH_WATER_RESET));
      idle(delays[d]);
      post_write(REG_THRESHOLD, 32'h1000);
      wait_offered();

      // new flows after the write meet the lowered threshold in the sets still to be scanned
      settle(LAG);
      for (int i = 0; i < 16; i++) begin
        bank = rng.below(BANKS);
        offer(make_flow(flow_hash_in(bank, free_set(bank)), 16'(rng.between(32'h0100, 32'h2FFF)), 16'd64));
      end
      wait_purge_done();
      wait_quiet();
      idle(100);
      if (model.settle_contested() != 0) fail("a bank kept a record between 0x1000 and 0x3000 in a set below one that it purged");
      if (model.records_below(16'h1000) != 0) fail("the model kept records below 0x1000");
      read_register(REG_OCCUPANCY, value);
      read_register(CNT_PURGED, value);
      read_register(REG_THRESHOLD, value);
    end
    note($sformatf("THRESHOLD lowered in three purges: %0d records between the values purged, %0d kept",
                   model.contested_purged, model.contested_kept));
    finish_run();
  endtask

  // STATUS bit 1 against THRESHOLD at 0xFFFF

  task automatic expect_status(input logic [31:0] expected, input string when);
    logic [31:0] value;
    read_register(REG_STATUS, value);
    if (value != expected) fail($sformatf("STATUS reads %0h %s, expected %0h", value, when, expected));
  endtask

  function automatic void offer_low_records(input int count);
    int bank;
    for (int i = 0; i < count; i++) begin
      bank = rng.below(BANKS);
      offer(make_flow(flow_hash_in(bank, free_set(bank)), 16'(rng.between(32'h0100, 32'h0FFF)), 16'd64));
    end
  endfunction

  // Descriptors wait in the front end until the banks have cleared their tables. A THRESHOLD write
  // behind them would reach the banks first and drop them there, so runs wait for the clear.
  task automatic wait_clear();
    while (cycle < first_ready_cycle + 2 * SETS + 100) @(posedge clk);
  endtask

  // Records below 0x1000 are placed first, so that every raise has something to purge, and the
  // threshold is then written to its starting value and the mark to the occupancy.
  task automatic raise_from(input logic [15:0] start, input logic [15:0] raised, input string name);
    int reports_before;
    post_write(REG_THRESHOLD, 32'd0);
    settle(LAG);
    offer_low_records(6);
    wait_quiet();
    write_register(REG_THRESHOLD, 32'(start));
    expect_status(32'd0, $sformatf("at threshold %04h", start));
    reports_before = reports_seen;
    post_write(REG_HIGH_WATER, 32'(model.occupancy));
    wait_offered();
    wait_report(reports_before + 1);
    if (last_report_threshold != raised) begin
      fail($sformatf("%s raised the threshold to %04h, expected %04h", name, last_report_threshold, raised));
    end
    expect_status(raised == 16'hFFFF ? 32'd3 : 32'd1, $sformatf("while the purge of %s runs", name));
  endtask

  task automatic run_status();
    logic [31:0] value;
    int bank;
    int reports_before;
    int raise_first;
    logic [15:0] tags [$];

    expect_status(32'd0, "from reset");
    wait_clear();

    // The entry kept for a report, on an empty table and a link stalled before the first raise. The
    // output buffer takes the first report and one answer, the queue then takes answers while two of
    // its entries are free, and the second raise, at the end of the first purge, takes the last one.
    // So the second report leaves after exactly four answers.
    post_write(REG_THRESHOLD, 32'hE000);
    wait_quiet();
    status_log = "";
    status_log_on = 1'b1;
    exp_stall = 1'b1;
    post_write(REG_HIGH_WATER, 32'd0);
    for (int i = 0; i < 8; i++) tags.push_back(post_read(REG_CAPACITY));
    idle(3000);
    exp_stall = 1'b0;
    foreach (tags[i]) collect(tags[i], value);
    status_log_on = 1'b0;
    wait_purge_done();
    wait_quiet();
    if (status_log != "TRRRRTRRRR") begin
      fail($sformatf("status words left as %s on a stalled link, expected TRRRRTRRRR", status_log));
    end
    post_write(REG_HIGH_WATER, 32'(HIGH_WATER_RESET));
    post_write(REG_THRESHOLD, 32'd0);
    wait_quiet();

    // raises that reach 0xFFFF by saturating and exactly, and one that stays below it
    raise_from(16'hF800, 16'hFFFF, "a saturating raise");
    wait_purge_done();
    wait_quiet();
    expect_status(32'd2, "after a saturating raise");
    read_register(REG_THRESHOLD, value);
    post_write(REG_HIGH_WATER, 32'(HIGH_WATER_RESET));
    raise_from(16'hEFFF, 16'hFFFF, "a raise onto 0xFFFF");
    wait_purge_done();
    wait_quiet();
    expect_status(32'd2, "after a raise onto 0xFFFF");
    post_write(REG_HIGH_WATER, 32'(HIGH_WATER_RESET));
    raise_from(16'h0000, 16'h1000, "a raise to 0x1000");
    wait_purge_done();
    wait_quiet();
    expect_status(32'd0, "after a raise to 0x1000");
    post_write(REG_HIGH_WATER, 32'(HIGH_WATER_RESET));

    // writes, each read back at once, with the upper data bits ignored
    write_register(REG_THRESHOLD, 32'hFFFF);
    expect_status(32'd2, "after a write of 0xFFFF");
    write_register(REG_THRESHOLD, 32'hFFFE);
    expect_status(32'd0, "after a write of 0xFFFE");
    write_register(REG_THRESHOLD, 32'hA5A5FFFF);
    expect_status(32'd2, "after a write of 0xA5A5FFFF");
    post_write(REG_THRESHOLD, 32'hFFFF);
    post_write(REG_THRESHOLD, 32'hFFFF0000);
    expect_status(32'd0, "after writes of 0xFFFF and 0xFFFF0000 back to back");
    read_register(REG_THRESHOLD, value);

    // A THRESHOLD write of 0x1000 near a raise that saturates. A write in the raise's cycle or later
    // replaces 0xFFFF, and an earlier one is raised to 0x2000, so bit 1 ends clear either way. Only
    // records below 0x1000 and the crossing descriptor's 0xFFFF are in the table, so both orders
    // purge the same records.
    raise_first = 0;
    for (int delay = 0; delay < 16; delay++) begin
      post_write(REG_HIGH_WATER, 32'(HIGH_WATER_RESET));
      post_write(REG_THRESHOLD, 32'd0);
      post_write(REG_RAISE_STEP, 32'h1000);
      wait_quiet();
      offer_low_records(2);
      wait_quiet();
      post_write(REG_THRESHOLD, 32'hF000);
      post_write(REG_HIGH_WATER, 32'(model.occupancy + 1));
      wait_quiet();
      alternative_armed = 1'b1;
      alternative_threshold = 16'h1000 + model.raise_step;
      reports_before = reports_seen;
      bank = rng.below(BANKS);
      offer(make_flow(flow_hash_in(bank, free_set(bank)), 16'hFFFF, 16'd64));
      wait_offered();
      idle(delay);
      post_write(REG_THRESHOLD, 32'h1000);
      wait_offered();
      wait_report(reports_before + 1);
      expect_status(32'd1, $sformatf("in the purge with THRESHOLD written %0d cycles after the crossing", delay));
      wait_purge_done();
      wait_quiet();
      if (last_report_threshold == 16'hFFFF) raise_first++;
      expect_status(32'd0, $sformatf("after the purge with THRESHOLD written %0d cycles after the crossing", delay));
      read_register(REG_THRESHOLD, value);
    end
    if (raise_first == 0) fail("THRESHOLD was written before the raise at every delay");
    note($sformatf("THRESHOLD written near a saturating raise: the raise went first in %0d of 16 delays", raise_first));
    post_write(REG_HIGH_WATER, 32'(HIGH_WATER_RESET));
    post_write(REG_THRESHOLD, 32'd0);
    wait_quiet();

    // reset clears bit 1 with THRESHOLD, also in the first cycle after it ends and in mid-purge
    write_register(REG_THRESHOLD, 32'hFFFF);
    expect_status(32'd2, "before a reset");
    apply_reset(4);
    expect_first_accept = 1'b1;
    expect_status(32'd0, "in the first cycle after a reset");
    read_register(REG_THRESHOLD, value);
    wait_clear();
    raise_from(16'hF800, 16'hFFFF, "a saturating raise before a reset");
    apply_reset(1);
    expect_first_accept = 1'b1;
    expect_status(32'd0, "in the first cycle after a reset in a purge");
    read_register(REG_THRESHOLD, value);
    if (expect_first_accept) fail("the read after reset was not taken");
    finish_run();
  endtask

  // configuration order

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string when);
    logic [31:0] value;
    read_register(address, value);
    if (value != expected) fail($sformatf("register %02h reads %0d %s, expected %0d", address, value, when, expected));
  endtask

  function automatic desc_t new_flow(input logic [15:0] shash);
    int bank;
    bank = rng.below(BANKS);
    return make_flow(flow_hash_in(bank, free_set(bank)), shash, 16'd64);
  endfunction

  // Reads wait for status entries on a stalled link, so the input must stop behind them
  task automatic stall_export(input int cycles, input string when);
    longint stalls;
    stalls = input_stalls;
    idle(cycles);
    if (input_stalls == stalls) fail($sformatf("desc_ready stayed high %s", when));
    exp_stall = 1'b0;
  endtask

  task automatic run_config_order();
    logic [15:0] tags [$];
    logic [15:0] tag;
    logic [31:0] value;
    logic [31:0] inserts;
    logic [31:0] drops;
    logic [31:0] bank_drops;
    logic [31:0] accepts;
    int reports_before;
    string map;

    ordered_run = 1'b1;
    wait_clear();

    // a flow 0 to 7 idle cycles behind a lower THRESHOLD
    post_write(REG_HIGH_WATER, 32'hFFFF);
    post_write(REG_THRESHOLD, 32'h8000);
    wait_quiet();
    map = "";
    for (int gap = 0; gap < 8; gap++) begin
      read_register(CNT_INSERT, inserts);
      read_register(CNT_SAMPLE_DROP, drops);
      post_write(REG_THRESHOLD, 32'h2000);
      offer(new_flow(16'h4000), 1'b0, gap);
      wait_quiet();
      if (flow_cycle != packet_cycle + 1 + gap) begin
        fail($sformatf("bench: the flow was taken %0d cycles after the write, not %0d", flow_cycle - packet_cycle, gap + 1));
      end
      read_register(CNT_INSERT, value);
      map = {map, value == inserts + 1 ? "i" : "."};
      if (value != inserts + 1) fail($sformatf("flow %0d idle cycles behind a THRESHOLD write of 0x2000 was not inserted", gap));
      expect_register(CNT_SAMPLE_DROP, drops, $sformatf("after a flow %0d idle cycles behind the write", gap));
      post_write(REG_THRESHOLD, 32'h8000);
      wait_quiet();
    end
    note($sformatf("flows 0 to 7 idle cycles behind a THRESHOLD write, i for inserted: %s", map));

    // reads that fill the status queue on a stalled link, with flows behind them
    read_register(CNT_INSERT, inserts);
    exp_stall = 1'b1;
    idle(4);
    tags.delete();
    for (int i = 0; i < 6; i++) tags.push_back(post_read(CNT_INSERT));
    for (int i = 0; i < 10; i++) offer(new_flow(16'hC000 + 16'(i)));
    void'(post_read(CNT_INSERT));
    stall_export(800, "behind six reads on a stalled link");
    foreach (tags[i]) begin
      collect(tags[i], value);
      if (value != inserts) fail($sformatf("read %0d of six on a stalled link counts %0d inserts of the flows behind it", i + 1, value - inserts));
    end
    wait_quiet();

    // the same with a THRESHOLD write among them
    read_register(CNT_SAMPLE_DROP, drops);
    read_register(CNT_INSERT, inserts);
    exp_stall = 1'b1;
    idle(4);
    for (int i = 0; i < 6; i++) void'(post_read(REG_CAPACITY));
    post_write(REG_THRESHOLD, 32'h9000);
    for (int i = 0; i < 10; i++) offer(new_flow(16'h8000));
    post_write(REG_THRESHOLD, 32'd0);
    stall_export(800, "behind six reads and a THRESHOLD write on a stalled link");
    wait_quiet();
    expect_register(CNT_SAMPLE_DROP, drops + 10, "after ten flows behind a THRESHOLD write of 0x9000");
    expect_register(CNT_INSERT, inserts, "after ten flows behind a THRESHOLD write of 0x9000");

    // A read behind a status queue full of threshold reports. The records sit at 0xFFFF, so no purge
    // removes them and the threshold climbs in 16 raises to 0xFFFF.
    for (int i = 0; i < 20; i++) offer(new_flow(16'hFFFF));
    wait_quiet();
    read_register(CNT_ACCEPT, accepts);
    reports_before = reports_seen;
    exp_stall = 1'b1;
    idle(4);
    post_write(REG_HIGH_WATER, 32'd0);
    idle(3000);
    tag = post_read(CNT_ACCEPT);
    for (int i = 0; i < 6; i++) offer(new_flow(16'hFFFF));
    idle(40);
    exp_stall = 1'b0;
    collect(tag, value);
    if (value != accepts) fail($sformatf("read behind a full status queue counts %0d accepts of the flows behind it", value - accepts));
    wait_report(reports_before + 16);
    wait_purge_done();
    restore_defaults();

    // a raise in the handling cycle of the read behind it
    model.chained = 1'b0;
    read_register(CNT_ACCEPT, accepts);
    reports_before = reports_seen;
    post_write(REG_HIGH_WATER, 32'(model.occupancy));
    tag = post_read(CNT_ACCEPT);
    for (int i = 0; i < 6; i++) offer(new_flow(16'hC000 + 16'(i)));
    collect(tag, value);
    if (value != accepts) fail($sformatf("read behind a raising HIGH_WATER write counts %0d accepts of the flows behind it", value - accepts));
    wait_report(reports_before + 1);
    post_write(REG_HIGH_WATER, 32'hFFFF);
    wait_purge_done();
    model.purge_finished();
    wait_quiet();

    // a raise between two HIGH_WATER writes, with flows between the old and the new threshold behind them
    post_write(REG_THRESHOLD, 32'h1000);
    wait_quiet();
    read_register(CNT_SAMPLE_DROP, drops);
    read_register(CNT_BANK_DROP, bank_drops);
    reports_before = reports_seen;
    post_write(REG_HIGH_WATER, 32'd0);
    post_write(REG_HIGH_WATER, 32'hFFFF);
    for (int i = 0; i < 10; i++) offer(new_flow(16'h1800));
    wait_report(reports_before + 1);
    if (last_report_threshold != 16'h2000) fail($sformatf("raise between two HIGH_WATER writes went to %04h", last_report_threshold));
    wait_purge_done();
    model.purge_finished();
    model.chained = 1'b1;
    wait_quiet();
    expect_register(CNT_SAMPLE_DROP, drops + 10, "after ten flows behind a raise to 0x2000");
    expect_register(CNT_BANK_DROP, bank_drops, "after ten flows behind a raise to 0x2000");
    restore_defaults();

    // packets and flows from the first cycle after a reset, the SENSOR_CMD write held for the quiet time
    apply_reset(1);
    release_sets();
    expect_first_accept = 1'b1;
    post_write(REG_SENSOR_CMD, 32'h21);
    tag = post_read(CNT_ACCEPT);
    post_write(REG_THRESHOLD, 32'h8000);
    for (int i = 0; i < 6; i++) offer(new_flow(16'h4000));
    collect(tag, value);
    if (value != 32'd0) fail($sformatf("read behind a held SENSOR_CMD write counts %0d accepts of the flows behind it", value));
    wait_quiet();
    expect_register(CNT_SAMPLE_DROP, 32'd6, "after six flows behind a THRESHOLD write of 0x8000 after a reset");
    expect_register(CNT_BANK_DROP, 32'd0, "after six flows behind a THRESHOLD write of 0x8000 after a reset");
    if (expect_first_accept) fail("the SENSOR_CMD write after the reset was not taken in the first cycle");
    restore_defaults();
    ordered_run = 1'b0;
    finish_run();
  endtask

  // desc_ready in a reset

  task automatic run_reset_ready();
    logic [63:0] hashes [$];
    logic [15:0] shashes [$];
    crowded_pool(hashes, shashes, 6, 32'h0100);
    ready_watch = 1'b1;
    for (int low_cycles = 1; low_cycles <= 8; low_cycles++) begin
      for (int phase = 0; phase < 4; phase++) begin
        offer_picks(hashes, shashes, 600);
        wait_flows(flows_accepted + 40 + 7 * phase + low_cycles);
        apply_reset(low_cycles);
        while (reset_state != RUNNING) @(posedge clk);
      end
    end
    ready_watch = 1'b0;
    note($sformatf("%0d resets with descriptors offered in every cycle, desc_ready high too late in %0d, %0d descriptors taken then",
                   watch_resets, watch_late_resets, watch_taken));
    finish_run();
  endtask

  // sensor guard

  // A write is placed before, in or after a scan_en pulse by its idle cycles ahead, and its command reaches
  // cmd a fixed number of cycles after it is taken. The guard must drop exactly the commands that reach
  // cmd while scan_en is high or in the GUARD_CYCLES cycles after it falls.
  localparam int SCAN_PULSE = 4;

  task automatic run_command_guard();
    int latency;
    int start;
    logic [31:0] value;
    string map;
    string expected_map;
    logic [7:0] command;

    // a command answered with scan_en low
    while (cycle < rst_low_cycle + 2 * SENSOR_QUIET) @(posedge clk);
    latency = COMMAND_LATENCY;
    start = sensor_exported;
    post_write(REG_SENSOR_CMD, 32'h51);
    settle(SENSOR_LATENCY_MAX + 10);
    wait_quiet();
    if (sensor_exported == start) fail("no answer to a SENSOR_CMD write with scan_en low");

    // scan_en pulse in function
    start = latency + 3;
    map = "";
    expected_map = "";
    for (int lead = 0; lead < SCAN_PULSE + GUARD_CYCLES + 7; lead++) begin
      int readings_before;
      longint arrival;
      bit closed;
      bit answered;
      readings_before = sensor_exported;
      command = 8'h60 + 8'(lead);
      @(posedge clk);
      offer(config_descriptor(TYPE_CFG_WRITE, REG_SENSOR_CMD, 32'(command), 16'(rng.next()), {rng.key(), rng.next()}), 1'b0, lead);
      idle(start);
      scan_request = 1'b1;
      idle(SCAN_PULSE);
      scan_request = 1'b0;
      settle(SENSOR_LATENCY_MAX + 10);
      wait_quiet();
      arrival = packet_cycle + latency;
      closed = arrival >= scan_rise_cycle && arrival <= scan_fall_cycle + GUARD_CYCLES - 1;
      answered = sensor_exported > readings_before;
      if (!answered && sensor_list.size() > 0 && sensor_list[$] == command) void'(sensor_list.pop_back());
      map = {map, answered ? "s" : "."};
      expected_map = {expected_map, closed ? "." : "s"};
      if (answered && closed) begin
        fail($sformatf("SENSOR_CMD write taken %0d cycles from the fall of scan_en was answered", packet_cycle - scan_fall_cycle));
      end else if (!answered && !closed) begin
        fail($sformatf("SENSOR_CMD write taken %0d cycles from the fall of scan_en got no answer", packet_cycle - scan_fall_cycle));
      end
    end
    note($sformatf("commands from %0d cycles before a %0d-cycle scan_en pulse on, s for answered: %s, expected %s",
                   start - latency, SCAN_PULSE, map, expected_map));
    read_register(REG_SENSOR_CMD, value);

    // one-cycle resets with a command on its way to cmd
    for (int offset = 0; offset <= latency + 2; offset++) begin
      while (cycle < rst_low_cycle + 2 * SENSOR_QUIET) @(posedge clk);
      post_write(REG_SENSOR_CMD, 32'h80 + 32'(offset));
      wait_offered();
      idle(offset);
      apply_reset(1);
    end
    expect_first_accept = 1'b1;
    post_write(REG_SENSOR_CMD, 32'h7F);
    settle(SENSOR_LATENCY_MAX + 20);
    wait_quiet();
    expect_every_reading("after resets with commands on their way");
    finish_run();
  endtask

  // main

  initial begin
    logic [63:0] seed;
    seed = 64'd1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";

    rng = new(seed);
    keys = new();
    model = new();
    cycle = 0;
    errors = 0;
    offers.delete();
    offer_gap_percent = 0;
    exp_ready_percent = 100;
    exp_stall = 1'b0;
    exp_toggle = 1'b0;
    fair_on = 1'b0;
    fair_worst = 0;
    fair_words = 0;
    accepted_total = 0;
    flows_accepted = 0;
    stamp_counter = 32'(seed);
    reset_state = RUNNING;
    checks_on = 1'b0;
    ready_low_run = 0;
    window_cycles = 0;
    rise_cycle = 0;
    rise_seen = 1'b0;
    first_ready_cycle = 0;
    expect_first_accept = 1'b0;
    resets_confirmed = 0;
    lost_descriptors = 0;
    next_tag = 16'h8000;
    sensor_latency = 20;
    void'($value$plusargs("sensor_latency=%d", sensor_latency));
    rst_low_cycle = -1000;
    sensor_first_cycle = 0;
    sensor_count_low = 0;
    sensor_count_high = SENSOR_POWER_UP;
    purge_unconfirmed = 1'b0;
    last_raise_cycle = 0;
    reports_seen = 0;
    last_report_cycle = 0;
    last_report_threshold = '0;
    threshold_change_cycle = -1000;
    threshold_before = '0;
    threshold_after = '0;
    alternative_armed = 1'b0;
    alternative_threshold = '0;
    case_active = 1'b0;
    exp_checked_q = 1'b0;
    ordered_run = 1'b0;
    packet_cycle = 0;
    flow_cycle = 0;
    input_stalls = 0;
    scan_rise_cycle = -1000;
    scan_fall_cycle = -1000;
    scan_seen = 1'b0;
    scan_request = 1'b0;
    ready_watch = 1'b0;
    watch_window = 1'b0;
    watch_resets = 0;
    watch_late_resets = 0;
    watch_taken = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      purge_words[bank] = 0;
      purge_last_index[bank] = 0;
      purge_last_cycle[bank] = 0;
      purge_interval_max[bank] = 0;
    end
    release_sets();
    confirm_reset();
    resets_confirmed = 0;
    checks_on = 1'b0;

    case (test_name)
      "workload": watchdog = 120000;
      "purge": watchdog = 150000;
      "config": watchdog = 150000;
      default: watchdog = 80000;
    endcase

    // port defaults and the first reset
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    desc_valid = 1'b0;
    desc_data = '0;
    exp_ready = 1'b0;
    cap_in_data = '0;
    cap_in_ctrl = '0;
    repeat (32) @(posedge clk);
    rst_n <= 1'b1;
    while (reset_state != RUNNING || resets_confirmed == 0) @(posedge clk);

    case (test_name)
      "workload": run_workload();
      "reset": begin
        run_reset();
        run_reset_ready();
      end
      "table": run_table();
      "purge": run_purge();
      "backpressure": run_backpressure();
      "config": begin
        run_config();
        flush();
        apply_reset(1);
        while (reset_state != RUNNING) @(posedge clk);
        run_config_order();
      end
      "sensor": run_sensor();
      "capture": run_capture();
      "purge_traffic": run_purge_traffic();
      "status": run_status();
      "command_guard": run_command_guard();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    note($sformatf("test %s: %0d cycles, %0d descriptors, %0d export words", test_name, cycle, accepted_total,
                   exported[0] + exported[1] + exported[2] + exported[3]));
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish(0);
  end

endmodule
