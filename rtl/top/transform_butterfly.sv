// Radix-2 DIF butterfly of the transform with its twiddle table.
module transform_butterfly
  import prach_tables_pkg::*;
(
  input  logic        clk,
  input  logic [3:0]  stage,
  input  logic [6:0]  pair,
  input  logic        load_a,
  input  logic        load_b,
  input  logic        multiply_real,
  input  logic        multiply_imag,
  input  logic        sum_imag,
  input  logic [47:0] word,
  output logic [47:0] sum_word,
  output logic [47:0] product_word
);

  logic signed [23:0] a_i;
  logic signed [23:0] a_q;
  logic signed [23:0] b_i;
  logic signed [23:0] b_q;
  logic signed [15:0] cos_value;
  logic signed [15:0] sin_value;
  logic [6:0]         twiddle_index;

  assign b_i = word[23:0];
  assign b_q = word[47:24];

  // first word
  always_ff @(posedge clk) begin
    if (load_a) begin
      a_i <= word[23:0];
      a_q <= word[47:24];
    end
  end

  // sum, difference and twiddle
  logic signed [24:0] sum_wide_i;
  logic signed [24:0] sum_wide_q;
  logic signed [23:0] sum_i;
  logic signed [23:0] sum_q;
  logic signed [25:0] cos_operand;
  logic signed [25:0] sin_operand;

  assign sum_wide_i = a_i + b_i + 25'sd1;
  assign sum_wide_q = a_q + b_q + 25'sd1;
  assign twiddle_index = pair << (stage - 4'd1);

  // A pair comes at most every other cycle, so one pair of multipliers
  // serves both parts, dI Wc + dQ Ws in the first cycle and dQ Wc + (-dI) Ws
  // in the second. The operands are swapped and negated in their registers,
  // which keeps muxes off the multiplier inputs. They are 26 bits wide
  // because -dI can reach 2^24.
  always_ff @(posedge clk) begin
    if (load_b) begin
      sum_i <= sum_wide_i[24:1];
      sum_q <= sum_wide_q[24:1];
      cos_operand <= 26'(a_i) - 26'(b_i);
      sin_operand <= 26'(a_q) - 26'(b_q);
      cos_value <= twiddle_cos(twiddle_index);
      sin_value <= twiddle_sin(twiddle_index);
    end else if (multiply_real) begin
      cos_operand <= sin_operand;
      sin_operand <= -cos_operand;
    end
  end

  // The twiddle is cut into four digits of four bits, the top one signed, so
  // that each product is 26 x 5 and fits one cycle without retiming.
  logic signed [4:0]  cos_digit [4];
  logic signed [4:0]  sin_digit [4];

  always_comb begin
    for (int digit = 0; digit < 3; digit++) begin
      cos_digit[digit] = {1'b0, cos_value[4*digit +: 4]};
      sin_digit[digit] = {1'b0, sin_value[4*digit +: 4]};
    end
    cos_digit[3] = {cos_value[15], cos_value[15:12]};
    sin_digit[3] = {sin_value[15], sin_value[15:12]};
  end

  // digit products
  logic signed [29:0] cos_product [4];
  logic signed [29:0] sin_product [4];
  logic [47:0]        sum_hold;

  always_ff @(posedge clk) begin
    if (multiply_real || multiply_imag) begin
      for (int digit = 0; digit < 4; digit++) begin
        cos_product[digit] <= cos_operand * cos_digit[digit];
        sin_product[digit] <= sin_operand * sin_digit[digit];
      end
    end
    if (multiply_real) begin
      sum_hold <= {sum_q, sum_i};
    end
  end

  // byte sums, rounding constant in the low byte
  logic signed [33:0] partial_high;
  logic signed [34:0] partial_low;

  always_ff @(posedge clk) begin
    if (multiply_imag || sum_imag) begin
      partial_high <= (34'(cos_product[3]) <<< 4) + 34'(cos_product[2]) + (34'(sin_product[3]) <<< 4) + 34'(sin_product[2]);
      partial_low <= (35'(cos_product[1]) <<< 4) + 35'(cos_product[0]) + (35'(sin_product[1]) <<< 4) + 35'(sin_product[0]) + 35'sd32768;
    end
  end

  // final sum, real part held for the imaginary one
  logic signed [41:0] full;
  logic signed [23:0] real_hold;

  assign full = (42'(partial_high) <<< 8) + 42'(partial_low);

  always_ff @(posedge clk) begin
    if (sum_imag) begin
      real_hold <= full[39:16];
    end
  end

  assign sum_word = sum_hold;
  assign product_word = {full[39:16], real_hold};

endmodule
