module sf_write_probe (
  input logic        clk,
  input logic        ce_in,
  input logic        we_in,
  input logic [7:0]  addr_in,
  input logic [63:0] wd_in
);
  import sf_bench_pkg::*;

  int bank;
  string way;

  // the bank comes from the instance path, and the rest of the path names the way alike in every bank
  initial begin
    string path;
    path = $sformatf("%m");
    bank = -1;
    for (int i = 0; i + 7 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_bank" && path.getc(i + 6) >= "0" && path.getc(i + 6) <= "3") begin
        bank = path.getc(i + 6) - "0";
        way = path.substr(i + 7, path.len() - 1);
      end
    end
  end

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && bank >= 0 && board != null) board.sram_write(bank, way, int'(addr_in), wd_in, $realtime);
  end

endmodule
