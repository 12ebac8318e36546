Release 1.3: the turnaround-late ECO routed on its own nets
===========================================================

Release 1.3 is release 1.2 with the turnaround-late ECO (STATUS bit 8,
``TURNAROUND_LATE``) made on the routed top. Run record "Turnaround-late
ECO trial" gives the first two trials, whose sign-off failed its goal on
nets rerouted, because the detailed router rewired neighbours and clock
trunks far from the change. This record gives the held routing that
replaced that route, the two trials it took, and run 27, the release run.

Held routing
------------

The ECO stage (``flow/prach_top/eco_turnaround.tcl``) now routes only the
nets whose pins changed. ``eco_route_held`` (``flow/lib/eco_held_route.tcl``)
writes the ECO's database as DEF and runs ``flow/eco_held_route.tcl`` in a
scratch OpenROAD session read from that DEF. There every other net becomes
special and its wires special wires, so the router neither rips it up nor
routes it; the listed nets are routed; and their wires are copied back
into the ECO's database by name, each copy compared opcode by opcode with
the scratch wire. The ECO's database never has another net's wire touched.

Third trial: held nets as special wiring only
---------------------------------------------

On a copy of run 26's build folder (release 1.2's release run), with the
held routing of commit ``4adb0ea`` copied into a clone of ``3f931a1`` so
that make kept run 26's databases, ``make eco-turnaround-gds
FLOW_THREADS=8`` ran the ECO's rules only, from 00:49 to 01:07 on
2026-12-23. The first scratch route (71 nets) stood at 6 violations from
its fifth iteration, each between a routed net and a held one; the three
held nets named (``_26962_``, ``_27060_``, ``net12726``) were released and
the second route (74 nets) ended with none. From the ECO's report: setup
at SS +5.9 ps before and after, hold at FF +3.3 ps before and +3.1 ps
after; 24 cells added, 9 removed, none moved.

``make eco-turnaround-signoff`` on 13 jobs (01:14 to 01:35):

.. code-block:: text

   SIGNOFF FAIL prach_top_turnaround_late (not signed off): 27 passed; failed: routing, drc, lvs, record; not applicable: antenna, rebuilt, faults
   fail rules/Corner_Spacing/M2: 15 ...
   fail rules/Corner_Spacing/M3: 18 ...
   fail rules/Short/M2: 1 ...: _27048_ and net15332 at 159.264 145.845 um
   fail shorts: 1 shorts: _27048_ to net15332 on M2 at 158.985 145.845 um

The goals passed, nets rerouted among them at 83 against the bound of
101, and the frozen check passed its seven items. But routing, DRC and LVS
failed: 33 corner-spacing misses (the same 15 on M2 and 18 on M3 in the
DRC deck), three end-of-line misses and one short. Every one paired a
routed net with a held one, except one corner between the new flop and a
held clock leaf. The scan shift of the ECO's netlist passed all 20 chains.

DRT's own checker (``drt::check_drc``) over the register file's area read
9 markers on the scratch database and 62 on the ECO's, where the frozen
database reads 30. So the router in the scratch session does not see every
rule between its wires and special wiring, and counted none of these. The
shape count of the conversion was checked on this DEF as well: the first
conversion, which took segments and vias from OpenROAD's path iterator,
wrote 803,322 special shapes for 878,414 decoded wire shapes, and the
check stopped it; the 75,092 left out were the router's patches, which are
now converted too.

Fourth trial: obstructions, and the checker on the real database
----------------------------------------------------------------

Two changes followed (``d7050d1`` to ``da9edfd``):

- In the scratch session every held shape in the routing region (the
  cells that the routed nets reach, widened by 5 um) is also written as a
  routing obstruction, which the router keeps clear of.
- After each copy, DRT's checker runs on the ECO's database over that
  region, and on the frozen database over the same region, each in an
  OpenROAD session of its own. A marker between two sources that the
  frozen database lacks names held nets to release; a marker with one
  source (one net read against itself) is written down and not counted,
  since the frozen top has such markers on dozens of nets and passed
  sign-off. The ECO stops if any router violation or new marker is left.
  Held nets are released and the scratch route runs again, at most six
  times.

On the same copy, from the ECO's database before routing, with eight
threads: the region was (99.2, 128.9) to (210.7, 169.7) um, with 396,433
obstructions. The first route (71 nets) stood at 11 violations and
released eight held nets; the second (79 nets) ended with none. Its
checker read came from a check made in the ECO's own session, which
reuses the design it first read, so attempts 3 and 4 were decided on
attempt 2's wires; that is why the check now runs in a session of its own.
Checked afresh, attempt 4's wiring has no new marker between two sources,
and four one-source markers on the rerouted ``_24798_``.

Run 27
------

Run 27 is one ``make signoff`` of commit ``da9edfd`` from a clean clone,
with ``build/`` linked to an empty folder and an empty HOME, as one
command, from 02:58:26 to 06:05:04 on 2026-12-23. The lock folder lay beside
the clone from the start. A CI run of the same commit shared the machine
for the partition flow's first ten minutes. Three earlier starts of run 27
(``d7050d1``, ``dd3a8d4``, ``267c01d``) were stopped within their
partition flow, each for one of the ECO fixes described above.

.. code-block:: text

   step               start                end                  status
   lane-flow          2026-12-23T02:58:26  2026-12-23T03:38:30  pass
   lane-scan-shift    2026-12-23T03:38:30  2026-12-23T03:40:46  pass
   lane-signoff       2026-12-23T03:38:30  2026-12-23T03:56:00  pass
   top-flow           2026-12-23T03:38:30  2026-12-23T04:43:26  pass
   top-scan-shift     2026-12-23T04:43:26  2026-12-23T04:59:51  pass
   top-signoff        2026-12-23T04:43:26  2026-12-23T05:05:47  pass
   measure-timing     2026-12-23T05:05:47  2026-12-23T05:10:45  pass
   views              2026-12-23T05:10:45  2026-12-23T05:15:19  pass
   measure-bad-cases  2026-12-23T05:15:19  2026-12-23T05:21:44  pass
   measure-layout     2026-12-23T05:21:44  2026-12-23T05:21:57  pass
   eco-flow           2026-12-23T04:43:26  2026-12-23T05:29:48  pass
   eco-measure-layout 2026-12-23T05:29:48  2026-12-23T05:30:01  pass
   eco-scan-shift     2026-12-23T05:29:48  2026-12-23T05:48:14  pass
   eco-signoff        2026-12-23T05:29:48  2026-12-23T05:59:11  pass
   eco-measure-timing 2026-12-23T05:59:11  2026-12-23T06:05:04  pass
   signoff: every step passed

Release 1.2's levels came out byte for byte as run 26's: the partition's
``final.odb``, ``final.v`` and Liberty and LEF views, and the top's
``synth.v``, ``eco.odb``, ``final.odb``, ``final.v`` and
``scan_chains.txt`` have the same SHA-256 as run 26's. Their sign-off
gives run 26's figures: SIGNOFF PASS prach_lane, 27 passed (setup
+12.1 ps, hold +1.86 ps), and SIGNOFF PASS prach_top, 29 passed (setup
+5.915 ps, hold +3.253 ps, workload power 125.95 mW).

The ECO stage
~~~~~~~~~~~~~

The ECO's flow (``make eco-turnaround-gds`` on four threads) ran from
04:43:26 to 05:29:48 (46 min), beside the top's sign-off and scan shift.
The patched copy's synthesis gave the same difference as in the trials
(24 cells added, 9 removed, one register input moved). The new flop took
its clock from ``clknet_leaf_376_core_clk`` and joined chain 16 as flop
991. Repair added no cell. The held routing took four attempts of its six:

.. code-block:: text

   ECO held route: attempt 1, 71 nets routed, 11 violations, held nets against them: _24509_ _24594_ _24798_ _25362_ _26938_ net12726 net13511 net13546
   ECO held route: attempt 2, 79 nets routed, 0 violations, held nets against them:
   ECO held route: attempt 2, 79 nets copied, 5 markers that the frozen database lacks
   ECO held route: released for the next attempt: _27048_ clknet_leaf_375_core_clk
   ECO held route: attempt 3, 81 nets routed, 1 violations, held nets against them: net13519 net15373
   ECO held route: attempt 4, 83 nets routed, 0 violations, held nets against them:
   ECO held route: attempt 4, 83 nets copied, 0 markers that the frozen database lacks

Attempt 2's five markers were the short between ``_27048_`` and
``net15332`` that sign-off had found in the third trial, with its three
end-of-line markers, and a corner between the new flop and the held clock
leaf 375. The scratch sessions ended at 04:58, 05:08, 05:17 and 05:26.
From the ECO's report (the flow's extraction):

==============================  ==============  ==============
Figure (flow)                   Before          After the ECO
==============================  ==============  ==============
Setup, SS                       +5.9 ps         +5.9 ps
Hold, SS                        +12.0 ps        +12.0 ps
Setup, FF                       +130.3 ps       +129.3 ps
Hold, FF                        +3.3 ps         +2.9 ps
Cells added, removed, moved                     24, 9, 0
Cells resized                                   0
Nets rerouted                                   83 (71 and 12 released)
Router violations, new markers                  0, 0
Antenna violations                              0
==============================  ==============  ==============

The new flop's D input has 589.2 ps of setup and 54.7 ps of hold, its SI
16.8 ps of hold and the flop after it on the chain 22.0 ps;
``global_read[8]``, whose input moved to the new cone, 259.8 ps and
74.5 ps. The twelve released nets are eleven signal nets and one clock leaf,
``clknet_leaf_375_core_clk``.

The ECO's sign-off
~~~~~~~~~~~~~~~~~~

``signoff run signoff/prach_top_turnaround_late.toml -j 8 --record`` ran
from 05:29:48 to 05:59:11, beside the ECO's scan shift and the
measurements of release 1.2's levels:

.. code-block:: text

   SIGNOFF PASS prach_top_turnaround_late: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen check passed its seven items: ports, pins, pin order, outline,
placement and clock tree with 0 changes each, and no except entry left
unmatched. Its figures: 24 cells added, 9 removed, 0 resized, 0 moved,
and 92 nets rerouted (the stage's 83 and the nine nets of the removed
cone). The goals passed: cells added 24 of at most 48, cells moved and
resized 0, nets rerouted 92 of at most 101 (the bound derived before the
first trial), turnaround 2,263 cycles of at most 2,500, no lane sample
dropped. Routing, DRC (its deck's 258 rules) and LVS, which failed the
third trial, pass. Setup at SS +5.915 ps and hold at FF +2.865 ps
(release 1.2's top: +5.915 and +3.253 ps), workload power 125.95 mW. The
record check wrote the configuration's 16 figures to ``runs/signoff.csv``.

The scan shift of the ECO's netlist (05:29:48 to 05:48:14, one thread)
passed all 20 chains, chain 16 at 1,633 flops.

Measurements of the changed top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``eco-measure-layout`` (05:29:48 to 05:30:01) and ``eco-measure-timing``
(05:59:11 to 06:05:04) ran the project's measurements on the ECO's
database, netlist and parasitics, with release 1.2's partition, into
``build/measure/eco_turnaround_late/``. Every figure passed. Flat timing
with its electrical read: func setup +5.9 ps at SS and hold +2.2 ps at FF;
shift setup +5,989.9 ps at SS and hold +2.9 ps at FF (release 1.2's top:
+3.3 ps); no slew, capacitance, fanout or boundary violation in either
mode at either corner, the worst partition input ``u_lane2/cfg_nco_word[47]``
at 29.9 ps against 40 ps and the worst output ``u_lane2/car_data[14]`` at
10.9 fF against 12.4 fF. Clock: top registers up to 344.5 ps, partition
registers up to 342.5 ps, skew outside the schedule 56.4 ps; the largest
scheduled offset 34.0 ps with an error of 1.5 ps at SS. Layout:
utilization 55.3% at the top, SLVT 3.7%, hold buffers 2.29% of cell area,
channels 11.986 um. Only the shift FF hold and the func FF setup (+142.5
against +141.9 ps) differ from release 1.2's figures in run 27.

.. image:: pictures/prach_top_eco_turnaround.png
   :alt: the ECO's window on run 27's top: new cells blue, rerouted wires red, held wires grey

The picture is the ECO's window on run 27's routed top
(``make eco-turnaround-picture``): the 24 new cells in blue, the wires that
the ECO routed in red, and the held wires and frozen cells in grey.
