module sf_bank_buffer
  import sf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  lookup_soon,
  input  logic [2:0]            lookup_soon_entry,
  input  logic [WOT_DEPTH-1:0]  failover_waiting,
  input  logic                  lookup_write,
  input  logic [2:0]            lookup_entry,
  input  logic [WAY_BITS-1:0]   lookup_way,
  input  logic [WORD_WIDTH-1:0] lookup_word,
  input  logic                  failover_write,
  input  logic [2:0]            failover_entry,
  input  logic [WAY_BITS-1:0]   failover_way,
  input  logic [WORD_WIDTH-1:0] failover_word,
  input  logic [2:0]            write_entry,
  output logic [WAY_BITS-1:0]   write_way,
  output logic [WORD_WIDTH-1:0] write_word,
  input  logic [2:0]            send_entry,
  output logic [WAY_BITS-1:0]   send_way,
  output logic [WORD_WIDTH-1:0] send_word
);

  localparam int DEPTH = WOT_DEPTH;

  logic [WAY_BITS-1:0]   way  [DEPTH];
  logic [WORD_WIDTH-1:0] word [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic                  lookup_here;
    logic                  failover_here;
    logic                  entry_open;
    logic                  entry_clk;
    logic [WAY_BITS-1:0]   entry_way;
    logic [WORD_WIDTH-1:0] entry_word;

    assign lookup_here = lookup_write & (lookup_entry == 3'(e));
    assign failover_here = failover_write & (failover_entry == 3'(e));

    // the gate opens in the cycle ahead of a lookup result for the entry,
    // and while a failover is out for it
    always_ff @(posedge clk) begin
      entry_open <= (lookup_soon & (lookup_soon_entry == 3'(e))) | failover_waiting[e] | ~rst_n;
    end

    sf_clock_gate u_gate (
      .clk(clk),
      .enable(entry_open),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_way <= ({WAY_BITS{lookup_here}} & lookup_way)
                   | ({WAY_BITS{failover_here}} & failover_way)
                   | ({WAY_BITS{~lookup_here & ~failover_here}} & entry_way);
      entry_word <= ({WORD_WIDTH{lookup_here}} & lookup_word)
                    | ({WORD_WIDTH{failover_here}} & failover_word)
                    | ({WORD_WIDTH{~lookup_here & ~failover_here}} & entry_word);
    end

    assign way[e] = entry_way;
    assign word[e] = entry_word;
  end

  // read ports
  always_comb begin
    write_way = '0;
    write_word = '0;
    send_way = '0;
    send_word = '0;
    for (int e = 0; e < DEPTH; e++) begin
      write_way = write_way | ({WAY_BITS{write_entry == 3'(e)}} & way[e]);
      write_word = write_word | ({WORD_WIDTH{write_entry == 3'(e)}} & word[e]);
      send_way = send_way | ({WAY_BITS{send_entry == 3'(e)}} & way[e]);
      send_word = send_word | ({WORD_WIDTH{send_entry == 3'(e)}} & word[e]);
    end
  end

endmodule
