module sf_bank
  import sf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        scan_in,
  output logic                        scan_out,
  input  logic                        cmd_valid,
  input  logic [1:0]                  cmd_kind,
  input  logic [7:0]                  cmd_row,
  input  logic [2:0]                  cmd_entry,
  input  logic [2:0]                  cmd_opcode,
  input  logic [4:0]                  cmd_source,
  input  logic [TAG_WIDTH-1:0]        cmd_tag,
  input  logic [1:0]                  cmd_bank,
  input  logic [1:0]                  cmd_port,
  input  logic [TXN_WIDTH-1:0]        cmd_txn,
  input  logic                        cmd_size,
  input  logic [WAYS-1:0]             cmd_way_enable,
  input  logic [WAY_BITS-1:0]         cmd_pointer,
  input  logic [WAYS-1:0]             cmd_primary_bad,
  input  logic                        cmd_send_valid,
  input  logic [2:0]                  cmd_send_entry,
  input  logic [PORTS-1:0]            cmd_answer_take,
  output logic                        res_valid,
  output logic                        res_mirror,
  output logic [2:0]                  res_entry,
  output logic                        res_failover,
  output logic [WAYS-1:0]             res_bad,
  output logic                        res_uncorrectable,
  output logic                        res_corrected,
  output logic [WAY_BITS-1:0]         res_corrected_way,
  output logic                        res_write_valid,
  output logic                        res_write_mirror,
  output logic                        res_evicted,
  output logic [WAY_BITS-1:0]         res_way,
  output logic [PORTS-1:0]            res_answer_valid,
  output logic [PORTS-1:0]            res_answer_two,
  output logic [PORTS-1:0]            res_answer_size,
  output logic [PORTS*RSP_WIDTH-1:0]  res_answer_flit,
  output logic [PORTS*RSP_WIDTH-1:0]  res_answer_second,
  output logic                        res_init_done,
  output logic                        mirror_out_valid,
  output logic                        mirror_out_failover,
  output logic [2:0]                  mirror_out_entry,
  output logic [6:0]                  mirror_out_set,
  output logic                        mirror_out_write,
  output logic [WAY_BITS-1:0]         mirror_out_way,
  output logic [WORD_WIDTH-1:0]       mirror_out_data,
  output logic                        mirror_out_evicted,
  output logic [1:0]                  mirror_out_port,
  output logic                        mirror_out_two,
  output logic                        mirror_out_size,
  output logic [RSP_WIDTH-1:0]        mirror_out_flit,
  output logic [RSP_WIDTH-1:0]        mirror_out_second,
  input  logic                        mirror_in_valid,
  input  logic                        mirror_in_failover,
  input  logic [2:0]                  mirror_in_entry,
  input  logic [6:0]                  mirror_in_set,
  input  logic                        mirror_in_write,
  input  logic [WAY_BITS-1:0]         mirror_in_way,
  input  logic [WORD_WIDTH-1:0]       mirror_in_data,
  input  logic                        mirror_in_evicted,
  input  logic [1:0]                  mirror_in_port,
  input  logic                        mirror_in_two,
  input  logic                        mirror_in_size,
  input  logic [RSP_WIDTH-1:0]        mirror_in_flit,
  input  logic [RSP_WIDTH-1:0]        mirror_in_second,
  input  logic                        cfg_inject_load,
  input  logic                        cfg_inject_own,
  input  logic                        cfg_inject_mirror,
  input  logic [11:0]                 cfg_inject_position,
  input  logic                        cfg_inject_double
);

  assign scan_out = 1'b0;

  // initialization sweep
  logic [7:0] init_row;
  logic       sweep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_row <= '0;
      res_init_done <= 1'b0;
    end else if (!res_init_done) begin
      init_row <= init_row + 8'd1;
      if (init_row == 8'(SWEEP_ROWS - 1)) begin
        res_init_done <= 1'b1;
      end
    end
  end

  // the sweep also writes row 0 while rst_n is low, which keeps the rst_n input
  // off the sram data and address pins
  assign sweep = ~res_init_done;

  // command decode
  // a command in the first cycle of a reset may still write, since the sweep clears every row after it
  logic command_accept;
  logic command_read;
  logic command_write;
  logic command_mirror;

  assign command_accept = cmd_valid & res_init_done;
  assign command_read = command_accept & ((cmd_kind == CMD_LOOKUP) | (cmd_kind == CMD_FAILOVER));
  assign command_write = command_accept & (cmd_kind == CMD_WRITE);
  assign command_mirror = command_accept & (cmd_kind == CMD_MIRROR);

  // failovers out for the bank's own table entries
  logic [WOT_DEPTH-1:0] waiting;
  logic                 failover_return;
  logic                 lookup_failover;
  logic [2:0]           match_wot;

  assign failover_return = mirror_in_valid & mirror_in_failover;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
    end else begin
      for (int e = 0; e < WOT_DEPTH; e++) begin
        if (lookup_failover && match_wot == 3'(e)) begin
          waiting[e] <= 1'b1;
        end else if (failover_return && mirror_in_entry == 3'(e)) begin
          waiting[e] <= 1'b0;
        end
      end
    end
  end

  // write buffer
  logic                  issue_valid;
  logic                  read_valid;
  logic                  read_failover;
  logic [2:0]            read_wot;
  logic [1:0]            read_port;
  logic                  lookup_write;
  logic [WAY_BITS-1:0]   write_way;
  logic [WORD_WIDTH-1:0] write_word;
  logic [WAY_BITS-1:0]   buffer_way;
  logic [WORD_WIDTH-1:0] buffer_word;
  logic [WAY_BITS-1:0]   send_way;
  logic [WORD_WIDTH-1:0] send_word;

  sf_bank_buffer u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .lookup_soon(read_valid & ~read_failover),
    .lookup_soon_entry(read_wot),
    .failover_waiting(waiting),
    .lookup_write(lookup_write),
    .lookup_entry(match_wot),
    .lookup_way(write_way),
    .lookup_word(write_word),
    .failover_write(failover_return & mirror_in_write),
    .failover_entry(mirror_in_entry),
    .failover_way(mirror_in_way),
    .failover_word(mirror_in_data),
    .write_entry(cmd_entry),
    .write_way(buffer_way),
    .write_word(buffer_word),
    .send_entry(cmd_send_entry),
    .send_way(send_way),
    .send_word(send_word)
  );

  // error injection
  logic [WORD_WIDTH-1:0] flip;

  sf_bank_inject u_inject (
    .clk(clk),
    .rst_n(rst_n),
    .load(cfg_inject_load),
    .arm_own(cfg_inject_own),
    .arm_mirror(cfg_inject_mirror),
    .arm_position(cfg_inject_position),
    .arm_double(cfg_inject_double),
    .write(command_write | command_mirror),
    .write_mirror_row(cmd_row[7]),
    .flip(flip)
  );

  // sram access
  // a write takes its word from the buffer, a mirror write from the mirror
  // link, and the sweep writes zeros. The buffer's read mux is steered by
  // cmd_entry alone and cmd_kind[0] picks the source last, since the command
  // decode ahead of the mux left the write data 58 ps short after placement;
  // a read ignores the data
  logic [7:0]            ram_row;
  logic [WORD_WIDTH-1:0] source_word;
  logic [WORD_WIDTH-1:0] ram_data;
  logic                  ram_write;

  assign ram_row = sweep ? init_row : cmd_row;
  assign source_word = cmd_kind[0] ? mirror_in_data : buffer_word;
  assign ram_data = {WORD_WIDTH{~sweep}} & (source_word ^ flip);
  assign ram_write = sweep | command_write | command_mirror;

  // issue register
  // loaded in every cycle and qualified by issue_valid, because a gate here
  // would take its enable straight from the command pins
  logic                 issue_failover;
  logic [2:0]           issue_opcode;
  logic [4:0]           issue_source;
  logic [TAG_WIDTH-1:0] issue_tag;
  logic [WAYS-1:0]      issue_way_enable;
  logic [WAY_BITS-1:0]  issue_pointer;
  logic [WAYS-1:0]      issue_primary_bad;
  logic [2:0]           issue_wot;
  logic [1:0]           issue_port;
  logic [TXN_WIDTH-1:0] issue_txn;
  logic                 issue_size;
  logic [1:0]           issue_bank;
  logic [6:0]           issue_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= command_read;
    end
  end

  always_ff @(posedge clk) begin
    issue_failover <= cmd_kind == CMD_FAILOVER;
    issue_opcode <= cmd_opcode;
    issue_source <= cmd_source;
    issue_tag <= cmd_tag;
    issue_way_enable <= cmd_way_enable;
    issue_pointer <= cmd_pointer;
    issue_primary_bad <= cmd_primary_bad;
    issue_wot <= cmd_entry;
    issue_port <= cmd_port;
    issue_txn <= cmd_txn;
    issue_size <= cmd_size;
    issue_bank <= cmd_bank;
    issue_set <= cmd_row[6:0];
  end

  // ways
  logic [WAYS-1:0][ENTRY_WIDTH-1:0] read_entry;
  logic [WAYS-1:0]                  read_corrected;
  logic [WAYS-1:0]                  read_bad;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic ram_enable;

    assign ram_enable = sweep
                        | command_read
                        | (command_write & (buffer_way == WAY_BITS'(w)))
                        | (command_mirror & (mirror_in_way == WAY_BITS'(w)));

    sf_bank_way u_way (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .ram_enable(ram_enable),
      .ram_write(ram_write),
      .ram_row(ram_row),
      .ram_data(ram_data),
      .read_request(command_read),
      .read_entry(read_entry[w]),
      .read_corrected(read_corrected[w]),
      .read_bad(read_bad[w])
    );
  end

  // victim table, compared beside the decoders
  // a failover read serves the diagonal bank, whose lines this table never holds
  logic [VICTIM_DEPTH-1:0] issue_victim;
  logic                    victim_full;
  logic                    victim_take;
  logic                    victim_reserve;
  logic                    victim_release;
  logic [TAG_WIDTH-1:0]    victim_tag;
  logic [6:0]              match_set;
  logic [VICTIM_DEPTH-1:0] match_victim;

  sf_bank_victim u_victim (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .compare_set(issue_set),
    .compare_tag(issue_tag),
    .compare_match(issue_victim),
    .full(victim_full),
    .lookup_soon(read_valid & ~read_failover),
    .failover_waiting(|waiting),
    .take_valid(victim_take),
    .take_set(match_set),
    .take_tag(victim_tag),
    .reserve_valid(victim_reserve),
    .reserve_owner(match_wot),
    .release_valid(victim_release),
    .release_select(match_victim),
    .return_valid(failover_return),
    .return_owner(mirror_in_entry),
    .return_evicted(mirror_in_evicted),
    .return_set(mirror_in_set),
    .return_tag(mirror_in_second[RSP_WIDTH-1 -: TAG_WIDTH])
  );

  // read register, command half
  logic [2:0]              read_opcode;
  logic [4:0]              read_source;
  logic [TAG_WIDTH-1:0]    read_tag;
  logic [WAYS-1:0]         read_way_enable;
  logic [WAY_BITS-1:0]     read_pointer;
  logic [WAYS-1:0]         read_primary_bad;
  logic [TXN_WIDTH-1:0]    read_txn;
  logic                    read_size;
  logic [1:0]              read_bank;
  logic [6:0]              read_set;
  logic [VICTIM_DEPTH-1:0] read_victim;
  logic                    read_open;
  logic                    read_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_open <= command_read | ~rst_n;
  end

  sf_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_open),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_failover <= issue_failover;
    read_opcode <= issue_opcode;
    read_source <= issue_source;
    read_tag <= issue_tag;
    read_way_enable <= issue_way_enable;
    read_pointer <= issue_pointer;
    read_primary_bad <= issue_primary_bad;
    read_wot <= issue_wot;
    read_port <= issue_port;
    read_txn <= issue_txn;
    read_size <= issue_size;
    read_bank <= issue_bank;
    read_set <= issue_set;
    read_victim <= issue_failover ? '0 : issue_victim;
  end

  // compare, victim and way select
  logic                   match_valid;
  logic [2:0]             match_opcode;
  logic [CLUSTERS-1:0]    match_source;
  logic [TAG_WIDTH-1:0]   match_tag;
  logic                   match_hit;
  logic                   match_allocate;
  logic                   match_disabled;
  logic                   match_evict;
  logic [WAY_BITS-1:0]    match_way;
  logic [ENTRY_WIDTH-1:0] match_entry;
  logic                   match_second_valid;
  logic [WAY_BITS-1:0]    match_second_way;
  logic [ENTRY_WIDTH-1:0] match_second_entry;
  logic [WAYS-1:0]        match_bad;
  logic                   match_failover;
  logic                   match_uncorrectable;
  logic                   match_no_victim;
  logic                   match_corrected;
  logic [WAY_BITS-1:0]    match_corrected_way;

  sf_bank_match u_match (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .issue_valid(issue_valid),
    .read_valid(read_valid),
    .read_failover(read_failover),
    .read_opcode(read_opcode),
    .read_source(read_source),
    .read_tag(read_tag),
    .read_way_enable(read_way_enable),
    .read_pointer(read_pointer),
    .read_primary_bad(read_primary_bad),
    .read_entry(read_entry),
    .read_corrected(read_corrected),
    .read_bad(read_bad),
    .match_valid(match_valid),
    .match_opcode(match_opcode),
    .match_source(match_source),
    .match_tag(match_tag),
    .match_hit(match_hit),
    .match_allocate(match_allocate),
    .match_disabled(match_disabled),
    .match_evict(match_evict),
    .match_way(match_way),
    .match_entry(match_entry),
    .match_second_valid(match_second_valid),
    .match_second_way(match_second_way),
    .match_second_entry(match_second_entry),
    .match_bad(match_bad),
    .match_failover(match_failover),
    .match_uncorrectable(match_uncorrectable),
    .match_no_victim(match_no_victim),
    .match_corrected(match_corrected),
    .match_corrected_way(match_corrected_way)
  );

  // match register, command half
  logic                 match_mirror;
  logic [1:0]           match_port;
  logic [TXN_WIDTH-1:0] match_txn;
  logic                 match_size;
  logic [1:0]           match_bank;
  logic                 context_open;
  logic                 context_clk;

  always_ff @(posedge clk) begin
    context_open <= issue_valid | ~rst_n;
  end

  sf_clock_gate u_context_gate (
    .clk(clk),
    .enable(context_open),
    .test_enable(scan_en),
    .gated_clk(context_clk)
  );

  always_ff @(posedge context_clk) begin
    match_mirror <= read_failover;
    match_wot <= read_wot;
    match_port <= read_port;
    match_txn <= read_txn;
    match_size <= read_size;
    match_bank <= read_bank;
    match_set <= read_set;
    match_victim <= read_victim;
  end

  // update and results
  logic                 answer_valid;
  logic                 answer_two;
  logic [RSP_WIDTH-1:0] answer_flit;
  logic [RSP_WIDTH-1:0] answer_second;

  sf_bank_update u_update (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .read_valid(read_valid),
    .match_valid(match_valid),
    .match_mirror(match_mirror),
    .match_wot(match_wot),
    .match_port(match_port),
    .match_txn(match_txn),
    .match_size(match_size),
    .match_bank(match_bank),
    .match_set(match_set),
    .match_victim(match_victim),
    .match_opcode(match_opcode),
    .match_source(match_source),
    .match_tag(match_tag),
    .match_hit(match_hit),
    .match_allocate(match_allocate),
    .match_disabled(match_disabled),
    .match_evict(match_evict),
    .match_way(match_way),
    .match_entry(match_entry),
    .match_second_valid(match_second_valid),
    .match_second_way(match_second_way),
    .match_second_entry(match_second_entry),
    .match_bad(match_bad),
    .match_failover(match_failover),
    .match_uncorrectable(match_uncorrectable),
    .match_no_victim(match_no_victim),
    .match_corrected(match_corrected),
    .match_corrected_way(match_corrected_way),
    .victim_full(victim_full),
    .send_valid(cmd_send_valid),
    .send_way(send_way),
    .send_word(send_word),
    .lookup_write(lookup_write),
    .lookup_failover(lookup_failover),
    .write_way(write_way),
    .write_word(write_word),
    .answer_valid(answer_valid),
    .answer_two(answer_two),
    .answer_flit(answer_flit),
    .answer_second(answer_second),
    .victim_take(victim_take),
    .victim_reserve(victim_reserve),
    .victim_release(victim_release),
    .victim_tag(victim_tag),
    .res_valid(res_valid),
    .res_mirror(res_mirror),
    .res_entry(res_entry),
    .res_failover(res_failover),
    .res_bad(res_bad),
    .res_uncorrectable(res_uncorrectable),
    .res_corrected(res_corrected),
    .res_corrected_way(res_corrected_way),
    .res_write_valid(res_write_valid),
    .res_write_mirror(res_write_mirror),
    .res_evicted(res_evicted),
    .res_way(res_way),
    .mirror_out_valid(mirror_out_valid),
    .mirror_out_failover(mirror_out_failover),
    .mirror_out_entry(mirror_out_entry),
    .mirror_out_set(mirror_out_set),
    .mirror_out_write(mirror_out_write),
    .mirror_out_way(mirror_out_way),
    .mirror_out_data(mirror_out_data),
    .mirror_out_evicted(mirror_out_evicted),
    .mirror_out_port(mirror_out_port),
    .mirror_out_two(mirror_out_two),
    .mirror_out_size(mirror_out_size),
    .mirror_out_flit(mirror_out_flit),
    .mirror_out_second(mirror_out_second)
  );

  // answer slots
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    sf_bank_slots u_slots (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .lookup_soon(read_valid & ~read_failover & (read_port == 2'(p))),
      .failover_waiting(|waiting),
      .lookup_valid(answer_valid & (match_port == 2'(p))),
      .lookup_flit(answer_flit),
      .lookup_second(answer_second),
      .lookup_two(answer_two),
      .lookup_size(match_size),
      .failover_valid(failover_return & (mirror_in_port == 2'(p))),
      .failover_flit(mirror_in_flit),
      .failover_second(mirror_in_second),
      .failover_two(mirror_in_two),
      .failover_size(mirror_in_size),
      .take(cmd_answer_take[p]),
      .head_valid(res_answer_valid[p]),
      .head_two(res_answer_two[p]),
      .head_size(res_answer_size[p]),
      .head_flit(res_answer_flit[p*RSP_WIDTH +: RSP_WIDTH]),
      .head_second(res_answer_second[p*RSP_WIDTH +: RSP_WIDTH])
    );
  end

  // a mirror write finds its word on the mirror link
  always_ff @(posedge clk) begin
    if (rst_n && command_mirror) begin
      assert (mirror_in_valid && !mirror_in_failover);
    end
  end

endmodule
