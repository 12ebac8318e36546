Run 19: fmt_ready timed from the block's mean
=============================================

Run 19 is one ``make signoff`` of commit ``a888908`` in a clean clone, with
an empty HOME, as one command, from 17:15:23 to 20:52:16 (3 h 37 min) on 2026-12-21.
Unlike run 18 its ``build/`` did not start empty: it was linked to a copy
of run 18's build folder, so that stages whose inputs had not changed were
not built again. It is therefore not a clean ``make signoff``; what it
reused and what it rebuilt is listed below.

What changed after run 18
-------------------------

Run 18's one open row was flat timing: func setup -12.0 ps at SS from
``fmt_ready`` into ``fmt_data[6]``, and nine more ``fmt_data`` flops at
-2.7 to -4.7 ps, while the top's own sign-off passed the same path at
+17.7 ps. Both count ``fmt_ready``'s 650 ps budget from the mean core clock
arrival, as the specification's port budgets do, but not from the same
mean. The top's sign-off sees only the top's registers and counted from
``bank_read_data[315]`` at 321.7 ps (late, with the 5% derate); flat
timing also counts the four partitions' registers, most of the block's and
later than the top's, and counted from
``u_lane3/u_rotation.plus_difference[9]`` at 351.4 ps. The 29.7 ps between
the two is what the top's flow could not see, so it left the path at
+17.7 ps where the block needed about +30 ps more.

The formatter flops may not be clocked later (the specification allows no
offset on them), and moving the flat mean means rebuilding the partition
trunk or the partitions' trees, which the window of 59.4 ps does not call
for. The change is aimed at the path itself: after the clock tree, the
top's flow times ``fmt_ready`` 40 ps tighter than the SDC's 650 ps, the
29.7 ps gap and 10 ps for what routing takes. ``flow/prach_top/route.tcl``
sets ``formatter_ready_margin_ps``, which every stage from post-tree repair
to the final report reads; the top's SDC adds it to ``fmt_ready``'s input
delay only when it is set, so sign-off, the hand-off views and the stages
before the tree time the 650 ps. The same commit corrects a comment in the top's
floorplan script (the 3-carrier SRAM row is 371.4 um).

What was reused
---------------

Run 18's build folder was copied with its dates. Every stage of the
partition found its inputs' hashes unchanged, so its databases and views
are run 18's. Its ECO stage ran again (2 min): when the ECO has nothing to
do it copies the routed database, and the copy keeps a date a fraction of a
second older than its source, so make takes it for out of date. That rerun
wrote "eco none" and left ``eco.odb`` and everything after it as they were.
The top's SDC and floorplan script changed, so the top was built again from
its floorplan: floorplan, global placement, repair, detailed placement and
the tree gave databases byte for byte equal to run 18's, and post-tree
repair is the first stage that differs. Every sign-off run, scan shift,
measurement, bad case and view was run again.

Run 19's steps
--------------

The command ran with ``make signoff``'s schedule of that commit (the top's
sign-off on 8 jobs, the measurements one session at a time). While it ran,
measurement and bad-case trials on run 18's databases, a carrier outline
and, for the last 11 minutes, a CI run shared the machine.

==================  ===================  ===================  ==============
Step                Start                End                  Status
==================  ===================  ===================  ==============
lane-flow           17:15:23             17:17:38             pass
lane-scan-shift     17:17:38             17:24:00             pass
lane-signoff        17:17:38             18:00:41             pass
top-flow            17:17:38             19:27:00             pass
measure-layout      19:27:00             19:27:24             pass
top-scan-shift      19:27:00             19:55:36             pass
top-signoff         19:27:00             20:27:28             pass
measure-bad-cases   20:27:28             20:36:26             pass
views               20:27:28             20:36:30             pass
measure-timing      20:27:28             20:52:16             pass
==================  ===================  ===================  ==============

The command ended with ``signoff: every step passed``. The top's flow took
2 h 9 min from its floorplan, of which detailed routing 1 h 14 min, ending
with no violations.

The top's flow
~~~~~~~~~~~~~~

Post-tree repair began with 202 endpoints under the tightened budget, the
worst ``fmt_data[27]`` at -67.3 ps, and mended them with 155 cell changes
(146 of them Vt swaps, nine larger sizes); it ended at setup +5.1 ps at SS,
as in run 18, and added one hold buffer. At global routing the path from
``fmt_ready`` into ``fmt_data[6]`` read +5.2 ps with the 40 ps margin, all
of its cells now SLVT but the last (the input buffer went from BUFx2 to
BUFx3, the first NOR2 from x1 to x2). The ECO read setup +14.1 ps at SS and
hold +3.3 ps at FF with the partition pins at +13.5 ps, so it mended no
timing, and its slew step swapped 14 drivers to SL: twelve of run 18's
thirteen, and ``_37662_`` and ``place10818`` in place of ``_37640_``. Ten
nets stayed above its 272 ps target, as in run 18 (among them a tie cell's
net at 697.9 ps and a BUFx4's at 536.7 ps), and it wrote ``unrepaired
slew`` for the reason given in run record "Runs 16 to 18"; sign-off's
electrical group passed all 13 items, the worst pin at 291.3 ps against
320 ps.

Sign-off
~~~~~~~~

``SIGNOFF PASS prach_lane: 27 passed; not applicable: frozen, macros,
antenna, rebuilt, levels, faults, record`` and ``SIGNOFF PASS prach_top: 29
passed; not applicable: frozen, antenna, rebuilt, faults, record``. Both
took ``--record``; ``runs/signoff.csv`` holds their figures.

==============================  ==========================  ==========================
Figure (sign-off)               prach_lane                  prach_top
==============================  ==========================  ==========================
Setup, SS                       +12.064 ps                  +14.111 ps
Hold, FF                        +1.858 ps                   +3.341 ps
Mean core clock arrival, SS     171.5 ps                    299.9 ps
Static IR drop, VDD and VSS     0.13% and 0.14%             1.03% and 1.07%
Workload power                  13.03 mW                    125.76 mW
Mutants, all and control        29 of 30, 18 of 20          30 of 30, 18 of 20
Lines and branches covered      428 of 430, 153 of 155      1,333 of 1,348, 504 of 514
Electrical                      passed                      passed, 13 of 13
==============================  ==========================  ==========================

The partition's figures are run 18's, as its databases are. The top's
worst setup path is now between registers in the transform
(``u_transform.u_butterfly.sum_i[22]``).

Measurements
~~~~~~~~~~~~

On sign-off's parasitics (``measure-layout`` and ``measure-timing``):

==================================  ==============================  =========  ======
Figure                              Run 19                          Limit      Met
==================================  ==============================  =========  ======
Top registers (4,902), SS           284.3 to 336.2 ps               350 ps     yes
Partition ``core_clk`` pins, SS     182.1 to 186.8 ps
Partition registers, SS             320.4 to 343.5 ps               595 ps     yes
Skew outside the schedule, SS       59.2 ps                         100 ps     yes
NCO group offset, SS                32.5 ps against 34.0 written    20 ps      yes
NCO group offset, FF                20.5 ps against 23.0 written    20 ps      yes
Formatter flops with an offset      0                               0          yes
Flat timing, func, SS setup         +14.1 ps                        0          yes
Flat timing, func, FF hold          +2.2 ps                         0          yes
Flat timing, shift, SS setup        +5,989.5 ps                     0          yes
Flat timing, shift, FF hold         +3.3 ps                         0          yes
Channels between partitions         11.986 um                       12 um      yes
Hold buffers                        0.73% and 2.46% of cell area    8%         yes
SLVT share                          5.0% and 3.9%                   35%        yes
Utilization, routed                 65.0% and 55.2%
==================================  ==============================  =========  ======

The pairs are partition and top. Flat timing's worst setup path at SS is
now between registers, into ``u_transform.u_butterfly.sum_i[22]``
(+14.1 ps). The formatter port's paths were read by hand with the project's
flat timing script and three more ``report_checks`` lines, on the same
netlists and parasitics, after the run: ``fmt_ready`` into ``fmt_data[6]``
reads +24.0 ps (run 18: -12.0 ps), its budget still counted from a
partition register at 351.4 ps and its capture flop still clocked at
277.2 ps, and the path's logic takes 182.4 ps where it took 218.5 ps. The
next ten ``fmt_data`` endpoints read +24.1 to +26.9 ps. Run 18's build
folder held the old measurement logs, so each figure above was taken from a
log dated in run 19's ``measure-layout`` or ``measure-timing`` step.

Bad inputs and views
~~~~~~~~~~~~~~~~~~~~

``measure-bad-cases`` passed: every spoiled database and settings file
failed its script; the clock case read a window of 244.9 ps and the
clock-root case a top insertion of 500.4 ps. The ``views`` step built, read
back and compared both levels' views and caught the seven planted faults.

Orchestration trials beside the run
-----------------------------------

Two changes to ``make signoff``'s schedule came after commit ``a888908`` and
were not part of run 19:

- The four flat timing sessions became targets of their own, and
  ``measure-timing`` runs three sessions at a time on two threads each. Run
  by hand on run 18's databases beside run 19's routing, the seven sessions
  took 14 min 37 s (run 18: 31 min, one at a time on four threads), and
  every MEASURE line equalled run 18's.
- The top's sign-off takes 14 jobs in place of 8, since its DRC windows
  share them (in run 18 the windows ran for 44 of its 65 minutes; run 19's
  top sign-off took 60 minutes on 8). Run by hand on run 19's databases
  with 14 jobs and its own output folder, from 21:31 to 22:10 (a CI run
  shared its first nine minutes), it took 39 min 34 s, DRC 39 min of it,
  and gave SIGNOFF PASS prach_top with the same figures; it passed 30
  checks, since without ``--record`` the record check compares the figures
  with ``runs/signoff.csv`` and passed.

With both changes the longest chain of ``make signoff`` adds up to about
4 h 50 min (110 + 122 + 40 + 15 minutes); no whole run has shown it.

The bad cases, run by hand on run 18's databases with the shared
``shrink_to_bufx2``, took 13 min 15 s and caught every fault as before.

The partition's constraints at one carrier
------------------------------------------

After run 19 the partition's SDC names ``cfg_enable*`` in place of
``cfg_enable[*]``: at one carrier per lane the netlist names that one-bit
port without an index, and the SDC stopped there (run record "Carrier
range"). At two carriers the pattern finds the same two ports. ``make
carrier-outline`` for one and three carriers, run in a scratch folder
after the change, passed at both counts and gave the outlines of run
record "Carrier range": at one carrier a 80.73 x 115.31 um partition
(80.74 um there, from a scratch copy), 36,394 partition cells, 27,042 of
the top's own and a 373.46 x 249.21 um top; at three, 89.03 x 127.25 um and
418.82 x 279.45 um. The change is not in run 19, whose partition reused
run 18's databases.

Pictures
--------

Drawn by ``make pictures`` from run 19's final databases:

.. image:: pictures/prach_top_units.png

.. image:: pictures/prach_top_clock.png

.. image:: pictures/prach_lane_units.png
