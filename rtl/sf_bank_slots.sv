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

  // occupancy
  logic [2:0] count;
  logic [1:0] taken_length;
  logic [1:0] lookup_length;
  logic [1:0] failover_length;

  always_comb begin
    count = '0;
    for (int i = 0; i < SLOTS; i++) begin
      count = count + 3'(full[i]);
    end
  end

  assign taken_length = full[0] ? (two[0] ? 2'd2 : 2'd1) : 2'd0;
  assign lookup_length = lookup_valid ? (lookup_two ? 2'd2 : 2'd1) : 2'd0;
  assign failover_length = failover_valid ? (failover_two ? 2'd2 : 2'd1) : 2'd0;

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

  // The take and the lookup's answer arrive late in the cycle, so the sources
  // for every outcome of the two are decoded from the flops and the failover
  // arrival ahead of them, and they only pick one set, the lookup last. The
  // sets are kept, or synthesis folds the two back into their decode.
  (* keep *) logic [SOURCES-1:0] outcome_source [2][3][SLOTS];
  (* keep *) logic [SLOTS-1:0]   outcome_full [2][3];

  for (genvar taken = 0; taken < 2; taken++) begin : g_take
    logic [1:0] removed;
    logic [2:0] kept;

    assign removed = (taken == 1) ? taken_length : 2'd0;
    assign kept = count - 3'(removed);

    for (genvar length = 0; length < 3; length++) begin : g_lookup
      logic [2:0] occupied;

      assign occupied = kept + 3'(length) + 3'(failover_length);

      for (genvar i = 0; i < SLOTS; i++) begin : g_slot
        logic [2:0] position;
        logic       moving;

        assign position = 3'(i) - kept;
        assign moving = 3'(i) < kept;

        assign outcome_source[taken][length][i][SHIFT_0] = moving & (removed == 2'd0);
        assign outcome_source[taken][length][i][SHIFT_1] = moving & (removed == 2'd1);
        assign outcome_source[taken][length][i][SHIFT_2] = moving & (removed == 2'd2);
        assign outcome_source[taken][length][i][LOOKUP_FLIT] = ~moving & (length != 0) & (position == 3'd0);
        assign outcome_source[taken][length][i][LOOKUP_SECOND] = ~moving & (length == 2) & (position == 3'd1);
        assign outcome_source[taken][length][i][FAILOVER_FLIT] = ~moving & (position == 3'(length));
        assign outcome_source[taken][length][i][FAILOVER_SECOND] = ~moving & (position == 3'(length) + 3'd1);
        assign outcome_full[taken][length][i] = 3'(i) < occupied;
      end
    end
  end

  (* keep *) logic [SOURCES-1:0] lookup_source [3][SLOTS];
  (* keep *) logic [SLOTS-1:0]   lookup_full [3];

  for (genvar length = 0; length < 3; length++) begin : g_length
    assign lookup_full[length] = take ? outcome_full[1][length] : outcome_full[0][length];

    for (genvar i = 0; i < SLOTS; i++) begin : g_slot
      assign lookup_source[length][i] = take ? outcome_source[1][length][i] : outcome_source[0][length][i];
    end
  end

  // slot muxes
  logic [RSP_WIDTH-1:0] next_flit [SLOTS];
  logic [SLOTS-1:0]     next_two;
  logic [SLOTS-1:0]     next_size;
  logic [SLOTS-1:0]     next_full;

  assign next_full = lookup_length[1] ? lookup_full[2] : lookup_length[0] ? lookup_full[1] : lookup_full[0];

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    (* keep *) logic [SOURCES-1:0] source;

    assign source = lookup_length[1] ? lookup_source[2][i] : lookup_length[0] ? lookup_source[1][i] : lookup_source[0][i];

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
