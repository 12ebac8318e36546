--- a/doc/design_review.rst
+++ b/doc/design_review.rst
@@ -5,7 +5,8 @@
 it. Each row below is a fault that was shown with a failing case, the fix
 that the specification now contains, and the test or run that covers it.
 Rows R1 to R11 come from the first review of the plan and rows R12 to R17
-from a second one. Bench runs are named by their ``+test`` argument.
+from a second one. Row R18 covers the ECO that adds STATUS bit 8,
+TURNAROUND_LATE. Bench runs are named by their ``+test`` argument.
 
 .. list-table::
    :header-rows: 1
@@ -174,3 +175,20 @@
        VDD and 1.06% on VSS once every SRAM lay under two M7 strap pairs
        (run 13), and 1.03% on VDD and 1.07% on VSS in the release run
        (run 18)
+   * - R18
+     - medium
+     - Firmware clears TURNAROUND_LATE with a W1C write to STATUS that
+       lands in the cycle in which a late occasion's 139th bin is taken.
+       If the write won, that occasion's miss would be lost and the bit
+       would read clear.
+     - The bit follows the other STATUS bits: the event wins over a clearing
+       write in its cycle, and ``core_rst_n`` clears it. It is set when the
+       count exceeds 2,500 cycles, so a turnaround of exactly 2,500 leaves
+       it clear.
+     - run ``backpressure``: set by the 40 us stall, W1C writes, turnarounds
+       of 2,500 and 2,501 cycles, and the last bin taken in each cycle
+       around a STATUS read and clearing write, timed against the same
+       accesses to TURNAROUND; run ``reset_core``: a core reset in traffic
+       clears it, and the first access the core takes reads it clear; every
+       other run reads it clear at its end (``workload`` at 2,263 cycles in
+       run 20)
