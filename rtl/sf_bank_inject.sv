module sf_bank_inject
  import sf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  load,
  input  logic                  arm_own,
  input  logic                  arm_mirror,
  input  logic [11:0]           arm_position,
  input  logic                  arm_double,
  input  logic                  write,
  input  logic                  write_mirror_row,
  output logic [WORD_WIDTH-1:0] flip
);

  logic        own_armed;
  logic [11:0] own_position;
  logic        own_double;
  logic        mirror_armed;
  logic [11:0] mirror_position;
  logic        mirror_double;

  // armed flags
  // every INJECT write reloads both flags, so that it replaces an unused injection of
  // any bank; a load in the same cycle as a write to those rows is kept for the next write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_armed <= 1'b0;
      mirror_armed <= 1'b0;
    end else if (load) begin
      own_armed <= arm_own;
      mirror_armed <= arm_mirror;
    end else if (write) begin
      if (write_mirror_row) begin
        mirror_armed <= 1'b0;
      end else begin
        own_armed <= 1'b0;
      end
    end
  end

  // bit positions
  always_ff @(posedge clk) begin
    if (load && arm_own) begin
      own_position <= arm_position;
      own_double <= arm_double;
    end
    if (load && arm_mirror) begin
      mirror_position <= arm_position;
      mirror_double <= arm_double;
    end
  end

  // flip mask of the current write
  logic                  armed;
  logic [11:0]           position;
  logic                  second;
  logic [WORD_WIDTH-1:0] first_mask;
  logic [WORD_WIDTH-1:0] second_mask;

  assign armed = write_mirror_row ? mirror_armed : own_armed;
  assign position = write_mirror_row ? mirror_position : own_position;
  assign second = write_mirror_row ? mirror_double : own_double;

  assign first_mask = WORD_WIDTH'(1) << position[5:0];
  assign second_mask = {WORD_WIDTH{second}} & (WORD_WIDTH'(1) << position[11:6]);

  assign flip = {WORD_WIDTH{write & armed}} & (first_mask | second_mask);

endmodule
