// PRACH front end: four lane partitions, carrier merge, occasion control,
// occasion banks, shared 256-point transform, formatter port and AHB-Lite.
module prach_top
  import prach_pkg::*;
(
  // lane inputs
  input  logic               lane0_clk,
  input  logic               lane0_rst_n,
  input  logic [31:0]        lane0_iq,
  input  logic               lane0_valid,
  input  logic               lane1_clk,
  input  logic               lane1_rst_n,
  input  logic [31:0]        lane1_iq,
  input  logic               lane1_valid,
  input  logic               lane2_clk,
  input  logic               lane2_rst_n,
  input  logic [31:0]        lane2_iq,
  input  logic               lane2_valid,
  input  logic               lane3_clk,
  input  logic               lane3_rst_n,
  input  logic [31:0]        lane3_iq,
  input  logic               lane3_valid,

  // core
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               symbol_strobe,

  // AHB-Lite
  input  logic               fabric_clk,
  input  logic               fabric_rst_n,
  input  logic               ahb_hsel,
  input  logic [11:0]        ahb_haddr,
  input  logic [1:0]         ahb_htrans,
  input  logic               ahb_hwrite,
  input  logic [2:0]         ahb_hsize,
  input  logic [31:0]        ahb_hwdata,
  input  logic               ahb_hready,
  output logic               ahb_hreadyout,
  output logic               ahb_hresp,
  output logic [31:0]        ahb_hrdata,

  // formatter
  output logic [31:0]        fmt_data,
  output logic               fmt_valid,
  output logic               fmt_first,
  output logic               fmt_last,
  output logic [3:0]         fmt_carrier,
  input  logic               fmt_ready,

  // scan
  input  logic               scan_en,
  input  logic               test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);
endmodule
