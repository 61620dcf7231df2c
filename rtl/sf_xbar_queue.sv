module sf_xbar_queue
  import sf_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              req_valid,
  input  logic [REQ_WIDTH-1:0]              req_flit,
  output logic                              req_credit,
  input  logic                              init_done,
  input  logic                              slice_enable_next,
  input  logic                              barrier_hold,
  input  logic [BANKS*WOT_DEPTH-1:0]        wot_kept,
  input  logic [BANKS*WOT_DEPTH-1:0]        wot_result_hit,
  input  logic [BANKS-1:0]                  wot_result_retired,
  input  logic [BANKS*WOT_DEPTH*7-1:0]      wot_set,
  input  logic [BANKS-1:0]                  grant_valid,
  input  logic [BANKS*7-1:0]                grant_set,
  input  logic [BANKS*WOT_DEPTH-1:0]        alloc_entry,
  output logic [BANKS-1:0]                  bank_request,
  output logic [BANKS-1:0]                  bank_two,
  output logic [BANKS*TAG_WIDTH-1:0]        bank_tag,
  output logic [BANKS*7-1:0]                bank_set,
  output logic [BANKS*2-1:0]                bank_opcode,
  output logic [BANKS*5-1:0]                bank_source,
  output logic [BANKS*TXN_WIDTH-1:0]        bank_txn,
  input  logic [BANKS-1:0]                  bank_grant,
  output logic                              local_request,
  input  logic                              local_grant,
  output logic                              local_valid,
  output logic [RSP_WIDTH-1:0]              local_flit,
  output logic                              cfg_request,
  output logic                              cfg_write,
  output logic [3:0]                        cfg_index,
  output logic [23:0]                       cfg_data,
  output logic [TXN_WIDTH-1:0]              cfg_txn,
  input  logic                              cfg_grant
);

  localparam int SLOTS = QUEUE_DEPTH;
  localparam int SET_BITS = 7;

  function automatic logic [1:0] tag_fold(input logic [TAG_WIDTH-1:0] tag);
    logic [1:0] fold;
    fold = {1'b0, tag[TAG_WIDTH-1]};
    for (int k = 0; k < TAG_WIDTH / 2; k++) begin
      fold = fold ^ tag[2*k +: 2];
    end
    return fold;
  endfunction

  // slot payload, written once at enqueue
  logic [ADDR_WIDTH-1:0]   slot_addr   [SLOTS];
  logic [1:0]              slot_opcode [SLOTS];
  logic [4:0]              slot_source [SLOTS];
  logic [TXN_WIDTH-1:0]    slot_txn    [SLOTS];

  // slot control
  logic [SLOTS-1:0]        valid;
  logic [SLOTS-1:0]        in_window;
  logic [2:0]              rank        [SLOTS];
  logic [BANKS-1:0]        slot_bank   [SLOTS];
  logic [SLOTS-1:0]        is_bank_op;
  logic [SLOTS-1:0]        is_illegal;
  logic [SLOTS-1:0]        is_cfg;
  logic [SLOTS-1:0]        is_two;
  logic [SLOTS-1:0]        older       [SLOTS];
  logic [SLOTS-1:0]        cfg_ahead;
  logic [SLOTS-1:0]        older_than  [SLOTS];
  logic [WOT_DEPTH-1:0]    blocked_by  [SLOTS];
  logic [BANKS-1:0]        blocked_other  [SLOTS];
  logic [BANKS-1:0]        blocked_result [SLOTS];
  logic [3:0]              occupancy;

  // slot flags with the slice enable folded in, which keeps its fanout out of the grant path
  logic [BANKS-1:0]        bank_go     [SLOTS];
  logic [SLOTS-1:0]        local_go;

  // request decode
  logic [ADDR_WIDTH-1:0]   new_addr;
  logic [3:0]              new_opcode;
  logic [4:0]              new_source;
  logic [TXN_WIDTH-1:0]    new_txn;
  logic                    new_legal_source;
  logic                    new_bank_op;
  logic                    new_cfg;
  logic                    new_two;
  logic [1:0]              new_bank_index;
  logic [BANKS-1:0]        new_bank;
  logic [SET_BITS-1:0]     new_set;
  logic [SLOTS-1:0]        free_slot;
  logic [SLOTS-1:0]        enqueue;

  assign new_addr = req_flit[63:24];
  assign new_opcode = req_flit[23:20];
  assign new_source = req_flit[19:15];
  assign new_txn = req_flit[14:3];
  assign new_set = new_addr[SET_BITS-1:0];
  assign new_legal_source = new_source < 5'(CLUSTERS);
  assign new_bank_op = new_legal_source & (new_opcode[3:2] == 2'b00);
  assign new_cfg = new_legal_source & (new_opcode == OP_CFG) & (PORT == 0);
  assign new_two = new_bank_op & ((new_opcode == OP_READ_SHARED) | (new_opcode == OP_READ_UNIQUE));
  assign new_bank_index = new_addr[8:7] ^ tag_fold(new_addr[ADDR_WIDTH-1:9]);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      new_bank[b] = new_bank_index == 2'(b);
    end
  end

  // entries of the target bank that hold the same set, counted only while the entry is live;
  // every bank is compared and the late hash only selects
  logic [WOT_DEPTH-1:0] new_match [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int w = 0; w < WOT_DEPTH; w++) begin
        new_match[b][w] = wot_set[(b*WOT_DEPTH + w)*SET_BITS +: SET_BITS] == new_set;
      end
    end
  end

  // lowest free slot
  always_comb begin
    free_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!valid[s]) begin
        free_slot = '0;
        free_slot[s] = 1'b1;
      end
    end
  end

  assign enqueue = req_valid ? free_slot : '0;

  // payload storage
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic slot_clk;

    sf_clock_gate u_gate (
      .clk         (clk),
      .enable      (enqueue[s] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [ADDR_WIDTH-1:0] addr;
    logic [1:0]            opcode;
    logic [4:0]            source;
    logic [TXN_WIDTH-1:0]  txn;

    always_ff @(posedge slot_clk) begin
      addr <= new_addr;
      opcode <= new_opcode[1:0];
      source <= new_source;
      txn <= new_txn;
    end

    assign slot_addr[s] = addr;
    assign slot_opcode[s] = opcode;
    assign slot_source[s] = source;
    assign slot_txn[s] = txn;
  end

  // window and candidate selection
  logic [SLOTS-1:0]        masked;
  logic [SLOTS-1:0]        usable;
  logic [SLOTS-1:0]        bank_candidate [BANKS];
  logic [SLOTS-1:0]        bank_first     [BANKS];
  logic [SLOTS-1:0]        local_candidate;
  logic [SLOTS-1:0]        local_first;
  logic [SLOTS-1:0]        cfg_head;
  logic [SLOTS-1:0]        alloc_hit;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      masked[s] = barrier_hold | cfg_ahead[s];
      usable[s] = valid[s] & in_window[s] & ~masked[s];
    end
  end

  // each bank's grant of the previous edge, copied here so that the compares start from local
  // flops; that allocation is not yet in blocked_by
  logic [BANKS-1:0]     granted_valid;
  logic [SET_BITS-1:0]  granted_set [BANKS];
  logic [BANKS-1:0]     granted_match [SLOTS];
  logic [WOT_DEPTH-1:0] slot_alloc [SLOTS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted_valid <= '0;
    end else begin
      granted_valid <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      granted_set[b] <= grant_set[b*SET_BITS +: SET_BITS];
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_alloc[s] = '0;
      for (int b = 0; b < BANKS; b++) begin
        granted_match[s][b] = granted_valid[b] & (granted_set[b] == slot_addr[s][SET_BITS-1:0]);
        if (slot_bank[s][b]) begin
          slot_alloc[s] = alloc_entry[b*WOT_DEPTH +: WOT_DEPTH];
        end
      end
      alloc_hit[s] = |(granted_match[s] & slot_bank[s]);
    end
  end

  // the new request's matches are kept for every bank for one cycle and read through the slot's
  // bank then, so that the hash stays off the input path
  logic [WOT_DEPTH-1:0] fresh_match [BANKS];
  logic [SLOTS-1:0]     fresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= '0;
    end else begin
      fresh <= enqueue;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      fresh_match[b] <= new_match[b];
    end
  end

  // blocking state of the next cycle, registered so that the request starts from flops. It is
  // kept for every bank and read through the slot's bank, so that a new request's hash does not
  // reach it. Entries that stay live apart from this cycle's allocation block, and the entry with
  // a result in this cycle is kept apart until the next cycle shows whether it retired.
  logic [BANKS-1:0]     new_other;
  logic [BANKS-1:0]     new_result;
  logic [WOT_DEPTH-1:0] blocked_by_kept [SLOTS];
  logic [WOT_DEPTH-1:0] blocked_by_now  [SLOTS];
  logic [WOT_DEPTH-1:0] held            [SLOTS];
  logic [BANKS-1:0]     other_kept      [SLOTS];
  logic [BANKS-1:0]     result_kept     [SLOTS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      new_other[b] = |(new_match[b] & wot_kept[b*WOT_DEPTH +: WOT_DEPTH] & ~wot_result_hit[b*WOT_DEPTH +: WOT_DEPTH]);
      new_result[b] = |(new_match[b] & wot_kept[b*WOT_DEPTH +: WOT_DEPTH] & wot_result_hit[b*WOT_DEPTH +: WOT_DEPTH]);
    end
    for (int s = 0; s < SLOTS; s++) begin
      blocked_by_now[s] = blocked_by[s];
      for (int b = 0; b < BANKS; b++) begin
        if (fresh[s] && slot_bank[s][b]) begin
          blocked_by_now[s] = fresh_match[b];
        end
      end
      blocked_by_kept[s] = (blocked_by_now[s] & ~slot_alloc[s]) | (alloc_hit[s] ? slot_alloc[s] : '0);
      held[s] = '0;
      other_kept[s] = '0;
      result_kept[s] = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (slot_bank[s][b]) begin
          held[s] = blocked_by_kept[s] & wot_kept[b*WOT_DEPTH +: WOT_DEPTH];
          other_kept[s] = {BANKS{|(held[s] & ~wot_result_hit[b*WOT_DEPTH +: WOT_DEPTH])}};
          result_kept[s] = {BANKS{|(held[s] & wot_result_hit[b*WOT_DEPTH +: WOT_DEPTH])}};
        end
      end
    end
  end

  // busy in each bank; a slot is a bank's candidate only for its own bank, so the request need not
  // select the compare by the slot's bank
  logic [BANKS-1:0] blocked [SLOTS];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      blocked[s] = blocked_other[s] | (blocked_result[s] & ~wot_result_retired) | granted_match[s];
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < SLOTS; s++) begin
        bank_candidate[b][s] = usable[s] & bank_go[s][b];
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      local_candidate[s] = usable[s] & local_go[s];
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < SLOTS; s++) begin
        bank_first[b][s] = bank_candidate[b][s];
        for (int j = 0; j < SLOTS; j++) begin
          if (j != s && bank_candidate[b][j] && older[j][s]) begin
            bank_first[b][s] = 1'b0;
          end
        end
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      local_first[s] = local_candidate[s];
      cfg_head[s] = valid[s] & is_cfg[s];
      for (int j = 0; j < SLOTS; j++) begin
        if (j != s && local_candidate[j] && older[j][s]) begin
          local_first[s] = 1'b0;
        end
        if (j != s && valid[j] && older[j][s]) begin
          cfg_head[s] = 1'b0;
        end
      end
    end
  end

  // candidate payload per bank
  always_comb begin
    bank_request = '0;
    bank_two = '0;
    bank_tag = '0;
    bank_set = '0;
    bank_opcode = '0;
    bank_source = '0;
    bank_txn = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (bank_first[b][s]) begin
          bank_request[b] = bank_request[b] | ~blocked[s][b];
          bank_two[b] = bank_two[b] | is_two[s];
          bank_tag[b*TAG_WIDTH +: TAG_WIDTH] = bank_tag[b*TAG_WIDTH +: TAG_WIDTH] | slot_addr[s][ADDR_WIDTH-1:9];
          bank_set[b*SET_BITS +: SET_BITS] = bank_set[b*SET_BITS +: SET_BITS] | slot_addr[s][SET_BITS-1:0];
          bank_opcode[b*2 +: 2] = bank_opcode[b*2 +: 2] | slot_opcode[s];
          bank_source[b*5 +: 5] = bank_source[b*5 +: 5] | slot_source[s];
          bank_txn[b*TXN_WIDTH +: TXN_WIDTH] = bank_txn[b*TXN_WIDTH +: TXN_WIDTH] | slot_txn[s];
        end
      end
    end
  end

  // local answers and configuration packets
  logic [TXN_WIDTH-1:0] local_txn;
  logic                 local_is_illegal;
  logic [ADDR_WIDTH-1:0] cfg_addr;

  always_comb begin
    local_request = |local_first;
    local_txn = '0;
    local_is_illegal = 1'b0;
    cfg_request = 1'b0;
    cfg_addr = '0;
    cfg_txn = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (local_first[s]) begin
        local_txn = local_txn | slot_txn[s];
        local_is_illegal = local_is_illegal | is_illegal[s];
      end
      if (cfg_head[s]) begin
        cfg_request = ~barrier_hold;
        cfg_addr = cfg_addr | slot_addr[s];
        cfg_txn = cfg_txn | slot_txn[s];
      end
    end
  end

  assign cfg_write = cfg_addr[39];
  assign cfg_index = cfg_addr[35:32];
  assign cfg_data = cfg_addr[23:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_valid <= 1'b0;
    end else begin
      local_valid <= local_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (local_grant) begin
      local_flit[39:28] <= local_txn;
      local_flit[27:24] <= local_is_illegal ? ST_ILLEGAL : ST_DISABLED;
      local_flit[23:0] <= local_is_illegal ? '0 : '1;
    end
  end

  // removal
  logic [SLOTS-1:0] removed;
  logic [SLOTS-1:0] cfg_stays;

  // an older configuration packet that stays masks the slot in the next cycle
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int c = 0; c < SLOTS; c++) begin
        older_than[s][c] = (c != s) & older[c][s];
      end
    end
    for (int c = 0; c < SLOTS; c++) begin
      cfg_stays[c] = valid[c] & is_cfg[c] & ~(cfg_grant & cfg_head[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ahead <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (enqueue[s]) begin
          cfg_ahead[s] <= |cfg_stays;
        end else begin
          cfg_ahead[s] <= |(cfg_stays & older_than[s]);
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      removed[s] = (local_grant & local_first[s]) | (cfg_grant & cfg_head[s]);
      for (int b = 0; b < BANKS; b++) begin
        removed[s] = removed[s] | (bank_grant[b] & bank_first[b][s]);
      end
    end
  end

  // at least k entries leave this cycle, at most four and all from the window
  logic [4:0] leave_bits;
  logic [4:1] leave_at_least;

  assign leave_bits = {bank_grant, local_grant | cfg_grant};

  // sums of products rather than a count, because the grants arrive late
  always_comb begin
    leave_at_least = '0;
    for (int i = 0; i < 5; i++) begin
      leave_at_least[1] = leave_at_least[1] | leave_bits[i];
      for (int j = i + 1; j < 5; j++) begin
        leave_at_least[2] = leave_at_least[2] | (leave_bits[i] & leave_bits[j]);
        for (int k = j + 1; k < 5; k++) begin
          leave_at_least[3] = leave_at_least[3] | (leave_bits[i] & leave_bits[j] & leave_bits[k]);
        end
      end
      leave_at_least[4] = leave_at_least[4] | (&(leave_bits | (5'd1 << i)));
    end
  end

  // counts are kept before the previous cycle's departures, which are subtracted early in the next cycle
  logic [4:1] left_at_least;
  logic [2:0] left_count;
  logic [3:0] occupancy_now;
  logic [2:0] rank_now [SLOTS];

  always_comb begin
    left_count[2] = left_at_least[4];
    left_count[1] = left_at_least[2] & ~left_at_least[4];
    left_count[0] = (left_at_least[1] & ~left_at_least[2]) | (left_at_least[3] & ~left_at_least[4]);
    occupancy_now = occupancy - 4'(left_count);
    for (int s = 0; s < SLOTS; s++) begin
      rank_now[s] = rank[s] - left_count;
    end
  end

  // an entry joins the window once fewer than WINDOW older entries remain
  function automatic logic joins_window(input logic [3:0] older_count, input logic [4:1] at_least);
    logic joins;
    joins = older_count < 4'(WINDOW);
    for (int k = 1; k <= 4; k++) begin
      if (older_count == 4'(WINDOW - 1 + k) && at_least[k]) begin
        joins = 1'b1;
      end
    end
    return joins;
  endfunction

  // slot control update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      in_window <= '0;
      occupancy <= '0;
      left_at_least <= '0;
      is_bank_op <= '0;
      is_illegal <= '0;
      is_cfg <= '0;
      is_two <= '0;
      local_go <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        blocked_other[s] <= '0;
        blocked_result[s] <= '0;
        bank_go[s] <= '0;
        rank[s] <= '0;
        slot_bank[s] <= '0;
        older[s] <= '0;
        blocked_by[s] <= '0;
      end
    end else begin
      left_at_least <= leave_at_least;
      occupancy <= occupancy_now + 4'(req_valid & (|free_slot));
      for (int s = 0; s < SLOTS; s++) begin
        if (enqueue[s]) begin
          valid[s] <= 1'b1;
          rank[s] <= occupancy_now[2:0];
          in_window[s] <= joins_window(occupancy_now, leave_at_least);
          slot_bank[s] <= new_bank;
          is_bank_op[s] <= new_bank_op;
          is_illegal[s] <= ~new_bank_op & ~new_cfg;
          is_cfg[s] <= new_cfg;
          is_two[s] <= new_two;
          bank_go[s] <= (new_bank_op & slice_enable_next) ? new_bank : '0;
          local_go[s] <= (~new_bank_op & ~new_cfg) | (new_bank_op & ~slice_enable_next);
          blocked_by[s] <= '0;
          blocked_other[s] <= new_other;
          blocked_result[s] <= new_result;
          older[s] <= '0;
        end else begin
          if (removed[s]) begin
            valid[s] <= 1'b0;
            in_window[s] <= 1'b0;
          end else if (valid[s] && !in_window[s]) begin
            in_window[s] <= joins_window({1'b0, rank_now[s]}, leave_at_least);
          end
          // only entries of the window leave, so the others' rank does not wait for the grants
          if (valid[s] && !in_window[s]) begin
            rank[s] <= rank_now[s];
          end
          bank_go[s] <= (is_bank_op[s] & slice_enable_next) ? slot_bank[s] : '0;
          local_go[s] <= is_illegal[s] | (is_bank_op[s] & ~slice_enable_next);
          blocked_by[s] <= blocked_by_kept[s];
          blocked_other[s] <= other_kept[s];
          blocked_result[s] <= result_kept[s];
        end
        for (int j = 0; j < SLOTS; j++) begin
          if (enqueue[j] && j != s) begin
            older[s][j] <= 1'b1;
          end
        end
      end
    end
  end

  // request credits owed
  logic       init_given;
  logic [3:0] owed;
  logic [3:0] owed_now;
  logic       credit_due;

  assign owed_now = owed + 4'(left_count);
  assign credit_due = owed_now != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_given <= 1'b0;
      owed <= '0;
      req_credit <= 1'b0;
    end else begin
      init_given <= init_given | init_done;
      owed <= owed_now - 4'(credit_due) + ((init_done && !init_given) ? 4'(QUEUE_DEPTH) : 4'd0);
      req_credit <= credit_due;
    end
  end

endmodule
