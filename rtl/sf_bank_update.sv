module sf_bank_update
  import sf_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    read_valid,
  input  logic                    match_valid,
  input  logic                    match_mirror,
  input  logic [2:0]              match_wot,
  input  logic [1:0]              match_port,
  input  logic [TXN_WIDTH-1:0]    match_txn,
  input  logic                    match_size,
  input  logic [1:0]              match_bank,
  input  logic [6:0]              match_set,
  input  logic [VICTIM_DEPTH-1:0] match_victim,
  input  logic [2:0]              match_opcode,
  input  logic [CLUSTERS-1:0]     match_source,
  input  logic [TAG_WIDTH-1:0]    match_tag,
  input  logic                    match_hit,
  input  logic                    match_allocate,
  input  logic                    match_disabled,
  input  logic                    match_evict,
  input  logic [WAY_BITS-1:0]     match_way,
  input  logic [ENTRY_WIDTH-1:0]  match_entry,
  input  logic                    match_second_valid,
  input  logic [WAY_BITS-1:0]     match_second_way,
  input  logic [ENTRY_WIDTH-1:0]  match_second_entry,
  input  logic [WAYS-1:0]         match_bad,
  input  logic                    match_failover,
  input  logic                    match_uncorrectable,
  input  logic                    match_no_victim,
  input  logic                    match_corrected,
  input  logic [WAY_BITS-1:0]     match_corrected_way,
  input  logic                    victim_full,
  input  logic                    send_valid,
  input  logic [WAY_BITS-1:0]     send_way,
  input  logic [WORD_WIDTH-1:0]   send_word,
  output logic                    lookup_write,
  output logic                    lookup_failover,
  output logic [WAY_BITS-1:0]     write_way,
  output logic [WORD_WIDTH-1:0]   write_word,
  output logic                    answer_valid,
  output logic                    answer_two,
  output logic [RSP_WIDTH-1:0]    answer_flit,
  output logic [RSP_WIDTH-1:0]    answer_second,
  output logic                    victim_take,
  output logic                    victim_reserve,
  output logic                    victim_release,
  output logic [TAG_WIDTH-1:0]    victim_tag,
  output logic                    res_valid,
  output logic                    res_mirror,
  output logic [2:0]              res_entry,
  output logic                    res_failover,
  output logic [WAYS-1:0]         res_bad,
  output logic                    res_uncorrectable,
  output logic                    res_corrected,
  output logic [WAY_BITS-1:0]     res_corrected_way,
  output logic                    res_write_valid,
  output logic                    res_write_mirror,
  output logic                    res_evicted,
  output logic [WAY_BITS-1:0]     res_way,
  output logic                    mirror_out_valid,
  output logic                    mirror_out_failover,
  output logic [2:0]              mirror_out_entry,
  output logic [6:0]              mirror_out_set,
  output logic                    mirror_out_write,
  output logic [WAY_BITS-1:0]     mirror_out_way,
  output logic [WORD_WIDTH-1:0]   mirror_out_data,
  output logic                    mirror_out_evicted,
  output logic [1:0]              mirror_out_port,
  output logic                    mirror_out_two,
  output logic                    mirror_out_size,
  output logic [RSP_WIDTH-1:0]    mirror_out_flit,
  output logic [RSP_WIDTH-1:0]    mirror_out_second
);

  logic [CLUSTERS-1:0]  sharers;
  logic [1:0]           state;
  logic [TAG_WIDTH-1:0] tag;

  assign sharers = match_entry[CLUSTERS-1:0];
  assign state = match_entry[CLUSTERS +: 2];
  assign tag = match_entry[CLUSTERS+2 +: TAG_WIDTH];

  // new sharers and state of a hit
  logic [CLUSTERS-1:0] next_sharers;
  logic [1:0]          next_state;
  logic                others;

  assign others = |(sharers & ~match_source);

  always_comb begin
    next_sharers = sharers;
    next_state = state;
    case (match_opcode)
      OP_READ_SHARED[2:0]: begin
        next_sharers = sharers | match_source;
        next_state = others ? STATE_SHARED : STATE_UNIQUE;
      end
      OP_READ_UNIQUE[2:0]: begin
        next_sharers = match_source;
        next_state = STATE_UNIQUE;
      end
      OP_EVICT[2:0]: begin
        next_sharers = sharers & ~match_source;
      end
      default: begin
      end
    endcase
  end

  // update word
  // an EVICT of the last sharer writes the all-zero word, applied as a mask after
  // the encoder to keep the sharer check off the encoder path
  logic                   changed;
  logic                   emptied;
  logic [ENTRY_WIDTH-1:0] allocated_entry;
  logic [ENTRY_WIDTH-1:0] next_entry;
  logic [WORD_WIDTH-1:0]  encoded_word;
  logic [WORD_WIDTH-1:0]  next_word;
  logic                   update;

  assign changed = {next_state, next_sharers} != {state, sharers};
  assign emptied = ~(|next_sharers) & ~match_allocate;
  assign allocated_entry = {match_tag, STATE_UNIQUE, match_source};
  assign next_entry = match_allocate ? allocated_entry : {tag, next_state, next_sharers};
  assign update = match_allocate | (match_hit & changed);

  sf_secded_encode u_encode (
    .entry(next_entry),
    .word(encoded_word)
  );

  assign next_word = {WORD_WIDTH{~emptied}} & encoded_word;

  // writeback or repair word, encoded in parallel with the update
  logic [WORD_WIDTH-1:0] second_word;

  sf_secded_encode u_second_encode (
    .entry(match_second_entry),
    .word(second_word)
  );

  // victim table and retry
  // a lookup of a line in the table, or one that needs a table entry when none
  // is free, answers retry and has no other effect. VICTIM_DONE only frees its
  // table entry.
  logic done;
  logic allocating;
  logic retry_line;
  logic retry_full;
  logic retry;
  logic quiet;

  assign done = match_opcode == OP_VICTIM_DONE[2:0];
  assign allocating = (match_opcode == OP_READ_SHARED[2:0]) | (match_opcode == OP_READ_UNIQUE[2:0]);
  assign retry_line = (|match_victim) & ~done;
  assign retry_full = victim_full & (match_evict | (match_failover & allocating));
  assign retry = ~match_mirror & (retry_line | retry_full);
  assign quiet = ~match_mirror & (retry_line | retry_full | done);

  // outcome
  logic failover;
  logic evicted;
  logic allocated;
  logic write_update;
  logic write_valid;
  logic corrected;

  assign failover = match_failover & ~quiet;
  assign evicted = match_evict & ~quiet;
  assign allocated = match_allocate & ~quiet;
  assign write_update = update & ~quiet;
  assign write_valid = write_update | (match_second_valid & ~quiet);
  assign corrected = match_corrected & ~quiet;

  assign write_way = write_update ? match_way : match_second_way;
  assign write_word = write_update ? next_word : second_word;

  assign lookup_write = match_valid & ~match_mirror & write_valid;
  assign lookup_failover = match_valid & failover;

  assign victim_take = match_valid & ~match_mirror & evicted;
  assign victim_reserve = match_valid & failover & allocating;
  assign victim_release = match_valid & ~match_mirror & done;
  assign victim_tag = tag;

  // answer; a failover allocation that found no victim in the mirror copy is answered retry as well
  sf_bank_answer u_answer (
    .retry(retry | match_no_victim),
    .done(done),
    .uncorrectable(match_uncorrectable),
    .hit(match_hit),
    .state(state),
    .sharers(sharers),
    .evicted(evicted),
    .allocated(allocated),
    .disabled(match_disabled),
    .txn(match_txn),
    .bank(match_bank),
    .set(match_set),
    .victim_tag(tag),
    .flit(answer_flit),
    .second(answer_second)
  );

  assign answer_valid = match_valid & ~match_mirror & ~failover;
  assign answer_two = evicted;

  // result flags
  logic failover_result;

  assign failover_result = match_valid & match_mirror;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_mirror <= 1'b0;
      res_failover <= 1'b0;
      res_uncorrectable <= 1'b0;
      res_corrected <= 1'b0;
      res_write_valid <= 1'b0;
      res_write_mirror <= 1'b0;
      res_evicted <= 1'b0;
      mirror_out_valid <= 1'b0;
      mirror_out_failover <= 1'b0;
    end else begin
      res_valid <= match_valid;
      res_mirror <= failover_result;
      res_failover <= lookup_failover;
      res_uncorrectable <= match_valid & match_uncorrectable;
      res_corrected <= match_valid & corrected;
      res_write_valid <= match_valid & write_valid;
      res_write_mirror <= match_valid & write_update;
      res_evicted <= match_valid & evicted;
      mirror_out_valid <= failover_result | send_valid;
      mirror_out_failover <= failover_result;
    end
  end

  // result data
  logic result_open;
  logic result_clk;

  always_ff @(posedge clk) begin
    result_open <= read_valid | ~rst_n;
  end

  sf_clock_gate u_result_gate (
    .clk(clk),
    .enable(result_open),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    res_entry <= match_wot;
    res_bad <= match_bad;
    res_corrected_way <= match_corrected_way;
    res_way <= write_way;
    mirror_out_entry <= match_wot;
    mirror_out_set <= match_set;
    mirror_out_write <= write_valid;
    mirror_out_evicted <= evicted;
    mirror_out_port <= match_port;
    mirror_out_two <= evicted;
    mirror_out_size <= match_size;
    mirror_out_flit <= answer_flit;
    mirror_out_second <= answer_second;
  end

  // mirror link word, from a failover result or a send
  // the link register holds each value for one cycle only, so these flops
  // load in every cycle and need no gate
  always_ff @(posedge clk) begin
    mirror_out_way <= failover_result ? write_way : send_way;
    mirror_out_data <= failover_result ? write_word : send_word;
  end

  // the crossbar keeps a send off the cycle of a failover result
  always_ff @(posedge clk) begin
    if (rst_n && send_valid) begin
      assert (!failover_result);
    end
  end

endmodule
