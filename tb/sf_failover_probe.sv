module sf_failover_probe
  import sf_pkg::*;
(
  input logic                 clk,
  input logic                 rst_n,
  input logic                 failover_request,
  input logic                 failover_take,
  input logic [3:0]           fifo_count,
  input logic [2:0]           failover_read_entry,
  input logic [TAG_WIDTH-1:0] failover_read_tag,
  input logic [2:0]           failover_read_opcode,
  input logic [4:0]           failover_read_source,
  input logic [1:0]           failover_read_port,
  input logic [TXN_WIDTH-1:0] failover_read_txn,
  input logic                 failover_read_size,
  input logic [TAG_WIDTH-1:0] head_tag,
  input logic [2:0]           head_opcode,
  input logic [4:0]           head_source,
  input logic [1:0]           head_port,
  input logic [TXN_WIDTH-1:0] head_txn,
  input logic                 head_size
);
  import sf_bench_pkg::*;

  int table_number;

  // the table is the crossbar's bank loop index in the instance path
  initial begin
    string path;
    path = $sformatf("%m");
    table_number = -1;
    for (int i = 0; i + 7 < path.len(); i++) begin
      if (path.substr(i, i + 6) == "g_bank[" && path.getc(i + 7) >= "0" && path.getc(i + 7) <= "3") table_number = path.getc(i + 7) - "0";
    end
  end

  function automatic string fields(logic [TAG_WIDTH-1:0] tag, logic [2:0] opcode, logic [4:0] source, logic [1:0] port,
                                   logic [TXN_WIDTH-1:0] txn, logic size);
    return $sformatf("tag %08h opcode %0d source %0d port %0d txn %03h size %0d", tag, opcode, source, port, txn, size);
  endfunction

  // the payload flops must hold the head entry's fields in every cycle that a failover waits
  always @(posedge clk) begin
    if (rst_n === 1'b1 && failover_request === 1'b1 && table_number >= 0 && board != null) begin
      if (failover_read_tag !== head_tag || failover_read_opcode !== head_opcode || failover_read_source !== head_source
          || failover_read_port !== head_port || failover_read_txn !== head_txn || failover_read_size !== head_size) begin
        board.fail($sformatf("failover read of table %0d entry %0d (%0d waiting) carries %s, the entry holds %s", table_number,
                             failover_read_entry, fifo_count, fields(failover_read_tag, failover_read_opcode, failover_read_source,
                             failover_read_port, failover_read_txn, failover_read_size), fields(head_tag, head_opcode, head_source,
                             head_port, head_txn, head_size)));
      end
      board.failover_wait(table_number, failover_take === 1'b1, int'(fifo_count));
    end
  end

endmodule
