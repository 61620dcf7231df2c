module sf_xbar_command
  import sf_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  mirror_valid,
  input  logic [2:0]            mirror_entry,
  input  logic [6:0]            mirror_set,
  input  logic                  failover_request,
  input  logic [2:0]            failover_entry,
  input  logic [6:0]            failover_set,
  input  logic [TAG_WIDTH-1:0]  failover_tag,
  input  logic [2:0]            failover_opcode,
  input  logic [4:0]            failover_source,
  input  logic [1:0]            failover_port,
  input  logic [TXN_WIDTH-1:0]  failover_txn,
  input  logic                  failover_size,
  input  logic [WAYS-1:0]       failover_bad,
  input  logic [WAYS-1:0]       failover_way_enable,
  input  logic [WAY_BITS-1:0]   failover_pointer,
  output logic                  failover_take,
  input  logic                  primary_request,
  input  logic [2:0]            primary_entry,
  input  logic [6:0]            primary_set,
  output logic                  primary_take,
  output logic                  slot_free,
  input  logic                  lookup_valid,
  input  logic [2:0]            lookup_entry,
  input  logic [6:0]            lookup_set,
  input  logic [TAG_WIDTH-1:0]  lookup_tag,
  input  logic [2:0]            lookup_opcode,
  input  logic [4:0]            lookup_source,
  input  logic [1:0]            lookup_port,
  input  logic [TXN_WIDTH-1:0]  lookup_txn,
  input  logic                  lookup_size,
  input  logic [WAYS-1:0]       lookup_way_enable,
  input  logic [WAY_BITS-1:0]   lookup_pointer,
  output logic                  failover_issued_earlier,
  output logic                  cmd_valid,
  output logic [1:0]            cmd_kind,
  output logic [7:0]            cmd_row,
  output logic [2:0]            cmd_entry,
  output logic [2:0]            cmd_opcode,
  output logic [4:0]            cmd_source,
  output logic [TAG_WIDTH-1:0]  cmd_tag,
  output logic [1:0]            cmd_bank,
  output logic [1:0]            cmd_port,
  output logic [TXN_WIDTH-1:0]  cmd_txn,
  output logic                  cmd_size,
  output logic [WAYS-1:0]       cmd_way_enable,
  output logic [WAY_BITS-1:0]   cmd_pointer,
  output logic [WAYS-1:0]       cmd_primary_bad
);

  // bank cycle priority: reserved mirror write, failover read, primary write, lookup.
  // Every choice but the lookup is made from flops, so the arbiter sees the free slot early.
  assign failover_take = ~mirror_valid & failover_request;
  assign primary_take = ~mirror_valid & ~failover_request & primary_request;
  assign slot_free = ~mirror_valid & ~failover_request & ~primary_request;

  logic write_issue;
  logic read_issue;

  assign write_issue = mirror_valid | primary_take;
  assign read_issue = failover_take | lookup_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      cmd_kind <= CMD_LOOKUP;
    end else begin
      cmd_valid <= write_issue | read_issue;
      if (mirror_valid) begin
        cmd_kind <= CMD_MIRROR;
      end else if (failover_take) begin
        cmd_kind <= CMD_FAILOVER;
      end else if (primary_take) begin
        cmd_kind <= CMD_WRITE;
      end else begin
        cmd_kind <= CMD_LOOKUP;
      end
    end
  end

  // row and entry of the early commands, formed before the grant is known
  logic [7:0] early_row;
  logic [2:0] early_entry;
  logic       early_issue;

  assign early_issue = mirror_valid | failover_request | primary_request;

  always_comb begin
    if (mirror_valid) begin
      early_row = {1'b1, mirror_set};
      early_entry = mirror_entry;
    end else if (failover_request) begin
      early_row = {1'b1, failover_set};
      early_entry = failover_entry;
    end else begin
      early_row = {1'b0, primary_set};
      early_entry = primary_entry;
    end
  end

  // fields are loaded every cycle and qualified by cmd_valid and cmd_kind
  always_ff @(posedge clk) begin
    cmd_row <= early_issue ? early_row : {1'b0, lookup_set};
    cmd_entry <= early_issue ? early_entry : lookup_entry;
    cmd_opcode <= failover_take ? failover_opcode : lookup_opcode;
    cmd_source <= failover_take ? failover_source : lookup_source;
    cmd_tag <= failover_take ? failover_tag : lookup_tag;
    cmd_bank <= failover_take ? 2'(BANK ^ 3) : 2'(BANK);
    cmd_port <= failover_take ? failover_port : lookup_port;
    cmd_txn <= failover_take ? failover_txn : lookup_txn;
    cmd_size <= failover_take ? failover_size : lookup_size;
    cmd_way_enable <= failover_take ? failover_way_enable : lookup_way_enable;
    cmd_pointer <= failover_take ? failover_pointer : lookup_pointer;
    cmd_primary_bad <= failover_take ? failover_bad : '0;
  end

  // a failover result takes this bank's mirror link four edges after its read, so this bank's
  // own table must not send three edges after the read
  logic [2:0] failover_issued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      failover_issued <= '0;
    end else begin
      failover_issued <= {failover_issued[1:0], failover_take};
    end
  end

  assign failover_issued_earlier = failover_issued[2];

endmodule
