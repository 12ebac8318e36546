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

  logic                          core_rst_n_sync;

  // lane outputs
  logic [LANES*32-1:0]           car_data;
  logic [LANES-1:0]              car_valid;
  logic [LANES*INDEX_BITS-1:0]   car_index;
  logic [LANES-1:0]              sts_dropped;
  logic [LANES-1:0]              sts_lane_reset;

  // settings
  logic [CARRIERS-1:0]           reg_enable;
  logic [3*CARRIERS-1:0]         reg_channel;
  logic [4*CARRIERS-1:0]         reg_repeat_m1;
  logic [8*CARRIERS-1:0]         reg_offset;
  logic [4*CARRIERS-1:0]         reg_shift;
  logic [32*CARRIERS-1:0]        reg_nco;
  logic [CARRIERS-1:0]           cfg_enable;
  logic [3*CARRIERS-1:0]         cfg_channel;
  logic [32*CARRIERS-1:0]        cfg_nco;

  // merged samples
  logic                          sample_valid;
  logic [CARRIER_BITS-1:0]       sample_carrier;
  logic [31:0]                   sample_data;
  logic [LANES-1:0]              queue_overflow;

  // bank commands
  logic [CARRIERS-1:0]           cmd_write;
  logic [CARRIERS-1:0]           cmd_add;
  logic [CARRIERS-1:0]           cmd_discard;
  logic [CARRIERS-1:0]           cmd_last;
  logic [8*CARRIERS-1:0]         cmd_address;
  logic [32*CARRIERS-1:0]        cmd_data;
  logic [CARRIERS-1:0]           bank_freed;

  // transform and banks
  logic                          job_valid;
  logic [CARRIER_BITS-1:0]       job_carrier;
  logic [3:0]                    job_shift;
  logic                          job_take;
  logic                          bank_rd_en;
  logic [7:0]                    bank_rd_addr;
  logic [CARRIER_BITS-1:0]       bank_rd_carrier;
  logic                          bank_rd_stall;
  logic                          bank_rd_valid;
  logic [47:0]                   bank_rd_data;
  logic                          bank_release;
  logic [CARRIER_BITS-1:0]       release_carrier;
  logic                          occasion_sent;
  logic [CARRIER_BITS-1:0]       sent_carrier;
  logic                          transform_busy;
  logic                          turnaround_valid;
  logic [15:0]                   turnaround;
  logic [CARRIERS-1:0]           read_select;
  logic [CARRIERS-1:0]           release_select;
  logic [CARRIERS-1:0]           bank_stall;
  logic [48*CARRIERS-1:0]        bank_read_data;

  // events
  logic [CARRIERS-1:0]           evt_missed;
  logic [CARRIERS-1:0]           evt_aborted;
  logic [CARRIERS-1:0]           evt_sent;

  // core reset
  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_rst_n_sync)
  );

  // lane partitions
  prach_lane u_lane0 (
    .lane_clk       (lane0_clk),
    .lane_rst_n     (lane0_rst_n),
    .lane_iq        (lane0_iq),
    .lane_valid     (lane0_valid),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_enable     (cfg_enable[0 +: CARRIERS_PER_LANE]),
    .cfg_channel    (cfg_channel[0 +: 3*CARRIERS_PER_LANE]),
    .cfg_nco_word   (cfg_nco[0 +: 32*CARRIERS_PER_LANE]),
    .car_data       (car_data[0 +: 32]),
    .car_valid      (car_valid[0]),
    .car_index      (car_index[0 +: INDEX_BITS]),
    .sts_dropped    (sts_dropped[0]),
    .sts_lane_reset (sts_lane_reset[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[0 +: LANE_CHAINS]),
    .scan_out       (scan_out[0 +: LANE_CHAINS])
  );

  prach_lane u_lane1 (
    .lane_clk       (lane1_clk),
    .lane_rst_n     (lane1_rst_n),
    .lane_iq        (lane1_iq),
    .lane_valid     (lane1_valid),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_enable     (cfg_enable[CARRIERS_PER_LANE +: CARRIERS_PER_LANE]),
    .cfg_channel    (cfg_channel[3*CARRIERS_PER_LANE +: 3*CARRIERS_PER_LANE]),
    .cfg_nco_word   (cfg_nco[32*CARRIERS_PER_LANE +: 32*CARRIERS_PER_LANE]),
    .car_data       (car_data[32 +: 32]),
    .car_valid      (car_valid[1]),
    .car_index      (car_index[INDEX_BITS +: INDEX_BITS]),
    .sts_dropped    (sts_dropped[1]),
    .sts_lane_reset (sts_lane_reset[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[LANE_CHAINS +: LANE_CHAINS]),
    .scan_out       (scan_out[LANE_CHAINS +: LANE_CHAINS])
  );

  prach_lane u_lane2 (
    .lane_clk       (lane2_clk),
    .lane_rst_n     (lane2_rst_n),
    .lane_iq        (lane2_iq),
    .lane_valid     (lane2_valid),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_enable     (cfg_enable[2*CARRIERS_PER_LANE +: CARRIERS_PER_LANE]),
    .cfg_channel    (cfg_channel[6*CARRIERS_PER_LANE +: 3*CARRIERS_PER_LANE]),
    .cfg_nco_word   (cfg_nco[64*CARRIERS_PER_LANE +: 32*CARRIERS_PER_LANE]),
    .car_data       (car_data[64 +: 32]),
    .car_valid      (car_valid[2]),
    .car_index      (car_index[2*INDEX_BITS +: INDEX_BITS]),
    .sts_dropped    (sts_dropped[2]),
    .sts_lane_reset (sts_lane_reset[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[2*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out       (scan_out[2*LANE_CHAINS +: LANE_CHAINS])
  );

  prach_lane u_lane3 (
    .lane_clk       (lane3_clk),
    .lane_rst_n     (lane3_rst_n),
    .lane_iq        (lane3_iq),
    .lane_valid     (lane3_valid),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_enable     (cfg_enable[3*CARRIERS_PER_LANE +: CARRIERS_PER_LANE]),
    .cfg_channel    (cfg_channel[9*CARRIERS_PER_LANE +: 3*CARRIERS_PER_LANE]),
    .cfg_nco_word   (cfg_nco[96*CARRIERS_PER_LANE +: 32*CARRIERS_PER_LANE]),
    .car_data       (car_data[96 +: 32]),
    .car_valid      (car_valid[3]),
    .car_index      (car_index[3*INDEX_BITS +: INDEX_BITS]),
    .sts_dropped    (sts_dropped[3]),
    .sts_lane_reset (sts_lane_reset[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out       (scan_out[3*LANE_CHAINS +: LANE_CHAINS])
  );

  // top chains are stitched by the flow
  assign scan_out[LANES*LANE_CHAINS +: TOP_CHAINS] = '0;

  // merge
  merge u_merge (
    .clk            (core_clk),
    .rst_n          (core_rst_n_sync),
    .car_data       (car_data),
    .car_valid      (car_valid),
    .car_index      (car_index),
    .sample_valid   (sample_valid),
    .sample_carrier (sample_carrier),
    .sample_data    (sample_data),
    .queue_overflow (queue_overflow)
  );

  // occasion control
  occasion_control u_occasion (
    .clk             (core_clk),
    .rst_n           (core_rst_n_sync),
    .symbol_strobe   (symbol_strobe),
    .sample_valid    (sample_valid),
    .sample_carrier  (sample_carrier),
    .sample_data     (sample_data),
    .lane_reset      (sts_lane_reset),
    .reg_enable      (reg_enable),
    .reg_channel     (reg_channel),
    .reg_repeat_m1   (reg_repeat_m1),
    .reg_offset      (reg_offset),
    .reg_shift       (reg_shift),
    .reg_nco         (reg_nco),
    .cfg_enable      (cfg_enable),
    .cfg_channel     (cfg_channel),
    .cfg_nco         (cfg_nco),
    .cmd_write       (cmd_write),
    .cmd_add         (cmd_add),
    .cmd_discard     (cmd_discard),
    .cmd_last        (cmd_last),
    .cmd_address     (cmd_address),
    .cmd_data        (cmd_data),
    .bank_freed      (bank_freed),
    .job_valid       (job_valid),
    .job_carrier     (job_carrier),
    .job_shift       (job_shift),
    .job_take        (job_take),
    .occasion_sent   (occasion_sent),
    .sent_carrier    (sent_carrier),
    .evt_missed      (evt_missed),
    .evt_aborted     (evt_aborted),
    .evt_sent        (evt_sent)
  );

  // Occasion banks as an instance array, so that the SRAMs are found as
  // u_bank[c].u_sram whatever the carrier count.
  bank u_bank [CARRIERS-1:0] (
    .clk            (core_clk),
    .rst_n          (core_rst_n_sync),
    .test_mode      (test_mode),
    .cmd_write      (cmd_write),
    .cmd_add        (cmd_add),
    .cmd_discard    (cmd_discard),
    .cmd_last       (cmd_last),
    .cmd_address    (cmd_address),
    .cmd_data       (cmd_data),
    .freed          (bank_freed),
    .rd_select      (read_select),
    .rd_address     (bank_rd_addr),
    .rd_stall       (bank_stall),
    .rd_data        (bank_read_data),
    .release_select (release_select)
  );

  bank_port u_bank_port (
    .clk             (core_clk),
    .rst_n           (core_rst_n_sync),
    .bank_rd_en      (bank_rd_en),
    .bank_rd_carrier (bank_rd_carrier),
    .bank_rd_stall   (bank_rd_stall),
    .bank_rd_valid   (bank_rd_valid),
    .bank_rd_data    (bank_rd_data),
    .bank_release    (bank_release),
    .release_carrier (release_carrier),
    .read_select     (read_select),
    .release_select  (release_select),
    .stall           (bank_stall),
    .read_data       (bank_read_data)
  );

  // transform and formatter port
  prach_transform u_transform (
    .core_clk         (core_clk),
    .core_rst_n_sync  (core_rst_n_sync),
    .test_mode        (test_mode),
    .job_valid        (job_valid),
    .job_carrier      (job_carrier),
    .job_shift        (job_shift),
    .job_take         (job_take),
    .bank_rd_en       (bank_rd_en),
    .bank_rd_addr     (bank_rd_addr),
    .bank_rd_carrier  (bank_rd_carrier),
    .bank_rd_stall    (bank_rd_stall),
    .bank_rd_valid    (bank_rd_valid),
    .bank_rd_data     (bank_rd_data),
    .bank_release     (bank_release),
    .release_carrier  (release_carrier),
    .occasion_sent    (occasion_sent),
    .sent_carrier     (sent_carrier),
    .fmt_data         (fmt_data),
    .fmt_valid        (fmt_valid),
    .fmt_first        (fmt_first),
    .fmt_last         (fmt_last),
    .fmt_carrier      (fmt_carrier),
    .fmt_ready        (fmt_ready),
    .busy             (transform_busy),
    .turnaround_valid (turnaround_valid),
    .turnaround       (turnaround)
  );

  // registers
  prach_regs u_regs (
    .fabric_clk           (fabric_clk),
    .fabric_rst_n         (fabric_rst_n),
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .core_rst_n_sync      (core_rst_n_sync),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .ahb_hrdata           (ahb_hrdata),
    .reg_enable           (reg_enable),
    .reg_channel          (reg_channel),
    .reg_repeat_m1        (reg_repeat_m1),
    .reg_offset           (reg_offset),
    .reg_shift            (reg_shift),
    .reg_nco              (reg_nco),
    .evt_lane_drop        (sts_dropped),
    .evt_queue_overflow   (queue_overflow),
    .evt_missed           (evt_missed),
    .evt_aborted          (evt_aborted),
    .evt_sent             (evt_sent),
    .evt_turnaround_valid (turnaround_valid),
    .evt_turnaround       (turnaround)
  );

endmodule
