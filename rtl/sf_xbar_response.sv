module sf_xbar_response
  import sf_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [BANKS-1:0]           answer_valid,
  input  logic [BANKS-1:0]           answer_two,
  input  logic [BANKS-1:0]           answer_size,
  input  logic [BANKS*RSP_WIDTH-1:0] answer_flit,
  input  logic [BANKS*RSP_WIDTH-1:0] answer_second,
  output logic [BANKS-1:0]           answer_take,
  output logic [BANKS-1:0]           answer_take_size,
  input  logic                       own_valid,
  input  logic [RSP_WIDTH-1:0]       own_flit,
  output logic                       own_taken,
  input  logic                       cfg_valid,
  input  logic [RSP_WIDTH-1:0]       cfg_flit,
  output logic                       cfg_taken,
  input  logic                       rsp_credit,
  output logic                       rsp_valid,
  output logic [RSP_WIDTH-1:0]       rsp_flit
);

  localparam int SOURCES = BANKS + 2;
  localparam int OWN = BANKS;
  localparam int CFG = BANKS + 1;

  // mesh credits held by the port
  logic [3:0] credits;
  logic       credit_one;
  logic       credit_two;

  assign credit_one = credits != 4'd0;
  assign credit_two = credits > 4'd1;

  // the second flit of an evicted answer follows the first in the next cycle
  logic                 second_pending;
  logic [RSP_WIDTH-1:0] second_flit;

  // a source taken at the last edge still shows the answer that was taken
  logic [SOURCES-1:0] taken;
  logic [SOURCES-1:0] priority_mask;

  // Which of each pair the round robin serves first is prepared from flops, so that a head's
  // valid bit meets only one blocking term for each other source.
  logic [SOURCES-1:0] ahead [SOURCES];

  always_comb begin
    for (int j = 0; j < SOURCES; j++) begin
      for (int s = 0; s < SOURCES; s++) begin
        if (j == s) begin
          ahead[j][s] = 1'b0;
        end else if (priority_mask[j] != priority_mask[s]) begin
          ahead[j][s] = priority_mask[j];
        end else begin
          ahead[j][s] = j < s;
        end
      end
    end
  end

  // round robin, starting after the source taken last
  // The turn stops at the first waiting head, which then keeps the port's credits until it can
  // leave. Skipping a two-flit head that lacks its second credit would let a stream of one-flit
  // answers hold it back for ever, since the count would never reach two.
  logic [SOURCES-1:0] request;
  logic [SOURCES-1:0] two;
  logic [SOURCES-1:0] turn;
  logic [SOURCES-1:0] pick;
  logic               send;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      request[b] = answer_valid[b];
      two[b] = answer_two[b];
    end
    request[OWN] = own_valid;
    request[CFG] = cfg_valid;
    two[OWN] = 1'b0;
    two[CFG] = 1'b0;
    for (int s = 0; s < SOURCES; s++) begin
      turn[s] = request[s] & ~taken[s];
      for (int j = 0; j < SOURCES; j++) begin
        if (request[j] && !taken[j] && ahead[j][s]) begin
          turn[s] = 1'b0;
        end
      end
    end
    for (int s = 0; s < SOURCES; s++) begin
      pick[s] = turn[s] & ~second_pending & (two[s] ? credit_two : credit_one);
    end
  end

  assign send = pick != '0;

  logic [RSP_WIDTH-1:0] pick_flit;
  logic [RSP_WIDTH-1:0] pick_second;
  logic                 pick_two;

  always_comb begin
    pick_flit = pick[OWN] ? own_flit : '0;
    pick_flit = pick_flit | (pick[CFG] ? cfg_flit : '0);
    pick_second = '0;
    pick_two = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      if (pick[b]) begin
        pick_flit = pick_flit | answer_flit[b*RSP_WIDTH +: RSP_WIDTH];
        pick_second = pick_second | answer_second[b*RSP_WIDTH +: RSP_WIDTH];
        pick_two = pick_two | answer_two[b];
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= '0;
      priority_mask <= '1;
      second_pending <= 1'b0;
      credits <= '0;
    end else begin
      taken <= pick;
      if (send) begin
        for (int s = 0; s < SOURCES; s++) begin
          priority_mask[s] <= (pick & ((SOURCES'(1) << s) - SOURCES'(1))) != '0;
        end
      end
      second_pending <= send & pick_two;
      credits <= credits + 4'(rsp_credit) - (send ? (pick_two ? 4'd2 : 4'd1) : 4'd0);
    end
  end

  // The take pulses are registered apart from the taken flags, which hold the same values, so
  // that each can stand at its bank's pins while the flags stay with the select. Both blocks
  // are kept, or synthesis merges the two.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_take <= '0;
      answer_take_size <= '0;
    end else begin
      answer_take <= pick[BANKS-1:0];
      answer_take_size <= pick[BANKS-1:0] & answer_size;
    end
  end

  assign own_taken = taken[OWN];
  assign cfg_taken = taken[CFG];

  // switch register, then the port's output register
  logic                 switch_valid;
  logic [RSP_WIDTH-1:0] switch_flit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      switch_valid <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      switch_valid <= send | second_pending;
      rsp_valid <= switch_valid;
    end
  end

  always_ff @(posedge clk) begin
    switch_flit <= second_pending ? second_flit : pick_flit;
    second_flit <= pick_second;
    rsp_flit <= switch_flit;
  end

endmodule
