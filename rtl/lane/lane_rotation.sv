// Carrier rotation behind the filter bank branches. Each branch output v_r is
// prepared once in every sign and pairing the phases need, then each carrier
// adds its rotated term into E (even phase index q = k r mod 8) or D (odd q).
// Every carrier's channel index is taken once a frame, when branch 2 arrives,
// so branches 7 to 3 are held until then and added in the five idle cycles
// that follow. The sums are final, and sums_ready is high, in the cycle after
// branch 0 has been added, as without the hold.
module lane_rotation
  import prach_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset_n,

  // branch outputs
  input  logic                                 branch_valid,
  input  logic [2:0]                           branch_index,
  input  logic signed [17:0]                   branch_i,
  input  logic signed [17:0]                   branch_q,

  input  logic [CARRIERS_PER_LANE*3-1:0]       cfg_channel,

  // per-carrier sums
  output logic                                 sums_ready,
  output logic [CARRIERS_PER_LANE-1:0][20:0]   even_i,
  output logic [CARRIERS_PER_LANE-1:0][20:0]   even_q,
  output logic [CARRIERS_PER_LANE-1:0][20:0]   odd_i,
  output logic [CARRIERS_PER_LANE-1:0][20:0]   odd_q
);

  localparam logic [2:0] TAKE_BRANCH = 3'd2;
  localparam int HELD = 5;

  logic signed [17:0] held_i [HELD];
  logic signed [17:0] held_q [HELD];
  logic               take;
  logic               replay;
  logic [2:0]         replay_index;
  logic [CARRIERS_PER_LANE*3-1:0] frame_channel;
  logic [CARRIERS_PER_LANE*3-1:0] channel;
  logic               feed_valid;
  logic [2:0]         feed_index;
  logic signed [17:0] feed_i;
  logic signed [17:0] feed_q;

  logic               prep_valid;
  logic               prep_first;
  logic               prep_last;
  logic signed [18:0] plus_i;
  logic signed [18:0] plus_q;
  logic signed [18:0] minus_i;
  logic signed [18:0] minus_q;
  logic signed [18:0] plus_sum;
  logic signed [18:0] minus_sum;
  logic signed [18:0] plus_difference;
  logic signed [18:0] minus_difference;
  logic [2:0]         phase_index [CARRIERS_PER_LANE];

  // held branches
  always_ff @(posedge clk) begin
    if (branch_valid && branch_index > TAKE_BRANCH) begin
      held_i[branch_index - 3'd3] <= branch_i;
      held_q[branch_index - 3'd3] <= branch_q;
    end
  end

  // The channel index is taken late in the frame, because at three carriers
  // the last carrier's output of frame 2n + 1 leaves the partition after
  // frame 2n + 3 has begun, and a change made before it leaves must reach the
  // whole of frame 2n + 3.
  assign take = branch_valid && branch_index == TAKE_BRANCH;

  always_ff @(posedge clk) begin
    if (take) begin
      frame_channel <= cfg_channel;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      replay <= 1'b0;
      replay_index <= '0;
    end else if (take) begin
      replay <= 1'b1;
      replay_index <= 3'd7;
    end else if (replay) begin
      replay <= replay_index != 3'd3;
      replay_index <= replay_index - 3'd1;
    end
  end

  // branches 2 to 0 as they arrive, then the held ones
  assign feed_valid = (branch_valid && branch_index <= TAKE_BRANCH) || replay;
  assign feed_index = replay ? replay_index : branch_index;
  assign feed_i = replay ? held_i[replay_index - 3'd3] : branch_i;
  assign feed_q = replay ? held_q[replay_index - 3'd3] : branch_q;
  assign channel = take ? cfg_channel : frame_channel;

  // prepared branch
  always_ff @(posedge clk) begin
    if (feed_valid) begin
      plus_i <= 19'(feed_i);
      plus_q <= 19'(feed_q);
      minus_i <= -19'(feed_i);
      minus_q <= -19'(feed_q);
      plus_sum <= 19'(feed_i) + 19'(feed_q);
      minus_sum <= -19'(feed_i) - 19'(feed_q);
      plus_difference <= 19'(feed_i) - 19'(feed_q);
      minus_difference <= 19'(feed_q) - 19'(feed_i);
    end
  end

  always_ff @(posedge clk) begin
    for (int carrier = 0; carrier < CARRIERS_PER_LANE; carrier++) begin
      if (feed_valid) begin
        phase_index[carrier] <= 3'(channel[3*carrier +: 3] * feed_index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      prep_valid <= 1'b0;
      prep_first <= 1'b0;
      prep_last <= 1'b0;
      sums_ready <= 1'b0;
    end else begin
      prep_valid <= feed_valid;
      prep_first <= take;
      prep_last <= feed_valid && !replay && branch_index == 3'd0;
      sums_ready <= prep_valid && prep_last;
    end
  end

  // per-carrier sums
  for (genvar carrier = 0; carrier < CARRIERS_PER_LANE; carrier++) begin : g_carrier
    logic signed [18:0] term_i;
    logic signed [18:0] term_q;
    logic signed [20:0] even_term_i;
    logic signed [20:0] even_term_q;
    logic signed [20:0] odd_term_i;
    logic signed [20:0] odd_term_q;

    // v times exp(+j 2 pi q / 8), odd q without the factor 1/sqrt(2)
    always_comb begin
      case (phase_index[carrier])
        3'd0: begin
          term_i = plus_i;
          term_q = plus_q;
        end
        3'd1: begin
          term_i = plus_difference;
          term_q = plus_sum;
        end
        3'd2: begin
          term_i = minus_q;
          term_q = plus_i;
        end
        3'd3: begin
          term_i = minus_sum;
          term_q = plus_difference;
        end
        3'd4: begin
          term_i = minus_i;
          term_q = minus_q;
        end
        3'd5: begin
          term_i = minus_difference;
          term_q = minus_sum;
        end
        3'd6: begin
          term_i = plus_q;
          term_q = minus_i;
        end
        default: begin
          term_i = plus_sum;
          term_q = minus_difference;
        end
      endcase
    end

    assign even_term_i = phase_index[carrier][0] ? 21'sd0 : 21'(term_i);
    assign even_term_q = phase_index[carrier][0] ? 21'sd0 : 21'(term_q);
    assign odd_term_i = phase_index[carrier][0] ? 21'(term_i) : 21'sd0;
    assign odd_term_q = phase_index[carrier][0] ? 21'(term_q) : 21'sd0;

    always_ff @(posedge clk) begin
      if (prep_valid) begin
        if (prep_first) begin
          even_i[carrier] <= even_term_i;
          even_q[carrier] <= even_term_q;
          odd_i[carrier] <= odd_term_i;
          odd_q[carrier] <= odd_term_q;
        end else begin
          even_i[carrier] <= $signed(even_i[carrier]) + even_term_i;
          even_q[carrier] <= $signed(even_q[carrier]) + even_term_q;
          odd_i[carrier] <= $signed(odd_i[carrier]) + odd_term_i;
          odd_q[carrier] <= $signed(odd_q[carrier]) + odd_term_q;
        end
      end
    end
  end

endmodule
