// Carrier sample queue of one lane ahead of the merge arbiter.
module merge_queue
  import prach_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [31:0]           car_data,
  input  logic                  car_valid,
  input  logic [INDEX_BITS-1:0] car_index,

  input  logic                  pop,
  output logic                  head_valid,
  output logic [31:0]           head_data,
  output logic [INDEX_BITS-1:0] head_index,
  output logic                  overflow
);

  localparam int DEPTH = CARRIERS_PER_LANE;

  logic [DEPTH-1:0]      entry_valid;
  logic [DEPTH-1:0]      shifted_valid;
  logic [31:0]           entry_data [DEPTH];
  logic [INDEX_BITS-1:0] entry_index [DEPTH];
  logic                  full;
  logic                  push;

  // A pop in the same cycle frees a slot for the incoming sample.
  assign full = entry_valid[DEPTH-1] & ~pop;
  assign push = car_valid & ~full;
  assign shifted_valid = pop ? (entry_valid >> 1) : entry_valid;

  // entries, head in slot 0
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic load;

    if (slot == 0) begin : g_first
      assign load = push & ~shifted_valid[0];
    end else begin : g_next
      assign load = push & ~shifted_valid[slot] & shifted_valid[slot-1];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[slot] <= 1'b0;
      end else begin
        entry_valid[slot] <= shifted_valid[slot] | load;
      end
    end

    if (slot == DEPTH - 1) begin : g_last
      always_ff @(posedge clk) begin
        if (load) begin
          entry_data[slot] <= car_data;
          entry_index[slot] <= car_index;
        end
      end
    end else begin : g_inner
      always_ff @(posedge clk) begin
        if (load) begin
          entry_data[slot] <= car_data;
          entry_index[slot] <= car_index;
        end else if (pop) begin
          entry_data[slot] <= entry_data[slot+1];
          entry_index[slot] <= entry_index[slot+1];
        end
      end
    end
  end

  assign head_valid = entry_valid[0];
  assign head_data = entry_data[0];
  assign head_index = entry_index[0];

  // lost sample
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else begin
      overflow <= car_valid & full;
    end
  end

endmodule
