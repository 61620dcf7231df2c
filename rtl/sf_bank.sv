module sf_bank
  import sf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   scan_in,
  output logic                   scan_out,
  input  logic                   cmd_valid,
  input  logic [1:0]             cmd_kind,
  input  logic [7:0]             cmd_row,
  input  logic [WAY_BITS-1:0]    cmd_way,
  input  logic [WORD_WIDTH-1:0]  cmd_write_data,
  input  logic [1:0]             cmd_opcode,
  input  logic [4:0]             cmd_source,
  input  logic [TAG_WIDTH-1:0]   cmd_tag,
  input  logic [WAYS-1:0]        cmd_way_enable,
  input  logic [WAY_BITS-1:0]    cmd_pointer,
  input  logic [WAYS-1:0]        cmd_primary_bad,
  output logic                   res_valid,
  output logic                   res_hit,
  output logic [1:0]             res_state,
  output logic [CLUSTERS-1:0]    res_sharers,
  output logic                   res_allocated,
  output logic                   res_evicted,
  output logic [TAG_WIDTH-1:0]   res_victim_tag,
  output logic [WAY_BITS-1:0]    res_way,
  output logic [WAYS-1:0]        res_bad,
  output logic                   res_failover,
  output logic                   res_uncorrectable,
  output logic                   res_corrected,
  output logic [WAY_BITS-1:0]    res_corrected_way,
  output logic                   res_write_valid,
  output logic                   res_write_mirror,
  output logic [WAY_BITS-1:0]    res_write_way,
  output logic [WORD_WIDTH-1:0]  res_write_data,
  output logic                   res_init_done,
  input  logic                   cfg_inject_load,
  input  logic                   cfg_inject_own,
  input  logic                   cfg_inject_mirror,
  input  logic [11:0]            cfg_inject_position,
  input  logic                   cfg_inject_double
);

  assign scan_out = 1'b0;

  // initialization sweep
  logic [7:0] init_row;
  logic       sweep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_row <= '0;
      res_init_done <= 1'b0;
    end else if (!res_init_done) begin
      init_row <= init_row + 8'd1;
      if (init_row == 8'(SWEEP_ROWS - 1)) begin
        res_init_done <= 1'b1;
      end
    end
  end

  // the sweep also writes row 0 while rst_n is low, which keeps the rst_n input
  // off the sram data and address pins
  assign sweep = ~res_init_done;

  // command decode
  // a command in the first cycle of a reset may still write, since the sweep clears every row after it
  logic command_accept;
  logic command_read;
  logic command_write;

  assign command_accept = cmd_valid & res_init_done;
  assign command_read = command_accept & ((cmd_kind == CMD_LOOKUP) | (cmd_kind == CMD_FAILOVER));
  assign command_write = command_accept & (cmd_kind == CMD_WRITE);

  // error injection
  logic [WORD_WIDTH-1:0] flip;

  sf_bank_inject u_inject (
    .clk(clk),
    .rst_n(rst_n),
    .load(cfg_inject_load),
    .arm_own(cfg_inject_own),
    .arm_mirror(cfg_inject_mirror),
    .arm_position(cfg_inject_position),
    .arm_double(cfg_inject_double),
    .write(command_write),
    .write_mirror_row(cmd_row[7]),
    .flip(flip)
  );

  // sram access
  logic [7:0]            ram_row;
  logic [WORD_WIDTH-1:0] ram_data;
  logic                  ram_write;

  assign ram_row = sweep ? init_row : cmd_row;
  assign ram_data = {WORD_WIDTH{~sweep}} & (cmd_write_data ^ flip);
  assign ram_write = sweep | command_write;

  // command register
  logic                 issue_valid;
  logic                 issue_failover;
  logic [1:0]           issue_opcode;
  logic [4:0]           issue_source;
  logic [TAG_WIDTH-1:0] issue_tag;
  logic [WAYS-1:0]      issue_way_enable;
  logic [WAY_BITS-1:0]  issue_pointer;
  logic [WAYS-1:0]      issue_primary_bad;
  logic                 issue_clk;

  sf_clock_gate u_issue_gate (
    .clk(clk),
    .enable(command_read | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(issue_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= command_read;
    end
  end

  always_ff @(posedge issue_clk) begin
    issue_failover <= cmd_kind == CMD_FAILOVER;
    issue_opcode <= cmd_opcode;
    issue_source <= cmd_source;
    issue_tag <= cmd_tag;
    issue_way_enable <= cmd_way_enable;
    issue_pointer <= cmd_pointer;
    issue_primary_bad <= cmd_primary_bad;
  end

  // ways
  logic [WAYS-1:0][ENTRY_WIDTH-1:0] read_entry;
  logic [WAYS-1:0]                  read_corrected;
  logic [WAYS-1:0]                  read_bad;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic ram_enable;

    assign ram_enable = sweep | command_read | (command_write & (cmd_way == WAY_BITS'(w)));

    sf_bank_way u_way (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .ram_enable(ram_enable),
      .ram_write(ram_write),
      .ram_row(ram_row),
      .ram_data(ram_data),
      .read_issued(issue_valid),
      .read_entry(read_entry[w]),
      .read_corrected(read_corrected[w]),
      .read_bad(read_bad[w])
    );
  end

  // read register, command half
  logic                 read_valid;
  logic                 read_failover;
  logic [1:0]           read_opcode;
  logic [4:0]           read_source;
  logic [TAG_WIDTH-1:0] read_tag;
  logic [WAYS-1:0]      read_way_enable;
  logic [WAY_BITS-1:0]  read_pointer;
  logic [WAYS-1:0]      read_primary_bad;
  logic                 read_clk;

  sf_clock_gate u_read_gate (
    .clk(clk),
    .enable(issue_valid | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
    end
  end

  always_ff @(posedge read_clk) begin
    read_failover <= issue_failover;
    read_opcode <= issue_opcode;
    read_source <= issue_source;
    read_tag <= issue_tag;
    read_way_enable <= issue_way_enable;
    read_pointer <= issue_pointer;
    read_primary_bad <= issue_primary_bad;
  end

  // compare, victim and way select
  logic                   match_valid;
  logic [1:0]             match_opcode;
  logic [CLUSTERS-1:0]    match_source;
  logic [TAG_WIDTH-1:0]   match_tag;
  logic                   match_hit;
  logic                   match_allocate;
  logic                   match_evict;
  logic [WAY_BITS-1:0]    match_way;
  logic [ENTRY_WIDTH-1:0] match_entry;
  logic                   match_second_valid;
  logic [WAY_BITS-1:0]    match_second_way;
  logic [ENTRY_WIDTH-1:0] match_second_entry;
  logic [WAYS-1:0]        match_bad;
  logic                   match_failover;
  logic                   match_uncorrectable;
  logic                   match_corrected;
  logic [WAY_BITS-1:0]    match_corrected_way;

  sf_bank_match u_match (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .read_valid(read_valid),
    .read_failover(read_failover),
    .read_opcode(read_opcode),
    .read_source(read_source),
    .read_tag(read_tag),
    .read_way_enable(read_way_enable),
    .read_pointer(read_pointer),
    .read_primary_bad(read_primary_bad),
    .read_entry(read_entry),
    .read_corrected(read_corrected),
    .read_bad(read_bad),
    .match_valid(match_valid),
    .match_opcode(match_opcode),
    .match_source(match_source),
    .match_tag(match_tag),
    .match_hit(match_hit),
    .match_allocate(match_allocate),
    .match_evict(match_evict),
    .match_way(match_way),
    .match_entry(match_entry),
    .match_second_valid(match_second_valid),
    .match_second_way(match_second_way),
    .match_second_entry(match_second_entry),
    .match_bad(match_bad),
    .match_failover(match_failover),
    .match_uncorrectable(match_uncorrectable),
    .match_corrected(match_corrected),
    .match_corrected_way(match_corrected_way)
  );

  // update and result
  sf_bank_update u_update (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .match_valid(match_valid),
    .match_opcode(match_opcode),
    .match_source(match_source),
    .match_tag(match_tag),
    .match_hit(match_hit),
    .match_allocate(match_allocate),
    .match_evict(match_evict),
    .match_way(match_way),
    .match_entry(match_entry),
    .match_second_valid(match_second_valid),
    .match_second_way(match_second_way),
    .match_second_entry(match_second_entry),
    .match_bad(match_bad),
    .match_failover(match_failover),
    .match_uncorrectable(match_uncorrectable),
    .match_corrected(match_corrected),
    .match_corrected_way(match_corrected_way),
    .res_valid(res_valid),
    .res_hit(res_hit),
    .res_state(res_state),
    .res_sharers(res_sharers),
    .res_allocated(res_allocated),
    .res_evicted(res_evicted),
    .res_victim_tag(res_victim_tag),
    .res_way(res_way),
    .res_bad(res_bad),
    .res_failover(res_failover),
    .res_uncorrectable(res_uncorrectable),
    .res_corrected(res_corrected),
    .res_corrected_way(res_corrected_way),
    .res_write_valid(res_write_valid),
    .res_write_mirror(res_write_mirror),
    .res_write_way(res_write_way),
    .res_write_data(res_write_data)
  );

endmodule
