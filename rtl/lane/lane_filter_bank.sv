// Polyphase filter bank. A popped sample waits in a holding register and then
// shifts into the 96-sample delay line, which runs on a gated clock. The shift
// of every x(8m) starts a frame: the reader walks branches 7 down to 0, two taps
// of one branch a cycle (one from each half of the line) through four
// multipliers, and each branch leaves as one rounded sum v_r.
// Samples keep shifting in while a frame is read, so the read address adds the
// shifts taken since the frame started. A shift waits while it would push an
// unread tap off the end of the line, which never happens at the lane rate.
module lane_filter_bank
  import prach_tables_pkg::*;
(
  input  logic               clk,
  input  logic               reset_n,
  input  logic               test_mode,

  // popped samples
  input  logic [31:0]        fifo_data,
  input  logic               fifo_valid,
  output logic               fifo_pop,

  // branch outputs
  output logic               branch_valid,
  output logic [2:0]         branch_index,
  output logic signed [17:0] branch_i,
  output logic signed [17:0] branch_q
);

  localparam int HALF = 48;
  localparam int LINE_LENGTH = 96;
  localparam logic signed [35:0] ROUND = 36'sd16384;

  logic [31:0]        held_sample;
  logic               held_valid;
  logic               shift;
  logic               shift_allowed;
  logic               frame_start;
  logic               line_clk;
  logic [31:0]        line_near [HALF];
  logic [31:0]        line_far [HALF];
  logic [6:0]         fill;
  logic [2:0]         sample_phase;

  logic               reading;
  logic [2:0]         branch;
  logic [2:0]         pair;
  logic [2:0]         frame_shifts;
  logic [5:0]         offset;
  logic               last_pair;
  logic [2:0]         next_pair;
  logic [2:0]         next_branch;
  logic [5:0]         next_offset;
  logic [6:0]         coeff_index;

  logic [31:0]        tap_near;
  logic [31:0]        tap_far;
  logic signed [15:0] coeff_near;
  logic signed [15:0] coeff_far;
  logic [3:0]         stage_valid;
  logic [3:0]         stage_first;
  logic [3:0]         stage_last;
  logic [2:0]         stage_branch [4];

  logic signed [31:0] near_i_product;
  logic signed [31:0] near_q_product;
  logic signed [31:0] far_i_product;
  logic signed [31:0] far_q_product;
  logic signed [32:0] pair_sum_i;
  logic signed [32:0] pair_sum_q;
  logic signed [35:0] sum_i;
  logic signed [35:0] sum_q;

  // holding register
  assign fifo_pop = fifo_valid && (!held_valid || shift);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_valid <= 1'b0;
    end else if (fifo_pop) begin
      held_valid <= 1'b1;
    end else if (shift) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      held_sample <= fifo_data;
    end
  end

  // shift rule
  always_comb begin
    if (sample_phase == 3'd0) begin
      shift_allowed = !reading;
    end else begin
      shift_allowed = !reading || (frame_shifts <= 3'd7 - branch);
    end
  end

  assign shift = held_valid && shift_allowed;
  assign frame_start = shift && (sample_phase == 3'd0);

  // delay line
  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (test_mode),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_near[0] <= held_sample;
    for (int index = 1; index < HALF; index++) begin
      line_near[index] <= line_near[index-1];
    end
    line_far[0] <= line_near[HALF-1];
    for (int index = 1; index < HALF; index++) begin
      line_far[index] <= line_far[index-1];
    end
  end

  // Entries the line has not filled since reset read as zero, so the line itself needs no reset.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill <= '0;
      sample_phase <= '0;
    end else if (shift) begin
      sample_phase <= sample_phase + 3'd1;
      if (fill != 7'(LINE_LENGTH)) begin
        fill <= fill + 7'd1;
      end
    end
  end

  // reader
  assign last_pair = (pair == 3'd5);
  assign next_pair = last_pair ? 3'd0 : pair + 3'd1;
  assign next_branch = last_pair ? branch - 3'd1 : branch;
  assign next_offset = {3'd5 - next_pair, 3'b000} + 6'(next_branch) + 6'(frame_shifts) + 6'(shift);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reading <= 1'b0;
      branch <= '0;
      pair <= '0;
      frame_shifts <= '0;
      offset <= '0;
    end else if (frame_start) begin
      reading <= 1'b1;
      branch <= 3'd7;
      pair <= 3'd0;
      frame_shifts <= '0;
      offset <= 6'd47;
    end else if (reading) begin
      if (last_pair && branch == 3'd0) begin
        reading <= 1'b0;
      end
      branch <= next_branch;
      pair <= next_pair;
      frame_shifts <= frame_shifts + 3'(shift);
      offset <= next_offset;
    end
  end

  // tap and coefficient registers
  assign coeff_index = {1'b0, 3'd5 - pair, branch};

  always_ff @(posedge clk) begin
    if (7'(offset) < fill) begin
      tap_near <= line_near[offset];
    end else begin
      tap_near <= '0;
    end
    if (7'(offset) + 7'(HALF) < fill) begin
      tap_far <= line_far[offset];
    end else begin
      tap_far <= '0;
    end
    coeff_near <= pfb_coeff(coeff_index);
    coeff_far <= pfb_coeff(coeff_index + 7'(HALF));
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_last <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], reading};
      stage_first <= {stage_first[2:0], reading && pair == 3'd0};
      stage_last <= {stage_last[2:0], reading && last_pair};
    end
  end

  always_ff @(posedge clk) begin
    stage_branch[0] <= branch;
    for (int index = 1; index < 4; index++) begin
      stage_branch[index] <= stage_branch[index-1];
    end
  end

  // multipliers
  lane_multiplier #(.A_WIDTH(16), .B_WIDTH(16)) u_near_i (
    .clk     (clk),
    .a       ($signed(tap_near[31:16])),
    .b       (coeff_near),
    .product (near_i_product)
  );

  lane_multiplier #(.A_WIDTH(16), .B_WIDTH(16)) u_near_q (
    .clk     (clk),
    .a       ($signed(tap_near[15:0])),
    .b       (coeff_near),
    .product (near_q_product)
  );

  lane_multiplier #(.A_WIDTH(16), .B_WIDTH(16)) u_far_i (
    .clk     (clk),
    .a       ($signed(tap_far[31:16])),
    .b       (coeff_far),
    .product (far_i_product)
  );

  lane_multiplier #(.A_WIDTH(16), .B_WIDTH(16)) u_far_q (
    .clk     (clk),
    .a       ($signed(tap_far[15:0])),
    .b       (coeff_far),
    .product (far_q_product)
  );

  // pair sums
  always_ff @(posedge clk) begin
    pair_sum_i <= near_i_product + far_i_product;
    pair_sum_q <= near_q_product + far_q_product;
  end

  // branch accumulators, rounding added with the first pair
  always_ff @(posedge clk) begin
    if (stage_first[3]) begin
      sum_i <= 36'(pair_sum_i) + ROUND;
      sum_q <= 36'(pair_sum_q) + ROUND;
    end else if (stage_valid[3]) begin
      sum_i <= sum_i + 36'(pair_sum_i);
      sum_q <= sum_q + 36'(pair_sum_q);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      branch_valid <= 1'b0;
    end else begin
      branch_valid <= stage_valid[3] && stage_last[3];
    end
  end

  always_ff @(posedge clk) begin
    branch_index <= stage_branch[3];
  end

  assign branch_i = sum_i[32:15];
  assign branch_q = sum_q[32:15];

endmodule
