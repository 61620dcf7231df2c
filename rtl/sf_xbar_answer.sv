module sf_xbar_answer
  import sf_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                   result_valid,
  input  logic                   result_failover,
  input  logic [1:0]             context_port,
  input  logic [TXN_WIDTH-1:0]   context_txn,
  input  logic [3:0]             context_slot,
  input  logic                   context_two,
  input  logic [6:0]             context_set,
  input  logic                   res_failover,
  input  logic                   res_uncorrectable,
  input  logic                   res_hit,
  input  logic [1:0]             res_state,
  input  logic [CLUSTERS-1:0]    res_sharers,
  input  logic                   res_allocated,
  input  logic                   res_evicted,
  input  logic [TAG_WIDTH-1:0]   res_victim_tag,
  output logic                   fill_valid,
  output logic [1:0]             fill_port,
  output logic [3:0]             fill_slot,
  output logic                   fill_two,
  output logic                   fill_skip,
  output logic                   fill_failover,
  output logic [RSP_WIDTH-1:0]   fill_head,
  output logic [RSP_WIDTH-1:0]   fill_tail
);

  function automatic logic [1:0] tag_fold(input logic [TAG_WIDTH-1:0] tag);
    logic [1:0] fold;
    fold = {1'b0, tag[TAG_WIDTH-1]};
    for (int k = 0; k < TAG_WIDTH / 2; k++) begin
      fold = fold ^ tag[2*k +: 2];
    end
    return fold;
  endfunction

  logic [1:0]          primary_bank;
  logic [3:0]          status;
  logic [CLUSTERS-1:0] sharers;
  logic                evicted;

  assign primary_bank = result_failover ? 2'(BANK ^ 3) : 2'(BANK);

  // a lookup that fails over answers later, from the mirror
  assign fill_valid = result_valid & (result_failover | ~res_failover);
  assign fill_port = context_port;
  assign fill_slot = context_slot;
  assign fill_failover = result_failover;

  assign evicted = res_evicted & ~res_hit & ~(result_failover & res_uncorrectable);

  always_comb begin
    if (result_failover && res_uncorrectable) begin
      status = ST_UNCORRECTABLE;
      sharers = '1;
    end else if (res_hit) begin
      status = (res_state == STATE_UNIQUE) ? ST_HIT_UNIQUE : ST_HIT_SHARED;
      sharers = res_sharers;
    end else if (res_evicted) begin
      status = ST_EVICTED;
      sharers = res_sharers;
    end else if (res_allocated) begin
      status = ST_ALLOCATED;
      sharers = '0;
    end else begin
      status = ST_MISS;
      sharers = '0;
    end
  end

  assign fill_two = evicted & context_two;
  assign fill_skip = context_two & ~evicted;
  assign fill_head = {context_txn, status, sharers};

  // victim line address rebuilt from tag, bank and set
  assign fill_tail = {res_victim_tag, primary_bank ^ tag_fold(res_victim_tag), context_set};

endmodule
