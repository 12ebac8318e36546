--- a/tb/prach_tb.sv
+++ b/tb/prach_tb.sv
@@ -44,6 +44,10 @@
   localparam int EVENT_READ_RANGE = 13;
   localparam int EVENT_DROPPED_CAPTURE = 14;
   localparam int EVENT_DROPPED_SAME = 15;
+  localparam int EVENT_RACE = 16;
+  localparam int EVENT_RACE_CHECK = 17;
+  localparam int EVENT_BUDGET = 18;
+  localparam int EVENT_BUDGET_CHECK = 19;
 
   // slot kinds
   localparam int SLOT_EXACT = 1;
@@ -54,6 +58,15 @@
   localparam int READY_LOW = 0;
   localparam int READY_HIGH = 1;
   localparam int READY_RANDOM = 2;
+  localparam int READY_HOLD_LAST = 3;
+
+  // races of a register event against an access
+  localparam int MAX_SWEEPS = 4;
+  localparam int MAX_RACES = 16;
+
+  // STATUS bit 8, TURNAROUND_LATE
+  localparam int TURNAROUND_BUDGET = 2500;
+  localparam logic [31:0] STATUS_LATE = 32'h0000_0100;
 
   // stimulus components besides noise
   localparam int TONE_QUARTER = 1;
@@ -184,6 +197,14 @@
   logic [31:0] held_data;
   logic [6:0]  held_flags;
 
+  // races: each releases a held last bin in a chosen cycle of an access
+  longint      release_cycle;
+  bit          release_taken;
+  int          race_count [MAX_SWEEPS];
+  int          race_offset [MAX_SWEEPS][MAX_RACES];
+  bit          race_seen [MAX_SWEEPS][MAX_RACES];
+  bit          budget_reached [2];
+
   // first access after a core reset
   bit          first_access_error;
   logic [11:0] first_access_address;
@@ -217,7 +238,7 @@
     end
     // cases for other than two carriers per lane have their own folder
     if (CARRIERS_PER_LANE == 2) begin
-      case_file = {"tests/cases/", test_name, ".hex"};
+      case_file = {"tests/cases/turnaround_late/", test_name, ".hex"};
     end else begin
       case_file = $sformatf("tests/cases/carriers_%0d/%s.hex", CARRIERS_PER_LANE, test_name);
     end
@@ -529,12 +550,170 @@
     ahb_access(1'b0, address, 32'h0, 3'b010, data, error);
   endtask
 
+  // held last bin of an occasion
+  task automatic wait_held(output bit held);
+    int wait_cycles;
+    wait_cycles = 0;
+    held = 1'b1;
+    while (!(fmt_valid && fmt_last) || ready_mode != READY_HOLD_LAST) begin
+      @(negedge core_clk);
+      wait_cycles++;
+      if (wait_cycles > 20000) begin
+        fail("no last bin held on the port");
+        held = 1'b0;
+        return;
+      end
+    end
+  endtask
+
+  task automatic wait_release();
+    while (core_cycle <= release_cycle) begin
+      @(negedge core_clk);
+    end
+    release_cycle = -1;
+    if (!release_taken) begin
+      fail("the held last bin had left the port before its release");
+    end
+  endtask
+
+  // The held last bin is taken offset core cycles after the address phase of an access. The register's bits
+  // under mask then tell whether the access saw the event (a read) or the event survived it (a write, read back
+  // afterwards).
+  task automatic race(input bit write, input logic [11:0] address, input logic [31:0] data, input logic [31:0] mask,
+                      input int offset, input int sweep);
+    logic [31:0] read_data;
+    bit error;
+    bit held;
+    wait_held(held);
+    if (!held) begin
+      return;
+    end
+
+    @(negedge fabric_clk);
+    address_phase(write, address, 3'b010);
+    release_taken = 1'b0;
+    release_cycle = core_cycle + longint'(offset);
+    finish_transfer(write, data, read_data, error);
+    wait_release();
+    if (write && !error) begin
+      ahb_read(address, read_data, error);
+    end
+    if (error) begin
+      fail($sformatf("race %0d at offset %0d: access to 0x%03h answered ERROR", sweep, offset, address));
+      return;
+    end
+
+    race_offset[sweep][race_count[sweep]] = offset;
+    race_seen[sweep][race_count[sweep]] = (read_data & mask) != 0;
+    race_count[sweep]++;
+    $display("race %0d: %0s 0x%03h, last bin taken %0d cycles after its address phase, register %08h", sweep,
+             write ? "write" : "read", address, offset, read_data);
+  endtask
+
+  // The held last bin is taken a given number of cycles after the occasion's first bin, and STATUS bit 8 must
+  // agree with the turnaround that TURNAROUND then reports. TURNAROUND and the bit were cleared before.
+  task automatic budget_edge(input int cycles);
+    logic [31:0] turnaround;
+    logic [31:0] status;
+    bit error;
+    bit held;
+    wait_held(held);
+    if (!held) begin
+      return;
+    end
+    if (core_cycle >= first_bin_cycle + longint'(cycles)) begin
+      fail($sformatf("last bin held later than %0d cycles after the first", cycles));
+      return;
+    end
+    release_taken = 1'b0;
+    release_cycle = first_bin_cycle + longint'(cycles);
+    wait_release();
+
+    ahb_read(REG_TURNAROUND, turnaround, error);
+    if (!error) begin
+      ahb_read(REG_STATUS, status, error);
+    end
+    if (error) begin
+      fail("TURNAROUND or STATUS read answered ERROR");
+      return;
+    end
+    $display("turnaround of %0d cycles, STATUS %08h", turnaround, status);
+    if (((status & STATUS_LATE) != 0) != (turnaround > TURNAROUND_BUDGET)) begin
+      fail($sformatf("STATUS bit 8 is %0d after a turnaround of %0d cycles", (status & STATUS_LATE) != 0,
+                     turnaround));
+    end
+    if (turnaround == TURNAROUND_BUDGET) begin
+      budget_reached[0] = 1'b1;
+    end
+    if (turnaround == TURNAROUND_BUDGET + 1) begin
+      budget_reached[1] = 1'b1;
+    end
+  endtask
+
+  // A read sees the event up to some release offset, and a write keeps it from some offset on. The sweep must
+  // change once over its offsets, and gives the last offset seen or the first kept.
+  function automatic int race_step(input int sweep, input bit write);
+    int change;
+    change = -1;
+    for (int index = 1; index < race_count[sweep]; index++) begin
+      if (race_offset[sweep][index] != race_offset[sweep][index - 1] + 1) begin
+        fail($sformatf("race %0d offsets do not follow one another", sweep));
+        return -1;
+      end
+      if (race_seen[sweep][index] != race_seen[sweep][index - 1]) begin
+        if (change >= 0) begin
+          fail($sformatf("race %0d changes more than once over its offsets", sweep));
+          return -1;
+        end
+        change = index;
+      end
+    end
+    if (change < 0 || race_seen[sweep][0] == write) begin
+      fail($sformatf("race %0d finds no step from %0s over its offsets", sweep,
+                     write ? "cleared to kept" : "seen to not seen"));
+      return -1;
+    end
+    return write ? race_offset[sweep][change] : race_offset[sweep][change - 1];
+  endfunction
+
+  // The clearing write and the read are carried alike for both registers, so a register whose event wins over
+  // the write in its cycle keeps the same distance between its two steps as the reference register.
+  task automatic check_races(input int reference_read, input int reference_write, input int checked_read,
+                             input int checked_write);
+    int reference_gap;
+    int checked_gap;
+    int steps [4];
+    steps[0] = race_step(reference_read, 1'b0);
+    steps[1] = race_step(reference_write, 1'b1);
+    steps[2] = race_step(checked_read, 1'b0);
+    steps[3] = race_step(checked_write, 1'b1);
+    if (steps[0] < 0 || steps[1] < 0 || steps[2] < 0 || steps[3] < 0) begin
+      return;
+    end
+    reference_gap = steps[1] - steps[0];
+    checked_gap = steps[3] - steps[2];
+    $display("races: reference seen up to %0d, kept from %0d; checked seen up to %0d, kept from %0d", steps[0],
+             steps[1], steps[2], steps[3]);
+    if (checked_gap > reference_gap) begin
+      fail("a clearing write won over the event in its own cycle");
+    end else if (checked_gap < reference_gap) begin
+      fail("an event before the clearing write survived it");
+    end
+  endtask
+
   // formatter port: fmt_ready is chosen on the falling edge, and a transfer takes place on the next rising edge
   initial begin
     fmt_ready = 1'b1;
     ready_mode = READY_HIGH;
     ready_threshold = 128;
     ready_state = 32'h1234_5679;
+    release_cycle = -1;
+    release_taken = 1'b0;
+    for (int sweep = 0; sweep < MAX_SWEEPS; sweep++) begin
+      race_count[sweep] = 0;
+    end
+    budget_reached[0] = 1'b0;
+    budget_reached[1] = 1'b0;
     held_valid = 1'b0;
     bin_count = 0;
     occasions_received = 0;
@@ -563,8 +742,12 @@
     case (ready_mode)
       READY_LOW: ready_now = 1'b0;
       READY_RANDOM: ready_now = (ready_state[7:0] < ready_threshold);
+      READY_HOLD_LAST: ready_now = !(fmt_valid && fmt_last) || core_cycle == release_cycle;
       default: ready_now = 1'b1;
     endcase
+    if (core_cycle == release_cycle) begin
+      release_taken = fmt_valid && fmt_last && ready_mode == READY_HOLD_LAST;
+    end
     fmt_ready = ready_now;
     if (case_loaded && core_cycle > 20 && !in_core_reset) begin
       watch_formatter(ready_now);
@@ -915,9 +1098,12 @@
   endfunction
 
   // resets
-  task automatic core_reset(input int hold_ns, input logic [11:0] address, input logic [31:0] data);
+  task automatic core_reset(input int hold_ns, input logic [11:0] address, input logic [31:0] data,
+                            input bit first_read);
     logic [31:0] unused;
+    logic [31:0] read_data;
     bit error;
+    int refused;
     real release_due;
     @(negedge core_clk);
     if (!fmt_valid) begin
@@ -942,16 +1128,34 @@
     end
     #(release_due - $realtime);
 
-    // release ahead of a fabric rising edge, with a write presented in that first cycle
+    // release ahead of a fabric rising edge, with a write or a read presented in that first cycle
     @(negedge fabric_clk);
-    address_phase(1'b1, address, 3'b010);
+    address_phase(!first_read, address, 3'b010);
     @(negedge core_clk);
     core_rst_n = 1'b1;
     in_core_reset = 1'b0;
     first_access_address = address;
     first_access_data = data;
-    finish_transfer(1'b1, data, unused, first_access_error);
-    $display("write in the first fabric cycle after core reset: %s", first_access_error ? "ERROR" : "OKAY");
+    finish_transfer(!first_read, data, read_data, first_access_error);
+    $display("%0s in the first fabric cycle after core reset: %0s", first_read ? "read" : "write",
+             first_access_error ? "ERROR" : "OKAY");
+    if (!first_read) begin
+      return;
+    end
+
+    // the read is repeated until the core takes it, and the first answer must hold the reset value
+    refused = 0;
+    error = first_access_error;
+    while (error && refused < 8) begin
+      refused++;
+      ahb_read(address, read_data, error);
+    end
+    if (error) begin
+      fail($sformatf("read of 0x%03h still refused %0d accesses after the core reset", address, refused + 1));
+    end else if (read_data != data) begin
+      fail($sformatf("first read of 0x%03h after the core reset returned %08h, expected %08h", address, read_data,
+                     data));
+    end
   endtask
 
   task automatic fabric_reset(input int in_flight, input logic [11:0] address, input logic [31:0] data,
@@ -1109,7 +1313,7 @@
           end
         end
         EVENT_CORE_RESET: begin
-          core_reset(word(base + 2), 12'(word(base + 3)), case_words[base + 4]);
+          core_reset(word(base + 2), 12'(word(base + 3)), case_words[base + 4], word(base + 5) != 0);
         end
         EVENT_FIRST_ACCESS_CHECK: begin
           ahb_read(first_access_address, data, error);
@@ -1126,6 +1330,22 @@
           ready_mode = word(base + 2);
           ready_threshold = word(base + 3);
         end
+        EVENT_RACE: begin
+          race(word(base + 2) != 0, 12'(word(base + 3)), case_words[base + 4], case_words[base + 5], word(base + 6),
+               word(base + 7));
+        end
+        EVENT_RACE_CHECK: begin
+          check_races(word(base + 2), word(base + 3), word(base + 4), word(base + 5));
+        end
+        EVENT_BUDGET: begin
+          budget_edge(word(base + 2));
+        end
+        EVENT_BUDGET_CHECK: begin
+          if (!budget_reached[0] || !budget_reached[1]) begin
+            fail($sformatf("no occasion took exactly %0d cycles, or no occasion %0d", TURNAROUND_BUDGET,
+                           TURNAROUND_BUDGET + 1));
+          end
+        end
         EVENT_FIGURES: begin
           report_figures();
         end
