--- a/rtl/top/regs_file.sv
+++ b/rtl/top/regs_file.sv
@@ -45,6 +45,7 @@
   localparam int BLOCK_SHIFT = $clog2(CARRIER_STRIDE);
   localparam int BLOCK_BITS = 12 - BLOCK_SHIFT;
   localparam logic [BLOCK_BITS-1:0] FIRST_BLOCK = BLOCK_BITS'(REG_CARRIER_BASE >> BLOCK_SHIFT);
+  localparam logic [15:0] TURNAROUND_BUDGET = 16'd2500;
 
   typedef enum logic [2:0] {
     CMD_DRAIN,
@@ -95,6 +96,7 @@
   logic [CARRIERS-1:0] missed;
   logic [CARRIERS-1:0] aborted;
   logic [15:0]    turnaround;
+  logic           turnaround_late;
   logic [15:0]    dropped [LANES];
 
   logic [LANES-1:0] lane_drop_event;
@@ -104,6 +106,7 @@
   logic [CARRIERS-1:0] sent_event;
   logic           turnaround_event;
   logic [15:0]    turnaround_value;
+  logic           turnaround_late_event;
 
   // The request synchronizer has no clear. A request still high when the core
   // leaves reset must be seen and drained, not taken as a new access.
@@ -246,6 +249,9 @@
     turnaround_value <= evt_turnaround;
   end
 
+  // late occasion
+  assign turnaround_late_event = turnaround_event && turnaround_value > TURNAROUND_BUDGET;
+
   // per-carrier registers
   for (genvar c = 0; c < CARRIERS; c++) begin : g_carrier
     logic [15:0] miss_base;
@@ -340,13 +346,16 @@
       queue_overflow <= '0;
       missed <= '0;
       aborted <= '0;
+      turnaround_late <= 1'b0;
     end else begin
       if (status_clear) begin
         lane_drop <= (lane_drop & ~command_data[LANES-1:0]) | lane_drop_event;
         queue_overflow <= (queue_overflow & ~command_data[LANES+3:4]) | queue_overflow_event;
+        turnaround_late <= (turnaround_late & ~command_data[8]) | turnaround_late_event;
       end else begin
         lane_drop <= lane_drop | lane_drop_event;
         queue_overflow <= queue_overflow | queue_overflow_event;
+        turnaround_late <= turnaround_late | turnaround_late_event;
       end
       if (missed_clear) begin
         missed <= (missed & ~command_data[CARRIERS-1:0]) | missed_event;
@@ -422,7 +431,7 @@
         REG_ID[11:2]: global_read <= ID_VALUE;
         REG_PARAMS[11:2]: global_read <= {16'd0, 8'(CARRIERS), 8'(CARRIERS_PER_LANE)};
         REG_TURNAROUND[11:2]: global_read <= {16'd0, turnaround};
-        REG_STATUS[11:2]: global_read <= 32'({queue_overflow, lane_drop});
+        REG_STATUS[11:2]: global_read <= 32'({turnaround_late, queue_overflow, lane_drop});
         REG_MISSED[11:2]: global_read <= 32'(missed);
         REG_ABORTED[11:2]: global_read <= 32'(aborted);
         default: begin
