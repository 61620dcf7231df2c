module sf_top_req_port
  import sf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 req_valid,
  input  logic [REQ_WIDTH-1:0] req_flit,
  output logic                 req_credit,
  output logic                 port_req_valid,
  output logic [REQ_WIDTH-1:0] port_req_flit,
  input  logic                 port_req_credit
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_req_valid <= 1'b0;
      req_credit <= 1'b0;
    end else begin
      port_req_valid <= req_valid;
      req_credit <= port_req_credit;
    end
  end

  always_ff @(posedge clk) begin
    port_req_flit <= req_flit;
  end

endmodule
