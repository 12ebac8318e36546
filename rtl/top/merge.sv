// Merge of the four lanes' carrier buses into one sample stream. Each lane
// feeds a short queue, because car_valid has no ready and lanes at one rate
// can deliver in the same cycle, and a round-robin arbiter takes one sample
// a cycle, starting from the lane after the last one served.
module merge
  import prach_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [LANES*32-1:0]           car_data,
  input  logic [LANES-1:0]              car_valid,
  input  logic [LANES*INDEX_BITS-1:0]   car_index,

  output logic                          sample_valid,
  output logic [CARRIER_BITS-1:0]       sample_carrier,
  output logic [31:0]                   sample_data,
  output logic [LANES-1:0]              queue_overflow
);

  logic [LANES-1:0]      head_valid;
  logic [31:0]           head_data [LANES];
  logic [INDEX_BITS-1:0] head_index [LANES];
  logic [LANES-1:0]      grant;
  logic [1:0]            last_lane;
  logic [1:0]            grant_lane;
  logic                  grant_valid;

  // lane queues
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    merge_queue u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .car_data   (car_data[32*lane +: 32]),
      .car_valid  (car_valid[lane]),
      .car_index  (car_index[INDEX_BITS*lane +: INDEX_BITS]),
      .pop        (grant[lane]),
      .head_valid (head_valid[lane]),
      .head_data  (head_data[lane]),
      .head_index (head_index[lane]),
      .overflow   (queue_overflow[lane])
    );
  end

  // round robin
  always_comb begin
    logic [1:0] lane;

    grant = '0;
    grant_lane = last_lane;
    grant_valid = 1'b0;
    for (int step = 1; step <= LANES; step++) begin
      lane = last_lane + 2'(step);
      if (!grant_valid && head_valid[lane]) begin
        grant[lane] = 1'b1;
        grant_lane = lane;
        grant_valid = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_lane <= '0;
      sample_valid <= 1'b0;
      sample_carrier <= '0;
    end else begin
      last_lane <= grant_lane;
      sample_valid <= grant_valid;
      if (grant_valid) begin
        sample_carrier <= CARRIER_BITS'(grant_lane * CARRIERS_PER_LANE) + CARRIER_BITS'(head_index[grant_lane]);
      end
    end
  end

  // merged sample
  always_ff @(posedge clk) begin
    if (grant_valid) begin
      sample_data <= head_data[grant_lane];
    end
  end

endmodule
