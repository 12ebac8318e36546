// Occasion state of one carrier. A strobe starts an occasion on an idle
// carrier, or arms one pending start behind a running occasion that ends
// within the new offset. The carrier then skips its offset and collects R
// symbols, and every collected sample becomes one command to its bank. We
// drop an occasion whose symbol 0 reaches sample 128 while the bank is still
// held, but it keeps counting so that later strobes see its true end.
module occasion_carrier
  import prach_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        strobe,
  input  logic        sample_hit,
  input  logic [31:0] sample_data,
  input  logic        lane_reset,
  input  logic        bank_freed,

  // register settings
  input  logic        reg_enable,
  input  logic [2:0]  reg_channel,
  input  logic [3:0]  reg_repeat_m1,
  input  logic [7:0]  reg_offset,
  input  logic [3:0]  reg_shift,
  input  logic [31:0] reg_nco,

  // active settings
  output logic        cfg_enable,
  output logic [2:0]  cfg_channel,
  output logic [31:0] cfg_nco,

  // bank command
  output logic        cmd_write,
  output logic        cmd_add,
  output logic        cmd_discard,
  output logic        cmd_last,
  output logic [7:0]  cmd_address,
  output logic [31:0] cmd_data,

  // occasion end and events
  output logic        end_valid,
  output logic [3:0]  end_shift,
  output logic        evt_missed,
  output logic        evt_aborted
);

  // running occasion
  logic        active;
  logic [7:0]  skip_count;
  logic [3:0]  symbol;
  logic [7:0]  index;
  logic        dropped;
  logic        held;
  logic [3:0]  repeat_m1;
  logic [3:0]  shift;

  // pending start
  logic        pending;
  logic [7:0]  pending_skip;
  logic [3:0]  pending_repeat_m1;
  logic [3:0]  pending_shift;
  logic [2:0]  pending_channel;
  logic [31:0] pending_nco;

  logic        missed_owed;

  // next state
  logic        active_next;
  logic [7:0]  skip_count_next;
  logic [3:0]  symbol_next;
  logic [7:0]  index_next;
  logic        dropped_next;
  logic        held_next;
  logic [3:0]  repeat_m1_next;
  logic [3:0]  shift_next;
  logic        enable_next;
  logic [2:0]  channel_next;
  logic [31:0] nco_next;
  logic        pending_next;
  logic [7:0]  pending_skip_next;
  logic [3:0]  pending_repeat_m1_next;
  logic [3:0]  pending_shift_next;
  logic [2:0]  pending_channel_next;
  logic [31:0] pending_nco_next;
  logic        write_next;
  logic        add_next;
  logic        discard_next;
  logic        last_next;
  logic        end_next;
  logic        aborted_next;
  logic        drop_event;
  logic        reject_event;
  logic [8:0]  strobe_reach;

  always_comb begin
    active_next = active;
    skip_count_next = skip_count;
    symbol_next = symbol;
    index_next = index;
    dropped_next = dropped;
    held_next = held & ~bank_freed;
    repeat_m1_next = repeat_m1;
    shift_next = shift;
    enable_next = cfg_enable;
    channel_next = cfg_channel;
    nco_next = cfg_nco;
    pending_next = pending;
    pending_skip_next = pending_skip;
    pending_repeat_m1_next = pending_repeat_m1;
    pending_shift_next = pending_shift;
    pending_channel_next = pending_channel;
    pending_nco_next = pending_nco;
    write_next = 1'b0;
    add_next = 1'b0;
    discard_next = 1'b0;
    last_next = 1'b0;
    end_next = 1'b0;
    aborted_next = 1'b0;
    drop_event = 1'b0;
    reject_event = 1'b0;
    strobe_reach = '0;

    if (lane_reset && active) begin
      // abort, also clearing any parked samples in the bank
      active_next = 1'b0;
      dropped_next = 1'b0;
      pending_next = 1'b0;
      discard_next = 1'b1;
      aborted_next = 1'b1;
    end else begin
      // sample, counted ahead of a strobe in the same cycle
      if (sample_hit && active) begin
        if (skip_count != 8'd0) begin
          skip_count_next = skip_count - 8'd1;
        end else begin
          if (!dropped) begin
            if (symbol == 4'd0 && index[7] && held) begin
              dropped_next = 1'b1;
              discard_next = 1'b1;
              drop_event = 1'b1;
            end else begin
              write_next = 1'b1;
              add_next = (symbol != 4'd0);
            end
          end

          if (symbol == repeat_m1 && index == 8'd255) begin
            last_next = write_next;
            end_next = write_next;
            held_next = held_next | write_next;
            dropped_next = 1'b0;
            if (pending) begin
              pending_next = 1'b0;
              skip_count_next = pending_skip;
              symbol_next = 4'd0;
              index_next = 8'd0;
              repeat_m1_next = pending_repeat_m1;
              shift_next = pending_shift;
              enable_next = 1'b1;
              channel_next = pending_channel;
              nco_next = pending_nco;
            end else begin
              active_next = 1'b0;
            end
          end else begin
            index_next = index + 8'd1;
            if (index == 8'd255) begin
              symbol_next = symbol + 4'd1;
            end
          end
        end
      end

      // strobe, judged on the state after the sample
      if (strobe) begin
        strobe_reach = {1'b0, reg_offset} + {1'b0, index_next};
        if (!active_next) begin
          enable_next = reg_enable;
          if (reg_enable) begin
            active_next = 1'b1;
            skip_count_next = reg_offset;
            symbol_next = 4'd0;
            index_next = 8'd0;
            dropped_next = 1'b0;
            repeat_m1_next = reg_repeat_m1;
            shift_next = reg_shift;
            channel_next = reg_channel;
            nco_next = reg_nco;
          end
        end else if (reg_enable) begin
          // Only the last symbol can end within an offset of at most 255.
          if (!pending_next && skip_count_next == 8'd0 && symbol_next == repeat_m1_next && strobe_reach[8]) begin
            pending_next = 1'b1;
            pending_skip_next = strobe_reach[7:0];
            pending_repeat_m1_next = reg_repeat_m1;
            pending_shift_next = reg_shift;
            pending_channel_next = reg_channel;
            pending_nco_next = reg_nco;
          end else begin
            reject_event = 1'b1;
          end
        end
      end
    end
  end

  // state registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      skip_count <= '0;
      symbol <= '0;
      index <= '0;
      dropped <= 1'b0;
      held <= 1'b0;
      repeat_m1 <= '0;
      shift <= '0;
      cfg_enable <= 1'b0;
      cfg_channel <= '0;
      cfg_nco <= '0;
      pending <= 1'b0;
    end else begin
      active <= active_next;
      skip_count <= skip_count_next;
      symbol <= symbol_next;
      index <= index_next;
      dropped <= dropped_next;
      held <= held_next;
      repeat_m1 <= repeat_m1_next;
      shift <= shift_next;
      cfg_enable <= enable_next;
      cfg_channel <= channel_next;
      cfg_nco <= nco_next;
      pending <= pending_next;
    end
  end

  // pending settings, used only while pending is set
  always_ff @(posedge clk) begin
    pending_skip <= pending_skip_next;
    pending_repeat_m1 <= pending_repeat_m1_next;
    pending_shift <= pending_shift_next;
    pending_channel <= pending_channel_next;
    pending_nco <= pending_nco_next;
  end

  // bank command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_write <= 1'b0;
      cmd_add <= 1'b0;
      cmd_discard <= 1'b0;
      cmd_last <= 1'b0;
    end else begin
      cmd_write <= write_next;
      cmd_add <= add_next;
      cmd_discard <= discard_next;
      cmd_last <= last_next;
    end
  end

  always_ff @(posedge clk) begin
    if (write_next) begin
      cmd_address <= index;
      cmd_data <= sample_data;
    end
  end

  // A drop and a rejection can fall in one cycle, so the second event is
  // sent a cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_valid <= 1'b0;
      end_shift <= '0;
      evt_missed <= 1'b0;
      evt_aborted <= 1'b0;
      missed_owed <= 1'b0;
    end else begin
      end_valid <= end_next;
      end_shift <= shift;
      evt_missed <= drop_event | reject_event | missed_owed;
      missed_owed <= (drop_event & reject_event) | ((drop_event | reject_event) & missed_owed);
      evt_aborted <= aborted_next;
    end
  end

endmodule
