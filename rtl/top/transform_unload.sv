// Unload of the finished transform from W1 and the formatter port. We read
// the 139 bins in subcarrier order against credits for a six-entry queue,
// scale each bin by the job's output shift on the way in, and hand the queue
// to a two-entry skid buffer whose registers drive the port. The credits
// cover the SRAM read and the scaling, so bins flow at one a cycle while
// fmt_ready is high, and fmt_ready only reaches the skid buffer's flops.
module transform_unload
  import prach_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // job from the last stage
  input  logic        start,
  input  logic [3:0]  start_carrier,
  input  logic [3:0]  start_shift,
  input  logic [15:0] start_elapsed,
  output logic        active,
  output logic        reads_done,

  // W1 read, loaded into the SRAM pins by the caller
  output logic        read,
  output logic [7:0]  read_address,
  input  logic [47:0] read_data,

  // formatter port
  output logic [31:0] fmt_data,
  output logic        fmt_valid,
  output logic        fmt_first,
  output logic        fmt_last,
  output logic [3:0]  fmt_carrier,
  input  logic        fmt_ready,

  // occasion sent
  output logic        occasion_sent,
  output logic [3:0]  sent_carrier,
  output logic        turnaround_valid,
  output logic [15:0] turnaround
);

  localparam int QUEUE_DEPTH = 6;
  localparam logic [7:0] LAST_COUNT = 8'(BINS);

  logic [7:0]  issue_count;
  logic [2:0]  credit;
  logic [3:0]  drop;
  logic [3:0]  carrier;
  logic [15:0] elapsed;
  logic        pop;
  logic        last_taken;

  assign reads_done = issue_count == LAST_COUNT;
  assign read = active & ~reads_done & (credit != 3'd0);
  assign read_address = issue_count + 8'(FIRST_BIN);
  assign last_taken = fmt_valid & fmt_ready & fmt_last;

  // job
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      issue_count <= LAST_COUNT;
      carrier <= 4'd0;
      drop <= 4'd0;
      elapsed <= 16'd0;
    end else if (start) begin
      active <= 1'b1;
      issue_count <= 8'd0;
      carrier <= start_carrier;
      drop <= (start_shift > 4'd8) ? 4'd0 : 4'd8 - start_shift;
      elapsed <= start_elapsed;
    end else begin
      if (last_taken) begin
        active <= 1'b0;
      end
      if (read) begin
        issue_count <= issue_count + 8'd1;
      end
      if (active && elapsed != 16'hffff) begin
        elapsed <= elapsed + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 3'(QUEUE_DEPTH);
    end else if (read && !pop) begin
      credit <= credit - 3'd1;
    end else if (pop && !read) begin
      credit <= credit + 3'd1;
    end
  end

  // read pipeline
  logic read_pins;
  logic read_late;
  logic data_valid;
  logic [1:0] flags_pins;
  logic [1:0] flags_late;
  logic [1:0] data_flags;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pins <= 1'b0;
      read_late <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      read_pins <= read;
      read_late <= read_pins;
      data_valid <= read_late;
    end
  end

  always_ff @(posedge clk) begin
    flags_pins <= {issue_count == LAST_COUNT - 8'd1, issue_count == 8'd0};
    flags_late <= flags_pins;
    data_flags <= flags_late;
  end

  // Scaling by 2^-drop with rounding is done on twice the word, so that a
  // drop of zero passes the word through the same adder unchanged. The shift
  // and the rounding take a cycle each.
  logic signed [24:0] shifted_i;
  logic signed [24:0] shifted_q;
  logic               shifted_valid;
  logic [1:0]         shifted_flags;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shifted_valid <= 1'b0;
    end else begin
      shifted_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      shifted_i <= $signed({read_data[23:0], 1'b0}) >>> drop;
      shifted_q <= $signed({read_data[47:24], 1'b0}) >>> drop;
      shifted_flags <= data_flags;
    end
  end

  function automatic logic [15:0] round_saturate(input logic signed [24:0] shifted);
    logic signed [24:0] rounded;
    rounded = (shifted + 25'sd1) >>> 1;
    if (rounded > 25'sd32767) begin
      round_saturate = 16'h7fff;
    end else if (rounded < -25'sd32768) begin
      round_saturate = 16'h8000;
    end else begin
      round_saturate = rounded[15:0];
    end
  endfunction

  logic [31:0] scaled;

  assign scaled = {round_saturate(shifted_i), round_saturate(shifted_q)};

  // queue
  logic [33:0] queue_entry [QUEUE_DEPTH];
  logic [2:0]  queue_write;
  logic [2:0]  queue_read;
  logic [2:0]  queue_count;
  logic [33:0] queue_head;

  assign queue_head = queue_entry[queue_read];

  always_ff @(posedge clk) begin
    if (shifted_valid) begin
      queue_entry[queue_write] <= {shifted_flags, scaled};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 3'd0;
      queue_read <= 3'd0;
      queue_count <= 3'd0;
    end else begin
      if (shifted_valid) begin
        queue_write <= (queue_write == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_write + 3'd1;
      end
      if (pop) begin
        queue_read <= (queue_read == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_read + 3'd1;
      end
      if (shifted_valid && !pop) begin
        queue_count <= queue_count + 3'd1;
      end else if (pop && !shifted_valid) begin
        queue_count <= queue_count - 3'd1;
      end
    end
  end

  // skid buffer
  logic        skid_valid;
  logic [33:0] skid_entry;
  logic        output_free;

  assign pop = (queue_count != 3'd0) & ~skid_valid;
  assign output_free = ~fmt_valid | fmt_ready;

  always_ff @(posedge clk) begin
    if (pop) begin
      skid_entry <= queue_head;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      fmt_valid <= 1'b0;
      fmt_first <= 1'b0;
      fmt_last <= 1'b0;
    end else if (output_free) begin
      skid_valid <= 1'b0;
      fmt_valid <= skid_valid | pop;
      if (skid_valid) begin
        fmt_first <= skid_entry[32];
        fmt_last <= skid_entry[33];
      end else begin
        fmt_first <= pop & queue_head[32];
        fmt_last <= pop & queue_head[33];
      end
    end else if (pop) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free && skid_valid) begin
      fmt_data <= skid_entry[31:0];
    end else if (output_free && pop) begin
      fmt_data <= queue_head[31:0];
    end
  end

  assign fmt_carrier = carrier;
  assign sent_carrier = carrier;

  // occasion sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occasion_sent <= 1'b0;
      turnaround_valid <= 1'b0;
      turnaround <= 16'd0;
    end else begin
      occasion_sent <= last_taken;
      turnaround_valid <= last_taken;
      if (fmt_valid && fmt_last) begin
        turnaround <= elapsed;
      end
    end
  end

endmodule
