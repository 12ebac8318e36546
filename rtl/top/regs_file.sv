// Settings and status registers in core, served by the core half of the AHB
// handshake. A synchronized request takes the held address and data, the next
// cycle decodes them into registered write enables and read selects, the write
// or the first read stage runs after that, and the acknowledge rises with the
// read data one cycle later and stays high until the request falls.
// Event pulses are registered once, and an event beats a clearing write that
// lands in the same cycle.
module regs_file
  import prach_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n_sync,

  // handshake from fabric
  input  logic                  request,
  input  logic [9:0]            request_word,
  input  logic                  request_write,
  input  logic [31:0]           request_data,
  output logic                  acknowledge,
  output logic [31:0]           acknowledge_data,

  // settings
  output logic [CARRIERS-1:0]   reg_enable,
  output logic [3*CARRIERS-1:0] reg_channel,
  output logic [4*CARRIERS-1:0] reg_repeat_m1,
  output logic [8*CARRIERS-1:0] reg_offset,
  output logic [4*CARRIERS-1:0] reg_shift,
  output logic [32*CARRIERS-1:0] reg_nco,

  // events
  input  logic [LANES-1:0]      evt_lane_drop,
  input  logic [LANES-1:0]      evt_queue_overflow,
  input  logic [CARRIERS-1:0]   evt_missed,
  input  logic [CARRIERS-1:0]   evt_aborted,
  input  logic [CARRIERS-1:0]   evt_sent,
  input  logic                  evt_turnaround_valid,
  input  logic [15:0]           evt_turnaround
);

  // word offsets inside a carrier block
  localparam logic [2:0] SLOT_CTRL = 3'd0;
  localparam logic [2:0] SLOT_NCO = 3'd1;
  localparam logic [2:0] SLOT_MISSCOUNT = 3'd2;
  localparam logic [2:0] SLOT_SENT = 3'd3;
  localparam int BLOCK_SHIFT = $clog2(CARRIER_STRIDE);
  localparam int BLOCK_BITS = 12 - BLOCK_SHIFT;
  localparam logic [BLOCK_BITS-1:0] FIRST_BLOCK = BLOCK_BITS'(REG_CARRIER_BASE >> BLOCK_SHIFT);
  localparam logic [15:0] TURNAROUND_BUDGET = 16'd2500;

  typedef enum logic [2:0] {
    CMD_DRAIN,
    CMD_IDLE,
    CMD_DECODE,
    CMD_EXECUTE,
    CMD_FINISH,
    CMD_ACKNOWLEDGE
  } command_state_t;

  command_state_t command_state;
  logic           request_sync;
  logic [9:0]     command_word;
  logic           command_write;
  logic [31:0]    command_data;
  logic [BLOCK_BITS-1:0] command_block;
  logic [2:0]     command_slot;
  logic [CARRIERS-1:0] carrier_hit;

  logic [CARRIERS-1:0] ctrl_write;
  logic [CARRIERS-1:0] nco_write;
  logic [CARRIERS-1:0] miss_clear;
  logic [CARRIERS-1:0] sent_clear;
  logic [LANES-1:0] dropped_clear;
  logic           status_clear;
  logic           missed_clear;
  logic           aborted_clear;
  logic           turnaround_clear;
  logic [CARRIERS-1:0] read_carrier;
  logic [2:0]     read_slot;

  logic [31:0]    carrier_word [CARRIERS];
  logic [31:0]    carrier_select;
  logic [31:0]    carrier_read;
  logic [31:0]    global_read;

  logic           enable [CARRIERS];
  logic [2:0]     channel [CARRIERS];
  logic [3:0]     repeat_m1 [CARRIERS];
  logic [7:0]     offset [CARRIERS];
  logic [3:0]     shift [CARRIERS];
  logic [3:0]     shift_written [CARRIERS];
  logic [31:0]    nco [CARRIERS];
  logic [15:0]    miss_count [CARRIERS];
  logic [15:0]    sent_count [CARRIERS];
  logic [LANES-1:0] lane_drop;
  logic [LANES-1:0] queue_overflow;
  logic [CARRIERS-1:0] missed;
  logic [CARRIERS-1:0] aborted;
  logic [15:0]    turnaround;
  logic           turnaround_late;
  logic [15:0]    dropped [LANES];

  logic [LANES-1:0] lane_drop_event;
  logic [LANES-1:0] queue_overflow_event;
  logic [CARRIERS-1:0] missed_event;
  logic [CARRIERS-1:0] aborted_event;
  logic [CARRIERS-1:0] sent_event;
  logic           turnaround_event;
  logic [15:0]    turnaround_value;
  logic           turnaround_late_event;

  // The request synchronizer has no clear. A request still high when the core
  // leaves reset must be seen and drained, not taken as a new access.
  sync_2ff #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_sync)
  );

  // command sequence
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      command_state <= CMD_DRAIN;
      acknowledge <= 1'b0;
    end else begin
      case (command_state)
        CMD_DRAIN: begin
          if (!request_sync) begin
            command_state <= CMD_IDLE;
          end
        end

        CMD_IDLE: begin
          if (request_sync) begin
            command_state <= CMD_DECODE;
          end
        end

        CMD_DECODE: begin
          command_state <= CMD_EXECUTE;
        end

        CMD_EXECUTE: begin
          command_state <= CMD_FINISH;
        end

        CMD_FINISH: begin
          command_state <= CMD_ACKNOWLEDGE;
          acknowledge <= 1'b1;
        end

        default: begin
          if (!request_sync) begin
            command_state <= CMD_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // The held address and data are stable while the request is high.
  always_ff @(posedge core_clk) begin
    if (command_state == CMD_IDLE && request_sync) begin
      command_word <= request_word;
      command_write <= request_write;
      command_data <= request_data;
    end
  end

  // decode
  assign command_block = command_word[9:BLOCK_SHIFT-2];
  assign command_slot = command_word[2:0];

  for (genvar c = 0; c < CARRIERS; c++) begin : g_hit
    assign carrier_hit[c] = (command_block == FIRST_BLOCK + BLOCK_BITS'(c));
  end

  // Write enables are registered in the decode cycle and are high for exactly
  // the execute cycle, so no address compare sits in front of the counters.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      ctrl_write <= '0;
      nco_write <= '0;
      miss_clear <= '0;
      sent_clear <= '0;
      dropped_clear <= '0;
      status_clear <= 1'b0;
      missed_clear <= 1'b0;
      aborted_clear <= 1'b0;
      turnaround_clear <= 1'b0;
    end else begin
      ctrl_write <= '0;
      nco_write <= '0;
      miss_clear <= '0;
      sent_clear <= '0;
      dropped_clear <= '0;
      status_clear <= 1'b0;
      missed_clear <= 1'b0;
      aborted_clear <= 1'b0;
      turnaround_clear <= 1'b0;
      if (command_state == CMD_DECODE && command_write) begin
        for (int c = 0; c < CARRIERS; c++) begin
          ctrl_write[c] <= carrier_hit[c] && command_slot == SLOT_CTRL;
          nco_write[c] <= carrier_hit[c] && command_slot == SLOT_NCO;
          miss_clear[c] <= carrier_hit[c] && command_slot == SLOT_MISSCOUNT;
          sent_clear[c] <= carrier_hit[c] && command_slot == SLOT_SENT;
        end
        for (int n = 0; n < LANES; n++) begin
          dropped_clear[n] <= command_word == REG_DROPPED_BASE[11:2] + 10'(n);
        end
        status_clear <= command_word == REG_STATUS[11:2];
        missed_clear <= command_word == REG_MISSED[11:2];
        aborted_clear <= command_word == REG_ABORTED[11:2];
        turnaround_clear <= command_word == REG_TURNAROUND[11:2];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (command_state == CMD_DECODE) begin
      read_carrier <= carrier_hit;
      read_slot <= command_slot;
    end
  end

  // event inputs
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      lane_drop_event <= '0;
      queue_overflow_event <= '0;
      missed_event <= '0;
      aborted_event <= '0;
      sent_event <= '0;
      turnaround_event <= 1'b0;
    end else begin
      lane_drop_event <= evt_lane_drop;
      queue_overflow_event <= evt_queue_overflow;
      missed_event <= evt_missed;
      aborted_event <= evt_aborted;
      sent_event <= evt_sent;
      turnaround_event <= evt_turnaround_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    turnaround_value <= evt_turnaround;
  end

  // late occasion
  assign turnaround_late_event = turnaround_event && turnaround_value > TURNAROUND_BUDGET;

  // per-carrier registers
  for (genvar c = 0; c < CARRIERS; c++) begin : g_carrier
    logic [15:0] miss_base;
    logic [15:0] sent_base;

    assign reg_enable[c] = enable[c];
    assign reg_channel[3*c +: 3] = channel[c];
    assign reg_repeat_m1[4*c +: 4] = repeat_m1[c];
    assign reg_offset[8*c +: 8] = offset[c];
    assign reg_shift[4*c +: 4] = shift[c];
    assign reg_nco[32*c +: 32] = nco[c];

    // settings
    always_ff @(posedge core_clk) begin
      if (!core_rst_n_sync) begin
        enable[c] <= 1'b0;
        channel[c] <= '0;
        repeat_m1[c] <= '0;
        offset[c] <= '0;
        shift[c] <= '0;
        shift_written[c] <= '0;
        nco[c] <= '0;
      end else if (ctrl_write[c]) begin
        enable[c] <= command_data[0];
        channel[c] <= command_data[6:4];
        repeat_m1[c] <= command_data[11:8];
        offset[c] <= command_data[23:16];
        shift_written[c] <= command_data[27:24];
        if (command_data[27:24] > 4'd8) begin
          shift[c] <= 4'd8;
        end else begin
          shift[c] <= command_data[27:24];
        end
      end else if (nco_write[c]) begin
        nco[c] <= command_data;
      end
    end

    // counters
    always_comb begin
      miss_base = miss_count[c];
      if (miss_clear[c]) begin
        miss_base = '0;
      end
      sent_base = sent_count[c];
      if (sent_clear[c]) begin
        sent_base = '0;
      end
    end

    always_ff @(posedge core_clk) begin
      if (!core_rst_n_sync) begin
        miss_count[c] <= '0;
        sent_count[c] <= '0;
      end else begin
        if (missed_event[c] && miss_base != 16'hFFFF) begin
          miss_count[c] <= miss_base + 16'd1;
        end else begin
          miss_count[c] <= miss_base;
        end
        if (sent_event[c]) begin
          sent_count[c] <= sent_base + 16'd1;
        end else begin
          sent_count[c] <= sent_base;
        end
      end
    end

    // read word
    always_comb begin
      carrier_word[c] = '0;
      case (read_slot)
        SLOT_CTRL: begin
          carrier_word[c][0] = enable[c];
          carrier_word[c][6:4] = channel[c];
          carrier_word[c][11:8] = repeat_m1[c];
          carrier_word[c][23:16] = offset[c];
          carrier_word[c][27:24] = shift_written[c];
        end
        SLOT_NCO: carrier_word[c] = nco[c];
        SLOT_MISSCOUNT: carrier_word[c][15:0] = miss_count[c];
        SLOT_SENT: carrier_word[c][15:0] = sent_count[c];
        default: carrier_word[c] = '0;
      endcase
    end
  end

  // sticky status
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      lane_drop <= '0;
      queue_overflow <= '0;
      missed <= '0;
      aborted <= '0;
      turnaround_late <= 1'b0;
    end else begin
      if (status_clear) begin
        lane_drop <= (lane_drop & ~command_data[LANES-1:0]) | lane_drop_event;
        queue_overflow <= (queue_overflow & ~command_data[LANES+3:4]) | queue_overflow_event;
        turnaround_late <= (turnaround_late & ~command_data[8]) | turnaround_late_event;
      end else begin
        lane_drop <= lane_drop | lane_drop_event;
        queue_overflow <= queue_overflow | queue_overflow_event;
        turnaround_late <= turnaround_late | turnaround_late_event;
      end
      if (missed_clear) begin
        missed <= (missed & ~command_data[CARRIERS-1:0]) | missed_event;
      end else begin
        missed <= missed | missed_event;
      end
      if (aborted_clear) begin
        aborted <= (aborted & ~command_data[CARRIERS-1:0]) | aborted_event;
      end else begin
        aborted <= aborted | aborted_event;
      end
    end
  end

  // largest turnaround
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      turnaround <= '0;
    end else if (turnaround_clear) begin
      if (turnaround_event) begin
        turnaround <= turnaround_value;
      end else begin
        turnaround <= '0;
      end
    end else if (turnaround_event && turnaround_value > turnaround) begin
      turnaround <= turnaround_value;
    end
  end

  // Dropped samples. The FIFO and the merge queue of one lane can both lose a
  // sample in one cycle, so the counter may step by two.
  for (genvar n = 0; n < LANES; n++) begin : g_lane
    logic [15:0] dropped_base;
    logic [16:0] dropped_sum;

    always_comb begin
      dropped_base = dropped[n];
      if (dropped_clear[n]) begin
        dropped_base = '0;
      end
      dropped_sum = {1'b0, dropped_base} + 17'(lane_drop_event[n]) + 17'(queue_overflow_event[n]);
    end

    always_ff @(posedge core_clk) begin
      if (!core_rst_n_sync) begin
        dropped[n] <= '0;
      end else if (dropped_sum[16]) begin
        dropped[n] <= 16'hFFFF;
      end else begin
        dropped[n] <= dropped_sum[15:0];
      end
    end
  end

  // read, first stage
  always_comb begin
    carrier_select = '0;
    for (int c = 0; c < CARRIERS; c++) begin
      carrier_select = carrier_select | (carrier_word[c] & {32{read_carrier[c]}});
    end
  end

  always_ff @(posedge core_clk) begin
    if (command_state == CMD_EXECUTE) begin
      carrier_read <= carrier_select;
    end
  end

  always_ff @(posedge core_clk) begin
    if (command_state == CMD_EXECUTE) begin
      global_read <= '0;
      case (command_word)
        REG_ID[11:2]: global_read <= ID_VALUE;
        REG_PARAMS[11:2]: global_read <= {16'd0, 8'(CARRIERS), 8'(CARRIERS_PER_LANE)};
        REG_TURNAROUND[11:2]: global_read <= {16'd0, turnaround};
        REG_STATUS[11:2]: global_read <= 32'({turnaround_late, queue_overflow, lane_drop});
        REG_MISSED[11:2]: global_read <= 32'(missed);
        REG_ABORTED[11:2]: global_read <= 32'(aborted);
        default: begin
          for (int n = 0; n < LANES; n++) begin
            if (command_word == REG_DROPPED_BASE[11:2] + 10'(n)) begin
              global_read <= {16'd0, dropped[n]};
            end
          end
        end
      endcase
    end
  end

  // The read data has no reset, because the fabric side may take it at any
  // time while the acknowledge is seen high, and a core reset then must not
  // change it. It is written only in CMD_FINISH, before the acknowledge rises.
  always_ff @(posedge core_clk) begin
    if (command_state == CMD_FINISH) begin
      if (command_write) begin
        acknowledge_data <= '0;
      end else begin
        acknowledge_data <= carrier_read | global_read;
      end
    end
  end

endmodule
