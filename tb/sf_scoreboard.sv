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
    bit executed;
    bit grouped;
    bit bank_request;
    bit cfg;
    int bank;
    int set;
    bit failover;
    bit uncorrectable;
    bit retry;
    bit update;
    int primary_writes;
    int overtaken;
    int overtaken_same;
    int resent_as;
    int reserved;
    bit strict;
    bit loose;
  } request_t;

  typedef logic [39:0] line_queue_t [$];

  // actions of the home agents: VICTIM_DONE after an invalidation round trip, and retried requests sent again
  typedef struct {
    int due;
    int port;
    logic [63:0] flit;
    bit victim_done;
    logic [23:0] sharers;
    int cutoff;
  } action_t;

  // mesh stops, home agents, request bookkeeping and the traffic generators of the bench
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
    int hold_cycles [PORTS];
    int arrival_edges [PORTS][$];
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

    // home agents
    action_t actions [$];
    bit agent_victims;
    bit agent_resend;
    bit agent_wait_open;
    int round_trip_min;
    int round_trip_max;
    int resend_min;
    int resend_max;
    int victims_waiting;

    // clusters' copies as the agents see them, kept only where a test asks for it
    bit track_owners;
    logic [23:0] holders [logic [39:0]];
    logic [23:0] unique_holders [logic [39:0]];
    int owner_faults;
    string owner_problem;

    // requests
    request_t requests [int];
    int next_id;
    int outstanding [PORTS][$];
    int pending_id [int];
    int next_txn [PORTS];
    int set_busy [PORTS][BANKS*SETS];
    int deferred [$];
    string deferred_problem [int];
    sf_model checkpoint;
    line_queue_t early_lines [int];
    line_queue_t empty_lines;
    int journal [$];
    int moved_count;
    bit tracing;
    int answered_count;
    int status_count [16];
    int failover_count;
    int corrected_count;
    int retry_count;
    int victim_done_count;
    int reserved_retry_count;
    int deferred_count;
    int dropped_count;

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
    bit gen_workload;
    logic [3:0] gen_ports;
    int gen_issued [PORTS];

    // white-box probes: SRAM writes and bank commands
    bit probe_armed;
    bit probe_seen;
    logic [63:0] inject_mask;
    logic [63:0] primary_word [string];
    realtime primary_time [string];
    realtime mirror_time [string];
    int commands [BANKS][4];
    int probe_primary_writes;
    int probe_mirror_writes;

    // white-box probe of the tables' failover queues, counted over the whole run
    bit failover_probe_seen;
    int failover_waits [BANKS];
    int failover_deep_takes [BANKS];

    function new(int seed_value);
      seed = seed_value;
      random_state = 32'h1234567 ^ (seed * 32'h01000193);
      model = new();
      checkpoint = new();
      for (int p = 0; p < PORTS; p++) begin
        credits[p] = 0;
        occupancy[p] = 0;
        owed[p] = 0;
        drain_percent[p] = 100;
        hold_cycles[p] = 0;
        expect_tail[p] = 0;
        launched_id[p] = -1;
        driven_flit[p] = '0;
        next_txn[p] = 16 * p;
        credit_pulses[p] = 0;
        first_credit_edge[p] = -1;
        flits_received[p] = 0;
        gen_issued[p] = 0;
      end
      foreach (set_busy[p, i]) set_busy[p][i] = 0;
      foreach (commands[b, k]) commands[b][k] = 0;
      next_id = 0;
      errors = 0;
      shown = 0;
      answered_count = 0;
      failover_count = 0;
      corrected_count = 0;
      retry_count = 0;
      victim_done_count = 0;
      reserved_retry_count = 0;
      deferred_count = 0;
      moved_count = 0;
      tracing = $test$plusargs("trace");
      dropped_count = 0;
      victims_waiting = 0;
      foreach (status_count[i]) status_count[i] = 0;
      release_edge = 0;
      previous_low = 0;
      seen_reset = 0;
      agent_victims = 1;
      agent_resend = 1;
      agent_wait_open = 1;
      track_owners = 0;
      owner_faults = 0;
      round_trip_min = 24;
      round_trip_max = 64;
      resend_min = 24;
      resend_max = 80;
      probe_armed = 0;
      probe_seen = 0;
      inject_mask = '0;
      probe_primary_writes = 0;
      probe_mirror_writes = 0;
      failover_probe_seen = 0;
      foreach (failover_waits[b]) failover_waits[b] = 0;
      foreach (failover_deep_takes[b]) failover_deep_takes[b] = 0;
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

    function int between(int low, int high);
      return low + pick(high - low + 1);
    endfunction

    // reset drops every request, answer, agent action and probe record
    function void clear_scoreboard();
      drop_deferred();
      for (int p = 0; p < PORTS; p++) begin
        outstanding[p].delete();
        send_queue[p].delete();
        send_id[p].delete();
        launched_id[p] = -1;
        for (int i = 0; i < BANKS * SETS; i++) set_busy[p][i] = 0;
      end
      pending_id.delete();
      actions.delete();
      victims_waiting = 0;
      probe_armed = 0;
      inject_mask = '0;
      primary_word.delete();
      primary_time.delete();
      mirror_time.delete();
    endfunction

    // the model's serial order: answers in arrival order, where one that does not match there is tried in an earlier
    // place among the answers of requests sent before it was answered, or waits for later answers; the checkpoint holds
    // the state before every answer that may still move
    function string run_on(sf_model target, int id);
      target.strict_victim = requests[id].strict;
      target.loose_first = requests[id].loose;
      if (requests[id].bank_request) begin
        target.reserved[requests[id].bank] = requests[id].reserved;
        target.early_free[requests[id].bank] = early_lines.exists(id) ? early_lines[id] : empty_lines;
      end
      return target.execute(requests[id].port, requests[id].flit, requests[id].answer, requests[id].victim);
    endfunction

    function void record(int id, sf_model source);
      if (tracing && requests[id].bank_request) begin
        $display("trace: %s sent at edge %0d, %s at edge %0d, victim %010h, held %p", describe_request(requests[id].port, requests[id].flit),
                 requests[id].send_edge, status_name(requests[id].answer[27:24]), requests[id].answer_edge, requests[id].victim,
                 source.victims[requests[id].bank]);
      end
      requests[id].executed = 1;
      requests[id].failover = source.last_failover;
      requests[id].uncorrectable = source.last_uncorrectable;
      requests[id].update = source.last_update;
      requests[id].primary_writes = source.last_primary_writes;
      count_events(source);
      check_overtaken(id);
    endfunction

    // x must follow y when it was sent after y's answer left, or when y is older on its port and bank or across a CFG barrier
    function bit must_follow(int x, int y);
      if (requests[x].send_edge >= requests[y].answer_edge) return 1;
      if (y < x && requests[y].port == requests[x].port) begin
        if (requests[y].bank_request && requests[x].bank_request && requests[y].bank == requests[x].bank) return 1;
        if (requests[x].port == 0 && (requests[x].cfg || requests[y].cfg)) return 1;
      end
      return 0;
    endfunction

    function bit try_execute(int id);
      string problem;
      int lower;
      sf_model prefix;
      sf_model trial;
      bit matched;
      if (requests[id].bank_request) begin
        requests[id].reserved = reservations(id);
        early_lines[id] = early_victims(id);
      end
      requests[id].strict = model.strict_victim;
      requests[id].loose = model.loose_first;
      problem = run_on(model, id);
      if (problem == "") begin
        record(id, model);
        journal.push_back(id);
        trim_journal();
        return 1;
      end
      if (!deferred_problem.exists(id)) deferred_count++;
      deferred_problem[id] = problem;

      // an earlier place: the answer moves there together with the later-placed answers that it must follow
      lower = journal.size();
      for (int k = journal.size() - 1; k >= 0; k--) begin
        if (requests[id].send_edge < requests[journal[k]].answer_edge) lower = k;
      end
      if (tracing) $display("trace: %s does not match (%s), places %0d to %0d", describe_request(requests[id].port, requests[id].flit),
                            problem, lower, journal.size());
      // When no place fits, the places are tried again with every answer that came in before this one moved ahead
      // of it as well, because a request that waits in its queue on one port, such as a VICTIM_DONE, can reach the
      // bank after requests sent later on another port.
      if (lower >= journal.size()) return 0;
      for (int step = 0; step < 2 * (journal.size() - lower); step++) begin
        int j;
        bit wide;
        bit widened;
        int moved [$];
        int rest [$];
        bit feasible;
        wide = step >= journal.size() - lower;
        j = lower + step % (journal.size() - lower);
        if (j == lower) begin
          prefix = checkpoint.copy();
          for (int k = 0; k < lower; k++) void'(run_on(prefix, journal[k]));
        end
        if (!(requests[journal[j]].cfg || (requests[journal[j]].bank_request && requests[journal[j]].bank == requests[id].bank))) begin
          void'(run_on(prefix, journal[j]));
          continue;
        end
        feasible = 1;
        widened = 0;
        for (int k = j; k < journal.size(); k++) begin
          if (must_follow(id, journal[k]) ||
              (wide && requests[journal[k]].answer_edge < requests[id].answer_edge && !must_follow(journal[k], id))) begin
            if (!must_follow(id, journal[k])) widened = 1;
            foreach (rest[r]) begin
              if (must_follow(journal[k], rest[r])) feasible = 0;
            end
            moved.push_back(journal[k]);
          end else begin
            rest.push_back(journal[k]);
          end
        end
        if (feasible && (!wide || widened)) begin
          trial = prefix.copy();
          matched = 1;
          foreach (moved[k]) begin
            if (matched) matched = run_on(trial, moved[k]) == "";
          end
          if (matched && run_on(trial, id) == "") begin
            bit failover;
            bit uncorrectable;
            bit update;
            int writes;
            failover = trial.last_failover;
            uncorrectable = trial.last_uncorrectable;
            update = trial.last_update;
            writes = trial.last_primary_writes;
            foreach (rest[k]) begin
              if (matched) matched = run_on(trial, rest[k]) == "";
            end
            if (matched) begin
              trial.last_failover = failover;
              trial.last_uncorrectable = uncorrectable;
              trial.last_update = update;
              trial.last_primary_writes = writes;
              trial.last_corrected = 0;
              trial.last_reserved_retry = 0;
              record(id, trial);
              model = trial;
              for (int k = j - 1; k >= 0; k--) moved.push_front(journal[k]);
              moved.push_back(id);
              journal = {moved, rest};
              moved_count++;
              trim_journal();
              return 1;
            end
          end
        end
        void'(run_on(prefix, journal[j]));
      end
      return 0;
    endfunction

    // answers that nothing still to come can move before are taken into the checkpoint
    function void trim_journal();
      int horizon;
      horizon = 1 << 30;
      for (int p = 0; p < PORTS; p++) begin
        foreach (outstanding[p][i]) begin
          if (requests[outstanding[p][i]].send_edge >= 0 && requests[outstanding[p][i]].send_edge < horizon) begin
            horizon = requests[outstanding[p][i]].send_edge;
          end
        end
      end
      foreach (deferred[i]) begin
        if (requests[deferred[i]].send_edge < horizon) horizon = requests[deferred[i]].send_edge;
      end
      while (journal.size() > 0 && requests[journal[0]].answer_edge <= horizon) begin
        void'(run_on(checkpoint, journal[0]));
        journal.pop_front();
      end
    endfunction

    // a new starting point: after a reset, or after a group has been checked
    function void restart_model(bit clear);
      if (clear) model.reset();
      checkpoint = model.copy();
      journal.delete();
    endfunction

    // allocating requests of the bank that may hold a victim entry while this one is served, for a failover or a
    // replacement: sent before its answer left, and answered after it was sent. Which of several racing replacements
    // takes the last entry cannot be seen at the ports, so a retry is accepted while this many entries may be taken.
    function int reservations(int id);
      int count;
      int others [$];
      count = 0;
      for (int p = 0; p < PORTS; p++) others = {others, outstanding[p]};
      others = {others, deferred, journal};
      foreach (others[i]) begin
        request_t other;
        other = requests[others[i]];
        if (others[i] == id || !other.bank_request || other.bank != requests[id].bank || other.send_edge < 0) continue;
        if (!(other.flit[23:20] inside {OP_READ_SHARED, OP_READ_UNIQUE})) continue;
        if (other.send_edge >= requests[id].answer_edge) continue;
        if (other.answered && other.answer_edge <= requests[id].send_edge) continue;
        if (other.executed) begin
          if (other.failover) count++;
        end else if (model.fails_over(other.flit[63:24]) ||
                     (model.find_way(other.flit[63:24]) < 0 && model.set_full(other.bank, other.set))) begin
          count++;
        end
      end
      return count;
    endfunction

    // held lines of the bank whose VICTIM_DONE was sent before this answer left and is not bound to follow it, the
    // earliest sent first
    function line_queue_t early_victims(int id);
      line_queue_t lines;
      int sent [$];
      int others [$];
      for (int p = 0; p < PORTS; p++) others = {others, outstanding[p]};
      others = {others, deferred};
      foreach (others[i]) begin
        request_t other;
        other = requests[others[i]];
        if (others[i] == id || other.executed || other.flit[23:20] != OP_VICTIM_DONE || !other.bank_request) continue;
        if (other.bank != requests[id].bank || other.send_edge < 0 || other.send_edge >= requests[id].answer_edge) continue;
        if (other.port == requests[id].port && others[i] > id) continue;
        if (model.victim_held(other.flit[63:24])) begin
          int position;
          position = sent.size();
          while (position > 0 && sent[position - 1] > other.send_edge) position--;
          sent.insert(position, other.send_edge);
          lines.insert(position, other.flit[63:24]);
        end
      end
      return lines;
    endfunction

    // answers are taken in the order in which their requests were sent, once every request sent before them has been
    // answered; one that does not match there waits behind any earlier one that it must follow, and is tried again
    // after the answers that come later
    function void drain_deferred();
      bit progress;
      progress = 1;
      while (progress) begin
        int earliest_answer;
        int oldest [PORTS][BANKS];
        int oldest_port0;
        int oldest_cfg;
        int unanswered;
        progress = 0;
        earliest_answer = 1 << 30;
        foreach (oldest[p, b]) oldest[p][b] = 1 << 30;
        oldest_port0 = 1 << 30;
        oldest_cfg = 1 << 30;
        unanswered = 1 << 30;
        for (int p = 0; p < PORTS; p++) begin
          foreach (outstanding[p][i]) begin
            request_t other;
            other = requests[outstanding[p][i]];
            if (!other.answered && other.send_edge >= 0 && other.send_edge < unanswered) unanswered = other.send_edge;
          end
        end
        foreach (deferred[i]) begin
          int id;
          bit blocked;
          request_t record;
          id = deferred[i];
          record = requests[id];
          blocked = record.send_edge > unanswered || record.send_edge >= earliest_answer;
          if (record.bank_request && oldest[record.port][record.bank] < id) blocked = 1;
          if (record.port == 0 && (oldest_cfg < id || (record.cfg && oldest_port0 < id))) blocked = 1;
          if (!blocked && try_execute(id)) begin
            deferred_problem.delete(id);
            deferred.delete(i);
            progress = 1;
            break;
          end
          if (record.answer_edge < earliest_answer) earliest_answer = record.answer_edge;
          if (record.bank_request && id < oldest[record.port][record.bank]) oldest[record.port][record.bank] = id;
          if (record.port == 0 && id < oldest_port0) oldest_port0 = id;
          if (record.port == 0 && record.cfg && id < oldest_cfg) oldest_cfg = id;
        end
      end
    endfunction

    // a request still in flight that was sent before the answer left may have been served ahead of it
    function bit explainable_later(int id);
      for (int p = 0; p < PORTS; p++) begin
        foreach (outstanding[p][i]) begin
          request_t other;
          other = requests[outstanding[p][i]];
          if (!other.answered && other.send_edge >= 0 && other.send_edge < requests[id].answer_edge) return 1;
        end
      end
      return 0;
    endfunction

    function void give_up(int position);
      int id;
      id = deferred[position];
      fail($sformatf("%s: %s", describe_request(requests[id].port, requests[id].flit), deferred_problem[id]));
      $display("  answer %010h (%s) at edge %0d, sent at edge %0d", requests[id].answer, status_name(requests[id].answer[27:24]),
               requests[id].answer_edge, requests[id].send_edge);
      if (shown <= 40) begin
        $display("  victims held in bank %0d: %p", requests[id].bank, model.victims[requests[id].bank]);
        foreach (deferred[i]) begin
          if (i != position && i < position + 6) begin
            $display("  waiting: %s sent at edge %0d, answered %s at edge %0d: %s", describe_request(requests[deferred[i]].port,
                     requests[deferred[i]].flit), requests[deferred[i]].send_edge, status_name(requests[deferred[i]].answer[27:24]),
                     requests[deferred[i]].answer_edge,
                     deferred_problem.exists(deferred[i]) ? deferred_problem[deferred[i]] : "");
          end
        end
      end
      requests[id].executed = 1;
      deferred_problem.delete(id);
      deferred.delete(position);
    endfunction

    function void give_up_stuck();
      while (deferred.size() > 0 && !explainable_later(deferred[0])) begin
        give_up(0);
        drain_deferred();
      end
    endfunction

    function void flush_deferred();
      drain_deferred();
      while (deferred.size() > 0) begin
        give_up(0);
        drain_deferred();
      end
    endfunction

    // at a reset, an answer that only a dropped request can explain is let go
    function void drop_deferred();
      drain_deferred();
      give_up_stuck();
      dropped_count += deferred.size();
      deferred.delete();
      deferred_problem.delete();
    endfunction

    function void settle(int id);
      int position;
      position = deferred.size();
      while (position > 0 && (requests[deferred[position - 1]].send_edge > requests[id].send_edge ||
                              (requests[deferred[position - 1]].send_edge == requests[id].send_edge && deferred[position - 1] > id))) begin
        position--;
      end
      deferred.insert(position, id);
      drain_deferred();
      give_up_stuck();
    endfunction

    function void count_events(sf_model source);
      if (source.last_failover) failover_count++;
      if (source.last_corrected) corrected_count++;
      if (source.last_reserved_retry) reserved_retry_count++;
    endfunction

    function string summary();
      string text;
      text = "";
      for (int s = 0; s < 10; s++) text = {text, $sformatf("%s %0d, ", status_name(4'(s)), status_count[s])};
      return {text, $sformatf("failovers %0d, corrected reads %0d, victim done %0d, retries while requests in flight might hold the free victim entries %0d, answers that did not match in send order %0d, of which placed before earlier ones %0d, let go at a reset %0d",
                              failover_count, corrected_count, victim_done_count, reserved_retry_count, deferred_count, moved_count,
                              dropped_count)};
    endfunction

    function void check_overtaken(int id);
      if (requests[id].overtaken_same >= 0 &&
          requests[id].answer[27:24] inside {ST_MISS, ST_HIT_SHARED, ST_HIT_UNIQUE, ST_ALLOCATED, ST_EVICTED, ST_DISABLED,
                                           ST_UNCORRECTABLE, ST_RETRY}) begin
        fail($sformatf("%s (answer %s at edge %0d) was overtaken by the answer to younger %s (%s at edge %0d) of the same set",
                       describe_request(requests[id].port, requests[id].flit), status_name(requests[id].answer[27:24]),
                       requests[id].answer_edge, describe_request(requests[id].port, requests[requests[id].overtaken_same].flit),
                       status_name(requests[requests[id].overtaken_same].answer[27:24]), requests[requests[id].overtaken_same].answer_edge));
        return;
      end
      if (requests[id].overtaken >= 0 && !requests[id].failover &&
          requests[id].answer[27:24] inside {ST_MISS, ST_HIT_SHARED, ST_HIT_UNIQUE, ST_ALLOCATED, ST_EVICTED, ST_DISABLED,
                                           ST_UNCORRECTABLE, ST_RETRY}) begin
        fail($sformatf("%s (answer %s at edge %0d) was overtaken by the answer to younger %s (%s at edge %0d) without failing over",
                       describe_request(requests[id].port, requests[id].flit), status_name(requests[id].answer[27:24]),
                       requests[id].answer_edge, describe_request(requests[id].port, requests[requests[id].overtaken].flit),
                       status_name(requests[requests[id].overtaken].answer[27:24]), requests[requests[id].overtaken].answer_edge));
      end
    endfunction

    // home agents
    function void schedule(int due, int port, logic [63:0] flit, bit victim_done, logic [23:0] sharers = '0);
      action_t action;
      action.due = due;
      action.port = port;
      action.flit = flit;
      action.victim_done = victim_done;
      action.sharers = sharers;
      action.cutoff = next_id;
      actions.push_back(action);
    endfunction

    // a request of an old sharer for the victim line, sent before the evicted answer arrived and not yet answered
    function bit sharer_request_open(logic [39:0] line, logic [23:0] sharers, int cutoff);
      for (int p = 0; p < PORTS; p++) begin
        foreach (outstanding[p][i]) begin
          request_t other;
          other = requests[outstanding[p][i]];
          if (outstanding[p][i] < cutoff && other.flit[63:24] == line && other.flit[23:20] != OP_VICTIM_DONE &&
              other.flit[19:15] < CLUSTERS && sharers[other.flit[19:15]]) begin
            return 1;
          end
        end
      end
      return 0;
    endfunction

    // ownership as the agents apply the answers, in the order in which they arrive
    function void clear_owners();
      holders.delete();
      unique_holders.delete();
      owner_faults = 0;
      owner_problem = "";
    endfunction

    function void check_owners(logic [39:0] line);
      logic [23:0] owner;
      owner = unique_holders[line];
      for (int c = 0; c < CLUSTERS; c++) begin
        if (owner[c] && (holders[line] & ~(24'd1 << c)) != 0) begin
          owner_faults++;
          if (owner_problem == "") begin
            owner_problem = $sformatf("line %010h: cluster %0d holds it as unique owner while clusters %06h hold it", line, c,
                                      holders[line] & ~(24'd1 << c));
          end
          return;
        end
      end
    endfunction

    function void drop_copies(logic [39:0] line, logic [23:0] clusters);
      if (!holders.exists(line)) return;
      holders[line] &= ~clusters;
      unique_holders[line] &= ~clusters;
    endfunction

    function void take_copy(logic [39:0] line, int source, bit unique_copy);
      logic [23:0] mask;
      mask = 24'd1 << source;
      if (!holders.exists(line)) begin
        holders[line] = '0;
        unique_holders[line] = '0;
      end
      holders[line] |= mask;
      if (unique_copy) unique_holders[line] |= mask;
      check_owners(line);
    endfunction

    function void apply_answer(int id);
      logic [39:0] line;
      logic [3:0] status;
      logic [23:0] named;
      logic [23:0] mask;
      int source;
      line = requests[id].flit[63:24];
      source = requests[id].flit[19:15];
      status = requests[id].answer[27:24];
      named = requests[id].answer[23:0];
      mask = 24'd1 << source;
      case (requests[id].flit[23:20])
        OP_READ_SHARED: begin
          if (status inside {ST_HIT_SHARED, ST_HIT_UNIQUE}) begin
            if (holders.exists(line)) unique_holders[line] &= ~(named & ~mask);
            take_copy(line, source, (named & ~mask) == 0);
          end else if (status inside {ST_ALLOCATED, ST_EVICTED}) begin
            take_copy(line, source, 1);
          end
        end
        OP_READ_UNIQUE: begin
          if (status inside {ST_HIT_SHARED, ST_HIT_UNIQUE}) drop_copies(line, named & ~mask);
          if (status inside {ST_HIT_SHARED, ST_HIT_UNIQUE, ST_ALLOCATED, ST_EVICTED}) take_copy(line, source, 1);
        end
        OP_EVICT: drop_copies(line, mask);
        default: ;
      endcase
    endfunction

    // VICTIM_DONE goes out on any port ahead of the requests still waiting there, but not while another port has a
    // request of the set in flight. An old sharer whose own request for the victim line was open when the evicted answer
    // arrived is invalidated only once that answer is in, because it may hand the line back to that cluster.
    function void run_agents();
      for (int i = 0; i < actions.size(); i++) begin
        int port;
        int bank;
        int set;
        if (actions[i].due > cycle) continue;
        port = actions[i].port;
        if (actions[i].victim_done) begin
          bank = line_bank(actions[i].flit[63:24]);
          set = actions[i].flit[30:24];
          for (int p = 0; p < PORTS; p++) begin
            if (set_busy[p][bank * SETS + set] > 0) port = p;
          end
          if (agent_wait_open && sharer_request_open(actions[i].flit[63:24], actions[i].sharers, actions[i].cutoff)) begin
            actions[i].due = cycle + 1;
            continue;
          end
          if (!set_free(port, bank, set, 0)) begin
            actions[i].due = cycle + 4;
            continue;
          end
          if (track_owners) drop_copies(actions[i].flit[63:24], actions[i].sharers);
        end
        void'(issue_flit(port, actions[i].flit, 0, actions[i].victim_done));
        actions.delete(i);
        i--;
      end
    endfunction

    function void agents_receive(int id);
      logic [3:0] status;
      status = requests[id].answer[27:24];
      if (status == ST_EVICTED) begin
        victims_waiting++;
        if (agent_victims) begin
          schedule(cycle + between(round_trip_min, round_trip_max), pick(PORTS),
                   request_flit(OP_VICTIM_DONE, requests[id].flit[19:15], 0, requests[id].victim), 1, requests[id].answer[23:0]);
        end
      end
      if (status == ST_RETRY && agent_resend && requests[id].bank_request) begin
        requests[id].resent_as = -2;
        schedule(cycle + between(resend_min, resend_max), requests[id].port, requests[id].flit, 0);
      end
      if (requests[id].flit[23:20] == OP_VICTIM_DONE && requests[id].bank_request && victims_waiting > 0) victims_waiting--;
      if (track_owners && requests[id].bank_request) apply_answer(id);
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
      // a disabled answer keeps its place among its port's answers of its bank
      bank_status = head[27:24] inside {ST_MISS, ST_HIT_SHARED, ST_HIT_UNIQUE, ST_ALLOCATED, ST_EVICTED, ST_DISABLED, ST_UNCORRECTABLE,
                                        ST_RETRY};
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
          if (requests[older].set == requests[id].set && requests[older].overtaken_same < 0) requests[older].overtaken_same = id;
          if (requests[older].overtaken < 0) requests[older].overtaken = id;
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
      requests[id].retry = head[27:24] == ST_RETRY;
      answered_count++;
      status_count[head[27:24]]++;
      if (requests[id].retry) retry_count++;
      if (requests[id].flit[23:20] == OP_VICTIM_DONE && requests[id].bank_request) victim_done_count++;
      agents_receive(id);
      if (!requests[id].grouped) settle(id);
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
          arrival_edges[p].delete();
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
        run_agents();
        for (int p = 0; p < PORTS; p++) begin
          if (req_valid[p] && launched_id[p] >= 0) requests[launched_id[p]].send_edge = cycle;
          launched_id[p] = -1;

          if (req_credit[p]) begin
            credits[p]++;
            credit_pulses[p]++;
            if (credit_pulses[p] == 1) begin
              first_credit_edge[p] = cycle;
              probe_armed = 1;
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

          // a stop with a hold time passes each flit on exactly that many edges after it arrived
          if (hold_cycles[p] > 0) begin
            if (rsp_valid[p]) arrival_edges[p].push_back(cycle);
            if (arrival_edges[p].size() > 0 && arrival_edges[p][0] + hold_cycles[p] <= cycle) begin
              void'(arrival_edges[p].pop_front());
              occupancy[p]--;
              owed[p]++;
            end
          end else if (occupancy[p] > 0 && pick(100) < drain_percent[p]) begin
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
    function int issue_flit(int port, logic [63:0] flit, bit grouped = 0, bit first = 0);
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
      record.executed = 0;
      record.grouped = grouped;
      record.cfg = flit[23:20] == OP_CFG;
      record.bank_request = uses_bank(flit);
      record.bank = line_bank(flit[63:24]);
      record.set = flit[30:24];
      record.failover = 0;
      record.uncorrectable = 0;
      record.retry = 0;
      record.update = 0;
      record.primary_writes = 0;
      record.overtaken = -1;
      record.overtaken_same = -1;
      record.resent_as = -1;
      record.reserved = 0;
      requests[id] = record;
      pending_id[port * 4096 + txn] = id;
      if (first) begin
        outstanding[port].insert(outstanding[port].size() - send_queue[port].size(), id);
        send_queue[port].push_front(flit);
        send_id[port].push_front(id);
      end else begin
        outstanding[port].push_back(id);
        send_queue[port].push_back(flit);
        send_id[port].push_back(id);
      end
      if (record.bank_request) set_busy[port][record.bank * SETS + record.set]++;
      if (record.cfg && flit[63] && flit[59:56] == REG_INJECT && flit[24]) begin
        inject_mask[flit[34:29]] = 1;
        if (flit[41]) inject_mask[flit[40:35]] = 1;
      end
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
      if (actions.size() > 0) return 1;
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
      actions.delete();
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
      request_t a;
      request_t b;
      foreach (ids[i]) begin
        if (!requests[ids[i]].answered) begin
          report_missing(ids[i]);
          return;
        end
      end
      flush_deferred();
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
            problem = trial.execute(requests[order[i]].port, requests[order[i]].flit, requests[order[i]].answer,
                                    requests[order[i]].victim);
            requests[order[i]].failover = trial.last_failover;
            requests[order[i]].uncorrectable = trial.last_uncorrectable;
            requests[order[i]].update = trial.last_update;
            if (problem != "") problem = $sformatf("%s: %s", describe_request(requests[order[i]].port, requests[order[i]].flit), problem);
          end
        end
        if (problem == "") begin
          matched = 1;
          model = trial;
          restart_model(0);
          foreach (ids[i]) begin
            requests[ids[i]].executed = 1;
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
          requests[ids[i]].executed = 1;
        end
      end
    endfunction

    // white-box probes
    // every mirror row write must carry the word last written to its primary row, in an earlier cycle and after the
    // previous mirror write of that row; bits that injection may have flipped in either copy are not compared
    function void sram_write(int bank, string way, int row, logic [63:0] word, realtime now);
      string key;
      probe_seen = 1;
      if (!probe_armed) return;
      key = $sformatf("%0d %s %0d", (row < 128) ? bank : bank ^ 3, way, row % 128);
      if (row < 128) begin
        // the two probes of one edge run in either order, so a mirror write seen first is caught here
        if (mirror_time.exists(key) && mirror_time[key] == now) begin
          fail($sformatf("mirror row %0d of bank %0d (%s) written in the cycle of its primary write", 128 + row, bank ^ 3, way));
        end
        primary_word[key] = word;
        primary_time[key] = now;
        probe_primary_writes++;
        return;
      end
      probe_mirror_writes++;
      if (!primary_time.exists(key)) begin
        fail($sformatf("mirror row %0d of bank %0d (%s) written with %016h before any write of its primary row in bank %0d", row, bank,
                       way, word, bank ^ 3));
      end else if (primary_time[key] >= now) begin
        fail($sformatf("mirror row %0d of bank %0d (%s) written in the cycle of its primary write", row, bank, way));
      end else if (mirror_time.exists(key) && mirror_time[key] >= primary_time[key]) begin
        fail($sformatf("mirror row %0d of bank %0d (%s) written with %016h again before a new write of its primary row", row, bank,
                       way, word));
      end else if (((primary_word[key] ^ word) & ~inject_mask) != 0) begin
        fail($sformatf("mirror row %0d of bank %0d (%s) written with %016h, not the word %016h of its primary row in bank %0d", row,
                       bank, way, word, primary_word[key], bank ^ 3));
      end
      mirror_time[key] = now;
    endfunction

    function void bank_command(int bank, int kind);
      probe_seen = 1;
      commands[bank][kind]++;
    endfunction

    // a cycle with a failover waiting in a table, and whether one was taken while another waited behind it
    function void failover_wait(int table_number, bit take, int waiting);
      failover_probe_seen = 1;
      failover_waits[table_number]++;
      if (take && waiting >= 2) failover_deep_takes[table_number]++;
    endfunction

    function int deep_take_total();
      int total;
      total = 0;
      foreach (failover_deep_takes[b]) total += failover_deep_takes[b];
      return total;
    endfunction

    function int command_total(int kind);
      int total;
      total = 0;
      for (int b = 0; b < BANKS; b++) total += commands[b][kind];
      return total;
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
          0: opcode = 4'(5 + pick(10));
          1: begin
            opcode = 4'(pick(5));
            source = CLUSTERS + pick(8);
          end
          default: opcode = (port == 0) ? 4'(5 + pick(10)) : OP_CFG;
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
      end else if (roll >= 97) begin
        opcode = OP_VICTIM_DONE;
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

    // sustained traffic: every fourth request of a port modifies its entry, as the model's state shows it when the
    // request is made, and the others are lookups; a modifying request goes only to a set that nothing is in flight for
    function bit make_workload_request(int port);
      logic [39:0] line;
      logic [3:0] opcode;
      logic [23:0] sharers;
      logic [23:0] mask;
      int source;
      int bank;
      int set;
      int way;
      bit modify;
      bit found;
      modify = gen_issued[port] % 4 == 3;
      found = 0;
      for (int tries = 0; tries < 8 && !found; tries++) begin
        bank = pick(BANKS);
        set = pick(gen_set_count) * (SETS / gen_set_count);
        line = make_line(bank, set, gen_tags[pick(gen_tags.size())]);
        found = set_free(port, bank, set, modify) && !(modify && model.victim_held(line));
      end
      if (!found) return 0;
      source = pick(CLUSTERS);
      opcode = OP_LOOKUP;
      if (modify) begin
        way = model.find_way(line);
        if (way < 0) begin
          opcode = pick(2) ? OP_READ_SHARED : OP_READ_UNIQUE;
        end else begin
          sharers = model.sharers_of(line);
          mask = 24'd1 << source;
          if (pick(2) == 0 && sharers != 0) begin
            opcode = OP_EVICT;
            while (!sharers[source]) source = (source + 1) % CLUSTERS;
          end else if ((sharers & mask) == 0) begin
            opcode = OP_READ_SHARED;
          end else begin
            opcode = OP_READ_UNIQUE;
            source = (source + 1 + pick(CLUSTERS - 1)) % CLUSTERS;
          end
        end
      end
      void'(issue(port, opcode, source, line));
      gen_issued[port]++;
      return 1;
    endfunction

    function void generate_traffic();
      for (int p = 0; p < PORTS; p++) begin
        while (gen_ports[p] && send_queue[p].size() < gen_queue_depth) begin
          if (gen_workload ? !make_workload_request(p) : !make_request(p)) break;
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
      gen_workload = 0;
      gen_ports = 4'hf;
    endfunction

    function void set_drain(int percent);
      for (int p = 0; p < PORTS; p++) drain_percent[p] = percent;
    endfunction

  endclass

  // the bench's scoreboard, for the probes
  sf_scoreboard board;

endpackage
