// Half-band sample history of one carrier, on two gated clocks.
module lane_halfband_history (
  input  logic               clk,
  input  logic               test_mode,
  input  logic               push_odd,
  input  logic               push_even,
  input  logic signed [18:0] mix_i,
  input  logic signed [18:0] mix_q,

  // tap 0 is the centre sample, taps 1 to 12 the odd samples from the newest
  input  logic [3:0]         tap,
  input  logic               part,
  output logic signed [18:0] operand
);

  localparam int SIDE_TAPS = 12;
  localparam int EVEN_DEPTH = 6;

  logic               odd_clk;
  logic               even_clk;
  logic signed [18:0] odd_i [SIDE_TAPS];
  logic signed [18:0] odd_q [SIDE_TAPS];
  logic signed [18:0] even_i [EVEN_DEPTH];
  logic signed [18:0] even_q [EVEN_DEPTH];
  logic signed [18:0] centre_i;
  logic signed [18:0] centre_q;
  logic [3:0]         side_tap;

  clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (push_odd),
    .test_enable (test_mode),
    .gated_clk   (odd_clk)
  );

  clock_gate u_even_gate (
    .clk         (clk),
    .enable      (push_even),
    .test_enable (test_mode),
    .gated_clk   (even_clk)
  );

  // z(2j - 10) is the oldest even sample when z(2j + 1) arrives
  always_ff @(posedge odd_clk) begin
    odd_i[0] <= mix_i;
    odd_q[0] <= mix_q;
    for (int index = 1; index < SIDE_TAPS; index++) begin
      odd_i[index] <= odd_i[index-1];
      odd_q[index] <= odd_q[index-1];
    end
    centre_i <= even_i[EVEN_DEPTH-1];
    centre_q <= even_q[EVEN_DEPTH-1];
  end

  always_ff @(posedge even_clk) begin
    even_i[0] <= mix_i;
    even_q[0] <= mix_q;
    for (int index = 1; index < EVEN_DEPTH; index++) begin
      even_i[index] <= even_i[index-1];
      even_q[index] <= even_q[index-1];
    end
  end

  // tap select
  assign side_tap = tap - 4'd1;

  always_comb begin
    if (tap == 4'd0) begin
      operand = part ? centre_q : centre_i;
    end else begin
      operand = part ? odd_q[side_tap] : odd_i[side_tap];
    end
  end

endmodule
