// Signed multiplier in two register stages.
module lane_multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  logic signed [A_WIDTH+B_WIDTH-9:0] upper_product;
  logic signed [A_WIDTH+8:0]         lower_product;
  logic signed [A_WIDTH+B_WIDTH-1:0] upper_shifted;

  // partial products, lower byte of b unsigned
  always_ff @(posedge clk) begin
    upper_product <= a * $signed(b[B_WIDTH-1:8]);
    lower_product <= a * $signed({1'b0, b[7:0]});
  end

  // final sum
  assign upper_shifted = {upper_product, 8'b0};

  always_ff @(posedge clk) begin
    product <= upper_shifted + (A_WIDTH+B_WIDTH)'(lower_product);
  end

endmodule
