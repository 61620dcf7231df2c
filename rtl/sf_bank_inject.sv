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

  logic                  own_armed;
  logic [WORD_WIDTH-1:0] own_mask;
  logic                  mirror_armed;
  logic [WORD_WIDTH-1:0] mirror_mask;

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

  // flip masks
  // decoded when armed, so that the decoder stays off the path from cmd_row to the srams
  logic [WORD_WIDTH-1:0] arm_mask;

  assign arm_mask = (WORD_WIDTH'(1) << arm_position[5:0]) | ({WORD_WIDTH{arm_double}} & (WORD_WIDTH'(1) << arm_position[11:6]));

  always_ff @(posedge clk) begin
    if (load && arm_own) begin
      own_mask <= arm_mask;
    end
    if (load && arm_mirror) begin
      mirror_mask <= arm_mask;
    end
  end

  // flip mask of the current write
  // the mask is applied whether or not the command writes, which keeps the
  // command decode off the write data; only a write uses the data
  logic [WORD_WIDTH-1:0] own_flip;
  logic [WORD_WIDTH-1:0] mirror_flip;

  assign own_flip = {WORD_WIDTH{own_armed}} & own_mask;
  assign mirror_flip = {WORD_WIDTH{mirror_armed}} & mirror_mask;

  assign flip = write_mirror_row ? mirror_flip : own_flip;

endmodule
