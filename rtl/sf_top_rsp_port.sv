module sf_top_rsp_port
  import sf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 port_rsp_valid,
  input  logic [RSP_WIDTH-1:0] port_rsp_flit,
  output logic                 port_rsp_credit,
  output logic                 rsp_valid,
  output logic [RSP_WIDTH-1:0] rsp_flit,
  input  logic                 rsp_credit
);

  logic credit_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= port_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_flit <= port_rsp_flit;
  end

  // credit pulse sampled at edge 0 (first rst_n high) is counted by the crossbar at edge 2, its first edge out of reset
  always_ff @(posedge clk) begin
    credit_stage <= rsp_credit;
    port_rsp_credit <= credit_stage;
  end

endmodule
