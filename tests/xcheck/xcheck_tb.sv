// Four-state reset check: every flop starts unknown, the resets are applied
// with all clocks running, and no control output may be unknown from the
// time the synchronized resets have acted.
`timescale 1ns/1ps
module xcheck_tb;

  logic [3:0] lane_clk;
  logic [3:0] lane_rst_n;
  logic core_clk;
  logic core_rst_n;
  logic fabric_clk;
  logic fabric_rst_n;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [31:0] fmt_data;
  logic fmt_valid;
  logic fmt_first;
  logic fmt_last;
  logic [3:0] fmt_carrier;
  logic [prach_pkg::SCAN_CHAINS-1:0] scan_out;
  int errors;
  int cycles;

  prach_top dut (
    .lane0_clk (lane_clk[0]), .lane0_rst_n (lane_rst_n[0]), .lane0_iq (32'd0), .lane0_valid (1'b0),
    .lane1_clk (lane_clk[1]), .lane1_rst_n (lane_rst_n[1]), .lane1_iq (32'd0), .lane1_valid (1'b0),
    .lane2_clk (lane_clk[2]), .lane2_rst_n (lane_rst_n[2]), .lane2_iq (32'd0), .lane2_valid (1'b0),
    .lane3_clk (lane_clk[3]), .lane3_rst_n (lane_rst_n[3]), .lane3_iq (32'd0), .lane3_valid (1'b0),
    .core_clk (core_clk), .core_rst_n (core_rst_n), .symbol_strobe (1'b0),
    .fabric_clk (fabric_clk), .fabric_rst_n (fabric_rst_n),
    .ahb_hsel (1'b0), .ahb_haddr (12'd0), .ahb_htrans (2'd0), .ahb_hwrite (1'b0),
    .ahb_hsize (3'd2), .ahb_hwdata (32'd0), .ahb_hready (1'b1),
    .ahb_hreadyout (ahb_hreadyout), .ahb_hresp (ahb_hresp), .ahb_hrdata (ahb_hrdata),
    .fmt_data (fmt_data), .fmt_valid (fmt_valid), .fmt_first (fmt_first), .fmt_last (fmt_last),
    .fmt_carrier (fmt_carrier), .fmt_ready (1'b1),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in ('0), .scan_out (scan_out)
  );

  // clocks
  initial core_clk = 0;
  always #0.5 core_clk = ~core_clk;
  initial fabric_clk = 0;
  always #2.0 fabric_clk = ~fabric_clk;
  initial lane_clk = '0;
  always #4.069 lane_clk[0] = ~lane_clk[0];
  always #4.070 lane_clk[1] = ~lane_clk[1];
  always #4.068 lane_clk[2] = ~lane_clk[2];
  always #4.071 lane_clk[3] = ~lane_clk[3];

  // control outputs after reset
  // Icarus reports $isunknown on a concatenation falsely, so the checks use
  // the reduction XOR, which is unknown when any bit is.
  always @(posedge core_clk) begin
    if (cycles > 0) begin
      if ((^{fmt_valid, fmt_first, fmt_last, fmt_carrier}) === 1'bx) begin
        errors = errors + 1;
        if (errors < 10) $display("unknown formatter control at %0t: %b %b %b %b", $time, fmt_valid, fmt_first, fmt_last, fmt_carrier);
      end
      if ((^scan_out) === 1'bx) begin
        errors = errors + 1;
        if (errors < 10) $display("unknown scan_out at %0t: %b", $time, scan_out);
      end
    end
  end

  always @(posedge fabric_clk) begin
    if (cycles > 0) begin
      if ((^{ahb_hreadyout, ahb_hresp}) === 1'bx) begin
        errors = errors + 1;
        if (errors < 10) $display("unknown AHB control at %0t: %b %b", $time, ahb_hreadyout, ahb_hresp);
      end
    end
  end

  initial begin
    errors = 0;
    cycles = 0;
    core_rst_n = 0;
    fabric_rst_n = 0;
    lane_rst_n = '0;
    #100;
    cycles = 1;
    #100;
    core_rst_n = 1;
    fabric_rst_n = 1;
    lane_rst_n = '1;
    #2000;
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d unknown control outputs", errors);
    end
    $finish;
  end

endmodule
