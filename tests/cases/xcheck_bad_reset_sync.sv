// Deliberately broken reset synchronizer for the four-state check: its
// output never asserts, so registers behind it stay unknown.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  assign rst_n_out = 1'b1;

endmodule
