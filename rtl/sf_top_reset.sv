module sf_top_reset (
  input  logic clk,
  input  logic rst_n,
  output logic core_rst_n,
  output logic port_rst_n
);

  logic stage_rst_n;

  always_ff @(posedge clk) begin
    stage_rst_n <= rst_n;
    core_rst_n <= stage_rst_n;
  end

  // the pin also clears the port registers, so that credits, valids and err_irq
  // drop in the first cycle of reset instead of two cycles later
  assign port_rst_n = rst_n & core_rst_n;

endmodule
