module sf_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic chip_enable;

  // no access during scan shift, so the array keeps its contents
  assign chip_enable = ce_in & ~scan_en;

  fakeram_256x64 u_ram (
    .clk(clk),
    .ce_in(chip_enable),
    .we_in(we_in),
    .addr_in(addr_in),
    .wd_in(wd_in),
    .rd_out(rd_out)
  );

endmodule
