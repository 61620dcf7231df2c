module sf_bank_way
  import sf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   ram_enable,
  input  logic                   ram_write,
  input  logic [7:0]             ram_row,
  input  logic [WORD_WIDTH-1:0]  ram_data,
  input  logic                   read_request,
  output logic [ENTRY_WIDTH-1:0] read_entry,
  output logic                   read_corrected,
  output logic                   read_bad
);

  logic [WORD_WIDTH-1:0]  ram_word;
  logic [ENTRY_WIDTH-1:0] decoded_entry;
  logic                   decoded_corrected;
  logic                   decoded_bad;
  logic                   read_clk;

  sf_sram_256x64 u_sram (
    .clk(clk),
    .scan_en(scan_en),
    .ce_in(ram_enable),
    .we_in(ram_write),
    .addr_in(ram_row),
    .wd_in(ram_data),
    .rd_out(ram_word)
  );

  sf_secded_decode u_decode (
    .word(ram_word),
    .entry(decoded_entry),
    .corrected(decoded_corrected),
    .uncorrectable(decoded_bad)
  );

  // read register
  // each way registers its own gate enable beside the gate, so that no long
  // wire from the command decode ends at a clock gate
  logic read_open;

  always_ff @(posedge clk) begin
    read_open <= read_request | ~rst_n;
  end

  sf_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_open),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_entry <= decoded_entry;
    read_corrected <= decoded_corrected;
    read_bad <= decoded_bad;
  end

endmodule
