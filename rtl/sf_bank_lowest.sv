module sf_bank_lowest #(
  parameter int WIDTH = 8,
  parameter int INDEX_BITS = 4
) (
  input  logic [WIDTH-1:0]      request,
  output logic [WIDTH-1:0]      grant,
  output logic [INDEX_BITS-1:0] index,
  output logic                  found
);

  logic [WIDTH-1:0] below;

  assign below[0] = 1'b0;

  for (genvar i = 1; i < WIDTH; i++) begin : g_below
    assign below[i] = |request[i-1:0];
  end

  assign grant = request & ~below;
  assign found = |request;

  always_comb begin
    index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      index = index | ({INDEX_BITS{grant[i]}} & INDEX_BITS'(i));
    end
  end

endmodule
