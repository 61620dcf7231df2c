package sf_model_pkg;

  localparam int BANKS = 4;
  localparam int SETS = 128;
  localparam int WAYS = 10;
  localparam int CLUSTERS = 24;
  localparam int VICTIM_DEPTH = 4;

  localparam logic [3:0] OP_LOOKUP = 4'h0;
  localparam logic [3:0] OP_READ_SHARED = 4'h1;
  localparam logic [3:0] OP_READ_UNIQUE = 4'h2;
  localparam logic [3:0] OP_EVICT = 4'h3;
  localparam logic [3:0] OP_VICTIM_DONE = 4'h4;
  localparam logic [3:0] OP_CFG = 4'hf;

  localparam logic [3:0] ST_MISS = 4'h0;
  localparam logic [3:0] ST_HIT_SHARED = 4'h1;
  localparam logic [3:0] ST_HIT_UNIQUE = 4'h2;
  localparam logic [3:0] ST_ALLOCATED = 4'h3;
  localparam logic [3:0] ST_EVICTED = 4'h4;
  localparam logic [3:0] ST_DISABLED = 4'h5;
  localparam logic [3:0] ST_ILLEGAL = 4'h6;
  localparam logic [3:0] ST_UNCORRECTABLE = 4'h7;
  localparam logic [3:0] ST_CONFIG = 4'h8;
  localparam logic [3:0] ST_RETRY = 4'h9;

  localparam logic [1:0] STATE_INVALID = 2'd0;
  localparam logic [1:0] STATE_SHARED = 2'd1;
  localparam logic [1:0] STATE_UNIQUE = 2'd2;

  localparam int REG_CONTROL = 0;
  localparam int REG_WAY_DISABLE0 = 1;
  localparam int REG_INJECT = 5;
  localparam int REG_ERROR_FIRST = 6;
  localparam int REG_ERROR_COUNT = 7;
  localparam int REG_ERROR_CONTROL = 8;

  localparam int KIND_CORRECTED = 1;
  localparam int KIND_FAILOVER = 2;
  localparam int KIND_UNCORRECTABLE = 3;

  localparam logic [23:0] ALL_SHARERS = 24'hffffff;

  // address hash
  function automatic logic [1:0] tag_fold(logic [30:0] tag);
    return {^(tag & 31'h2aaaaaaa), ^(tag & 31'h55555555)};
  endfunction

  function automatic logic [1:0] line_bank(logic [39:0] line);
    return line[8:7] ^ tag_fold(line[39:9]);
  endfunction

  function automatic logic [39:0] make_line(int bank, int set, logic [30:0] tag);
    logic [1:0] low;
    low = 2'(bank) ^ tag_fold(tag);
    return {tag, low, 7'(set)};
  endfunction

  // flits
  function automatic logic [63:0] request_flit(logic [3:0] opcode, int source, int txn, logic [39:0] line);
    return {line, opcode, 5'(source), 12'(txn), 3'b000};
  endfunction

  function automatic logic [63:0] cfg_flit(bit write, int index, logic [23:0] data, int txn);
    logic [39:0] field;
    field = {write, 3'b000, 4'(index), 8'h00, data};
    return request_flit(OP_CFG, 0, txn, field);
  endfunction

  function automatic bit uses_bank(logic [63:0] flit);
    return flit[23:20] inside {OP_LOOKUP, OP_READ_SHARED, OP_READ_UNIQUE, OP_EVICT, OP_VICTIM_DONE} && flit[19:15] < CLUSTERS;
  endfunction

  function automatic string opcode_name(logic [3:0] opcode);
    case (opcode)
      OP_LOOKUP: return "LOOKUP";
      OP_READ_SHARED: return "READ_SHARED";
      OP_READ_UNIQUE: return "READ_UNIQUE";
      OP_EVICT: return "EVICT";
      OP_VICTIM_DONE: return "VICTIM_DONE";
      OP_CFG: return "CFG";
      default: return $sformatf("OP%0h", opcode);
    endcase
  endfunction

  function automatic string status_name(logic [3:0] status);
    case (status)
      ST_MISS: return "miss";
      ST_HIT_SHARED: return "hit shared";
      ST_HIT_UNIQUE: return "hit unique";
      ST_ALLOCATED: return "allocated";
      ST_EVICTED: return "evicted";
      ST_DISABLED: return "disabled";
      ST_ILLEGAL: return "illegal";
      ST_UNCORRECTABLE: return "uncorrectable";
      ST_CONFIG: return "configuration";
      ST_RETRY: return "retry";
      default: return $sformatf("status%0h", status);
    endcase
  endfunction

  function automatic string describe_request(int port, logic [63:0] flit);
    if (flit[23:20] == OP_CFG) begin
      return $sformatf("port %0d txn %0h CFG %s index %0d data %06h src %0d", port, flit[14:3],
                       flit[63] ? "write" : "read", flit[59:56], flit[47:24], flit[19:15]);
    end
    return $sformatf("port %0d txn %0h %s line %010h (bank %0d set %0d) src %0d", port, flit[14:3],
                     opcode_name(flit[23:20]), flit[63:24], line_bank(flit[63:24]), flit[30:24], flit[19:15]);
  endfunction

  class sf_model;

    // entries, one logical value per way with the damage of each copy
    bit [1:0] entry_state [];
    bit [30:0] entry_tag [];
    bit [23:0] entry_sharers [];
    int damage_primary [];
    int damage_mirror [];
    int pointer [BANKS];
    logic [39:0] victims [BANKS][$];

    // registers
    bit enable;
    bit [WAYS-1:0] way_disable [BANKS];
    bit [17:0] inject;
    int inject_bank;
    int inject_primary;
    int inject_mirror;
    bit [16:0] error_first;
    int count_corrected;
    int count_failover;
    int count_uncorrectable;
    bit irq_enable;
    bit pending;
    bit [16:0] events [$];

    // checking options
    bit strict_victim;
    bit loose_first;

    // set by the caller before each request: victim entries that requests in flight may hold, and held lines whose
    // VICTIM_DONE is in flight and may have been served first
    int reserved [BANKS];
    logic [39:0] early_free [BANKS][$];

    // facts about the last request
    bit last_bank_access;
    bit last_failover;
    bit last_uncorrectable;
    bit last_corrected;
    bit last_retry;
    bit last_victim_done;
    bit last_update;
    bit last_reserved_retry;
    int last_primary_writes;
    int last_bank;
    int last_set;

    function new();
      entry_state = new[BANKS * SETS * WAYS];
      entry_tag = new[BANKS * SETS * WAYS];
      entry_sharers = new[BANKS * SETS * WAYS];
      damage_primary = new[BANKS * SETS * WAYS];
      damage_mirror = new[BANKS * SETS * WAYS];
      strict_victim = 1;
      loose_first = 0;
      reset();
    endfunction

    function int slot(int bank, int set, int way);
      return (bank * SETS + set) * WAYS + way;
    endfunction

    function logic [23:0] sharers_of(logic [39:0] line);
      int way;
      way = find_way(line);
      if (way < 0) return '0;
      return entry_sharers[slot(line_bank(line), line[6:0], way)];
    endfunction

    function void reset();
      for (int b = 0; b < BANKS; b++) begin
        for (int s = 0; s < SETS; s++) begin
          for (int w = 0; w < WAYS; w++) begin
            entry_state[slot(b, s, w)] = STATE_INVALID;
            entry_tag[slot(b, s, w)] = '0;
            entry_sharers[slot(b, s, w)] = '0;
            damage_primary[slot(b, s, w)] = 0;
            damage_mirror[slot(b, s, w)] = 0;
          end
        end
        pointer[b] = 0;
        way_disable[b] = '0;
        victims[b].delete();
        reserved[b] = 0;
        early_free[b].delete();
      end
      enable = 1;
      inject = '0;
      inject_bank = 0;
      inject_primary = -1;
      inject_mirror = -1;
      clear_log();
      irq_enable = 0;
    endfunction

    function void clear_log();
      error_first = '0;
      count_corrected = 0;
      count_failover = 0;
      count_uncorrectable = 0;
      pending = 0;
      events.delete();
    endfunction

    function sf_model copy();
      sf_model other;
      other = new();
      other.entry_state = entry_state;
      other.entry_tag = entry_tag;
      other.entry_sharers = entry_sharers;
      other.damage_primary = damage_primary;
      other.damage_mirror = damage_mirror;
      other.pointer = pointer;
      for (int b = 0; b < BANKS; b++) other.victims[b] = victims[b];
      other.enable = enable;
      other.way_disable = way_disable;
      other.inject = inject;
      other.inject_bank = inject_bank;
      other.inject_primary = inject_primary;
      other.inject_mirror = inject_mirror;
      other.error_first = error_first;
      other.count_corrected = count_corrected;
      other.count_failover = count_failover;
      other.count_uncorrectable = count_uncorrectable;
      other.irq_enable = irq_enable;
      other.pending = pending;
      other.events = events;
      other.strict_victim = strict_victim;
      other.loose_first = loose_first;
      other.reserved = reserved;
      return other;
    endfunction

    function bit logged(bit [16:0] record);
      foreach (events[i]) begin
        if (events[i] == record) return 1;
      end
      return 0;
    endfunction

    function bit irq();
      return irq_enable && pending;
    endfunction

    function logic [23:0] error_count();
      return {8'(count_uncorrectable), 8'(count_failover), 8'(count_corrected)};
    endfunction

    function logic [23:0] error_control();
      return {21'd0, pending, 1'b0, irq_enable};
    endfunction

    function void log_event(int kind, int bank, int row, int way);
      bit [16:0] record;
      record = {4'(way), 8'(row), 2'(bank), 2'(kind), 1'b1};
      events.push_back(record);
      if (!error_first[0]) begin
        error_first = record;
      end
      case (kind)
        KIND_CORRECTED: if (count_corrected < 255) count_corrected++;
        KIND_FAILOVER: if (count_failover < 255) count_failover++;
        default: if (count_uncorrectable < 255) count_uncorrectable++;
      endcase
    endfunction

    // victim table
    function int victim_index(logic [39:0] line);
      int bank;
      bank = line_bank(line);
      foreach (victims[bank][i]) begin
        if (victims[bank][i] == line) return i;
      end
      return -1;
    endfunction

    function bit victim_held(logic [39:0] line);
      return victim_index(line) >= 0;
    endfunction

    function int victims_free(int bank);
      return VICTIM_DEPTH - victims[bank].size();
    endfunction

    // a word written to a copy takes the armed damage of that copy once
    function int take_primary_damage(int bank);
      int damage;
      damage = 0;
      if (inject_primary >= 0 && inject_bank == bank) begin
        damage = inject_primary;
        inject_primary = -1;
      end
      return damage;
    endfunction

    function int take_mirror_damage(int bank);
      int damage;
      damage = 0;
      if (inject_mirror >= 0 && inject_bank == bank) begin
        damage = inject_mirror;
        inject_mirror = -1;
      end
      return damage;
    endfunction

    function void write_update(int bank, int set, int way, logic [1:0] state, logic [30:0] tag, logic [23:0] sharers);
      entry_state[slot(bank, set, way)] = state;
      entry_tag[slot(bank, set, way)] = tag;
      entry_sharers[slot(bank, set, way)] = sharers;
      damage_primary[slot(bank, set, way)] = take_primary_damage(bank);
      damage_mirror[slot(bank, set, way)] = take_mirror_damage(bank);
      last_update = 1;
      last_primary_writes++;
    endfunction

    function void write_primary_only(int bank, int set, int way);
      damage_primary[slot(bank, set, way)] = take_primary_damage(bank);
      last_primary_writes++;
    endfunction

    function bit set_damaged(int bank, int set);
      for (int w = 0; w < WAYS; w++) begin
        if (damage_primary[slot(bank, set, w)] != 0 || damage_mirror[slot(bank, set, w)] != 0) return 1;
      end
      return 0;
    endfunction

    // whether a lookup of the set would go to the mirror copy
    function bit fails_over(logic [39:0] line);
      int bank;
      int set;
      bit bad;
      bank = line_bank(line);
      set = line[6:0];
      bad = 0;
      for (int w = 0; w < WAYS; w++) begin
        if (damage_primary[slot(bank, set, w)] >= 2) begin
          bad = 1;
        end else if (entry_state[slot(bank, set, w)] != STATE_INVALID && entry_tag[slot(bank, set, w)] == line[39:9]) begin
          return 0;
        end
      end
      return bad;
    endfunction

    function bit line_damaged(logic [39:0] line);
      return set_damaged(line_bank(line), line[6:0]);
    endfunction

    function int find_way(logic [39:0] line);
      int bank;
      int set;
      bank = line_bank(line);
      set = line[6:0];
      for (int w = 0; w < WAYS; w++) begin
        if (entry_state[slot(bank, set, w)] != STATE_INVALID && entry_tag[slot(bank, set, w)] == line[39:9]) return w;
      end
      return -1;
    endfunction

    function bit set_full(int bank, int set);
      logic [WAYS-1:0] enabled;
      enabled = ~way_disable[bank];
      for (int w = 0; w < WAYS; w++) begin
        if (enabled[w] && entry_state[slot(bank, set, w)] == STATE_INVALID) return 0;
      end
      return enabled != 0;
    endfunction

    // whether a modifying request would leave its entry as it is, to keep such requests off damaged sets
    function bit leaves_entry(logic [3:0] opcode, int source, logic [39:0] line);
      int bank;
      int set;
      int way;
      logic [23:0] mask;
      logic [23:0] sharers;
      logic [1:0] state;
      bank = line_bank(line);
      set = line[6:0];
      way = find_way(line);
      mask = 24'd1 << source;
      if (way < 0) return 0;
      sharers = entry_sharers[slot(bank, set, way)];
      state = entry_state[slot(bank, set, way)];
      case (opcode)
        OP_READ_SHARED: return ((sharers | mask) == sharers) && (state == ((sharers == mask) ? STATE_UNIQUE : STATE_SHARED));
        OP_READ_UNIQUE: return sharers == mask && state == STATE_UNIQUE;
        OP_EVICT: return (sharers & mask) == 0;
        default: return 1;
      endcase
    endfunction

    function logic [23:0] register_value(int index);
      case (index)
        REG_CONTROL: return {23'd0, enable};
        1, 2, 3, 4: return 24'(way_disable[index-1]);
        REG_INJECT: return {6'd0, inject[17:1], 1'b0};
        REG_ERROR_FIRST: return {7'd0, error_first};
        REG_ERROR_COUNT: return error_count();
        REG_ERROR_CONTROL: return error_control();
        default: return '0;
      endcase
    endfunction

    function void register_write(int index, logic [23:0] data);
      int flips;
      case (index)
        REG_CONTROL: enable = data[0];
        1, 2, 3, 4: way_disable[index-1] = data[WAYS-1:0];
        REG_INJECT: begin
          inject = data[17:0];
          inject_primary = -1;
          inject_mirror = -1;
          if (data[0]) begin
            flips = 1;
            if (data[17]) flips = (data[10:5] == data[16:11]) ? 0 : 2;
            inject_bank = data[2:1];
            inject_primary = data[3] ? flips : -1;
            inject_mirror = data[4] ? flips : -1;
          end
        end
        REG_ERROR_CONTROL: begin
          irq_enable = data[0];
          if (data[1]) clear_log();
        end
        default: ;
      endcase
    endfunction

    // checks one answer against a serial execution of the request, and changes the state only when it matches
    function string execute(int port, logic [63:0] flit, logic [39:0] answer, logic [39:0] victim);
      logic [3:0] opcode;
      int source;
      logic [39:0] line;
      logic [3:0] expect_status;
      logic [23:0] expect_sharers;
      logic [23:0] register_data;
      bit any_register;
      string problem;

      opcode = flit[23:20];
      source = flit[19:15];
      line = flit[63:24];
      last_bank_access = 0;
      last_failover = 0;
      last_uncorrectable = 0;
      last_corrected = 0;
      last_retry = 0;
      last_victim_done = 0;
      last_update = 0;
      last_reserved_retry = 0;
      last_primary_writes = 0;
      last_bank = line_bank(line);
      last_set = line[6:0];
      any_register = 0;

      if (answer[39:28] != flit[14:3]) return $sformatf("txn %0h, expected %0h", answer[39:28], flit[14:3]);

      if (!uses_bank(flit) && !(opcode == OP_CFG && port == 0 && source < CLUSTERS)) begin
        expect_status = ST_ILLEGAL;
        expect_sharers = '0;
      end else if (opcode == OP_CFG) begin
        expect_status = ST_CONFIG;
        any_register = loose_first && line[35:32] == REG_ERROR_FIRST;
        if (answer[27:24] == ST_CONFIG) begin
          if (any_register) begin
            register_data = answer[23:0];
            if (!(register_data == 0 && events.size() == 0) && !(logged(register_data[16:0]) && register_data[23:17] == 0)) begin
              return $sformatf("ERROR_FIRST %06h is none of the %0d events logged", register_data, events.size());
            end
            error_first = register_data[16:0];
            return "";
          end
          if (line[39]) begin
            sf_model trial;
            trial = copy();
            trial.register_write(line[35:32], line[23:0]);
            expect_sharers = trial.register_value(line[35:32]);
            if (answer[23:0] != expect_sharers) begin
              return $sformatf("configuration data %06h, expected %06h", answer[23:0], expect_sharers);
            end
            register_write(line[35:32], line[23:0]);
            return "";
          end
        end
        expect_sharers = register_value(line[35:32]);
      end else if (opcode == OP_VICTIM_DONE) begin
        last_bank_access = 1;
        last_victim_done = 1;
        if (answer[27:24] != ST_MISS || answer[23:0] != 0) begin
          return $sformatf("%s %06h, expected miss", status_name(answer[27:24]), answer[23:0]);
        end
        if (victim_held(line)) victims[last_bank].delete(victim_index(line));
        return "";
      end else if (!enable) begin
        expect_status = ST_DISABLED;
        expect_sharers = ALL_SHARERS;
      end else begin
        last_bank_access = 1;
        return bank_access(opcode, source, line, answer, victim);
      end

      if (answer[27:24] != expect_status) begin
        problem = $sformatf("status %s, expected %s", status_name(answer[27:24]), status_name(expect_status));
      end else if (answer[23:0] != expect_sharers) begin
        problem = $sformatf("%s data %06h, expected %06h", status_name(expect_status), answer[23:0], expect_sharers);
      end else begin
        problem = "";
      end
      return problem;
    endfunction

    function string bank_access(logic [3:0] opcode, int source, logic [39:0] line, logic [39:0] answer, logic [39:0] victim);
      int bank;
      int set;
      logic [30:0] tag;
      logic [WAYS-1:0] enabled;
      logic [WAYS-1:0] bad_primary;
      logic [WAYS-1:0] bad_mirror;
      int hit_way;
      int corrected_way;
      int mirror_corrected_way;
      int lowest_bad;
      bit failover;
      bit allocating;
      bit replacing;
      bit retry_allowed;
      bit retry_required;
      int borrowed;
      logic [3:0] expect_status;
      logic [23:0] expect_sharers;
      logic [1:0] old_state;
      logic [23:0] old_sharers;
      logic [1:0] new_state;
      logic [23:0] new_sharers;
      logic [23:0] mask;
      int free_way;
      int predicted;
      int victim_way;

      bank = line_bank(line);
      set = line[6:0];
      tag = line[39:9];
      enabled = ~way_disable[bank];
      mask = 24'd1 << source;
      bad_mirror = '0;
      failover = 0;
      save_log();

      // a line in the victim table is answered retry and changes nothing
      if (victim_held(line)) begin
        if (answer[27:24] != ST_RETRY || answer[23:0] != 0) begin
          return $sformatf("%s %06h, expected retry (line held in the victim table of bank %0d)", status_name(answer[27:24]),
                           answer[23:0], bank);
        end
        last_retry = 1;
        return "";
      end

      // primary read
      hit_way = -1;
      corrected_way = -1;
      bad_primary = '0;
      for (int w = 0; w < WAYS; w++) begin
        if (damage_primary[slot(bank, set, w)] == 1 && corrected_way < 0) corrected_way = w;
        if (damage_primary[slot(bank, set, w)] >= 2) begin
          bad_primary[w] = 1;
        end else if (entry_state[slot(bank, set, w)] != STATE_INVALID && entry_tag[slot(bank, set, w)] == tag) begin
          hit_way = w;
        end
      end
      allocating = opcode inside {OP_READ_SHARED, OP_READ_UNIQUE} && enabled != 0;

      // failover read of the mirror rows
      mirror_corrected_way = -1;
      lowest_bad = 0;
      if (hit_way < 0 && bad_primary != 0) begin
        failover = 1;
        while (!bad_primary[lowest_bad]) lowest_bad++;
        for (int w = 0; w < WAYS; w++) begin
          if (damage_mirror[slot(bank, set, w)] == 1 && mirror_corrected_way < 0) mirror_corrected_way = w;
          if (damage_mirror[slot(bank, set, w)] >= 2) begin
            bad_mirror[w] = 1;
          end else if (entry_state[slot(bank, set, w)] != STATE_INVALID && entry_tag[slot(bank, set, w)] == tag) begin
            hit_way = w;
          end
        end
      end

      // victim entries: a replacement needs a free one, and a failover of an allocating request reserves one
      replacing = 0;
      free_way = -1;
      if (hit_way < 0 && allocating && !(failover && (bad_primary & bad_mirror) != 0)) begin
        // a way unreadable in the mirror is left out, because its state is not known there
        for (int w = WAYS - 1; w >= 0; w--) begin
          if (enabled[w] && entry_state[slot(bank, set, w)] == STATE_INVALID && !bad_mirror[w]) free_way = w;
        end
        replacing = free_way < 0;
      end
      // a failover READ_SHARED or READ_UNIQUE reserves its entry before the mirror read shows whether it hits
      retry_required = (replacing || (failover && opcode inside {OP_READ_SHARED, OP_READ_UNIQUE})) && victims_free(bank) <= 0;
      retry_allowed = retry_required;
      if (replacing && victims_free(bank) <= reserved[bank]) retry_allowed = 1;
      if (failover && opcode inside {OP_READ_SHARED, OP_READ_UNIQUE} && victims_free(bank) <= reserved[bank]) retry_allowed = 1;
      if (answer[27:24] == ST_RETRY && answer[23:0] == 0 && retry_allowed) begin
        last_retry = 1;
        last_reserved_retry = !retry_required;
        return "";
      end
      borrowed = -1;
      if (retry_required) begin
        foreach (early_free[bank][i]) begin
          if (borrowed < 0 && victim_held(early_free[bank][i])) borrowed = victim_index(early_free[bank][i]);
        end
      end
      if (retry_required && borrowed < 0) begin
        return $sformatf("%s %06h, expected retry (%s in bank %0d set %0d with the victim table full)",
                         status_name(answer[27:24]), answer[23:0], replacing ? "replacement" : "failover", bank, set);
      end

      // served: log the reads
      if (corrected_way >= 0) begin
        log_event(KIND_CORRECTED, bank, set, corrected_way);
        last_corrected = 1;
      end
      if (failover) begin
        last_failover = 1;
        log_event(KIND_FAILOVER, bank, set, lowest_bad);
        if (mirror_corrected_way >= 0) begin
          log_event(KIND_CORRECTED, bank ^ 3, 128 + set, mirror_corrected_way);
          last_corrected = 1;
        end
        if (hit_way < 0 && (bad_primary & bad_mirror) != 0) begin
          if (answer[27:24] != ST_UNCORRECTABLE || answer[23:0] != ALL_SHARERS) begin
            return undo($sformatf("%s %06h, expected uncorrectable", status_name(answer[27:24]), answer[23:0]));
          end
          log_event(KIND_UNCORRECTABLE, bank, set, lowest_bad);
          pending = 1;
          last_uncorrectable = 1;
          if (!repair(bank, set, bad_primary, bad_mirror) && corrected_way >= 0) write_primary_only(bank, set, corrected_way);
          if (borrowed >= 0) victims[bank].delete(borrowed);
          return "";
        end
        // an allocation whose enabled ways are all unreadable in the mirror copy sees no victim there: it is
        // answered retry, and the primary is repaired as by any other failover
        if (hit_way < 0 && allocating && (enabled & ~bad_mirror) == 0) begin
          if (answer[27:24] != ST_RETRY || answer[23:0] != 0) begin
            return undo($sformatf("%s %06h, expected retry (no enabled way of bank %0d set %0d readable in the mirror copy)",
                                  status_name(answer[27:24]), answer[23:0], bank, set));
          end
          last_retry = 1;
          if (!repair(bank, set, bad_primary, bad_mirror) && corrected_way >= 0) write_primary_only(bank, set, corrected_way);
          if (borrowed >= 0) victims[bank].delete(borrowed);
          return "";
        end
      end

      if (hit_way >= 0) begin
        old_state = entry_state[slot(bank, set, hit_way)];
        old_sharers = entry_sharers[slot(bank, set, hit_way)];
        expect_status = (old_state == STATE_UNIQUE) ? ST_HIT_UNIQUE : ST_HIT_SHARED;
        expect_sharers = old_sharers;
        if (answer[27:24] != expect_status || answer[23:0] != expect_sharers) begin
          return undo($sformatf("%s %06h, expected %s %06h", status_name(answer[27:24]), answer[23:0],
                                status_name(expect_status), expect_sharers));
        end
        new_state = old_state;
        new_sharers = old_sharers;
        case (opcode)
          OP_READ_SHARED: begin
            new_sharers = old_sharers | mask;
            new_state = (new_sharers == mask) ? STATE_UNIQUE : STATE_SHARED;
          end
          OP_READ_UNIQUE: begin
            new_sharers = mask;
            new_state = STATE_UNIQUE;
          end
          OP_EVICT: begin
            if ((old_sharers & mask) != 0) begin
              new_sharers = old_sharers & ~mask;
              if (new_sharers == 0) new_state = STATE_INVALID;
            end
          end
          default: ;
        endcase
        if (new_state != old_state || new_sharers != old_sharers) write_update(bank, set, hit_way, new_state, tag, new_sharers);
      end else if (enabled == 0 && opcode != OP_EVICT) begin
        // with every way of the bank disabled a miss cannot be recorded, so the home agent snoops every cluster
        if (answer[27:24] != ST_DISABLED || answer[23:0] != ALL_SHARERS) begin
          return undo($sformatf("%s %06h, expected disabled (every way of bank %0d disabled)", status_name(answer[27:24]),
                                answer[23:0], bank));
        end
      end else if (!allocating) begin
        if (answer[27:24] != ST_MISS || answer[23:0] != 0) begin
          return undo($sformatf("%s %06h, expected miss", status_name(answer[27:24]), answer[23:0]));
        end
      end else if (free_way >= 0) begin
        if (answer[27:24] != ST_ALLOCATED || answer[23:0] != 0) begin
          return undo($sformatf("%s %06h, expected allocated in way %0d", status_name(answer[27:24]), answer[23:0], free_way));
        end
        write_update(bank, set, free_way, STATE_UNIQUE, tag, mask);
      end else begin
        predicted = pointer[bank];
        while (!enabled[predicted]) predicted = (predicted + 1) % WAYS;
        victim_way = -1;
        if (answer[27:24] != ST_EVICTED) begin
          return undo($sformatf("status %s, expected evicted (set full, victim way %0d predicted)", status_name(answer[27:24]),
                                predicted));
        end
        if (line_bank(victim) != bank || victim[6:0] != set) begin
          return undo($sformatf("victim address %010h is not in bank %0d set %0d", victim, bank, set));
        end
        for (int w = 0; w < WAYS; w++) begin
          if (entry_state[slot(bank, set, w)] != STATE_INVALID && entry_tag[slot(bank, set, w)] == victim[39:9] && !bad_mirror[w]) begin
            victim_way = w;
          end
        end
        if (victim_way < 0) return undo($sformatf("victim address %010h is no valid entry of the set", victim));
        if (!enabled[victim_way]) begin
          return undo($sformatf("victim way %0d is disabled (mask %03h)", victim_way, way_disable[bank]));
        end
        if (strict_victim && victim_way != predicted) begin
          return undo($sformatf("victim way %0d, expected way %0d (round-robin pointer %0d)", victim_way, predicted, pointer[bank]));
        end
        if (answer[23:0] != entry_sharers[slot(bank, set, victim_way)]) begin
          return undo($sformatf("evicted sharers %06h, expected %06h of victim way %0d", answer[23:0],
                                entry_sharers[slot(bank, set, victim_way)], victim_way));
        end
        pointer[bank] = (victim_way + 1) % WAYS;
        if (borrowed >= 0) victims[bank].delete(borrowed);
        borrowed = -1;
        victims[bank].push_back(victim);
        write_update(bank, set, victim_way, STATE_UNIQUE, tag, mask);
      end

      // a request with nothing to write repairs or writes back one primary word
      if (!last_update) begin
        if (!(failover && repair(bank, set, bad_primary, bad_mirror)) && corrected_way >= 0) begin
          write_primary_only(bank, set, corrected_way);
        end
      end
      if (borrowed >= 0) victims[bank].delete(borrowed);
      return "";
    endfunction

    // takes back the events that a mismatching answer logged, so that a failed check changes nothing
    bit [16:0] saved_events [$];
    bit [16:0] saved_first;
    int saved_counts [3];
    bit saved_pending;

    function void save_log();
      saved_events = events;
      saved_first = error_first;
      saved_counts = '{count_corrected, count_failover, count_uncorrectable};
      saved_pending = pending;
    endfunction

    function string undo(string problem);
      events = saved_events;
      error_first = saved_first;
      count_corrected = saved_counts[0];
      count_failover = saved_counts[1];
      count_uncorrectable = saved_counts[2];
      pending = saved_pending;
      last_failover = 0;
      last_corrected = 0;
      last_uncorrectable = 0;
      return problem;
    endfunction

    function bit repair(int bank, int set, logic [WAYS-1:0] bad_primary, logic [WAYS-1:0] bad_mirror);
      for (int w = 0; w < WAYS; w++) begin
        if (bad_primary[w] && !bad_mirror[w]) begin
          write_primary_only(bank, set, w);
          return 1;
        end
      end
      return 0;
    endfunction

  endclass

endpackage
