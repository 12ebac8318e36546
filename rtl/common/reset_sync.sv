// Reset synchronizer with two plain stages behind it. Only the first two
// flops have an asynchronous clear; rst_n_out is used as a synchronous reset,
// so both of its edges are synchronous to clk.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic sync_meta;
  logic sync_out;
  logic stage_a;

  // synchronizer
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_meta <= 1'b0;
      sync_out <= 1'b0;
    end else begin
      sync_meta <= 1'b1;
      sync_out <= sync_meta;
    end
  end

  // plain stages
  always_ff @(posedge clk) begin
    stage_a <= sync_out;
    rst_n_out <= stage_a;
  end

endmodule
