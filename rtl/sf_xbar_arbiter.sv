module sf_xbar_arbiter
  import sf_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [PORTS-1:0]           offer_valid,
  input  logic [PORTS*7-1:0]         offer_set,
  input  logic [PORTS*TAG_WIDTH-1:0] offer_tag,
  input  logic [PORTS*3-1:0]         offer_opcode,
  input  logic [PORTS*5-1:0]         offer_source,
  input  logic [PORTS*TXN_WIDTH-1:0] offer_txn,
  input  logic [PORTS-1:0]           offer_size,
  input  logic [WOT_DEPTH*7-1:0]     table_set,
  input  logic [WOT_DEPTH-1:0]       table_held,
  input  logic                       table_free,
  input  logic                       slot_free,
  input  logic [PORTS-1:0]           release_valid,
  input  logic [PORTS-1:0]           release_size,
  output logic                       grant_valid,
  output logic [1:0]                 grant_port,
  output logic [6:0]                 grant_set,
  output logic [TAG_WIDTH-1:0]       grant_tag,
  output logic [2:0]                 grant_opcode,
  output logic [4:0]                 grant_source,
  output logic [TXN_WIDTH-1:0]       grant_txn,
  output logic                       grant_size,
  output logic [PORTS-1:0]           granted,
  output logic [PORTS-1:0]           answered
);

  // previous grant, whose offer is stale for a cycle and whose set is not yet in the table
  logic       last_valid;
  logic [6:0] last_set;

  // answer slots reserved per port, as fit flags for one and two slots
  logic [2:0]       reserved [PORTS];
  logic [PORTS-1:0] fit_one;
  logic [PORTS-1:0] fit_two;

  // eligibility
  logic [PORTS-1:0] busy;
  logic [PORTS-1:0] fits;
  logic [PORTS-1:0] eligible;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic [6:0] set;
      set = offer_set[p*7 +: 7];
      busy[p] = last_valid & (last_set == set);
      for (int i = 0; i < WOT_DEPTH; i++) begin
        if (table_held[i] && table_set[i*7 +: 7] == set) begin
          busy[p] = 1'b1;
        end
      end
      fits[p] = offer_size[p] ? fit_two[p] : fit_one[p];
      eligible[p] = offer_valid[p] & ~granted[p] & ~busy[p] & fits[p] & table_free & slot_free;
    end
  end

  // round robin from the pointer
  logic [1:0]       pointer;
  logic [PORTS-1:0] grant;

  always_comb begin
    grant = '0;
    for (int k = PORTS - 1; k >= 0; k--) begin
      if (eligible[2'(pointer + 2'(k))]) begin
        grant = '0;
        grant[2'(pointer + 2'(k))] = 1'b1;
      end
    end
  end

  assign grant_valid = eligible != '0;

  always_comb begin
    grant_port = '0;
    grant_set = '0;
    grant_tag = '0;
    grant_opcode = '0;
    grant_source = '0;
    grant_txn = '0;
    grant_size = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      if (grant[p]) begin
        grant_port = grant_port | 2'(p);
        grant_set = grant_set | offer_set[p*7 +: 7];
        grant_tag = grant_tag | offer_tag[p*TAG_WIDTH +: TAG_WIDTH];
        grant_opcode = grant_opcode | offer_opcode[p*3 +: 3];
        grant_source = grant_source | offer_source[p*5 +: 5];
        grant_txn = grant_txn | offer_txn[p*TXN_WIDTH +: TXN_WIDTH];
        grant_size = grant_size | offer_size[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
      granted <= '0;
      last_valid <= 1'b0;
    end else begin
      if (grant_valid) begin
        pointer <= grant_port + 2'd1;
      end
      granted <= grant;
      last_valid <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    last_set <= grant_set;
  end

  // reservations, released from the registered take. The late grant only selects between
  // compares formed beforehand.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fit_one <= '1;
      fit_two <= '1;
      for (int p = 0; p < PORTS; p++) begin
        reserved[p] <= '0;
      end
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        logic [2:0] base;
        logic [2:0] added;
        base = reserved[p] - (release_valid[p] ? (release_size[p] ? 3'd2 : 3'd1) : 3'd0);
        added = offer_size[p] ? 3'd2 : 3'd1;
        reserved[p] <= grant[p] ? base + added : base;
        if (grant[p]) begin
          fit_one[p] <= base <= 3'(ANSWER_SLOTS - 1) - added;
          fit_two[p] <= base <= 3'(ANSWER_SLOTS - 2) - added;
        end else begin
          fit_one[p] <= base <= 3'(ANSWER_SLOTS - 1);
          fit_two[p] <= base <= 3'(ANSWER_SLOTS - 2);
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      answered[p] = reserved[p] == '0;
    end
  end

endmodule
