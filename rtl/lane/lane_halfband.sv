// Half-band decimation by two and the carrier output registers. Each carrier
// keeps its last 12 odd-numbered mixer samples and 6 even-numbered ones on
// gated clocks, and captures the centre sample z(2j - 10) when z(2j + 1) comes
// in, so the next even sample cannot move it during the pass. After the last carrier of every odd frame one MAC walks the carriers in
// order, 26 cycles each: the centre I and Q at 16384, then the 12 side taps on
// I and Q, with the rounding half loaded alongside the centre term.
module lane_halfband
  import prach_pkg::*;
  import prach_tables_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          test_mode,

  // mixed carrier samples
  input  logic                          mix_valid,
  input  logic [INDEX_BITS-1:0]         mix_carrier,
  input  logic signed [18:0]            mix_i,
  input  logic signed [18:0]            mix_q,

  input  logic [CARRIERS_PER_LANE-1:0]  cfg_enable,

  // carrier output
  output logic [31:0]                   car_data,
  output logic                          car_valid,
  output logic [INDEX_BITS-1:0]         car_index
);

  localparam int SIDE_TAPS = 12;
  localparam int EVEN_DEPTH = 6;
  localparam int TAG_DEPTH = 3;
  localparam logic signed [15:0] CENTRE_COEFF = 16'sd16384;
  localparam logic signed [35:0] ROUND = 36'sd16384;

  logic [CARRIERS_PER_LANE*19-1:0] carrier_operand;

  logic                    last_push;
  logic                    frame_odd;
  logic [SIDE_TAPS-1:0]    odd_filled;
  logic [EVEN_DEPTH-1:0]   even_filled;
  logic                    centre_filled;

  logic                    pass_active;
  logic [INDEX_BITS-1:0]   pass_carrier;
  logic [3:0]              pass_tap;
  logic                    pass_part;
  logic [3:0]              side_tap;
  logic signed [18:0]      operand;
  logic                    operand_filled;
  logic signed [15:0]      coefficient;

  logic signed [18:0]      mac_operand;
  logic signed [15:0]      mac_coefficient;
  logic signed [34:0]      product;
  logic [TAG_DEPTH-1:0]    tag_valid;
  logic [TAG_DEPTH-1:0]    tag_part;
  logic [TAG_DEPTH-1:0]    tag_first;
  logic [TAG_DEPTH-1:0]    tag_last;
  logic [INDEX_BITS-1:0]   tag_carrier [TAG_DEPTH];
  logic signed [35:0]      sum_i;
  logic signed [35:0]      sum_q;
  logic                    output_ready;
  logic [INDEX_BITS-1:0]   output_carrier;

  function automatic logic [15:0] saturate(input logic signed [35:0] value);
    logic signed [20:0] shifted;
    shifted = value[35:15];
    if (shifted > 21'sd32767) begin
      return 16'h7fff;
    end else if (shifted < -21'sd32768) begin
      return 16'h8000;
    end else begin
      return shifted[15:0];
    end
  endfunction

  // frame parity and filled entries
  assign last_push = mix_valid && mix_carrier == INDEX_BITS'(CARRIERS_PER_LANE - 1);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_odd <= 1'b0;
      odd_filled <= '0;
      even_filled <= '0;
      centre_filled <= 1'b0;
    end else if (last_push) begin
      frame_odd <= !frame_odd;
      if (frame_odd) begin
        odd_filled <= {odd_filled[SIDE_TAPS-2:0], 1'b1};
        centre_filled <= even_filled[EVEN_DEPTH-1];
      end else begin
        even_filled <= {even_filled[EVEN_DEPTH-2:0], 1'b1};
      end
    end
  end

  // histories
  for (genvar carrier = 0; carrier < CARRIERS_PER_LANE; carrier++) begin : g_history
    localparam int BASE = 19 * carrier;
    localparam logic [INDEX_BITS-1:0] NUMBER = INDEX_BITS'(carrier);

    logic signed [18:0] history_operand;

    lane_halfband_history u_history (
      .clk       (clk),
      .test_mode (test_mode),
      .push_odd  (mix_valid && mix_carrier == NUMBER && frame_odd),
      .push_even (mix_valid && mix_carrier == NUMBER && !frame_odd),
      .mix_i     (mix_i),
      .mix_q     (mix_q),
      .tap       (pass_tap),
      .part      (pass_part),
      .operand   (history_operand)
    );

    assign carrier_operand[BASE +: 19] = history_operand;
  end

  // pass over the carriers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pass_active <= 1'b0;
      pass_carrier <= '0;
      pass_tap <= '0;
      pass_part <= 1'b0;
    end else if (last_push && frame_odd) begin
      pass_active <= 1'b1;
      pass_carrier <= '0;
      pass_tap <= '0;
      pass_part <= 1'b0;
    end else if (pass_active) begin
      pass_part <= !pass_part;
      if (pass_part) begin
        if (pass_tap == 4'(SIDE_TAPS)) begin
          pass_tap <= '0;
          pass_carrier <= pass_carrier + 1'b1;
          if (pass_carrier == INDEX_BITS'(CARRIERS_PER_LANE - 1)) begin
            pass_active <= 1'b0;
          end
        end else begin
          pass_tap <= pass_tap + 4'd1;
        end
      end
    end
  end

  // operand select, tap 0 is the centre
  assign side_tap = pass_tap - 4'd1;
  assign operand = carrier_operand[19*pass_carrier +: 19];

  always_comb begin
    if (pass_tap == 4'd0) begin
      operand_filled = centre_filled;
      coefficient = CENTRE_COEFF;
    end else begin
      operand_filled = odd_filled[side_tap];
      coefficient = hb_side_coeff(side_tap);
    end
  end

  always_ff @(posedge clk) begin
    if (pass_active && operand_filled) begin
      mac_operand <= operand;
    end else begin
      mac_operand <= '0;
    end
    mac_coefficient <= coefficient;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tag_valid <= '0;
      tag_part <= '0;
      tag_first <= '0;
      tag_last <= '0;
    end else begin
      tag_valid <= {tag_valid[TAG_DEPTH-2:0], pass_active};
      tag_part <= {tag_part[TAG_DEPTH-2:0], pass_part};
      tag_first <= {tag_first[TAG_DEPTH-2:0], pass_tap == 4'd0};
      tag_last <= {tag_last[TAG_DEPTH-2:0], pass_tap == 4'(SIDE_TAPS)};
    end
  end

  always_ff @(posedge clk) begin
    tag_carrier[0] <= pass_carrier;
    for (int index = 1; index < TAG_DEPTH; index++) begin
      tag_carrier[index] <= tag_carrier[index-1];
    end
  end

  // multiply-accumulate
  lane_multiplier #(.A_WIDTH(19), .B_WIDTH(16)) u_mac (
    .clk     (clk),
    .a       (mac_operand),
    .b       (mac_coefficient),
    .product (product)
  );

  always_ff @(posedge clk) begin
    if (tag_valid[TAG_DEPTH-1] && !tag_part[TAG_DEPTH-1]) begin
      sum_i <= (tag_first[TAG_DEPTH-1] ? ROUND : sum_i) + 36'(product);
    end
    if (tag_valid[TAG_DEPTH-1] && tag_part[TAG_DEPTH-1]) begin
      sum_q <= (tag_first[TAG_DEPTH-1] ? ROUND : sum_q) + 36'(product);
    end
  end

  // output registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      output_ready <= 1'b0;
    end else begin
      output_ready <= tag_valid[TAG_DEPTH-1] && tag_part[TAG_DEPTH-1] && tag_last[TAG_DEPTH-1];
    end
  end

  always_ff @(posedge clk) begin
    output_carrier <= tag_carrier[TAG_DEPTH-1];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      car_valid <= 1'b0;
      car_data <= '0;
      car_index <= '0;
    end else begin
      car_valid <= output_ready && cfg_enable[output_carrier];
      if (output_ready) begin
        car_data <= {saturate(sum_i), saturate(sum_q)};
        car_index <= output_carrier;
      end
    end
  end

endmodule
