// Constant rotation scale and NCO fine shift. When the rotation sums of a frame
// are final, the carriers take turns of two cycles each. A turn forms
// y = E + rnd(23170 D, 15) while the quarter-wave table gives the cosine and then
// the sine of the carrier's phase, and two multipliers turn y down by that phase.
// The phase adds its NCO word in the second cycle of the turn, after the lookup.
module lane_nco
  import prach_pkg::*;
  import prach_tables_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset_n,

  // per-carrier rotation sums
  input  logic                                 sums_ready,
  input  logic [CARRIERS_PER_LANE-1:0][20:0]   even_i,
  input  logic [CARRIERS_PER_LANE-1:0][20:0]   even_q,
  input  logic [CARRIERS_PER_LANE-1:0][20:0]   odd_i,
  input  logic [CARRIERS_PER_LANE-1:0][20:0]   odd_q,

  input  logic [CARRIERS_PER_LANE*32-1:0]      cfg_nco_word,

  // mixed carrier samples
  output logic                                 mix_valid,
  output logic [INDEX_BITS-1:0]                mix_carrier,
  output logic signed [18:0]                   mix_i,
  output logic signed [18:0]                   mix_q
);

  localparam int TAG_DEPTH = 6;
  localparam logic signed [35:0] ROUND = 36'sd16384;

  logic                    turn_active;
  logic                    turn_second;
  logic [INDEX_BITS-1:0]   turn_carrier;
  logic [31:0]             phase [CARRIERS_PER_LANE];
  logic [CARRIERS_PER_LANE*32-1:0] nco_word;

  logic [TAG_DEPTH-1:0]    tag_valid;
  logic [TAG_DEPTH-1:0]    tag_second;
  logic [INDEX_BITS-1:0]   tag_carrier [TAG_DEPTH];

  logic signed [20:0]      chosen_even_i;
  logic signed [20:0]      chosen_even_q;
  logic signed [20:0]      chosen_odd_i;
  logic signed [20:0]      chosen_odd_q;
  logic signed [20:0]      even_delay_i [2];
  logic signed [20:0]      even_delay_q [2];
  logic signed [35:0]      upper_i;
  logic signed [35:0]      upper_q;
  logic signed [35:0]      lower_i;
  logic signed [35:0]      lower_q;
  logic signed [35:0]      scaled_i;
  logic signed [35:0]      scaled_q;
  logic signed [21:0]      rounded_i;
  logic signed [21:0]      rounded_q;
  logic signed [18:0]      rotated_i;
  logic signed [18:0]      rotated_q;

  logic [9:0]              table_index;
  logic [8:0]              table_address;
  logic                    table_negative;
  logic [15:0]             table_magnitude;
  logic                    magnitude_negative;
  logic signed [15:0]      trig;

  logic signed [34:0]      product_i;
  logic signed [34:0]      product_q;
  logic signed [35:0]      cosine_term_i;
  logic signed [35:0]      cosine_term_q;
  logic signed [35:0]      mix_sum_i;
  logic signed [35:0]      mix_sum_q;

  // turns
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      turn_active <= 1'b0;
      turn_second <= 1'b0;
      turn_carrier <= '0;
    end else if (sums_ready) begin
      turn_active <= 1'b1;
      turn_second <= 1'b0;
      turn_carrier <= '0;
    end else if (turn_active) begin
      turn_second <= !turn_second;
      if (turn_second) begin
        turn_carrier <= turn_carrier + 1'b1;
        if (turn_carrier == INDEX_BITS'(CARRIERS_PER_LANE - 1)) begin
          turn_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tag_valid <= '0;
      tag_second <= '0;
    end else begin
      tag_valid <= {tag_valid[TAG_DEPTH-2:0], turn_active};
      tag_second <= {tag_second[TAG_DEPTH-2:0], turn_second};
    end
  end

  always_ff @(posedge clk) begin
    tag_carrier[0] <= turn_carrier;
    for (int index = 1; index < TAG_DEPTH; index++) begin
      tag_carrier[index] <= tag_carrier[index-1];
    end
  end

  // The NCO words are registered at the pins, because the settings budget
  // leaves the partition too little of the cycle for a 32-bit add behind them.
  always_ff @(posedge clk) begin
    nco_word <= cfg_nco_word;
  end

  // phase accumulators
  for (genvar carrier = 0; carrier < CARRIERS_PER_LANE; carrier++) begin : g_phase
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        phase[carrier] <= '0;
      end else if (turn_active && turn_second && turn_carrier == carrier) begin
        phase[carrier] <= phase[carrier] + nco_word[32*carrier +: 32];
      end
    end
  end

  // rotation scale: 23170 = 2^14 + 2^12 + 2^11 + 2^9 + 2^7 + 2^1
  always_ff @(posedge clk) begin
    if (turn_active && !turn_second) begin
      chosen_even_i <= even_i[turn_carrier];
      chosen_even_q <= even_q[turn_carrier];
      chosen_odd_i <= odd_i[turn_carrier];
      chosen_odd_q <= odd_q[turn_carrier];
    end
  end

  always_ff @(posedge clk) begin
    upper_i <= (36'(chosen_odd_i) <<< 14) + (36'(chosen_odd_i) <<< 12) + (36'(chosen_odd_i) <<< 11);
    upper_q <= (36'(chosen_odd_q) <<< 14) + (36'(chosen_odd_q) <<< 12) + (36'(chosen_odd_q) <<< 11);
    lower_i <= (36'(chosen_odd_i) <<< 9) + (36'(chosen_odd_i) <<< 7) + (36'(chosen_odd_i) <<< 1) + ROUND;
    lower_q <= (36'(chosen_odd_q) <<< 9) + (36'(chosen_odd_q) <<< 7) + (36'(chosen_odd_q) <<< 1) + ROUND;
    even_delay_i[0] <= chosen_even_i;
    even_delay_q[0] <= chosen_even_q;
  end

  always_ff @(posedge clk) begin
    scaled_i <= upper_i + lower_i;
    scaled_q <= upper_q + lower_q;
    even_delay_i[1] <= even_delay_i[0];
    even_delay_q[1] <= even_delay_q[0];
  end

  assign rounded_i = 22'(even_delay_i[1]) + $signed(scaled_i[35:15]);
  assign rounded_q = 22'(even_delay_q[1]) + $signed(scaled_q[35:15]);

  always_ff @(posedge clk) begin
    rotated_i <= rounded_i[18:0];
    rotated_q <= rounded_q[18:0];
  end

  // quarter-wave lookup, cosine in the first cycle of a turn and sine in the second
  always_ff @(posedge clk) begin
    if (turn_active) begin
      table_index <= phase[turn_carrier][31:22] + (turn_second ? 10'd0 : 10'd256);
    end
  end

  always_ff @(posedge clk) begin
    if (table_index[8]) begin
      table_address <= 9'd256 - {1'b0, table_index[7:0]};
    end else begin
      table_address <= {1'b0, table_index[7:0]};
    end
    table_negative <= table_index[9];
  end

  always_ff @(posedge clk) begin
    table_magnitude <= nco_quarter_sine(table_address);
    magnitude_negative <= table_negative;
  end

  always_ff @(posedge clk) begin
    if (magnitude_negative) begin
      trig <= -$signed(table_magnitude);
    end else begin
      trig <= $signed(table_magnitude);
    end
  end

  // complex multiply
  lane_multiplier #(.A_WIDTH(19), .B_WIDTH(16)) u_mix_i (
    .clk     (clk),
    .a       (rotated_i),
    .b       (trig),
    .product (product_i)
  );

  lane_multiplier #(.A_WIDTH(19), .B_WIDTH(16)) u_mix_q (
    .clk     (clk),
    .a       (rotated_q),
    .b       (trig),
    .product (product_q)
  );

  always_ff @(posedge clk) begin
    if (tag_valid[TAG_DEPTH-1] && !tag_second[TAG_DEPTH-1]) begin
      cosine_term_i <= product_i + ROUND;
      cosine_term_q <= product_q + ROUND;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_valid[TAG_DEPTH-1] && tag_second[TAG_DEPTH-1]) begin
      mix_sum_i <= cosine_term_i + product_q;
      mix_sum_q <= cosine_term_q - product_i;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mix_valid <= 1'b0;
    end else begin
      mix_valid <= tag_valid[TAG_DEPTH-1] && tag_second[TAG_DEPTH-1];
    end
  end

  always_ff @(posedge clk) begin
    mix_carrier <= tag_carrier[TAG_DEPTH-1];
  end

  assign mix_i = mix_sum_i[33:15];
  assign mix_q = mix_sum_q[33:15];

endmodule
