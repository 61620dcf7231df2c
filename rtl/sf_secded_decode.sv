module sf_secded_decode
  import sf_pkg::*;
(
  input  logic [WORD_WIDTH-1:0]  word,
  output logic [ENTRY_WIDTH-1:0] entry,
  output logic                   corrected,
  output logic                   uncorrectable
);

  localparam int CHECK_BITS = WORD_WIDTH - ENTRY_WIDTH;

  // same matrix as sf_secded_encode
  localparam logic [CHECK_BITS*ENTRY_WIDTH-1:0] CHECK_MASK = {
    57'h1fffffffc000000,
    57'h1fffe0003fff800,
    57'h1fe01fe03fc07f0,
    57'h1e1e1e1e3c3c78e,
    57'h19999999b33366d,
    57'h155555556aaad5b,
    57'h12cd2d32da65cb7
  };

  logic [ENTRY_WIDTH-1:0] data;
  logic [CHECK_BITS-1:0]  check;
  logic [CHECK_BITS-1:0]  syndrome;
  logic [ENTRY_WIDTH-1:0] flip;

  assign data = word[ENTRY_WIDTH-1:0];
  assign check = word[WORD_WIDTH-1:ENTRY_WIDTH];

  // syndrome
  for (genvar i = 0; i < CHECK_BITS; i++) begin : g_syndrome
    assign syndrome[i] = check[i] ^ (^(data & CHECK_MASK[i*ENTRY_WIDTH +: ENTRY_WIDTH]));
  end

  // single-bit correction
  for (genvar j = 0; j < ENTRY_WIDTH; j++) begin : g_flip
    logic [CHECK_BITS-1:0] column;
    for (genvar i = 0; i < CHECK_BITS; i++) begin : g_column
      assign column[i] = CHECK_MASK[i*ENTRY_WIDTH+j];
    end
    assign flip[j] = syndrome == column;
  end

  assign entry = data ^ flip;

  // every column has odd weight, so an odd syndrome is a single error and a
  // nonzero even syndrome is a double error
  assign corrected = ^syndrome;
  assign uncorrectable = (|syndrome) & ~(^syndrome);

endmodule
