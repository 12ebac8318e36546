// Transform access to the occasion banks: selection, stall and read return.
module bank_port
  import prach_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // transform side
  input  logic                      bank_rd_en,
  input  logic [CARRIER_BITS-1:0]   bank_rd_carrier,
  output logic                      bank_rd_stall,
  output logic                      bank_rd_valid,
  output logic [47:0]               bank_rd_data,
  input  logic                      bank_release,
  input  logic [CARRIER_BITS-1:0]   release_carrier,

  // bank side
  output logic [CARRIERS-1:0]       read_select,
  output logic [CARRIERS-1:0]       release_select,
  input  logic [CARRIERS-1:0]       stall,
  input  logic [48*CARRIERS-1:0]    read_data
);

  logic                    accept;
  logic [1:0]              accept_delay;
  logic [CARRIER_BITS-1:0] carrier_delay [2];

  // selection
  for (genvar carrier = 0; carrier < CARRIERS; carrier++) begin : g_select
    assign read_select[carrier] = bank_rd_en && bank_rd_carrier == CARRIER_BITS'(carrier);
    assign release_select[carrier] = bank_release && release_carrier == CARRIER_BITS'(carrier);
  end

  assign bank_rd_stall = (read_select & stall) != '0;
  assign accept = bank_rd_en & ~bank_rd_stall;

  // read return, two cycles after the accepting cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_delay <= '0;
      carrier_delay[0] <= '0;
      carrier_delay[1] <= '0;
    end else begin
      accept_delay <= {accept_delay[0], accept};
      carrier_delay[0] <= bank_rd_carrier;
      carrier_delay[1] <= carrier_delay[0];
    end
  end

  assign bank_rd_valid = accept_delay[1];

  always_comb begin
    bank_rd_data = '0;
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      if (carrier_delay[1] == CARRIER_BITS'(carrier)) begin
        bank_rd_data = read_data[48*carrier +: 48];
      end
    end
  end

endmodule
