// Bench helpers: hashes, keys with chosen hashes, random numbers and the tracker model
package fst_tb_pkg;

  import fst_pkg::*;
  import fst_hash_pkg::*;

  typedef logic [DESC_W-1:0] desc_t;
  typedef logic [EXP_W-1:0] word_t;
  typedef logic [REC_W-1:0] record_t;
  typedef logic [KEY_W-1:0] key_t;

  // register addresses
  localparam logic [7:0] REG_THRESHOLD = 8'h00;
  localparam logic [7:0] REG_HIGH_WATER = 8'h01;
  localparam logic [7:0] REG_RAISE_STEP = 8'h02;
  localparam logic [7:0] REG_OCCUPANCY = 8'h03;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_SENSOR_CMD = 8'h05;
  localparam logic [7:0] REG_CAPACITY = 8'h06;
  localparam logic [7:0] CNT_ACCEPT = 8'h10;
  localparam logic [7:0] CNT_SAMPLE_DROP = 8'h11;
  localparam logic [7:0] CNT_DISCARD = 8'h12;
  localparam logic [7:0] CNT_BANK_DROP = 8'h13;
  localparam logic [7:0] CNT_HIT = 8'h14;
  localparam logic [7:0] CNT_INSERT = 8'h15;
  localparam logic [7:0] CNT_REFUSE = 8'h16;
  localparam logic [7:0] CNT_EVICTED = 8'h17;
  localparam logic [7:0] CNT_PURGED = 8'h18;
  localparam logic [7:0] CNT_SATURATED = 8'h19;
  localparam logic [7:0] CNT_STATUS = 8'h1A;
  localparam logic [7:0] CNT_RAISE = 8'h1B;

  localparam logic [15:0] HIGH_WATER_RESET = 16'd3072;
  localparam logic [15:0] RAISE_STEP_RESET = 16'h1000;
  localparam int PACKETS_MAX = 1023;
  localparam int BYTES_MAX = (1 << 23) - 1;

  function automatic bit listed(input logic [7:0] address);
    return address <= REG_CAPACITY || (address >= CNT_ACCEPT && address <= CNT_RAISE);
  endfunction

  // hashes

  function automatic logic [63:0] flow_hash_of(input key_t key);
    logic [63:0] result;
    for (int i = 0; i < 64; i++) begin
      result[i] = ^(key & FLOW_ROWS[i*320 +: 320]);
    end
    return result;
  endfunction

  function automatic logic [15:0] sample_hash_of(input key_t key);
    logic [15:0] result;
    for (int i = 0; i < 16; i++) begin
      result[i] = ^(key & SAMPLE_ROWS[i*320 +: 320]);
    end
    return result;
  endfunction

  // words

  function automatic desc_t flow_descriptor(input key_t key, input logic [15:0] length,
                                            input logic [31:0] timestamp, input logic [11:0] reserved);
    desc_t word;
    word = '0;
    word[DESC_TYPE_MSB:DESC_TYPE_LSB] = TYPE_FLOW;
    word[379:368] = reserved;
    word[DESC_TS_MSB:DESC_TS_LSB] = timestamp;
    word[DESC_LEN_MSB:DESC_LEN_LSB] = length;
    word[KEY_W-1:0] = key;
    return word;
  endfunction

  // Fields that the tracker must ignore carry the noise.
  function automatic desc_t config_descriptor(input logic [3:0] kind, input logic [7:0] address,
                                              input logic [31:0] data, input logic [15:0] tag,
                                              input desc_t noise);
    desc_t word;
    word = noise;
    word[DESC_TYPE_MSB:DESC_TYPE_LSB] = kind;
    word[DESC_WDATA_MSB:DESC_WDATA_LSB] = data;
    word[DESC_TAG_MSB:DESC_TAG_LSB] = tag;
    word[DESC_ADDR_MSB:DESC_ADDR_LSB] = address;
    return word;
  endfunction

  function automatic record_t new_record(input logic [53:0] tag, input logic [15:0] shash,
                                         input logic [15:0] length, input logic [11:0] stamp);
    record_t record;
    record = '0;
    record[REC_VALID] = 1'b1;
    record[REC_TAG_MSB:REC_TAG_LSB] = tag;
    record[REC_SHASH_MSB:REC_SHASH_LSB] = shash;
    record[REC_PKTS_MSB:REC_PKTS_LSB] = 10'd1;
    record[REC_BYTES_MSB:REC_BYTES_LSB] = 23'(length);
    record[REC_FIRST_MSB:REC_FIRST_LSB] = stamp;
    record[REC_LAST_MSB:REC_LAST_LSB] = stamp;
    return record;
  endfunction

  function automatic word_t record_export(input logic [1:0] kind, input int bank, input int index,
                                          input record_t record);
    word_t word;
    word = '0;
    word[127:126] = kind;
    word[125:72] = record[REC_TAG_MSB:REC_TAG_LSB];
    word[71:64] = 8'(index);
    word[63:62] = 2'(bank);
    word[56:0] = record[56:0];
    return word;
  endfunction

  function automatic word_t status_export(input logic [3:0] subtype, input logic [15:0] tag,
                                          input logic [7:0] address, input logic [31:0] value);
    word_t word;
    word = '0;
    word[127:126] = KIND_STATUS;
    word[125:122] = subtype;
    word[121:106] = tag;
    word[105:98] = address;
    word[31:0] = value;
    return word;
  endfunction

  // xorshift64*, so that every run is the same on any simulator and from any start state
  class random_source;
    logic [63:0] state;

    function new(input logic [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == '0) state = 64'd1;
    endfunction

    function logic [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(input int limit);
      logic [63:0] value;
      value = next();
      return int'(value[62:32] % 31'(limit));
    endfunction

    function int between(input int low, input int high);
      return low + below(high - low + 1);
    endfunction

    function key_t key();
      key_t value;
      for (int i = 0; i < KEY_W / 64; i++) begin
        value[i*64 +: 64] = next();
      end
      return value;
    endfunction
  endclass

  // Keys with a chosen flow hash and sampling hash, from the inverse of the hash rows over GF(2)
  class key_maker;
    key_t basis [80];

    function new();
      key_t rows [80];
      logic [79:0] transform [80];
      int pivots [80];
      int rank;
      key_t row_swap;
      logic [79:0] transform_swap;

      for (int i = 0; i < 80; i++) begin
        rows[i] = (i < 64) ? FLOW_ROWS[i*320 +: 320] : SAMPLE_ROWS[(i-64)*320 +: 320];
        transform[i] = 80'd1 << i;
      end

      rank = 0;
      for (int column = 0; column < KEY_W && rank < 80; column++) begin
        int pivot;
        pivot = -1;
        for (int i = rank; i < 80; i++) begin
          if (pivot < 0 && rows[i][column]) pivot = i;
        end
        if (pivot >= 0) begin
          row_swap = rows[rank];
          rows[rank] = rows[pivot];
          rows[pivot] = row_swap;
          transform_swap = transform[rank];
          transform[rank] = transform[pivot];
          transform[pivot] = transform_swap;
          for (int i = 0; i < 80; i++) begin
            if (i != rank && rows[i][column]) begin
              rows[i] = rows[i] ^ rows[rank];
              transform[i] = transform[i] ^ transform[rank];
            end
          end
          pivots[rank] = column;
          rank++;
        end
      end
      if (rank != 80) $fatal(1, "hash rows are not independent");

      for (int output_bit = 0; output_bit < 80; output_bit++) begin
        basis[output_bit] = '0;
        for (int i = 0; i < 80; i++) begin
          if (transform[i][output_bit]) basis[output_bit][pivots[i]] = 1'b1;
        end
      end
    endfunction

    function key_t make(input logic [63:0] flow_hash, input logic [15:0] shash, input key_t noise);
      key_t key;
      logic [79:0] difference;
      key = noise;
      difference = {sample_hash_of(key) ^ shash, flow_hash_of(key) ^ flow_hash};
      for (int i = 0; i < 80; i++) begin
        if (difference[i]) key = key ^ basis[i];
      end
      return key;
    endfunction
  endclass

  typedef struct {
    logic [15:0] previous;
    logic [15:0] threshold;
    int occupancy;
    logic [15:0] high_water;
  } raise_t;

  // The tracker as the specification describes it, one descriptor at a time. A purge is done
  // as one atomic scan at the raise. Where the hardware may order a purge step differently
  // against descriptors or a THRESHOLD write, the model keeps each legal outcome open and
  // the scoreboard settles it from the export words.
  class tracker_model;
    record_t table_records [BANKS][SETS][WAYS];
    logic [15:0] threshold;
    logic [15:0] high_water;
    logic [15:0] raise_step;
    logic [7:0] sensor_cmd;
    int occupancy;
    logic [31:0] counters [16];
    word_t expected [BANKS][$];
    word_t purged [BANKS][$];
    raise_t raises [$];
    logic [7:0] sensor_commands [$];

    // Cleared by a run that changes HIGH_WATER while a purge runs: the model then raises
    // once and compares again only when the bench has seen the purge end.
    bit chained;
    bit raise_waiting;

    // Purged words are kept apart from the words of descriptors, because a purge step takes
    // free slots among the descriptors of its bank and the two streams interleave freely.
    // Records that a running purge may still hold, and slack for descriptors whose
    // outcome depends on when a raise reaches the banks.
    int purge_slack;
    int uncertain_slack;
    word_t optional [BANKS][$];

    // Records of the running purge. A descriptor in flight at the raise may still hit such a
    // record before the bank sees the new threshold, so its purge word may carry any prefix of
    // those hits. A new flow in its full set may evict it before the purge step comes.
    record_t purge_record [word_t];
    int purge_way [word_t];
    bit purged_flow [logic [63:0]];
    word_t hit_last [logic [63:0]];
    bit hit_choice [word_t];
    bit evictable [word_t];
    int choice_hits;
    int evicted_instead;

    // Records of the running purge at or above a THRESHOLD written lower during the purge. The
    // scan leaves each bank's sets below some index purged and the rest kept.
    word_t contested [BANKS][$];
    int contested_purged_max [BANKS];
    int contested_kept;
    int contested_purged;

    function new();
      reset();
    endfunction

    function void reset();
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int index = 0; index < SETS; index++) begin
          for (int way = 0; way < WAYS; way++) begin
            table_records[bank][index][way] = '0;
          end
        end
        expected[bank].delete();
        purged[bank].delete();
        optional[bank].delete();
        contested[bank].delete();
        contested_purged_max[bank] = -1;
      end
      forget_purge();
      choice_hits = 0;
      evicted_instead = 0;
      contested_kept = 0;
      contested_purged = 0;
      threshold = '0;
      high_water = HIGH_WATER_RESET;
      raise_step = RAISE_STEP_RESET;
      sensor_cmd = '0;
      occupancy = 0;
      for (int i = 0; i < 16; i++) counters[i] = '0;
      raises.delete();
      sensor_commands.delete();
      purge_slack = 0;
      uncertain_slack = 0;
      chained = 1'b1;
      raise_waiting = 1'b0;
    endfunction

    function void count(input logic [7:0] address);
      counters[address[3:0]] = counters[address[3:0]] + 32'd1;
    endfunction

    // front end

    function void flow(input key_t key, input logic [15:0] length, input logic [31:0] timestamp,
                       input bit uncertain);
      logic [63:0] flow_hash;
      logic [15:0] shash;
      flow_hash = flow_hash_of(key);
      shash = sample_hash_of(key);
      if (uncertain) begin
        add_uncertain(flow_hash, shash, length, timestamp);
        return;
      end
      if (shash < threshold) begin
        count(CNT_SAMPLE_DROP);
        return;
      end
      count(CNT_ACCEPT);
      bank_update(int'(flow_hash[1:0]), flow_hash, shash, length, timestamp);
      check_raise();
    endfunction

    // A descriptor that may be dropped at the front end, dropped in its bank, or inserted
    // and then purged. It must go to an empty set of its bank, or to a flow whose record the
    // running purge removes, which it may then hit.
    function void add_uncertain(input logic [63:0] flow_hash, input logic [15:0] shash,
                                input logic [15:0] length, input logic [31:0] timestamp);
      int bank;
      bank = int'(flow_hash[1:0]);
      uncertain_slack++;
      if (purged_flow.exists(flow_hash)) begin
        if (hit_last.exists(flow_hash)) begin
          word_t word;
          word = hit_last[flow_hash];
          word[56:47] = word[56:47] + 10'd1;
          word[46:24] = word[46:24] + 23'(length);
          word[11:0] = timestamp[31:20];
          hit_last[flow_hash] = word;
          hit_choice[word] = 1'b1;
        end
        return;
      end
      optional[bank].push_back(record_export(KIND_PURGED, bank, int'(flow_hash[9:2]),
                                             new_record(flow_hash[63:10], shash, length, timestamp[31:20])));
    endfunction

    // bank

    function void bank_update(input int bank, input logic [63:0] flow_hash, input logic [15:0] shash,
                              input logic [15:0] length, input logic [31:0] timestamp);
      int index;
      logic [53:0] tag;
      logic [11:0] stamp;
      record_t record;
      record_t fresh;
      int lowest;

      index = int'(flow_hash[9:2]);
      tag = flow_hash[63:10];
      stamp = timestamp[31:20];
      fresh = new_record(tag, shash, length, stamp);

      if (shash < threshold) begin
        count(CNT_BANK_DROP);
        return;
      end

      for (int way = 0; way < WAYS; way++) begin
        record = table_records[bank][index][way];
        if (record[REC_VALID] && record[REC_TAG_MSB:REC_TAG_LSB] == tag) begin
          if (int'(record[REC_PKTS_MSB:REC_PKTS_LSB]) == PACKETS_MAX
              || int'(record[REC_BYTES_MSB:REC_BYTES_LSB]) + int'(length) > BYTES_MAX) begin
            expected[bank].push_back(record_export(KIND_SATURATED, bank, index, record));
            table_records[bank][index][way] = fresh;
          end else begin
            record[REC_PKTS_MSB:REC_PKTS_LSB] = record[REC_PKTS_MSB:REC_PKTS_LSB] + 10'd1;
            record[REC_BYTES_MSB:REC_BYTES_LSB] = record[REC_BYTES_MSB:REC_BYTES_LSB] + 23'(length);
            record[REC_LAST_MSB:REC_LAST_LSB] = stamp;
            table_records[bank][index][way] = record;
          end
          count(CNT_HIT);
          return;
        end
      end

      for (int way = 0; way < WAYS; way++) begin
        if (!table_records[bank][index][way][REC_VALID]) begin
          table_records[bank][index][way] = fresh;
          occupancy++;
          count(CNT_INSERT);
          return;
        end
      end

      lowest = 0;
      for (int way = 1; way < WAYS; way++) begin
        if (table_records[bank][index][way][REC_SHASH_MSB:REC_SHASH_LSB]
            < table_records[bank][index][lowest][REC_SHASH_MSB:REC_SHASH_LSB]) begin
          lowest = way;
        end
      end
      if (shash > table_records[bank][index][lowest][REC_SHASH_MSB:REC_SHASH_LSB]) begin
        expected[bank].push_back(record_export(KIND_EVICTED, bank, index, table_records[bank][index][lowest]));
        table_records[bank][index][lowest] = fresh;
        count(CNT_INSERT);
      end else begin
        count(CNT_REFUSE);
      end
    endfunction

    function int purge();
      int removed;
      word_t word;
      removed = 0;
      forget_purge();
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int index = 0; index < SETS; index++) begin
          for (int way = 0; way < WAYS; way++) begin
            if (table_records[bank][index][way][REC_VALID]
                && table_records[bank][index][way][REC_SHASH_MSB:REC_SHASH_LSB] < threshold) begin
              word = record_export(KIND_PURGED, bank, index, table_records[bank][index][way]);
              purged[bank].push_back(word);
              purge_record[word] = table_records[bank][index][way];
              purge_way[word] = way;
              purged_flow[word[125:62]] = 1'b1;
              hit_last[word[125:62]] = word;
              table_records[bank][index][way] = '0;
              occupancy--;
              removed++;
            end
          end
        end
      end
      return removed;
    endfunction

    function void forget_purge();
      purge_record.delete();
      purge_way.delete();
      purged_flow.delete();
      hit_last.delete();
      hit_choice.delete();
      evictable.delete();
    endfunction

    // A purged word is taken at the head of its bank's queue, as the head itself or as the head
    // with some of the hits in flight at the raise, or else as a contested record.
    function bit take_purged(input int bank, input word_t word);
      word_t head;
      if (purged[bank].size() > 0) begin
        head = purged[bank][0];
        if (word == head || (word[125:62] == head[125:62] && hit_choice.exists(word))) begin
          void'(purged[bank].pop_front());
          if (word != head) choice_hits += int'(word[56:47] - head[56:47]);
          hit_last.delete(word[125:62]);
          return 1'b1;
        end
      end
      foreach (contested[bank][i]) begin
        if (contested[bank][i] == word) begin
          int index;
          int way;
          index = int'(word[71:64]);
          way = purge_way[word];
          contested[bank].delete(i);
          if (table_records[bank][index][way] == purge_record[word]) begin
            table_records[bank][index][way] = '0;
            occupancy--;
          end
          if (index > contested_purged_max[bank]) contested_purged_max[bank] = index;
          contested_purged++;
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // A new flow that reaches a set which was full at the raise may replace the lowest record
    // there before the purge step removes it.
    function void note_new_flow(input int bank, input int index, input logic [53:0] tag, input logic [15:0] shash);
      int pending;
      int first;
      first = -1;
      pending = 0;
      for (int way = 0; way < WAYS; way++) begin
        if (table_records[bank][index][way][REC_VALID] && table_records[bank][index][way][REC_TAG_MSB:REC_TAG_LSB] == tag) return;
      end
      foreach (purged[bank][i]) begin
        if (int'(purged[bank][i][71:64]) == index && purge_record.exists(purged[bank][i])) begin
          pending++;
          if (first < 0 || purge_record[purged[bank][i]][REC_SHASH_MSB:REC_SHASH_LSB]
                           < purge_record[purged[bank][first]][REC_SHASH_MSB:REC_SHASH_LSB]) first = i;
        end
      end
      if (first >= 0 && valid_ways(bank, index) + pending >= WAYS
          && shash > purge_record[purged[bank][first]][REC_SHASH_MSB:REC_SHASH_LSB]) begin
        evictable[purged[bank][first]] = 1'b1;
      end
    endfunction

    function bit take_evicted(input int bank, input word_t word);
      word_t purge_word;
      purge_word = word;
      purge_word[127:126] = KIND_PURGED;
      if (!evictable.exists(purge_word)) return 1'b0;
      foreach (purged[bank][i]) begin
        if (purged[bank][i] == purge_word) begin
          purged[bank].delete(i);
          evictable.delete(purge_word);
          evicted_instead++;
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // THRESHOLD written lower while a purge runs: the records of that purge at or above the new
    // value go back into the table until their purge word comes. Returns how many it could not
    // put back because a descriptor has used their way since the raise.
    function int contest(input logic [15:0] limit);
      int blocked;
      blocked = 0;
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int i = purged[bank].size() - 1; i >= 0; i--) begin
          word_t word;
          word = purged[bank][i];
          if (purge_record.exists(word) && purge_record[word][REC_SHASH_MSB:REC_SHASH_LSB] >= limit) begin
            int index;
            index = int'(word[71:64]);
            if (table_records[bank][index][purge_way[word]][REC_VALID]) begin
              blocked++;
            end else begin
              table_records[bank][index][purge_way[word]] = purge_record[word];
              occupancy++;
              contested[bank].push_front(word);
              purged[bank].delete(i);
            end
          end
        end
      end
      return blocked;
    endfunction

    // After the purge and its words: every bank keeps its contested records from one set index on
    function int settle_contested();
      int misordered;
      misordered = 0;
      for (int bank = 0; bank < BANKS; bank++) begin
        foreach (contested[bank][i]) begin
          if (int'(contested[bank][i][71:64]) <= contested_purged_max[bank]) misordered++;
          contested_kept++;
        end
        contested[bank].delete();
        contested_purged_max[bank] = -1;
      end
      return misordered;
    endfunction

    function int contested_count();
      int total;
      total = 0;
      for (int bank = 0; bank < BANKS; bank++) total += contested[bank].size();
      return total;
    endfunction

    // top

    function void check_raise();
      int removed;
      while (occupancy >= int'(high_water) && threshold != 16'hFFFF && !raise_waiting) begin
        raise_t event_record;
        event_record.occupancy = occupancy;
        event_record.high_water = high_water;
        event_record.previous = threshold;
        threshold = (int'(threshold) + int'(raise_step) > 16'hFFFF) ? 16'hFFFF : threshold + raise_step;
        event_record.threshold = threshold;
        raises.push_back(event_record);
        count(CNT_RAISE);
        removed = purge();
        purge_slack += removed;
        if (!chained) raise_waiting = 1'b1;
      end
    endfunction

    function void purge_finished();
      raise_waiting = 1'b0;
      check_raise();
    endfunction

    function int records_below(input logic [15:0] limit);
      int total;
      total = 0;
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int index = 0; index < SETS; index++) begin
          for (int way = 0; way < WAYS; way++) begin
            if (table_records[bank][index][way][REC_VALID]
                && table_records[bank][index][way][REC_SHASH_MSB:REC_SHASH_LSB] < limit) begin
              total++;
            end
          end
        end
      end
      return total;
    endfunction

    function int valid_ways(input int bank, input int index);
      int total;
      total = 0;
      for (int way = 0; way < WAYS; way++) begin
        if (table_records[bank][index][way][REC_VALID]) total++;
      end
      return total;
    endfunction

    function void write(input logic [7:0] address, input logic [31:0] data);
      case (address)
        REG_THRESHOLD: threshold = data[15:0];
        REG_HIGH_WATER: high_water = data[15:0];
        REG_RAISE_STEP: raise_step = data[15:0];
        REG_SENSOR_CMD: begin
          sensor_cmd = data[7:0];
          if (data[7:0] != 8'd0) sensor_commands.push_back(data[7:0]);
        end
        default: ;
      endcase
      if (address == REG_HIGH_WATER) check_raise();
    endfunction

    // Value of a register as the model sees it now. The export counters come from the bench's
    // own count at the port, so they are not kept here.
    function logic [31:0] register_value(input logic [7:0] address);
      case (address)
        REG_THRESHOLD: return 32'(threshold);
        REG_HIGH_WATER: return 32'(high_water);
        REG_RAISE_STEP: return 32'(raise_step);
        REG_OCCUPANCY: return 32'(occupancy);
        REG_STATUS: return {30'd0, threshold == 16'hFFFF, 1'b0};
        REG_SENSOR_CMD: return 32'(sensor_cmd);
        REG_CAPACITY: return 32'(WAYS * 1024);
        default: begin
          if (address >= CNT_ACCEPT && address <= CNT_RAISE) return counters[address[3:0]];
          return 32'd0;
        end
      endcase
    endfunction
  endclass

endpackage
