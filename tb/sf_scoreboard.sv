package sf_bench_pkg;
  import sf_model_pkg::*;

  localparam int PORTS = 4;

  typedef struct {
    int port;
    logic [63:0] flit;
    int send_edge;
    int answer_edge;
    logic [39:0] answer;
    logic [39:0] victim;
    bit two;
    bit answered;
    bit grouped;
    bit bank_request;
    bit cfg;
    int bank;
    int set;
    bit failover;
    bit uncorrectable;
    bit overtaken;
  } request_t;

  // mesh stops, request bookkeeping and the traffic generator of the bench
  class sf_scoreboard;

    sf_model model;
    int cycle;
    int errors;
    int shown;
    logic [31:0] random_state;
    int seed;

    // mesh stops
    int credits [PORTS];
    int occupancy [PORTS];
    int owed [PORTS];
    int drain_percent [PORTS];
    bit expect_tail [PORTS];
    logic [39:0] head_flit [PORTS];
    int head_edge [PORTS];
    int credit_pulses [PORTS];
    int first_credit_edge [PORTS];
    int eighth_credit_edge [PORTS];
    int flits_received [PORTS];
    logic [63:0] send_queue [PORTS][$];
    int send_id [PORTS][$];
    int launched_id [PORTS];
    logic [63:0] driven_flit [PORTS];
    int release_edge;
    bit previous_low;
    bit seen_reset;

    // requests
    request_t requests [int];
    int next_id;
    int outstanding [PORTS][$];
    int pending_id [int];
    int next_txn [PORTS];
    int set_busy [PORTS][BANKS*SETS];
    int answered_count;
    int status_count [16];
    int failover_count;
    int corrected_count;

    // traffic generator
    int gen_modify_percent;
    int gen_illegal_percent;
    int gen_cfg_percent;
    int gen_set_count;
    int gen_queue_depth;
    logic [3:0] gen_banks;
    logic [30:0] gen_tags [$];
    int gen_damaged_percent;
    int damaged_sets [$];

    function new(int seed_value);
      seed = seed_value;
      random_state = 32'h1234567 ^ (seed * 32'h01000193);
      model = new();
      for (int p = 0; p < PORTS; p++) begin
        credits[p] = 0;
        occupancy[p] = 0;
        owed[p] = 0;
        drain_percent[p] = 100;
        expect_tail[p] = 0;
        launched_id[p] = -1;
        driven_flit[p] = '0;
        next_txn[p] = 16 * p;
        credit_pulses[p] = 0;
        first_credit_edge[p] = -1;
        flits_received[p] = 0;
      end
      foreach (set_busy[p, i]) set_busy[p][i] = 0;
      next_id = 0;
      errors = 0;
      shown = 0;
      answered_count = 0;
      failover_count = 0;
      corrected_count = 0;
      foreach (status_count[i]) status_count[i] = 0;
      release_edge = 0;
      previous_low = 0;
      seen_reset = 0;
      setup_traffic(12, 32, 25, 0, 0);
    endfunction

    function void fail(string message);
      errors++;
      if (shown < 40) $display("ERROR cycle %0d: %s", cycle, message);
      shown++;
    endfunction

    function int rand32();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      return int'(random_state[30:0]);
    endfunction

    function int pick(int limit);
      return rand32() % limit;
    endfunction

    // answers
    function void clear_scoreboard();
      for (int p = 0; p < PORTS; p++) begin
        outstanding[p].delete();
        send_queue[p].delete();
        send_id[p].delete();
        launched_id[p] = -1;
        for (int i = 0; i < BANKS * SETS; i++) set_busy[p][i] = 0;
      end
      pending_id.delete();
    endfunction

    function void check_with_model(int id);
      logic [39:0] answer;
      logic [39:0] victim;
      bit two;
      string problem;
      answer = requests[id].answer;
      victim = requests[id].victim;
      problem = model.execute(requests[id].port, requests[id].flit, 0, answer, victim, two);
      requests[id].failover = model.last_failover;
      requests[id].uncorrectable = model.last_uncorrectable;
      count_events(model);
      if (problem != "") fail($sformatf("%s: %s", describe_request(requests[id].port, requests[id].flit), problem));
      check_overtaken(id);
    endfunction

    function void count_events(sf_model source);
      if (source.last_failover) failover_count++;
      if (source.last_corrected) corrected_count++;
    endfunction

    function string summary();
      string text;
      text = "";
      for (int s = 0; s < 9; s++) text = {text, $sformatf("%s %0d, ", status_name(4'(s)), status_count[s])};
      return {text, $sformatf("failovers %0d, corrected reads %0d", failover_count, corrected_count)};
    endfunction

    function void check_overtaken(int id);
      if (requests[id].overtaken && !requests[id].failover) begin
        fail($sformatf("%s was overtaken by a younger answer to the same bank without failing over",
                       describe_request(requests[id].port, requests[id].flit)));
      end
    endfunction

    function void handle_answer(int port, logic [39:0] head, logic [39:0] tail, bit two, int edge_number);
      int key;
      int id;
      int position;
      int older;
      bit bank_status;
      key = port * 4096 + int'(head[39:28]);
      if (!pending_id.exists(key)) begin
        fail($sformatf("port %0d answer %010h (%s) matches no outstanding request", port, head, status_name(head[27:24])));
        return;
      end
      id = pending_id[key];
      pending_id.delete(key);
      bank_status = head[27:24] inside {ST_MISS, ST_HIT_SHARED, ST_HIT_UNIQUE, ST_ALLOCATED, ST_EVICTED, ST_UNCORRECTABLE};
      position = -1;
      foreach (outstanding[port][i]) begin
        if (outstanding[port][i] == id) begin
          position = i;
          break;
        end
      end
      for (int i = 0; i < position; i++) begin
        older = outstanding[port][i];
        // only an older answer that fails over may be overtaken, and only by another set
        if (bank_status && requests[older].bank_request && requests[older].bank == requests[id].bank) begin
          if (requests[older].set == requests[id].set) begin
            fail($sformatf("%s answered ahead of older %s to the same set", describe_request(port, requests[id].flit),
                           describe_request(port, requests[older].flit)));
          end
          requests[older].overtaken = 1;
        end
        if (port == 0 && (requests[older].cfg || requests[id].cfg)) begin
          fail($sformatf("%s answered ahead of older %s across a CFG barrier", describe_request(port, requests[id].flit),
                         describe_request(port, requests[older].flit)));
        end
      end
      outstanding[port].delete(position);
      if (requests[id].bank_request) set_busy[port][requests[id].bank * SETS + requests[id].set]--;
      requests[id].answered = 1;
      requests[id].answer = head;
      requests[id].victim = tail;
      requests[id].two = two;
      requests[id].answer_edge = edge_number;
      answered_count++;
      status_count[head[27:24]]++;
      if (!requests[id].grouped) check_with_model(id);
    endfunction

    // one rising edge of the mesh stops: pins as sampled, and the values to drive after the edge
    function void clock_edge(logic rst_n, logic rst_n_next, logic [3:0] req_valid, logic [3:0] req_credit,
                             logic [3:0] rsp_valid, logic [159:0] rsp_flits, logic err_irq, logic [7:0] scan_out,
                             output logic [3:0] drive_req_valid, output logic [255:0] drive_req_flits,
                             output logic [3:0] drive_rsp_credit);
      logic [39:0] flit;
      drive_req_valid = '0;
      drive_rsp_credit = '0;
      for (int p = 0; p < PORTS; p++) drive_req_flits[64*p +: 64] = driven_flit[p];

      if (seen_reset) begin
        if ($isunknown(req_credit) || $isunknown(rsp_valid) || $isunknown(err_irq) || $isunknown(scan_out)) begin
          fail("slice output unknown after reset");
        end
        for (int p = 0; p < PORTS; p++) begin
          if (rsp_valid[p] && $isunknown(rsp_flits[40*p +: 40])) fail($sformatf("rsp%0d_flit unknown while valid", p));
        end
        if (previous_low && (req_credit != 0 || rsp_valid != 0 || err_irq)) begin
          fail($sformatf("outputs active during reset: req_credit %b rsp_valid %b err_irq %b", req_credit, rsp_valid, err_irq));
        end
      end

      if (!rst_n) begin
        if (!previous_low) clear_scoreboard();
        seen_reset = 1;
        for (int p = 0; p < PORTS; p++) begin
          credits[p] = 0;
          occupancy[p] = 0;
          expect_tail[p] = 0;
          credit_pulses[p] = 0;
          first_credit_edge[p] = -1;
          eighth_credit_edge[p] = -1;
          flits_received[p] = 0;
          owed[p] = 8;
          if (rst_n_next) begin
            owed[p] = 7;
            release_edge = cycle + 1;
          end
          drive_rsp_credit[p] = rst_n_next;
        end
      end else if (seen_reset) begin
        for (int p = 0; p < PORTS; p++) begin
          if (req_valid[p] && launched_id[p] >= 0) requests[launched_id[p]].send_edge = cycle;
          launched_id[p] = -1;

          if (req_credit[p]) begin
            credits[p]++;
            credit_pulses[p]++;
            if (credit_pulses[p] == 1) begin
              first_credit_edge[p] = cycle;
              if (cycle - release_edge < 256 || cycle - release_edge > 300) begin
                fail($sformatf("port %0d first request credit %0d cycles after reset, expected 256 to 300", p,
                               cycle - release_edge));
              end
            end
            if (credit_pulses[p] == 8) eighth_credit_edge[p] = cycle;
            if (credits[p] > 8) fail($sformatf("port %0d holds %0d request credits for an 8-entry queue", p, credits[p]));
          end

          flit = rsp_flits[40*p +: 40];
          if (expect_tail[p]) begin
            expect_tail[p] = 0;
            if (!rsp_valid[p]) begin
              fail($sformatf("port %0d second flit of evicted answer %010h missing in the next cycle", p, head_flit[p]));
              handle_answer(p, head_flit[p], '0, 1, head_edge[p]);
            end else begin
              if (occupancy[p] >= 8) fail($sformatf("port %0d response flit without a credit", p));
              occupancy[p]++;
              flits_received[p]++;
              handle_answer(p, head_flit[p], flit, 1, head_edge[p]);
            end
          end else if (rsp_valid[p]) begin
            if (occupancy[p] >= 8) fail($sformatf("port %0d response flit without a credit", p));
            occupancy[p]++;
            flits_received[p]++;
            if (flit[27:24] == ST_EVICTED) begin
              expect_tail[p] = 1;
              head_flit[p] = flit;
              head_edge[p] = cycle;
            end else begin
              handle_answer(p, flit, '0, 0, cycle);
            end
          end

          if (occupancy[p] > 0 && pick(100) < drain_percent[p]) begin
            occupancy[p]--;
            owed[p]++;
          end
          drive_rsp_credit[p] = owed[p] > 0;
          if (owed[p] > 0) owed[p]--;

          if (credits[p] > 0 && send_queue[p].size() > 0) begin
            drive_req_valid[p] = 1;
            driven_flit[p] = send_queue[p].pop_front();
            drive_req_flits[64*p +: 64] = driven_flit[p];
            launched_id[p] = send_id[p].pop_front();
            credits[p]--;
          end
        end
      end
      previous_low = !rst_n;
    endfunction

    // requests
    function int issue_flit(int port, logic [63:0] flit, bit grouped = 0);
      int id;
      int txn;
      request_t record;
      txn = next_txn[port];
      while (pending_id.exists(port * 4096 + txn)) txn = (txn + 1) % 4096;
      next_txn[port] = (txn + 1) % 4096;
      flit[14:3] = 12'(txn);
      id = next_id++;
      record.port = port;
      record.flit = flit;
      record.send_edge = -1;
      record.answer_edge = -1;
      record.answer = '0;
      record.victim = '0;
      record.two = 0;
      record.answered = 0;
      record.grouped = grouped;
      record.cfg = flit[23:20] == OP_CFG;
      record.bank_request = flit[23:20] inside {OP_LOOKUP, OP_READ_SHARED, OP_READ_UNIQUE, OP_EVICT} && flit[19:15] < CLUSTERS;
      record.bank = line_bank(flit[63:24]);
      record.set = flit[30:24];
      record.failover = 0;
      record.uncorrectable = 0;
      record.overtaken = 0;
      requests[id] = record;
      outstanding[port].push_back(id);
      pending_id[port * 4096 + txn] = id;
      send_queue[port].push_back(flit);
      send_id[port].push_back(id);
      if (record.bank_request) set_busy[port][record.bank * SETS + record.set]++;
      return id;
    endfunction

    function int issue(int port, logic [3:0] opcode, int source, logic [39:0] line, bit grouped = 0);
      return issue_flit(port, request_flit(opcode, source, 0, line), grouped);
    endfunction

    function int issue_cfg(bit write, int index, logic [23:0] data, int port = 0, int source = 0);
      logic [63:0] flit;
      flit = cfg_flit(write, index, data, 0);
      flit[19:15] = 5'(source);
      return issue_flit(port, flit);
    endfunction

    function int issue_inject(int bank, int copies, int first, int second, bit both_bits);
      return issue_cfg(1, REG_INJECT, {6'd0, both_bits, 6'(second), 6'(first), 2'(copies), 2'(bank), 1'b1});
    endfunction

    function bit answered(int id);
      return requests[id].answered;
    endfunction

    function int latency(int id);
      return requests[id].answer_edge - requests[id].send_edge;
    endfunction

    function void check_latency(int id, int limit, inout int worst);
      if (!requests[id].answered) return;
      if (latency(id) > limit) begin
        fail($sformatf("%s answered in %0d cycles, limit %0d", describe_request(requests[id].port, requests[id].flit),
                       latency(id), limit));
      end
      if (latency(id) > worst) worst = latency(id);
    endfunction

    function void report_missing(int id);
      if (!requests[id].answered) fail($sformatf("no answer to %s", describe_request(requests[id].port, requests[id].flit)));
    endfunction

    function bit busy();
      for (int p = 0; p < PORTS; p++) begin
        if (outstanding[p].size() > 0 || send_queue[p].size() > 0) return 1;
      end
      return 0;
    endfunction

    // report what was never answered once, then forget it
    function void report_unanswered();
      for (int p = 0; p < PORTS; p++) begin
        foreach (outstanding[p][i]) begin
          if (i < 4) fail($sformatf("no answer to %s", describe_request(p, requests[outstanding[p][i]].flit)));
        end
        if (outstanding[p].size() > 0) $display("port %0d: %0d requests unanswered", p, outstanding[p].size());
      end
      for (int p = 0; p < PORTS; p++) begin
        foreach (outstanding[p][i]) begin
          int id;
          id = outstanding[p][i];
          pending_id.delete(p * 4096 + int'(requests[id].flit[14:3]));
          if (requests[id].bank_request) set_busy[p][requests[id].bank * SETS + requests[id].set]--;
        end
        outstanding[p].delete();
        send_queue[p].delete();
        send_id[p].delete();
      end
    endfunction

    function void check_first_access(int id);
      int port;
      port = requests[id].port;
      if (requests[id].send_edge != first_credit_edge[port] + 1) begin
        fail($sformatf("port %0d first request sampled at edge %0d, first credit at edge %0d", port, requests[id].send_edge,
                       first_credit_edge[port]));
      end
    endfunction

    function bit credits_full();
      for (int p = 0; p < PORTS; p++) begin
        if (credits[p] != 8) return 0;
      end
      return 1;
    endfunction

    // serial orders of racing requests, keeping one port's requests to one bank in order
    function void check_group(int ids[$]);
      int count;
      int total;
      int order[$];
      int left[$];
      int code;
      bit legal;
      bit matched;
      string problem;
      string first_problem;
      sf_model trial;
      logic [39:0] answer;
      logic [39:0] victim;
      bit two;
      request_t a;
      request_t b;
      foreach (ids[i]) begin
        if (!requests[ids[i]].answered) begin
          report_missing(ids[i]);
          return;
        end
      end
      count = ids.size();
      total = 1;
      for (int i = 2; i <= count; i++) total *= i;
      matched = 0;
      first_problem = "";
      for (int k = 0; k < total && !matched; k++) begin
        left = ids;
        order.delete();
        code = k;
        for (int i = count; i >= 1; i--) begin
          order.push_back(left[code % i]);
          left.delete(code % i);
          code = code / i;
        end
        legal = 1;
        for (int i = 0; i < count; i++) begin
          for (int j = i + 1; j < count; j++) begin
            a = requests[order[i]];
            b = requests[order[j]];
            if (a.port == b.port && order[i] > order[j]) begin
              if (a.bank_request && b.bank_request && a.bank == b.bank) legal = 0;
              if (a.port == 0 && (a.cfg || b.cfg)) legal = 0;
            end
          end
        end
        if (!legal) continue;
        trial = model.copy();
        problem = "";
        foreach (order[i]) begin
          if (problem == "") begin
            answer = requests[order[i]].answer;
            victim = requests[order[i]].victim;
            problem = trial.execute(requests[order[i]].port, requests[order[i]].flit, 0, answer, victim, two);
            requests[order[i]].failover = trial.last_failover;
            requests[order[i]].uncorrectable = trial.last_uncorrectable;
            if (problem != "") problem = $sformatf("%s: %s", describe_request(requests[order[i]].port, requests[order[i]].flit), problem);
          end
        end
        if (problem == "") begin
          matched = 1;
          model = trial;
          foreach (ids[i]) begin
            check_overtaken(ids[i]);
            if (requests[ids[i]].failover) failover_count++;
          end
        end else if (first_problem == "") begin
          first_problem = problem;
        end
      end
      if (!matched) begin
        fail($sformatf("no serial order of %0d racing requests explains their answers; in arrival order %s", count, first_problem));
        foreach (ids[i]) begin
          $display("  %s -> %010h %s", describe_request(requests[ids[i]].port, requests[ids[i]].flit), requests[ids[i]].answer,
                   status_name(requests[ids[i]].answer[27:24]));
        end
      end
    endfunction

    // random traffic
    function logic [30:0] tag_of(int number);
      logic [31:0] mixed;
      mixed = 32'(number) * 32'h9e3779b1;
      mixed = mixed ^ (mixed >> 15) ^ 32'h2545f491;
      return mixed[30:0];
    endfunction

    function logic [39:0] line_of(int bank, int set, int number);
      return make_line(bank, set, tag_of(number));
    endfunction

    function bit set_free(int port, int bank, int set, bit alone);
      for (int p = 0; p < PORTS; p++) begin
        if ((p != port || alone) && set_busy[p][bank * SETS + set] > 0) return 0;
      end
      return 1;
    endfunction

    function bit make_request(int port);
      logic [39:0] line;
      logic [3:0] opcode;
      logic [23:0] sharers;
      int source;
      int bank;
      int set;
      int roll;
      bit found;
      int id;
      roll = pick(100);
      source = pick(CLUSTERS);
      if (roll < gen_illegal_percent) begin
        case (pick(3))
          0: opcode = 4'(4 + pick(11));
          1: begin
            opcode = 4'(pick(4));
            source = CLUSTERS + pick(8);
          end
          default: opcode = (port == 0) ? 4'(4 + pick(11)) : OP_CFG;
        endcase
        id = issue(port, opcode, source, {gen_tags[pick(gen_tags.size())], 9'(pick(512))});
        return 1;
      end
      if (port == 0 && roll < gen_illegal_percent + gen_cfg_percent) begin
        id = issue_cfg(0, pick(6), '0);
        return 1;
      end
      if (roll < gen_illegal_percent + gen_cfg_percent + gen_modify_percent) begin
        case (pick(3))
          0: opcode = OP_READ_SHARED;
          1: opcode = OP_READ_UNIQUE;
          default: opcode = OP_EVICT;
        endcase
      end else begin
        opcode = OP_LOOKUP;
      end
      found = 0;
      for (int tries = 0; tries < 8 && !found; tries++) begin
        bank = pick(BANKS);
        set = pick(gen_set_count) * (SETS / gen_set_count);
        if (damaged_sets.size() > 0 && pick(100) < gen_damaged_percent) begin
          bank = damaged_sets[pick(damaged_sets.size())] / SETS;
          set = damaged_sets[pick(damaged_sets.size())] % SETS;
        end
        line = make_line(bank, set, gen_tags[pick(gen_tags.size())]);
        if (!gen_banks[bank]) continue;
        if (model.set_damaged(bank, set)) begin
          found = set_free(port, bank, set, 1);
          if (found && opcode != OP_LOOKUP && model.leaves_entry(opcode, source, line)) opcode = OP_LOOKUP;
        end else begin
          found = set_free(port, bank, set, 0);
        end
      end
      if (!found) return 0;
      if (opcode == OP_EVICT && pick(2) == 0 && !model.set_damaged(bank, set)) begin
        sharers = model.sharers_of(line);
        for (int c = 0; c < CLUSTERS; c++) begin
          if (sharers[c]) source = c;
        end
      end
      id = issue(port, opcode, source, line);
      return 1;
    endfunction

    function void generate_traffic();
      for (int p = 0; p < PORTS; p++) begin
        while (send_queue[p].size() < gen_queue_depth) begin
          if (!make_request(p)) break;
        end
      end
    endfunction

    function void setup_traffic(int tags, int sets, int modify_percent, int illegal_percent, int cfg_percent);
      gen_tags.delete();
      for (int i = 0; i < tags; i++) gen_tags.push_back(tag_of(7000 + i + 97 * seed));
      gen_set_count = sets;
      gen_modify_percent = modify_percent;
      gen_illegal_percent = illegal_percent;
      gen_cfg_percent = cfg_percent;
      gen_queue_depth = 2;
      gen_banks = 4'hf;
      gen_damaged_percent = 0;
    endfunction

    function void set_drain(int percent);
      for (int p = 0; p < PORTS; p++) drain_percent[p] = percent;
    endfunction

  endclass

endpackage
