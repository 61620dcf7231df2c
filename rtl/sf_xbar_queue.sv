module sf_xbar_queue
  import sf_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       req_valid,
  input  logic [REQ_WIDTH-1:0]       req_flit,
  output logic                       req_credit,
  input  logic                       init_done,
  input  logic                       cfg_enable,
  input  logic                       cfg_hold,
  input  logic [BANKS-1:0]           bank_grant,
  input  logic [BANKS-1:0]           bank_answered,
  output logic [BANKS-1:0]           offer_valid,
  output logic [BANKS*7-1:0]         offer_set,
  output logic [BANKS*TAG_WIDTH-1:0] offer_tag,
  output logic [BANKS*3-1:0]         offer_opcode,
  output logic [BANKS*5-1:0]         offer_source,
  output logic [BANKS*TXN_WIDTH-1:0] offer_txn,
  output logic [BANKS-1:0]           offer_size,
  output logic                       own_valid,
  output logic [RSP_WIDTH-1:0]       own_flit,
  input  logic                       own_taken,
  output logic                       cfg_request,
  output logic                       cfg_write,
  output logic [3:0]                 cfg_index,
  output logic [23:0]                cfg_data,
  output logic [TXN_WIDTH-1:0]       cfg_txn,
  input  logic                       cfg_grant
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

  // oldest of a set of slots, where bit j * SLOTS + s of order is set when slot j arrived before slot s
  function automatic logic [SLOTS-1:0] oldest(input logic [SLOTS-1:0] candidates, input logic [SLOTS*SLOTS-1:0] order);
    logic [SLOTS-1:0] first;
    for (int s = 0; s < SLOTS; s++) begin
      first[s] = candidates[s];
      for (int j = 0; j < SLOTS; j++) begin
        if (j != s && candidates[j] && order[j*SLOTS + s]) begin
          first[s] = 1'b0;
        end
      end
    end
    return first;
  endfunction

  // Each queue registers the enable for itself, because one register shared by the queues at
  // both ends of the band put the band's length ahead of the window logic. The keep stops
  // synthesis from merging the four copies again.
  logic slice_enable;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_enable <= 1'b1;
    end else begin
      slice_enable <= cfg_enable;
    end
  end

  // request decode
  logic [ADDR_WIDTH-1:0] new_addr;
  logic [3:0]            new_opcode;
  logic [4:0]            new_source;
  logic [TXN_WIDTH-1:0]  new_txn;
  logic                  new_legal_source;
  logic                  new_bank_op;
  logic                  new_victim_done;
  logic                  new_cfg;
  logic                  new_size;
  logic [BANKS-1:0]      new_bank;

  assign new_addr = req_flit[63:24];
  assign new_opcode = req_flit[23:20];
  assign new_source = req_flit[19:15];
  assign new_txn = req_flit[14:3];
  assign new_legal_source = new_source < 5'(CLUSTERS);
  assign new_bank_op = new_legal_source & (new_opcode <= OP_VICTIM_DONE);
  assign new_victim_done = new_opcode == OP_VICTIM_DONE;
  assign new_cfg = new_legal_source & (new_opcode == OP_CFG) & (PORT == 0);
  assign new_size = (new_opcode == OP_READ_SHARED) | (new_opcode == OP_READ_UNIQUE);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      new_bank[b] = (new_addr[8:7] ^ tag_fold(new_addr[ADDR_WIDTH-1:9])) == 2'(b);
    end
  end

  // slot control
  logic [SLOTS-1:0]     valid;
  logic [SLOTS-1:0]     in_window;
  logic [SLOTS-1:0]     older [SLOTS];
  logic [SLOTS*SLOTS-1:0] older_flat;
  logic [SLOTS-1:0]     is_bank_op;
  logic [SLOTS-1:0]     is_victim_done;
  logic [SLOTS-1:0]     is_cfg;
  logic [SLOTS-1:0]     is_size;
  logic [BANKS-1:0]     slot_bank [SLOTS];
  logic [3:0]           occupancy;

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      older_flat[j*SLOTS +: SLOTS] = older[j];
    end
  end

  // slot payload, written once at arrival
  logic [ADDR_WIDTH-1:0] slot_addr   [SLOTS];
  logic [2:0]            slot_opcode [SLOTS];
  logic [4:0]            slot_source [SLOTS];
  logic [TXN_WIDTH-1:0]  slot_txn    [SLOTS];

  // lowest free slot
  logic [SLOTS-1:0] free_slot;
  logic [SLOTS-1:0] enqueue;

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

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic                  slot_clk;
    logic [ADDR_WIDTH-1:0] addr;
    logic [2:0]            opcode;
    logic [4:0]            source;
    logic [TXN_WIDTH-1:0]  txn;

    sf_clock_gate u_gate (
      .clk         (clk),
      .enable      (enqueue[s] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      addr <= new_addr;
      opcode <= new_opcode[2:0];
      source <= new_source;
      txn <= new_txn;
    end

    assign slot_addr[s] = addr;
    assign slot_opcode[s] = opcode;
    assign slot_source[s] = source;
    assign slot_txn[s] = txn;
  end

  // port 0 entries behind a configuration packet wait until its answer has left
  logic [SLOTS-1:0] cfg_ahead;
  logic [SLOTS-1:0] masked;
  logic             cfg_waiting;
  logic             new_masked;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      cfg_ahead[s] = 1'b0;
      for (int j = 0; j < SLOTS; j++) begin
        if (j != s && valid[j] && is_cfg[j] && older[j][s]) begin
          cfg_ahead[s] = 1'b1;
        end
      end
      masked[s] = cfg_hold | cfg_ahead[s];
    end
  end

  assign cfg_waiting = |(valid & is_cfg);
  assign new_masked = cfg_hold | cfg_waiting;

  // a disabled request keeps its place among the port's requests to its bank. It waits for the
  // answers of older ones, and younger ones wait until its own answer has left.
  logic [SLOTS-1:0] disabled;
  logic [SLOTS-1:0] disabled_ahead;
  logic [SLOTS-1:0] bank_ahead;
  logic             own_disabled;
  logic [BANKS-1:0] own_bank;
  logic [BANKS-1:0] disabled_bank;

  always_comb begin
    disabled_bank = own_disabled ? own_bank : '0;
    for (int s = 0; s < SLOTS; s++) begin
      disabled[s] = valid[s] & is_bank_op[s] & ~is_victim_done[s] & ~slice_enable;
      if (disabled[s]) begin
        disabled_bank = disabled_bank | slot_bank[s];
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      disabled_ahead[s] = (own_bank & slot_bank[s]) != '0 && own_disabled;
      bank_ahead[s] = (bank_answered & slot_bank[s]) != slot_bank[s];
      for (int j = 0; j < SLOTS; j++) begin
        if (j != s && valid[j] && older[j][s] && is_bank_op[j] && slot_bank[j] == slot_bank[s]) begin
          bank_ahead[s] = 1'b1;
          if (disabled[j]) begin
            disabled_ahead[s] = 1'b1;
          end
        end
      end
    end
  end

  // slots in the last two offers stay with the banks until the grant is known
  logic [SLOTS-1:0] offer_slot [BANKS];
  logic [SLOTS-1:0] offered_slot [BANKS];
  logic [SLOTS-1:0] offered;
  logic [SLOTS-1:0] removed_bank [BANKS];

  always_comb begin
    offered = '0;
    for (int b = 0; b < BANKS; b++) begin
      offered = offered | offer_slot[b] | offered_slot[b];
      removed_bank[b] = bank_grant[b] ? offered_slot[b] : '0;
    end
  end

  // offers of the next cycle, where a grant masks only the slot that it took
  logic [SLOTS-1:0] bank_go;
  logic             new_go;
  logic             new_in_window;

  assign new_go = new_bank_op & (new_victim_done | slice_enable) & ~new_masked;
  assign new_in_window = occupancy < 4'(WINDOW);

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      bank_go[s] = valid[s] & in_window[s] & is_bank_op[s] & (is_victim_done[s] | slice_enable) & ~masked[s]
                   & ~disabled_ahead[s];
    end
  end

  logic [SLOTS-1:0] next_slot  [BANKS];
  logic [BANKS-1:0] next_valid;
  logic [BANKS-1:0] next_new;
  logic [BANKS-1:0] next_empty;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [SLOTS-1:0] candidates;
      for (int s = 0; s < SLOTS; s++) begin
        candidates[s] = bank_go[s] & slot_bank[s][b] & ~removed_bank[b][s];
      end
      next_empty[b] = candidates == '0;
      next_slot[b] = next_empty[b] ? free_slot : oldest(candidates, older_flat);
      next_new[b] = next_empty[b] & req_valid & new_go & new_in_window & ~disabled_bank[b] & new_bank[b];
      next_valid[b] = ~next_empty[b] | next_new[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid <= '0;
      for (int b = 0; b < BANKS; b++) begin
        offer_slot[b] <= '0;
        offered_slot[b] <= '0;
      end
    end else begin
      offer_valid <= next_valid;
      for (int b = 0; b < BANKS; b++) begin
        offer_slot[b] <= next_valid[b] ? next_slot[b] : '0;
        offered_slot[b] <= offer_slot[b];
      end
    end
  end

  // The offers are registered here, at the queue, so that the grant cycle crosses the band
  // only once, from these flops to the arbiters and command registers at the bank pins.
  // Fields are loaded every cycle and qualified by offer_valid. A bank with no waiting
  // candidate takes the arriving request's fields whatever its bank, so that the address
  // hash reaches only the valid bits.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      logic [ADDR_WIDTH-1:0] addr;
      logic [2:0]            opcode;
      logic [4:0]            source;
      logic [TXN_WIDTH-1:0]  txn;
      logic                  size;
      addr = '0;
      opcode = '0;
      source = '0;
      txn = '0;
      size = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        if (next_slot[b][s] && !next_empty[b]) begin
          addr = addr | slot_addr[s];
          opcode = opcode | slot_opcode[s];
          source = source | slot_source[s];
          txn = txn | slot_txn[s];
          size = size | is_size[s];
        end
      end
      if (next_empty[b]) begin
        addr = new_addr;
        opcode = new_opcode[2:0];
        source = new_source;
        txn = new_txn;
        size = new_size;
      end
      offer_set[b*SET_BITS +: SET_BITS] <= addr[SET_BITS-1:0];
      offer_tag[b*TAG_WIDTH +: TAG_WIDTH] <= addr[ADDR_WIDTH-1:9];
      offer_opcode[b*3 +: 3] <= opcode;
      offer_source[b*5 +: 5] <= source;
      offer_txn[b*TXN_WIDTH +: TXN_WIDTH] <= txn;
      offer_size[b] <= size;
    end
  end

  // illegal and disabled answers, one in the own answer register at a time
  logic [SLOTS-1:0] local_go;
  logic [SLOTS-1:0] local_first;
  logic             local_grant;
  logic             own_free;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      local_go[s] = valid[s] & in_window[s] & ~is_cfg[s] & ~masked[s] & ~offered[s]
                    & (~is_bank_op[s] | (disabled[s] & ~bank_ahead[s]));
    end
  end

  assign local_first = oldest(local_go, older_flat);
  assign own_free = ~own_valid | own_taken;
  assign local_grant = (local_go != '0) & own_free;

  logic [TXN_WIDTH-1:0] local_txn;
  logic                 local_illegal;
  logic [BANKS-1:0]     local_bank;

  always_comb begin
    local_txn = '0;
    local_illegal = 1'b0;
    local_bank = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (local_first[s]) begin
        local_txn = local_txn | slot_txn[s];
        local_illegal = local_illegal | ~is_bank_op[s];
        local_bank = local_bank | slot_bank[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_valid <= 1'b0;
      own_disabled <= 1'b0;
      own_bank <= '0;
    end else begin
      own_valid <= local_grant | (own_valid & ~own_taken);
      if (local_grant) begin
        own_disabled <= ~local_illegal;
        own_bank <= local_bank;
      end else if (own_taken) begin
        own_disabled <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (local_grant) begin
      own_flit <= {local_txn, local_illegal ? ST_ILLEGAL : ST_DISABLED, local_illegal ? 24'd0 : 24'hff_ffff};
    end
  end

  // configuration packet at the head of the queue
  logic [SLOTS-1:0]      cfg_head;
  logic [ADDR_WIDTH-1:0] cfg_addr;

  always_comb begin
    cfg_request = 1'b0;
    cfg_addr = '0;
    cfg_txn = '0;
    for (int s = 0; s < SLOTS; s++) begin
      cfg_head[s] = valid[s] & is_cfg[s];
      for (int j = 0; j < SLOTS; j++) begin
        if (j != s && valid[j] && older[j][s]) begin
          cfg_head[s] = 1'b0;
        end
      end
      if (cfg_head[s]) begin
        cfg_request = 1'b1;
        cfg_addr = cfg_addr | slot_addr[s];
        cfg_txn = cfg_txn | slot_txn[s];
      end
    end
  end

  assign cfg_write = cfg_addr[39];
  assign cfg_index = cfg_addr[35:32];
  assign cfg_data = cfg_addr[23:0];

  // departures
  logic [SLOTS-1:0] removed;
  logic [SLOTS-1:0] valid_next;
  logic [SLOTS-1:0] older_next [SLOTS];

  always_comb begin
    removed = (local_grant ? local_first : '0) | (cfg_grant ? cfg_head : '0);
    for (int b = 0; b < BANKS; b++) begin
      removed = removed | removed_bank[b];
    end
    valid_next = (valid & ~removed) | enqueue;
    for (int j = 0; j < SLOTS; j++) begin
      for (int s = 0; s < SLOTS; s++) begin
        older_next[j][s] = enqueue[s] ? (j != s) : (older[j][s] & ~enqueue[j]);
      end
    end
  end

  // an entry is in the window while fewer than WINDOW older entries remain
  logic [SLOTS-1:0] in_window_next;
  logic [3:0]       occupancy_next;

  always_comb begin
    occupancy_next = '0;
    for (int s = 0; s < SLOTS; s++) begin
      logic [3:0] ahead;
      ahead = '0;
      for (int j = 0; j < SLOTS; j++) begin
        ahead = ahead + 4'(valid_next[j] & older_next[j][s]);
      end
      in_window_next[s] = ahead < 4'(WINDOW);
      occupancy_next = occupancy_next + 4'(valid_next[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      in_window <= '0;
      occupancy <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        older[s] <= '0;
      end
    end else begin
      valid <= valid_next;
      in_window <= in_window_next & valid_next;
      occupancy <= occupancy_next;
      for (int s = 0; s < SLOTS; s++) begin
        older[s] <= older_next[s];
      end
    end
  end

  // decoded fields of each slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      is_bank_op <= '0;
      is_victim_done <= '0;
      is_cfg <= '0;
      is_size <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_bank[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (enqueue[s]) begin
          is_bank_op[s] <= new_bank_op;
          is_victim_done[s] <= new_victim_done;
          is_cfg[s] <= new_cfg;
          is_size[s] <= new_size;
          slot_bank[s] <= new_bank;
        end
      end
    end
  end

  // request credits, with departures counted a cycle later and returned one pulse a cycle
  logic [2:0] left_count;
  logic       init_given;
  logic [3:0] owed;
  logic [3:0] owed_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left_count <= '0;
    end else begin
      left_count <= 3'(local_grant) + 3'(cfg_grant) + 3'(bank_grant[0]) + 3'(bank_grant[1])
                    + 3'(bank_grant[2]) + 3'(bank_grant[3]);
    end
  end

  assign owed_now = owed + 4'(left_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_given <= 1'b0;
      owed <= '0;
      req_credit <= 1'b0;
    end else begin
      init_given <= init_given | init_done;
      owed <= owed_now - 4'(owed_now != 4'd0) + ((init_done && !init_given) ? 4'(QUEUE_DEPTH) : 4'd0);
      req_credit <= owed_now != 4'd0;
    end
  end

endmodule
