// Shared 256-point transform of the held occasion banks. A job runs eight
// radix-2 DIF stages, stage 1 from the bank into W0 and then back and forth
// between W0 and W1, with one read and one write a cycle and the butterfly
// seven cycles from read to write-back. Stage 8 writes W1 at bit-reversed
// addresses, and the unload then reads the bins from W1 while stage 1 of the
// next job fills W0. Stage 2 waits until the unload has read all of W1.
module prach_transform (
  input  logic        core_clk,
  input  logic        core_rst_n_sync,
  input  logic        test_mode,

  // job queue head
  input  logic        job_valid,
  input  logic [3:0]  job_carrier,
  input  logic [3:0]  job_shift,
  output logic        job_take,

  // occasion bank read
  output logic        bank_rd_en,
  output logic [7:0]  bank_rd_addr,
  output logic [3:0]  bank_rd_carrier,
  input  logic        bank_rd_stall,
  input  logic        bank_rd_valid,
  input  logic [47:0] bank_rd_data,
  output logic        bank_release,
  output logic [3:0]  release_carrier,
  output logic        occasion_sent,
  output logic [3:0]  sent_carrier,

  // formatter port
  output logic [31:0] fmt_data,
  output logic        fmt_valid,
  output logic        fmt_first,
  output logic        fmt_last,
  output logic [3:0]  fmt_carrier,
  input  logic        fmt_ready,

  // status
  output logic        busy,
  output logic        turnaround_valid,
  output logic [15:0] turnaround
);

  // Word k of a stage is the a (k[0] low) or b word of pair k[7:1]. The pair
  // bits are split around the b bit, whose place is 256 / 2^stage.
  function automatic logic [7:0] stage_address(input logic [3:0] stage_number, input logic [7:0] k);
    case (stage_number)
      4'd1: stage_address = {k[0], k[7:1]};
      4'd2: stage_address = {k[7], k[0], k[6:1]};
      4'd3: stage_address = {k[7:6], k[0], k[5:1]};
      4'd4: stage_address = {k[7:5], k[0], k[4:1]};
      4'd5: stage_address = {k[7:4], k[0], k[3:1]};
      4'd6: stage_address = {k[7:3], k[0], k[2:1]};
      4'd7: stage_address = {k[7:2], k[0], k[1]};
      default: stage_address = k;
    endcase
  endfunction

  function automatic logic [7:0] bit_reverse(input logic [7:0] k);
    bit_reverse = {k[0], k[1], k[2], k[3], k[4], k[5], k[6], k[7]};
  endfunction

  logic [3:0]  stage;
  logic [8:0]  read_next;
  logic [8:0]  arrive_count;
  logic [8:0]  write_count;
  logic [3:0]  active_shift;
  logic [15:0] job_elapsed;
  logic        unload_active;
  logic        unload_reads_done;
  logic        unload_read;
  logic [7:0]  unload_address;
  logic        stage_done;
  logic        handoff;
  logic        take;
  logic        stage_advance;

  // job and stage sequence
  assign stage_done = write_count[8];
  assign handoff = (stage == 4'd8) & stage_done & ~unload_active;
  assign take = job_valid & ((stage == 4'd0) | handoff);
  assign stage_advance = stage_done & (stage != 4'd0) & (stage != 4'd8);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      stage <= 4'd0;
      job_take <= 1'b0;
      bank_rd_carrier <= 4'd0;
      active_shift <= 4'd0;
      job_elapsed <= 16'd0;
    end else begin
      job_take <= take;
      if (take) begin
        stage <= 4'd1;
        bank_rd_carrier <= job_carrier;
        active_shift <= job_shift;
        job_elapsed <= 16'd0;
      end else begin
        if (handoff) begin
          stage <= 4'd0;
        end else if (stage_advance) begin
          stage <= stage + 4'd1;
        end
        if (stage != 4'd0 && job_elapsed != 16'hffff) begin
          job_elapsed <= job_elapsed + 16'd1;
        end
      end
    end
  end

  assign release_carrier = bank_rd_carrier;

  // reads
  logic       transform_read;
  logic [7:0] read_address;

  assign transform_read = (stage > 4'd1) & ~read_next[8] & ((stage != 4'd2) | ~unload_active | unload_reads_done);
  assign read_address = stage_address(stage, read_next[7:0]);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      read_next <= 9'd0;
      bank_rd_en <= 1'b0;
      bank_rd_addr <= 8'd0;
    end else if (take) begin
      read_next <= 9'd1;
      bank_rd_en <= 1'b1;
      bank_rd_addr <= 8'd0;
    end else if (stage_advance) begin
      read_next <= 9'd0;
    end else if (bank_rd_en && !bank_rd_stall) begin
      if (read_next[8]) begin
        bank_rd_en <= 1'b0;
      end else begin
        bank_rd_addr <= read_address;
        read_next <= read_next + 9'd1;
      end
    end else if (transform_read) begin
      read_next <= read_next + 9'd1;
    end
  end

  // arrivals
  logic [47:0] w0_read_data;
  logic [47:0] w1_read_data;
  logic        transform_read_pins;
  logic        transform_read_late;
  logic        transform_read_valid;
  logic        word_valid;
  logic [47:0] word;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      transform_read_pins <= 1'b0;
      transform_read_late <= 1'b0;
      transform_read_valid <= 1'b0;
    end else begin
      transform_read_pins <= transform_read;
      transform_read_late <= transform_read_pins;
      transform_read_valid <= transform_read_late;
    end
  end

  always_comb begin
    if (stage == 4'd1) begin
      word_valid = bank_rd_valid;
      word = bank_rd_data;
    end else if (stage[0]) begin
      word_valid = transform_read_valid;
      word = w1_read_data;
    end else begin
      word_valid = transform_read_valid;
      word = w0_read_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      arrive_count <= 9'd0;
      bank_release <= 1'b0;
    end else begin
      bank_release <= (stage == 4'd1) & bank_rd_valid & (arrive_count == 9'd255);
      if (take || stage_advance) begin
        arrive_count <= 9'd0;
      end else if (word_valid) begin
        arrive_count <= arrive_count + 9'd1;
      end
    end
  end

  // butterfly pipeline
  logic load_a;
  logic load_b;
  logic multiply_real;
  logic multiply_imag;
  logic sum_imag;
  logic write_b;
  logic datapath_enable;
  logic datapath_clk;
  logic [47:0] sum_word;
  logic [47:0] product_word;

  assign load_a = word_valid & ~arrive_count[0];
  assign load_b = word_valid & arrive_count[0];
  assign datapath_enable = stage != 4'd0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      multiply_real <= 1'b0;
      multiply_imag <= 1'b0;
      sum_imag <= 1'b0;
      write_b <= 1'b0;
    end else begin
      multiply_real <= load_b;
      multiply_imag <= multiply_real;
      sum_imag <= multiply_imag;
      write_b <= sum_imag;
    end
  end

  clock_gate u_datapath_gate (
    .clk         (core_clk),
    .enable      (datapath_enable),
    .test_enable (test_mode),
    .gated_clk   (datapath_clk)
  );

  transform_butterfly u_butterfly (
    .clk           (datapath_clk),
    .stage         (stage),
    .pair          (arrive_count[7:1]),
    .load_a        (load_a),
    .load_b        (load_b),
    .multiply_real (multiply_real),
    .multiply_imag (multiply_imag),
    .sum_imag      (sum_imag),
    .word          (word),
    .sum_word      (sum_word),
    .product_word  (product_word)
  );

  // writes, a' three cycles and b' four cycles after the b word arrives
  logic       write_load;
  logic [7:0] write_address;

  assign write_load = sum_imag | write_b;
  assign write_address = (stage == 4'd8) ? bit_reverse(write_count[7:0]) : stage_address(stage, write_count[7:0]);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      write_count <= 9'd0;
    end else if (take || stage_advance) begin
      write_count <= 9'd0;
    end else if (write_load) begin
      write_count <= write_count + 9'd1;
    end
  end

  // working SRAM pins
  logic        w0_access;
  logic        w0_write;
  logic [7:0]  w0_address;
  logic        w1_access;
  logic        w1_write;
  logic [7:0]  w1_address;
  logic [63:0] write_word;
  logic        w0_access_next;
  logic        w1_access_next;

  assign w0_access_next = stage[0] ? write_load : transform_read;
  assign w1_access_next = stage[0] ? (transform_read | unload_read) : (write_load | unload_read);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      w0_access <= 1'b0;
      w0_write <= 1'b0;
      w1_access <= 1'b0;
      w1_write <= 1'b0;
    end else begin
      w0_access <= w0_access_next;
      w0_write <= write_load & stage[0];
      w1_access <= w1_access_next;
      w1_write <= write_load & ~stage[0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (w0_access_next) begin
      w0_address <= stage[0] ? write_address : read_address;
    end
    if (w1_access_next) begin
      if (unload_read) begin
        w1_address <= unload_address;
      end else begin
        w1_address <= stage[0] ? read_address : write_address;
      end
    end
    if (write_load) begin
      write_word <= {16'h0000, write_b ? product_word : sum_word};
    end
  end

  logic [63:0] w0_read_word;
  logic [63:0] w1_read_word;

  sram_256x64 u_w0 (
    .clk         (core_clk),
    .test_enable (test_mode),
    .access      (w0_access),
    .write       (w0_write),
    .address     (w0_address),
    .write_data  (write_word),
    .read_data   (w0_read_word)
  );

  sram_256x64 u_w1 (
    .clk         (core_clk),
    .test_enable (test_mode),
    .access      (w1_access),
    .write       (w1_write),
    .address     (w1_address),
    .write_data  (write_word),
    .read_data   (w1_read_word)
  );

  assign w0_read_data = w0_read_word[47:0];
  assign w1_read_data = w1_read_word[47:0];

  // unload and formatter port
  logic [15:0] handoff_elapsed;

  assign handoff_elapsed = (job_elapsed == 16'hffff) ? job_elapsed : job_elapsed + 16'd1;

  transform_unload u_unload (
    .clk              (core_clk),
    .rst_n            (core_rst_n_sync),
    .start            (handoff),
    .start_carrier    (bank_rd_carrier),
    .start_shift      (active_shift),
    .start_elapsed    (handoff_elapsed),
    .active           (unload_active),
    .reads_done       (unload_reads_done),
    .read             (unload_read),
    .read_address     (unload_address),
    .read_data        (w1_read_data),
    .fmt_data         (fmt_data),
    .fmt_valid        (fmt_valid),
    .fmt_first        (fmt_first),
    .fmt_last         (fmt_last),
    .fmt_carrier      (fmt_carrier),
    .fmt_ready        (fmt_ready),
    .occasion_sent    (occasion_sent),
    .sent_carrier     (sent_carrier),
    .turnaround_valid (turnaround_valid),
    .turnaround       (turnaround)
  );

  // status
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      busy <= 1'b0;
    end else begin
      busy <= take | (stage != 4'd0) | unload_active;
    end
  end

endmodule
