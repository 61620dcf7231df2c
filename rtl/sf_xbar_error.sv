module sf_xbar_error
  import sf_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [BANKS-1:0]          result_valid,
  input  logic [BANKS-1:0]          result_failover,
  input  logic [BANKS*7-1:0]        result_set,
  input  logic [BANKS*WAY_BITS-1:0] result_bad_way,
  input  logic [BANKS-1:0]          res_corrected,
  input  logic [BANKS*WAY_BITS-1:0] res_corrected_way,
  input  logic [BANKS-1:0]          res_uncorrectable,
  input  logic                      failover_issue,
  input  logic [1:0]                failover_bank,
  input  logic [6:0]                failover_set,
  input  logic [WAY_BITS-1:0]       failover_bad_way,
  output logic                      err_valid,
  output logic [1:0]                err_kind,
  output logic [1:0]                err_bank,
  output logic [7:0]                err_row,
  output logic [3:0]                err_way,
  output logic [BANKS-1:0]          err_corrected,
  output logic                      err_failover,
  output logic                      err_uncorrectable
);

  localparam logic [1:0] KIND_CORRECTED = 2'd1;
  localparam logic [1:0] KIND_FAILOVER = 2'd2;
  localparam logic [1:0] KIND_UNCORRECTABLE = 2'd3;

  logic [BANKS-1:0] corrected;
  logic [BANKS-1:0] uncorrectable;

  // events named by bank: a corrected read by the bank that read, the others by the primary bank
  always_comb begin
    for (int x = 0; x < BANKS; x++) begin
      corrected[x] = result_valid[x] & res_corrected[x];
      uncorrectable[x] = result_valid[x] & result_failover[x] & res_uncorrectable[x];
    end
  end

  logic             event_valid;
  logic [1:0]       event_kind;
  logic [1:0]       event_bank;
  logic [7:0]       event_row;
  logic [3:0]       event_way;

  // first event of the cycle, lowest bank first
  always_comb begin
    event_valid = 1'b0;
    event_kind = '0;
    event_bank = '0;
    event_row = '0;
    event_way = '0;
    for (int k = BANKS - 1; k >= 0; k--) begin
      if (corrected[k]) begin
        event_valid = 1'b1;
        event_kind = KIND_CORRECTED;
        event_bank = 2'(k);
        event_row = {result_failover[k], result_set[k*7 +: 7]};
        event_way = res_corrected_way[k*WAY_BITS +: WAY_BITS];
      end
      if (failover_issue && failover_bank == 2'(k)) begin
        event_valid = 1'b1;
        event_kind = KIND_FAILOVER;
        event_bank = 2'(k);
        event_row = {1'b0, failover_set};
        event_way = failover_bad_way;
      end
      if (uncorrectable[k ^ 3]) begin
        event_valid = 1'b1;
        event_kind = KIND_UNCORRECTABLE;
        event_bank = 2'(k);
        event_row = {1'b0, result_set[(k^3)*7 +: 7]};
        event_way = result_bad_way[(k^3)*WAY_BITS +: WAY_BITS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_valid <= 1'b0;
      err_kind <= '0;
      err_bank <= '0;
      err_row <= '0;
      err_way <= '0;
      err_corrected <= '0;
      err_failover <= 1'b0;
      err_uncorrectable <= 1'b0;
    end else begin
      err_valid <= event_valid;
      err_kind <= event_kind;
      err_bank <= event_bank;
      err_row <= event_row;
      err_way <= event_way;
      err_corrected <= corrected;
      err_failover <= failover_issue;
      err_uncorrectable <= |uncorrectable;
    end
  end

endmodule
