Carrier range: the top bench and the outline at one and three carriers per lane
===============================================================================

The specification accepts one to three carriers per lane
(``CARRIERS_PER_LANE`` in ``prach_pkg``), and the RTL elaborates at all three
sizes, but the top bench's cases were written for two. Built at one or three,
the bench read the two-carrier cases and failed at once: at one carrier the
workload's first ``PARAMS`` read gave ``0x401`` against ``0x802``, and every
later occasion matched no window, because the carrier numbers and the lanes
they sit on had moved::

    BENCH FAIL 4676 ns: AHB read 0x004 returned 00000401, expected 00000802 (mask ffffffff)
    BENCH FAIL 45173 ns: carrier 1 occasion 0 matches no expected window; bin 0 is ff3c0126, expected ffff0061

Cases for every size
--------------------

``tests/cases/gen_cases.py`` now takes the carrier count
(``--carriers 1`` or ``3``) and writes the workload, ``reset_lane`` and
``strobe_reject`` cases for it to ``tests/cases/carriers_1`` and
``tests/cases/carriers_3``. At two it writes all twelve cases to
``tests/cases`` as before, and every one of them came out byte for byte as
committed. The bench takes its case file from the folder of its own
``CARRIERS_PER_LANE``.

Two things had to change in the cases beyond the carrier numbers and the
register masks:

- At three carriers per lane, twelve occasions that end together queue for
  the transform, and the last bank waits about 25 us for its first stage,
  past the point where its next occasion would reach sample 128 (16.7 us).
  With eight carriers this wait leaves 0.8 us to spare. The workload and
  ``strobe_reject`` therefore spread the first starts of neighbouring
  carriers by 17 samples, one turnaround, when the queue would not fit. At
  one and two carriers per lane the spread is 0.
- Three carriers a lane put twelve outputs in every 130 ns output period. A
  strobe needs 25 ns clear of each output on both sides, and after a lane
  reset or a lane clock burst the lanes' outputs fall out of step and leave
  no such gap. At three carriers per lane the lanes that restart in
  ``reset_lane`` are therefore brought back in step with lane 2, and lane 3
  restarts once more after its burst, once its carrier has collected.

Runs
----

``make carrier-range`` (``scripts/carrier_range.sh``) copies
``rtl/prach_pkg.sv`` with the parameter changed, builds the bench in
Verilator as sign-off builds it, with the kit models of ``tb/models``, and
runs the three cases at one and at three carriers per lane. It takes 74 s on
two cores (each build about 30 s, each run 1 to 2 s). CI runs it. The runs
at two carriers per lane are sign-off's ``bench`` check, all twelve.

=========  ==============  ============================  ===================================
Carriers   Run             Before (two-carrier cases)    After
=========  ==============  ============================  ===================================
1          workload        fail (15 BENCH FAIL lines)    pass, 12 occasions, all exact
1          reset_lane      fail (15)                     pass, 10 occasions, 3 after bursts
1          strobe_reject   fail (18)                     pass, 8 occasions
2          12 runs         pass                          pass (sign-off ``bench``, in CI)
3          workload        fail (17)                     pass, 36 occasions, all exact
3          reset_lane      fail (10)                     pass, 24 occasions, 3 after bursts
3          strobe_reject   fail (11)                     pass, 24 occasions
=========  ==============  ============================  ===================================

Every occasion at one and three carriers matched its exact window without
the one-output shift that the bench also allows, so the pipeline times that
the cases use (102 ns to the lane's first carrier, 28 ns more for each later
one) hold at both sizes. The workload measured a turnaround of 2,263 cycles
at one carrier per lane and 2,256 at three, within the 2,500 of the
specification, with no lane sample lost.

Floorplan outline
-----------------

``make carrier-outline`` (``scripts/carrier_outline.sh``) copies the tree
once per carrier count with the parameter changed, synthesizes both levels,
runs the partition's floorplan, writes the partition's views from that
floorplan, and runs the top's floorplan on them. Nothing is placed. The
figures below come from that script, run with its output in a scratch
folder, first for one and three carriers side by side and then for two,
about six minutes for each batch on four cores.

==========================  ===================  ===================  ===================
Carriers per lane           1                    2                    3
==========================  ===================  ===================  ===================
Partition cells             36,394               40,087               44,335
Partition cell area         4,719 um2            5,203 um2            5,743 um2
Partition die               80.74 x 115.31 um    84.78 x 121.14 um    89.03 x 127.25 um
Partition row width         358.9 um             375.1 um             392.1 um
SRAM row width              155.4 um             263.4 um             371.4 um
Utilization width           353.8 um             384.8 um             414.4 um
Top's own cells             27,042               38,398               49,421
Top die                     373.46 x 249.21 um   389.45 x 259.74 um   418.82 x 279.45 um
Top utilization (start)     49.9%                54.2%                54.2%
==========================  ===================  ===================  ===================

At two carriers per lane the script gives the die of the built top and
partition exactly. The cell counts and SRAM rows agree with the
specification's floorplan table at every size, and the partition dies and
rows agree within 1.1 um. Two points differ from the specification's text:

- At three carriers per lane the utilization target, not the partition
  row, sets the top's width: 414.4 um plus the core margins, against
  406.4 um for the partition row with its room at the edges. The top is
  418.8 um wide, and the SRAM row still fits.
- At one carrier per lane the partition row sets the width, and the top
  starts at 49.9% utilization instead of 54%.

The outline at one carrier per lane does not come from the script as it
stands. The partition's SDC names ``cfg_enable[*]``, and at one carrier the
netlist has ``cfg_enable`` as a single bit, which OpenSTA rejects while the
SDC is read::

    Error: floorplan.tcl, 10 stoi

The figures in the table for one carrier come from a scratch copy whose SDC
names ``cfg_enable*`` instead. The script reports one carrier as failed
until the constraints take that form.

Not run
-------

- Placement, clock trees and routing at one and three carriers per lane.
- The bench at one and three carriers on a netlist, coverage and mutants
  at those sizes, and the nine other runs, which stay written for two
  carriers per lane.
- The top's constraints at one and three carriers were read only as far as
  its floorplan reads them; sign-off's early checks were not run there.
