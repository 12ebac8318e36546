// Lane partition: capture, crossing FIFO, polyphase filter bank, carrier
// rotation, NCO and half-band decimation for one receive stream.
module prach_lane
  import prach_pkg::*;
(
  // lane side
  input  logic                              lane_clk,
  input  logic                              lane_rst_n,
  input  logic [31:0]                       lane_iq,
  input  logic                              lane_valid,

  // core side
  input  logic                              core_clk,
  input  logic                              core_rst_n,

  // carrier settings, core domain
  input  logic [CARRIERS_PER_LANE-1:0]      cfg_enable,
  input  logic [CARRIERS_PER_LANE*3-1:0]    cfg_channel,
  input  logic [CARRIERS_PER_LANE*32-1:0]   cfg_nco_word,

  // carrier samples, core domain
  output logic [31:0]                       car_data,
  output logic                              car_valid,
  output logic [INDEX_BITS-1:0]             car_index,

  // status, core domain
  output logic                              sts_dropped,
  output logic                              sts_lane_reset,

  // scan
  input  logic                              scan_en,
  input  logic                              test_mode,
  input  logic [LANE_CHAINS-1:0]            scan_in,
  output logic [LANE_CHAINS-1:0]            scan_out
);
  logic                                 lane_reset_n;
  logic                                 core_reset_lane_n;
  logic                                 lane_run;
  logic                                 core_reset_n;
  logic                                 lane_reset_core_n;
  logic                                 dsp_reset_n;

  logic [31:0]                          fifo_data;
  logic                                 fifo_valid;
  logic                                 fifo_pop;

  logic                                 branch_valid;
  logic [2:0]                           branch_index;
  logic signed [17:0]                   branch_i;
  logic signed [17:0]                   branch_q;

  logic                                 sums_ready;
  logic [CARRIERS_PER_LANE-1:0][20:0]   even_i;
  logic [CARRIERS_PER_LANE-1:0][20:0]   even_q;
  logic [CARRIERS_PER_LANE-1:0][20:0]   odd_i;
  logic [CARRIERS_PER_LANE-1:0][20:0]   odd_q;

  logic                                 mix_valid;
  logic [INDEX_BITS-1:0]                mix_carrier;
  logic signed [18:0]                   mix_i;
  logic signed [18:0]                   mix_q;

  // resets, each synchronized into both domains
  reset_sync u_lane_reset_sync (
    .clk       (lane_clk),
    .rst_n_in  (lane_rst_n),
    .rst_n_out (lane_reset_n)
  );

  reset_sync u_core_reset_lane_sync (
    .clk       (lane_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_reset_lane_n)
  );

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_lane_reset_core_sync (
    .clk       (core_clk),
    .rst_n_in  (lane_rst_n),
    .rst_n_out (lane_reset_core_n)
  );

  assign lane_run = lane_reset_n & core_reset_lane_n;

  // A lane reset flushes the core-side filter, NCO and half-band state as well.
  always_ff @(posedge core_clk) begin
    dsp_reset_n <= core_reset_n & lane_reset_core_n;
  end

  assign sts_lane_reset = ~lane_reset_core_n;

  // datapath
  lane_crossing u_crossing (
    .lane_clk   (lane_clk),
    .lane_run   (lane_run),
    .lane_iq    (lane_iq),
    .lane_valid (lane_valid),
    .core_clk   (core_clk),
    .reset_n    (dsp_reset_n),
    .fifo_pop   (fifo_pop),
    .fifo_data  (fifo_data),
    .fifo_valid (fifo_valid),
    .dropped    (sts_dropped)
  );

  lane_filter_bank u_filter_bank (
    .clk          (core_clk),
    .reset_n      (dsp_reset_n),
    .test_mode    (test_mode),
    .fifo_data    (fifo_data),
    .fifo_valid   (fifo_valid),
    .fifo_pop     (fifo_pop),
    .branch_valid (branch_valid),
    .branch_index (branch_index),
    .branch_i     (branch_i),
    .branch_q     (branch_q)
  );

  lane_rotation u_rotation (
    .clk          (core_clk),
    .reset_n      (dsp_reset_n),
    .branch_valid (branch_valid),
    .branch_index (branch_index),
    .branch_i     (branch_i),
    .branch_q     (branch_q),
    .cfg_channel  (cfg_channel),
    .sums_ready   (sums_ready),
    .even_i       (even_i),
    .even_q       (even_q),
    .odd_i        (odd_i),
    .odd_q        (odd_q)
  );

  lane_nco u_nco (
    .clk          (core_clk),
    .reset_n      (dsp_reset_n),
    .sums_ready   (sums_ready),
    .even_i       (even_i),
    .even_q       (even_q),
    .odd_i        (odd_i),
    .odd_q        (odd_q),
    .cfg_nco_word (cfg_nco_word),
    .mix_valid    (mix_valid),
    .mix_carrier  (mix_carrier),
    .mix_i        (mix_i),
    .mix_q        (mix_q)
  );

  lane_halfband u_halfband (
    .clk         (core_clk),
    .reset_n     (dsp_reset_n),
    .test_mode   (test_mode),
    .mix_valid   (mix_valid),
    .mix_carrier (mix_carrier),
    .mix_i       (mix_i),
    .mix_q       (mix_q),
    .cfg_enable  (cfg_enable),
    .car_data    (car_data),
    .car_valid   (car_valid),
    .car_index   (car_index)
  );

  // chains are stitched by the flow
  assign scan_out = '0;

endmodule
