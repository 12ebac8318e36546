// Single-port 256x64 SRAM with a read register. Read data is valid in the
// cycle after the read register loads, two cycles after the access. The
// macro is clocked only in cycles with an access, because its clock pin
// draws the same energy on every edge whether ce_in is high or not.
module sram_256x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        access,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] sram_out;
  logic        read_pending;
  logic        ram_clk;

  clock_gate u_ram_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (test_enable),
    .gated_clk   (ram_clk)
  );

  fakeram_256x64 u_ram (
    .clk     (ram_clk),
    .ce_in   (access),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (sram_out)
  );

  // read register
  always_ff @(posedge clk) begin
    read_pending <= access & ~write;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= sram_out;
    end
  end

endmodule
