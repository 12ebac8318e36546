// AHB-Lite slave in fabric and the register file in core, joined by the handshake.
module prach_regs
  import prach_pkg::*;
(
  input  logic                   fabric_clk,
  input  logic                   fabric_rst_n,
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   core_rst_n_sync,

  // AHB-Lite
  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,
  output logic [31:0]            ahb_hrdata,

  // settings
  output logic [CARRIERS-1:0]    reg_enable,
  output logic [3*CARRIERS-1:0]  reg_channel,
  output logic [4*CARRIERS-1:0]  reg_repeat_m1,
  output logic [8*CARRIERS-1:0]  reg_offset,
  output logic [4*CARRIERS-1:0]  reg_shift,
  output logic [32*CARRIERS-1:0] reg_nco,

  // events
  input  logic [LANES-1:0]       evt_lane_drop,
  input  logic [LANES-1:0]       evt_queue_overflow,
  input  logic [CARRIERS-1:0]    evt_missed,
  input  logic [CARRIERS-1:0]    evt_aborted,
  input  logic [CARRIERS-1:0]    evt_sent,
  input  logic                   evt_turnaround_valid,
  input  logic [15:0]            evt_turnaround
);

  logic        request;
  logic [9:0]  request_word;
  logic        request_write;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] acknowledge_data;

  ahb_slave u_ahb_slave (
    .fabric_clk       (fabric_clk),
    .fabric_rst_n     (fabric_rst_n),
    .core_rst_n       (core_rst_n),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .request          (request),
    .request_word     (request_word),
    .request_write    (request_write),
    .request_data     (request_data),
    .acknowledge      (acknowledge),
    .acknowledge_data (acknowledge_data)
  );

  regs_file u_regs_file (
    .core_clk             (core_clk),
    .core_rst_n_sync      (core_rst_n_sync),
    .request              (request),
    .request_word         (request_word),
    .request_write        (request_write),
    .request_data         (request_data),
    .acknowledge          (acknowledge),
    .acknowledge_data     (acknowledge_data),
    .reg_enable           (reg_enable),
    .reg_channel          (reg_channel),
    .reg_repeat_m1        (reg_repeat_m1),
    .reg_offset           (reg_offset),
    .reg_shift            (reg_shift),
    .reg_nco              (reg_nco),
    .evt_lane_drop        (evt_lane_drop),
    .evt_queue_overflow   (evt_queue_overflow),
    .evt_missed           (evt_missed),
    .evt_aborted          (evt_aborted),
    .evt_sent             (evt_sent),
    .evt_turnaround_valid (evt_turnaround_valid),
    .evt_turnaround       (evt_turnaround)
  );

endmodule
