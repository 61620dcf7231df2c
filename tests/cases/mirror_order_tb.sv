module mirror_order_bank (
  input logic        clk,
  input logic        write,
  input logic [7:0]  row,
  input logic [63:0] word
);

  sf_write_probe write_probe (.clk(clk), .ce_in(write), .we_in(write), .addr_in(row), .wd_in(word));

endmodule

module mirror_order_tb;
  import sf_bench_pkg::*;

  logic clk;
  logic [3:0] write;
  logic [7:0] row [4];
  logic [63:0] word [4];

  // banks 0 and 3 mirror each other, so each holds the other's mirror rows
  mirror_order_bank u_bank0 (.clk(clk), .write(write[0]), .row(row[0]), .word(word[0]));
  mirror_order_bank u_bank3 (.clk(clk), .write(write[3]), .row(row[3]), .word(word[3]));

  initial begin
    clk = 0;
    forever #1 clk = ~clk;
  end

  // one edge with the writes set up so far
  task automatic step();
    @(negedge clk);
    write = '0;
  endtask

  task automatic put(int bank, int address, logic [63:0] data);
    write[bank] = 1;
    row[bank] = 8'(address);
    word[bank] = data;
  endtask

  task automatic start(string name);
    board = new(1);
    board.probe_armed = 1;
    $display("case %s", name);
  endtask

  task automatic finish(string name);
    step();
    step();
    $display("case %s: %0d errors", name, board.errors);
  endtask

  initial begin
    write = '0;
    row = '{default: '0};
    word = '{default: '0};
    @(negedge clk);

    // primary, then its mirror two cycles later, in both directions
    start("in_order");
    put(0, 5, 64'h0123_4567_89ab_cdef);
    step();
    step();
    put(3, 128 + 5, 64'h0123_4567_89ab_cdef);
    step();
    put(3, 9, 64'h0000_0000_5555_aaaa);
    step();
    put(0, 128 + 9, 64'h0000_0000_5555_aaaa);
    finish("in_order");

    // a mirror row written with no earlier write of its primary row
    start("no_primary");
    put(3, 128 + 17, 64'h00ff_00ff_00ff_00ff);
    finish("no_primary");

    // a mirror write in the edge of its primary write, after an earlier primary write of the row; the case runs
    // in both directions so that each probe is evaluated first once
    start("same_cycle_0");
    put(0, 33, 64'h1111_2222_3333_4444);
    step();
    step();
    put(0, 33, 64'h1111_2222_3333_4444);
    put(3, 128 + 33, 64'h1111_2222_3333_4444);
    finish("same_cycle_0");

    start("same_cycle_3");
    put(3, 34, 64'h5555_6666_7777_8888);
    step();
    step();
    put(3, 34, 64'h5555_6666_7777_8888);
    put(0, 128 + 34, 64'h5555_6666_7777_8888);
    finish("same_cycle_3");

    $finish(0);
  end

endmodule
