module sf_xbar_barrier
  import sf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 cfg_request,
  input  logic                 cfg_write,
  input  logic [3:0]           cfg_index,
  input  logic [23:0]          cfg_data,
  input  logic [TXN_WIDTH-1:0] cfg_txn,
  output logic                 cfg_grant,
  output logic                 cfg_hold,
  input  logic [BANKS-1:0]     port0_live,
  input  logic [BANKS-1:0]     port0_reserved,
  input  logic                 own_valid,
  input  logic                 error_idle,
  output logic                 cfg_req_valid,
  output logic                 cfg_req_write,
  output logic [3:0]           cfg_req_index,
  output logic [23:0]          cfg_req_data,
  input  logic                 cfg_rsp_valid,
  input  logic [23:0]          cfg_rsp_data,
  output logic                 answer_valid,
  output logic [RSP_WIDTH-1:0] answer_flit,
  input  logic                 answer_taken
);

  // port 0 is quiet when every older request has had its answer taken, has issued its
  // writes and has logged its events
  logic quiet;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet <= 1'b0;
    end else begin
      quiet <= (port0_live == '0) & (port0_reserved == '0) & error_idle;
    end
  end

  // the packet holds port 0 from its grant until its answer has left the switch. An older
  // illegal or disabled answer leaves the queue at once, so its register is read directly.
  assign cfg_grant = cfg_request & quiet & ~own_valid & ~cfg_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_hold <= 1'b0;
      cfg_req_valid <= 1'b0;
      answer_valid <= 1'b0;
    end else begin
      cfg_hold <= cfg_grant | (cfg_hold & ~answer_taken);
      cfg_req_valid <= cfg_grant;
      answer_valid <= cfg_rsp_valid | (answer_valid & ~answer_taken);
    end
  end

  logic [TXN_WIDTH-1:0] answer_txn;

  always_ff @(posedge clk) begin
    if (cfg_grant) begin
      cfg_req_write <= cfg_write;
      cfg_req_index <= cfg_index;
      cfg_req_data <= cfg_data;
      answer_txn <= cfg_txn;
    end
    if (cfg_rsp_valid) begin
      answer_flit <= {answer_txn, ST_CONFIG, cfg_rsp_data};
    end
  end

endmodule
