`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_shift_chains.svh"

  localparam int MARGIN = 64;
  localparam int WINDOW = LONGEST + MARGIN;
  localparam int SEARCH = LONGEST + 2 * MARGIN;
  localparam int CYCLES = SEARCH + WINDOW;

  logic clk;
  logic rst_n;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  logic stimulus [CHAINS][CYCLES];
  logic response [CHAINS][CYCLES];

  `include "scan_shift_dut.svh"

  // shift clock, 10 ns
  initial clk = 1'b0;
  always #5 clk = ~clk;

  function automatic int mismatches(int chain, int delay, bit inverted);
    int count;
    count = 0;
    for (int cycle = delay; cycle < delay + WINDOW && cycle < CYCLES; cycle++) begin
      if (response[chain][cycle] !== (stimulus[chain][cycle - delay] ^ inverted)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int unknowns(int chain, int delay);
    int count;
    count = 0;
    for (int cycle = delay; cycle < delay + WINDOW && cycle < CYCLES; cycle++) begin
      if (response[chain][cycle] !== 1'b0 && response[chain][cycle] !== 1'b1) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin : shift
    logic [31:0] lfsr [CHAINS];
    int failures;
    int measured;
    int measured_inverted;
    int errors;
    int xs;

    // pseudo-random stream per chain, a different seed for each
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1d872b41 ^ (32'h9e3779b9 * (chain + 1));
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        stimulus[chain][cycle] = lfsr[chain][0];
        lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (lfsr[chain][0] ? 32'ha3000001 : 32'h0);
      end
    end

    // shift mode: scan enable high, reset released
    scan_en = 1'b1;
    rst_n = 1'b1;
    scan_in = '0;

    // outputs are sampled and inputs changed at the falling edge, half a period from either rising edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        response[chain][cycle] = scan_out[chain];
        scan_in[chain] = stimulus[chain][cycle];
      end
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured = -1;
      measured_inverted = 0;
      if (chain_length(chain) >= 0 && mismatches(chain, chain_length(chain), chain_inverted(chain)) == 0) begin
        measured = chain_length(chain);
        measured_inverted = chain_inverted(chain);
      end else begin
        for (int delay = 0; delay <= SEARCH && measured < 0; delay++) begin
          for (int inverted = 0; inverted < 2 && measured < 0; inverted++) begin
            if (mismatches(chain, delay, inverted[0]) == 0) begin
              measured = delay;
              measured_inverted = inverted;
            end
          end
        end
      end
      if (chain_length(chain) >= 0) begin
        errors = mismatches(chain, chain_length(chain), chain_inverted(chain));
        xs = unknowns(chain, chain_length(chain));
      end else begin
        errors = WINDOW;
        xs = unknowns(chain, 0);
      end
      if (errors != 0 || xs != 0) begin
        failures++;
      end
      $display("scan shift: chain %0d expected %0d %0s measured %0d %0s mismatches %0d unknown %0d %0s",
               chain, chain_length(chain), chain_inverted(chain) ? "inverted" : "true",
               measured, measured < 0 ? "-" : measured_inverted ? "inverted" : "true",
               errors, xs, (errors == 0 && xs == 0) ? "PASS" : "FAIL");
    end

    $display("scan shift: %0d chains, %0d cycles, %0d bits compared per chain, %0s",
             CHAINS, CYCLES, WINDOW, failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
