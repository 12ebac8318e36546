// Self-checking top-level testbench of prach_top, driven by the case files in tests/cases.
`timescale 1ns / 1ps

module prach_tb;

  import prach_pkg::*;
  import prach_tables_pkg::*;

  // case file layout, in 32-bit words
  localparam int CASE_WORDS = 1 << 17;
  localparam int LANE_BASE = 64;
  localparam int LANE_STRIDE = 32;
  localparam int PROGRAM_BASE = 256;
  localparam int PROGRAM_STRIDE = 256;
  localparam int EVENT_BASE = 2048;
  localparam int EVENT_STRIDE = 16;
  localparam int SLOT_BASE = 6144;
  localparam int SLOT_STRIDE = 32;
  localparam int MAX_SEQ = 64;
  localparam int MAX_GROUPS = 256;
  localparam logic [31:0] CASE_MAGIC = 32'h5052_4143;

  // lane program actions
  localparam int LANE_VALID_ON = 1;
  localparam int LANE_VALID_OFF = 2;
  localparam int LANE_RESET_LOW = 3;
  localparam int LANE_RESET_HIGH = 4;
  localparam int LANE_FAST_ON = 5;
  localparam int LANE_FAST_OFF = 6;

  // core events
  localparam int EVENT_STROBE = 1;
  localparam int EVENT_WRITE = 2;
  localparam int EVENT_READ = 3;
  localparam int EVENT_CORE_RESET = 4;
  localparam int EVENT_FABRIC_RESET = 5;
  localparam int EVENT_READY = 6;
  localparam int EVENT_END = 7;
  localparam int EVENT_FIGURES = 8;
  localparam int EVENT_FIRST_ACCESS_CHECK = 9;
  localparam int EVENT_READ_EITHER = 10;
  localparam int EVENT_WRONG_SIZE = 11;
  localparam int EVENT_WRITE_READ = 12;
  localparam int EVENT_READ_RANGE = 13;
  localparam int EVENT_DROPPED_CAPTURE = 14;
  localparam int EVENT_DROPPED_SAME = 15;
  localparam int EVENT_RACE = 16;
  localparam int EVENT_RACE_CHECK = 17;
  localparam int EVENT_BUDGET = 18;
  localparam int EVENT_BUDGET_CHECK = 19;
  localparam int EVENT_RESET_READ = 20;
  localparam int EVENT_SWEEP_STROBE = 21;

  // slot kinds
  localparam int SLOT_EXACT = 1;
  localparam int SLOT_TONE = 2;
  localparam int SLOT_DROPS = 3;
  localparam int SLOT_NCO = 4;

  // fmt_ready modes
  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_HOLD_LAST = 3;

  // races of a register event against an access
  localparam int MAX_SWEEPS = 4;
  localparam int MAX_RACES = 16;

  // STATUS bit 8, TURNAROUND_LATE
  localparam int TURNAROUND_BUDGET = 2500;
  localparam logic [31:0] STATUS_LATE = 32'h0000_0100;

  // stimulus components besides noise
  localparam int TONE_QUARTER = 1;
  localparam int TONE_REAL = 2;
  localparam int TONE_SQUARE = 3;

  localparam real LANE_RATE_HZ = 122.88e6;
  localparam real CHANNEL_RATE_HZ = 15.36e6;
  localparam real CARRIER_RATE_HZ = 7.68e6;
  localparam real BIN_HZ = 30.0e3;
  localparam real PI = 3.14159265358979323846;

  // ports of the design
  logic        lane_clk [4];
  logic        lane_rst_n [4];
  logic [31:0] lane_iq [4];
  logic        lane_valid [4];
  logic        core_clk;
  logic        core_rst_n;
  logic        symbol_strobe;
  logic        fabric_clk;
  logic        fabric_rst_n;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [31:0] fmt_data;
  logic        fmt_valid;
  logic        fmt_first;
  logic        fmt_last;
  logic [3:0]  fmt_carrier;
  logic        fmt_ready;
  logic        scan_en;
  logic        test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  prach_top dut (
    .lane0_clk     (lane_clk[0]),
    .lane0_rst_n   (lane_rst_n[0]),
    .lane0_iq      (lane_iq[0]),
    .lane0_valid   (lane_valid[0]),
    .lane1_clk     (lane_clk[1]),
    .lane1_rst_n   (lane_rst_n[1]),
    .lane1_iq      (lane_iq[1]),
    .lane1_valid   (lane_valid[1]),
    .lane2_clk     (lane_clk[2]),
    .lane2_rst_n   (lane_rst_n[2]),
    .lane2_iq      (lane_iq[2]),
    .lane2_valid   (lane_valid[2]),
    .lane3_clk     (lane_clk[3]),
    .lane3_rst_n   (lane_rst_n[3]),
    .lane3_iq      (lane_iq[3]),
    .lane3_valid   (lane_valid[3]),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .symbol_strobe (symbol_strobe),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .fmt_data      (fmt_data),
    .fmt_valid     (fmt_valid),
    .fmt_first     (fmt_first),
    .fmt_last      (fmt_last),
    .fmt_carrier   (fmt_carrier),
    .fmt_ready     (fmt_ready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  // run state
  string       test_name;
  string       case_file;
  string       case_folder;
  int          slot_base;
  logic [31:0] case_words [CASE_WORDS];
  bit          case_loaded;
  bit          run_done;
  int          error_count;
  real         core_period_ns;
  longint      core_cycle;
  bit          in_core_reset;
  longint      core_reset_cycle;
  logic [31:0] lane_checksum [4];

  // scoreboard state
  int          slot_of [16][MAX_SEQ];
  int          received_count [16];
  int          group_mask [MAX_GROUPS];
  logic [31:0] received_bins [BINS];
  int          bin_count;
  int          bin_carrier;
  longint      first_bin_cycle;
  real         last_end_estimate;
  int          occasions_received;
  longint      max_first_to_last;
  real         max_end_to_last;
  real         max_latency;

  // DROPPED reads since the last restart, per lane
  int          dropped_count [4];
  int          dropped_reads [4];
  int          dropped_last [4];

  // formatter handshake state
  int          ready_mode;
  int          ready_threshold;
  logic [31:0] ready_state;
  bit          held_valid;
  logic [31:0] held_data;
  logic [6:0]  held_flags;

  // races: each releases a held last bin in a chosen cycle of an access
  longint      release_cycle;
  bit          release_taken;
  int          race_count [MAX_SWEEPS];
  int          race_offset [MAX_SWEEPS][MAX_RACES];
  bit          race_seen [MAX_SWEEPS][MAX_RACES];
  bit          budget_reached [2];

  // first access after a core reset
  bit          first_access_error;
  logic [11:0] first_access_address;
  logic [31:0] first_access_data;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 30) begin
      $display("BENCH FAIL %0.0f ns: %s", $realtime, message);
    end
    if (error_count == 30) begin
      $display("BENCH FAIL too many errors, stopping");
      $finish;
    end
  endfunction

  function automatic int word(input int address);
    return int'(case_words[address]);
  endfunction

  // case file
  initial begin
    error_count = 0;
    case_loaded = 1'b0;
    run_done = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    for (int i = 0; i < CASE_WORDS; i++) begin
      case_words[i] = '0;
    end
    // cases for other than two carriers per lane have their own folder, and +cases names another
    if ($value$plusargs("cases=%s", case_folder)) begin
      case_file = {case_folder, "/", test_name, ".hex"};
    end else if (CARRIERS_PER_LANE == 2) begin
      case_file = {"tests/cases/turnaround_late/", test_name, ".hex"};
    end else begin
      case_file = $sformatf("tests/cases/carriers_%0d/%s.hex", CARRIERS_PER_LANE, test_name);
    end
    $readmemh(case_file, case_words);
    if (case_words[0] != CASE_MAGIC) begin
      $display("BENCH FAIL no case file %s", case_file);
      $finish;
    end
    // a case with a long event list moves the slot table up
    slot_base = (word(6) != 0) ? word(6) : SLOT_BASE;
    case_loaded = 1'b1;
  end

  // core clock
  initial begin
    core_period_ns = 1.0;
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
      $display("core clock period %0.3f ns", core_period_ns);
    end
    core_clk = 1'b0;
    #(core_period_ns / 2.0);
    forever begin
      core_clk = 1'b1;
      #(core_period_ns / 2.0);
      core_clk = 1'b0;
      #(core_period_ns / 2.0);
    end
  end

  initial begin
    core_cycle = 0;
    forever begin
      @(posedge core_clk);
      core_cycle++;
    end
  end

  // fabric clock, rising 1.3 ns after each multiple of 4 ns
  initial begin
    fabric_clk = 1'b0;
    #1.3;
    forever begin
      fabric_clk = 1'b1;
      #2.0;
      fabric_clk = 1'b0;
      #2.0;
    end
  end

  // static inputs
  initial begin
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  end

  // lane clocks, stimulus and programs
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    int          period_ps;
    int          next_period_ps;
    int          high_ps;
    int          edge_index;
    int          program_index;
    int          program_length;
    int unsigned driven;
    logic [31:0] noise_state;
    bit          valid_on;

    function automatic logic signed [31:0] tone_part(input int kind, input int frequency, input int amplitude,
                                                     input int unsigned index, input bit quadrature);
      real phase;
      int quarter;
      if (kind == TONE_QUARTER) begin
        quarter = (frequency * int'(index % 4)) % 4;
        if (!quadrature) begin
          return (quarter == 0) ? amplitude : ((quarter == 2) ? -amplitude : 0);
        end
        return (quarter == 1) ? amplitude : ((quarter == 3) ? -amplitude : 0);
      end
      if (kind == TONE_SQUARE) begin
        if (quadrature) begin
          return 0;
        end
        return ((index / frequency) % 2 == 0) ? amplitude : -amplitude;
      end
      if (kind == TONE_REAL) begin
        phase = 2.0 * PI * real'(frequency) * real'(index) / LANE_RATE_HZ;
        if (!quadrature) begin
          return $rtoi($floor(real'(amplitude) * $cos(phase) + 0.5));
        end
        return $rtoi($floor(real'(amplitude) * $sin(phase) + 0.5));
      end
      return 0;
    endfunction

    function automatic logic [15:0] saturate(input logic signed [31:0] value);
      if (value > 32767) begin
        return 16'h7fff;
      end
      if (value < -32768) begin
        return 16'h8000;
      end
      return value[15:0];
    endfunction

    function automatic logic [31:0] next_sample();
      int base;
      int shift;
      logic signed [31:0] in_phase;
      logic signed [31:0] quadrature;
      base = LANE_BASE + LANE_STRIDE * lane;
      shift = word(base + 3);
      noise_state = noise_state ^ (noise_state << 13);
      noise_state = noise_state ^ (noise_state >> 17);
      noise_state = noise_state ^ (noise_state << 5);
      in_phase = 0;
      quadrature = 0;
      if (shift < 16) begin
        in_phase = 32'($signed(noise_state[31:16])) >>> shift;
        quadrature = 32'($signed(noise_state[15:0])) >>> shift;
      end
      for (int tone = 0; tone < 2; tone++) begin
        in_phase += tone_part(word(base + 4 + 3 * tone), word(base + 5 + 3 * tone), word(base + 6 + 3 * tone),
                              driven, 1'b0);
        quadrature += tone_part(word(base + 4 + 3 * tone), word(base + 5 + 3 * tone), word(base + 6 + 3 * tone),
                                driven, 1'b1);
      end
      return {saturate(in_phase), saturate(quadrature)};
    endfunction

    // apply every program entry due at the coming rising edge
    task automatic drive_next();
      int entry;
      logic [31:0] sample;
      while (program_index < program_length &&
             word(PROGRAM_BASE + PROGRAM_STRIDE * lane + 1 + 2 * program_index) <= edge_index) begin
        entry = word(PROGRAM_BASE + PROGRAM_STRIDE * lane + 2 + 2 * program_index);
        case (entry)
          LANE_VALID_ON: valid_on = 1'b1;
          LANE_VALID_OFF: valid_on = 1'b0;
          LANE_RESET_LOW: lane_rst_n[lane] = 1'b0;
          LANE_RESET_HIGH: lane_rst_n[lane] = 1'b1;
          LANE_FAST_ON: next_period_ps = word(LANE_BASE + LANE_STRIDE * lane + 13);
          LANE_FAST_OFF: next_period_ps = word(LANE_BASE + LANE_STRIDE * lane);
          default: fail($sformatf("lane %0d program entry %0d unknown", lane, entry));
        endcase
        program_index++;
      end
      if (valid_on) begin
        sample = next_sample();
        if (driven < word(LANE_BASE + LANE_STRIDE * lane + 11)) begin
          lane_checksum[lane] = lane_checksum[lane] + (sample ^ driven);
        end
        lane_iq[lane] = sample;
        lane_valid[lane] = 1'b1;
        driven++;
      end else begin
        lane_iq[lane] = 32'h0;
        lane_valid[lane] = 1'b0;
      end
    endtask

    initial begin
      lane_clk[lane] = 1'b0;
      lane_rst_n[lane] = 1'b0;
      lane_iq[lane] = 32'h0;
      lane_valid[lane] = 1'b0;
      edge_index = 0;
      program_index = 0;
      driven = 0;
      valid_on = 1'b0;
      lane_checksum[lane] = 32'h0;
      wait (case_loaded);
      period_ps = word(LANE_BASE + LANE_STRIDE * lane);
      next_period_ps = period_ps;
      high_ps = period_ps / 2;
      noise_state = case_words[LANE_BASE + LANE_STRIDE * lane + 2];
      program_length = word(LANE_BASE + LANE_STRIDE * lane + 10);
      drive_next();
      #(real'(word(LANE_BASE + LANE_STRIDE * lane + 1)) / 1000.0 - $realtime);
      // a period change read before an edge sets the time to the edge after it
      forever begin
        lane_clk[lane] = 1'b1;
        edge_index++;
        period_ps = next_period_ps;
        high_ps = period_ps / 2;
        #(real'(high_ps) / 1000.0);
        lane_clk[lane] = 1'b0;
        drive_next();
        #(real'(period_ps - high_ps) / 1000.0);
      end
    end
  end

  // AHB-Lite master; inputs change on the falling edge and outputs are sampled 1 ns before the rising edge
  initial begin
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;
  end

  task automatic bus_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
  endtask

  task automatic address_phase(input bit write, input logic [11:0] address, input logic [2:0] size);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
  endtask

  // the address phase is on the bus; finish the transfer
  task automatic finish_transfer(input bit write, input logic [31:0] write_data,
                                 output logic [31:0] read_data, output bit error);
    int wait_cycles;
    wait_cycles = 0;
    #1.0;
    while (!ahb_hready) begin
      @(negedge fabric_clk);
      #1.0;
      wait_cycles++;
      if (wait_cycles > 2000) begin
        fail("AHB address phase never accepted");
        return;
      end
    end
    @(negedge fabric_clk);
    bus_idle();
    if (write) begin
      ahb_hwdata = write_data;
    end
    data_phase(read_data, error);
  endtask

  // from the falling edge that starts a data phase, wait for HREADYOUT
  task automatic data_phase(output logic [31:0] read_data, output bit error);
    bit error_first;
    int wait_cycles;
    error_first = 1'b0;
    wait_cycles = 0;
    #1.0;
    while (!ahb_hreadyout) begin
      error_first = ahb_hresp;
      @(negedge fabric_clk);
      #1.0;
      wait_cycles++;
      if (wait_cycles > 2000) begin
        fail("AHB data phase never completed");
        return;
      end
    end
    read_data = ahb_hrdata;
    error = ahb_hresp;
    if (error && !error_first) begin
      fail("AHB ERROR response without its first cycle");
    end
  endtask

  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            input logic [2:0] size, output logic [31:0] read_data, output bit error);
    @(negedge fabric_clk);
    address_phase(write, address, size);
    finish_transfer(write, write_data, read_data, error);
  endtask

  // the read's address phase waits on the bus while the write's handshake is in flight
  task automatic ahb_write_then_read(input logic [11:0] address, input logic [31:0] data,
                                     output logic [31:0] read_data, output bit error);
    bit write_error;
    @(negedge fabric_clk);
    address_phase(1'b1, address, 3'b010);
    #1.0;
    while (!ahb_hready) begin
      @(negedge fabric_clk);
      #1.0;
    end
    @(negedge fabric_clk);
    ahb_hwdata = data;
    address_phase(1'b0, address, 3'b010);
    #1.0;
    while (!ahb_hreadyout) begin
      @(negedge fabric_clk);
      #1.0;
    end
    write_error = ahb_hresp;
    if (write_error) begin
      fail("pipelined write answered ERROR");
    end
    @(negedge fabric_clk);
    bus_idle();
    data_phase(read_data, error);
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error);
    logic [31:0] unused;
    bit error;
    ahb_access(1'b1, address, data, 3'b010, unused, error);
    if (error != expect_error) begin
      fail($sformatf("AHB write 0x%03h got %s", address, error ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    ahb_access(1'b0, address, 32'h0, 3'b010, data, error);
  endtask

  // held last bin of an occasion
  task automatic wait_held(output bit held);
    int wait_cycles;
    wait_cycles = 0;
    held = 1'b1;
    while (!(fmt_valid && fmt_last) || ready_mode != READY_HOLD_LAST) begin
      @(negedge core_clk);
      wait_cycles++;
      if (wait_cycles > 20000) begin
        fail("no last bin held on the port");
        held = 1'b0;
        return;
      end
    end
  endtask

  task automatic wait_release();
    while (core_cycle <= release_cycle) begin
      @(negedge core_clk);
    end
    release_cycle = -1;
    if (!release_taken) begin
      fail("the held last bin had left the port before its release");
    end
  endtask

  // The held last bin is taken offset core cycles after the address phase of an access. The register's bits
  // under mask then tell whether the access saw the event (a read) or the event survived it (a write, read back
  // afterwards).
  task automatic race(input bit write, input logic [11:0] address, input logic [31:0] data, input logic [31:0] mask,
                      input int offset, input int sweep);
    logic [31:0] read_data;
    bit error;
    bit held;
    wait_held(held);
    if (!held) begin
      return;
    end

    @(negedge fabric_clk);
    address_phase(write, address, 3'b010);
    release_taken = 1'b0;
    release_cycle = core_cycle + longint'(offset);
    finish_transfer(write, data, read_data, error);
    wait_release();
    if (write && !error) begin
      ahb_read(address, read_data, error);
    end
    if (error) begin
      fail($sformatf("race %0d at offset %0d: access to 0x%03h answered ERROR", sweep, offset, address));
      return;
    end

    race_offset[sweep][race_count[sweep]] = offset;
    race_seen[sweep][race_count[sweep]] = (read_data & mask) != 0;
    race_count[sweep]++;
    $display("race %0d: %0s 0x%03h, last bin taken %0d cycles after its address phase, register %08h", sweep,
             write ? "write" : "read", address, offset, read_data);
  endtask

  // The held last bin is taken a given number of cycles after the occasion's first bin, and STATUS bit 8 must
  // agree with the turnaround that TURNAROUND then reports. TURNAROUND and the bit were cleared before.
  task automatic budget_edge(input int cycles);
    logic [31:0] turnaround;
    logic [31:0] status;
    bit error;
    bit held;
    wait_held(held);
    if (!held) begin
      return;
    end
    if (core_cycle >= first_bin_cycle + longint'(cycles)) begin
      fail($sformatf("last bin held later than %0d cycles after the first", cycles));
      return;
    end
    release_taken = 1'b0;
    release_cycle = first_bin_cycle + longint'(cycles);
    wait_release();

    ahb_read(REG_TURNAROUND, turnaround, error);
    if (!error) begin
      ahb_read(REG_STATUS, status, error);
    end
    if (error) begin
      fail("TURNAROUND or STATUS read answered ERROR");
      return;
    end
    $display("turnaround of %0d cycles, STATUS %08h", turnaround, status);
    if (((status & STATUS_LATE) != 0) != (turnaround > TURNAROUND_BUDGET)) begin
      fail($sformatf("STATUS bit 8 is %0d after a turnaround of %0d cycles", (status & STATUS_LATE) != 0,
                     turnaround));
    end
    if (turnaround == TURNAROUND_BUDGET) begin
      budget_reached[0] = 1'b1;
    end
    if (turnaround == TURNAROUND_BUDGET + 1) begin
      budget_reached[1] = 1'b1;
    end
  endtask

  // A read sees the event up to some release offset, and a write keeps it from some offset on. The sweep must
  // change once over its offsets, and gives the last offset seen or the first kept.
  function automatic int race_step(input int sweep, input bit write);
    int change;
    change = -1;
    for (int index = 1; index < race_count[sweep]; index++) begin
      if (race_offset[sweep][index] != race_offset[sweep][index - 1] + 1) begin
        fail($sformatf("race %0d offsets do not follow one another", sweep));
        return -1;
      end
      if (race_seen[sweep][index] != race_seen[sweep][index - 1]) begin
        if (change >= 0) begin
          fail($sformatf("race %0d changes more than once over its offsets", sweep));
          return -1;
        end
        change = index;
      end
    end
    if (change < 0 || race_seen[sweep][0] == write) begin
      fail($sformatf("race %0d finds no step from %0s over its offsets", sweep,
                     write ? "cleared to kept" : "seen to not seen"));
      return -1;
    end
    return write ? race_offset[sweep][change] : race_offset[sweep][change - 1];
  endfunction

  // The clearing write and the read are carried alike for both registers, so a register whose event wins over
  // the write in its cycle keeps the same distance between its two steps as the reference register.
  task automatic check_races(input int reference_read, input int reference_write, input int checked_read,
                             input int checked_write);
    int reference_gap;
    int checked_gap;
    int steps [4];
    steps[0] = race_step(reference_read, 1'b0);
    steps[1] = race_step(reference_write, 1'b1);
    steps[2] = race_step(checked_read, 1'b0);
    steps[3] = race_step(checked_write, 1'b1);
    if (steps[0] < 0 || steps[1] < 0 || steps[2] < 0 || steps[3] < 0) begin
      return;
    end
    reference_gap = steps[1] - steps[0];
    checked_gap = steps[3] - steps[2];
    $display("races: reference seen up to %0d, kept from %0d; checked seen up to %0d, kept from %0d", steps[0],
             steps[1], steps[2], steps[3]);
    if (checked_gap > reference_gap) begin
      fail("a clearing write won over the event in its own cycle");
    end else if (checked_gap < reference_gap) begin
      fail("an event before the clearing write survived it");
    end
  endtask

  // formatter port: fmt_ready is chosen on the falling edge, and a transfer takes place on the next rising edge
  initial begin
    fmt_ready = 1'b1;
    ready_mode = READY_HIGH;
    ready_threshold = 128;
    ready_state = 32'h1234_5679;
    release_cycle = -1;
    release_taken = 1'b0;
    for (int sweep = 0; sweep < MAX_SWEEPS; sweep++) begin
      race_count[sweep] = 0;
    end
    budget_reached[0] = 1'b0;
    budget_reached[1] = 1'b0;
    held_valid = 1'b0;
    bin_count = 0;
    occasions_received = 0;
    max_first_to_last = 0;
    max_end_to_last = 0.0;
    max_latency = 0.0;
    last_end_estimate = 0.0;
    for (int carrier = 0; carrier < 16; carrier++) begin
      received_count[carrier] = 0;
    end
    for (int group = 0; group < MAX_GROUPS; group++) begin
      group_mask[group] = -1;
    end
    for (int lane = 0; lane < 4; lane++) begin
      dropped_count[lane] = 0;
      dropped_reads[lane] = 0;
      dropped_last[lane] = 0;
    end
  end

  always @(negedge core_clk) begin
    bit ready_now;
    ready_state = ready_state ^ (ready_state << 13);
    ready_state = ready_state ^ (ready_state >> 17);
    ready_state = ready_state ^ (ready_state << 5);
    case (ready_mode)
      READY_LOW: ready_now = 1'b0;
      READY_RANDOM: ready_now = (ready_state[7:0] < ready_threshold);
      READY_HOLD_LAST: ready_now = !(fmt_valid && fmt_last) || core_cycle == release_cycle;
      default: ready_now = 1'b1;
    endcase
    if (core_cycle == release_cycle) begin
      release_taken = fmt_valid && fmt_last && ready_mode == READY_HOLD_LAST;
    end
    fmt_ready = ready_now;
    if (case_loaded && core_cycle > 20 && !in_core_reset) begin
      watch_formatter(ready_now);
    end
    if (in_core_reset && core_cycle > core_reset_cycle + 8 && fmt_valid) begin
      fail("fmt_valid high during core reset");
    end
  end

  task automatic watch_formatter(input bit ready_now);
    logic [6:0] flags;
    flags = {fmt_carrier, fmt_first, fmt_last, fmt_valid};
    if (held_valid) begin
      if (!fmt_valid) begin
        fail("fmt_valid fell without a transfer");
      end else if (fmt_data != held_data || flags != held_flags) begin
        fail("formatter outputs changed while fmt_ready was low");
      end
    end
    held_valid = fmt_valid && !ready_now;
    held_data = fmt_data;
    held_flags = flags;
    if (fmt_valid && ready_now) begin
      take_bin();
    end
  endtask

  task automatic take_bin();
    if (bin_count == 0) begin
      if (!fmt_first) begin
        fail($sformatf("bin without fmt_first at the start of an occasion (carrier %0d)", fmt_carrier));
      end
      bin_carrier = fmt_carrier;
      first_bin_cycle = core_cycle;
    end else begin
      if (fmt_first) begin
        fail($sformatf("fmt_first on bin %0d of an occasion", bin_count));
      end
      if (fmt_carrier != bin_carrier) begin
        fail("fmt_carrier changed inside an occasion");
      end
    end
    if (fmt_last != (bin_count == BINS - 1)) begin
      fail($sformatf("fmt_last is %0b on bin %0d", fmt_last, bin_count));
    end
    received_bins[bin_count] = fmt_data;
    bin_count++;
    if (bin_count == BINS) begin
      bin_count = 0;
      check_occasion(bin_carrier, core_cycle - first_bin_cycle);
    end
  endtask

  // scoreboard
  function automatic int slot_word(input int slot, input int offset);
    return word(slot_base + SLOT_STRIDE * slot + offset);
  endfunction

  task automatic index_slots();
    for (int carrier = 0; carrier < 16; carrier++) begin
      for (int seq = 0; seq < MAX_SEQ; seq++) begin
        slot_of[carrier][seq] = -1;
      end
    end
    for (int slot = 0; slot < word(3); slot++) begin
      slot_of[slot_word(slot, 0)][slot_word(slot, 1)] = slot;
    end
  endtask

  task automatic check_occasion(input int carrier, input longint first_to_last);
    int slot;
    int seq;
    real end_estimate;
    real latency;
    real end_to_last;
    int chosen;
    seq = received_count[carrier];
    received_count[carrier]++;
    occasions_received++;
    if (first_to_last > max_first_to_last) begin
      max_first_to_last = first_to_last;
    end
    slot = (seq < MAX_SEQ) ? slot_of[carrier][seq] : -1;
    if (slot < 0) begin
      fail($sformatf("unexpected occasion %0d of carrier %0d", seq, carrier));
      return;
    end
    end_estimate = real'(slot_word(slot, 11));
    if (end_estimate < last_end_estimate - 300.0) begin
      fail($sformatf("carrier %0d occasion %0d left before an occasion that ended later", carrier, seq));
    end
    if (end_estimate > last_end_estimate) begin
      last_end_estimate = end_estimate;
    end
    case (slot_word(slot, 2))
      SLOT_EXACT: chosen = match_exact(slot);
      SLOT_NCO: chosen = match_exact(slot);
      SLOT_TONE: chosen = check_tones(slot);
      SLOT_DROPS: chosen = match_drops(slot);
      default: chosen = -1;
    endcase
    if (chosen < 0 || slot_word(slot, 2) == SLOT_DROPS) begin
      return;
    end
    end_to_last = $realtime - real'(slot_word(slot, 16 + chosen));
    latency = end_to_last - real'(word(5));
    if (end_to_last > max_end_to_last) begin
      max_end_to_last = end_to_last;
    end
    if (latency > max_latency) begin
      max_latency = latency;
    end
  endtask

  // compare with every candidate window; each group of slots must agree on one candidate
  function automatic int match_exact(input int slot);
    int base;
    int candidates;
    int mask;
    int group;
    int first_bad;
    int carrier;
    int seq;
    int nearest;
    int differing [32];
    int largest [32];
    carrier = slot_word(slot, 0);
    seq = slot_word(slot, 1);
    base = slot_word(slot, 10);
    candidates = slot_word(slot, 9);
    group = slot_word(slot, 3);
    mask = 0;
    for (int candidate = 0; candidate < candidates; candidate++) begin
      bit same;
      same = 1'b1;
      for (int bin = 0; bin < BINS; bin++) begin
        if (received_bins[bin] != case_words[base + BINS * candidate + bin]) begin
          same = 1'b0;
        end
      end
      if (same) begin
        mask |= 1 << candidate;
      end
    end

    // report against the nearest window
    if (mask == 0) begin
      nearest = 0;
      for (int candidate = 0; candidate < candidates && candidate < 32; candidate++) begin
        differing[candidate] = 0;
        largest[candidate] = 0;
        for (int bin = 0; bin < BINS; bin++) begin
          logic [31:0] expected;
          int step;
          expected = case_words[base + BINS * candidate + bin];
          if (received_bins[bin] != expected) begin
            differing[candidate]++;
          end
          step = int'($signed(received_bins[bin][31:16])) - int'($signed(expected[31:16]));
          step = (step < 0) ? -step : step;
          largest[candidate] = (step > largest[candidate]) ? step : largest[candidate];
          step = int'($signed(received_bins[bin][15:0])) - int'($signed(expected[15:0]));
          step = (step < 0) ? -step : step;
          largest[candidate] = (step > largest[candidate]) ? step : largest[candidate];
        end
        if (differing[candidate] < differing[nearest]) begin
          nearest = candidate;
        end
      end
      first_bad = -1;
      for (int bin = BINS - 1; bin >= 0; bin--) begin
        if (received_bins[bin] != case_words[base + BINS * nearest + bin]) begin
          first_bad = bin;
        end
      end
      fail($sformatf("carrier %0d occasion %0d matches no expected window; window %0d is nearest, with %0d bins off by up to %0d LSB, the first bin %0d %08h against %08h",
                     carrier, seq, nearest, differing[nearest], largest[nearest], first_bad, received_bins[first_bad],
                     case_words[base + BINS * nearest + first_bad]));
      return -1;
    end
    if ((group_mask[group] & mask) == 0) begin
      fail($sformatf("carrier %0d occasion %0d matches window set %0h, earlier occasions %0h",
                     carrier, seq, mask, group_mask[group]));
      return -1;
    end
    group_mask[group] &= mask;
    for (int candidate = 0; candidate < candidates; candidate++) begin
      if (group_mask[group][candidate] && slot_word(slot, 2) == SLOT_NCO) begin
        $display("carrier %0d occasion %0d exact (window %0d, NCO phase %0d) at %0.0f ns", carrier, seq,
                 candidate % 3 - 1, candidate / 3, $realtime);
        return candidate;
      end
      if (group_mask[group][candidate]) begin
        $display("carrier %0d occasion %0d exact (window %0d, samples %0s) at %0.0f ns", carrier, seq,
                 candidate % 3 - 1, (candidate / 3 == 0) ? "all" : "after the first", $realtime);
        return candidate;
      end
    end
    return -1;
  endfunction

  // Each candidate window assumes another number of samples lost in the lane's burst. The one that matches
  // gives the loss, which DROPPED must have counted.
  function automatic int match_drops(input int slot);
    int base;
    int carrier;
    int lane;
    int lost;
    int found;
    carrier = slot_word(slot, 0);
    lane = carrier / CARRIERS_PER_LANE;
    base = slot_word(slot, 10);
    found = -1;
    for (int candidate = 0; candidate < slot_word(slot, 9) && found < 0; candidate++) begin
      bit same;
      same = 1'b1;
      for (int bin = 0; bin < BINS; bin++) begin
        if (received_bins[bin] != case_words[base + BINS * candidate + bin]) begin
          same = 1'b0;
        end
      end
      if (same) begin
        found = candidate;
      end
    end
    if (found < 0) begin
      fail($sformatf("carrier %0d occasion %0d matches no window for %0d to %0d samples lost on lane %0d", carrier,
                     slot_word(slot, 1), slot_word(slot, 15), slot_word(slot, 15) + slot_word(slot, 9) - 1, lane));
      return -1;
    end
    lost = slot_word(slot, 15) + found;
    $display("carrier %0d occasion %0d exact after %0d samples lost on lane %0d at %0.0f ns", carrier,
             slot_word(slot, 1), lost, lane, $realtime);
    if (dropped_reads[lane] == 0) begin
      fail($sformatf("carrier %0d occasion %0d ended before DROPPED%0d was read", carrier, slot_word(slot, 1), lane));
    end else if (lost != dropped_count[lane]) begin
      fail($sformatf("lane %0d lost %0d samples by the data of carrier %0d, and DROPPED%0d counted %0d", lane, lost,
                     carrier, lane, dropped_count[lane]));
    end
    return found;
  endfunction

  // prototype and half-band responses, from the coefficient tables
  function automatic real prototype_gain(input real frequency);
    real re;
    real im;
    re = 0.0;
    im = 0.0;
    for (int i = 0; i < 96; i++) begin
      re += real'(pfb_coeff(7'(i))) * $cos(2.0 * PI * frequency * real'(i) / LANE_RATE_HZ);
      im -= real'(pfb_coeff(7'(i))) * $sin(2.0 * PI * frequency * real'(i) / LANE_RATE_HZ);
    end
    return $sqrt(re * re + im * im) / 32768.0;
  endfunction

  function automatic real halfband_gain(input real frequency);
    real re;
    real im;
    real tap;
    re = 0.0;
    im = 0.0;
    for (int i = 0; i < 23; i++) begin
      tap = (i == 11) ? 16384.0 : ((i % 2 == 0) ? real'(hb_side_coeff(4'(i / 2))) : 0.0);
      re += tap * $cos(2.0 * PI * frequency * real'(i) / CHANNEL_RATE_HZ);
      im -= tap * $sin(2.0 * PI * frequency * real'(i) / CHANNEL_RATE_HZ);
    end
    return $sqrt(re * re + im * im) / 32768.0;
  endfunction

  function automatic real wrap(input real frequency, input real rate);
    real folded;
    folded = frequency - rate * $floor(frequency / rate + 0.5);
    return folded;
  endfunction

  function automatic int send_position(input int bin);
    if (bin >= FIRST_BIN) begin
      return bin - FIRST_BIN;
    end
    if (bin < BINS - (256 - FIRST_BIN)) begin
      return bin + 256 - FIRST_BIN;
    end
    return -1;
  endfunction

  // level and bin of each tone of the lane, worked out from the tone and the carrier settings alone
  function automatic int check_tones(input int slot);
    int carrier;
    int lane;
    int channel;
    int repetitions;
    int shift;
    real nco_hz;
    real expected [BINS];
    real largest;
    real floor_level;
    real tolerance;
    real measured;
    int lane_base;
    bit ok;
    carrier = slot_word(slot, 0);
    lane = carrier / CARRIERS_PER_LANE;
    repetitions = slot_word(slot, 5);
    shift = slot_word(slot, 6);
    channel = slot_word(slot, 7);
    nco_hz = real'(slot_word(slot, 8)) * CHANNEL_RATE_HZ / 4294967296.0;
    tolerance = real'(slot_word(slot, 12)) / 1000.0;
    lane_base = LANE_BASE + LANE_STRIDE * lane;
    largest = 0.0;
    ok = 1'b1;
    for (int bin = 0; bin < BINS; bin++) begin
      expected[bin] = 0.0;
    end
    for (int tone = 0; tone < 2; tone++) begin
      int kind;
      real frequency;
      real offset;
      real level;
      real position;
      int bin;
      int sent;
      kind = word(lane_base + 4 + 3 * tone);
      if (kind != TONE_QUARTER && kind != TONE_REAL) begin
        continue;
      end
      frequency = (kind == TONE_QUARTER) ? real'(word(lane_base + 5 + 3 * tone)) * LANE_RATE_HZ / 4.0
                                         : real'(word(lane_base + 5 + 3 * tone));
      offset = wrap(frequency - real'(channel) * CHANNEL_RATE_HZ, LANE_RATE_HZ);
      level = real'(word(lane_base + 6 + 3 * tone)) * prototype_gain(offset);
      offset = wrap(offset, CHANNEL_RATE_HZ) - nco_hz;
      level = level * halfband_gain(offset);
      offset = wrap(offset, CARRIER_RATE_HZ);
      level = level * real'(repetitions) * $pow(2.0, real'(shift - 8));
      if (level < real'(slot_word(slot, 13))) begin
        continue;
      end
      position = offset / BIN_HZ;
      bin = $rtoi($floor(position + 0.5));
      if (distance(position, real'(bin)) > 0.01) begin
        fail($sformatf("tone %0d of lane %0d is not on a bin of carrier %0d", tone, lane, carrier));
        continue;
      end
      bin = (bin + 256) % 256;
      sent = send_position(bin);
      if (sent >= 0) begin
        expected[sent] = expected[sent] + level;
      end
      if (level > largest) begin
        largest = level;
      end
      $display("carrier %0d occasion %0d tone %0d: bin %0d, level %0.1f expected %0.1f", carrier,
               slot_word(slot, 1), tone, bin, (sent >= 0) ? magnitude(received_bins[sent]) : 0.0, level);
    end
    floor_level = real'(slot_word(slot, 13)) + 0.01 * largest;
    for (int position = 0; position < BINS; position++) begin
      measured = magnitude(received_bins[position]);
      if (expected[position] > floor_level) begin
        if (distance(measured, expected[position]) > tolerance * expected[position] + real'(slot_word(slot, 14))) begin
          fail($sformatf("carrier %0d occasion %0d: send position %0d has level %0.1f, expected %0.1f", carrier,
                         slot_word(slot, 1), position, measured, expected[position]));
          ok = 1'b0;
        end
      end else if (measured > floor_level) begin
        fail($sformatf("carrier %0d occasion %0d: send position %0d has level %0.1f, expected at most %0.1f",
                       carrier, slot_word(slot, 1), position, measured, floor_level));
        ok = 1'b0;
      end
    end
    return ok ? 0 : -1;
  endfunction

  function automatic real distance(input real a, input real b);
    return (a > b) ? a - b : b - a;
  endfunction

  function automatic real magnitude(input logic [31:0] value);
    real in_phase;
    real quadrature;
    in_phase = real'($signed(value[31:16]));
    quadrature = real'($signed(value[15:0]));
    return $sqrt(in_phase * in_phase + quadrature * quadrature);
  endfunction

  // resets
  task automatic core_reset(input int hold_ns, input logic [11:0] address, input logic [31:0] data,
                            input bit first_read);
    logic [31:0] unused;
    logic [31:0] read_data;
    bit error;
    int refused;
    real release_due;
    @(negedge core_clk);
    if (!fmt_valid) begin
      fail("fmt_valid is already low when the core reset starts, so the reset is not seen to clear it");
    end
    core_rst_n = 1'b0;
    in_core_reset = 1'b1;
    core_reset_cycle = core_cycle;
    bin_count = 0;
    held_valid = 1'b0;
    release_due = $realtime + real'(hold_ns);

    // accesses while the core is in reset get ERROR
    #100.0;
    ahb_write(REG_CARRIER_BASE, 32'h0000_0001, 1'b1);
    ahb_read(REG_ID, unused, error);
    if (!error) begin
      fail("AHB read during core reset answered OKAY");
    end
    if ($realtime > release_due) begin
      fail("core reset accesses overran the reset");
    end
    #(release_due - $realtime);

    // release ahead of a fabric rising edge, with a write or a read presented in that first cycle
    @(negedge fabric_clk);
    address_phase(!first_read, address, 3'b010);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    in_core_reset = 1'b0;
    first_access_address = address;
    first_access_data = data;
    finish_transfer(!first_read, data, read_data, first_access_error);
    $display("%0s in the first fabric cycle after core reset: %0s", first_read ? "read" : "write",
             first_access_error ? "ERROR" : "OKAY");
    if (!first_read) begin
      return;
    end

    // the read is repeated until the core takes it, and the first answer must hold the reset value
    refused = 0;
    error = first_access_error;
    while (error && refused < 8) begin
      refused++;
      ahb_read(address, read_data, error);
    end
    if (error) begin
      fail($sformatf("read of 0x%03h still refused %0d accesses after the core reset", address, refused + 1));
    end else if (read_data != data) begin
      fail($sformatf("first read of 0x%03h after the core reset returned %08h, expected %08h", address, read_data,
                     data));
    end
  endtask

  // A read whose handshake is in flight when core_rst_n falls offset_ps after its address phase. The read must
  // end in ERROR or return the register's value, and the core must answer again once it leaves reset.
  task automatic read_across_reset(input logic [11:0] address, input logic [31:0] expected, input int offset_ps);
    logic [31:0] read_data;
    bit error;
    realtime address_edge;
    realtime reset_time;

    @(negedge fabric_clk);
    if (!core_rst_n) begin
      fail("core still in reset at the start of a read across its reset");
    end
    address_phase(1'b0, address, 3'b010);
    address_edge = $realtime + 2.0;
    reset_time = address_edge + real'(offset_ps) / 1000.0;
    if (reset_time < $realtime) begin
      fail($sformatf("core reset %0.1f ns after the address phase falls before it is on the bus",
                     real'(offset_ps) / 1000.0));
      reset_time = $realtime;
    end
    fork
      begin
        #(reset_time - $realtime);
        core_rst_n = 1'b0;
        in_core_reset = 1'b1;
        core_reset_cycle = core_cycle;
      end
      finish_transfer(1'b0, 32'h0, read_data, error);
    join
    $display("read of 0x%03h, core reset %0.1f ns after its address phase: %0s %08h", address,
             real'(offset_ps) / 1000.0, error ? "ERROR" : "OKAY", error ? 32'h0 : read_data);
    if (!error && read_data != expected) begin
      fail($sformatf("read of 0x%03h with the core reset %0.1f ns after its address phase returned %08h, expected %08h or ERROR",
                     address, real'(offset_ps) / 1000.0, read_data, expected));
    end

    // the core leaves reset; a read more than four fabric cycles later must be taken
    #40.0;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    in_core_reset = 1'b0;
    #20.0;
    ahb_read(REG_ID, read_data, error);
    if (error || read_data != ID_VALUE) begin
      fail($sformatf("ID read after the core reset of a %0.1f ns point got %0s %08h", real'(offset_ps) / 1000.0,
                     error ? "ERROR" : "OKAY", read_data));
    end
  endtask

  task automatic fabric_reset(input int in_flight, input logic [11:0] address, input logic [31:0] data,
                              input int hold_cycles, input logic [11:0] first_address,
                              input logic [31:0] first_data);
    logic [31:0] unused;
    bit error;

    // a write left in flight when the reset arrives
    if (in_flight != 0) begin
      @(negedge fabric_clk);
      address_phase(1'b1, address, 3'b010);
      #1.0;
      while (!ahb_hready) begin
        @(negedge fabric_clk);
        #1.0;
      end
      @(negedge fabric_clk);
      bus_idle();
      ahb_hwdata = data;
      #1.0;
      if (ahb_hreadyout) begin
        fail("write completed before the fabric reset could hit it");
      end
    end
    @(negedge fabric_clk);
    fabric_rst_n = 1'b0;
    bus_idle();

    // no access is taken during the reset
    for (int cycle = 0; cycle < hold_cycles; cycle++) begin
      @(negedge fabric_clk);
      if (cycle == 2) begin
        address_phase(1'b1, address, 3'b010);
      end else if (cycle == 3) begin
        bus_idle();
        ahb_hwdata = ~data;
      end
      #1.0;
      if (cycle >= 4 && (!ahb_hreadyout || ahb_hresp)) begin
        fail("AHB slave not idle during fabric reset");
      end
    end

    // the first fabric cycle after release carries a write
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    address_phase(1'b1, first_address, 3'b010);
    finish_transfer(1'b1, first_data, unused, error);
    if (error) begin
      fail("write in the first fabric cycle after fabric reset answered ERROR");
    end
  endtask

  initial begin
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    symbol_strobe = 1'b0;
    in_core_reset = 1'b1;
    core_reset_cycle = 0;
    #40.0;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    in_core_reset = 1'b0;
  end

  // event runner
  initial begin
    int count;
    int base;
    int code;
    real due;
    logic [31:0] data;
    bit error;
    wait (case_loaded);
    index_slots();
    count = word(2);
    for (int event_index = 0; event_index < count && !run_done; event_index++) begin
      base = EVENT_BASE + EVENT_STRIDE * event_index;
      code = word(base + 1);
      due = real'(word(base));
      if ($realtime < due) begin
        #(due - $realtime);
      end else if ($realtime > due + 50.0 && code == EVENT_STROBE) begin
        fail($sformatf("strobe due at %0.0f ns ran late", due));
      end
      case (code)
        EVENT_STROBE: begin
          @(negedge core_clk);
          symbol_strobe = 1'b1;
          @(negedge core_clk);
          symbol_strobe = 1'b0;
        end
        EVENT_WRITE: begin
          ahb_write(12'(word(base + 2)), case_words[base + 3], word(base + 4) != 0);
        end
        EVENT_READ: begin
          ahb_read(12'(word(base + 2)), data, error);
          if (error != (word(base + 5) != 0)) begin
            fail($sformatf("AHB read 0x%03h got %s", word(base + 2), error ? "ERROR" : "OKAY"));
          end else if (!error && ((data ^ case_words[base + 3]) & case_words[base + 4]) != 0) begin
            fail($sformatf("AHB read 0x%03h returned %08h, expected %08h (mask %08h)", word(base + 2), data,
                           case_words[base + 3], case_words[base + 4]));
          end
        end
        EVENT_READ_RANGE: begin
          ahb_read(12'(word(base + 2)), data, error);
          data &= case_words[base + 5];
          if (error || data < case_words[base + 3] || data > case_words[base + 4]) begin
            fail($sformatf("AHB read 0x%03h returned %0d, expected %0d to %0d", word(base + 2), data,
                           case_words[base + 3], case_words[base + 4]));
          end
        end
        EVENT_READ_EITHER: begin
          ahb_read(12'(word(base + 2)), data, error);
          if (error || (data != case_words[base + 3] && data != case_words[base + 4])) begin
            fail($sformatf("AHB read 0x%03h returned %08h, expected %08h or %08h", word(base + 2), data,
                           case_words[base + 3], case_words[base + 4]));
          end
        end
        EVENT_WRONG_SIZE: begin
          ahb_access(word(base + 4) != 0, 12'(word(base + 2)), case_words[base + 3], 3'(word(base + 5)), data,
                     error);
          if (!error) begin
            fail($sformatf("AHB access of size %0d to 0x%03h answered OKAY", word(base + 5), word(base + 2)));
          end
        end
        EVENT_WRITE_READ: begin
          ahb_write_then_read(12'(word(base + 2)), case_words[base + 3], data, error);
          if (error || data != case_words[base + 3]) begin
            fail($sformatf("read right behind a write of %08h to 0x%03h returned %08h", case_words[base + 3],
                           word(base + 2), data));
          end
        end
        EVENT_DROPPED_CAPTURE: begin
          ahb_read(12'(word(base + 2)), data, error);
          if (error || data[31:16] != 16'h0 || int'(data) < word(base + 4) || int'(data) > word(base + 5)) begin
            fail($sformatf("AHB read 0x%03h returned %08h, expected %0d to %0d lost samples", word(base + 2), data,
                           word(base + 4), word(base + 5)));
          end
          if (word(base + 6) != 0) begin
            dropped_count[word(base + 3)] = 0;
            dropped_reads[word(base + 3)] = 0;
          end
          dropped_count[word(base + 3)] += int'(data[15:0]);
          dropped_reads[word(base + 3)]++;
          dropped_last[word(base + 3)] = int'(data[15:0]);
          $display("DROPPED%0d reads %0d", word(base + 3), data[15:0]);
        end
        EVENT_DROPPED_SAME: begin
          ahb_read(12'(word(base + 2)), data, error);
          if (error || data != 32'(dropped_last[word(base + 3)])) begin
            fail($sformatf("AHB read 0x%03h returned %08h, expected the %0d read before", word(base + 2), data,
                           dropped_last[word(base + 3)]));
          end
        end
        EVENT_RESET_READ: begin
          read_across_reset(12'(word(base + 2)), case_words[base + 3], word(base + 4));
        end
        EVENT_SWEEP_STROBE: begin
          if ($realtime > due) begin
            fail($sformatf("sweep strobe %0d due at %0.0f ns ran late", word(base + 2), due));
          end

          // Waiting for the falling edge at due itself would race the clock, so the strobe rises on the next.
          #0.25;
          @(negedge core_clk);
          symbol_strobe = 1'b1;
          $display("sweep strobe %0d in core cycle %0d, cycle %0d %0d %0d %0d of the output period on lanes 0 to 3",
                   word(base + 2), core_cycle, word(base + 3), word(base + 4), word(base + 5), word(base + 6));
          @(negedge core_clk);
          symbol_strobe = 1'b0;
        end
        EVENT_CORE_RESET: begin
          core_reset(word(base + 2), 12'(word(base + 3)), case_words[base + 4], word(base + 5) != 0);
        end
        EVENT_FIRST_ACCESS_CHECK: begin
          ahb_read(first_access_address, data, error);
          if (error || data != (first_access_error ? 32'h0 : first_access_data)) begin
            fail($sformatf("register 0x%03h reads %08h after the %s write in the first cycle",
                           first_access_address, data, first_access_error ? "refused" : "accepted"));
          end
        end
        EVENT_FABRIC_RESET: begin
          fabric_reset(word(base + 2), 12'(word(base + 3)), case_words[base + 4], word(base + 5),
                       12'(word(base + 6)), case_words[base + 7]);
        end
        EVENT_READY: begin
          ready_mode = word(base + 2);
          ready_threshold = word(base + 3);
        end
        EVENT_RACE: begin
          race(word(base + 2) != 0, 12'(word(base + 3)), case_words[base + 4], case_words[base + 5], word(base + 6),
               word(base + 7));
        end
        EVENT_RACE_CHECK: begin
          check_races(word(base + 2), word(base + 3), word(base + 4), word(base + 5));
        end
        EVENT_BUDGET: begin
          budget_edge(word(base + 2));
        end
        EVENT_BUDGET_CHECK: begin
          if (!budget_reached[0] || !budget_reached[1]) begin
            fail($sformatf("no occasion took exactly %0d cycles, or no occasion %0d", TURNAROUND_BUDGET,
                           TURNAROUND_BUDGET + 1));
          end
        end
        EVENT_FIGURES: begin
          report_figures();
        end
        EVENT_END: begin
          finish_run();
        end
        default: begin
          fail($sformatf("unknown event %0d", code));
        end
      endcase
    end
    if (!run_done) begin
      fail("case file has no end event");
      $finish;
    end
  end

  task automatic report_figures();
    logic [31:0] data;
    bit error;
    int dropped;
    int turnaround;
    ahb_read(REG_TURNAROUND, data, error);
    turnaround = int'(data[15:0]);
    $display("FIGURE turnaround_cycles %0d", turnaround);
    if (error || turnaround < 2048 || turnaround < max_first_to_last) begin
      fail($sformatf("TURNAROUND %0d is below the transform's own 2048 reads or %0d cycles of unload", turnaround,
                     max_first_to_last));
    end
    if (real'(turnaround) * core_period_ns > max_end_to_last) begin
      fail($sformatf("TURNAROUND %0d is longer than any occasion took from its last sample (%0.0f ns)", turnaround,
                     max_end_to_last));
    end
    dropped = 0;
    for (int lane = 0; lane < 4; lane++) begin
      ahb_read(REG_DROPPED_BASE + 12'(4 * lane), data, error);
      dropped += int'(data[15:0]);
    end
    $display("FIGURE lane_dropped_samples %0d", dropped);
    $display("FIGURE occasion_latency_cycles %0d", $rtoi(max_latency / core_period_ns));
  endtask

  task automatic finish_run();
    logic [31:0] data;
    bit error;
    int expected;
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      expected = 0;
      for (int seq = 0; seq < MAX_SEQ; seq++) begin
        if (slot_of[carrier][seq] >= 0) begin
          expected++;
        end
      end
      if (received_count[carrier] != expected) begin
        fail($sformatf("carrier %0d sent %0d occasions, expected %0d", carrier, received_count[carrier], expected));
      end
    end
    if (bin_count != 0) begin
      fail($sformatf("occasion of carrier %0d cut off after %0d bins", bin_carrier, bin_count));
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_checksum[lane] != case_words[LANE_BASE + LANE_STRIDE * lane + 12]) begin
        fail($sformatf("lane %0d stimulus differs from the case generator", lane));
      end
    end
    $display("%0d occasions checked, %0d core cycles", occasions_received, core_cycle);
    run_done = 1'b1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish(0);
  endtask

  // watchdog
  initial begin
    wait (case_loaded);
    #(real'(word(4)) + 20000.0);
    $display("BENCH FAIL watchdog at %0.0f ns", $realtime);
    $finish;
  end

endmodule
