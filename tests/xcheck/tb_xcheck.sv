`timescale 1ns/1ps

module tb_xcheck;

  localparam int PORTS = 4;
  localparam int MAX_REQUESTS = 64;
  localparam int RESET_CYCLES = 8;
  localparam int SWEEP_TIMEOUT = 320;
  localparam int DRAIN_TIMEOUT = 400;
  localparam int IDLE_CYCLES = 100;
  localparam logic [3:0] ST_EVICTED = 4'h4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [PORTS-1:0] req_valid;
  logic [63:0] req_flit [PORTS];
  wire  [PORTS-1:0] req_credit;
  wire  [PORTS-1:0] rsp_valid;
  wire  [39:0] rsp_flit [PORTS];
  wire  [PORTS-1:0] rsp_credit;
  wire  err_irq;
  wire  [7:0] scan_out;

  always #0.5 clk = ~clk;

  barcoo_sf dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .req0_valid  (req_valid[0]),
    .req0_flit   (req_flit[0]),
    .req0_credit (req_credit[0]),
    .req1_valid  (req_valid[1]),
    .req1_flit   (req_flit[1]),
    .req1_credit (req_credit[1]),
    .req2_valid  (req_valid[2]),
    .req2_flit   (req_flit[2]),
    .req2_credit (req_credit[2]),
    .req3_valid  (req_valid[3]),
    .req3_flit   (req_flit[3]),
    .req3_credit (req_credit[3]),
    .rsp0_valid  (rsp_valid[0]),
    .rsp0_flit   (rsp_flit[0]),
    .rsp0_credit (rsp_credit[0]),
    .rsp1_valid  (rsp_valid[1]),
    .rsp1_flit   (rsp_flit[1]),
    .rsp1_credit (rsp_credit[1]),
    .rsp2_valid  (rsp_valid[2]),
    .rsp2_flit   (rsp_flit[2]),
    .rsp2_credit (rsp_credit[2]),
    .rsp3_valid  (rsp_valid[3]),
    .rsp3_flit   (rsp_flit[3]),
    .rsp3_credit (rsp_credit[3]),
    .err_irq     (err_irq),
    .scan_en     (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  // requests of the test case, one per line: port digit, then the flit
  logic [63:0] port_flits [PORTS][MAX_REQUESTS];
  int port_count [PORTS];

  initial begin
    string path;
    string line;
    int file;
    int port;
    logic [67:0] entry;
    for (int p = 0; p < PORTS; p++) begin
      port_count[p] = 0;
    end
    if (!$value$plusargs("traffic=%s", path)) begin
      path = "tests/cases/xcheck_traffic.hex";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("xcheck: cannot open %s", path);
      $fatal(1);
    end
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%h", entry) == 1) begin
        port = int'(entry[67:64]);
        port_flits[port][port_count[port]] = entry[63:0];
        port_count[port] = port_count[port] + 1;
      end
    end
    $fclose(file);
    if (port_count[0] + port_count[1] + port_count[2] + port_count[3] == 0) begin
      $display("xcheck: no requests read from %s", path);
      $fatal(1);
    end
  end

  // mesh stop models, reset with the slice
  bit sending;
  int request_credits [PORTS];
  int next_request [PORTS];
  int sent [PORTS];
  int answered [PORTS];
  int flits [PORTS];
  bit expect_tail [PORTS];
  int credits_owed [PORTS];
  bit sampled_rst_n;
  int cycle;

  // the mesh stop returns a credit combinationally, so that one is seen in the first cycle out of reset
  for (genvar p = 0; p < PORTS; p++) begin : gen_credit
    assign rsp_credit[p] = rst_n && credits_owed[p] != 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    sampled_rst_n <= rst_n;
    for (int p = 0; p < PORTS; p++) begin
      if (!rst_n) begin
        request_credits[p] <= 0;
        next_request[p] <= 0;
        sent[p] <= 0;
        answered[p] <= 0;
        flits[p] <= 0;
        expect_tail[p] <= 1'b0;
        credits_owed[p] <= 8;
        req_valid[p] <= 1'b0;
        req_flit[p] <= 'x;
      end else begin
        if (sending && request_credits[p] + int'(req_credit[p]) > 0 && next_request[p] < port_count[p]) begin
          req_valid[p] <= 1'b1;
          req_flit[p] <= port_flits[p][next_request[p]];
          next_request[p] <= next_request[p] + 1;
          sent[p] <= sent[p] + 1;
          request_credits[p] <= request_credits[p] + int'(req_credit[p]) - 1;
        end else begin
          req_valid[p] <= 1'b0;
          req_flit[p] <= 'x;
          request_credits[p] <= request_credits[p] + int'(req_credit[p]);
        end
        credits_owed[p] <= credits_owed[p] - int'(rsp_credit[p] === 1'b1) + int'(rsp_valid[p] === 1'b1);
        if (rsp_valid[p] === 1'b1) begin
          flits[p] <= flits[p] + 1;
          if (expect_tail[p]) begin
            expect_tail[p] <= 1'b0;
          end else begin
            answered[p] <= answered[p] + 1;
            expect_tail[p] <= rsp_flit[p][27:24] === ST_EVICTED;
          end
        end
      end
    end
  end

  // four-state checks, from the first edge of reset on
  int errors;

  task automatic report(input string what);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("xcheck: cycle %0d: %s", cycle, what);
    end
  endtask

  always @(negedge clk) begin
    if (cycle > 0) begin
      if ($isunknown(req_credit)) report($sformatf("req credit %b", req_credit));
      if ($isunknown(rsp_valid)) report($sformatf("rsp valid %b", rsp_valid));
      if ($isunknown(err_irq)) report($sformatf("err_irq %b", err_irq));
      if ($isunknown(scan_out)) report($sformatf("scan_out %b", scan_out));
      for (int p = 0; p < PORTS; p++) begin
        if (rsp_valid[p] === 1'b1 && $isunknown(rsp_flit[p])) report($sformatf("rsp%0d flit %h", p, rsp_flit[p]));
      end
      if (!sampled_rst_n && (req_credit !== '0 || rsp_valid !== '0 || err_irq !== 1'b0)) begin
        report($sformatf("output high in reset: credit %b valid %b err_irq %b", req_credit, rsp_valid, err_irq));
      end
    end
  end

  // phases
  task automatic apply_reset();
    rst_n <= 1'b0;
    sending <= 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
  endtask

  task automatic run_traffic(input int stop_after);
    int total;
    int waited;
    int first_credit;
    first_credit = -1;
    for (waited = 0; waited < SWEEP_TIMEOUT && first_credit < 0; waited++) begin
      @(posedge clk);
      if (req_credit !== '0) first_credit = waited;
    end
    if (first_credit < 0) begin
      report("no request credit after reset");
    end else begin
      $display("xcheck: first request credit %0d cycles after reset", first_credit);
    end
    sending <= 1'b1;
    total = port_count[0] + port_count[1] + port_count[2] + port_count[3];
    for (waited = 0; waited < DRAIN_TIMEOUT; waited++) begin
      @(posedge clk);
      if (sent[0] + sent[1] + sent[2] + sent[3] >= stop_after) break;
      if (answered[0] + answered[1] + answered[2] + answered[3] >= total) break;
    end
    for (int p = 0; p < PORTS; p++) begin
      $display("xcheck: port %0d sent %0d, answered %0d in %0d flits", p, sent[p], answered[p], flits[p]);
    end
  endtask

  initial begin
    int total;
    errors = 0;
    cycle = 0;
    #0.1;
    total = MAX_REQUESTS;

    // reset, traffic, idle
    apply_reset();
    run_traffic(total);
    repeat (IDLE_CYCLES) @(posedge clk);

    // reset in the middle of traffic, then traffic again
    apply_reset();
    run_traffic(8);
    apply_reset();
    run_traffic(total);
    repeat (IDLE_CYCLES) @(posedge clk);

    if (errors != 0) begin
      $display("XCHECK FAIL: %0d unknown or misplaced control values in %0d cycles", errors, cycle);
      $fatal(1);
    end
    $display("XCHECK PASS: %0d cycles, no unknown control output", cycle);
    $finish;
  end

endmodule
