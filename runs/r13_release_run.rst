Runs 16 to 18: the top's tree with a shorter root delay, a slew ECO, and the release run
========================================================================================

Run 16 is one ``make signoff`` of commit ``daae0d7`` from a clean clone, with
``build/`` linked to an empty folder and an empty HOME, started at 06:18:10
on 2026-12-21 as one command. Its partition passed sign-off, but its top's
sign-off read one driver over the slew limit, and the machine was replaced
while that sign-off ran, so run 16 did not finish. Run 17 is the same
commit's top tree built on run 14's placed top in a scratch folder, to
judge the change at global route while run 16 routed its partition. Run 18
is one ``make signoff`` of commit ``6fa0474``, which adds a slew step to the
ECO, from a clean clone in the same way. It is the release run of release
1.0, and the README's figures come from it alone.

What changed after run 14
-------------------------

Run 14's routed top read a core clock window of 53.2 ps against 100 ps, but
the transform's 546 gated registers, the top's latest, read 351.5 ps against
the 350 ps insertion limit (the flow's extraction at SS). The partition
registers ended at 342.9 ps, so the top's whole tree could start about
10 ps earlier and keep the window. The root delay in front of the top's
register tree lost one of its three BUFx12f.

Run 14's routed top also read -3.7 ps of FF hold before the ECO and -0.4 ps
after its seven swaps, on a scan path from a free register
(``u_transform.multiply_real``) into a gated one
(``u_transform.u_butterfly.cos_product[1][29]``), which sits 46 ps later at
FF. Post-tree repair had left the path at about 5 ps on estimated wires, the
margin it was given, and routing took 8.7 ps off it. The top's hold margin
went from 5 to 10 ps. The top takes no buffer ECO, so the margin has to be
made before routing.

``make signoff`` gained a last step, ``views``, which builds the hand-off
views of both levels from the release databases, reads each one back,
checks the seven planted faults and compares the top's SS model with the
routed top. The top's sign-off now counts 13.04 mW per partition, run 14's
partition figure.

Run 17: the new root delay to global route
------------------------------------------

Run 17 took run 14's placed top and its routed partition's views through
the tree, post-tree repair and global routing on four threads. The tree
stage's estimate (SS) against run 14's:

==============================  ==================  ==================
Group (SS, estimated)           Run 14 (three       Run 17 (two
                                BUFx12f)            BUFx12f)
==============================  ==================  ==================
Top registers                   326 to 376 ps       314 to 363 ps
Gated top registers             368 to 376 ps       356 to 363 ps
SRAM clock pins                 357 to 376 ps       344 to 363 ps
Partition ``core_clk`` pins     203 to 204 ps       204 to 205 ps
==============================  ==================  ==================

After post-tree repair, FF hold read +6.1 ps (run 14: +4.6 ps). The worst
endpoints, listed by ``report_checks -path_delay min -sort_by_slack`` on the
repaired database, were SRAM write-data pins (6.1 ps and up, against the
SRAM's 50 ps hold requirement) and three AHB-Lite address bits into the
slave's ``access_word`` register (8.9 ps); the register endpoints listed
after them read 10.0 ps. Hold buffers rose from 1.55% to 2.44% of the cell area.
Global routing had no overflow, with setup +5.1 ps at SS and hold +9.7 ps
at FF on its estimates. Run 16's top later built the same tree (its tree
report matches run 17's line for line).

Run 16
------

The figures below were read from run 16's logs and reports while it ran.
Its build folder did not survive the machine's replacement, so they cannot
be read again; the same steps of run 18 are the record that stands.

==================  ===================  ===================  ==============
Step                Start                End                  Status
==================  ===================  ===================  ==============
lane-flow           06:18:10             08:03:42             pass
lane-signoff        08:03:42             08:39:00             pass
lane-scan-shift     08:03:42             08:08:55             pass
top-flow            08:03:42             09:58:50             pass
measure-layout      09:58:50             not noted            pass
top-signoff         09:58:50             cut off              slew missed
==================  ===================  ===================  ==============

The partition's flow gave the same final netlist and views as run 14, byte
for byte, and its sign-off gave SIGNOFF PASS prach_lane with 27 passed:
setup +12.064 ps at SS, hold +1.858 ps at FF, core latency 171.5 ps and
skew 42.7 ps, static IR drop 0.138% (VSS) and 0.134% (VDD), workload power
13.035 mW, mutants 29 of 30 and 18 of 20 in the control unit, line coverage
99.5% (428 of 430) and branch coverage 98.7% (153 of 155).

The top placed at -4.0 ps (SS, estimated wires). Its tree report matched
run 17's. Global routing read setup +5.1 ps at SS and hold +9.7 ps at FF
on its estimates, detailed routing ended with no violations, and the ECO
read setup +8.5 ps at SS, hold +3.1 ps at FF and +13.0 ps at the partition
pins with their 6 ps margin held, so it changed nothing. The flow counted
2,100 hold buffers (2.60% of the top's cell area) and 2.0% SLVT. The
layout measurement passed: channels 11.986 um, hold buffers 0.73% of the
partition's cell area and 2.46% of the top's, SLVT 5.0% and 3.8%, routed
utilization 65.0% and 55.2%.

On the routed top and partition, with the flow's extraction at SS (a
scratch measurement, not a step of ``make signoff``), the top's registers
read 284.3 to 335.0 ps against 350 ps, the partition registers at most
343.7 ps against 595 ps, and the registers outside the schedule one window
of 59.4 ps against 100 ps.

The top's sign-off had passed its lock, size, placement, structure,
design, equivalence, parasitics, slack, corners and grid groups when its
electrical group failed in both modes at SS: one output pin,
``_37428_/Y``, at 0.3392 ns against the cell library's 0.32 ns. Design
repair at global route keeps a fifth of the slew limit in hand on
estimated wires, and the routed net came out above it. The machine was
replaced before the run could finish or the pin be read on the database.

What changed for run 18
-----------------------

The ECO stage gained a slew step, shared in ``flow/lib/eco.tcl`` and taken
by the top through ``flow/prach_top/eco.tcl``. On the routed database with
its extracted parasitics, every signal net whose slew at SS (the worst of
its pins) reads above a target, 272 ps for the top (15% under the 320 ps
limit, since the flow's extraction is not sign-off's), gets its driver
swapped from L or R to SL, whose layout is the same, so no wire moves. A
swap is taken back where the net stays above the target, SS setup drops
below zero, or hold at either corner drops below the ECO's target with the
partition pins' margin held. The hold swaps leave those drivers alone, and
the ECO's report lists the slew before and after and ``unrepaired slew``
where the worst net stays above the limit. The partition's ECO takes no
slew step and is unchanged.

The step was tried on the flow's installed ``gcd`` example, routed in a
scratch folder and read with the project's ECO script, with a 25 ps target
and a 30 ps limit, so that it had work to do and could not finish it: it
kept 30 swaps, took back 3 for FF hold and wrote ``unrepaired hold,slew``,
as it must on that input. It has not run on the top before run 18.

Run 18, the release run
-----------------------

Run 18 is one ``make signoff`` of commit ``6fa0474`` in a clean clone,
with ``build/`` linked to an empty folder and an empty HOME, as one command
(``make signoff``), from 10:17:44 to 15:45:23 on 2026-12-21 (5 h 28 min).
A CI run of the same commit ran beside its partition flow for 26 minutes.

==================  ===================  ===================  ==============
Step                Start                End                  Status
==================  ===================  ===================  ==============
lane-flow           10:17:44             12:08:06             pass
lane-scan-shift     12:08:06             12:14:47             pass
lane-signoff        12:08:06             12:45:01             pass
top-flow            12:08:06             14:09:52             pass
measure-layout      14:09:52             14:10:19             pass
top-scan-shift      14:09:52             14:40:56             pass
top-signoff         14:09:52             15:14:43             pass
measure-bad-cases   15:14:43             15:17:09             fail
views               15:14:43             15:25:35             pass
measure-timing      15:14:43             15:45:23             fail
==================  ===================  ===================  ==============

The command ended with ``signoff: failed or skipped: measure-timing
measure-bad-cases`` and exit status 2: flat timing's one miss and the weak
bad-input case below. Every other step passed.

Sign-off
~~~~~~~~

``SIGNOFF PASS prach_lane: 27 passed; not applicable: frozen, macros,
antenna, rebuilt, levels, faults, record`` and ``SIGNOFF PASS prach_top: 29
passed; not applicable: frozen, antenna, rebuilt, faults, record``. Both
runs took ``--record``, and ``runs/signoff.csv`` holds their figures.

==============================  ==========================  ==========================
Figure (sign-off)               prach_lane                  prach_top
==============================  ==========================  ==========================
Setup, SS                       +12.064 ps                  +8.489 ps
Hold, FF                        +1.858 ps                   +3.110 ps
Mean core clock arrival, SS     171.5 ps                    299.7 ps
Core clock skew                 42.7 ps                     50.7 ps
Static IR drop, VDD and VSS     0.13% and 0.14%             1.03% and 1.07%
Workload power                  13.03 mW                    125.76 mW
Mutants, all and control        29 of 30, 18 of 20          30 of 30, 18 of 20
Lines and branches covered      428 of 430, 153 of 155      1,333 of 1,348, 504 of 514
Cells at synthesis              40,087                      38,384
Electrical                      passed                      passed, 13 of 13
==============================  ==========================  ==========================

The bench gave a turnaround of 2,263 cycles, no dropped lane sample and an
occasion latency of 17,090 cycles at both levels.

The partition
~~~~~~~~~~~~~

The partition's flow and sign-off repeat run 16's figure for figure: placed
WNS -6.8 ps, 61.7% placed, ECO with nothing to mend (setup +18.6 ps at SS,
hold +1.9 ps at FF on the flow's extraction), 636 hold buffers.

The top
~~~~~~~

The top placed at -4.0 ps, its tree report matched runs 16 and 17 line for
line, and global routing read setup +5.1 ps at SS and hold +9.7 ps at FF,
as in run 16. Detailed routing ended with no violations. The ECO read
setup +8.5 ps at SS, hold +3.1 ps at FF and +13.0 ps at the partition pins,
so it mended no timing, and its slew step swapped 13 drivers to SL:

================  ===================  =======================================
Driver            Was                  Slew at SS, flow's extraction (ps)
================  ===================  =======================================
``_37428_``       INVx1 R              347.9 to 251.5
``place12764``    BUFx2 R              337.3 to 257.8
``_37654_``       INVx2 R              327.4 to 255.4
``_37415_``       INVx1 R              321.7 to 232.7
``place13829``    BUFx3 R              314.8 to 266.3
``_37655_``       INVx2 R              312.9 to 240.3
``_37664_``       INVx2 R              292.9 to 237.7
``place12763``    BUFx2 R              285.1 to 218.3
``_37663_``       INVx2 R              284.0 to 228.6
``place12872``    BUFx2 R              284.0 to 212.3
``place12762``    BUFx2 R              282.9 to 222.7
``_37640_``       INVx2 R              276.6 to 214.9
``place12737``    BUFx5 R              272.2 to 240.8
================  ===================  =======================================

``_37428_`` drives ``cfg_nco[218]`` about 170 um to ``u_lane3``'s
``cfg_nco_word[26]`` pin; it was run 16's one slew miss at sign-off. Ten
nets stayed above the 272 ps target, each listed in the ECO's log: seven
whose SL driver would still read above the target (for example
``cfg_nco[228]``, 367.4 ps, 319.6 ps with SL), a tie cell's net at
694.7 ps and two nets driven by BUFx3 and BUFx4 at 396.3 and 537.4 ps. The
step reads the worst pin of a net, partition input pins included, which
carry no slew limit of their own, so it wrote ``unrepaired slew`` while
sign-off's electrical group, which holds each pin to its own limit, passed
all 13 items. That difference is a weakness of the step: it should hold
each pin to the limit that sign-off holds it to. The measured SLVT share,
with the 13 swaps, is 1,715 of 45,188 cells (3.8%).

Measurements
~~~~~~~~~~~~

On sign-off's parasitics (``make signoff``'s ``measure-layout`` and
``measure-timing`` steps):

==================================  ==============================  =========  ======
Figure                              Run 18                          Limit      Met
==================================  ==============================  =========  ======
Top registers (4,902), SS           284.3 to 335.0 ps               350 ps     yes
Partition ``core_clk`` pins, SS     182.0 to 187.0 ps
Partition registers, SS             320.3 to 343.7 ps               595 ps     yes
Skew outside the schedule, SS       59.4 ps                         100 ps     yes
NCO group offset, SS                32.5 ps against 34.0 written    20 ps      yes
NCO group offset, FF                20.5 ps against 23.0 written    20 ps      yes
Formatter flops with an offset      0                               0          yes
Flat timing, func, SS setup         -12.0 ps                        0          no
Flat timing, func, FF hold          +2.2 ps                         0          yes
Flat timing, shift, SS setup        +5,989.8 ps                     0          yes
Flat timing, shift, FF hold         +3.1 ps                         0          yes
Channels between partitions         11.986 um                       12 um      yes
Hold buffers                        0.73% and 2.46% of cell area    8%         yes
SLVT share                          5.0% and 3.8%                   35%        yes
Utilization, routed                 65.0% and 55.2%
==================================  ==============================  =========  ======

The pairs are partition and top. Flat timing's worst setup path at SS runs
from ``fmt_ready`` into ``fmt_data[6]``: its budget counts from a
partition register (``u_lane3/u_rotation.plus_difference[9]``, 351.4 ps)
near the flat mean, the capturing flop is clocked at 277.2 ps, and the
path spends 218 ps in the top's logic, so it misses by 12.0 ps; the next
nine ``fmt_data`` endpoints miss by 2.7 to 4.7 ps. Between registers the
flat design passes: setup +8.5 ps at SS and hold +2.2 ps at FF (a scan path
inside ``u_lane3``). Run 13 read -104.0 ps at the same port; the one window
took most of it, and the rest is the top band's spread.

Bad inputs
~~~~~~~~~~

``measure-bad-cases`` failed on one case: the clock measurement's spoiled
database, with the buffer in front of ``u_lane3``'s ``core_clk`` pin shrunk
to BUFx2, read a window of 82.2 ps and passed, because that buffer alone
added 23 ps to a 59.4 ps window. Every other case failed as it must. After
the release commit the case shrinks all twelve repeaters of the partition
branch and must fail on the window's own figure; run on run 18's
databases with the same ``make measure-bad-cases`` in a scratch folder, it
read 244.9 ps and failed, and every other case failed as before. No clean
``make signoff`` has run with the new case.

Views
~~~~~

The ``views`` step built the GDS, LEF, Liberty, netlist, SPEF and SDC of
both levels from the release databases, read each back, caught the seven
planted faults and compared the top's SS model with the routed top. The
model's figures lie below the routed top's by 5.2 to 24.2 ps on the 32
input setup arcs, 5.4 to 20.9 ps on the hold arcs and 13.1 to 43.4 ps on
the 20 output arcs, because the model leaves out the 5% derate. Without
OCV the input arcs agree to 0.1 ps, and the outputs lie 1.2 to 20.7 ps
below (``fmt_carrier[0]`` the most).

Pictures
~~~~~~~~

Drawn by ``make pictures`` from run 18's final databases:

.. image:: pictures/prach_top_units.png

.. image:: pictures/prach_top_clock.png

.. image:: pictures/prach_lane_units.png
