Runs 14 and 15: one core clock window, and the first clean make signoff
=======================================================================

In run 13 the top's registers were clocked at 200.6 to 257.1 ps, the four
partition ``core_clk`` pins at 136.8 to 197.8 ps and the partition
registers at 339.4 to 445.4 ps (SS, sign-off's parasitics). Four trees had
tried one method, an early branch from the port to each pin. This run used
the other three together, and judged them at the clock-tree stage with
estimated wires (SS) on both levels before anything was routed.

The partition's tree
--------------------

The partition's registers sat about 200 ps behind its pin because of its
clock gates. The filter bank's one gate drives 3,072 registers and the
half-band's four drive 228 or 494, so the tree builder treated the five
gates as macro sinks with deep trees of their own and delayed the 2,013
free registers by nine delay buffers to match them. Left unbalanced, the
free registers land at 147 to 162 ps and the gated ones up to 302 ps.
Feeding the gates from early taps of the tree, as the top does
for its own gate, could not close that gap, because below one gate sit five
levels of buffers.

A copy of each gate for every 100 registers, placed at the centre of its
cluster and in SLVT at x3, makes each gated tree two levels deep, and the
tree builder then balances the whole tree at 195 ps instead of 235 ps.
Clones are logically the gate itself (same enable, same test pin), which
the equivalence check takes as cloned gates. Trials on run 09's placed
partition (SS, estimated wires, arrivals from the partition's port):

=========================================  ===========  ==========  ===========  =====  ==========  =========
Partition tree trial                       Gated (ps)   Free (ps)   All (mean)   Delay  Setup (ps)  Hold (ps)
=========================================  ===========  ==========  ===========  =====  ==========  =========
run 09's tree, five gates, balanced        227 to 246   225 to 242  235          9      -29.7       -10.8
five gates, not balanced                   258 to 302   147 to 162  244          0      -128.8      -132.5
clones of 200, not balanced                234 to 255   147 to 163  218          0      -102.8      -84.3
clones of 200, not balanced, gates fed     193 to 255   149 to 168  205          0      -69.1       -66.4
clones of 200 in ICGx1, balanced           219 to 246   222 to 241  228          6      -24.7       -13.5
clones of 100 in ICGx3 SLVT, balanced      187 to 202   185 to 204  195          1      -25.0       -3.1
clones of 50 in ICGx3 SLVT, balanced       188 to 202   185 to 203  194          3      -261.9      -4.5
clones of 25 in ICGx2 SLVT, balanced       176 to 204   185 to 203  197          6      -744.1      -4.9
clones of 100, BUFx8 to BUFx16f buffers    191 to 205   181 to 197  196          1      -32.4       -5.6
=========================================  ===========  ==========  ===========  =====  ==========  =========

"Delay" counts the tree builder's balancing buffers. Clusters of 50 and 25
put 60 and 180 gate copies on the enables, whose setup then failed before
repair, so 100 was taken. The flow's clock stage (``flow/prach_lane/clock.tcl``)
gave the same figures as the trial.

The partition's tree figure
---------------------------

Two faults in the measurement were found while reading these numbers. The
partition's figure took in the NCO group, which the schedule holds 34 ps
late, so its spread counted the offset as skew. It also took the pin's own
arrival as zero, while the partition's SDC drives ``core_clk`` through a
BUFx4 of about 25 to 33 ps that the top counts again in its pin arrival.
The script now leaves the scheduled groups out and measures from the inputs
that the pin drives. On run 12's routed partition the figure went from
202.6 to 247.6 ps to 179.5 to 196.9 ps; on the new tree (estimated wires)
it reads 149.0 to 167.6 ps.

The top's tree
--------------

The four pins are now driven from the port by a repeated trunk to a hub on
the partition row and an H-tree of equal arms from there, so they arrive
within 2 ps of each other. The top's own register tree starts behind a
root delay, a short chain between the port and the tree's first buffer.
Trials on run 13's placed top (SS, estimated wires):

=========================================  ===========  ===========  ===========  ===========  ==========
Top tree trial                             Registers    Gated        SRAM pins    Pins         Setup (ps)
=========================================  ===========  ===========  ===========  ===========  ==========
run 13's tree, a branch to each pin        237 to 295   288 to 295   274 to 292   167 to 230   -66.2
H-tree, no root delay                      237 to 295   288 to 295   274 to 292   243 to 244   -66.2
H-tree, three BUFx12f                      257 to 315   307 to 315   294 to 312   211 to 212   -65.5
H-tree, six BUFx12f                        301 to 359   351 to 359   338 to 357   213 to 214   -65.5
H-tree, four BUFx4 RVT                     377 to 435   428 to 435   414 to 433   207 to 208   -66.1
H-tree, two BUFx12f and two BUFx4 RVT      306 to 364   356 to 364   343 to 362   204 to 206   -65.5
gate clones at the top, no root delay      254 to 311   254 to 284   307 to 330   248 to 250   -113.2
=========================================  ===========  ===========  ===========  ===========  ==========

The pins come earlier with a root delay because the port's driver (the
SDC's BUFx4) then sees one small buffer instead of the tree's BUFx24. Gate
clones at the top did not narrow the top's spread, which comes from its
free registers, and cost 47 ps of setup, so the top keeps its one gate fed
from the tree. Each BUFx12f adds about 10 ps and each BUFx4 in RVT about
35 ps. In run 13 the routed top read about 13% below its estimate, the
routed pins about 15% below, and the routed partition about 10 ps above, so
the chain for the release run is three BUFx12f and two BUFx4: at the tree
the top's registers then read about 316 to 374 ps against partition
registers at about 353 to 372 ps.

Latency budget
--------------

The budget is derived in the specification's clocking section.

Run 14: the clean ``make signoff`` of commit ``a4f4d79``
---------------------------------------------------------

``make signoff`` ran once from a clean clone of commit ``a4f4d79`` with
``build/`` linked to an empty folder and an empty HOME, as one command,
started at 01:03:49. Its step log so far::

    step               start                end                  status
    lane-flow          2026-12-21T01:03:49  2026-12-21T03:56:48  pass
    lane-scan-shift    2026-12-21T03:56:48  2026-12-21T04:02:27  pass
    lane-signoff       2026-12-21T03:56:48  2026-12-21T04:33:53  pass

The partition's sign-off (``-j 6 --record``, 37 minutes beside the top's
flow)::

    SIGNOFF PASS prach_lane: 27 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults, record

The partition's flow took 2 h 53 min, against about 50 minutes for run 09,
almost all of it in detailed routing (1 h 59 min). The router's passes went
as in run 09 (12,176 violations after the first, then 1,443, 903, 29, 3, 2,
2 and 0, against 11,947 to 0), but run 09 routed on eight threads (5 h 29 min
of CPU in 46 minutes) and run 14 on the four that ``make signoff`` gave the
partition (7 h 41 min of CPU in 1 h 59 min, with other jobs on the machine).
Nothing else runs beside the partition's flow in that schedule, so it now
takes eight. Global routing had no overflow.

The partition's figures, from its sign-off and the project's scripts:

==============================  ==================  ==================
Figure                          Run 12              Run 14
==============================  ==================  ==================
Setup slack (SS, sign-off)      +8.5 ps             +12.1 ps
Hold slack (FF, sign-off)       +2.85 ps            +1.86 ps
Clock latency (sign-off, SS)    211 ps              171.5 ps
Clock skew (sign-off)           45 ps               42.7 ps
IR drop (sign-off)              0.12%               0.138%
Power, workload (sign-off)      12.955 mW           13.035 mW
ECO                             3 Vt swaps          none needed
Hold buffers (flow)             0.87% of cells      0.73%
SLVT share (flow)               5.0%                4.7%
Pin-to-register tree (SS)       179.5 to 196.9 ps   138.3 to 156.7 ps
NCO group (written 34 / 23)     35.6 / 25.6 ps      32.5 / 20.5 ps
Router and antenna violations   0                   0
==============================  ==================  ==================

The pin-to-register tree leaves out the scheduled NCO group. Both tree
figures come from the corrected script, and run 14's tree and
offsets read the same on the flow's extraction and on sign-off's SS and FF
parasitics.

Run 14's top reached global route at about 04:38 (no overflow; setup
+5.1 ps at SS and hold +5.0 ps at FF on estimates, 1,299 hold buffers), and
placed at -4.0 ps. The project's clock script on that database (estimated
wires at the top) with run 14's routed partition on sign-off's SS
parasitics::

    u_lane0 core_clk at 204.3 ps, registers 342.6 to 361.0 ps
    u_lane3 core_clk at 203.1 ps, registers 341.4 to 359.8 ps
    top registers: 4902, 326.4 to 375.7 ps
    MEASURE clock_insertion_top_ps 375.7 350 FAIL
    MEASURE clock_insertion_partition_ps 361.0 595 PASS
    MEASURE clock_skew_outside_schedule_ps 49.3 100 PASS

Run 14's top then routed with 0 violations (12,494 after the first pass,
then 1,449, 923, 33 and 0). Its ECO stage read setup +16.7 ps at SS and
hold -3.7 ps at FF, swapped 7 flops, and left FF hold at -0.4 ps, which the
top mends only by swaps (``unrepaired hold``); paths into the partitions
held +8.8 ps against the 6 ps target. The clock script on the routed top
(``eco.odb``, the flow's extraction at SS) with the routed partition::

    u_lane0 core_clk at 185.5 ps, registers 323.8 to 342.2 ps
    u_lane2 core_clk at 181.6 ps, registers 319.9 to 338.3 ps
    top registers: 4902, 298.3 to 351.5 ps
    MEASURE clock_insertion_top_ps 351.5 350 FAIL
    MEASURE clock_insertion_partition_ps 342.9 595 PASS
    MEASURE clock_skew_outside_schedule_ps 53.2 100 PASS

Routed, the window is 53.2 ps against 100 ps, with the partitions' registers
inside the top's band, but the top's latest registers (the transform's
gated ones) read 351.5 ps against 350 ps. Routing took 6.4% off the top's
estimate, not the 13% of run 13. The top's sign-off, the measurements,
their bad-input cases and the top's scan shift had not run when this
record was written.

Run 15: the new top tree to global route
----------------------------------------

To judge the window before the top of run 14 was routed, the committed
top tree was built on run 13's placed top (scratch folder, run 12's
partition views) and taken through post-tree repair and global routing,
on six threads. Global routing had no overflow; setup +5.1 ps at SS and
hold +5.0 ps at FF on global-route estimates, with hold buffers at 1.77% of
the cell area (run 13: 2.42% routed). The project's clock script on that
database (estimated wires at the top) with run 14's routed partition::

    u_lane0 core_clk at 204.4 ps, registers 342.7 to 361.1 ps
    u_lane3 core_clk at 203.1 ps, registers 341.4 to 359.8 ps
    top registers: 4902, 318.5 to 376.2 ps
    MEASURE clock_insertion_top_ps 376.2 350 FAIL
    MEASURE clock_insertion_partition_ps 361.1 595 PASS
    MEASURE clock_skew_outside_schedule_ps 57.8 100 PASS

The window closes, with the partitions' registers inside the top's band.
The top's registers read 26 ps over the insertion limit on estimated
wires; in run 13 the routed top read 13% below its estimate, which would
put them near 327 ps, but that is a forecast. Its detailed routing was
stopped at 60% of the first pass so that run 14's own top could route
faster, since run 14's top then stood at global route with the same tree.

Run 13's placed WNS
-------------------

Run 13's placed top read -21.7 ps against -4.0 ps in run 11. Its worst
three paths (``place_paths.rpt``) are one path: from the bank read-data
register ``bank_read_data[74]`` through 20 gates of the bank-move logic to
the write-data pin ``wd_in[42]`` of ``u_bank[1]``. The last gate, an
``AOI211x1`` in LVT, drives the SRAM pin at 119 ps of slew, and the path
holds two placement buffers near its start. Between runs 11 and 13 the SRAM
row was re-spaced to five M7 pitches and shifted to lie under two strap
pairs, which moved every bank and the logic that feeds it. Run 11's
placement report was not kept, so the same path there was not read; the
post-tree repair closed it in run 13 (setup +10.8 ps at sign-off).

Pictures of run 14
------------------

Drawn by ``make pictures`` from run 14's final databases: the routed top's
core clock tree, with the trunk and H-tree to the four partition pins in
red and the transform's gated tree in purple, and the routed partition by
unit.

.. image:: pictures/run14_prach_top_clock.png

.. image:: pictures/run14_prach_lane_units.png
