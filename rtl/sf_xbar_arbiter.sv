module sf_xbar_arbiter
  import sf_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [PORTS-1:0]             request,
  input  logic [PORTS-1:0]             request_two,
  input  logic [PORTS*TAG_WIDTH-1:0]   request_tag,
  input  logic [PORTS*7-1:0]           request_set,
  input  logic [PORTS*2-1:0]           request_opcode,
  input  logic [PORTS*5-1:0]           request_source,
  input  logic [PORTS*TXN_WIDTH-1:0]   request_txn,
  input  logic [PORTS-1:0]             port_ready,
  input  logic                         slot_free,
  input  logic                         table_free,
  output logic [PORTS-1:0]             grant,
  output logic                         grant_valid,
  output logic [1:0]                   grant_port,
  output logic                         grant_two,
  output logic [TAG_WIDTH-1:0]         grant_tag,
  output logic [6:0]                   grant_set,
  output logic [1:0]                   grant_opcode,
  output logic [4:0]                   grant_source,
  output logic [TXN_WIDTH-1:0]         grant_txn
);

  logic [PORTS-1:0] eligible;
  logic [1:0]       pointer;

  assign eligible = (slot_free & table_free) ? (request & port_ready) : '0;

  // round-robin from the pointer
  always_comb begin
    grant = '0;
    for (int k = PORTS - 1; k >= 0; k--) begin
      if (eligible[2'(pointer + 2'(k))]) begin
        grant = '0;
        grant[2'(pointer + 2'(k))] = 1'b1;
      end
    end
  end

  assign grant_valid = |eligible;

  always_comb begin
    grant_port = '0;
    grant_two = 1'b0;
    grant_tag = '0;
    grant_set = '0;
    grant_opcode = '0;
    grant_source = '0;
    grant_txn = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (grant[p]) begin
        grant_port = grant_port | 2'(p);
        grant_two = grant_two | request_two[p];
        grant_tag = grant_tag | request_tag[p*TAG_WIDTH +: TAG_WIDTH];
        grant_set = grant_set | request_set[p*7 +: 7];
        grant_opcode = grant_opcode | request_opcode[p*2 +: 2];
        grant_source = grant_source | request_source[p*5 +: 5];
        grant_txn = grant_txn | request_txn[p*TXN_WIDTH +: TXN_WIDTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (grant_valid) begin
      pointer <= grant_port + 2'd1;
    end
  end

endmodule
