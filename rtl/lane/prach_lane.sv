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
endmodule
