--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -325,6 +325,15 @@
 and then the transform wait, so a long stall delays the release of the held
 banks.
 
+Each occasion's turnaround is counted in core cycles from the transform's
+first read of the occasion to the acceptance of its 139th bin, and
+TURNAROUND keeps the largest count. An occasion whose count exceeds the
+budget of 2,500 cycles sets the sticky status bit TURNAROUND_LATE, so
+firmware can tell that the transform missed its budget, for example because
+the formatter held ``fmt_ready`` low for long. With ``fmt_ready`` high an
+occasion takes about 2,261 cycles (see Sizes and margins), and the bit stays
+clear.
+
 AHB-Lite slave and settings
 ^^^^^^^^^^^^^^^^^^^^^^^^^^^
 
--- a/doc/integration.rst
+++ b/doc/integration.rst
@@ -256,6 +256,15 @@
 19 (top)                       ``fabric_clk``   126     no         run 18
 =============================  ===============  ======  =========  ========
 
+The turnaround-late ECO adds one scan flop, the STATUS bit 8 register, to
+the ``core_clk`` top chain that passes nearest to it, between the two flops
+where it adds the least link length. That chain then holds 1,633 flops and
+returns its input inverted, and the other two keep 1,632. The ECO writes the
+changed chain order and lengths to ``scan_chains.txt`` beside its own
+database, and the scan shift of the ECO's netlist reads them from there. On
+the routed top of run 26 (release 1.2) the flop joined chain 16 as its
+991st flop.
+
 Chain k enters on ``scan_in[k]`` and leaves on ``scan_out[k]``. The longest
 chain takes 2,170 shift cycles, 21.7 us at 10 ns. All 20 chains of the
 routed netlists were shifted through in simulation (run 18).
