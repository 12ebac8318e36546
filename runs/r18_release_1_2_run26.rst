Run 26: the clean release run of release 1.2
============================================

Run 26 is one ``make signoff`` of commit ``ca8ba42`` from a clean clone,
with ``build/`` linked to an empty folder and an empty HOME, as one
command, from 20:02:59 to 22:15:18 on 2026-12-22 (2 h 12 min). The lock
folder lay beside the clone from the start. It is the release run of
release 1.2, and the README's figures come from it alone.

What changed after run 25
-------------------------

Run 25 (run record "Runs 23 to 25") failed the top's sign-off on one
partition output's load. The commits after it change three things that
the run builds:

- ``eeee34e``: the flat read holds each partition output to its view's
  ``max_capacitance`` as it stands, the partition's own wire to the pin
  included, as sign-off does.
- ``e46e90f``: the top's ECO gains a load step, a BUFx4 at a partition
  output over its view's limit on the routed database, placed among locked
  cells, with the two nets rerouted.
- ``ca8ba42``: the load step also takes each partition output within 10%
  of its limit whose setup slack holds 10 ps, reads each pin's load on its
  own net (``report_check_types -max_capacitance -net``) and stops on a
  missing row, and gives a pin still over after the reroute a second
  round.

The merge of the turnaround-late ECO's scripts (``ddf7daf``) adds make
rules and sign-off entries that ``make signoff`` does not run, and moves
the top's sign-off entries to ``prach_top.common.toml``, which
``prach_top.toml`` includes.

Steps
-----

No other work shared the machine until 22:10, when a scratch trial of the
turnaround-late ECO began on four threads from a copy of this run's
build folder (run record "Turnaround-late ECO trial"); it shared the last
five minutes.

==================  ==========  ==========  ======
Step                Start       End         Status
==================  ==========  ==========  ======
lane-flow           20:02:59    20:47:18    pass
lane-scan-shift     20:47:18    20:50:52    pass
lane-signoff        20:47:18    21:06:43    pass
top-flow            20:47:18    21:50:44    pass
top-signoff         21:50:44    22:08:30    pass
top-scan-shift      21:50:44    22:08:42    pass
views               22:08:30    22:13:02    pass
measure-timing      22:08:30    22:13:25    pass
measure-bad-cases   22:08:30    22:15:06    pass
measure-layout      22:15:06    22:15:18    pass
==================  ==========  ==========  ======

The command ended with ``signoff: every step passed``.

The top's ECO
-------------

Up to routing the top came out as in run 25 (placed WNS -5.4 ps, post-tree
repair 230 buffers and 845 hold buffers, setup +5.1 ps and hold +6.6 ps
after global route, +6.0 ps and +3.7 ps routed). The partition's ECO
wrote ``eco none``. The top's ECO, from its report:

.. code-block:: text

   ECO: round 1, partition output over its limit, or within the margin with slack for a buffer (pin, fF, limit in fF, SS setup slack in ps): {u_lane0/car_data[11]} 10.95 12.15 548.960083
   ECO: round 1, partition output over its limit, or within the margin with slack for a buffer (pin, fF, limit in fF, SS setup slack in ps): {u_lane0/car_data[27]} 12.37 11.97 558.647339
   ECO: round 1, partition output over its limit, or within the margin with slack for a buffer (pin, fF, limit in fF, SS setup slack in ps): {u_lane0/car_data[28]} 11.64 12.13 554.885132
   ECO: round 1, partition output over its limit, or within the margin with slack for a buffer (pin, fF, limit in fF, SS setup slack in ps): u_lane0/sts_lane_reset 27.53 25.52 628.141479
   ECO: 4 cells added (0 hold buffers), 0 resized, 0 moved, 0 removed, 8 nets to reroute
   eco load_buffer
   block_outputs_over_load_limit 2
   block_outputs_within_margin 2
   router_violations 0
   antenna_violations 0
   round_2_block_outputs_over_load_limit 0
   block_outputs_left_within_margin_for_slack 0
   after_setup_SS_wns_ps 5.9
   after_hold_FF_wns_ps 3.3
   unrepaired none

Two outputs were over their limits on the flow's extraction, and two more
within 10%. ``car_data[27]`` reads 12.37 fF here. In the trial on run 25's
top, the step that ``e46e90f`` wrote read the pins through
``report_check_types -max_capacitance -violators``, which listed only
``sts_lane_reset``; the per-net read of ``ca8ba42`` lists both. Why the
violators report left out ``car_data[27]`` was not found. On a four-cell
test netlist in sta, with a stand-in block whose outputs carry
``max_capacitance``, ``report_check_types -max_capacitance -violators``
and ``sta::max_capacitance_violation_count`` left out an output at
0.51 fF against 0.50 fF and one at 0.51 fF against 0.30 fF, both loaded by
one buffer input only (0.36 to 0.51 fF), while ``-net`` gave each as
violated; with 5 fF of wire load set on the second net, ``-violators``
listed it. The flat read's capacitance count uses the same violator
search, so it may miss small overloads of this kind; its partition pin
read does not use it.

Sign-off
--------

``SIGNOFF PASS prach_lane: 27 passed; not applicable: frozen, macros,
antenna, rebuilt, levels, faults, record`` and ``SIGNOFF PASS prach_top: 29
passed; not applicable: frozen, antenna, rebuilt, faults, record``.
``runs/signoff.csv`` took the top's new figures (the partition's are
unchanged).

==============================  ==========================  ==========================
Figure (sign-off)               prach_lane                  prach_top
==============================  ==========================  ==========================
Setup, SS                       +12.064 ps                  +5.915 ps
Hold, FF                        +1.858 ps                   +3.253 ps
Mean core clock arrival, SS     171.5 ps                    302.9 ps
Static IR drop, VDD and VSS     0.13% and 0.14%             1.04% and 1.07%
Workload power                  13.03 mW                    125.95 mW
Mutants, all and control        29 of 30, 18 of 20          30 of 30, 18 of 20
Lines and branches covered      428 of 430, 153 of 155      1,333 of 1,348, 504 of 514
==============================  ==========================  ==========================

The surviving mutants are the partition's 25, 108 and 112 and the top's
93 and 106, as in earlier runs.

The project's measurements
--------------------------

==============================================  ==============================
Measurement                                     Run 26
==============================================  ==============================
Top registers, core insertion at SS             288.0 to 344.5 ps (350)
Partition core clock pins                       181.4 to 185.8 ps
Partition registers                             319.7 to 342.5 ps (595)
Skew outside the schedule                       56.4 ps (100)
NCO group offset, SS and FF                     32.5 and 20.5 ps (34 and 23 written)
Flat ``func``: setup at SS, hold at FF          +5.9 ps, +2.2 ps
Flat ``shift``: setup at SS, hold at FF         +5,989.9 ps, +3.3 ps
Flat electrical read, every mode and corner     0 slew, 0 capacitance, 0 fanout, 0 boundary violations
Worst boundary input (SS)                       ``u_lane2/cfg_nco_word[47]`` 29.9 ps (40)
Worst boundary output                           ``u_lane2/car_data[14]`` 10.7 fF at SS, 10.9 fF at FF (12.4)
Hold buffers, share of cell area                0.73% partition, 2.29% top (8%)
SLVT share                                      5.0% partition, 3.7% top (35%)
Utilization routed                              65.0% partition, 55.3% top
Channels between partitions                     11.986 um (12)
==============================================  ==============================

The flat read lists no boundary pin within 10% of its limit. Before the
budgets, the same kind of read on run 20 with the budget views found 301
partition pins over them at SS in ``func``, the worst input
``cfg_nco_word[36]`` at 367.6 ps and the worst output
``sts_lane_reset[0]`` at 25.7 fF of the top's load (run record "Runs 23
to 25"); the read of run 19's netlists had found nine cells behind
partition inputs over the kit's 320 ps, up to 536.8 ps at
``u_lane0/scan_in_buffer_3/A`` (run record "Run 20").

Every bad-input case failed as it must (among them the flat boundary case
with 624 pins over, and a missing SPEF with 4), and the views were built,
read back, caught the planted faults and compared. The pictures in
``runs/pictures`` and the skew schedule were redrawn from this run.

Not done
--------

The top's post-tree repair inserted 845 hold buffers here and in run 25,
against 49 in run 24; why was not read. The ECO's four buffers sit on
``u_lane0``'s outputs only; the other lanes' outputs read under 90% of
their limits.
