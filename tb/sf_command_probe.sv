module sf_command_probe (
  input logic       clk,
  input logic       rst_n,
  input logic       cmd_valid,
  input logic [1:0] cmd_kind
);
  import sf_bench_pkg::*;

  int bank;

  initial begin
    string path;
    path = $sformatf("%m");
    bank = -1;
    for (int i = 0; i + 6 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_bank" && path.getc(i + 6) >= "0" && path.getc(i + 6) <= "3") bank = path.getc(i + 6) - "0";
    end
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1 && cmd_valid === 1'b1 && bank >= 0 && board != null) board.bank_command(bank, int'(cmd_kind));
  end

endmodule
