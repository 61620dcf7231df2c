module sf_bank_match
  import sf_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              issue_valid,
  input  logic                              read_valid,
  input  logic                              read_failover,
  input  logic [2:0]                        read_opcode,
  input  logic [4:0]                        read_source,
  input  logic [TAG_WIDTH-1:0]              read_tag,
  input  logic [WAYS-1:0]                   read_way_enable,
  input  logic [WAY_BITS-1:0]               read_pointer,
  input  logic [WAYS-1:0]                   read_primary_bad,
  input  logic [WAYS-1:0][ENTRY_WIDTH-1:0]  read_entry,
  input  logic [WAYS-1:0]                   read_corrected,
  input  logic [WAYS-1:0]                   read_bad,
  output logic                              match_valid,
  output logic [2:0]                        match_opcode,
  output logic [CLUSTERS-1:0]               match_source,
  output logic [TAG_WIDTH-1:0]              match_tag,
  output logic                              match_hit,
  output logic                              match_allocate,
  output logic                              match_disabled,
  output logic                              match_evict,
  output logic [WAY_BITS-1:0]               match_way,
  output logic [ENTRY_WIDTH-1:0]            match_entry,
  output logic                              match_second_valid,
  output logic [WAY_BITS-1:0]               match_second_way,
  output logic [ENTRY_WIDTH-1:0]            match_second_entry,
  output logic [WAYS-1:0]                   match_bad,
  output logic                              match_failover,
  output logic                              match_uncorrectable,
  output logic                              match_no_victim,
  output logic                              match_corrected,
  output logic [WAY_BITS-1:0]               match_corrected_way
);

  localparam int STATE_LSB = CLUSTERS;
  localparam int TAG_LSB = CLUSTERS + 2;

  // tag compare
  logic [WAYS-1:0] way_valid;
  logic [WAYS-1:0] way_match;

  for (genvar w = 0; w < WAYS; w++) begin : g_compare
    assign way_valid[w] = (read_entry[w][STATE_LSB +: 2] != STATE_INVALID) & ~read_bad[w];
    assign way_match[w] = way_valid[w] & (read_entry[w][TAG_LSB +: TAG_WIDTH] == read_tag);
  end

  logic [WAYS-1:0]     hit_select;
  logic [WAY_BITS-1:0] hit_way;
  logic                hit;

  sf_bank_lowest #(
    .WIDTH(WAYS),
    .INDEX_BITS(WAY_BITS)
  ) u_hit (
    .request(way_match),
    .grant(hit_select),
    .index(hit_way),
    .found(hit)
  );

  // victim
  // a way that is uncorrectable in this copy is never chosen, because its
  // contents are unknown and a valid entry there would be lost unseen
  logic [WAYS-1:0] candidate;
  logic [WAYS-1:0] free;
  logic [WAYS-1:0] upper;

  assign candidate = read_way_enable & ~read_bad;
  assign free = candidate & ~way_valid;

  for (genvar w = 0; w < WAYS; w++) begin : g_upper
    assign upper[w] = candidate[w] & (WAY_BITS'(w) >= read_pointer);
  end

  logic [WAYS-1:0]     free_select;
  logic [WAY_BITS-1:0] free_way;
  logic                free_found;
  logic [WAYS-1:0]     upper_select;
  logic [WAY_BITS-1:0] upper_way;
  logic                upper_found;
  logic [WAYS-1:0]     wrap_select;
  logic [WAY_BITS-1:0] wrap_way;
  logic                wrap_found;

  sf_bank_lowest #(
    .WIDTH(WAYS),
    .INDEX_BITS(WAY_BITS)
  ) u_free (
    .request(free),
    .grant(free_select),
    .index(free_way),
    .found(free_found)
  );

  sf_bank_lowest #(
    .WIDTH(WAYS),
    .INDEX_BITS(WAY_BITS)
  ) u_upper (
    .request(upper),
    .grant(upper_select),
    .index(upper_way),
    .found(upper_found)
  );

  sf_bank_lowest #(
    .WIDTH(WAYS),
    .INDEX_BITS(WAY_BITS)
  ) u_wrap (
    .request(candidate),
    .grant(wrap_select),
    .index(wrap_way),
    .found(wrap_found)
  );

  logic [WAYS-1:0]     victim_select;
  logic [WAY_BITS-1:0] victim_way;

  always_comb begin
    if (free_found) begin
      victim_select = free_select;
      victim_way = free_way;
    end else if (upper_found) begin
      victim_select = upper_select;
      victim_way = upper_way;
    end else begin
      victim_select = wrap_select;
      victim_way = wrap_way;
    end
  end

  // outcome
  // with every way of the bank disabled no entry can record a miss, so a LOOKUP, READ_SHARED or
  // READ_UNIQUE that misses is answered disabled and the home agent snoops every cluster
  logic allocating;
  logic failover;
  logic uncorrectable;
  logic allocate;
  logic disabled;
  logic no_victim;

  assign allocating = (read_opcode == OP_READ_SHARED[2:0]) | (read_opcode == OP_READ_UNIQUE[2:0]);
  assign failover = ~read_failover & ~hit & (|read_bad);
  assign uncorrectable = read_failover & ~hit & (|(read_bad & read_primary_bad));
  assign allocate = allocating & ~hit & wrap_found & ~failover & ~uncorrectable;
  assign disabled = (allocating | (read_opcode == OP_LOOKUP[2:0])) & ~hit & ~(|read_way_enable) & ~failover & ~uncorrectable;
  // a failover allocation whose enabled ways are all uncorrectable in the mirror copy can see no victim, so it is
  // answered retry; the primary is still repaired, and the request allocates when it is sent again
  assign no_victim = read_failover & allocating & ~hit & (|read_way_enable) & ~wrap_found & ~uncorrectable;

  // way select
  logic [WAYS-1:0]        select;
  logic [ENTRY_WIDTH-1:0] selected_entry;

  assign select = hit ? hit_select : victim_select;

  always_comb begin
    selected_entry = '0;
    for (int w = 0; w < WAYS; w++) begin
      selected_entry = selected_entry | ({ENTRY_WIDTH{select[w]}} & read_entry[w]);
    end
  end

  // writeback of a corrected primary word, or repair of the primary from the mirror
  logic [WAYS-1:0]        second_request;
  logic [WAYS-1:0]        second_select;
  logic [WAY_BITS-1:0]    second_way;
  logic                   second_found;
  logic [ENTRY_WIDTH-1:0] second_entry;

  assign second_request = read_failover ? (read_primary_bad & ~read_bad) : read_corrected;

  sf_bank_lowest #(
    .WIDTH(WAYS),
    .INDEX_BITS(WAY_BITS)
  ) u_second (
    .request(second_request),
    .grant(second_select),
    .index(second_way),
    .found(second_found)
  );

  always_comb begin
    second_entry = '0;
    for (int w = 0; w < WAYS; w++) begin
      second_entry = second_entry | ({ENTRY_WIDTH{second_select[w]}} & read_entry[w]);
    end
  end

  // error report
  logic [WAY_BITS-1:0] corrected_way;
  logic                corrected_found;

  sf_bank_lowest #(
    .WIDTH(WAYS),
    .INDEX_BITS(WAY_BITS)
  ) u_corrected (
    .request(read_corrected),
    .grant(),
    .index(corrected_way),
    .found(corrected_found)
  );

  // match register
  logic match_open;
  logic match_clk;

  always_ff @(posedge clk) begin
    match_open <= issue_valid | ~rst_n;
  end

  sf_clock_gate u_match_gate (
    .clk(clk),
    .enable(match_open),
    .test_enable(scan_en),
    .gated_clk(match_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= read_valid;
    end
  end

  always_ff @(posedge match_clk) begin
    match_opcode <= read_opcode;
    match_source <= CLUSTERS'(1) << read_source;
    match_tag <= read_tag;
    match_hit <= hit;
    match_allocate <= allocate;
    match_disabled <= disabled;
    match_evict <= allocate & ~free_found;
    match_way <= hit ? hit_way : victim_way;
    match_entry <= selected_entry;
    match_second_valid <= second_found;
    match_second_way <= second_way;
    match_second_entry <= second_entry;
    match_bad <= read_bad;
    match_failover <= failover;
    match_uncorrectable <= uncorrectable;
    match_no_victim <= no_victim;
    match_corrected <= corrected_found;
    match_corrected_way <= corrected_way;
  end

endmodule
