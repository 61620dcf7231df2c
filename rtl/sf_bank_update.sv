module sf_bank_update
  import sf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   match_valid,
  input  logic [1:0]             match_opcode,
  input  logic [CLUSTERS-1:0]    match_source,
  input  logic [TAG_WIDTH-1:0]   match_tag,
  input  logic                   match_hit,
  input  logic                   match_allocate,
  input  logic                   match_evict,
  input  logic [WAY_BITS-1:0]    match_way,
  input  logic [ENTRY_WIDTH-1:0] match_entry,
  input  logic                   match_second_valid,
  input  logic [WAY_BITS-1:0]    match_second_way,
  input  logic [ENTRY_WIDTH-1:0] match_second_entry,
  input  logic [WAYS-1:0]        match_bad,
  input  logic                   match_failover,
  input  logic                   match_uncorrectable,
  input  logic                   match_corrected,
  input  logic [WAY_BITS-1:0]    match_corrected_way,
  output logic                   res_valid,
  output logic                   res_hit,
  output logic [1:0]             res_state,
  output logic [CLUSTERS-1:0]    res_sharers,
  output logic                   res_allocated,
  output logic                   res_evicted,
  output logic [TAG_WIDTH-1:0]   res_victim_tag,
  output logic [WAY_BITS-1:0]    res_way,
  output logic [WAYS-1:0]        res_bad,
  output logic                   res_failover,
  output logic                   res_uncorrectable,
  output logic                   res_corrected,
  output logic [WAY_BITS-1:0]    res_corrected_way,
  output logic                   res_write_valid,
  output logic                   res_write_mirror,
  output logic [WAY_BITS-1:0]    res_write_way,
  output logic [WORD_WIDTH-1:0]  res_write_data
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
      OP_READ_SHARED[1:0]: begin
        next_sharers = sharers | match_source;
        next_state = others ? STATE_SHARED : STATE_UNIQUE;
      end
      OP_READ_UNIQUE[1:0]: begin
        next_sharers = match_source;
        next_state = STATE_UNIQUE;
      end
      OP_EVICT[1:0]: begin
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

  // result flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_hit <= 1'b0;
      res_allocated <= 1'b0;
      res_evicted <= 1'b0;
      res_failover <= 1'b0;
      res_uncorrectable <= 1'b0;
      res_corrected <= 1'b0;
      res_write_valid <= 1'b0;
      res_write_mirror <= 1'b0;
    end else begin
      res_valid <= match_valid;
      res_hit <= match_valid & match_hit;
      res_allocated <= match_valid & match_allocate;
      res_evicted <= match_valid & match_evict;
      res_failover <= match_valid & match_failover;
      res_uncorrectable <= match_valid & match_uncorrectable;
      res_corrected <= match_valid & match_corrected;
      res_write_valid <= match_valid & (update | match_second_valid);
      res_write_mirror <= match_valid & update;
    end
  end

  // result data
  logic result_clk;

  sf_clock_gate u_result_gate (
    .clk(clk),
    .enable(match_valid | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    res_state <= match_hit ? state : STATE_INVALID;
    res_sharers <= (match_hit | match_evict) ? sharers : '0;
    res_victim_tag <= tag;
    res_way <= match_way;
    res_bad <= match_bad;
    res_corrected_way <= match_corrected_way;
    res_write_way <= update ? match_way : match_second_way;
    res_write_data <= update ? next_word : second_word;
  end

endmodule
