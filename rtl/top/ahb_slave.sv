// AHB-Lite slave on fabric_clk that carries each access to the core register
// file by a four-phase request/acknowledge handshake. The address phase is
// registered, the request is raised with the address and data held in their
// own registers, and HREADYOUT stays low until the acknowledge returns with the
// read data. Wrong sizes, unaligned addresses and accesses while the core is in
// reset get the two-cycle ERROR response.
module ahb_slave (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        core_rst_n,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // handshake to core
  output logic        request,
  output logic [9:0]  request_word,
  output logic        request_write,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_data
);

  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_DATA,
    BUS_WAIT,
    BUS_ERROR
  } bus_state_t;

  bus_state_t  bus_state;
  logic        fabric_rst_n_sync;
  logic        core_running;
  logic        acknowledge_sync;
  logic        accept;
  logic        bad_access;
  logic        issue;
  logic        issued;
  logic        finish;
  logic [9:0]  access_word;
  logic        access_write;
  logic [31:0] write_data;

  // reset views
  reset_sync u_fabric_reset (
    .clk       (fabric_clk),
    .rst_n_in  (fabric_rst_n),
    .rst_n_out (fabric_rst_n_sync)
  );

  reset_sync u_core_reset (
    .clk       (fabric_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_running)
  );

  // The acknowledge synchronizer has no clear. After a fabric reset alone the
  // core may still be finishing a handshake, and its acknowledge must be seen.
  sync_2ff #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk   (fabric_clk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // address phase
  assign accept = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign bad_access = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00) | ~core_running;

  always_ff @(posedge fabric_clk) begin
    if (bus_state == BUS_IDLE && accept) begin
      access_word <= ahb_haddr[11:2];
      access_write <= ahb_hwrite;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (bus_state == BUS_DATA) begin
      write_data <= ahb_hwdata;
    end
  end

  // handshake
  assign issue = (bus_state == BUS_DATA || bus_state == BUS_WAIT) && !issued && !request
                 && !acknowledge_sync && fabric_rst_n_sync && core_running;
  assign finish = issued & request & acknowledge_sync;

  // The request is cleared only by the core reset. A handshake in flight at a
  // fabric reset runs to its end, so the acknowledge of an abandoned access is
  // never taken for the next one.
  always_ff @(posedge fabric_clk) begin
    if (!core_running) begin
      request <= 1'b0;
    end else if (request && acknowledge_sync) begin
      request <= 1'b0;
    end else if (issue) begin
      request <= 1'b1;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (issue) begin
      request_word <= access_word;
      request_write <= access_write;
      if (bus_state == BUS_DATA) begin
        request_data <= ahb_hwdata;
      end else begin
        request_data <= write_data;
      end
    end
  end

  // Bus state and response. fabric_rst_n is the AHB reset, released on a
  // fabric_clk edge, and is sampled here without the synchronizer delay so
  // that an access in the first cycle after release is taken.
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      bus_state <= BUS_IDLE;
      issued <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
    end else begin
      case (bus_state)
        BUS_IDLE: begin
          ahb_hresp <= 1'b0;
          if (accept && bad_access) begin
            bus_state <= BUS_ERROR;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b1;
          end else if (accept) begin
            bus_state <= BUS_DATA;
            ahb_hreadyout <= 1'b0;
          end
        end

        BUS_DATA,
        BUS_WAIT: begin
          if (!core_running) begin
            bus_state <= BUS_ERROR;
            issued <= 1'b0;
            ahb_hresp <= 1'b1;
          end else if (finish) begin
            bus_state <= BUS_IDLE;
            issued <= 1'b0;
            ahb_hreadyout <= 1'b1;
            ahb_hrdata <= acknowledge_data;
          end else begin
            bus_state <= BUS_WAIT;
            if (issue) begin
              issued <= 1'b1;
            end
          end
        end

        // second cycle of ERROR
        default: begin
          bus_state <= BUS_IDLE;
          ahb_hreadyout <= 1'b1;
        end
      endcase
    end
  end

endmodule
