module sf_bank_slots
  import sf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 lookup_soon,
  input  logic                 failover_waiting,
  input  logic                 lookup_valid,
  input  logic [RSP_WIDTH-1:0] lookup_flit,
  input  logic [RSP_WIDTH-1:0] lookup_second,
  input  logic                 lookup_two,
  input  logic                 lookup_size,
  input  logic                 failover_valid,
  input  logic [RSP_WIDTH-1:0] failover_flit,
  input  logic [RSP_WIDTH-1:0] failover_second,
  input  logic                 failover_two,
  input  logic                 failover_size,
  input  logic                 take,
  output logic                 head_valid,
  output logic                 head_two,
  output logic                 head_size,
  output logic [RSP_WIDTH-1:0] head_flit,
  output logic [RSP_WIDTH-1:0] head_second
);

  localparam int SLOTS = ANSWER_SLOTS;

  // slot 0 always holds the head, so the outputs come straight from its flops
  logic [SLOTS-1:0]     full;
  logic [RSP_WIDTH-1:0] flit [SLOTS];
  logic [SLOTS-1:0]     two;
  logic [SLOTS-1:0]     size;

  // occupancy after the take
  logic [2:0] count;
  logic [1:0] removed;
  logic [2:0] kept;
  logic [1:0] lookup_length;
  logic [1:0] failover_length;
  logic [2:0] occupied;

  always_comb begin
    count = '0;
    for (int i = 0; i < SLOTS; i++) begin
      count = count + 3'(full[i]);
    end
  end

  assign removed = (take & full[0]) ? (two[0] ? 2'd2 : 2'd1) : 2'd0;
  assign kept = count - 3'(removed);
  assign lookup_length = lookup_valid ? (lookup_two ? 2'd2 : 2'd1) : 2'd0;
  assign failover_length = failover_valid ? (failover_two ? 2'd2 : 2'd1) : 2'd0;
  assign occupied = kept + 3'(lookup_length) + 3'(failover_length);

  // one-hot source of each slot: a kept slot moves down past the taken
  // answer, and the arrivals fill the slots above the kept ones in order, the
  // lookup's answer first
  localparam int SOURCES = 7;
  localparam int SHIFT_0 = 0;
  localparam int SHIFT_1 = 1;
  localparam int SHIFT_2 = 2;
  localparam int LOOKUP_FLIT = 3;
  localparam int LOOKUP_SECOND = 4;
  localparam int FAILOVER_FLIT = 5;
  localparam int FAILOVER_SECOND = 6;

  logic [RSP_WIDTH-1:0] next_flit [SLOTS];
  logic [SLOTS-1:0]     next_two;
  logic [SLOTS-1:0]     next_size;
  logic [SLOTS-1:0]     next_full;

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic [2:0]         position;
    logic               moving;
    logic [SOURCES-1:0] source;

    assign position = 3'(i) - kept;
    assign moving = 3'(i) < kept;

    assign source[SHIFT_0] = moving & (removed == 2'd0);
    assign source[SHIFT_1] = moving & (removed == 2'd1);
    assign source[SHIFT_2] = moving & (removed == 2'd2);
    assign source[LOOKUP_FLIT] = ~moving & lookup_valid & (position == 3'd0);
    assign source[LOOKUP_SECOND] = ~moving & lookup_valid & lookup_two & (position == 3'd1);
    assign source[FAILOVER_FLIT] = ~moving & (position == 3'(lookup_length));
    assign source[FAILOVER_SECOND] = ~moving & (position == 3'(lookup_length) + 3'd1);

    always_comb begin
      next_flit[i] = ({RSP_WIDTH{source[LOOKUP_FLIT]}} & lookup_flit)
                     | ({RSP_WIDTH{source[LOOKUP_SECOND]}} & lookup_second)
                     | ({RSP_WIDTH{source[FAILOVER_FLIT]}} & failover_flit)
                     | ({RSP_WIDTH{source[FAILOVER_SECOND]}} & failover_second);
      next_two[i] = (source[LOOKUP_FLIT] & lookup_two) | (source[FAILOVER_FLIT] & failover_two);
      next_size[i] = (source[LOOKUP_FLIT] & lookup_size) | (source[FAILOVER_FLIT] & failover_size);
      for (int r = 0; r < 3; r++) begin
        if (i + r < SLOTS) begin
          next_flit[i] = next_flit[i] | ({RSP_WIDTH{source[SHIFT_0 + r]}} & flit[i + r]);
          next_two[i] = next_two[i] | (source[SHIFT_0 + r] & two[i + r]);
          next_size[i] = next_size[i] | (source[SHIFT_0 + r] & size[i + r]);
        end
      end
    end

    assign next_full[i] = 3'(i) < occupied;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= '0;
    end else begin
      full <= next_full;
    end
  end

  // slot contents
  // the gate is open while the port holds an answer that may be taken, in the
  // cycle ahead of a lookup answer for the port, and while a failover is out
  logic slot_open;
  logic slot_clk;

  always_ff @(posedge clk) begin
    slot_open <= next_full[0] | lookup_soon | failover_waiting | ~rst_n;
  end

  sf_clock_gate u_slot_gate (
    .clk(clk),
    .enable(slot_open),
    .test_enable(scan_en),
    .gated_clk(slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      flit[i] <= next_flit[i];
    end
    two <= next_two;
    size <= next_size;
  end

  assign head_valid = full[0];
  assign head_two = two[0];
  assign head_size = size[0];
  assign head_flit = flit[0];
  assign head_second = flit[1];

endmodule
