module sf_bank_victim
  import sf_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [6:0]              compare_set,
  input  logic [TAG_WIDTH-1:0]    compare_tag,
  output logic [VICTIM_DEPTH-1:0] compare_match,
  output logic                    full,
  input  logic                    lookup_soon,
  input  logic                    failover_waiting,
  input  logic                    take_valid,
  input  logic [6:0]              take_set,
  input  logic [TAG_WIDTH-1:0]    take_tag,
  input  logic                    reserve_valid,
  input  logic [2:0]              reserve_owner,
  input  logic                    release_valid,
  input  logic [VICTIM_DEPTH-1:0] release_select,
  input  logic                    return_valid,
  input  logic [2:0]              return_owner,
  input  logic                    return_evicted,
  input  logic [6:0]              return_set,
  input  logic [TAG_WIDTH-1:0]    return_tag
);

  localparam int DEPTH = VICTIM_DEPTH;

  logic [DEPTH-1:0]     line_valid;
  logic [DEPTH-1:0]     reserved;
  // packed, so that synthesis keeps one register per entry and bit under the entry's name
  logic [DEPTH-1:0][6:0]           line_set;
  logic [DEPTH-1:0][TAG_WIDTH-1:0] line_tag;
  logic [DEPTH-1:0][2:0]           owner;

  // compare
  for (genvar i = 0; i < DEPTH; i++) begin : g_compare
    assign compare_match[i] = line_valid[i] & (line_set[i] == compare_set) & (line_tag[i] == compare_tag);
  end

  // free entry for a take or a reservation
  logic [DEPTH-1:0] free;
  logic [DEPTH-1:0] free_select;
  logic             free_found;

  assign free = ~line_valid & ~reserved;

  sf_bank_lowest #(
    .WIDTH(DEPTH),
    .INDEX_BITS(2)
  ) u_free (
    .request(free),
    .grant(free_select),
    .index(),
    .found(free_found)
  );

  assign full = ~free_found;

  logic [DEPTH-1:0] taking;
  logic [DEPTH-1:0] returning;

  for (genvar i = 0; i < DEPTH; i++) begin : g_select
    assign taking[i] = (take_valid | reserve_valid) & free_select[i];
    assign returning[i] = return_valid & reserved[i] & (owner[i] == return_owner);
  end

  // entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
      reserved <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (taking[i]) begin
          line_valid[i] <= take_valid;
          reserved[i] <= reserve_valid;
        end else if (returning[i]) begin
          line_valid[i] <= return_evicted;
          reserved[i] <= 1'b0;
        end else if (release_valid && release_select[i]) begin
          line_valid[i] <= 1'b0;
        end
      end
    end
  end

  // lines and owners
  // entries change only at a lookup result or a returning failover, so the
  // gate opens one cycle ahead of the former and while a failover is out
  logic table_open;
  logic table_clk;

  always_ff @(posedge clk) begin
    table_open <= lookup_soon | failover_waiting | ~rst_n;
  end

  sf_clock_gate u_table_gate (
    .clk(clk),
    .enable(table_open),
    .test_enable(scan_en),
    .gated_clk(table_clk)
  );

  always_ff @(posedge table_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (taking[i]) begin
        line_set[i] <= take_set;
        line_tag[i] <= take_tag;
        owner[i] <= reserve_owner;
      end else if (returning[i]) begin
        line_set[i] <= return_set;
        line_tag[i] <= return_tag;
      end
    end
  end

endmodule
