module sf_bank_answer
  import sf_pkg::*;
(
  input  logic                 retry,
  input  logic                 done,
  input  logic                 uncorrectable,
  input  logic                 hit,
  input  logic [1:0]           state,
  input  logic [CLUSTERS-1:0]  sharers,
  input  logic                 evicted,
  input  logic                 allocated,
  input  logic                 disabled,
  input  logic [TXN_WIDTH-1:0] txn,
  input  logic [1:0]           bank,
  input  logic [6:0]           set,
  input  logic [TAG_WIDTH-1:0] victim_tag,
  output logic [RSP_WIDTH-1:0] flit,
  output logic [RSP_WIDTH-1:0] second
);

  // status and sharers
  logic [3:0]          status;
  logic [CLUSTERS-1:0] vector;

  always_comb begin
    if (retry) begin
      status = ST_RETRY;
      vector = '0;
    end else if (done) begin
      status = ST_MISS;
      vector = '0;
    end else if (uncorrectable) begin
      status = ST_UNCORRECTABLE;
      vector = '1;
    end else if (hit) begin
      status = (state == STATE_UNIQUE) ? ST_HIT_UNIQUE : ST_HIT_SHARED;
      vector = sharers;
    end else if (evicted) begin
      status = ST_EVICTED;
      vector = sharers;
    end else if (allocated) begin
      status = ST_ALLOCATED;
      vector = '0;
    end else if (disabled) begin
      status = ST_DISABLED;
      vector = '1;
    end else begin
      status = ST_MISS;
      vector = '0;
    end
  end

  assign flit = {txn, status, vector};

  // victim line address
  // the bank field A[8:7] is the primary bank's number xor the fold of the tag
  logic [1:0] fold;

  always_comb begin
    fold = {1'b0, victim_tag[TAG_WIDTH-1]};
    for (int k = 0; k < TAG_WIDTH / 2; k++) begin
      fold = fold ^ victim_tag[2*k +: 2];
    end
  end

  assign second = {victim_tag, bank ^ fold, set};

endmodule
