// Occasion control of all carriers and the queue of held banks.
module occasion_control
  import prach_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        symbol_strobe,
  input  logic                        sample_valid,
  input  logic [CARRIER_BITS-1:0]     sample_carrier,
  input  logic [31:0]                 sample_data,
  input  logic [LANES-1:0]            lane_reset,

  // register settings
  input  logic [CARRIERS-1:0]         reg_enable,
  input  logic [3*CARRIERS-1:0]       reg_channel,
  input  logic [4*CARRIERS-1:0]       reg_repeat_m1,
  input  logic [8*CARRIERS-1:0]       reg_offset,
  input  logic [4*CARRIERS-1:0]       reg_shift,
  input  logic [32*CARRIERS-1:0]      reg_nco,

  // active settings to the lanes
  output logic [CARRIERS-1:0]         cfg_enable,
  output logic [3*CARRIERS-1:0]       cfg_channel,
  output logic [32*CARRIERS-1:0]      cfg_nco,

  // bank commands
  output logic [CARRIERS-1:0]         cmd_write,
  output logic [CARRIERS-1:0]         cmd_add,
  output logic [CARRIERS-1:0]         cmd_discard,
  output logic [CARRIERS-1:0]         cmd_last,
  output logic [8*CARRIERS-1:0]       cmd_address,
  output logic [32*CARRIERS-1:0]      cmd_data,
  input  logic [CARRIERS-1:0]         bank_freed,

  // transform jobs
  output logic                        job_valid,
  output logic [CARRIER_BITS-1:0]     job_carrier,
  output logic [3:0]                  job_shift,
  input  logic                        job_take,
  input  logic                        occasion_sent,
  input  logic [CARRIER_BITS-1:0]     sent_carrier,

  // events
  output logic [CARRIERS-1:0]         evt_missed,
  output logic [CARRIERS-1:0]         evt_aborted,
  output logic [CARRIERS-1:0]         evt_sent
);

  logic [1:0]              strobe_delay;
  logic [LANES-1:0]        lane_reset_q;
  logic [CARRIERS-1:0]     end_valid;
  logic [4*CARRIERS-1:0]   end_shift;

  // The strobe is delayed by the merge latency of a sample that finds its
  // queue empty, so a car_valid and a strobe in one cycle also meet here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_delay <= '0;
      lane_reset_q <= '0;
    end else begin
      strobe_delay <= {strobe_delay[0], symbol_strobe};
      lane_reset_q <= lane_reset;
    end
  end

  // carriers
  for (genvar carrier = 0; carrier < CARRIERS; carrier++) begin : g_carrier
    occasion_carrier u_carrier (
      .clk           (clk),
      .rst_n         (rst_n),
      .strobe        (strobe_delay[1]),
      .sample_hit    (sample_valid && sample_carrier == CARRIER_BITS'(carrier)),
      .sample_data   (sample_data),
      .lane_reset    (lane_reset_q[carrier / CARRIERS_PER_LANE]),
      .bank_freed    (bank_freed[carrier]),
      .reg_enable    (reg_enable[carrier]),
      .reg_channel   (reg_channel[3*carrier +: 3]),
      .reg_repeat_m1 (reg_repeat_m1[4*carrier +: 4]),
      .reg_offset    (reg_offset[8*carrier +: 8]),
      .reg_shift     (reg_shift[4*carrier +: 4]),
      .reg_nco       (reg_nco[32*carrier +: 32]),
      .cfg_enable    (cfg_enable[carrier]),
      .cfg_channel   (cfg_channel[3*carrier +: 3]),
      .cfg_nco       (cfg_nco[32*carrier +: 32]),
      .cmd_write     (cmd_write[carrier]),
      .cmd_add       (cmd_add[carrier]),
      .cmd_discard   (cmd_discard[carrier]),
      .cmd_last      (cmd_last[carrier]),
      .cmd_address   (cmd_address[8*carrier +: 8]),
      .cmd_data      (cmd_data[32*carrier +: 32]),
      .end_valid     (end_valid[carrier]),
      .end_shift     (end_shift[4*carrier +: 4]),
      .evt_missed    (evt_missed[carrier]),
      .evt_aborted   (evt_aborted[carrier])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        evt_sent[carrier] <= 1'b0;
      end else begin
        evt_sent[carrier] <= occasion_sent && sent_carrier == CARRIER_BITS'(carrier);
      end
    end
  end

  // held banks
  occasion_queue u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .end_valid   (end_valid),
    .end_shift   (end_shift),
    .job_valid   (job_valid),
    .job_carrier (job_carrier),
    .job_shift   (job_shift),
    .job_take    (job_take)
  );

endmodule
