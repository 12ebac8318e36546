// Scan shift test of a stitched netlist
`timescale 1ns / 10ps

module scan_shift_tb;

`ifdef TOP_LEVEL
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif
  localparam int HISTORY = 8192;
  localparam int MARGIN = 128;

  logic              clock = 1'b0;
  logic              reset_n = 1'b0;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] history [HISTORY];
  int                lengths [CHAINS];
  int                checked [CHAINS];
  int                errors [CHAINS];
  int                first_error [CHAINS];

  always #5 clock = ~clock;

  // device under test
`ifdef TOP_LEVEL
  prach_top dut (
    .core_clk     (clock),
    .core_rst_n   (reset_n),
    .fabric_clk   (clock),
    .fabric_rst_n (reset_n),
    .lane0_clk    (clock),
    .lane0_rst_n  (reset_n),
    .lane1_clk    (clock),
    .lane1_rst_n  (reset_n),
    .lane2_clk    (clock),
    .lane2_rst_n  (reset_n),
    .lane3_clk    (clock),
    .lane3_rst_n  (reset_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  prach_lane dut (
    .core_clk   (clock),
    .core_rst_n (reset_n),
    .lane_clk   (clock),
    .lane_rst_n (reset_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // shift and compare
  // Every SDFH link inverts, so a chain of odd length returns its input
  // inverted. The output after the edge of cycle t carries the bit that went
  // in before the edge of cycle t - length + 1.
  initial begin
    int seed;
    int cycles;
    logic expected;
    int failed;
    int length;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length)) begin
        $fatal(1, "no +length%0d given", chain);
      end
      lengths[chain] = length;
      if (lengths[chain] < 1) begin
        $fatal(1, "chain %0d has length %0d", chain, lengths[chain]);
      end
      if (lengths[chain] + MARGIN > cycles) begin
        cycles = lengths[chain] + MARGIN;
      end
      checked[chain] = 0;
      errors[chain] = 0;
      first_error[chain] = 0;
    end
    if (cycles >= HISTORY) begin
      $fatal(1, "longest chain needs %0d cycles, history holds %0d", cycles, HISTORY);
    end

    repeat (2) @(negedge clock);
    reset_n = 1'b1;

    for (int cycle = 1; cycle <= cycles; cycle++) begin
      history[cycle] = CHAINS'({$urandom, $urandom});
      scan_in = history[cycle];
      @(posedge clock);
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= lengths[chain]) begin
          expected = history[cycle - lengths[chain] + 1][chain] ^ (lengths[chain] % 2 == 1);
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0) begin
              first_error[chain] = cycle;
            end
            errors[chain]++;
          end
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && checked[chain] > 0) begin
        $display("PASS chain %0d: length %0d, %0d bits shifted out correctly", chain, lengths[chain],
                 checked[chain]);
      end else begin
        $display("FAIL chain %0d: length %0d, %0d of %0d bits wrong, first at cycle %0d", chain,
                 lengths[chain], errors[chain], checked[chain], first_error[chain]);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
