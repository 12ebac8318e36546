Run 20: the clean release run of release 1.1
============================================

Run 20 is one ``make signoff`` of commit ``4a8f6d7`` from a clean clone,
with ``build/`` linked to an empty folder and an empty HOME, as one command,
from 23:09:30 on 2026-12-21 to 03:05:47 on 2026-12-22 (3 h 56 min). It is the
release run of release 1.1, and the README's figures come from it alone.

What changed after run 19
-------------------------

Run 19 passed every step but began from a copy of run 18's build folder.
The commits after it change the flow in three places, and run 20 is the
first whole run of each:

- ``make signoff``'s schedule: the four flat timing sessions are targets of
  their own, run three at a time on two threads, and the top's sign-off
  takes 14 jobs (run record "Run 19" timed both by hand).
- The partition's SDC names ``cfg_enable*``, so that it also reads at one
  carrier per lane. At two carriers it finds the same two ports.
- When the ECO has nothing to do, it touches its copy of the routed
  database, so that make no longer runs that stage again.

The other commits change CI's scripts, the bad-input helpers and documents.

Run 20's steps
--------------

The command ran with the schedule described above. Other work shared the
machine for part of it: a trial of the top's global placement on 12
threads (23:11 to 23:19), the scratch trial described below on four
threads (23:56 to 02:27), a sign-off of that trial's top on four jobs
(02:25 to 02:37), and a few single sessions of one or two threads that
read slews.

==================  ===================  ===================  ==============
Step                Start                End                  Status
==================  ===================  ===================  ==============
lane-flow           23:09:30             00:46:51             pass
lane-scan-shift     00:46:51             00:52:12             pass
lane-signoff        00:46:51             01:17:59             pass
top-flow            00:46:51             02:20:51             pass
top-scan-shift      02:20:51             02:48:28             pass
top-signoff         02:20:51             02:57:40             pass
measure-bad-cases   02:57:40             03:05:05             pass
measure-layout      03:05:05             03:05:21             pass
views               02:57:40             03:05:27             pass
measure-timing      02:57:40             03:05:47             pass
==================  ===================  ===================  ==============

The command ended with ``signoff: every step passed``. Against run 18, the
last clean run (5 h 28 min), the top's sign-off took 37 minutes on 14 jobs
and the last three steps 8 minutes side by side.

Both levels came out as before. The partition's routed database is byte
for byte run 18's, and the top's run 19's; the ECO of the partition wrote
``eco none`` and the top's swapped the same 14 drivers to SL as in run 19
and wrote ``unrepaired slew`` for the same ten nets. Sign-off wrote the
same netlists, and every measurement log equals run 19's.

Sign-off
--------

``SIGNOFF PASS prach_lane: 27 passed; not applicable: frozen, macros,
antenna, rebuilt, levels, faults, record`` and ``SIGNOFF PASS prach_top: 29
passed; not applicable: frozen, antenna, rebuilt, faults, record``. Both
took ``--record``, and ``runs/signoff.csv`` came out unchanged.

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
==============================  ==========================  ==========================

Measurements
------------

On sign-off's parasitics (``measure-layout`` and ``measure-timing``):

==================================  ==============================  =========  ======
Figure                              Run 20                          Limit      Met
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

The pairs are partition and top. Flat timing's worst setup path at SS lies
between registers in the transform (``u_transform.u_butterfly.sum_i[22]``).
``doc/skew_schedule.rst`` now names run 20.

Bad inputs and views
--------------------

``measure-bad-cases`` passed: each spoiled database, schedule and settings
file failed its script, the clock case with a window of 244.9 ps and the
clock-root case with a top insertion of 500.4 ps. The ``views`` step built
both levels' views, read each back, caught the seven planted faults and
compared the top's SS model with the routed top.

After run 20: input slew at the partitions
------------------------------------------

Run 19's ECO reported ``unrepaired slew`` on nets that sign-off passed, the
worst the net from the ``scan_in[3]`` port buffer (``input201``) into
``u_lane0``'s ``scan_in[3]`` pin at 536.7 ps. Before run 20 ended, these
nets were read in three sessions on run 19's databases, outside ``make
signoff``:

- At the top, with only the SS corner loaded and the ECO's parasitics, the
  pin reads 536.7 ps and its driver 147.5 ps, but ``report_check_types
  -max_slew -violators`` lists nothing. The partition's Liberty views give
  their inputs no ``max_transition``, since ``write_timing_model`` writes
  none, so the top's repair and its sign-off hold no limit at those pins.
- Flat, with the flat timing script's netlists and sign-off's SS
  parasitics in ``func``, ``report_check_types -max_slew`` lists nine pins
  over the kit's 320 ps, each the first cell behind a partition input:

  ======================================  ==========
  Pin                                     Slew (ps)
  ======================================  ==========
  ``u_lane0/scan_in_buffer_3/A``          536.8
  ``u_lane1/hold10092/A``                 396.4
  ``u_lane3/input38/A``                   367.6
  ``u_lane3/hold10078/A``                 358.5
  ``u_lane3/input36/A``                   354.6
  ``u_lane0/hold10092/A``                 346.8
  ``u_lane1/scan_in_buffer_0/A``          342.3
  ``u_lane1/hold9988/A``                  341.2
  ``u_lane3/input37/A``                   320.2
  ======================================  ==========

  The slew at each of these cells is within 0.2 ps of the slew at its
  partition pin, since the cells sit at the pins. The nets carry scan data
  and ``cfg_nco`` words, so flat timing passed them, but the slews lie
  outside the cells' characterized range.
- The SRAMs' inputs that switch reach at most 120.3 ps
  (``u_bank[5].u_sram.u_ram/wd_in[25]``) against the SRAM view's 227 ps.
  The tie cell's net to the twiddle SRAMs' unused ``wd_in`` bits reads
  697.9 ps, but it never switches.

Run 20 carries the same fault, since it builds the same views. Two commits
after it fix the cause and are not in run 20:

- ``7def54a``: both the partition's views for the top and the hand-off
  views give every input a ``max_transition`` of 300 ps, the kit's 320 ps
  less 20 ps for the wire from the pin to the first cell
  (``flow/lib/views.tcl``). The top's post-tree repair and its sign-off
  then hold the nets into the partitions.
- ``deef82b``: the ECO's slew step leaves out tie cells' nets.

Run 21, a trial in a scratch folder, took run 19's partition with views
written by ``7def54a`` and run 19's placed top through the tree, post-tree
repair and global routing on four threads:

==================================  ==========================  ==========================
Figure (SS, global route)           Run 19                      Run 21
==================================  ==========================  ==========================
Slew violations found after tree    38                          57
Buffers inserted for them           20 on 31 nets               106 on 52 nets
Worst partition input               845.8 ps, ``scan_in[3]``    234.5 ps, ``cfg_nco_word[40]``
Setup, SS                           +5.1 ps                     +5.1 ps
Hold, FF                            +9.7 ps                     +9.7 ps
Cells                               45,188                      45,282
Overflow                            0                           0
==================================  ==========================  ==========================

Run 21 went on through detailed routing (no violations), the ECO, fill
and the final database, again on four threads and beside run 20. Its ECO
found no timing to mend (setup +11.9 ps at SS, hold +3.2 ps at FF, the
partition pins' hold +11.3 ps). Its slew step swapped 11 drivers to SL and
took the worst net from 329.5 to 271.6 ps, under its 272 ps target, and
wrote ``unrepaired none`` for the first time on the top. A sign-off run of
run 21's top with ``--only slack,electrical,clocks`` and its own output
folder passed all three groups: setup +11.918 ps, hold +3.239 ps, and slew
0 pins over in each mode and corner, the worst
``u_lane3/cfg_nco_word[48]`` at 262.8 ps against the new 300 ps.

The same flat read on run 21 (its sign-off netlist and parasitics, and
run 19's partition) finds no partition input over 320 ps any more: the
``scan_in[3]`` net now reaches ``u_lane0`` through a buffer, whose output
reads 17.5 ps. It lists one other pin, 0.96 ps over the limit:

====================  ==============================  ==========  ==========
Pin                   Net                             Run 19      Run 21
====================  ==============================  ==========  ==========
``_42130_/B``         ``sts_lane_reset[0]``, from     302.8 ps    321.0 ps
                      ``u_lane0``'s ``output146``
====================  ==============================  ==========  ==========

The partition drives this output with a BUFx2 (``output146``). Its SDC puts
10 fF on every output, while the top's wire loads this one with 27.2 fF
(25.7 fF in run 19). At the top, through the partition's view, the same pin reads
210.2 ps: the view's output slew is 209.5 ps and the top's wire adds
0.7 ps, where in the flat netlist the wire adds 92 ps to the buffer's
229.1 ps. Why the two delay calculations differ this much on the same wire
was not read. The outputs likely need the same kind of contract as the
inputs, a ``max_capacitance`` of the partition's 10 fF budget on each
output of its view, so that the top buffers such nets near the partition. That
change adds buffers on the ``car_*`` and ``sts_*`` paths.

Run 22 tried it to global route only, after run 20 had ended and on an
otherwise idle machine: a copy of run 21's folder, the partition's views
written again with two more statements in ``write_liberty_view`` (not
committed),
and the top from its tree on eight threads::

  set output_max_capacitance_ff 10
  regsub -all -line {^([ \t]*)direction : output;$} $text \
    "&\n\\1max_capacitance : $output_max_capacitance_ff;" text

Post-tree repair found 81 capacitance violations beside the 57 slew
violations and inserted 161 buffers on 132 nets (run 21: 106 on 52). At
global route setup read +5.1 ps at SS and hold +9.7 ps at FF, as in run 21,
with 45,348 cells (run 21: 45,282) and no overflow. ``sts_lane_reset[0]``
now leaves ``u_lane0`` into a BUFx4f (``wire14260``), and the partition's
output reads 149.9 ps on estimated wires, where run 21's AND2 input read
199.8 ps. Neither the routed top nor the flat slews of run 22 were read.

Pictures
--------

Drawn by ``make pictures`` from run 20's final databases:

.. image:: pictures/prach_top_units.png

.. image:: pictures/prach_top_clock.png

.. image:: pictures/prach_lane_units.png
