Release 1.4: the last hold endpoint buffered, and run 33
========================================================

Run 32 held both frozen outlines at the required starts, and its top passed
every group of its own, but the partition failed hold at FF on one endpoint
of 14,218 (run record "Release 1.4: the outline held, and run 32"):

.. code-block:: text

   fail hold/func/FF: -0.001523 ns (at least 0), scan_in[0] to u_halfband.sum_q[8]$_DFFE_PP_/SI; 1 of 14218 endpoints miss, by 0.001523 ns in all

The path runs from ``scan_in[0]`` through its port buffer to the SI pin of
chain 0's first flop, 81 um away. The flow's ECO stage read it at -2.8 ps
with 57 ps of setup slack at SS, and ``repair_timing -hold`` inserted
nothing there and gave up with RSZ-0064. We did not find why the resizer
refused it.

The fix
-------

The ECO stage now ends its hold repair with ``buffer_hold_endpoints`` in
``flow/lib/eco.tcl``: every hold endpoint still under the stage's margin
gets one ``BUFx2_ASAP7_75t_R`` in front of its pin, inserted with
``insert_buffer -load_pins`` and named as the resizer names hold buffers,
and the stage's incremental route takes it with the resizer's own buffers.

We tried it on a copy of run 32's partition build folder, with ``make
gds-lane`` at the ECO stage of commit ``757e030``. The resizer left the
same endpoint, and the new step buffered it and a second scan endpoint
inside the 5 ps margin:

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   ECO: hold buffer hold0 at u_halfband.sum_q[8]$_DFFE_PP_/SI
   ECO: hold buffer hold1 at u_halfband.product[27]$_DFF_P_/SI

=========================  =================  =================
ECO stage, after (flow)    Run 32             Trial
=========================  =================  =================
Setup at SS                +22.0 ps           +6.7 ps
Hold at FF                 -2.8 ps            +4.8 ps
Hold buffers added         35                 37
Nets rerouted              70                 74
Cells                      46,018             46,020
Unrepaired                 ``hold_FF``        none
=========================  =================  =================

``signoff run signoff/prach_lane.toml --only slack`` on the trial's
databases passed 36 of 36 items, with hold +3.474 ps at FF and setup
+1.492 ps at SS. Both buffers sit on the scan inputs' paths to SI pins,
which ``func`` times at the core period with 0.6 ns of input delay, so the
delay that mends hold comes off the setup side of the same narrow window.
The two worst setup paths at SS are now those two:

.. code-block:: text

   scan_in[1] -> hold9566 -> scan_in_buffer_1 -> hold1 -> u_halfband.product[27]$_DFF_P_/SI   slack 0.0015 ns
   scan_in[0] -> scan_in_buffer_0 -> hold0 -> u_halfband.sum_q[8]$_DFFE_PP_/SI               slack 0.0079 ns

A pending row whose item no longer fails fails its group (run 32's
partition failed ``goals`` on the outline's row for that reason), so
``signoff/pending`` was emptied before the release run.

Run 33
------

Run 33 is one ``make signoff`` of commit ``0122946`` from a clean clone,
with ``build/`` linked to an empty folder and an empty HOME, started at
17:10:02 on 2026-12-24. Clean-clone CI of the same code (commit
``984c6ab``) and then of commits ``29330c0`` and ``0262e05``, which change
comments and documents, ran beside the partition's flow at low priority.

.. code-block:: text

   step               start                end                  status
   lane-flow          2026-12-24T17:10:02  2026-12-24T19:35:00  pass
   lane-scan-shift    2026-12-24T19:35:00  2026-12-24T19:43:47  pass
   lane-signoff       2026-12-24T19:35:00  2026-12-24T20:12:41  pass
   top-flow           2026-12-24T19:35:00  2026-12-24T22:22:26  pass
   top-signoff        2026-12-24T22:22:26  2026-12-24T23:07:59  pass
   top-scan-shift     2026-12-24T22:22:26  2026-12-24T23:09:34  pass
   power-breakdown    2026-12-24T23:07:59  2026-12-24T23:10:19  pass
   measure-timing     2026-12-24T23:07:59  2026-12-24T23:22:52  pass
   (views was running, and measure-bad-cases and measure-layout waiting, when this record was
   written; the session's end stops them)

The partition
~~~~~~~~~~~~~

The partition's flow repeated run 32's up to its ECO stage: every stage
report before it is the same, and the routed database that the ECO stage
reads is byte for byte run 32's. Its ECO stage repeated the trial's
exactly: the same two swaps to RVT, the resizer's 35 hold buffers, the same
RSZ-0064, and then ``hold0`` and ``hold1`` on the two SI pins.

===================================  ===============================================================
Stage (flow)                         Figure
===================================  ===============================================================
Floorplan                            85.010 x 121.464 um, 58.1% of the core (5,733.0 um2)
Placement                            setup -7.2 ps, 62.2% of the core
Post-tree repair                     setup +5.2 ps, hold +5.0 ps
Global routing                       setup +5.0 ps, hold +5.0 ps, no overflow
Detailed routing                     no violations (55 min)
ECO stage, before its changes        setup +22.1 ps at SS, hold -6.1 ps at FF (flow's extraction)
ECO stage, after                     setup +6.7 ps at SS, hold +4.8 ps at FF, ``unrepaired none``
===================================  ===============================================================

.. code-block:: text

   ECO: 37 cells added (37 hold buffers), 0 resized, 0 moved, 0 removed, 74 nets to reroute
   SIGNOFF PASS prach_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Sign-off reads setup +1.492 ps at SS (``scan_in[1]`` to
``u_halfband.product[27]$_DFF_P_/SI``, through ``hold1``) and hold +3.474 ps
at FF, as on the trial. Every other figure equals run 32's: 13.62 mW of
workload power, IR drop 0.15%, no DRC or router violation, 65.9% of the
core after routing, mutants 29 of 30 and 19 of 20 in control logic, lines
99.6% and branches 98.8%. The survivors are again 27
(``u_halfband.odd_filled``) and 109 (``u_filter_bank.reading``). The scan
shift passed all four chains of the routed netlist (2,254, 2,254, 2,255 and
298 flops).

The top
~~~~~~~

The top's floorplan came to 390.528 x 260.550 um (101,752 um2, 54.2% of the
core with the SRAMs and partitions), with the pin map of run 32, and its
flow read the partition's routed views:

===================================  ===============================================================
Stage (flow)                         Figure
===================================  ===============================================================
Placement                            setup -4.7 ps, 54.8% of the core
Post-tree repair                     setup +2.7 ps, hold +9.2 ps
Global routing                       setup -0.0 ps, hold +10.0 ps, no overflow
Detailed routing                     no violations
ECO stage, before its changes        setup +10.7 ps at SS, hold +5.7 ps at FF (flow's extraction)
ECO stage, after                     setup +11.0 ps at SS, hold +5.7 ps at FF, ``unrepaired none``
===================================  ===============================================================

The ECO put a buffer on ``u_lane0/car_data[16]`` (10.34 fF against
11.10 fF), ``u_lane0/sts_lane_reset`` (18.37 fF against 18.47 fF) and
``u_lane3/car_data[1]`` (10.70 fF against 11.54 fF), each within 10% of its
limit, and its incremental route of their six nets ended with no
violation.

Its sign-off:

.. code-block:: text

   SIGNOFF PASS prach_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +13.814 ps at SS (``u_bank_port.carrier_delay[0][5]`` to
``u_transform.u_butterfly.cos_operand[23]``) and hold +4.837 ps at FF.
Workload power is 103.36 mW against the 107.0 mW goal, IR drop 1.14%,
45,419 cells placed, DRC clean, mutants 30 of 30 and 18 of 20 in control
logic (survivors 93 and 105, as in run 32), lines 99.1% and branches
98.3%. ``levels`` read the partition's SIGNOFF PASS. The top's scan shift
passed all 20 chains (1,632, 1,632, 1,633 and 126 flops in its own), and
the power breakdown agreed with sign-off.

The project's measurements
--------------------------

``make signoff`` runs the project's measurements after both sign-off runs,
one step after another (measure-timing, views, bad cases, layout figures).
So that the figures were in hand when the top's sign-off ended, we ran the
same make targets by hand on the run's outputs while its sign-off was still
running, each into a folder of its own (``MEASURE_OUT`` and ``VIEWS_OUT``
set on the command line): measure-timing's targets from 22:24, the hand-off
views from 22:25, the layout figures from 22:21 and the bad-input cases
from 22:58. The figures below are theirs. When this record was written, at
23:25, the bad-input targets had reported every case up to
``flat_boundary`` failing as it must (a missing partition, SLVT, skew,
clock root, a missing and a bad schedule at both levels, hold buffers,
channels, missing parasitics and tight boundary limits), and the last case,
``flat_boundary_wire``, was still running. The run's own measure-timing
step then passed at 23:22:52 with the same figures; its views, bad-case and
layout steps had not ended when this record was written.

.. code-block:: text

   MEASURE skew_offset_error_ps 11.2 20 PASS
   MEASURE skew_offset_largest_ps 43.0 150 PASS
   MEASURE skew_offset_formatter_registers 0 0 PASS
   MEASURE clock_insertion_top_ps 326.8 350 PASS
   MEASURE clock_insertion_partition_ps 347.6 595 PASS
   MEASURE clock_skew_outside_schedule_ps 75.7 100 PASS
   MEASURE skew_offset_error_ps 0.0 20 PASS
   MEASURE skew_offset_largest_ps 0.0 150 PASS
   MEASURE skew_offset_formatter_registers 0 0 PASS
   MEASURE skew_offset_error_ps 8.8 20 PASS
   MEASURE skew_offset_largest_ps 26.0 150 PASS
   MEASURE skew_offset_formatter_registers 0 0 PASS
   MEASURE skew_offset_error_ps 0.0 20 PASS
   MEASURE skew_offset_largest_ps 0.0 150 PASS
   MEASURE skew_offset_formatter_registers 0 0 PASS
   MEASURE flat_setup_slack_ps_func_SS 13.8 0 PASS
   MEASURE flat_hold_slack_ps_func_SS 4.8 0 PASS
   MEASURE flat_slew_violations_func_SS 0 0 PASS
   MEASURE flat_capacitance_violations_func_SS 0 0 PASS
   MEASURE flat_fanout_violations_func_SS 0 0 PASS
   MEASURE flat_boundary_violations_func_SS 0 0 PASS
   MEASURE flat_boundary_cell_slew_violations_func_SS 0 0 PASS
   MEASURE flat_setup_slack_ps_func_FF 147.1 0 PASS
   MEASURE flat_hold_slack_ps_func_FF 4.8 0 PASS
   MEASURE flat_slew_violations_func_FF 0 0 PASS
   MEASURE flat_capacitance_violations_func_FF 0 0 PASS
   MEASURE flat_fanout_violations_func_FF 0 0 PASS
   MEASURE flat_boundary_violations_func_FF 0 0 PASS
   MEASURE flat_boundary_cell_slew_violations_func_FF 0 0 PASS
   MEASURE flat_setup_slack_ps_shift_SS 5986.6 0 PASS
   MEASURE flat_hold_slack_ps_shift_SS 19.8 0 PASS
   MEASURE flat_slew_violations_shift_SS 0 0 PASS
   MEASURE flat_capacitance_violations_shift_SS 0 0 PASS
   MEASURE flat_fanout_violations_shift_SS 0 0 PASS
   MEASURE flat_boundary_violations_shift_SS 0 0 PASS
   MEASURE flat_boundary_cell_slew_violations_shift_SS 0 0 PASS
   MEASURE flat_setup_slack_ps_shift_FF 6136.9 0 PASS
   MEASURE flat_hold_slack_ps_shift_FF 4.8 0 PASS
   MEASURE flat_slew_violations_shift_FF 0 0 PASS
   MEASURE flat_capacitance_violations_shift_FF 0 0 PASS
   MEASURE flat_fanout_violations_shift_FF 0 0 PASS
   MEASURE flat_boundary_violations_shift_FF 0 0 PASS
   MEASURE flat_boundary_cell_slew_violations_shift_FF 0 0 PASS
   MEASURE utilization_pct_prach_lane 65.9 58 PASS
   MEASURE utilization_pct_prach_top 55.1 54 PASS
   MEASURE slvt_pct_prach_lane 4.6 35 PASS
   MEASURE slvt_pct_prach_top 4.9 35 PASS
   MEASURE hold_buffer_area_pct_prach_lane 0.88 8 PASS
   MEASURE hold_buffer_area_pct_prach_top 1.63 8 PASS
   MEASURE partition_channel_um 11.758 12 PASS

The clock measurement reads the partition pins at 177.8 to 184.0 ps, the
partition registers at 318.1 to 347.6 ps and the top's 4,903 registers at
272.0 to 326.8 ps at SS: one window of 75.7 ps outside the schedule. The
NCO group sits 31.8 ps after the partition's other registers at SS and
17.2 ps at FF, against 43 and 26 ps written. Flat timing's nearest
partition pins are ``u_lane1/cfg_nco_word[22]`` at 29.8 ps against 40 ps
at SS and ``u_lane0/car_data[15]`` at 9.1 fF against 10.7 fF at FF, with
no pin within 10% of its limit. The views were built, read back, caught
their seven planted faults, and the top's SS model sits 5.8 to 23.9 ps
inside the routed top's setup at its ports, and equal without OCV.


What failed or went unchecked
-----------------------------

- The measurement, view and bad-input figures come from the same make
  targets as ``make signoff``'s own steps, run by hand on run 33's outputs
  into folders of their own. Those steps of the command did not end under
  it, so the run's log has no line for them.
- The partition's setup at SS is +1.5 ps, on a scan input's path to an SI
  pin through one of the two new hold buffers. The ECO step checks no
  setup before it inserts a buffer; here the partition kept positive slack.
- ``buffer_hold_endpoints`` reads at most 1,000 endpoints, and repeats the
  load-buffer step's pin lookup instead of sharing it. Why the resizer
  refused an endpoint with 57 ps of setup slack was not found.
- The mutant survivors (27 and 109 in the partition, 93 and 105 at the
  top) are unchanged from run 32 and have no new test yet.
- The latest register at FF for the SoC's tree is not measured by
  ``make signoff``; the integration notes give SS only.

Power
-----

The power breakdowns of both levels follow, as ``make power-breakdown``
wrote them from the sign-off outputs of run 33.

Partition
~~~~~~~~~

.. include:: power/run33_prach_lane.rst

Top
~~~

.. include:: power/run33_prach_top.rst

Pictures
--------

Drawn by ``make pictures`` from run 33's final databases.

.. image:: pictures/run33_prach_top_units.png

.. image:: pictures/run33_prach_top_clock.png

.. image:: pictures/run33_prach_lane_units.png
