module barcoo_sf_tb;
  import sf_model_pkg::*;
  import sf_bench_pkg::*;

  localparam int WATCHDOG_CYCLES = 100000;
  localparam int IDLE_TIMEOUT = 3000;

  real period_ns;
  real half_low;
  real half_high;
  logic clk;
  int cycle;
  logic rst_n;
  int reset_left;
  logic rst_n_next;
  bit garbage;
  string test_name;
  int seed;
  sf_scoreboard sb;

  // slice pins
  logic [3:0] req_valid;
  logic [255:0] req_flits;
  wire [3:0] req_credit;
  wire [3:0] rsp_valid;
  wire [159:0] rsp_flits;
  logic [3:0] rsp_credit;
  wire err_irq;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  assign rst_n_next = (reset_left == 0);

`ifdef SF_WHITE_BOX
  bind sf_sram_256x64 sf_write_probe write_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in), .wd_in(wd_in));
  bind sf_bank sf_command_probe command_probe (.clk(clk), .rst_n(rst_n), .cmd_valid(cmd_valid), .cmd_kind(cmd_kind));
  bind sf_xbar_wot sf_failover_probe failover_probe (
    .clk(clk),
    .rst_n(rst_n),
    .failover_request(failover_request),
    .failover_take(failover_take),
    .fifo_count(fifo_count),
    .failover_read_entry(failover_read_entry),
    .failover_read_tag(failover_read_tag),
    .failover_read_opcode(failover_read_opcode),
    .failover_read_source(failover_read_source),
    .failover_read_port(failover_read_port),
    .failover_read_txn(failover_read_txn),
    .failover_read_size(failover_read_size),
    .head_tag(entry_tag[failover_read_entry]),
    .head_opcode(entry_opcode[failover_read_entry]),
    .head_source(entry_source[failover_read_entry]),
    .head_port(entry_port[failover_read_entry]),
    .head_txn(entry_txn[failover_read_entry]),
    .head_size(entry_size[failover_read_entry])
  );
`endif

  barcoo_sf dut (
    .clk(clk),
    .rst_n(rst_n),
    .req0_valid(req_valid[0]),
    .req0_flit(req_flits[63:0]),
    .req0_credit(req_credit[0]),
    .req1_valid(req_valid[1]),
    .req1_flit(req_flits[127:64]),
    .req1_credit(req_credit[1]),
    .req2_valid(req_valid[2]),
    .req2_flit(req_flits[191:128]),
    .req2_credit(req_credit[2]),
    .req3_valid(req_valid[3]),
    .req3_flit(req_flits[255:192]),
    .req3_credit(req_credit[3]),
    .rsp0_valid(rsp_valid[0]),
    .rsp0_flit(rsp_flits[39:0]),
    .rsp0_credit(rsp_credit[0]),
    .rsp1_valid(rsp_valid[1]),
    .rsp1_flit(rsp_flits[79:40]),
    .rsp1_credit(rsp_credit[1]),
    .rsp2_valid(rsp_valid[2]),
    .rsp2_flit(rsp_flits[119:80]),
    .rsp2_credit(rsp_credit[2]),
    .rsp3_valid(rsp_valid[3]),
    .rsp3_flit(rsp_flits[159:120]),
    .rsp3_credit(rsp_credit[3]),
    .err_irq(err_irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    half_low = $floor(period_ns * 500.0) / 1000.0;
    half_high = period_ns - half_low;
    clk = 0;
    forever begin
      #(half_low) clk = 1;
      #(half_high) clk = 0;
    end
  end

  // mesh stops and reset, at the rising edge
  always @(posedge clk) begin
    logic [3:0] drive_valid;
    logic [255:0] drive_flits;
    logic [3:0] drive_credit;
    cycle++;
    rst_n <= rst_n_next;
    if (reset_left > 0) reset_left--;
    if (cycle > WATCHDOG_CYCLES) begin
      sb.fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, WATCHDOG_CYCLES));
      $display("BENCH FAIL");
      $finish;
    end
    if (garbage) begin
      req_valid <= 4'($urandom);
      rsp_credit <= 4'($urandom);
      req_flits <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end else begin
      sb.cycle = cycle;
      sb.clock_edge(rst_n, rst_n_next, req_valid, req_credit, rsp_valid, rsp_flits, err_irq, scan_out, drive_valid,
                    drive_flits, drive_credit);
      req_valid <= drive_valid;
      req_flits <= drive_flits;
      rsp_credit <= drive_credit;
    end
  end

  task automatic tick(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_answered(int id, int limit = IDLE_TIMEOUT);
    int waited;
    waited = 0;
    while (!sb.answered(id) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    sb.report_missing(id);
  endtask

  task automatic wait_idle(int settle = 4, int limit = IDLE_TIMEOUT);
    int waited;
    waited = 0;
    while (sb.busy() && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (sb.busy()) sb.report_unanswered();
    tick(settle);
    sb.flush_deferred();
  endtask

  task automatic run(input int port, input logic [3:0] opcode, input int source, input logic [39:0] line,
                     output int id, input int settle = 2);
    id = sb.issue(port, opcode, source, line);
    wait_answered(id);
    tick(settle);
  endtask

  task automatic timed(input int port, input logic [3:0] opcode, input int source, input logic [39:0] line,
                       input int limit, inout int worst);
    int id;
    run(port, opcode, source, line, id);
    sb.check_latency(id, limit, worst);
  endtask

  task automatic cfg_write(int index, logic [23:0] data);
    int id;
    id = sb.issue_cfg(1, index, data);
    wait_answered(id);
    tick(2);
  endtask

  task automatic cfg_read(int index);
    int id;
    id = sb.issue_cfg(0, index, '0);
    wait_answered(id);
    tick(2);
  endtask

  task automatic inject(int bank, int copies, int first, int second, bit both_bits);
    int id;
    id = sb.issue_inject(bank, copies, first, second, both_bits);
    wait_answered(id);
    tick(2);
  endtask

  task automatic check_irq(string where);
    tick(4);
    if (err_irq !== sb.model.irq()) sb.fail($sformatf("%s: err_irq %b, expected %b", where, err_irq, sb.model.irq()));
  endtask

  task automatic apply_reset();
    @(negedge clk);
    reset_left = 8;
    tick(9);
    sb.restart_model(1);
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (waited < 320 && !sb.credits_full()) begin
      @(negedge clk);
      waited++;
    end
    for (int p = 0; p < PORTS; p++) begin
      if (sb.eighth_credit_edge[p] < 0 || sb.eighth_credit_edge[p] - sb.release_edge > 307) begin
        sb.fail($sformatf("port %0d returned %0d request credits by %0d cycles after reset, expected 8 by 307", p,
                          sb.credit_pulses[p], sb.cycle - sb.release_edge));
      end
    end
    tick(4);
  endtask

  task automatic check_group(int ids[$]);
    foreach (ids[i]) wait_answered(ids[i]);
    sb.check_group(ids);
  endtask

  task automatic traffic(int cycles);
    repeat (cycles) begin
      sb.generate_traffic();
      @(negedge clk);
    end
  endtask

  // the lowest way of a fresh set, uncorrectable in both copies, so that every miss of the set fails over
  task automatic damage_both(int bank, int set, int number);
    int id;
    id = sb.issue_inject(bank, 3, set % 29, 33 + set % 31, 1);
    id = sb.issue(0, OP_READ_UNIQUE, 1, sb.line_of(bank, set, number));
  endtask

  // one flipped bit at every position, in the own and the mirror rows of a bank
  // the flipped line is read back through each way's decoder in turn, and a miss of the set
  // fails over past the damaged way, so it reads the flipped mirror word as well
  task automatic sweep_injection(int bank);
    int id;
    int damaged_way;
    logic [39:0] kept [9];
    logic [39:0] absent;
    for (int i = 0; i < 9; i++) kept[i] = sb.line_of(bank, 110 + bank, 3000 + 16 * bank + i);
    absent = sb.line_of(bank, 110 + bank, 3012 + 16 * bank);
    damaged_way = 9 - 2 * bank;
    cfg_write(REG_ERROR_CONTROL, 2);
    for (int w = 0; w < WAYS; w++) begin
      if (w == damaged_way) begin
        damage_both(bank, 110 + bank, 3013 + 16 * bank);
      end else begin
        id = sb.issue(0, OP_READ_UNIQUE, 2, kept[w < damaged_way ? w : w - 1]);
      end
    end
    for (int position = 0; position < 64; position++) begin
      id = sb.issue_inject(bank, 3, position, 0, 0);
      id = sb.issue(0, OP_READ_UNIQUE, 2 + position % 2, kept[position % 9]);
      id = sb.issue(0, OP_LOOKUP, 0, kept[position % 9]);
      id = sb.issue(0, OP_LOOKUP, 0, absent);
      if (position % 8 == 7) id = sb.issue_cfg(0, REG_ERROR_COUNT, '0);
    end
    wait_idle(4);
    cfg_write(REG_ERROR_CONTROL, 2);
  endtask

  // every ordering table filled at once, with failovers of one- and two-flit requests held in it
  // the damaged way differs between sets, so a table entry that keeps the bad ways of an older request is seen
  task automatic fill_tables(int rounds);
    int id;
    sb.model.strict_victim = 0;
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < 8; k++) begin
        for (int w = 0; w < k % 4; w++) id = sb.issue(0, OP_READ_UNIQUE, 1, sb.line_of(b, 64 + k, 3140 + 32 * b + 4 * k + w));
        damage_both(b, 64 + k, 3100 + 8 * b + k);
      end
    end
    wait_idle(4);
    for (int round = 0; round < rounds; round++) begin
      for (int k = 0; k < 8; k++) begin
        for (int b = 0; b < BANKS; b++) begin
          logic [39:0] line;
          if (k < (round + b) % 9 || round >= rounds - 8) begin
            line = sb.line_of(b, 64 + k, 3200 + round);
          end else begin
            line = sb.line_of(b, 72 + k, 3300 + 40 * b + sb.pick(24));
          end
          if (round < rounds - 8) begin
            id = sb.issue((k + b + round) % PORTS, 4'(sb.pick(4)), sb.pick(CLUSTERS), line);
          end else if (b == round % BANKS || round >= rounds - 4) begin
            // one-flit requests only, so that no port runs out of response reservations
            id = sb.issue((k + b + round) % PORTS, (sb.pick(2) == 0) ? OP_LOOKUP : OP_EVICT, sb.pick(CLUSTERS), line);
          end
        end
      end
      wait_idle(2);
    end
    cfg_read(REG_ERROR_COUNT);
    cfg_write(REG_ERROR_CONTROL, 2);
  endtask

  // failovers while older answers of other banks wait for response credits; every answer must still come once
  task automatic failover_first(int rounds);
    int id;
    int ids[$];
    int worst;
    worst = 0;
    sb.model.strict_victim = 0;
    for (int b = 0; b < BANKS; b++) damage_both(b, 96, 3400 + b);
    wait_idle(4);
    for (int w = 0; w < WAYS; w++) begin
      for (int b = 0; b < BANKS; b++) begin
        for (int k = 0; k < 8; k++) id = sb.issue(k % PORTS, OP_READ_UNIQUE, w, sb.line_of(b, 104 + k, 4000 + 16 * w + k));
      end
    end
    wait_idle(4);
    for (int round = 0; round < rounds; round++) begin
      int port;
      int bank;
      int older;
      port = round % PORTS;
      bank = (round / PORTS + port) % BANKS;

      // eight answer flits fill the mesh stop, the rest wait in the slice, then one to three failovers
      // from round 8 on the older answers are evictions, whose second slots last held answers of the failover's bank
      // and whose writes stay out of the banks that the failover uses
      older = (round % 2 || round >= 8) ? 16 : 12;
      if (round >= 8) begin
        for (int i = 0; i < 16 + (round / PORTS) % 4; i++) id = sb.issue(port, OP_LOOKUP, 0, sb.line_of(bank, 100 + i % 4, 3900 + i));
        wait_idle(2);
      end
      sb.drain_percent[port] = 0;
      if (round >= 8) begin
        for (int i = 0; i < 8; i++) id = sb.issue(port, OP_READ_SHARED, 8, sb.line_of(bank ^ 1, 104 + i, 5000 + 16 * round + i));
      end else begin
        for (int i = 0; i < older; i++) id = sb.issue(port, OP_LOOKUP, 0, sb.line_of(bank ^ 3, 97 + i % 8, 3500 + i));
      end
      while (sb.requests[id].send_edge < 0) tick();
      tick(20);
      ids.delete();
      ids.push_back(sb.issue(port, (round % 4 < 2) ? OP_READ_UNIQUE : OP_LOOKUP, 5, sb.line_of(bank, 96, 3600 + round)));
      if (older == 12) begin
        ids.push_back(sb.issue(port, OP_LOOKUP, 6, sb.line_of(bank ^ 1, 96, 3700 + round)));
        ids.push_back(sb.issue(port, OP_READ_SHARED, 7, sb.line_of(bank ^ 2, 96, 3800 + round)));
      end
      while (sb.requests[ids[0]].send_edge < 0) tick();
      while (sb.cycle < sb.requests[ids[0]].send_edge + 9 + round % 3) tick();

      // credits come back about when the failovers finish
      sb.drain_percent[port] = 100;
      wait_idle(2);
      foreach (ids[i]) begin
        if (sb.latency(ids[i]) > worst) worst = sb.latency(ids[i]);
      end
    end
    $display("failovers behind waiting answers: %0d cycles at most", worst);
    cfg_read(REG_ERROR_COUNT);
    cfg_write(REG_ERROR_CONTROL, 2);
  endtask

  // a failover answer never passes older answers of its own bank, which the scoreboard checks
  task automatic failover_behind_own_bank(int rounds);
    int id;
    for (int round = 0; round < rounds; round++) begin
      int port;
      int bank;
      port = round % PORTS;
      bank = (round / PORTS + 1) % BANKS;
      sb.drain_percent[port] = 0;
      for (int i = 0; i < 16 + round % 3; i++) begin
        id = sb.issue(port, OP_LOOKUP, 0, sb.line_of((i % 2) ? bank : bank ^ 3, 97 + i % 8, 3500 + i));
      end
      while (sb.requests[id].send_edge < 0) tick();
      tick(20);
      id = sb.issue(port, OP_LOOKUP, 5, sb.line_of(bank, 96, 5700 + round));
      while (sb.requests[id].send_edge < 0) tick();
      tick(9 + round % 3);
      sb.drain_percent[port] = 100;
      wait_idle(2);
    end
  endtask

  // the same on every port, with the failover's bank and its place among the waiting answers moving on each round
  task automatic failover_ring();
    int id;
    for (int round = 0; round < 16 * PORTS; round++) begin
      int port;
      int bank;
      port = round / 16;
      bank = (round + port) % BANKS;
      sb.drain_percent[port] = 0;
      for (int i = 0; i < 16; i++) id = sb.issue(port, OP_LOOKUP, 0, sb.line_of((i % 2) ? bank : bank ^ 3, 97 + i % 8, 3500 + i));
      while (sb.requests[id].send_edge < 0) tick();
      tick(20);
      id = sb.issue(port, OP_LOOKUP, 5, sb.line_of(bank, 96, 5800 + round));
      while (sb.requests[id].send_edge < 0) tick();
      tick(9 + round % 3);
      sb.drain_percent[port] = 100;
      wait_idle(2);
    end
  endtask

  // failovers while eviction answers of every bank wait for response credits, with the pair banks rotating
  // and the number of answers before them moving on by one each round
  task automatic failover_past_pairs();
    int id;
    int worst;
    int tail [PORTS];
    int pair_sets [4];
    int pairs [4];
    worst = 0;
    pair_sets = '{113, 114, 115, 117};
    foreach (tail[p]) tail[p] = 0;
    sb.model.strict_victim = 0;
    for (int b = 0; b < BANKS; b++) begin
      damage_both(b, 95, 9690 + b);
      tail[0] += 3;
    end
    wait_idle(4);
    for (int b = 0; b < BANKS; b++) begin
      foreach (pair_sets[j]) begin
        for (int w = 0; w < WAYS; w++) begin
          id = sb.issue(b, OP_READ_UNIQUE, w, sb.line_of(b, pair_sets[j], 9650 + 10 * j + w));
          tail[b] += 2;
        end
      end
    end
    wait_idle(4);
    for (int p = 0; p < PORTS; p++) begin
      for (int round = 0; round < 16; round++) begin
        int half;
        int failover_bank;
        half = ((tail[p] + 9) % 16) / 2;
        failover_bank = (half + 1) % BANKS;

        // every slot last holds an answer of the failover's bank
        for (int i = 0; i < 16; i++) id = sb.issue(p, OP_LOOKUP, 0, sb.line_of(failover_bank, 6 + 8 * i, 9700 + i));
        wait_idle(2);

        // eight flits of another bank fill the mesh stop, four eviction answers wait, then the failover
        sb.drain_percent[p] = 0;
        for (int i = 0; i < 8; i++) id = sb.issue(p, OP_LOOKUP, 0, sb.line_of(half, 6 + 8 * i, 9720 + i));
        for (int j = 0; j < 4; j++) begin
          pairs[j] = sb.issue(p, OP_READ_SHARED, 9, sb.line_of((half + 2 * j) % BANKS, pair_sets[j], 9800 + 64 * p + 4 * round + j));
        end
        while (sb.requests[pairs[3]].send_edge < 0) tick();
        tick(20);
        id = sb.issue(p, OP_LOOKUP, 5, sb.line_of(failover_bank, 95, 9900 + 16 * p + round));
        while (sb.requests[id].send_edge < 0) tick();
        while (sb.cycle < sb.requests[id].send_edge + 10) tick();
        sb.drain_percent[p] = 100;
        wait_idle(2);
        if (sb.latency(id) > worst) worst = sb.latency(id);
        tail[p] += 33;
      end
    end
    $display("failovers past waiting eviction answers: %0d cycles at most", worst);
  endtask

  // failover answers that arrive while eviction answers stream out wait for the second flit of a pair
  task automatic failover_between_pairs(int rounds);
    int id;
    for (int round = 0; round < rounds; round++) begin
      int port;
      int bank;
      port = round % PORTS;
      bank = (round / PORTS) % BANKS;
      for (int i = 0; i < 8; i++) begin
        if (i == 2 + round % 5) id = sb.issue(port, OP_LOOKUP, 5, sb.line_of(bank, 96, 5600 + round));
        id = sb.issue(port, OP_READ_SHARED, 9, sb.line_of(bank ^ 1, 104 + i, 6000 + 16 * round + i));
      end
      wait_idle(2);
    end
  endtask

  // local answers held in the request queue while response credits are withheld, then released together
  task automatic local_pileup(int rounds);
    int id;
    for (int round = 0; round < rounds; round++) begin
      int port;
      port = round % PORTS;
      sb.drain_percent[port] = 0;
      for (int i = 0; i < 16 + round % 3; i++) id = sb.issue(port, OP_LOOKUP, 0, sb.line_of(i % BANKS, 98, 4300 + i));
      tick(40);
      // a fixed mix of local and bank requests first, then random mixes
      for (int i = 0; i < 8; i++) begin
        if ((round < 8) ? (8'b11010100 >> (7 - i)) & 1 : sb.pick(2)) begin
          id = sb.issue(port, 4'(5 + sb.pick(10)), 1, sb.line_of(0, 98, 4400 + i));
        end else begin
          id = sb.issue(port, OP_LOOKUP, 0, sb.line_of(sb.pick(BANKS), 99, 4400 + i));
        end
      end
      tick(30);
      sb.drain_percent[port] = 100;
      wait_idle(2);
    end
  endtask

  // way-disable masks of all four banks at once
  task automatic disable_ways(logic [WAYS-1:0] disabled);
    int id;
    for (int b = 0; b < BANKS; b++) id = sb.issue_cfg(1, REG_WAY_DISABLE0 + b, 24'(disabled));
    wait_answered(id);
    tick(1);
  endtask

  // single-bit correction at every bit position of the chosen ways of one bank
  // ten lines fill an empty set in way order, and each injection lands on the next update of one line,
  // which the following update reads back through the corrected word; positions 24 and 25, the state,
  // are damaged once in a shared and once in a unique entry
  task automatic sweep_positions(int bank, int set, int first_way, int last_way);
    int id;
    int position;
    logic [39:0] lines [WAYS];
    if (!sb.model.enable) cfg_write(REG_CONTROL, 1);
    cfg_write(REG_WAY_DISABLE0 + bank, 0);
    for (int w = 0; w < WAYS; w++) begin
      lines[w] = sb.line_of(bank, set, 9000 + 16 * bank + w);
      id = sb.issue(0, OP_READ_UNIQUE, 1, lines[w]);
    end
    wait_idle(2);
    for (int w = first_way; w <= last_way; w++) begin
      for (int k = 0; k < 66; k++) begin
        position = (k < 64) ? k : 25 - (k - 64);
        id = sb.issue_inject(bank, 1, position, 0, 0);
        id = sb.issue(0, (k % 2 == 0) ? OP_READ_SHARED : OP_READ_UNIQUE, (k % 2 == 0) ? 3 : 1, lines[w]);
      end
      id = sb.issue(0, OP_LOOKUP, 0, lines[w]);
      wait_idle(2);
    end
    cfg_write(REG_ERROR_CONTROL, 2);
  endtask

  // single-bit correction in the mirror copy, read by failovers
  // a double error in the primary copy of one disabled way makes every miss of the set fail over, and with
  // one other way enabled each allocation evicts it, so that the victim's sharers and address come from
  // the corrected mirror word that the allocation before it wrote
  task automatic sweep_mirror(int bank, int set, int bad_way, int first_way, int last_way);
    int id;
    int number;
    logic [39:0] lines [WAYS];
    if (!sb.model.enable) cfg_write(REG_CONTROL, 1);
    cfg_write(REG_WAY_DISABLE0 + bank, 0);
    for (int w = 0; w < WAYS; w++) begin
      lines[w] = sb.line_of(bank, set, 9000 + 16 * bank + w);
      id = sb.issue(0, OP_READ_UNIQUE, 1, lines[w]);
    end
    wait_idle(2);
    inject(bank, 1, 5, 40, 1);
    run(0, OP_READ_SHARED, 2, lines[bad_way], id);
    number = 0;
    for (int w = first_way; w <= last_way; w++) begin
      cfg_write(REG_WAY_DISABLE0 + bank, 24'(~(WAYS'(1) << w)));
      for (int k = 0; k <= 64; k++) begin
        if (k < 64) id = sb.issue_inject(bank, 2, k, 0, 0);
        id = sb.issue(0, OP_READ_UNIQUE, 1 + k % 8, sb.line_of(bank, set, 9400 + number));
        number++;
      end
      wait_idle(2);
    end
    cfg_write(REG_WAY_DISABLE0 + bank, 0);
    cfg_write(REG_ERROR_CONTROL, 2);
  endtask

  // the failover log names the lowest uncorrectable way of the primary, for every way of every bank
  // way 9 is damaged as well while a lower way is tested, and each failover repairs the lowest damaged way
  task automatic failover_ways(int set);
    int id;
    bit shared_now [BANKS][WAYS];
    logic [39:0] absent;
    for (int b = 0; b < BANKS; b++) begin
      cfg_write(REG_WAY_DISABLE0 + b, 0);
      for (int w = 0; w < WAYS; w++) begin
        id = sb.issue(b, OP_READ_UNIQUE, 1, sb.line_of(b, set, 9500 + w));
        shared_now[b][w] = 0;
      end
    end
    wait_idle(2);
    for (int b = 0; b < BANKS; b++) begin
      absent = sb.line_of(b, set, 9520);
      for (int w = 0; w < WAYS; w++) begin
        for (int d = 0; d < 2; d++) begin
          int way;
          way = d ? w : WAYS - 1;
          if (d == 0 && w == WAYS - 1) continue;
          inject(b, 1, 3 + w, 40 + d, 1);
          run(0, shared_now[b][way] ? OP_READ_UNIQUE : OP_READ_SHARED, shared_now[b][way] ? 1 : 2,
              sb.line_of(b, set, 9500 + way), id);
          shared_now[b][way] = !shared_now[b][way];
        end
        cfg_write(REG_ERROR_CONTROL, 2);
        run(0, OP_LOOKUP, 0, absent, id);
        cfg_read(REG_ERROR_FIRST);
        if (w < WAYS - 1) run(0, OP_LOOKUP, 0, absent, id);
      end
    end
    cfg_write(REG_ERROR_CONTROL, 2);
  endtask

  // the uncorrectable event names the lowest uncorrectable way of the primary, for every way of every bank
  // the failover event of the same lookup is logged first, so a clear is sent on port 0 a little
  // later each time until it lands between the two events and the uncorrectable event is read back
  task automatic uncorrectable_ways(int set);
    int id;
    int ids[$];
    int landed_delay [BANKS];
    logic [39:0] absent;
    logic [39:0] answer;
    logic [16:0] failover_record;
    logic [16:0] uncorrectable_record;
    for (int b = 0; b < BANKS; b++) begin
      landed_delay[b] = 0;
      // the primary of way 9 is damaged as well above each lower way, first, since a miss in a set
      // with a way lost in both copies allocates nothing
      cfg_write(REG_WAY_DISABLE0 + b, 24'(~(WAYS'(1) << (WAYS - 1))));
      for (int w = 0; w < WAYS - 1; w++) begin
        inject(b, 1, 20 + w, 40 - w, 1);
        run(0, OP_READ_UNIQUE, 1, sb.line_of(b, set + w, 9610 + w), id);
      end
      for (int w = 0; w < WAYS; w++) begin
        cfg_write(REG_WAY_DISABLE0 + b, 24'(~(WAYS'(1) << w)));
        inject(b, 3, 7 + w, 50 - w, 1);
        run(0, OP_READ_UNIQUE, 1, sb.line_of(b, set + w, 9600 + w), id);
      end
      cfg_write(REG_WAY_DISABLE0 + b, 0);
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int w = 0; w < WAYS; w++) begin
        bit landed;
        landed = 0;
        absent = sb.line_of(b, set + w, 9620);
        failover_record = {4'(w), 8'(set + w), 2'(b), 2'(KIND_FAILOVER), 1'b1};
        uncorrectable_record = {4'(w), 8'(set + w), 2'(b), 2'(KIND_UNCORRECTABLE), 1'b1};
        for (int k = 0; k < 24 && !landed; k++) begin
          int delay;
          delay = (landed_delay[b] + k) % 24;
          cfg_write(REG_ERROR_CONTROL, 2);
          id = sb.issue(1 + b % 3, OP_LOOKUP, 0, absent, 1);
          tick(delay);
          ids.delete();
          ids.push_back(sb.issue_flit(0, cfg_flit(1, REG_ERROR_CONTROL, 24'd2, 0), 1));
          ids.push_back(id);
          check_group(ids);

          // read directly: the model logs both events of one lookup together
          id = sb.issue_flit(0, cfg_flit(0, REG_ERROR_FIRST, '0, 0), 1);
          wait_answered(id);
          answer = sb.requests[id].answer;
          if (answer[27:24] != ST_CONFIG || answer[23:17] != 0) begin
            sb.fail($sformatf("ERROR_FIRST read answered %010h", answer));
          end else if (answer[16:0] == uncorrectable_record) begin
            landed = 1;
            landed_delay[b] = delay;
          end else if (answer[16:0] != failover_record && answer[16:0] != 0) begin
            sb.fail($sformatf("ERROR_FIRST %05h after a clear %0d cycles behind a lookup of bank %0d set %0d, way %0d damaged in both copies; expected %05h, %05h or none",
                              answer[16:0], delay, b, set + w, w, failover_record, uncorrectable_record));
            landed = 1;
          end
          tick(2);
        end
        if (!landed) sb.fail($sformatf("no clear landed between the failover and uncorrectable events of bank %0d way %0d", b, w));
      end
      $display("uncorrectable log, bank %0d: clear %0d cycles behind the lookup", b, landed_delay[b]);
    end
    cfg_write(REG_ERROR_CONTROL, 2);
  endtask

  // round-robin victims for every pair of enabled ways, through the search at and above the pointer
  // and through the wrap-around search below it, in one full set of every bank
  task automatic victim_pairs(int set);
    int id;
    int number;
    int left;
    bit upper_left [WAYS][WAYS];
    bit wrap_left [WAYS][WAYS];
    sb.model.strict_victim = 1;
    disable_ways('0);
    for (int b = 0; b < BANKS; b++) begin
      for (int w = 0; w < WAYS; w++) id = sb.issue(b, OP_READ_UNIQUE, 1, sb.line_of(b, set, 9100 + w));
    end
    wait_idle(2);
    left = 0;
    for (int j = 0; j < WAYS; j++) begin
      for (int i = 0; i < WAYS; i++) begin
        upper_left[j][i] = j < i;
        wrap_left[j][i] = j < i && i < WAYS - 1;
        left += upper_left[j][i] + wrap_left[j][i];
      end
    end
    number = 0;
    while (left > 0) begin
      int pointer;
      int low;
      int high;
      logic [WAYS-1:0] enabled;
      pointer = sb.model.pointer[0];
      low = -1;
      high = -1;

      // a pair at or above the pointer, with the ways between the pointer and the pair disabled
      for (int j = pointer; j < WAYS && low < 0; j++) begin
        for (int i = j + 1; i < WAYS && low < 0; i++) begin
          if (upper_left[j][i]) begin
            low = j;
            high = i;
          end
        end
      end
      if (low >= 0) begin
        upper_left[low][high] = 0;
        enabled = (WAYS'(1) << low) | (WAYS'(1) << high) | WAYS'(sb.pick(1 << pointer));
        enabled = enabled | (WAYS'(sb.pick(1 << (WAYS - 1 - high))) << (high + 1));
        left--;
      end else begin
        // a pair below the pointer with nothing enabled at or above it
        for (int j = WAYS - 1; j >= 0 && low < 0; j--) begin
          for (int i = j + 1; i < pointer && low < 0; i++) begin
            if (wrap_left[j][i]) begin
              low = j;
              high = i;
            end
          end
        end
        if (low >= 0) begin
          wrap_left[low][high] = 0;
          enabled = (WAYS'(1) << low) | (WAYS'(1) << high);
          enabled = enabled | (WAYS'(sb.pick(1 << (pointer - 1 - high))) << (high + 1));
          left--;
        end else begin
          // nothing fits this pointer: move it to the top way, or past it
          enabled = (pointer < WAYS - 1) ? WAYS'(1) << (WAYS - 2) : WAYS'(1) << (WAYS - 1);
        end
      end
      disable_ways(~enabled);
      for (int b = 0; b < BANKS; b++) begin
        id = sb.issue(b, (number % 2) ? OP_READ_SHARED : OP_READ_UNIQUE, number % CLUSTERS, sb.line_of(b, set, 9200 + number));
      end
      number++;
      wait_idle(1);
    end
    $display("victim pairs: %0d allocations in every bank", number);
    disable_ways('0);
  endtask

  // the lowest invalid enabled way, for every pair of free ways, with the ways below it valid (first sets)
  // or valid, disabled and invalid behind disabled bits (second sets); one way enabled at a time then
  // evicts or allocates in every set, which shows where each line went
  task automatic free_pairs(int valid_base, int disabled_base);
    int id;
    int pairs;
    int port;
    int low [WAYS*(WAYS-1)/2];
    int high [WAYS*(WAYS-1)/2];
    int filled [WAYS*(WAYS-1)/2];
    logic [WAYS-1:0] enabled;
    sb.model.strict_victim = 1;
    disable_ways('0);
    pairs = 0;
    for (int i = 1; i < WAYS; i++) begin
      for (int j = 0; j < i; j++) begin
        low[pairs] = j;
        high[pairs] = i;
        filled[pairs] = sb.pick(j + 1);
        pairs++;
      end
    end

    // full sets with two ways emptied, then refilled
    for (int t = 0; t < pairs; t++) begin
      for (int b = 0; b < BANKS; b++) begin
        port = (t + b) % PORTS;
        for (int w = 0; w < WAYS; w++) id = sb.issue(port, OP_READ_UNIQUE, 1, sb.line_of(b, valid_base + t, 9300 + w));
        id = sb.issue(port, OP_EVICT, 1, sb.line_of(b, valid_base + t, 9300 + low[t]));
        id = sb.issue(port, OP_EVICT, 1, sb.line_of(b, valid_base + t, 9300 + high[t]));
        id = sb.issue(port, OP_READ_SHARED, 2, sb.line_of(b, valid_base + t, 9310));
        id = sb.issue(port, OP_READ_UNIQUE, 3, sb.line_of(b, valid_base + t, 9311));
        for (int w = 0; w < filled[t]; w++) id = sb.issue(port, OP_READ_UNIQUE, 4, sb.line_of(b, disabled_base + t, 9320 + w));
      end
      if (t % 4 == 3) wait_idle(0);
    end
    wait_idle(1);

    // the pair enabled with a mix below it
    for (int t = 0; t < pairs; t++) begin
      enabled = (WAYS'(1) << low[t]) | (WAYS'(1) << high[t]) | WAYS'(sb.pick(1 << filled[t]));
      enabled = enabled | (WAYS'(sb.pick(1 << (WAYS - 1 - high[t]))) << (high[t] + 1));
      disable_ways(~enabled);
      for (int b = 0; b < BANKS; b++) id = sb.issue(b, OP_READ_UNIQUE, 5, sb.line_of(b, disabled_base + t, 9330));
      wait_idle(1);
    end

    // where every line went
    for (int x = 0; x < WAYS; x++) begin
      disable_ways(~(WAYS'(1) << x));
      for (int t = 0; t < pairs; t++) begin
        for (int b = 0; b < BANKS; b++) begin
          id = sb.issue((t + b) % PORTS, OP_READ_UNIQUE, 6, sb.line_of(b, valid_base + t, 9340 + x));
          id = sb.issue((t + b + 1) % PORTS, OP_READ_SHARED, 7, sb.line_of(b, disabled_base + t, 9340 + x));
        end
      end
      wait_idle(1);
    end
    disable_ways('0);
  endtask

  // a request that enters queue slot k (4 to 7) while k - 3 older requests leave joins the window at once,
  // and in that first cycle it must ask for its own bank, not for the bank of the slot's previous request
  // k lookups wait in slots 0 to k-1 behind updates of their sets that the other ports send in one cycle,
  // and the first k - 3 of them, one per bank, leave together when the updates retire. The new request,
  // a hit in bank 1 after a request of bank 3 in the same slot, is sent one cycle earlier in each pass.
  // Its answer time falls with it until it arrives with the leaving lookups or before, and the sweep
  // must reach that point
  task automatic window_arrivals(int base);
    int id;
    int start;
    int released;
    int answer;
    int first_answer;
    int previous_answer;
    int updates;
    logic [39:0] hit_line;
    sb.model.strict_victim = 0;
    updates = 0;
    for (int b = 0; b < BANKS; b++) run(b, OP_READ_UNIQUE, 1, sb.line_of(b, base + b, 9400 + b), id, 0);
    hit_line = sb.line_of(1, base + 4, 9410);
    run(0, OP_READ_UNIQUE, 1, hit_line, id, 0);
    wait_idle(2);
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 4; k < 8; k++) begin
        released = k - 3;
        first_answer = -1;
        previous_answer = -1;
        answer = -1;

        // the first pass puts a request of bank 3 into slot k, then the new request arrives at 23 down to k + 1
        for (int arrival = 24; arrival > k; arrival--) begin
          start = sb.cycle;
          updates++;

          // updates from the other ports, and from this port for the fourth bank, alternating the sharer
          for (int i = 0; i < released; i++) begin
            id = sb.issue((i < 3) ? (p + 1 + i) % PORTS : p, OP_READ_UNIQUE, 2 + updates % 2, sb.line_of(i, base + i, 9400 + i));
          end
          tick(1);
          for (int j = 0; j < k; j++) begin
            id = sb.issue(p, OP_LOOKUP, 0, sb.line_of((j < released) ? j : 0, base + ((j < released) ? j : 0), 9420 + j));
          end
          if (arrival == 24) begin
            id = sb.issue(p, OP_LOOKUP, 0, sb.line_of(3, base + 5, 9430));
          end else begin
            while (sb.cycle < start + arrival) tick();
            id = sb.issue(p, OP_LOOKUP, 0, hit_line);
          end
          wait_idle(2);
          if (arrival < 24) begin
            previous_answer = answer;
            answer = sb.requests[id].answer_edge - start;
            if (first_answer < 0) first_answer = answer;
          end
        end
        if (!(first_answer > answer && answer == previous_answer)) begin
          sb.fail($sformatf("port %0d slot %0d: answers at %0d, %0d and %0d cycles do not show the new request arriving with the leaving lookups",
                            p, k, first_answer, previous_answer, answer));
        end
      end
    end
    $display("window arrivals: slots 4 to 7 of every port");
  endtask

  // an uncontended failover, answered in 18 to 20 cycles
  task automatic timed_failover(input int port, input logic [3:0] opcode, input int source, input logic [39:0] line,
                                inout int worst, inout int best);
    int id;
    run(port, opcode, source, line, id);
    sb.check_latency(id, 20, worst);
    if (!sb.requests[id].failover) begin
      sb.fail($sformatf("%s was not served from the mirror copy", describe_request(port, sb.requests[id].flit)));
    end else if (sb.answered(id)) begin
      if (sb.latency(id) < 18) sb.fail($sformatf("%s failover answered in %0d cycles, expected 18 to 20",
                                                 describe_request(port, sb.requests[id].flit), sb.latency(id)));
      if (sb.latency(id) < best) best = sb.latency(id);
    end
  endtask

  // a set filled with its ten ways from one port
  task automatic fill_set(int port, int bank, int set, int number);
    int id;
    for (int w = 0; w < WAYS; w++) id = sb.issue(port, OP_READ_UNIQUE, w, sb.line_of(bank, set, number + w));
    wait_idle(1);
  endtask

  // an allocation into a full set, answered evicted, and its victim line
  task automatic evict_one(input int port, input int bank, input int set, input int number, output logic [39:0] victim);
    int id;
    run(port, OP_READ_SHARED, 20, sb.line_of(bank, set, number), id, 0);
    victim = sb.requests[id].victim;
    expect_status(id, ST_EVICTED);
  endtask

  task automatic expect_status(int id, logic [3:0] status);
    if (sb.answered(id) && sb.requests[id].answer[27:24] != status) begin
      sb.fail($sformatf("%s answered %s, expected %s", describe_request(sb.requests[id].port, sb.requests[id].flit),
                        status_name(sb.requests[id].answer[27:24]), status_name(status)));
    end
  endtask

  task automatic expect_answer(int id, logic [3:0] status, logic [23:0] sharers);
    expect_status(id, status);
    if (sb.answered(id) && sb.requests[id].answer[27:24] == status && sb.requests[id].answer[23:0] != sharers) begin
      sb.fail($sformatf("%s answered %s with sharers %06h, expected %06h", describe_request(sb.requests[id].port, sb.requests[id].flit),
                        status_name(status), sb.requests[id].answer[23:0], sharers));
    end
  endtask

  task automatic expect_victim(int id, logic [39:0] line);
    if (sb.answered(id) && sb.requests[id].answer[27:24] == ST_EVICTED && sb.requests[id].victim != line) begin
      sb.fail($sformatf("%s evicted %010h, expected %010h", describe_request(sb.requests[id].port, sb.requests[id].flit),
                        sb.requests[id].victim, line));
    end
  endtask

  // failover events in ERROR_COUNT, read on port 0
  task automatic read_failovers(output int count);
    int id;
    id = sb.issue_cfg(0, REG_ERROR_COUNT, '0);
    wait_answered(id);
    count = int'(sb.requests[id].answer[15:8]);
    tick(2);
  endtask

  task automatic victim_done(int port, logic [39:0] line);
    int id;
    run(port, OP_VICTIM_DONE, 0, line, id, 0);
    expect_status(id, ST_MISS);
  endtask

  task automatic agents(bit on);
    sb.agent_victims = on;
    sb.agent_resend = on;
  endtask

  // the mesh stop keeps the next flits it receives, once it has passed on the ones it holds
  task automatic hold_credits(int port);
    while (sb.occupancy[port] > 0) tick();
    sb.drain_percent[port] = 0;
  endtask

  // one mesh credit returned on a port whose mesh stop holds its flits
  task automatic one_credit(int port);
    sb.drain_percent[port] = 100;
    tick(1);
    sb.drain_percent[port] = 0;
  endtask

  // a disabled answer keeps its place among its port's requests to its bank, with the slice disabled and response
  // credits handed out one at a time. Disabled READ_SHARED of bank 1 go through the port's own answer register one
  // by one, and while one is there a VICTIM_DONE of bank 1 behind them waits in queue slot (waiting); a disabled
  // READ_UNIQUE of bank 1 then enters slot (waiting - 2), freed by a VICTIM_DONE of bank 0, and must wait for the
  // VICTIM_DONE's answer. Above slot 5 the VICTIM_DONE of bank 0 would be outside the window and could not leave.
  task automatic disabled_order(int port, int waiting);
    int id;
    hold_credits(port);
    for (int i = 0; i < 8; i++) id = sb.issue(port, OP_LOOKUP, 0, sb.line_of(2, 60, 4500 + i));
    wait_answered(id);
    id = sb.issue(port, OP_READ_SHARED, 1, sb.line_of(1, 62, 4520));
    tick(4);
    for (int i = 1; i < waiting - 1; i++) id = sb.issue(port, OP_READ_SHARED, 1 + i, sb.line_of(1, 62, 4520 + i));
    id = sb.issue(port, OP_VICTIM_DONE, 0, sb.line_of(0, 61, 4510));
    id = sb.issue(port, OP_VICTIM_DONE, 0, sb.line_of(0, 61, 4511));
    id = sb.issue(port, OP_VICTIM_DONE, 0, sb.line_of(1, 63, 4540));
    id = sb.issue(port, OP_READ_UNIQUE, 2, sb.line_of(1, 64, 4550));
    tick(30);
    for (int i = 0; i < waiting + 4; i++) begin
      one_credit(port);
      tick(8);
    end
    sb.drain_percent[port] = 100;
    wait_idle(2);
  endtask

  // the same order for a disabled request in queue slot 5 behind a VICTIM_DONE of its bank in slot 7. Banks 0 and 2
  // hold four answers each, so that their VICTIM_DONEs wait for answer slots and leave one for each response credit,
  // which the response switch hands to the banks in turn after the own answer register. A disabled request of bank 3
  // holds the own register, and the one in slot 5, of bank 1, takes it over after the VICTIM_DONEs in slots 0 and 1
  // have left; it holds back the VICTIM_DONE of bank 1 in slot 7 from then on. The new request enters slot 5 and joins
  // the window when three more entries have left, one cycle before the own register is free again.
  task automatic disabled_slot_five(int port);
    int id;
    hold_credits(port);
    for (int i = 0; i < 8; i++) id = sb.issue(port, OP_LOOKUP, 0, sb.line_of(2, 60, 4500 + i));
    wait_answered(id);
    for (int i = 0; i < 4; i++) begin
      id = sb.issue(port, OP_VICTIM_DONE, 0, sb.line_of(0, 40 + i, 4560 + i));
      id = sb.issue(port, OP_VICTIM_DONE, 0, sb.line_of(2, 40 + i, 4570 + i));
    end
    tick(30);
    id = sb.issue(port, OP_READ_SHARED, 1, sb.line_of(3, 62, 4580));
    tick(10);

    // slots 0 to 7, then the two that refill slots 0 and 1, and the new request
    id = sb.issue(port, OP_VICTIM_DONE, 0, sb.line_of(0, 44, 4581));
    id = sb.issue(port, OP_VICTIM_DONE, 0, sb.line_of(2, 44, 4582));
    id = sb.issue(port, OP_VICTIM_DONE, 0, sb.line_of(0, 45, 4583));
    id = sb.issue(port, OP_VICTIM_DONE, 0, sb.line_of(2, 45, 4584));
    id = sb.issue(port, OP_READ_SHARED, 2, sb.line_of(0, 46, 4585));
    id = sb.issue(port, OP_READ_SHARED, 3, sb.line_of(1, 62, 4586));
    id = sb.issue(port, OP_VICTIM_DONE, 0, sb.line_of(3, 47, 4587));
    id = sb.issue(port, OP_VICTIM_DONE, 0, sb.line_of(1, 63, 4588));
    id = sb.issue(port, OP_VICTIM_DONE, 0, sb.line_of(0, 48, 4589));
    id = sb.issue(port, OP_VICTIM_DONE, 0, sb.line_of(3, 49, 4590));
    id = sb.issue(port, OP_READ_UNIQUE, 4, sb.line_of(1, 64, 4591));
    tick(30);
    for (int i = 0; i < 7; i++) begin
      one_credit(port);
      tick(12);
    end
    sb.drain_percent[port] = 100;
    wait_idle(2);
  endtask

  // a CFG packet in queue slot 6 of port 0, behind six lookups that wait for answer slots of bank 1, is answered
  // once they have left, with nothing sent after it
  task automatic cfg_behind_six();
    int id;
    hold_credits(0);
    for (int i = 0; i < 8; i++) id = sb.issue(0, OP_LOOKUP, 0, sb.line_of(0, 70 + i, 4600 + i));
    wait_answered(id);
    for (int i = 0; i < 4; i++) id = sb.issue(0, OP_LOOKUP, 0, sb.line_of(1, 70 + i, 4610 + i));
    tick(30);
    for (int i = 0; i < 6; i++) id = sb.issue(0, OP_LOOKUP, 0, sb.line_of(1, 80 + i, 4620 + i));
    id = sb.issue_cfg(0, REG_ERROR_COUNT, '0);
    tick(30);
    sb.drain_percent[0] = 100;
    wait_answered(id, 200);
    wait_idle(2);
  endtask

  // an allocation that enters queue slot 7 of port 0 reserves two answer slots of its bank, so that of three lookups
  // to the bank behind it only two are granted while its evicted answer waits for credits. Port 0's stop is full, and
  // the seven lookups ahead of it wait for bank 1's slots, which four single credits free. Bank 2 has no answer
  // waiting until then, because the response switch would keep the credits for an evicted pair at its head.
  task automatic size_in_slot_seven();
    int id;
    int evicted;
    agents(0);
    cfg_write(REG_WAY_DISABLE0 + 2, 24'h0003fe);
    run(0, OP_READ_UNIQUE, 1, sb.line_of(2, 75, 4700), id);
    hold_credits(0);
    for (int i = 0; i < 8; i++) id = sb.issue(0, OP_LOOKUP, 0, sb.line_of(0, 76 + i, 4710 + i));
    wait_answered(id);
    for (int i = 0; i < 4; i++) id = sb.issue(0, OP_LOOKUP, 0, sb.line_of(1, 76 + i, 4720 + i));
    tick(30);
    for (int i = 0; i < 7; i++) id = sb.issue(0, OP_LOOKUP, 0, sb.line_of(1, 86 + i, 4740 + i));
    evicted = sb.issue(0, OP_READ_SHARED, 2, sb.line_of(2, 75, 4701));
    tick(30);
    for (int i = 0; i < 4; i++) begin
      one_credit(0);
      tick(10);
    end
    tick(20);
    for (int i = 0; i < 3; i++) id = sb.issue(0, OP_LOOKUP, 0, sb.line_of(2, 90 + i, 4760 + i));
    tick(30);
    sb.drain_percent[0] = 100;
    wait_idle(2);
    expect_status(evicted, ST_EVICTED);
    victim_done(1, sb.line_of(2, 75, 4700));
    agents(1);
    cfg_write(REG_WAY_DISABLE0 + 2, 0);
  endtask

  // a failover answer that returns while three older answers of its bank wait for credits takes the last
  // answer slot of its port (set 96 of every bank is damaged in both copies)
  task automatic failover_last_slot();
    int id;
    for (int p = 0; p < PORTS; p++) begin
      int bank;
      bank = (p + 2) % BANKS;
      hold_credits(p);
      for (int i = 0; i < 8; i++) id = sb.issue(p, OP_LOOKUP, 0, sb.line_of(bank ^ 1, 97 + i, 4800 + i));
      wait_answered(id);
      for (int i = 0; i < 3; i++) id = sb.issue(p, OP_LOOKUP, 0, sb.line_of(bank, 97 + i, 4810 + i));
      id = sb.issue(p, OP_LOOKUP, 5, sb.line_of(bank, 96, 4820 + p));
      while (sb.requests[id].send_edge < 0) tick();
      tick(40);
      sb.drain_percent[p] = 100;
      wait_idle(2);
      if (!sb.requests[id].failover) sb.fail($sformatf("port %0d: the lookup of damaged set 96 was not served from the mirror copy", p));
    end
  endtask

  // a failover allocation whose only enabled way is unreadable in the primary copy evicts the mirror's line,
  // which the victim table must then hold under its own tag, not the primary's
  task automatic failover_victim_tag();
    int id;
    logic [39:0] victim;
    for (int b = 0; b < BANKS; b++) begin
      victim = sb.line_of(b, 90, 4900 + b);
      cfg_write(REG_WAY_DISABLE0 + b, 24'h0003fe);
      run(0, OP_READ_UNIQUE, 1, victim, id);
      wait_idle(2);
      inject(b, 1, 12, 13, 1);
      run(0, OP_READ_SHARED, 2, victim, id);
      agents(0);
      run(0, OP_READ_UNIQUE, 3, sb.line_of(b, 90, 4910 + b), id);
      expect_status(id, ST_EVICTED);
      if (sb.requests[id].victim != victim) sb.fail($sformatf("bank %0d: failover evicted %010h, expected %010h", b, sb.requests[id].victim, victim));
      run(1, OP_LOOKUP, 0, victim, id);
      expect_status(id, ST_RETRY);
      victim_done(2, victim);
      run(1, OP_LOOKUP, 0, victim, id);
      expect_status(id, ST_MISS);
      agents(1);
      cfg_write(REG_WAY_DISABLE0 + b, 0);
    end
  endtask

  // model_replacement_race: a line replaced a moment ago is answered retry until its VICTIM_DONE, and only then can
  // another cluster allocate it; the retries write nothing
  task automatic model_replacement_race();
    int id;
    int ids[$];
    logic [39:0] line_a;
    logic [39:0] line_b;
    line_a = sb.line_of(0, 5, 5100);
    line_b = sb.line_of(0, 5, 5101);
    agents(0);
    cfg_write(REG_WAY_DISABLE0, 24'h0003fe);
    run(1, OP_READ_UNIQUE, 1, line_a, id, 0);
    expect_answer(id, ST_ALLOCATED, '0);

    run(1, OP_READ_SHARED, 1, line_b, id, 0);
    expect_answer(id, ST_EVICTED, 24'h000002);
    expect_victim(id, line_a);
    for (int i = 0; i < 5; i++) begin
      ids.push_back(sb.issue(0, OP_READ_SHARED, 0, line_a));
      if (i < 4) tick(8);
    end
    foreach (ids[i]) begin
      wait_answered(ids[i]);
      expect_answer(ids[i], ST_RETRY, '0);
    end
    run(2, OP_LOOKUP, 0, line_b, id, 0);
    expect_answer(id, ST_HIT_UNIQUE, 24'h000002);

    victim_done(1, line_a);
    run(0, OP_READ_SHARED, 0, line_a, id, 0);
    expect_answer(id, ST_EVICTED, 24'h000002);
    expect_victim(id, line_b);
    victim_done(0, line_b);
    cfg_write(REG_WAY_DISABLE0, 0);
    agents(1);
  endtask

  // model_failover_victim_reserve: with one victim entry left, a failover allocation and a replacement of another set
  // arrive in one cycle; exactly one of them takes the entry, and the failover's victim stays held either way
  task automatic model_failover_victim_reserve();
    int id;
    int ids[$];
    int worst;
    int earlier;
    int after;
    int failover_id;
    int normal_id;
    logic [39:0] line_a;
    logic [39:0] line_b;
    logic [39:0] line_c;
    logic [39:0] line_d;
    logic [39:0] held [3];
    logic [39:0] taken;
    worst = 0;
    line_a = sb.line_of(0, 105, 5110);
    line_b = sb.line_of(0, 105, 5111);
    line_c = sb.line_of(0, 109, 5112);
    line_d = sb.line_of(0, 109, 5113);
    agents(0);
    cfg_write(REG_WAY_DISABLE0, 24'h0003fe);
    for (int i = 0; i < 3; i++) begin
      run(2, OP_READ_UNIQUE, 2, sb.line_of(0, 112 + i, 5120 + i), id, 0);
      run(2, OP_READ_SHARED, 3, sb.line_of(0, 112 + i, 5130 + i), id, 0);
      expect_status(id, ST_EVICTED);
      held[i] = sb.requests[id].victim;
    end
    inject(0, 1, 3, 40, 1);
    run(0, OP_READ_UNIQUE, 0, line_a, id, 0);
    expect_answer(id, ST_ALLOCATED, '0);
    run(1, OP_READ_UNIQUE, 1, line_c, id, 0);
    expect_answer(id, ST_ALLOCATED, '0);
    read_failovers(earlier);

    failover_id = sb.issue(0, OP_READ_SHARED, 0, line_b, 1);
    normal_id = sb.issue(1, OP_READ_SHARED, 1, line_d, 1);
    ids = '{failover_id, normal_id};
    check_group(ids);
    if (sb.requests[failover_id].send_edge != sb.requests[normal_id].send_edge) sb.fail("READ_SHARED B and D were not sent in one cycle");
    read_failovers(after);
    if (sb.requests[failover_id].answer[27:24] == ST_EVICTED) begin
      expect_answer(failover_id, ST_EVICTED, 24'h000001);
      expect_victim(failover_id, line_a);
      expect_status(normal_id, ST_RETRY);
      sb.check_latency(failover_id, 20, worst);
      if (!sb.requests[failover_id].failover) sb.fail("READ_SHARED B was evicted without failing over");
      if (after != earlier + 1) sb.fail($sformatf("failover count went from %0d to %0d, expected one more", earlier, after));
      taken = line_a;
    end else begin
      expect_status(failover_id, ST_RETRY);
      expect_answer(normal_id, ST_EVICTED, 24'h000002);
      expect_victim(normal_id, line_c);
      if (after != earlier) sb.fail($sformatf("failover count went from %0d to %0d on a retry answer", earlier, after));
      taken = line_c;
    end
    $display("model_failover_victim_reserve: READ_SHARED %s took the last victim entry", taken == line_a ? "B (failover)" : "D");

    // A stays retry, whether it is a victim or still fails over, until a VICTIM_DONE frees an entry
    for (int i = 0; i < 3; i++) begin
      run(1, OP_READ_UNIQUE, 1, line_a, id, 4);
      expect_answer(id, ST_RETRY, '0);
    end
    victim_done(2, held[0]);
    run(1, OP_READ_UNIQUE, 1, line_a, id, 0);
    if (taken == line_a) begin
      expect_answer(id, ST_RETRY, '0);
    end else begin
      expect_answer(id, ST_HIT_UNIQUE, 24'h000001);
    end
    victim_done(2, taken);
    for (int i = 1; i < 3; i++) victim_done(2, held[i]);
    cfg_write(REG_WAY_DISABLE0, 0);
    agents(1);
  endtask

  // model_failover_retry_full_table: a READ_SHARED that needs the mirror copy is answered retry while the victim table
  // is full, although its line is resident, and logs and writes nothing; a LOOKUP still fails over and repairs
  task automatic model_failover_retry_full_table();
    int id;
    int worst;
    int count [3];
    logic [39:0] line_a;
    logic [39:0] held [4];
    logic [39:0] victim;
    worst = 0;
    line_a = sb.line_of(0, 115, 5140);
    agents(0);
    cfg_write(REG_WAY_DISABLE0, 24'h0003fe);
    inject(0, 1, 3, 40, 1);
    run(0, OP_READ_UNIQUE, 0, line_a, id, 0);
    expect_answer(id, ST_ALLOCATED, '0);
    for (int i = 0; i < 4; i++) begin
      run(2, OP_READ_UNIQUE, 2, sb.line_of(0, 116 + i, 5150 + i), id, 0);
      run(2, OP_READ_SHARED, 3, sb.line_of(0, 116 + i, 5160 + i), id, 0);
      expect_status(id, ST_EVICTED);
      held[i] = sb.requests[id].victim;
    end
    read_failovers(count[0]);

    run(1, OP_READ_SHARED, 1, line_a, id, 0);
    expect_answer(id, ST_RETRY, '0);
    read_failovers(count[1]);
    if (count[1] != count[0]) sb.fail($sformatf("failover count went from %0d to %0d on a retry answer", count[0], count[1]));

    run(1, OP_LOOKUP, 0, line_a, id, 0);
    expect_answer(id, ST_HIT_UNIQUE, 24'h000001);
    sb.check_latency(id, 20, worst);
    if (!sb.requests[id].failover) sb.fail("LOOKUP A behind the retried READ_SHARED was not served from the mirror copy");
    read_failovers(count[2]);
    if (count[2] != count[1] + 1) sb.fail($sformatf("failover count went from %0d to %0d, expected one more", count[1], count[2]));

    victim_done(2, held[0]);
    run(1, OP_READ_SHARED, 1, line_a, id, 0);
    expect_answer(id, ST_HIT_UNIQUE, 24'h000001);
    sb.check_latency(id, 10, worst);
    if (sb.requests[id].failover) sb.fail("READ_SHARED A failed over after the repair");

    // the entry freed by VICTIM_DONE is still free
    run(2, OP_READ_UNIQUE, 2, sb.line_of(0, 120, 5170), id, 0);
    run(2, OP_READ_SHARED, 3, sb.line_of(0, 120, 5171), id, 0);
    expect_status(id, ST_EVICTED);
    victim = sb.requests[id].victim;
    victim_done(2, victim);
    for (int i = 1; i < 4; i++) victim_done(2, held[i]);
    cfg_write(REG_WAY_DISABLE0, 0);
    agents(1);
  endtask

  // model_victim_invalidate_before_answer: the answer of cluster 0's READ_UNIQUE A waits in the slice while cluster 1's
  // READ_SHARED B evicts A with sharers {0}. The agents must wait for that answer before they invalidate cluster 0 and
  // send VICTIM_DONE A. Run again with the agents' rule off, the ownership record must show two owners of A.
  task automatic model_victim_invalidate_before_answer();
    victim_invalidate_pass(1, 121, 5180);
    victim_invalidate_pass(0, 122, 5190);
  endtask

  task automatic victim_invalidate_pass(bit follow_rule, int set, int number);
    int id;
    int open;
    int sent;
    logic [39:0] line_a;
    logic [39:0] line_b;
    line_a = sb.line_of(0, set, number);
    line_b = sb.line_of(0, set, number + 1);
    sb.agent_victims = 1;
    sb.agent_resend = 0;
    sb.agent_wait_open = follow_rule;
    sb.track_owners = 1;
    sb.clear_owners();
    cfg_write(REG_WAY_DISABLE0, 24'h0003fe);
    run(1, OP_READ_UNIQUE, 1, line_a, id, 0);
    expect_answer(id, ST_ALLOCATED, '0);

    // port 0's mesh stop keeps its credits, and eight lookups of bank 1 use them up
    hold_credits(0);
    for (int i = 0; i < 8; i++) id = sb.issue(0, OP_LOOKUP, 0, sb.line_of(1, 30 + i, 5200 + i));
    wait_answered(id);
    open = sb.issue(0, OP_READ_UNIQUE, 0, line_a);
    while (sb.requests[open].send_edge < 0) tick();
    tick(20);
    if (sb.answered(open)) sb.fail("READ_UNIQUE A was answered without a response credit");

    run(1, OP_READ_SHARED, 1, line_b, id, 0);
    expect_answer(id, ST_EVICTED, 24'h000001);
    expect_victim(id, line_a);
    if (follow_rule) begin
      run(2, OP_LOOKUP, 0, line_a, id, 0);
      expect_answer(id, ST_RETRY, '0);
    end

    // longer than the agents' round trip
    sent = sb.next_id;
    tick(sb.round_trip_max + 16);
    if (follow_rule && sb.next_id != sent) sb.fail("the agents sent VICTIM_DONE A while cluster 0's READ_UNIQUE A was still open");
    if (!follow_rule && sb.next_id == sent) sb.fail("the agents without their rule did not send VICTIM_DONE A");
    sb.drain_percent[0] = 100;
    wait_answered(open);
    expect_answer(open, ST_HIT_UNIQUE, 24'h000002);
    wait_idle(2);
    if (sb.next_id == sent) sb.fail("no VICTIM_DONE A after the answer of READ_UNIQUE A");
    for (int i = sent; i < sb.next_id; i++) begin
      if (sb.requests[i].flit[23:20] == OP_VICTIM_DONE) expect_answer(i, ST_MISS, '0);
    end

    run(1, OP_READ_SHARED, 1, line_a, id, 0);
    expect_answer(id, ST_EVICTED, 24'h000002);
    expect_victim(id, line_b);
    wait_idle(2);
    if (follow_rule) begin
      if (sb.owner_faults != 0) sb.fail(sb.owner_problem);
      if (sb.holders[line_a] != 24'h000002) sb.fail($sformatf("line A held by clusters %06h, expected cluster 1 alone", sb.holders[line_a]));
    end else if (sb.owner_faults == 0) begin
      sb.fail("ownership record shows no second owner of A with the agents' rule off");
    end else begin
      $display("model_victim_invalidate_before_answer without the agents' rule: %s", sb.owner_problem);
    end
    sb.track_owners = 0;
    sb.agent_wait_open = 1;
    cfg_write(REG_WAY_DISABLE0, 0);
    agents(1);
  endtask

  // tests
  task automatic test_latency();
    int worst;
    int worst_other;
    int id;
    worst = 0;
    worst_other = 0;
    for (int p = 0; p < PORTS; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        int previous_worst;
        logic [39:0] line;
        previous_worst = worst;
        line = sb.line_of(b, 9 + 4 * p + b, 100 + 4 * p + b);
        timed(p, OP_LOOKUP, 1, line, 10, worst);
        timed(p, OP_READ_UNIQUE, 2 + p, line, 10, worst);
        timed(p, OP_LOOKUP, 3, line, 10, worst);
        timed(p, OP_READ_SHARED, 7, line, 10, worst);
        timed(p, OP_EVICT, 2 + p, line, 10, worst);
        timed(p, OP_EVICT, 7, line, 10, worst);
        $display("latency port %0d bank %0d: %0d cycles at most", p, b, worst > previous_worst ? worst : previous_worst);
      end
    end

    // answers that need no bank
    for (int p = 0; p < PORTS; p++) begin
      timed(p, 4'h9, 1, sb.line_of(0, 3, 1), 10, worst_other);
      timed(p, OP_LOOKUP, 27, sb.line_of(1, 3, 1), 10, worst_other);
    end
    id = sb.issue_cfg(0, REG_CONTROL, '0);
    wait_answered(id);
    if (sb.latency(id) > 10) sb.fail($sformatf("CFG read answered in %0d cycles", sb.latency(id)));
    cfg_write(REG_CONTROL, 0);
    for (int p = 0; p < PORTS; p++) timed(p, OP_READ_SHARED, 4, sb.line_of(p, 5, 3), 10, worst_other);
    cfg_write(REG_CONTROL, 1);
    $display("latency of answers without a bank: %0d cycles at most", worst_other);
    sweep_positions(0, 120, 0, 4);
    sweep_mirror(3, 121, 0, 5, 9);
    $display("FIGURE lookup_latency_cycles %0d", worst);
  endtask

  // four saturated ports on hashed addresses, one request in four modifying its entry; the measured window is the
  // one that the power analysis reads (700 ns to 3360 ns)
  task automatic test_workload();
    int start_edge;
    int end_edge;
    int window;
    int completed;
    int modifying;
    int retries;
    int victim_done;
    int lookups;
    int primary_writes;
    int mirror_writes;
    int failover_reads;
    int probe_start [4];
    int probe_cycles [4];
    real rate;
    real share;
    sb.model.strict_victim = 0;
    // sixteen lines compete for the ten ways of each set used, so that replacements and VICTIM_DONE load the run
    sb.setup_traffic(16, 16, 25, 0, 0);
    sb.gen_workload = 1;
    sb.gen_queue_depth = 3;
    while ($realtime < 700.0) traffic(1);
    start_edge = sb.cycle;
    for (int k = 0; k < 4; k++) probe_start[k] = sb.command_total(k);
    while ($realtime < 3360.0) traffic(1);
    end_edge = sb.cycle;
    for (int k = 0; k < 4; k++) probe_cycles[k] = sb.command_total(k) - probe_start[k];
    window = end_edge - start_edge;
    wait_idle();

    // completed requests exclude retry answers and VICTIM_DONE
    completed = 0;
    modifying = 0;
    retries = 0;
    victim_done = 0;
    lookups = 0;
    primary_writes = 0;
    mirror_writes = 0;
    failover_reads = 0;
    foreach (sb.requests[id]) begin
      if (!sb.requests[id].answered || sb.requests[id].answer_edge <= start_edge || sb.requests[id].answer_edge > end_edge) continue;
      if (sb.requests[id].bank_request) lookups++;
      if (sb.requests[id].flit[23:20] == OP_VICTIM_DONE) begin
        victim_done++;
      end else if (sb.requests[id].retry) begin
        retries++;
      end else begin
        completed++;
        modifying += sb.requests[id].update;
        primary_writes += sb.requests[id].primary_writes;
        mirror_writes += sb.requests[id].update;
        failover_reads += sb.requests[id].failover;
      end
    end
    rate = real'(completed) / real'(window);
    share = real'(primary_writes) / real'(completed);
    $display("workload: window %.1f ns to %.1f ns, edges %0d to %0d (%0d cycles)", 700.0, 3360.0, start_edge, end_edge, window);
    $display("workload: %0d requests completed, %0d modifying (%0d entry writes, %.3f of completed)", completed, modifying,
             primary_writes, share);
    $display("workload: %0d retry answers and %0d VICTIM_DONE requests, counted apart from completed requests", retries, victim_done);
    $display("workload: bank cycles by the model: %0d lookups, %0d primary writes, %0d mirror writes, %0d failover reads, %.3f per completed request",
             lookups, primary_writes, mirror_writes, failover_reads,
             real'(lookups + primary_writes + mirror_writes + failover_reads) / real'(completed));
    if (sb.probe_seen) begin
      $display("workload: bank cycles at the bank command ports: %0d lookups, %0d primary writes, %0d mirror writes, %0d failover reads",
               probe_cycles[0], probe_cycles[2], probe_cycles[3], probe_cycles[1]);
      if (real'(probe_cycles[2]) < 0.24 * real'(completed) || real'(probe_cycles[2]) > 0.26 * real'(completed)) begin
        sb.fail($sformatf("%0d primary write commands for %0d completed requests, expected one in four", probe_cycles[2], completed));
      end
    end
    $display("FIGURE requests_per_cycle %.3f", rate);
    if (share < 0.24 || share > 0.26) sb.fail($sformatf("entry writes are %.3f of completed requests, expected one in four", share));
    if (mirror_writes != primary_writes) sb.fail($sformatf("%0d entry writes, of which %0d updates", primary_writes, mirror_writes));
    if (rate < 2.0) sb.fail($sformatf("sustained throughput %.3f requests per cycle, required 2.0", rate));
    if (rate >= 4.0 / 1.5) sb.fail($sformatf("sustained throughput %.3f requests per cycle is over the bound of 2.67 that four banks give", rate));
    cfg_read(REG_ERROR_COUNT);
    cfg_read(REG_ERROR_FIRST);
  endtask

  task automatic test_failover();
    int worst;
    int best;
    int id;
    int repaired_worst;
    logic [39:0] line;
    logic [39:0] lines [6];
    logic [39:0] other;
    worst = 0;
    repaired_worst = 0;
    best = 99;

    // uncontended failovers from every port to every bank: a hit in the mirror copy that repairs the primary,
    // and an uncorrectable answer for a set with a way lost in both copies
    for (int b = 0; b < BANKS; b++) damage_both(b, 24 + b, 450 + b);
    wait_idle(4);
    for (int p = 0; p < PORTS; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        line = sb.line_of(b, 1 + 4 * p + b, 400 + 4 * p + b);
        inject(b, 1, 3 + p, 40 + b, 1);
        run(p, OP_READ_UNIQUE, 4, line, id);
        tick(10);
        timed_failover(p, OP_LOOKUP, 0, line, worst, best);
        timed(p, OP_LOOKUP, 0, line, 10, repaired_worst);
        timed_failover(p, OP_LOOKUP, 0, sb.line_of(b, 24 + b, 460 + p), worst, best);
        $display("failover port %0d bank %0d: %0d to %0d cycles", p, b, best, worst);
      end
    end
    cfg_write(REG_ERROR_CONTROL, 2);

    // double error in a primary copy, every bank
    for (int b = 0; b < BANKS; b++) begin
      int p;
      p = (b + 1) % PORTS;
      line = sb.line_of(b, 20 + b, 500 + b);
      inject(b, 1, 3 + b, 50 - b, 1);
      run(p, OP_READ_UNIQUE, 4, line, id);
      tick(10);
      timed(p, OP_LOOKUP, 0, line, 20, worst);
      timed(p, OP_LOOKUP, 0, line, 10, repaired_worst);
      cfg_read(REG_ERROR_FIRST);
      cfg_read(REG_ERROR_COUNT);
      cfg_write(REG_ERROR_CONTROL, 2);
    end

    // a modifying request that fails over writes both copies
    line = sb.line_of(1, 60, 520);
    inject(1, 1, 0, 63, 1);
    run(2, OP_READ_UNIQUE, 5, line, id);
    tick(10);
    timed(2, OP_READ_SHARED, 9, line, 20, worst);
    timed(2, OP_LOOKUP, 0, line, 10, repaired_worst);

    // an allocation that fails over, then the repair of the damaged way
    other = sb.line_of(1, 60, 521);
    inject(1, 1, 12, 13, 1);
    run(3, OP_READ_SHARED, 6, line, id);
    tick(10);
    timed(3, OP_READ_UNIQUE, 8, other, 20, worst);
    timed(3, OP_LOOKUP, 0, other, 10, repaired_worst);
    timed(3, OP_LOOKUP, 0, line, 20, worst);
    timed(3, OP_LOOKUP, 0, line, 10, repaired_worst);
    cfg_read(REG_ERROR_COUNT);

    // single-bit errors are corrected, counted and written back
    line = sb.line_of(1, 70, 530);
    inject(1, 1, 20, 0, 0);
    run(1, OP_READ_SHARED, 5, line, id);
    tick(10);
    timed(1, OP_LOOKUP, 0, line, 10, repaired_worst);
    timed(1, OP_LOOKUP, 0, line, 10, repaired_worst);
    cfg_read(REG_ERROR_FIRST);
    cfg_read(REG_ERROR_COUNT);
    line = sb.line_of(2, 71, 531);
    inject(2, 1, 33, 0, 0);
    run(2, OP_READ_UNIQUE, 6, line, id);
    tick(10);
    timed(2, OP_READ_SHARED, 9, line, 10, repaired_worst);
    timed(2, OP_LOOKUP, 0, line, 10, repaired_worst);
    cfg_read(REG_ERROR_COUNT);

    // corrected mirror word read by a failover
    cfg_write(REG_ERROR_CONTROL, 2);
    line = sb.line_of(3, 72, 532);
    inject(3, 3, 9, 0, 0);
    run(0, OP_READ_UNIQUE, 7, line, id);
    tick(10);
    inject(3, 1, 40, 41, 1);
    run(0, OP_LOOKUP, 0, line, id);
    tick(10);
    cfg_write(REG_ERROR_CONTROL, 2);
    timed(0, OP_LOOKUP, 0, line, 20, worst);
    cfg_read(REG_ERROR_FIRST);
    cfg_read(REG_ERROR_COUNT);
    timed(0, OP_LOOKUP, 0, line, 10, repaired_worst);
    cfg_read(REG_ERROR_COUNT);

    // double error in both copies of way 2 and in the primary of way 5
    for (int w = 0; w < 6; w++) begin
      lines[w] = sb.line_of(2, 40, 600 + w);
      run(w % PORTS, OP_READ_UNIQUE, w, lines[w], id);
    end
    inject(2, 3, 1, 2, 1);
    run(1, OP_READ_SHARED, 10, lines[2], id);
    tick(10);
    inject(2, 1, 4, 5, 1);
    run(1, OP_READ_SHARED, 11, lines[5], id);
    tick(10);
    cfg_write(REG_ERROR_CONTROL, 3);
    check_irq("after clear");
    timed(2, OP_LOOKUP, 0, lines[5], 20, worst);
    timed(2, OP_LOOKUP, 0, lines[5], 10, repaired_worst);
    check_irq("after failover");
    timed(2, OP_LOOKUP, 0, lines[2], 20, worst);
    if (!sb.requests[sb.next_id - 1].uncorrectable) sb.fail("lookup of a line damaged in both copies was not judged uncorrectable");
    check_irq("after uncorrectable answer");
    cfg_read(REG_ERROR_CONTROL);
    cfg_read(REG_ERROR_FIRST);
    cfg_read(REG_ERROR_COUNT);
    other = sb.line_of(2, 40, 699);
    timed(3, OP_READ_SHARED, 12, other, 20, worst);
    timed(3, OP_LOOKUP, 12, other, 20, worst);
    timed(0, OP_EVICT, 2, lines[2], 20, worst);
    timed(0, OP_LOOKUP, 0, lines[0], 10, repaired_worst);
    timed(0, OP_READ_SHARED, 13, lines[3], 10, repaired_worst);
    cfg_read(REG_ERROR_COUNT);
    cfg_write(REG_ERROR_CONTROL, 1);
    check_irq("interrupt still pending");
    cfg_write(REG_ERROR_CONTROL, 0);
    check_irq("interrupt disabled");
    cfg_write(REG_ERROR_CONTROL, 1);
    check_irq("interrupt enabled again");
    cfg_write(REG_ERROR_CONTROL, 3);
    check_irq("interrupt cleared");
    cfg_read(REG_ERROR_FIRST);
    cfg_read(REG_ERROR_COUNT);

    sweep_injection(0);
    sweep_injection(1);
    failover_ways(100);
    uncorrectable_ways(80);
    sweep_positions(2, 120, 0, 4);
    $display("lookups after repair: %0d cycles at most", repaired_worst);
    $display("FIGURE failover_latency_cycles %0d", worst);
  endtask

  task automatic test_ordering();
    int id;
    int ids[$];
    int worst;
    logic [39:0] line;
    worst = 0;

    // an update is in the mirror before a failover can read it, same port back to back
    for (int b = 0; b < BANKS; b++) begin
      line = sb.line_of(b, 30, 800 + b);
      inject(b, 1, 6, 7, 1);
      id = sb.issue(b, OP_READ_UNIQUE, 3, line);
      id = sb.issue(b, OP_LOOKUP, 0, line);
      id = sb.issue(b, OP_READ_SHARED, 4, line);
      id = sb.issue(b, OP_LOOKUP, 0, line);
      wait_idle(10);
    end

    // a chain of updates, each read through a fresh failover
    line = sb.line_of(2, 31, 810);
    run(1, OP_READ_SHARED, 1, line, id);
    for (int i = 0; i < 4; i++) begin
      inject(2, 1, 10 + i, 20 + i, 1);
      id = sb.issue(1, OP_READ_SHARED, 2 + i, line);
      id = sb.issue(1, OP_LOOKUP, 0, line);
      wait_idle(6);
    end

    // the same race from two ports: either order, consistent answers
    for (int gap = 0; gap < 3; gap++) begin
      line = sb.line_of(gap, 32, 820 + gap);
      inject(gap, 1, 2, 9, 1);
      ids.delete();
      ids.push_back(sb.issue(1, OP_READ_UNIQUE, 3, line, 1));
      tick(gap);
      ids.push_back(sb.issue(2, OP_LOOKUP, 0, line, 1));
      check_group(ids);
      wait_idle(10);
      run(3, OP_LOOKUP, 0, line, id);
    end

    // single-bit error, LOOKUP and READ_SHARED back to back from two ports, primary write damaged
    for (int round = 0; round < 8; round++) begin
      int bank;
      int first_port;
      int second_port;
      bank = round % BANKS;
      first_port = 1 + round % 3;
      second_port = 1 + (round + 1) % 3;
      line = sb.line_of(bank, 33 + round, 840 + round);
      inject(bank, 1, 11, 0, 0);
      run(first_port, OP_READ_UNIQUE, 5, line, id);
      tick(10);
      inject(bank, 1, 30, 31, 1);
      ids.delete();
      if (round < 4) begin
        ids.push_back(sb.issue(first_port, OP_LOOKUP, 0, line, 1));
        tick(round % 2);
        ids.push_back(sb.issue(second_port, OP_READ_SHARED, 9, line, 1));
      end else begin
        ids.push_back(sb.issue(second_port, OP_READ_SHARED, 9, line, 1));
        tick(round % 2);
        ids.push_back(sb.issue(first_port, OP_LOOKUP, 0, line, 1));
      end
      check_group(ids);
      wait_idle(10);
      timed(0, OP_LOOKUP, 0, line, 20, worst);
      inject(bank, 1, 40, 45, 1);
      run(0, OP_READ_SHARED, 14, line, id);
      tick(10);
      timed(3, OP_LOOKUP, 0, line, 20, worst);
      timed(3, OP_LOOKUP, 0, line, 10, worst);
      cfg_read(REG_ERROR_COUNT);
    end

    // damaged mirror copies under a stream of updates
    line = sb.line_of(3, 50, 870);
    inject(3, 2, 5, 6, 1);
    run(0, OP_READ_UNIQUE, 1, line, id);
    tick(10);
    inject(3, 1, 7, 8, 1);
    id = sb.issue(0, OP_READ_SHARED, 2, line);
    id = sb.issue(0, OP_LOOKUP, 0, line);
    id = sb.issue(0, OP_READ_SHARED, 3, line);
    id = sb.issue(0, OP_LOOKUP, 0, line);
    wait_idle(10);
    cfg_read(REG_ERROR_FIRST);
    cfg_read(REG_ERROR_COUNT);
    sweep_positions(0, 120, 5, 9);
    sweep_mirror(3, 121, 9, 0, 4);
    $display("ordering: latest checked lookup %0d cycles", worst);
  endtask

  task automatic test_reset();
    int id;
    int worst;
    int ids[$];
    logic [39:0] kept [4];
    worst = 0;

    // random start, then reset at its minimum length
    garbage = 1;
    tick(40);
    garbage = 0;
    sb.set_drain(0);
    apply_reset();
    for (int p = 0; p < PORTS; p++) ids.push_back(sb.issue(p, OP_LOOKUP, p, sb.line_of(p, 1, 1)));
    wait_ready();
    foreach (ids[i]) begin
      wait_answered(ids[i]);
      sb.check_first_access(ids[i]);
      if (sb.latency(ids[i]) > 10) sb.fail($sformatf("port %0d first access answered in %0d cycles", i, sb.latency(ids[i])));
    end

    // the eight response credits of the reset, the first in the release cycle, are all usable
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 7; i++) id = sb.issue(p, OP_LOOKUP, i, sb.line_of(i % BANKS, 2 + p, 2 + i));
    end
    tick(200);
    for (int p = 0; p < PORTS; p++) begin
      if (sb.flits_received[p] != 8) sb.fail($sformatf("port %0d delivered %0d answers on the 8 response credits of the reset", p,
                                                 sb.flits_received[p]));
    end
    sb.set_drain(100);
    wait_idle();

    // mid-traffic reset with registers and entries away from their reset values
    for (int round = 0; round < 3; round++) begin
      for (int b = 0; b < BANKS; b++) begin
        kept[b] = sb.line_of(b, 90, 900 + b);
        run(b, OP_READ_UNIQUE, 3, kept[b], id);
      end
      cfg_write(REG_WAY_DISABLE0 + 1, 8'h0f);
      cfg_write(REG_ERROR_CONTROL, 1);
      if (round == 0) begin
        inject(0, 3, 1, 2, 1);
        run(0, OP_READ_UNIQUE, 3, sb.line_of(0, 94, 990), id);
        tick(10);
        run(0, OP_LOOKUP, 0, sb.line_of(0, 94, 991), id);
        check_irq("uncorrectable answer before reset");
      end
      cfg_write(REG_CONTROL, round == 2 ? 0 : 1);
      inject(0, 3, 1, 2, 1);
      sb.model.strict_victim = 0;
      sb.setup_traffic(12, 32, 40, 2, 0);
      sb.gen_banks = 4'he;
      sb.set_drain(round == 1 ? 30 : 100);
      traffic(60 + sb.pick(200));
      apply_reset();
      sb.set_drain(100);
      sb.model.strict_victim = 1;
      for (int p = 0; p < PORTS; p++) ids[p] = sb.issue(p, OP_LOOKUP, p, kept[p]);
      wait_ready();
      wait_idle();
      foreach (ids[i]) sb.check_first_access(ids[i]);
      for (int r = 0; r < 16; r++) cfg_read(r);
      run(1, OP_READ_UNIQUE, 4, sb.line_of(0, 91, 950 + round), id);
      timed(2, OP_LOOKUP, 0, sb.line_of(0, 91, 950 + round), 10, worst);
      cfg_read(REG_ERROR_COUNT);
    end

    // full victim tables and answers waiting in the banks are dropped by a reset, at any point of the traffic
    for (int round = 0; round < 4; round++) begin
      logic [39:0] victims [BANKS][4];
      agents(0);
      for (int b = 0; b < BANKS; b++) begin
        fill_set(b, b, 70 + round, 980 + 20 * b);
        for (int i = 0; i < 4; i++) evict_one(b, b, 70 + round, 990 + 20 * b + i, victims[b][i]);
        run(b, OP_READ_UNIQUE, 21, sb.line_of(b, 70 + round, 994 + 20 * b), id, 0);
        expect_status(id, ST_RETRY);
      end
      sb.drain_percent[round] = 0;
      for (int i = 0; i < 24; i++) id = sb.issue(round, (i % 3 == 0) ? OP_READ_SHARED : OP_LOOKUP, i, sb.line_of(i % BANKS, 75, 1000 + i));
      tick(20 + 13 * round);
      apply_reset();
      sb.set_drain(100);

      // the first request of each port, in the first cycle that it holds a credit, names a former victim
      for (int b = 0; b < BANKS; b++) ids[b] = sb.issue(b, (b == round) ? OP_VICTIM_DONE : OP_LOOKUP, 0, victims[b][b]);
      wait_ready();
      wait_idle();
      for (int b = 0; b < BANKS; b++) begin
        sb.check_first_access(ids[b]);
        expect_status(ids[b], ST_MISS);
        run(b, OP_READ_UNIQUE, 2, victims[b][(b + 1) % 4], id, 0);
        expect_status(id, ST_ALLOCATED);
      end

      // every bank's table holds four victims again, and no more
      for (int b = 0; b < BANKS; b++) begin
        logic [39:0] victim;
        fill_set(b, b, 76, 1040 + 20 * b);
        for (int i = 0; i < 4; i++) evict_one(b, b, 76, 1050 + 20 * b + i, victim);
        run(b, OP_READ_UNIQUE, 21, sb.line_of(b, 76, 1054 + 20 * b), id, 0);
        expect_status(id, ST_RETRY);
      end
      apply_reset();
      wait_ready();
      agents(1);
    end

    // reset again during the initialization sweep
    for (int p = 0; p < PORTS; p++) run(p, OP_READ_SHARED, p, sb.line_of(p, 92, 960 + p), id);
    apply_reset();
    tick(100);
    for (int p = 0; p < PORTS; p++) id = sb.issue(p, OP_READ_SHARED, p, sb.line_of(p, 92, 961 + p));
    apply_reset();
    wait_ready();
    wait_idle();
    for (int p = 0; p < PORTS; p++) timed(p, OP_LOOKUP, 0, sb.line_of(p, 92, 960 + p), 10, worst);

    // reset while request credits are being returned and answers leave
    for (int p = 0; p < PORTS; p++) id = sb.issue(p, OP_READ_UNIQUE, p, sb.line_of(p, 93, 970 + p));
    apply_reset();
    tick(258);
    apply_reset();
    wait_ready();
    for (int p = 0; p < PORTS; p++) timed(p, OP_LOOKUP, 0, sb.line_of(p, 93, 970 + p), 10, worst);
    sweep_positions(1, 120, 5, 9);
    $display("reset: accesses after reset answered in %0d cycles at most", worst);
    check_irq("after reset");
  endtask

  task automatic test_config();
    int id;
    int ids[$];
    int worst;
    logic [39:0] line;
    logic [39:0] kept;
    worst = 0;

    // reset values and plain accesses
    for (int r = 0; r < 16; r++) cfg_read(r);
    cfg_write(REG_CONTROL, 24'hfffffe);
    cfg_write(REG_CONTROL, 24'h000001);
    for (int b = 0; b < BANKS; b++) begin
      cfg_write(REG_WAY_DISABLE0 + b, 24'h5a3e00 | 24'(10'h2a5 ^ b));
      cfg_read(REG_WAY_DISABLE0 + b);
    end
    for (int b = 0; b < BANKS; b++) cfg_write(REG_WAY_DISABLE0 + b, 0);
    cfg_write(REG_INJECT, 24'hfdf57e);
    cfg_read(REG_INJECT);
    cfg_write(REG_INJECT, 24'h000000);
    cfg_write(REG_ERROR_FIRST, 24'hffffff);
    cfg_write(REG_ERROR_COUNT, 24'hffffff);
    cfg_write(REG_ERROR_CONTROL, 24'hfffff9);
    cfg_write(REG_ERROR_CONTROL, 24'h000000);
    for (int r = 9; r < 16; r++) begin
      cfg_write(r, 24'h123456);
      cfg_read(r);
    end

    // a CFG read sees the error of the lookup just ahead of it on port 0
    line = sb.line_of(1, 11, 1100);
    inject(1, 1, 30, 0, 0);
    run(0, OP_READ_UNIQUE, 3, line, id);
    tick(10);
    id = sb.issue(0, OP_LOOKUP, 0, line);
    id = sb.issue_cfg(0, REG_ERROR_COUNT, '0);
    id = sb.issue_cfg(0, REG_ERROR_FIRST, '0);
    wait_idle(6);
    line = sb.line_of(3, 12, 1101);
    inject(3, 1, 31, 0, 0);
    run(0, OP_READ_UNIQUE, 3, line, id);
    tick(10);
    id = sb.issue(0, OP_LOOKUP, 0, line);
    id = sb.issue(1, OP_LOOKUP, 0, sb.line_of(0, 12, 1102));
    id = sb.issue_cfg(0, REG_ERROR_COUNT, '0);
    wait_idle(6);

    // injection armed between two modifying requests lands on the younger one
    for (int b = 0; b < BANKS; b++) begin
      logic [39:0] older;
      logic [39:0] younger;
      older = sb.line_of(b, 13, 1110 + b);
      younger = sb.line_of(b, 14, 1120 + b);
      id = sb.issue(0, OP_READ_UNIQUE, 2, older);
      id = sb.issue_cfg(1, REG_INJECT, {6'd0, 1'b1, 6'(20 + b), 6'(10), 2'd1, 2'(b), 1'b1});
      id = sb.issue(0, OP_READ_UNIQUE, 2, younger);
      wait_idle(10);
      timed(0, OP_LOOKUP, 0, older, 10, worst);
      timed(0, OP_LOOKUP, 0, younger, 20, worst);
      cfg_read(REG_ERROR_COUNT);
    end

    // a second INJECT write replaces one not yet used
    inject(0, 1, 4, 5, 1);
    inject(1, 1, 6, 0, 0);
    run(0, OP_READ_UNIQUE, 2, sb.line_of(0, 21, 1125), id);
    run(0, OP_READ_UNIQUE, 2, sb.line_of(1, 21, 1126), id);
    tick(10);
    timed(0, OP_LOOKUP, 0, sb.line_of(0, 21, 1125), 10, worst);
    timed(0, OP_LOOKUP, 0, sb.line_of(1, 21, 1126), 10, worst);
    cfg_read(REG_ERROR_COUNT);
    cfg_write(REG_ERROR_CONTROL, 2);

    // a corrected word that is never written back saturates the count
    line = sb.line_of(2, 20, 1127);
    run(0, OP_READ_UNIQUE, 5, line, id);
    inject(2, 1, 50, 0, 0);
    run(0, OP_READ_UNIQUE, 6, sb.line_of(2, 20, 1128), id);
    tick(10);
    for (int i = 0; i < 260; i++) id = sb.issue(0, (i % 2 == 0) ? OP_READ_SHARED : OP_EVICT, 7, line);
    wait_idle();
    cfg_read(REG_ERROR_COUNT);
    cfg_write(REG_ERROR_CONTROL, 2);

    // a way-disable write between two allocations of one set
    id = sb.issue(0, OP_READ_UNIQUE, 1, sb.line_of(2, 15, 1130));
    id = sb.issue_cfg(1, REG_WAY_DISABLE0 + 2, 24'h000002);
    id = sb.issue(0, OP_READ_UNIQUE, 1, sb.line_of(2, 15, 1131));
    id = sb.issue(0, OP_READ_UNIQUE, 1, sb.line_of(2, 15, 1132));
    wait_idle();

    // disabled ways are compared but never allocated
    kept = sb.line_of(3, 16, 1140);
    run(1, OP_READ_UNIQUE, 4, kept, id);
    cfg_write(REG_WAY_DISABLE0 + 3, 24'h000011);
    for (int i = 0; i < 10; i++) run(i % PORTS, OP_READ_SHARED, i, sb.line_of(3, 16, 1141 + i), id);
    run(2, OP_LOOKUP, 0, kept, id);
    run(2, OP_READ_SHARED, 9, kept, id);
    run(2, OP_EVICT, 4, kept, id);
    run(2, OP_EVICT, 9, kept, id);
    for (int i = 0; i < 4; i++) run(3, OP_READ_UNIQUE, 20, sb.line_of(3, 16, 1160 + i), id);
    cfg_write(REG_WAY_DISABLE0 + 3, 24'h0003ff);
    run(3, OP_READ_UNIQUE, 5, sb.line_of(3, 16, 1170), id);
    run(3, OP_READ_SHARED, 5, sb.line_of(3, 17, 1171), id);
    run(3, OP_LOOKUP, 5, sb.line_of(3, 16, 1163), id);
    run(3, OP_READ_SHARED, 6, sb.line_of(3, 16, 1163), id);
    cfg_write(REG_WAY_DISABLE0 + 3, 24'h000000);
    run(3, OP_READ_UNIQUE, 5, sb.line_of(3, 17, 1171), id);

    // slice disable and the re-enable sequence
    kept = sb.line_of(0, 18, 1180);
    run(0, OP_READ_UNIQUE, 8, kept, id);
    cfg_write(REG_CONTROL, 0);
    for (int p = 0; p < PORTS; p++) begin
      timed(p, OP_LOOKUP, 1, kept, 10, worst);
      timed(p, OP_READ_SHARED, 2, kept, 10, worst);
      timed(p, OP_READ_UNIQUE, 3, sb.line_of(p, 18, 1181), 10, worst);
      timed(p, OP_EVICT, 8, kept, 10, worst);
      timed(p, OP_VICTIM_DONE, 8, kept, 10, worst);
      timed(p, 4'h7, 1, kept, 10, worst);
      timed(p, OP_LOOKUP, 25, kept, 10, worst);
    end
    cfg_read(REG_CONTROL);
    cfg_read(REG_WAY_DISABLE0);
    cfg_write(REG_CONTROL, 1);

    // VICTIM_DONE is served while the slice is disabled
    agents(0);
    begin
      logic [39:0] victim;
      fill_set(1, 2, 22, 1185);
      evict_one(1, 2, 22, 1196, victim);
      cfg_write(REG_CONTROL, 0);
      victim_done(3, victim);
      cfg_write(REG_CONTROL, 1);
      run(2, OP_LOOKUP, 0, victim, id);
      expect_status(id, ST_MISS);
    end
    agents(1);
    run(1, OP_LOOKUP, 0, kept, id);
    run(2, OP_LOOKUP, 0, sb.line_of(2, 18, 1181), id);
    cfg_write(REG_CONTROL, 0);
    for (int p = 0; p < PORTS; p++) begin
      for (int waiting = 2; waiting < 6; waiting++) disabled_order(p, waiting);
      disabled_slot_five(p);
    end
    cfg_write(REG_CONTROL, 1);

    // illegal requests change nothing
    for (int p = 0; p < PORTS; p++) begin
      for (int opcode = 5; opcode < 15; opcode++) run(p, 4'(opcode), 1, kept, id, 0);
      for (int source = CLUSTERS; source < 32; source++) run(p, 4'(source % 5), source, kept, id, 0);
    end
    for (int p = 1; p < PORTS; p++) begin
      id = sb.issue_cfg(1, REG_CONTROL, 0, p);
      id = sb.issue_cfg(1, REG_WAY_DISABLE0, 24'h0003ff, p);
      id = sb.issue_cfg(0, REG_CONTROL, 0, p);
    end
    wait_idle();
    id = sb.issue_cfg(1, REG_WAY_DISABLE0, 24'h0003ff, 0, 28);
    wait_idle();
    for (int r = 0; r < 9; r++) cfg_read(r);
    run(0, OP_LOOKUP, 0, kept, id);
    run(3, OP_READ_SHARED, 9, sb.line_of(0, 19, 1190), id);
    sweep_injection(2);
    sweep_injection(3);
    sweep_positions(3, 121, 5, 9);
    cfg_behind_six();
    $display("config: sb.requests answered in %0d cycles at most", worst);
  endtask

  task automatic test_backpressure();
    int id;
    logic [39:0] lines [4];
    failover_past_pairs();

    // one window of port 0 reaches all four banks at once behind a CFG barrier
    for (int round = 0; round < 6; round++) begin
      for (int b = 0; b < BANKS; b++) begin
        lines[b] = sb.line_of(b, 40 + round, 1200 + 4 * round + b);
        if (round % 2 == 1) run(1, OP_READ_UNIQUE, 3, lines[b], id, 0);
      end
      wait_idle(2);
      if (round >= 2) sb.drain_percent[0] = 0;
      id = sb.issue_cfg(0, REG_CONTROL, '0);
      for (int b = 0; b < BANKS; b++) id = sb.issue(0, round < 4 ? OP_LOOKUP : OP_READ_SHARED, 5, lines[b]);
      id = sb.issue_cfg(0, REG_ERROR_COUNT, '0);
      for (int b = 0; b < BANKS; b++) id = sb.issue(0, OP_READ_UNIQUE, 6, lines[3 - b]);
      tick(round >= 2 ? 80 : 2);
      sb.drain_percent[0] = 100;
      wait_idle(2);
    end

    // response credits withheld on every port, then returned slowly
    sb.model.strict_victim = 0;
    sb.setup_traffic(12, 32, 50, 3, 10);
    sb.gen_queue_depth = 4;
    sb.set_drain(0);
    for (int phase = 0; phase < 3; phase++) begin
      int received [PORTS];
      for (int p = 0; p < PORTS; p++) received[p] = sb.flits_received[p];
      traffic(120);
      tick(150);
      for (int p = 0; p < PORTS; p++) begin
        if (sb.occupancy[p] > 8) sb.fail($sformatf("port %0d buffer holds %0d flits", p, sb.occupancy[p]));
      end
      sb.set_drain(phase == 2 ? 100 : 4);
      traffic(300);
      sb.set_drain(0);
    end
    sb.set_drain(100);
    wait_idle();

    // random credit return under load
    for (int p = 0; p < PORTS; p++) sb.drain_percent[p] = 10 + 25 * p;
    traffic(600);
    sb.set_drain(100);
    wait_idle();
    cfg_read(REG_ERROR_COUNT);
    failover_first(24);
    failover_between_pairs(16);
    failover_behind_own_bank(16);
    failover_ring();
    failover_last_slot();
    sweep_positions(2, 121, 5, 9);
    local_pileup(16);
    size_in_slot_seven();
  endtask

  task automatic test_table();
    int id;
    logic [39:0] line;
    window_arrivals(112);

    // back-to-back modifying requests from every port to one bank
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < 24; i++) begin
        for (int p = 0; p < PORTS; p++) begin
          line = sb.line_of(b, 32 * p + i % 12, 1300 + 100 * p + i);
          id = sb.issue(p, (i % 2 == 0) ? OP_READ_UNIQUE : OP_READ_SHARED, i % CLUSTERS, line);
        end
      end
      wait_idle();
    end

    // one line updated back to back from one port
    line = sb.line_of(2, 50, 1500);
    for (int i = 0; i < 12; i++) id = sb.issue(0, (i % 4 == 3) ? OP_EVICT : OP_READ_SHARED, i, line);
    for (int i = 0; i < 12; i++) id = sb.issue(1, OP_READ_UNIQUE, i, sb.line_of(2, 51, 1510 + i % 3));
    wait_idle();

    // EVICT misses that write nothing, then traffic to the same sets
    for (int i = 0; i < 40; i++) begin
      for (int p = 0; p < PORTS; p++) id = sb.issue(p, OP_EVICT, i % CLUSTERS, sb.line_of(1, 8 * p + i % 8, 1600 + i));
    end
    for (int i = 0; i < 20; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        id = sb.issue(p, (i % 3 == 0) ? OP_READ_SHARED : OP_LOOKUP, i, sb.line_of(1, 8 * p + i % 8, 1600 + i % 10));
      end
    end
    wait_idle();
    for (int i = 0; i < 40; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        id = sb.issue(p, (i % 2 == 0) ? OP_EVICT : OP_LOOKUP, i % CLUSTERS, sb.line_of(i % BANKS, 8 * p + i % 8, 1700 + i));
      end
    end
    wait_idle();
    sweep_positions(1, 120, 0, 4);
    cfg_read(REG_ERROR_COUNT);
    fill_tables(24);
  endtask

  task automatic test_eviction();
    int id;
    logic [39:0] line;
    logic [39:0] other;

    // hit shared and hit unique
    line = sb.line_of(1, 3, 2000);
    run(0, OP_READ_UNIQUE, 1, line, id);
    run(0, OP_LOOKUP, 0, line, id);
    run(1, OP_READ_SHARED, 2, line, id);
    run(2, OP_LOOKUP, 0, line, id);
    run(3, OP_EVICT, 1, line, id);
    run(0, OP_LOOKUP, 0, line, id);
    run(1, OP_READ_SHARED, 2, line, id);
    run(2, OP_LOOKUP, 0, line, id);
    run(3, OP_READ_SHARED, 2, line, id);
    run(0, OP_READ_UNIQUE, 3, line, id);
    run(1, OP_EVICT, 5, line, id);
    run(2, OP_READ_SHARED, 3, line, id);
    run(3, OP_EVICT, 3, line, id);
    run(0, OP_LOOKUP, 0, line, id);
    run(1, OP_READ_SHARED, 23, line, id);
    run(2, OP_READ_SHARED, 0, line, id);
    run(3, OP_READ_UNIQUE, 23, line, id);
    run(0, OP_EVICT, 23, line, id);
    run(0, OP_LOOKUP, 0, line, id);

    // fill a set, then replacements in round-robin order, serialized on one port
    for (int w = 0; w < WAYS; w++) run(0, OP_READ_UNIQUE, w, sb.line_of(0, 5, 2100 + w), id);
    for (int i = 0; i < 12; i++) run(0, (i % 2) ? OP_READ_SHARED : OP_READ_UNIQUE, 10 + i, sb.line_of(0, 5, 2110 + i), id);
    for (int w = 0; w < WAYS; w++) run(1, OP_READ_UNIQUE, w, sb.line_of(0, 6, 2200 + w), id);
    for (int i = 0; i < 5; i++) run(1, OP_READ_SHARED, i, sb.line_of(0, 6, 2210 + i), id);
    run(0, OP_EVICT, 8, sb.line_of(0, 5, 2110), id);
    run(0, OP_EVICT, 9, sb.line_of(0, 5, 2111), id);
    run(0, OP_READ_SHARED, 1, sb.line_of(0, 5, 2120), id);
    run(0, OP_READ_SHARED, 1, sb.line_of(0, 5, 2121), id);
    run(0, OP_READ_SHARED, 1, sb.line_of(0, 5, 2122), id);

    // replacements skip disabled ways
    cfg_write(REG_WAY_DISABLE0, 24'h000024);
    for (int i = 0; i < 9; i++) run(2, OP_READ_UNIQUE, i, sb.line_of(0, 5, 2130 + i), id);
    cfg_write(REG_WAY_DISABLE0, 24'h0003fe);
    for (int i = 0; i < 3; i++) run(2, OP_READ_UNIQUE, i, sb.line_of(0, 5, 2140 + i), id);
    cfg_write(REG_WAY_DISABLE0, 24'h000000);

    // two-flit answers back to back on one port
    for (int w = 0; w < WAYS; w++) run(3, OP_READ_UNIQUE, w, sb.line_of(2, 7, 2300 + w), id, 0);
    for (int w = 0; w < WAYS; w++) run(3, OP_READ_UNIQUE, w, sb.line_of(3, 7, 2400 + w), id, 0);
    sb.model.strict_victim = 0;
    for (int i = 0; i < 6; i++) begin
      id = sb.issue(3, OP_READ_SHARED, i, sb.line_of(2, 7, 2310 + i));
      id = sb.issue(3, OP_READ_UNIQUE, i, sb.line_of(3, 7, 2410 + i));
    end
    wait_idle();
    for (int i = 0; i < 8; i++) id = sb.issue(3, OP_READ_SHARED, i, sb.line_of(2, 7, 2320 + i));
    wait_idle();

    // every port evicting at once from its own full sets
    sb.model.strict_victim = 0;
    for (int p = 0; p < PORTS; p++) begin
      for (int w = 0; w < WAYS; w++) id = sb.issue(p, OP_READ_UNIQUE, w, sb.line_of(1, 60 + p, 2500 + 10 * p + w));
    end
    wait_idle();
    for (int i = 0; i < 6; i++) begin
      for (int p = 0; p < PORTS; p++) id = sb.issue(p, OP_READ_SHARED, i, sb.line_of(1, 60 + p, 2600 + 10 * p + i));
    end
    wait_idle();
    for (int w = 0; w < WAYS; w++) run(0, OP_LOOKUP, 0, sb.line_of(1, 60, 2500 + w), id, 0);
    victim_pairs(112);
    free_pairs(8, 64);
    sweep_positions(3, 120, 0, 4);
  endtask

  task automatic test_random();
    sb.model.strict_victim = 0;
    sb.model.loose_first = 1;
    sb.setup_traffic(16, 16, 40, 3, 8);
    sb.gen_damaged_percent = 15;
    for (int phase = 0; phase < 10; phase++) begin
      int roll;
      roll = sb.pick(100);

      // drained: change configuration or damage one fresh set
      if (roll < 12) begin
        cfg_write(REG_WAY_DISABLE0 + sb.pick(BANKS), 24'(sb.pick(2) ? 0 : sb.pick(1 << WAYS)));
      end else if (roll < 18) begin
        cfg_write(REG_CONTROL, 0);
      end else if (roll < 95) begin
        int bank;
        int set;
        int copies;
        int first;
        int id;
        logic [39:0] line;
        bank = sb.pick(BANKS);
        set = sb.pick(sb.gen_set_count) * (SETS / sb.gen_set_count);
        line = make_line(bank, set, sb.gen_tags[sb.pick(sb.gen_tags.size())]);
        if (!sb.model.set_damaged(bank, set) && sb.model.way_disable[bank] != {WAYS{1'b1}} && sb.model.enable) begin
          roll = sb.pick(4);
          copies = (roll < 2) ? 1 : roll;
          first = sb.pick(64);
          inject(bank, copies, first, (first + 1 + sb.pick(63)) % 64, sb.pick(10) < 7);
          run(0, OP_READ_UNIQUE, (sb.model.sharers_of(line) == 24'd1) ? 1 : 0, line, id);
          tick(12);
          sb.damaged_sets.push_back(bank * SETS + set);
        end
      end
      if (phase % 3 == 2) cfg_write(REG_ERROR_CONTROL, 24'(sb.pick(2)));
      for (int p = 0; p < PORTS; p++) sb.drain_percent[p] = (sb.pick(3) == 0) ? 100 : 10 + sb.pick(90);

      traffic(200 + sb.pick(100));
      wait_idle(12);
      sb.set_drain(100);
      tick(4);
      cfg_read(REG_ERROR_COUNT);
      cfg_read(REG_ERROR_FIRST);
      cfg_read(REG_ERROR_CONTROL);
      check_irq($sformatf("random phase %0d", phase));
      if (!sb.model.enable) cfg_write(REG_CONTROL, 1);
      if (sb.pick(3) == 0) cfg_write(REG_ERROR_CONTROL, 2);
    end
  endtask

  // a retry answer, within the lookup bound
  task automatic timed_retry(input int port, input logic [3:0] opcode, input int source, input logic [39:0] line, inout int worst);
    int id;
    run(port, opcode, source, line, id, 0);
    sb.check_latency(id, 10, worst);
    expect_status(id, ST_RETRY);
  endtask

  task automatic test_victim();
    int id;
    int ids[$];
    int worst;
    int wins [2];
    logic [39:0] victim;
    logic [39:0] other;
    logic [39:0] held [5];
    logic [39:0] base [3];
    worst = 0;
    sb.model.strict_victim = 1;
    failover_victim_tag();
    model_replacement_race();
    model_failover_victim_reserve();
    model_failover_retry_full_table();
    model_victim_invalidate_before_answer();
    agents(0);

    // a victim is answered retry for every opcode until its VICTIM_DONE, then served like any other line
    for (int b = 0; b < BANKS; b++) begin
      int p;
      int q;
      int sharer;
      logic [39:0] absent;
      p = b;
      q = (b + 1) % PORTS;
      fill_set(p, b, 10, 3000 + 20 * b);
      run(p, OP_READ_SHARED, 20, sb.line_of(b, 10, 3010 + 20 * b), id, 0);
      expect_status(id, ST_EVICTED);
      victim = sb.requests[id].victim;
      sharer = 0;
      while (!sb.requests[id].answer[sharer]) sharer++;
      timed_retry(q, OP_LOOKUP, 0, victim, worst);
      timed_retry(q, OP_READ_SHARED, 5, victim, worst);
      timed_retry(p, OP_READ_UNIQUE, 6, victim, worst);
      timed_retry(q, OP_EVICT, sharer, victim, worst);
      timed_retry((b + 2) % PORTS, OP_READ_SHARED, sharer, victim, worst);

      // VICTIM_DONE of a line that is not held changes nothing
      absent = sb.line_of(b, 10, 3019 + 20 * b);
      victim_done(q, absent);
      timed_retry(p, OP_LOOKUP, 0, victim, worst);

      // a retried request logs nothing and never fails over, even in a set with a primary way lost
      cfg_write(REG_ERROR_CONTROL, 2);
      inject(b, 1, 2 + b, 50, 1);
      run(p, OP_READ_SHARED, 7, sb.line_of(b, 10, 3010 + 20 * b), id);
      tick(10);
      timed_retry(q, OP_LOOKUP, 0, victim, worst);
      timed_retry(q, OP_READ_UNIQUE, 3, victim, worst);
      cfg_read(REG_ERROR_COUNT);
      cfg_read(REG_ERROR_FIRST);

      // a VICTIM_DONE answer does not pass the older failover answer of its set on the same port
      id = sb.issue(q, OP_LOOKUP, 0, absent);
      id = sb.issue(q, OP_VICTIM_DONE, 0, absent);
      wait_idle(2);

      // VICTIM_DONE on another port frees it; a second one changes nothing
      run((b + 2) % PORTS, OP_VICTIM_DONE, sharer, victim, id, 0);
      sb.check_latency(id, 10, worst);
      expect_status(id, ST_MISS);
      victim_done((b + 3) % PORTS, victim);
      run(q, OP_LOOKUP, 0, victim, id, 0);
      expect_status(id, ST_MISS);
      run(q, OP_READ_SHARED, 9, victim, id, 0);
      expect_status(id, ST_EVICTED);
      other = sb.requests[id].victim;
      run(p, OP_LOOKUP, 0, victim, id, 0);
      expect_status(id, ST_HIT_UNIQUE);
      timed_retry(p, OP_LOOKUP, 0, other, worst);
      victim_done(q, other);
      cfg_read(REG_ERROR_COUNT);
      cfg_write(REG_ERROR_CONTROL, 2);
    end
    $display("victim held: retry answers in %0d cycles at most", worst);

    // a full table: replacing allocations are answered retry, others are served, and VICTIM_DONE frees an entry
    for (int b = 0; b < BANKS; b++) begin
      int p;
      p = (b + 2) % PORTS;
      for (int i = 0; i < 6; i++) fill_set(p, b, 20 + i, 3100 + 100 * b + 10 * i);
      for (int i = 0; i < 4; i++) evict_one(p, b, 20 + i, 3170 + 100 * b + i, held[i]);
      timed_retry(p, OP_READ_UNIQUE, 22, sb.line_of(b, 24, 3180 + 100 * b), worst);
      timed_retry((p + 1) % PORTS, OP_READ_SHARED, 22, sb.line_of(b, 25, 3181 + 100 * b), worst);
      run(p, OP_READ_SHARED, 23, sb.line_of(b, 26, 3182 + 100 * b), id, 0);
      expect_status(id, ST_ALLOCATED);
      run((p + 1) % PORTS, OP_READ_SHARED, 5, sb.line_of(b, 24, 3143 + 100 * b), id, 0);
      expect_status(id, ST_HIT_UNIQUE);
      run((p + 2) % PORTS, OP_EVICT, 23, sb.line_of(b, 24, 3144 + 100 * b), id, 0);
      expect_status(id, ST_HIT_UNIQUE);
      run((p + 3) % PORTS, OP_LOOKUP, 0, sb.line_of(b, 25, 3181 + 100 * b), id, 0);
      expect_status(id, ST_MISS);

      // a replacing allocation and a VICTIM_DONE behind it on the same port are served in that order
      id = sb.issue(p, OP_READ_UNIQUE, 22, sb.line_of(b, 24, 3180 + 100 * b));
      ids.delete();
      ids.push_back(sb.issue(p, OP_VICTIM_DONE, 0, held[3]));
      wait_idle(1);
      expect_status(id, ST_RETRY);
      expect_status(ids[0], ST_MISS);
      if (sb.requests[id].answer[27:24] == ST_EVICTED) victim_done(p, sb.requests[id].victim);
      evict_one(p, b, 23, 3185 + 100 * b, held[3]);

      // the other banks' tables are their own
      fill_set(p, b ^ 1, 30 + b, 3190 + 100 * b);
      evict_one(p, b ^ 1, 30 + b, 3189 + 100 * b, victim);
      victim_done(p, victim);

      // with every way disabled an allocation needs no victim, and is answered disabled
      cfg_write(REG_WAY_DISABLE0 + b, 24'h3ff);
      run(p, OP_READ_UNIQUE, 22, sb.line_of(b, 24, 3180 + 100 * b), id, 0);
      expect_status(id, ST_DISABLED);
      cfg_write(REG_WAY_DISABLE0 + b, 0);

      // one entry freed, one replacement served, then full again
      victim_done((p + 1) % PORTS, held[2]);
      run(p, OP_READ_UNIQUE, 22, sb.line_of(b, 24, 3180 + 100 * b), id, 0);
      expect_status(id, ST_EVICTED);
      held[2] = sb.requests[id].victim;
      timed_retry(p, OP_READ_UNIQUE, 22, sb.line_of(b, 25, 3181 + 100 * b), worst);
      run(p, OP_LOOKUP, 0, held[0], id, 0);
      expect_status(id, ST_RETRY);

      // all freed: exactly four replacements fit
      for (int i = 0; i < 4; i++) victim_done((p + i) % PORTS, held[i]);
      for (int i = 0; i < 4; i++) evict_one((p + i) % PORTS, b, 20 + i, 3175 + 100 * b + i, held[i]);
      timed_retry(p, OP_READ_UNIQUE, 22, sb.line_of(b, 25, 3181 + 100 * b), worst);
      for (int i = 0; i < 4; i++) victim_done(p, held[i]);
      run(p, OP_READ_UNIQUE, 22, sb.line_of(b, 25, 3181 + 100 * b), id, 0);
      expect_status(id, ST_EVICTED);
      victim_done(p, sb.requests[id].victim);
    end
    $display("full victim table: retry answers in %0d cycles at most", worst);

    // one free entry, a failover allocation against a normal replacement in the same bank: one of them takes
    // the entry and the other is answered retry
    wins = '{0, 0};
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < 3; i++) begin
        fill_set(b, b, 40 + i, 3500 + 100 * b + 10 * i);
        evict_one(b, b, 40 + i, 3530 + 100 * b + i, base[i]);
      end
      for (int t = 0; t < 10; t++) begin
        int offset;
        int failover_port;
        int normal_port;
        int evicted;
        int retried;
        offset = t - 3;
        failover_port = (t < 8) ? b : (b + 1) % PORTS;
        normal_port = (t < 8) ? (b + 2) % PORTS : failover_port;

        // the failover set is full with a primary way lost, the normal one full and clean
        fill_set(b, b, 50 + t, 3600 + 100 * b + 10 * t);
        inject(b, 1, 57 + t % 4, 62, 1);
        run(b, OP_READ_SHARED, 11, sb.line_of(b, 50 + t, 3603 + 100 * b + 10 * t), id);
        fill_set(b, b, 70 + t, 3800 + 100 * b + 10 * t);
        tick(4);

        ids.delete();
        if (offset >= 0) begin
          ids.push_back(sb.issue(failover_port, OP_READ_UNIQUE, 12, sb.line_of(b, 50 + t, 3699 + 100 * b + t), 1));
          tick(offset);
          ids.push_back(sb.issue(normal_port, OP_READ_UNIQUE, 13, sb.line_of(b, 70 + t, 3899 + 100 * b + t), 1));
        end else begin
          ids.push_back(sb.issue(normal_port, OP_READ_UNIQUE, 13, sb.line_of(b, 70 + t, 3899 + 100 * b + t), 1));
          tick(-offset);
          ids.push_back(sb.issue(failover_port, OP_READ_UNIQUE, 12, sb.line_of(b, 50 + t, 3699 + 100 * b + t), 1));
        end
        check_group(ids);
        evicted = 0;
        retried = 0;
        foreach (ids[i]) begin
          if (sb.requests[ids[i]].answer[27:24] == ST_EVICTED) begin
            evicted++;
            victim = sb.requests[ids[i]].victim;
            wins[sb.requests[ids[i]].set >= 70]++;
          end
          if (sb.requests[ids[i]].answer[27:24] == ST_RETRY) retried++;
        end
        if (evicted != 1 || retried != 1) begin
          sb.fail($sformatf("bank %0d, normal replacement %0d cycles after the failover allocation: %0d evicted and %0d retry answers, expected one each",
                            b, offset, evicted, retried));
        end
        wait_idle(2);
        run(normal_port, OP_READ_UNIQUE, 14, sb.line_of(b, 41, 3898 + 100 * b), id, 0);
        expect_status(id, ST_RETRY);
        if (evicted > 0) victim_done(failover_port, victim);
      end
      for (int i = 0; i < 3; i++) victim_done(b, base[i]);
    end
    $display("failover allocation against a replacement: the failover took the last entry %0d times, the replacement %0d times",
             wins[0], wins[1]);
    agents(1);
  endtask

  // one port's answers held in the banks with its response credits at zero, while the other ports go on
  task automatic test_slots();
    int id;
    int worst;
    worst = 0;
    sb.model.strict_victim = 0;
    for (int b = 0; b < BANKS; b++) fill_set(b, b, 101, 7000 + 20 * b);
    for (int p = 0; p < PORTS; p++) begin
      int received;
      sb.drain_percent[p] = 0;
      for (int i = 0; i < 8; i++) id = sb.issue(p, OP_LOOKUP, 0, sb.line_of(i % BANKS, 100, 7100 + i));
      for (int i = 0; i < 28; i++) begin
        if (i % 3 == 1) begin
          id = sb.issue(p, OP_READ_SHARED, 1 + i % 20, sb.line_of(i % BANKS, 101, 7200 + 40 * p + i));
        end else begin
          id = sb.issue(p, OP_LOOKUP, 0, sb.line_of(i % BANKS, 102 + i % 5, 7300 + i));
        end
      end

      // the other ports keep their traffic going, then each answers an uncontended lookup in 10 cycles
      sb.setup_traffic(12, 32, 25, 2, 0);
      sb.gen_ports = ~(4'b1 << p);
      traffic(250);
      sb.gen_ports = 4'h0;
      while (sb.actions.size() > 0 || sb.outstanding[(p + 1) % PORTS].size() > 0 || sb.outstanding[(p + 2) % PORTS].size() > 0 ||
             sb.outstanding[(p + 3) % PORTS].size() > 0) tick();
      tick(20);
      for (int q = 0; q < PORTS; q++) begin
        if (q == p) continue;
        for (int b = 0; b < BANKS; b++) timed(q, OP_LOOKUP, 0, sb.line_of(b, 99, 7050 + 4 * b + q), 10, worst);
      end
      received = sb.flits_received[p];
      if (sb.outstanding[p].size() == 0) sb.fail($sformatf("port %0d without response credits answered everything", p));

      // the credits come back and every answer arrives once, in the allowed order
      sb.drain_percent[p] = 100;
      wait_idle(2);
      $display("answer slots: port %0d held %0d answer flits back, other ports answered in %0d cycles at most", p,
               sb.flits_received[p] - received, worst);
    end
    sb.setup_traffic(12, 32, 25, 0, 0);
    slots_failover(8);
  endtask

  // requests of two ports fail over to four banks at once while both ports hold no response credit
  task automatic slots_failover(int rounds);
    int id;
    int ids[$];
    sb.model.strict_victim = 0;
    for (int b = 0; b < BANKS; b++) begin
      damage_both(b, 112, 7500 + b);
      fill_set(0, b, 113, 7510 + 20 * b);
      inject(b, 1, 57, 63, 1);
      run(0, OP_READ_SHARED, 11, sb.line_of(b, 113, 7519 + 20 * b), id);
      cfg_write(REG_WAY_DISABLE0 + b, 24'h200);
    end
    for (int round = 0; round < rounds; round++) begin
      int first;
      int second;
      first = round % PORTS;
      second = (round + 1 + round / 4) % PORTS;
      sb.drain_percent[first] = 0;
      sb.drain_percent[second] = 0;
      for (int i = 0; i < 8; i++) begin
        id = sb.issue(first, OP_LOOKUP, 0, sb.line_of(i % BANKS, 114, 7600 + i));
        id = sb.issue(second, OP_LOOKUP, 0, sb.line_of(i % BANKS, 114, 7600 + i));
      end
      tick(40);
      ids.delete();
      for (int b = 0; b < BANKS; b++) begin
        int bank;
        bank = (b + round) % BANKS;
        if ((b + round / 2) % 2 == 0) begin
          ids.push_back(sb.issue(first, OP_LOOKUP, 0, sb.line_of(bank, 112, 7700 + 8 * round + b)));
          ids.push_back(sb.issue(second, OP_READ_UNIQUE, 3, sb.line_of(bank ^ 1, 113, 7800 + 8 * round + b)));
        end else begin
          ids.push_back(sb.issue(first, OP_READ_SHARED, 4, sb.line_of(bank, 113, 7900 + 8 * round + b)));
          ids.push_back(sb.issue(second, OP_LOOKUP, 0, sb.line_of(bank ^ 1, 112, 7700 + 8 * round + b)));
        end
      end
      for (int i = 0; i < 4; i++) begin
        id = sb.issue(first, OP_LOOKUP, 0, sb.line_of(i, 115, 7650 + i));
        id = sb.issue(second, OP_READ_SHARED, 5, sb.line_of(i, 115, 7660 + i));
      end
      tick(30 + 7 * round);
      sb.drain_percent[first] = 100;
      sb.drain_percent[second] = 100;
      wait_idle(2);
      foreach (ids[i]) begin
        if (!sb.requests[ids[i]].failover && !sb.requests[ids[i]].retry) begin
          sb.fail($sformatf("%s did not fail over", describe_request(sb.requests[ids[i]].port, sb.requests[ids[i]].flit)));
        end
      end
    end
    for (int b = 0; b < BANKS; b++) cfg_write(REG_WAY_DISABLE0 + b, 0);
    cfg_read(REG_ERROR_COUNT);
    cfg_write(REG_ERROR_CONTROL, 2);
  endtask

  // updates under injected errors in the primary, the mirror and both copies, with the diagonal bank kept busy
  task automatic test_mirror();
    int id;
    sb.model.strict_victim = 0;
    for (int b = 0; b < BANKS; b++) begin
      for (int copies = 1; copies <= 3; copies++) begin
        logic [39:0] line;
        int set;
        set = 100 + 4 * b + copies;
        line = sb.line_of(b, set, 5000 + 4 * b + copies);
        run(0, OP_READ_UNIQUE, 1, line, id);
        for (int round = 0; round < 3; round++) begin
          inject(b, copies, 57 + (b + round) % 3, 60 + copies, 1);
          for (int i = 0; i < 12; i++) begin
            id = sb.issue(2, OP_READ_SHARED, i, sb.line_of(b ^ 3, 64 + i, 5100 + 16 * round + i));
            id = sb.issue(3, OP_READ_UNIQUE, i, sb.line_of(b, 80 + i, 5200 + 16 * round + i));
          end
          for (int i = 0; i < 8; i++) begin
            case (i % 4)
              0: id = sb.issue(1, OP_READ_SHARED, 2 + i + round, line);
              2: id = sb.issue(1, OP_READ_UNIQUE, 3 + i + round, line);
              default: id = sb.issue(1, OP_LOOKUP, 0, line);
            endcase
          end
          wait_idle(2);
          run(0, OP_LOOKUP, 0, line, id);
        end
      end
    end
    cfg_read(REG_ERROR_COUNT);
    cfg_write(REG_ERROR_CONTROL, 2);
    mirror_entries();
    failover_queue(24);
  endtask

  // a pending update in one bank while the diagonal bank's request fails over; the lookups before them move the
  // diagonal bank's table on, so that the two requests meet with every difference of their entry numbers
  task automatic mirror_entries();
    int id;
    int update;
    int failover;
    int number;
    number = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int variant = 0; variant < 2; variant++) begin
        for (int k = 0; k < 8; k++) begin
          logic [39:0] update_line;
          logic [39:0] failover_line;
          int diagonal;
          diagonal = bank ^ 3;
          update_line = sb.line_of(bank, number, 6100 + number);
          failover_line = sb.line_of(diagonal, number, 6000 + number);
          inject(diagonal, 1, 57, 62, 1);
          run(0, OP_READ_UNIQUE, 1, failover_line, id);
          run(0, OP_READ_UNIQUE, 1, update_line, id);
          inject(bank, 1, 58, 61, 1);
          for (int j = 0; j < k; j++) id = sb.issue(3, OP_LOOKUP, 0, sb.line_of(diagonal, 64 + j, 6200 + j));
          wait_idle(1);
          update = sb.issue(1, OP_READ_SHARED, 2, update_line);
          failover = sb.issue(2, variant ? OP_LOOKUP : OP_READ_SHARED, 3, failover_line);
          wait_idle(2);
          if (!sb.requests[failover].failover) sb.fail($sformatf("%s did not fail over", describe_request(2, sb.requests[failover].flit)));
          run(0, OP_LOOKUP, 0, update_line, id);
          if (!sb.requests[id].failover) sb.fail($sformatf("%s did not fail over", describe_request(0, sb.requests[id].flit)));
          run(0, OP_LOOKUP, 0, failover_line, id);
          number++;
        end
      end
    end
    $display("mirror entries: %0d updates met a failover of the diagonal bank", number);
  endtask

  // failovers of one table that wait two deep behind the mirror writes of the table's own updates, then are taken back
  // to back; each round damages the primaries again, so every lookup fails over to a good mirror copy and repairs it
  task automatic failover_queue(int rounds);
    int id;
    int ids[$];
    int first_takes;
    int failovers;
    logic [39:0] damaged [BANKS][PORTS];
    logic [39:0] updated [BANKS][PORTS];
    first_takes = sb.deep_take_total();
    failovers = 0;
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < PORTS; p++) begin
        damaged[b][p] = sb.line_of(b, 116 + p, 8000 + 8 * b + p);
        updated[b][p] = sb.line_of(b, 120 + p, 8100 + 8 * b + p);
        id = sb.issue(p, OP_READ_UNIQUE, 1, updated[b][p]);
      end
    end
    wait_idle(2);
    for (int round = 0; round < rounds; round++) begin
      int bank;
      bank = round % BANKS;
      for (int p = 0; p < PORTS; p++) begin
        inject(bank, 1, 3 + p + round % 16, 40 + p, 1);
        run(p, OP_READ_UNIQUE, 2 + (round + p) % 8, damaged[bank][p], id, 0);
      end
      wait_idle(2);

      // updates of every port first, then one lookup of a damaged set from every port in one cycle
      for (int p = 0; p < PORTS; p++) begin
        id = sb.issue(p, OP_READ_UNIQUE, 10 + (round + p) % 8, updated[bank][p]);
        ids.push_back(id);
      end
      tick(round / BANKS);
      for (int p = 0; p < PORTS; p++) ids.push_back(sb.issue(p, OP_LOOKUP, 0, damaged[bank][p]));
      wait_idle(2);
      for (int i = 0; i < 2 * PORTS; i++) begin
        id = ids.pop_front();
        if (i < PORTS && !sb.requests[id].update) begin
          sb.fail($sformatf("%s did not update its entry", describe_request(sb.requests[id].port, sb.requests[id].flit)));
        end else if (i >= PORTS && !sb.requests[id].failover) begin
          sb.fail($sformatf("%s did not fail over", describe_request(sb.requests[id].port, sb.requests[id].flit)));
        end
        failovers += sb.requests[id].failover;
      end
    end
`ifdef SF_WHITE_BOX
    // a copy whose crossbar is flattened (the mutants' design) has no table for the probe to bind to
    if (!sb.failover_probe_seen) begin
      $display("failover queue: %0d failovers, the tables' probe is not bound here, so the payload and the queue depth are not checked", failovers);
    end else begin
      if (sb.deep_take_total() == first_takes) sb.fail("no failover read was taken while another waited in its table");
      $display("failover queue: %0d failovers, %0d taken while another waited in the table", failovers,
               sb.deep_take_total() - first_takes);
    end
`else
    $display("failover queue: %0d failovers", failovers);
`endif
  endtask

  // every way of bank 1 disabled: a miss is answered as by a disabled slice, so that the home agent snoops every
  // cluster, while the disabled ways are still compared and updated; a failover read takes the primary's mask, and
  // a way lost in both copies still answers uncorrectable
  task automatic test_all_ways_disabled();
    int id;
    int worst;
    int failover_worst;
    int failover_best;
    logic [39:0] line;
    logic [39:0] kept;
    logic [39:0] damaged;
    logic [39:0] lost;
    worst = 0;
    failover_worst = 0;
    failover_best = 99;
    line = sb.line_of(1, 30, 9700);
    kept = sb.line_of(1, 31, 9701);
    damaged = sb.line_of(1, 32, 9702);
    lost = sb.line_of(1, 33, 9703);

    // a resident line, a way uncorrectable in the primary only, and a way lost in both copies
    run(0, OP_READ_UNIQUE, 2, kept, id);
    inject(1, 1, 6, 44, 1);
    run(0, OP_READ_UNIQUE, 2, damaged, id);
    inject(1, 3, 7, 45, 1);
    run(0, OP_READ_UNIQUE, 2, lost, id);
    tick(10);
    cfg_write(REG_ERROR_CONTROL, 2);

    // two clusters ask for one line that no way can hold
    cfg_write(REG_WAY_DISABLE0 + 1, 24'h0003ff);
    run(0, OP_READ_UNIQUE, 3, line, id);
    expect_answer(id, ST_DISABLED, ALL_SHARERS);
    sb.check_latency(id, 10, worst);
    run(1, OP_READ_UNIQUE, 4, line, id);
    expect_answer(id, ST_DISABLED, ALL_SHARERS);
    sb.check_latency(id, 10, worst);
    run(2, OP_LOOKUP, 0, line, id);
    expect_answer(id, ST_DISABLED, ALL_SHARERS);
    sb.check_latency(id, 10, worst);
    run(3, OP_READ_SHARED, 5, line, id);
    expect_answer(id, ST_DISABLED, ALL_SHARERS);
    sb.check_latency(id, 10, worst);
    run(3, OP_EVICT, 3, line, id);
    expect_answer(id, ST_MISS, '0);

    // the other banks allocate as before
    run(2, OP_READ_UNIQUE, 3, sb.line_of(2, 30, 9704), id);
    expect_answer(id, ST_ALLOCATED, '0);

    // hits in the disabled ways
    run(1, OP_LOOKUP, 0, kept, id);
    expect_answer(id, ST_HIT_UNIQUE, 24'h000004);
    run(2, OP_READ_SHARED, 6, kept, id);
    expect_answer(id, ST_HIT_UNIQUE, 24'h000004);
    run(3, OP_EVICT, 2, kept, id);
    expect_answer(id, ST_HIT_SHARED, 24'h000044);
    run(0, OP_LOOKUP, 0, kept, id);
    expect_answer(id, ST_HIT_SHARED, 24'h000040);

    // a miss served from the mirror copy, which repairs the primary, and a set with a way lost in both copies
    timed_failover(1, OP_READ_SHARED, 7, sb.line_of(1, 32, 9705), failover_worst, failover_best);
    expect_answer(sb.next_id - 1, ST_DISABLED, ALL_SHARERS);
    run(1, OP_LOOKUP, 0, sb.line_of(1, 32, 9705), id);
    expect_answer(id, ST_DISABLED, ALL_SHARERS);
    sb.check_latency(id, 10, worst);
    run(1, OP_LOOKUP, 0, damaged, id);
    expect_answer(id, ST_HIT_UNIQUE, 24'h000004);
    timed_failover(2, OP_READ_UNIQUE, 8, sb.line_of(1, 33, 9706), failover_worst, failover_best);
    expect_answer(sb.next_id - 1, ST_UNCORRECTABLE, ALL_SHARERS);
    cfg_read(REG_ERROR_COUNT);
    cfg_read(REG_ERROR_FIRST);

    // enabled again, the slice does not check that the clusters have written the bank's lines back
    cfg_write(REG_WAY_DISABLE0 + 1, 24'h000000);
    run(0, OP_READ_UNIQUE, 5, line, id);
    expect_answer(id, ST_ALLOCATED, '0);
    run(1, OP_LOOKUP, 0, line, id);
    expect_answer(id, ST_HIT_UNIQUE, 24'h000020);
    $display("all ways disabled: answers in %0d cycles at most, failovers in %0d to %0d", worst, failover_best, failover_worst);
  endtask

  // A failover answered uncorrectable still writes its primary: the lowest way that is uncorrectable there and
  // readable in the mirror, or else the word that the primary lookup corrected. A failover result with a word of its
  // own writes only that word. Ways 0 to 2 of one set per case and bank: way 0 lost in both copies, way 1
  // uncorrectable in the primary only, way 2 with one flipped bit in the primary.
  task automatic test_uncorrectable_repair();
    int id;
    int worst;
    int best;
    int looked;
    logic [39:0] lines [3];
    logic [39:0] absent;
    logic [23:0] expected;
    worst = 0;
    best = 99;
    looked = 0;
    for (int b = 0; b < BANKS; b++) begin
      for (int variant = 0; variant < 4; variant++) begin
        bit lost;
        bit bad;
        bit flipped;
        int set;
        lost = variant != 3;
        bad = variant != 1;
        flipped = variant != 0;
        set = 40 + 4 * b + variant;
        for (int w = 0; w < 3; w++) begin
          lines[w] = sb.line_of(b, set, 9800 + 16 * b + 4 * variant + w);
          run(b, OP_READ_UNIQUE, 1, lines[w], id);
        end
        absent = sb.line_of(b, set, 9803 + 16 * b + 4 * variant);
        if (lost) begin
          inject(b, 3, 10 + b, 50 - variant, 1);
          run(b, OP_READ_UNIQUE, 2, lines[0], id);
        end
        if (bad) begin
          inject(b, 1, 20 + b, 40 - variant, 1);
          run(b, OP_READ_UNIQUE, 2, lines[1], id);
        end
        if (flipped) begin
          inject(b, 1, 30 + b, 0, 0);
          run(b, OP_READ_UNIQUE, 2, lines[2], id);
        end
        tick(10);
        cfg_write(REG_ERROR_CONTROL, 2);

        // the failover: a miss answered uncorrectable, or a READ_SHARED that hits in the mirror and updates
        if (lost) begin
          timed_failover(b, OP_LOOKUP, 0, absent, worst, best);
          expect_answer(sb.next_id - 1, ST_UNCORRECTABLE, ALL_SHARERS);
        end else begin
          timed_failover(b, OP_READ_SHARED, 3, lines[1], worst, best);
          expect_answer(sb.next_id - 1, ST_HIT_UNIQUE, 24'h000004);
        end
        cfg_read(REG_ERROR_FIRST);

        // what the failover wrote is read from the primary in 10 cycles
        if (bad) begin
          timed(b, OP_LOOKUP, 0, lines[1], 10, looked);
          expect_answer(sb.next_id - 1, lost ? ST_HIT_UNIQUE : ST_HIT_SHARED, lost ? 24'h000004 : 24'h00000c);
        end
        if (flipped) begin
          timed(b, OP_LOOKUP, 0, lines[2], 10, looked);
          expect_answer(sb.next_id - 1, ST_HIT_UNIQUE, 24'h000004);
          timed(b, OP_LOOKUP, 0, lines[2], 10, looked);
        end

        // one failover in all, and a second corrected read only where the failover wrote another word
        expected = {8'(lost), 8'd1, 8'(flipped ? (bad ? 2 : 1) : 0)};
        id = sb.issue_cfg(0, REG_ERROR_COUNT, '0);
        wait_answered(id);
        if (sb.answered(id) && sb.requests[id].answer[23:0] != expected) begin
          string damage;
          damage = "";
          if (lost) damage = {damage, ", way 0 lost in both copies"};
          if (bad) damage = {damage, ", way 1 uncorrectable in the primary"};
          if (flipped) damage = {damage, ", way 2 with one flipped bit in the primary"};
          sb.fail($sformatf("bank %0d set %0d%s: ERROR_COUNT %06h, expected %06h", b, set, damage, sb.requests[id].answer[23:0],
                            expected));
        end
        tick(2);
      end
    end
    cfg_write(REG_ERROR_CONTROL, 2);
    $display("uncorrectable repair: failovers in %0d to %0d cycles, lookups after them in %0d at most", best, worst, looked);
    repair_every_entry();
  endtask

  // The repair and the write-back after an uncorrectable answer, in every entry of every table. Lookups of sets with a
  // way lost in both copies hold the lower entries while they fail over, one granted a cycle from the four ports, and
  // the failover that writes is sent behind them, so that it takes the next entry. Set 67 has way 0 uncorrectable in the
  // primary only, and set 68 way 0 lost in both copies and one flipped bit in way 1.
  task automatic repair_every_entry();
    int id;
    int looked;
    logic [39:0] repaired;
    logic [39:0] flipped;
    looked = 0;
    for (int b = 0; b < BANKS; b++) begin
      for (int j = 0; j < 7; j++) begin
        inject(b, 3, 8 + j, 48 - j, 1);
        run(b, OP_READ_UNIQUE, 1, sb.line_of(b, 60 + j, 9900 + j), id);
      end
      repaired = sb.line_of(b, 67, 9910);
      flipped = sb.line_of(b, 68, 9911);
      run(b, OP_READ_UNIQUE, 1, repaired, id);
      run(b, OP_READ_UNIQUE, 1, sb.line_of(b, 68, 9912), id);
      run(b, OP_READ_UNIQUE, 1, flipped, id);
      inject(b, 3, 9, 50, 1);
      run(b, OP_READ_UNIQUE, 2, sb.line_of(b, 68, 9912), id);
      for (int held = 0; held < 8; held++) begin
        for (int writeback = 0; writeback < 2; writeback++) begin
          inject(b, 1, 12 + held, writeback ? 0 : 52 - held, !writeback);
          run(b, OP_READ_UNIQUE, 2 + held % 2, writeback ? flipped : repaired, id);
          cfg_write(REG_ERROR_CONTROL, 2);
          for (int j = 0; j < held; j++) id = sb.issue(j % PORTS, OP_LOOKUP, 0, sb.line_of(b, 60 + j, 9920 + j));
          tick(held + 1);
          id = sb.issue(3, OP_LOOKUP, 0, sb.line_of(b, writeback ? 68 : 67, 9930 + held));
          wait_idle(2);
          expect_answer(id, writeback ? ST_UNCORRECTABLE : ST_MISS, writeback ? ALL_SHARERS : '0);
          if (!sb.requests[id].failover) begin
            sb.fail($sformatf("%s was not served from the mirror copy", describe_request(3, sb.requests[id].flit)));
          end
          timed(b, OP_LOOKUP, 0, writeback ? flipped : repaired, 10, looked);
          cfg_read(REG_ERROR_COUNT);
        end
      end
    end
    cfg_write(REG_ERROR_CONTROL, 2);
    $display("repair in every entry: lookups after the failovers in %0d cycles at most", looked);
  endtask

  // A failover READ_UNIQUE or READ_SHARED in a set whose only enabled way is uncorrectable in the mirror copy alone,
  // while a disabled way is uncorrectable in the primary alone: the failover can choose no victim that it can read,
  // so it is answered retry, logs its failover and repairs the primary, and the request sent again allocates from the
  // repaired primary in 10 cycles, so that a READ_UNIQUE of the same line from another cluster on another port finds
  // the first requester as unique owner. Every bank, both opcodes.
  task automatic test_no_mirror_victim();
    int id;
    int looked;
    logic [39:0] lines [4];
    logic [39:0] fresh;
    looked = 0;
    sb.agent_resend = 0;
    for (int b = 0; b < BANKS; b++) begin
      for (int variant = 0; variant < 2; variant++) begin
        logic [3:0] opcode;
        int set;
        set = 90 + 2 * b + variant;
        opcode = variant ? OP_READ_SHARED : OP_READ_UNIQUE;
        for (int w = 0; w < 4; w++) begin
          lines[w] = sb.line_of(b, set, 9950 + 8 * b + 4 * variant + w);
          run(b, OP_READ_UNIQUE, 1, lines[w], id);
          expect_answer(id, ST_ALLOCATED, '0);
        end
        // way 2 uncorrectable in the mirror copy alone, and then the only enabled way
        inject(b, 2, 11 + b, 45 - variant, 1);
        run(b, OP_READ_UNIQUE, 3, lines[2], id);
        expect_answer(id, ST_HIT_UNIQUE, 24'h000002);
        cfg_write(REG_WAY_DISABLE0 + b, 24'h0003fb);
        // way 1 uncorrectable in the primary copy alone
        inject(b, 1, 21 + b, 35 - variant, 1);
        run(b, OP_READ_UNIQUE, 3, lines[1], id);
        expect_answer(id, ST_HIT_UNIQUE, 24'h000002);
        cfg_write(REG_ERROR_CONTROL, 2);

        fresh = sb.line_of(b, set, 9990 + 2 * b + variant);
        run(b, opcode, 5, fresh, id);
        expect_answer(id, ST_RETRY, '0);
        if (sb.answered(id) && !sb.requests[id].failover) begin
          sb.fail($sformatf("%s was not served from the mirror copy", describe_request(b, sb.requests[id].flit)));
        end
        run(b, opcode, 5, fresh, id);
        sb.check_latency(id, 10, looked);
        expect_answer(id, ST_EVICTED, 24'h000008);
        expect_victim(id, lines[2]);
        wait_idle(2);
        run((b + 1) % PORTS, OP_READ_UNIQUE, 6, fresh, id);
        expect_answer(id, ST_HIT_UNIQUE, 24'h000020);

        // one failover event in all
        id = sb.issue_cfg(0, REG_ERROR_COUNT, '0);
        wait_answered(id);
        if (sb.answered(id) && sb.requests[id].answer[23:0] != 24'h000100) begin
          sb.fail($sformatf("bank %0d set %0d: ERROR_COUNT %06h, expected 000100", b, set, sb.requests[id].answer[23:0]));
        end
        tick(2);
        cfg_write(REG_WAY_DISABLE0 + b, 0);
        cfg_write(REG_ERROR_CONTROL, 2);
      end
    end
    sb.agent_resend = 1;
    $display("no mirror victim: resent allocations answered in %0d cycles at most", looked);
  endtask

  // lookups from every port take the first table entries of a bank, an allocation from port 0 behind them takes the
  // next one, and port 0's next request for the same line must wait until the allocation has retired. The number of
  // lookups moves the allocation through entries 1 to 7.
  task automatic test_table_depth();
    int id;
    for (int b = 0; b < BANKS; b++) begin
      for (int depth = 1; depth < 8; depth++) begin
        logic [39:0] line;
        line = sb.line_of(b, 110 + depth, 6500 + 10 * b + depth);
        for (int i = 0; i < depth; i++) id = sb.issue((i + 1) % PORTS, OP_LOOKUP, 0, sb.line_of(b, 100 + i, 6600 + i));
        id = sb.issue(0, OP_READ_UNIQUE, 3, line);
        id = sb.issue(0, OP_READ_SHARED, 4, line);
        wait_idle(2);
      end
    end
  endtask

  // one lookup a cycle to one bank, from the four ports in turn and each to its own set
  // None of them meets contention as the interface defines it, so each is answered in 10 cycles. From the sixth on,
  // each is granted while the five before it still hold entries of the bank's write-ordering table.
  task automatic test_lookup_stream();
    int ids [$];
    int worst;
    worst = 0;
    for (int b = 0; b < BANKS; b++) begin
      ids.delete();
      for (int i = 0; i < 16; i++) begin
        ids.push_back(sb.issue(i % PORTS, OP_LOOKUP, i, sb.line_of(b, 40 + i, 6800 + 20 * b + i)));
        tick();
      end
      wait_idle(2);
      foreach (ids[i]) sb.check_latency(ids[i], 10, worst);
    end
    $display("lookup stream: %0d cycles at most", worst);
  endtask

  // lookups of random lines from port 1, to banks 1 to 3 in turn, with about six always in its queue. Banks drawn at
  // random can leave one bank alone with answers for a while, and then a credit waits for a second one.
  task automatic one_flit_stream(int cycles, inout int number);
    int id;
    repeat (cycles) begin
      while (sb.send_queue[1].size() == 0 && sb.credits[1] > 2) begin
        id = sb.issue(1, OP_LOOKUP, sb.pick(CLUSTERS), sb.line_of(1 + number % 3, sb.pick(SETS), number));
        number++;
      end
      tick();
    end
  endtask

  // an evicted answer of bank 0 on port 1 among one-flit answers of banks 1 to 3, while port 1's mesh stop passes on
  // each flit 24 cycles after it arrived and returns its credit then, so that the slice gets its credits one at a time
  task automatic test_credit_starvation();
    int id;
    int evicted;
    int number;
    int ids [$];
    int hold;
    int bound;
    int worst;
    int stream_end;

    // set 5 of bank 0 filled from port 2
    for (int w = 0; w < WAYS; w++) ids.push_back(sb.issue(2, OP_READ_UNIQUE, w, sb.line_of(0, 5, 6000 + w)));
    wait_idle(1);
    foreach (ids[i]) expect_status(ids[i], ST_ALLOCATED);

    hold = 24;
    sb.hold_cycles[1] = hold;
    number = 6100;
    one_flit_stream(100, number);
    evicted = sb.issue(1, OP_READ_SHARED, 9, sb.line_of(0, 5, 6010));
    one_flit_stream(1400, number);
    stream_end = sb.cycle;
    wait_answered(evicted);

    // The bound is the 10 cycles of a lookup without contention plus one credit round trip (the hold, and 7 edges
    // in the slice from the switch to the stop and back) for each of the three lookups that can be ahead of it
    // outside the window of four, since the queue holds about six, and one for its own head. A head that holds the turn waits behind at most the five other
    // sources, one flit each here, and their flits with its own two fit in the stop's 8 entries, so every credit
    // that they need is back within one round trip.
    bound = 10 + 4 * (hold + 7);
    if (sb.answered(evicted)) begin
      $display("credit starvation: evicted answer on port 1 sent at edge %0d, answered at edge %0d after %0d cycles, bound %0d, lookups until edge %0d",
               sb.requests[evicted].send_edge, sb.requests[evicted].answer_edge, sb.latency(evicted), bound, stream_end);
    end
    expect_status(evicted, ST_EVICTED);
    worst = 0;
    sb.check_latency(evicted, bound, worst);
    wait_idle(2);
    while (sb.occupancy[1] > 0) tick();
    sb.hold_cycles[1] = 0;
  endtask

  task automatic run_test(string name);
    case (name)
      "latency": test_latency();
      "workload": test_workload();
      "failover": test_failover();
      "ordering": test_ordering();
      "reset": test_reset();
      "config": test_config();
      "backpressure": test_backpressure();
      "table": test_table();
      "eviction": test_eviction();
      "random": test_random();
      "victim": test_victim();
      "slots": test_slots();
      "mirror": test_mirror();
      "all_ways_disabled": test_all_ways_disabled();
      "uncorrectable_repair": test_uncorrectable_repair();
      "credit_starvation": test_credit_starvation();
      "table_depth": test_table_depth();
      "lookup_stream": test_lookup_stream();
      "no_mirror_victim": test_no_mirror_victim();
      default: sb.fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // run
  initial begin
    rst_n = 1;
    reset_left = 0;
    cycle = 0;
    garbage = 0;
    req_valid = '0;
    req_flits = '0;
    rsp_credit = '0;
    scan_en = 0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "latency";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    sb = new(seed);

    board = sb;

    // several tests in one run are separated by commas, each from a reset
    begin
      string name;
      int first;
      first = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name.getc(i) == ",") begin
          name = test_name.substr(first, i - 1);
          first = i + 1;
          if (name != "reset") begin
            apply_reset();
            wait_ready();
          end
          agents(1);
          sb.set_drain(100);
          sb.setup_traffic(12, 32, 25, 0, 0);
          sb.model.strict_victim = 1;
          sb.model.loose_first = 0;
          run_test(name);
          wait_idle();
        end
      end
    end
    check_irq("end of test");
`ifdef SF_WHITE_BOX
    $display("failover queues: %0d reads taken while another waited (tables 0 to 3: %0d %0d %0d %0d), %0d cycles with one waiting",
             sb.deep_take_total(), sb.failover_deep_takes[0], sb.failover_deep_takes[1], sb.failover_deep_takes[2],
             sb.failover_deep_takes[3], sb.failover_waits.sum());
`endif
    $display("answers: %s", sb.summary());
    $display("test %s: %0d requests, %0d answered, %0d cycles, %0d errors", test_name, sb.next_id, sb.answered_count, cycle,
             sb.errors);
    if (sb.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish(0);
  end

endmodule
