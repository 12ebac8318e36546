RTL freeze
==========

The RTL is frozen as of commit ``5a09203``, the last commit that changed
``rtl/``. Runs 09 to 11 took both levels from that RTL to GDS, and none of
their results called for an RTL change:

- every timing miss after the tree was closed by the flow (repair, routing
  and the ECO stage), not by the design;
- the partitions' late clock at the top (``clock_skew_top``) is a matter of
  the clock trees and the floorplan, not of the logic;
- the one new bench check, the crossing FIFO's overflow in run
  ``reset_lane``, passed on the frozen RTL;
- the lane queue's overflow cannot be reached from the ports. A lane emits
  one carrier output at most every 26 core cycles and the merge serves every
  queue at least once in 4, so a queue of two entries never fills. Its
  status bit is checked as 0 in every run, and the RTL keeps the bit as
  specified.

Coverage already runs in CI with the functional checks (lines 98.9%,
branches 98.1% over all twelve runs; the 90% target holds). From this commit
on, a change to ``rtl/`` needs a reason from a report, a review row or a
failing test, named in its commit message.

Changes after the freeze
------------------------

Release 1.3 added STATUS bit 8 (``TURNAROUND_LATE``, interface document,
"Registers") as an ECO on release 1.2's routed top, from a patch to
``rtl/top/regs_file.sv`` that was applied only to a copy of the sources
(run record "Release 1.3: the turnaround-late ECO routed on its own nets").
Release 1.4 applies that patch to ``rtl/`` itself, with the ECO's bench,
specification, integration and design review changes, so that a new
implementation starts from RTL that carries every released change. Its
reason is the released ECO: the register and its logic are the ones that
release 1.3 signed off, and the bench is release 1.3's, which reads its
cases from ``tests/cases/turnaround_late/`` at two carriers per lane.

Release 1.4 also gates each SRAM's clock with its access (design review,
row R19). Its reason is the workload power of release 1.3 at sign-off: each
``fakeram_256x64`` drew 2.69 mW of internal power on its clock pin, which
toggled every cycle, while its ``ce_in`` was high in 1.1 to 2.0% of the
workload's time at the banks and in 32 to 34% at the transform's working
pair (sign-off's power table and activity of run 27).

Two defects found in simulation after release 1.4's SRAM gates are mended
at their cause (run record "Release 1.4: defect mends and run 31"):

- the register file's read data (``acknowledge_data`` in
  ``rtl/top/regs_file.sv``) no longer has a reset, so a read whose
  handshake is in flight as ``core_rst_n`` falls returns ERROR or the
  register's value, never a word that the reset has cleared;
- the rotation (``rtl/lane/lane_rotation.sv``) takes every carrier's
  channel index once a frame, when branch 2 arrives, and adds the held
  branches 7 to 3 in the idle cycles after it, so that at three carriers
  per lane a change made before the third carrier's output ``n`` leaves
  reaches all of frame ``2n + 3``. The sums are ready in the same cycle as
  before.
