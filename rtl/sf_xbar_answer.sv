module sf_xbar_answer
  import sf_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          result_valid,
  input  logic                          result_failover,
  input  logic [1:0]                    context_port,
  input  logic [TXN_WIDTH-1:0]          context_txn,
  input  logic [3:0]                    context_slot,
  input  logic                          context_two,
  input  logic [6:0]                    context_set,
  input  logic                          res_failover,
  input  logic                          res_uncorrectable,
  input  logic                          res_hit,
  input  logic [1:0]                    res_state,
  input  logic [CLUSTERS-1:0]           res_sharers,
  input  logic                          res_allocated,
  input  logic                          res_evicted,
  input  logic [TAG_WIDTH-1:0]          res_victim_tag,
  output logic [PORTS-1:0]              fill_valid,
  output logic [RSP_BUFFER_DEPTH-1:0]   fill_slot,
  output logic                          fill_two,
  output logic                          fill_skip,
  output logic                          fill_failover,
  output logic [RSP_WIDTH-1:0]          fill_head,
  output logic [RSP_WIDTH-1:0]          fill_tail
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
  logic                answer;

  assign primary_bank = result_failover ? 2'(BANK ^ 3) : 2'(BANK);

  // a lookup that fails over answers later, from the mirror
  assign answer = result_valid & (result_failover | ~res_failover);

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

  // the bank's result is registered here before the response switch, which costs one cycle of latency
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        fill_valid[p] <= answer & (context_port == 2'(p));
      end
    end
  end

  logic fill_clk;

  sf_clock_gate u_gate (
    .clk         (clk),
    .enable      (result_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    for (int e = 0; e < RSP_BUFFER_DEPTH; e++) begin
      fill_slot[e] <= context_slot == 4'(e);
    end
    fill_two <= evicted & context_two;
    fill_skip <= context_two & ~evicted;
    fill_failover <= result_failover;
    fill_head <= {context_txn, status, sharers};
    // victim line address rebuilt from tag, bank and set
    fill_tail <= {res_victim_tag, primary_bank ^ tag_fold(res_victim_tag), context_set};
  end

endmodule
