module sf_xbar_wot
  import sf_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       alloc_valid,
  input  logic [6:0]                 issued_set,
  input  logic [1:0]                 issued_port,
  input  logic [TXN_WIDTH-1:0]       issued_txn,
  input  logic                       issued_size,
  input  logic [TAG_WIDTH-1:0]       issued_tag,
  input  logic [2:0]                 issued_opcode,
  input  logic [4:0]                 issued_source,
  output logic                       free,
  output logic [2:0]                 free_entry,
  output logic [WOT_DEPTH*7-1:0]     table_set,
  output logic [WOT_DEPTH-1:0]       table_held,
  output logic                       port0_live,
  output logic [WAY_BITS-1:0]        pointer,
  input  logic                       lookup_valid,
  input  logic [2:0]                 lookup_entry,
  input  logic                       lookup_failover,
  input  logic [WAYS-1:0]            lookup_bad,
  input  logic                       lookup_write_valid,
  input  logic                       lookup_write_mirror,
  input  logic                       lookup_evicted,
  input  logic [WAY_BITS-1:0]        lookup_way,
  input  logic                       failover_valid,
  input  logic [2:0]                 failover_entry,
  input  logic                       failover_write_valid,
  input  logic                       failover_write_mirror,
  input  logic                       failover_evicted,
  input  logic [WAY_BITS-1:0]        failover_way,
  output logic                       failover_request,
  input  logic                       failover_take,
  output logic [2:0]                 failover_read_entry,
  output logic [6:0]                 failover_read_set,
  output logic [TAG_WIDTH-1:0]       failover_read_tag,
  output logic [2:0]                 failover_read_opcode,
  output logic [4:0]                 failover_read_source,
  output logic [1:0]                 failover_read_port,
  output logic [TXN_WIDTH-1:0]       failover_read_txn,
  output logic                       failover_read_size,
  output logic [WAYS-1:0]            failover_read_bad,
  output logic                       primary_request,
  input  logic                       primary_take,
  output logic [2:0]                 primary_entry,
  output logic [6:0]                 primary_set,
  input  logic                       send_blocked,
  output logic                       send_valid,
  output logic [2:0]                 send_entry,
  output logic                       mirror_valid,
  output logic [2:0]                 mirror_entry,
  output logic [6:0]                 mirror_set,
  output logic [6:0]                 error_own_set,
  output logic [6:0]                 error_far_set,
  output logic [WAYS-1:0]            error_far_bad
);

  localparam int ENTRIES = WOT_DEPTH;

  // steps of each entry, one flag each
  logic [ENTRIES-1:0] live;
  logic [ENTRIES-1:0] step_primary;
  logic [ENTRIES-1:0] step_send;
  logic [ENTRIES-1:0] update;
  logic [ENTRIES-1:0] allocated;

  // request fields
  logic [6:0]           entry_set    [ENTRIES];
  logic [1:0]           entry_port   [ENTRIES];
  logic [TXN_WIDTH-1:0] entry_txn    [ENTRIES];
  logic                 entry_size   [ENTRIES];
  logic [TAG_WIDTH-1:0] entry_tag    [ENTRIES];
  logic [2:0]           entry_opcode [ENTRIES];
  logic [4:0]           entry_source [ENTRIES];
  logic [WAYS-1:0]      entry_bad    [ENTRIES];
  logic [ENTRIES-1:0]   entry_writeback;

  // lowest free entry
  always_comb begin
    free = 1'b0;
    free_entry = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!live[i]) begin
        free = 1'b1;
        free_entry = 3'(i);
      end
    end
  end

  // events of this cycle
  logic [ENTRIES-1:0] alloc;
  logic [ENTRIES-1:0] lookup_hit;
  logic [ENTRIES-1:0] failover_hit;
  logic [ENTRIES-1:0] primary_pick;
  logic [ENTRIES-1:0] send_pick;
  logic [ENTRIES-1:0] mirror_pick;
  logic               send_take;

  // failover reads leave in the order of their lookups
  logic [2:0] fifo [ENTRIES];
  logic [2:0] fifo_head;
  logic [2:0] fifo_tail;
  logic [3:0] fifo_count;
  logic       fifo_push;

  assign failover_request = fifo_count != 4'd0;
  assign failover_read_entry = fifo[fifo_head];
  assign fifo_push = lookup_valid & lookup_failover;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      alloc[i] = alloc_valid & (free_entry == 3'(i));
      lookup_hit[i] = lookup_valid & (lookup_entry == 3'(i));
      failover_hit[i] = failover_valid & (failover_entry == 3'(i));
      mirror_pick[i] = mirror_valid & (mirror_entry == 3'(i));
    end
  end

  always_comb begin
    primary_pick = '0;
    send_pick = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (step_primary[i]) begin
        primary_pick = '0;
        primary_pick[i] = 1'b1;
      end
      if (step_send[i]) begin
        send_pick = '0;
        send_pick[i] = 1'b1;
      end
    end
  end

  assign primary_request = step_primary != '0;

  // a send waits while a failover of this table is queued, so that a failover read finds at
  // most the two mirror writes reserved before it was known
  assign send_take = (step_send != '0) & ~failover_request & ~send_blocked;

  // step update, where an entry retires at a result with nothing to write or at its last write
  // A failover result without a word of its own still writes the primary when the lookup before it
  // left a corrected word in the primary bank's buffer entry.
  logic [ENTRIES-1:0] result_write;
  logic [ENTRIES-1:0] result_mirror;
  logic [ENTRIES-1:0] retire;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      result_write[i] = (lookup_hit[i] & ~lookup_failover & lookup_write_valid)
                        | (failover_hit[i] & (failover_write_valid | entry_writeback[i]));
      result_mirror[i] = lookup_hit[i] ? lookup_write_mirror : failover_write_mirror;
      retire[i] = (lookup_hit[i] & ~lookup_failover & ~lookup_write_valid)
                  | (failover_hit[i] & ~failover_write_valid & ~entry_writeback[i])
                  | (primary_take & primary_pick[i] & ~update[i])
                  | mirror_pick[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= '0;
      step_primary <= '0;
      step_send <= '0;
      update <= '0;
      allocated <= '0;
    end else begin
      allocated <= alloc;
      for (int i = 0; i < ENTRIES; i++) begin
        live[i] <= alloc[i] | (live[i] & ~retire[i]);
        if (alloc[i]) begin
          step_primary[i] <= 1'b0;
          step_send[i] <= 1'b0;
        end else begin
          if (result_write[i]) begin
            step_primary[i] <= 1'b1;
            update[i] <= result_mirror[i];
          end else if (primary_take && primary_pick[i]) begin
            step_primary[i] <= 1'b0;
          end
          if (primary_take && primary_pick[i] && update[i]) begin
            step_send[i] <= 1'b1;
          end else if (send_take && send_pick[i]) begin
            step_send[i] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
    end else begin
      fifo_head <= fifo_head + 3'(failover_take);
      fifo_tail <= fifo_tail + 3'(fifo_push);
      fifo_count <= fifo_count + 4'(fifo_push) - 4'(failover_take);
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo[fifo_tail] <= lookup_entry;
    end
  end

  // request fields come from the command register one edge after the grant, so that the clock
  // gates are enabled from a flop beside them
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic                 request_clk;
    logic [6:0]           set;
    logic [1:0]           port;
    logic [TXN_WIDTH-1:0] txn;
    logic                 size;
    logic [TAG_WIDTH-1:0] tag;
    logic [2:0]           opcode;
    logic [4:0]           source;

    sf_clock_gate u_gate (
      .clk         (clk),
      .enable      (allocated[i] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk) begin
      set <= issued_set;
      port <= issued_port;
      txn <= issued_txn;
      size <= issued_size;
      tag <= issued_tag;
      opcode <= issued_opcode;
      source <= issued_source;
    end

    assign entry_set[i] = set;
    assign entry_port[i] = port;
    assign entry_txn[i] = txn;
    assign entry_size[i] = size;
    assign entry_tag[i] = tag;
    assign entry_opcode[i] = opcode;
    assign entry_source[i] = source;
  end

  // ways that the primary found uncorrectable, for the failover read, and whether the lookup left a
  // corrected word to write back
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (lookup_hit[i] && lookup_failover) begin
        entry_bad[i] <= lookup_bad;
        entry_writeback[i] <= lookup_write_valid;
      end
    end
  end

  // state seen by the arbiter, where the entry granted at the last edge has no set yet
  always_comb begin
    port0_live = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      table_set[i*7 +: 7] = entry_set[i];
      table_held[i] = live[i] & ~allocated[i];
      if (table_held[i] && entry_port[i] == 2'd0) begin
        port0_live = 1'b1;
      end
    end
    if (allocated != '0 && issued_port == 2'd0) begin
      port0_live = 1'b1;
    end
  end

  // failover read and primary write
  always_comb begin
    failover_read_set = '0;
    failover_read_bad = '0;
    primary_entry = '0;
    primary_set = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (failover_read_entry == 3'(i)) begin
        failover_read_set = entry_set[i];
        failover_read_bad = entry_bad[i];
      end
      if (primary_pick[i]) begin
        primary_entry = primary_entry | 3'(i);
        primary_set = primary_set | entry_set[i];
      end
    end
  end

  // The head's payload leaves the crossbar for the diagonal bank's command register through the
  // top, so it is held in flops, loaded at each edge from the entry that is the head after it.
  // An entry's payload is written one edge after its grant, long before its failover.
  logic [2:0] next_head;

  assign next_head = fifo_count == 4'(failover_take) ? lookup_entry : fifo[fifo_head + 3'(failover_take)];

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (next_head == 3'(i)) begin
        failover_read_tag <= entry_tag[i];
        failover_read_opcode <= entry_opcode[i];
        failover_read_source <= entry_source[i];
        failover_read_port <= entry_port[i];
        failover_read_txn <= entry_txn[i];
        failover_read_size <= entry_size[i];
      end
    end
  end

  // send, then the mirror write two edges later
  logic [2:0] send_pick_entry;
  logic [6:0] send_pick_set;
  logic [6:0] send_set;

  always_comb begin
    send_pick_entry = '0;
    send_pick_set = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (send_pick[i]) begin
        send_pick_entry = send_pick_entry | 3'(i);
        send_pick_set = send_pick_set | entry_set[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_valid <= 1'b0;
      mirror_valid <= 1'b0;
    end else begin
      send_valid <= send_take;
      mirror_valid <= send_valid;
    end
  end

  always_ff @(posedge clk) begin
    send_entry <= send_pick_entry;
    send_set <= send_pick_set;
    mirror_entry <= send_entry;
    mirror_set <= send_set;
  end

  // Entries named by the results of the last edge, for the error log. The log gathers them from
  // all four tables, so each table reads its own entries to keep the band's wiring down.
  logic [2:0] error_own_entry;
  logic [2:0] error_far_entry;

  always_ff @(posedge clk) begin
    error_own_entry <= lookup_entry;
    error_far_entry <= failover_entry;
  end

  always_comb begin
    error_own_set = '0;
    error_far_set = '0;
    error_far_bad = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (error_own_entry == 3'(i)) begin
        error_own_set = entry_set[i];
      end
      if (error_far_entry == 3'(i)) begin
        error_far_set = entry_set[i];
        error_far_bad = entry_bad[i];
      end
    end
  end

  // replacement pointer moves to the way above each victim
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (failover_valid && failover_evicted) begin
      pointer <= (failover_way == WAY_BITS'(WAYS - 1)) ? '0 : failover_way + 1'b1;
    end else if (lookup_valid && !lookup_failover && lookup_evicted) begin
      pointer <= (lookup_way == WAY_BITS'(WAYS - 1)) ? '0 : lookup_way + 1'b1;
    end
  end

endmodule
