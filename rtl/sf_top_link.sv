module sf_top_link
  import sf_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [BANKS-1:0]           mirror_out_valid,
  input  logic [BANKS-1:0]           mirror_out_failover,
  input  logic [BANKS*3-1:0]         mirror_out_entry,
  input  logic [BANKS*7-1:0]         mirror_out_set,
  input  logic [BANKS-1:0]           mirror_out_write,
  input  logic [BANKS*WAY_BITS-1:0]  mirror_out_way,
  input  logic [BANKS*WORD_WIDTH-1:0] mirror_out_data,
  input  logic [BANKS-1:0]           mirror_out_evicted,
  input  logic [BANKS*2-1:0]         mirror_out_port,
  input  logic [BANKS-1:0]           mirror_out_two,
  input  logic [BANKS-1:0]           mirror_out_size,
  input  logic [BANKS*RSP_WIDTH-1:0] mirror_out_flit,
  input  logic [BANKS*RSP_WIDTH-1:0] mirror_out_second,
  output logic [BANKS-1:0]           mirror_in_valid,
  output logic [BANKS-1:0]           mirror_in_failover,
  output logic [BANKS*3-1:0]         mirror_in_entry,
  output logic [BANKS*7-1:0]         mirror_in_set,
  output logic [BANKS-1:0]           mirror_in_write,
  output logic [BANKS*WAY_BITS-1:0]  mirror_in_way,
  output logic [BANKS*WORD_WIDTH-1:0] mirror_in_data,
  output logic [BANKS-1:0]           mirror_in_evicted,
  output logic [BANKS*2-1:0]         mirror_in_port,
  output logic [BANKS-1:0]           mirror_in_two,
  output logic [BANKS-1:0]           mirror_in_size,
  output logic [BANKS*RSP_WIDTH-1:0] mirror_in_flit,
  output logic [BANKS*RSP_WIDTH-1:0] mirror_in_second
);

  // one register for each bank, driven to the diagonal bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mirror_in_valid <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        mirror_in_valid[b ^ 3] <= mirror_out_valid[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      mirror_in_failover[b ^ 3] <= mirror_out_failover[b];
      mirror_in_entry[(b ^ 3)*3 +: 3] <= mirror_out_entry[b*3 +: 3];
      mirror_in_set[(b ^ 3)*7 +: 7] <= mirror_out_set[b*7 +: 7];
      mirror_in_write[b ^ 3] <= mirror_out_write[b];
      mirror_in_way[(b ^ 3)*WAY_BITS +: WAY_BITS] <= mirror_out_way[b*WAY_BITS +: WAY_BITS];
      mirror_in_data[(b ^ 3)*WORD_WIDTH +: WORD_WIDTH] <= mirror_out_data[b*WORD_WIDTH +: WORD_WIDTH];
      mirror_in_evicted[b ^ 3] <= mirror_out_evicted[b];
      mirror_in_port[(b ^ 3)*2 +: 2] <= mirror_out_port[b*2 +: 2];
      mirror_in_two[b ^ 3] <= mirror_out_two[b];
      mirror_in_size[b ^ 3] <= mirror_out_size[b];
      mirror_in_flit[(b ^ 3)*RSP_WIDTH +: RSP_WIDTH] <= mirror_out_flit[b*RSP_WIDTH +: RSP_WIDTH];
      mirror_in_second[(b ^ 3)*RSP_WIDTH +: RSP_WIDTH] <= mirror_out_second[b*RSP_WIDTH +: RSP_WIDTH];
    end
  end

endmodule
