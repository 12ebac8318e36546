// Occasion bank of one carrier. The first symbol of an occasion is written
// and later symbols are added by a read-modify-write, and while the bank is
// held we park the next occasion's samples in bits 63:48. Each own port cycle
// is decided a cycle ahead, so rd_stall comes from a flop and is high exactly
// when the bank takes the port. After release the parked samples are moved
// into place, and the bank stays held until the move has caught up.
module bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // commands from occasion control
  input  logic        cmd_write,
  input  logic        cmd_add,
  input  logic        cmd_discard,
  input  logic        cmd_last,
  input  logic [7:0]  cmd_address,
  input  logic [31:0] cmd_data,
  output logic        freed,

  // transform side
  input  logic        rd_select,
  input  logic [7:0]  rd_address,
  output logic        rd_stall,
  output logic [47:0] rd_data,
  input  logic        release_select
);

  typedef enum logic [1:0] {
    OP_WRITE,
    OP_ADD,
    OP_PARK,
    OP_MOVE
  } op_t;

  // waiting commands
  logic        command_pending;
  logic        command_add;
  logic        command_last;
  logic        discard_pending;

  // hold and move
  logic        release_q;
  logic        held;
  logic        released;
  logic [7:0]  park_count;
  logic [7:0]  move_index;

  // sequencer, step 0 is the first port cycle of an operation
  op_t         op;
  logic [1:0]  step;
  logic        busy;
  logic        port_access;
  logic [15:0] move_i;

  logic        take_command;
  logic        take_discard;
  logic        op_done;
  logic        start;
  op_t         start_op;
  logic        access_next;
  logic        held_next;
  logic        released_next;
  logic [7:0]  park_count_next;
  logic [7:0]  move_index_next;
  logic [7:0]  move_current;
  logic        freed_next;

  logic        port_write;
  logic [7:0]  port_address;
  logic [63:0] port_data;
  logic [63:0] read_data;
  logic [47:0] sum_base;
  logic [15:0] addend_i;
  logic [15:0] addend_q;
  logic [23:0] sum_i;
  logic [23:0] sum_q;

  // Address and data stay in the control's registers until the next sample
  // of this carrier, which is at least a lane output period later. A discard
  // from a lane reset can follow a sample closely, so it waits on its own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_pending <= 1'b0;
      command_add <= 1'b0;
      command_last <= 1'b0;
      discard_pending <= 1'b0;
      release_q <= 1'b0;
    end else begin
      if (cmd_write) begin
        command_pending <= 1'b1;
        command_add <= cmd_add;
        command_last <= cmd_last;
      end else if (take_command) begin
        command_pending <= 1'b0;
      end
      discard_pending <= cmd_discard | (discard_pending & ~take_discard);
      release_q <= release_select;
    end
  end

  // last step of each operation
  always_comb begin
    case (op)
      OP_WRITE: op_done = 1'b1;
      OP_ADD:   op_done = (step == 2'd2);
      default:  op_done = (step == 2'd3);
    endcase
  end

  // A move that ends in this cycle already counts for the next decision.
  assign move_current = (busy && op == OP_MOVE && op_done) ? move_index + 8'd1 : move_index;

  // next operation
  always_comb begin
    take_command = 1'b0;
    take_discard = 1'b0;
    start = 1'b0;
    start_op = OP_WRITE;
    held_next = held;
    released_next = released | (release_q & held);
    park_count_next = park_count;
    move_index_next = move_current;
    freed_next = 1'b0;

    if (!busy || op_done) begin
      if (command_pending) begin
        take_command = 1'b1;
        start = 1'b1;
        held_next = held | command_last;
        if (command_add) begin
          start_op = OP_ADD;
        end else if (held) begin
          start_op = OP_PARK;
          park_count_next = park_count + 8'd1;
        end else begin
          start_op = OP_WRITE;
        end
      end else if (discard_pending) begin
        take_discard = 1'b1;
        park_count_next = '0;
        move_index_next = '0;
      end else if (held && released) begin
        if (move_current != park_count) begin
          start = 1'b1;
          start_op = OP_MOVE;
        end else begin
          held_next = 1'b0;
          released_next = 1'b0;
          park_count_next = '0;
          move_index_next = '0;
          freed_next = 1'b1;
        end
      end
    end
  end

  // port use in the next cycle
  always_comb begin
    access_next = start;
    if (busy && !op_done) begin
      case (op)
        OP_ADD:  access_next = (step == 2'd1);
        OP_PARK: access_next = 1'b1;
        default: access_next = (step != 2'd1);
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
      released <= 1'b0;
      park_count <= '0;
      move_index <= '0;
      busy <= 1'b0;
      op <= OP_WRITE;
      step <= '0;
      port_access <= 1'b0;
      freed <= 1'b0;
    end else begin
      held <= held_next;
      released <= released_next;
      park_count <= park_count_next;
      move_index <= move_index_next;
      port_access <= access_next;
      freed <= freed_next;
      if (start) begin
        busy <= 1'b1;
        op <= start_op;
        step <= '0;
      end else if (busy) begin
        if (op_done) begin
          busy <= 1'b0;
        end else begin
          step <= step + 2'd1;
        end
      end
    end
  end

  // I part of a parked sample, read in step 2 of a move
  always_ff @(posedge clk) begin
    if (busy && op == OP_MOVE && step == 2'd2) begin
      move_i <= read_data[63:48];
    end
  end

  // port address and write data
  always_comb begin
    port_write = 1'b0;
    port_address = cmd_address;
    case (op)
      OP_WRITE: begin
        port_write = 1'b1;
      end
      OP_ADD: begin
        port_write = (step == 2'd2);
      end
      OP_PARK: begin
        port_write = step[1];
        port_address = {cmd_address[7] | step[0], cmd_address[6:0]};
      end
      default: begin
        port_write = (step == 2'd3);
        port_address = {step == 2'd1, move_index[6:0]};
      end
    endcase
  end

  // The first symbol and the move add to zero. Bits 63:48 are free except
  // while parked samples wait there, so they carry I or Q in every write.
  assign sum_base = (op == OP_ADD) ? read_data[47:0] : 48'd0;
  assign addend_i = (op == OP_MOVE) ? move_i : cmd_data[31:16];
  assign addend_q = (op == OP_MOVE) ? read_data[63:48] : cmd_data[15:0];
  assign sum_i = sum_base[23:0] + {{8{addend_i[15]}}, addend_i};
  assign sum_q = sum_base[47:24] + {{8{addend_q[15]}}, addend_q};

  always_comb begin
    if (op == OP_PARK) begin
      port_data = {step[0] ? cmd_data[15:0] : cmd_data[31:16], read_data[47:0]};
    end else begin
      port_data = {cmd_data[31:16], sum_q, sum_i};
    end
  end

  // SRAM port, own operations first
  sram_256x64 u_sram (
    .clk         (clk),
    .test_enable (test_mode),
    .access      (port_access | rd_select),
    .write       (port_access & port_write),
    .address     (port_access ? port_address : rd_address),
    .write_data  (port_data),
    .read_data   (read_data)
  );

  assign rd_stall = port_access;
  assign rd_data = read_data[47:0];

endmodule
