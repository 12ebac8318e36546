Release 1.4: the outline held, and run 32
=========================================

Run 31 laid out release 1.4's RTL, with both defect mends and the NCO word
registers, and the partition failed only its locked outline: 10,621 um2
against the 10,360 um2 frozen with the RTL (run record "Release 1.4: defect
mends and run 31"). The top follows the partitions, since its floorplan
sizes the die from its own cells, the SRAMs and the four partitions at 54%,
and it came to 104,164 um2 against the locked 102,100. The requirements
keep both the outline and the starting utilization of 58% in a partition
and 54% at the top, so the netlist had to shrink at the same RTL.

What sized the partition
------------------------

The floorplan sizes the die from the instance area of the netlist it reads,
after the scan flops go in. In run 31 that was 5,900.6 um2, and two parts of
it had nothing to do with the function.

- Synthesis' fan-out buffers (1,210 of them, 92 um2). ABC's speed script
  ends with ``buffer -c``, and global placement removed every one of them
  with ``remove_buffers`` before it placed anything, so they sized the die
  and were never placed.
- The carry trees. Synthesis maps every adder's carries with Kogge-Stone
  prefix trees, the densest form, with one node at each bit of each level.

We synthesized 3fdefdb's partition RTL with each change on its own
(``yosys``, the flow's script with one setting changed at a time, in a
scratch folder):

=====================================  ============  =========
Partition at synthesis                 Cell area     Cells
=====================================  ============  =========
Run 31 (Kogge-Stone, ABC buffers)      5,383.8 um2   41,445
Han-Carlson carries                    5,309.7 um2   40,660
Sklansky carries                       5,304.8 um2   40,735
No ABC buffering (``buffer -c`` out)   5,291.7 um2   40,239
No Booth multipliers                   5,524.4 um2   n/a
ABC's area script                      5,922.4 um2   47,790
=====================================  ============  =========

and then ran the flow's floorplan with ``remove_buffers`` ahead of the
sizing:

===================================  ============  ======================
Floorplan, 58% start                 Cell area     Die
===================================  ============  ======================
Run 31 (buffers counted)             5,900.6 um2   86.212 x 123.195 um,
                                                   10,621 um2
Buffers removed, Kogge-Stone         5,808.8 um2   85.556 x 122.250 um,
                                                   10,459 um2
Buffers removed, Han-Carlson         5,733.0 um2   85.010 x 121.464 um,
                                                   10,326 um2
Buffers removed, Sklansky            5,733.0 um2   85.010 x 121.464 um,
                                                   10,326 um2
===================================  ============  ======================

The floorplan now removes synthesis' buffers before it sizes the outline
(global placement no longer needs to), and the partition maps its carries
to Han-Carlson trees, which keep Kogge-Stone's fan-out of two for one more
level and half its prefix nodes. Sklansky gave the same area, but its
prefix nodes drive up to half the adder's width, so we took Han-Carlson;
that choice was reasoned, not compared in a layout. The top keeps
Kogge-Stone, since its size follows the partitions'. ABC's area script maps
for delay here and grew the partition, and Booth multipliers stay.

The partition's start stays 58% (58.1% effective) and its die is
85.010 x 121.464 um, 10,326 um2 against the locked 10,360. The top's
floorplan then comes to 390.528 x 260.550 um (101,752 um2 against 102,100)
at 54% (CI's placement of ``759a72e`` and run 32 alike).

Run 32
------

Run 32 is one ``make signoff`` of commit ``759a72e`` from a clean clone, with
``build/`` linked to an empty folder and an empty HOME, started at 10:57:56
on 2026-12-24. CI of the same commit ran beside it at low priority for its
first 22 minutes, and later a trial of the partition's ECO (below) on a
copy of its build folder.

.. code-block:: text

   step               start                end                  status
   lane-flow          2026-12-24T10:57:56  2026-12-24T12:57:19  pass
   lane-scan-shift    2026-12-24T12:57:19  2026-12-24T13:03:52  pass
   lane-signoff       2026-12-24T12:57:19  2026-12-24T13:22:50  fail
   top-flow           2026-12-24T12:57:19  2026-12-24T14:53:28  pass
   top-signoff        2026-12-24T14:53:28  2026-12-24T15:46:39  fail
   top-scan-shift     2026-12-24T14:53:28  2026-12-24T15:47:20  pass
   power-breakdown    2026-12-24T15:46:39  2026-12-24T15:49:57  pass
   measure-timing     2026-12-24T15:46:39  2026-12-24T16:01:24  pass
   views              2026-12-24T16:01:24  2026-12-24T16:12:20  pass
   (the command was still running measure-bad-cases and measure-layout at 16:27, when this record was written)

The partition
~~~~~~~~~~~~~

===================================  ===============================================================
Stage (flow)                         Figure
===================================  ===============================================================
Floorplan                            85.010 x 121.464 um, 58.1% of the core (5,733.0 um2)
Placement                            setup -7.2 ps, 62.2% of the core
Post-tree repair                     setup +5.2 ps, hold +5.0 ps, 662 hold buffers
Global routing                       setup +5.0 ps, hold +5.0 ps, 749 hold buffers, no overflow
Detailed routing                     no violations (47 min)
ECO stage, before its changes        setup +22.1 ps at SS, hold -6.1 ps at FF (flow's extraction)
ECO stage, after                     setup +22.0 ps at SS, hold -2.8 ps at FF, ``unrepaired hold_FF``
===================================  ===============================================================

The ECO stage swapped two cells to RVT and added 35 hold buffers, and the
resizer left one endpoint:

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   ECO: still failing after repair: hold_FF

The partition's sign-off then failed on that endpoint, and on the pending
row for the outline, which no longer fails:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 208 s
           fail hold/func/FF: -0.001523 ns (at least 0), scan_in[0] to u_halfband.sum_q[8]$_DFFE_PP_/SI; 1 of 14218 endpoints miss, by 0.001523 ns in all
           fail hold/shift/FF: -0.001523 ns (at least 0), scan_in[0] to u_halfband.sum_q[8]$_DFFE_PP_/SI; 1 of 14218 endpoints miss, by 0.001523 ns in all
   FAIL  goals        1 of 2 items passed, 0 s
           fail pending/die_area_um2: nothing fails under the pending row prach_lane:goals:die_area_um2: remove the row
   SIGNOFF FAIL prach_lane (not signed off): 25 passed; failed: slack, goals

The outline goal itself passed (``die_area_um2`` 10,326 against 10,360).
Every other group passed: setup +22.0 ps at SS, 13.62 mW of workload
power, IR drop 0.15%, no DRC or router violation, 65.9% of the core after
routing, mutants 29 of 30 and 19 of 20 in control logic, lines 99.6% and
branches 98.8%. The survivors are 27 (``u_halfband.odd_filled``) and 109
(``u_filter_bank.reading``).

The failing path runs from ``scan_in[0]`` through its port buffer to the SI
pin of chain 0's first flop, 81 um across the partition, with 57 ps of
setup slack at SS. In sta on the ECO's database, ``repair_timing -hold``
with the stage's margins found the endpoint and inserted nothing. The ECO
stage now puts one buffer in front of every hold endpoint that the
resizer leaves under its margin (``buffer_hold_endpoints`` in
``flow/lib/eco.tcl``).

We tried the new step on a copy of run 32's partition build folder, with
``make gds-lane`` at commit ``757e030``'s ECO stage, beside the run at low
priority. Its repair left the same endpoint, and the new step put one
buffer on it and one on a second endpoint inside the 5 ps margin:

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   ECO: hold buffer hold0 at u_halfband.sum_q[8]$_DFFE_PP_/SI
   ECO: hold buffer hold1 at u_halfband.product[27]$_DFF_P_/SI

The stage's incremental detailed route of that trial had not ended when
this record was written, so its slack after the change, and a sign-off of
it, are not known.

Its scan chains, from the flow's stitching, have run 31's lengths: chains
4N and 4N+1 2,254 flops, 4N+2 2,255 (inverted), 4N+3 298. The partition's
scan shift passed all four chains of its routed netlist.

The top
~~~~~~~

The top's floorplan came to 390.528 x 260.550 um (101,752 um2, 54.2% of the
core with the SRAMs and partitions), and its flow, from the partition's
views:

===================================  ===============================================================
Stage (flow)                         Figure
===================================  ===============================================================
Placement                            setup -4.8 ps, 54.8% of the core
Post-tree repair                     setup +5.0 ps, hold +9.8 ps, 1,304 hold buffers
Global routing                       setup +4.5 ps, hold +9.9 ps, 1,422 hold buffers, no overflow
Detailed routing                     no violations (45 min)
ECO stage, before its changes        setup +13.5 ps at SS, hold +3.2 ps at FF (flow's extraction)
ECO stage, after                     setup +13.6 ps at SS, hold +3.4 ps at FF, ``unrepaired none``
===================================  ===============================================================

The ECO put a buffer on ``u_lane0/car_data[16]`` (10.24 fF against
11.10 fF) and on ``u_lane0/sts_lane_reset`` (18.05 fF against 18.47 fF),
both within 10% of their limits, and rerouted their four nets with no
router violation.

Its sign-off passed every group of its own and failed ``levels``, which
reads the partition's report:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail prach_lane: build/signoff/prach_lane/report.json says FAIL
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF FAIL prach_top (not signed off): 28 passed; failed: levels

==============================  ==========================  ==========================
Figure (sign-off)               prach_lane                  prach_top
==============================  ==========================  ==========================
Die                             10,326 um2 (10,360)         101,752 um2 (102,100)
Setup, SS                       +22.047 ps                  +15.239 ps
Hold, FF                        -1.523 ps                   +3.401 ps
Static IR drop                  0.15%                       1.14%
Workload power                  13.62 mW                    103.35 mW (107.0)
Mutants, all and control        29 of 30, 19 of 20          30 of 30, 18 of 20
Lines and branches covered      99.6%, 98.8%                99.1%, 98.3%
Cells at synthesis              40,660                      38,348 of the top's own
==============================  ==========================  ==========================

The top's surviving mutants are 93 and 105, both in control logic. The power
breakdowns of both levels are in ``runs/power/run32_prach_lane.rst`` and
``runs/power/run32_prach_top.rst`` (partitions 54.46 mW of the top's
103.35 mW, the SRAMs' fixed 30 mW, the clock tree 7.96 mW).

Its scan chains, from the flow's stitching: chains 16 and 17 hold 1,632
flops, chain 18 1,633 (inverted) and chain 19 126. The STATUS bit 8
register (``u_regs.u_regs_file.turnaround_late``) is in chain 17. The scan
shift passed all 20 chains of the routed netlists.

The project's measurements
--------------------------

==============================================  ==============================
Measurement                                     Run 32
==============================================  ==============================
Top registers, core insertion at SS             271.4 to 329.0 ps (350)
Partition core clock pins                       182.9 to 185.9 ps
Partition registers                             323.2 to 349.5 ps (595)
Skew outside the schedule                       78.2 ps (100)
NCO group offset, SS and FF                     31.6 and 17.1 ps (43 and 26 written)
Flat ``func``: setup at SS, hold at FF          +15.2 ps, +3.4 ps
Flat ``shift``: setup at SS, hold at FF         +5,986.6 ps, +4.3 ps
Flat electrical read, every mode and corner     0 slew, 0 capacitance, 0 fanout, 0 boundary violations
Worst boundary input (SS)                       ``u_lane1/cfg_nco_word[44]`` 28.6 ps (40)
Worst boundary output                           ``u_lane0/car_data[23]`` 10.6 fF at SS, 10.7 fF at FF (12.4)
Hold buffers, share of cell area                0.88% partition, 1.66% top (8%), 1,422 at the top
SLVT share                                      4.6% partition, 5.1% top (35%)
Utilization routed                              65.9% partition, 55.1% top
Channels between partitions                     11.758 um (12)
==============================================  ==============================

The views step passed (built, read back, planted faults caught, top model
compared). The utilization, SLVT, hold-buffer and channel rows come from
``make measure-utilization measure-slvt measure-hold-buffers
measure-channels`` run by hand on run 32's databases, because the run's own
measure-layout step had not started when this record was written.

The pictures below were drawn by ``make pictures`` from run 32's final
databases after its flows and sign-off runs had ended.

.. image:: pictures/run32_prach_top_units.png
   :alt: run 32's top by unit

.. image:: pictures/run32_prach_top_clock.png
   :alt: run 32's top core clock tree

.. image:: pictures/run32_prach_lane_units.png
   :alt: run 32's partition by unit

What failed or went unchecked
-----------------------------

- The partition's sign-off failed hold at one endpoint (``scan_in[0]`` to
  chain 0's first SI pin, -1.5 ps at FF in both modes), so the top's
  ``levels`` group failed too and release 1.4 is not signed off. The ECO
  stage's new hold buffers were tried only on a copy of the partition, and
  that trial's route and timing had not ended. In flat timing the same pin
  is driven by the top's scan path, and flat hold passes (+3.4 ps at FF in
  ``func``).
- Han-Carlson was chosen over Sklansky by reasoning about fan-out, with
  equal area; neither was compared in a layout.
- The integration notes' pin map, clocks and chain table still give
  release 1.2's and 1.3's figures; run 32's pins and clocks were not read
  for them.
- The design is 1.1% over the specification's planned cell count at
  synthesis (200,988 against 198,746).
