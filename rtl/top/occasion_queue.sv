// Queue of held banks waiting for the transform, oldest first.
module occasion_queue
  import prach_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [CARRIERS-1:0]       end_valid,
  input  logic [4*CARRIERS-1:0]     end_shift,

  output logic                      job_valid,
  output logic [CARRIER_BITS-1:0]   job_carrier,
  output logic [3:0]                job_shift,
  input  logic                      job_take
);

  logic [CARRIERS-1:0]     entry_valid;
  logic [CARRIERS-1:0]     shifted_valid;
  logic [CARRIER_BITS-1:0] entry_carrier [CARRIERS];
  logic [3:0]              entry_shift [CARRIERS];
  logic                    push;
  logic [CARRIER_BITS-1:0] push_carrier;
  logic [3:0]              push_shift;

  // Two occasions never end in the same cycle, so at most one bit is set.
  always_comb begin
    push = 1'b0;
    push_carrier = '0;
    push_shift = '0;
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      if (end_valid[carrier]) begin
        push = 1'b1;
        push_carrier = CARRIER_BITS'(carrier);
        push_shift = end_shift[4*carrier +: 4];
      end
    end
  end

  assign shifted_valid = job_take ? (entry_valid >> 1) : entry_valid;

  // entries, head in slot 0
  for (genvar slot = 0; slot < CARRIERS; slot++) begin : g_slot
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

    if (slot == CARRIERS - 1) begin : g_last
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          entry_carrier[slot] <= '0;
          entry_shift[slot] <= '0;
        end else if (load) begin
          entry_carrier[slot] <= push_carrier;
          entry_shift[slot] <= push_shift;
        end
      end
    end else begin : g_inner
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          entry_carrier[slot] <= '0;
          entry_shift[slot] <= '0;
        end else if (load) begin
          entry_carrier[slot] <= push_carrier;
          entry_shift[slot] <= push_shift;
        end else if (job_take) begin
          entry_carrier[slot] <= entry_carrier[slot+1];
          entry_shift[slot] <= entry_shift[slot+1];
        end
      end
    end
  end

  assign job_valid = entry_valid[0];
  assign job_carrier = entry_carrier[0];
  assign job_shift = entry_shift[0];

endmodule
