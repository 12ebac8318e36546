// Lane capture registers and the FIFO that carries samples into core_clk.
// The FIFO has eight entries and Gray-coded pointers. Both pointers sit at zero
// while either side is in reset, and the lane side writes nothing then. The core
// side pops again only after it has seen the lane side's hold rise and fall, so
// a reset pulse shorter than the synchronizer delay cannot release it early
// onto a stale write pointer. A sample lost to a full FIFO flips a toggle that
// becomes one dropped pulse in core.
module lane_crossing (
  // lane side
  input  logic        lane_clk,
  input  logic        lane_run,
  input  logic [31:0] lane_iq,
  input  logic        lane_valid,

  // core side
  input  logic        core_clk,
  input  logic        reset_n,
  input  logic        fifo_pop,
  output logic [31:0] fifo_data,
  output logic        fifo_valid,
  output logic        dropped
);

  typedef enum logic [1:0] {
    LINK_WAIT_HOLD,
    LINK_WAIT_RELEASE,
    LINK_RUN
  } link_state_t;

  logic [31:0] capture_iq;
  logic        capture_valid;
  logic [31:0] entry [8];
  logic [3:0]  write_pointer;
  logic [3:0]  write_next;
  logic [3:0]  write_gray;
  logic [3:0]  read_gray_lane;
  logic        fifo_full;
  logic        write_entry;
  logic        drop_toggle;
  logic        lane_hold;

  logic [3:0]  read_pointer;
  logic [3:0]  read_next;
  logic [3:0]  read_gray;
  logic [3:0]  write_gray_core;
  logic        lane_hold_core;
  logic        drop_toggle_core;
  logic        drop_seen;
  link_state_t link_state;

  // capture
  always_ff @(posedge lane_clk) begin
    capture_iq <= lane_iq;
  end

  always_ff @(posedge lane_clk) begin
    if (!lane_run) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= lane_valid;
    end
  end

  // write side
  // The synchronizers here are never cleared. An asynchronous clear would show
  // the other side a moved pointer before its own synchronous reset has stopped it.
  sync_2ff #(.WIDTH(4)) u_read_sync (
    .clk   (lane_clk),
    .rst_n (1'b1),
    .d     (read_gray),
    .q     (read_gray_lane)
  );

  assign fifo_full = (write_gray == {~read_gray_lane[3:2], read_gray_lane[1:0]});
  assign write_entry = lane_run & capture_valid & ~fifo_full;
  assign write_next = write_pointer + 4'd1;

  always_ff @(posedge lane_clk) begin
    if (!lane_run) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_entry) begin
      write_pointer <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  always_ff @(posedge lane_clk) begin
    if (write_entry) begin
      entry[write_pointer[2:0]] <= capture_iq;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (!lane_run) begin
      drop_toggle <= 1'b0;
    end else if (capture_valid && fifo_full) begin
      drop_toggle <= ~drop_toggle;
    end
  end

  always_ff @(posedge lane_clk) begin
    lane_hold <= ~lane_run;
  end

  // read side
  sync_2ff #(.WIDTH(4)) u_write_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  sync_2ff u_hold_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (lane_hold),
    .q     (lane_hold_core)
  );

  sync_2ff u_drop_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (drop_toggle),
    .q     (drop_toggle_core)
  );

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      link_state <= LINK_WAIT_HOLD;
    end else begin
      case (link_state)
        LINK_WAIT_HOLD: begin
          if (lane_hold_core) begin
            link_state <= LINK_WAIT_RELEASE;
          end
        end
        LINK_WAIT_RELEASE: begin
          if (!lane_hold_core) begin
            link_state <= LINK_RUN;
          end
        end
        default: begin
          if (lane_hold_core) begin
            link_state <= LINK_WAIT_RELEASE;
          end
        end
      endcase
    end
  end

  assign fifo_valid = (link_state == LINK_RUN) && (read_gray != write_gray_core);
  assign fifo_data = entry[read_pointer[2:0]];
  assign read_next = read_pointer + 4'd1;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (fifo_pop) begin
      read_pointer <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  // dropped samples
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      drop_seen <= 1'b0;
      dropped <= 1'b0;
    end else begin
      drop_seen <= drop_toggle_core;
      dropped <= (link_state == LINK_RUN) && (drop_toggle_core != drop_seen);
    end
  end

endmodule
