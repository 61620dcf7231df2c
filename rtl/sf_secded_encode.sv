module sf_secded_encode
  import sf_pkg::*;
(
  input  logic [ENTRY_WIDTH-1:0] entry,
  output logic [WORD_WIDTH-1:0]  word
);

  localparam int CHECK_BITS = WORD_WIDTH - ENTRY_WIDTH;

  // Hsiao code: the 57 data columns are every odd-weight 7-bit value of
  // weight 3 or more in ascending order, so each check bit covers 31 data bits
  localparam logic [CHECK_BITS*ENTRY_WIDTH-1:0] CHECK_MASK = {
    57'h1fffffffc000000,
    57'h1fffe0003fff800,
    57'h1fe01fe03fc07f0,
    57'h1e1e1e1e3c3c78e,
    57'h19999999b33366d,
    57'h155555556aaad5b,
    57'h12cd2d32da65cb7
  };

  logic [CHECK_BITS-1:0] check;

  for (genvar i = 0; i < CHECK_BITS; i++) begin : g_check
    assign check[i] = ^(entry & CHECK_MASK[i*ENTRY_WIDTH +: ENTRY_WIDTH]);
  end

  assign word = {check, entry};

endmodule
