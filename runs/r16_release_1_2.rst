Runs 23 to 25: release 1.2's boundary budgets
=============================================

Release 1.2 gives every partition pin an electrical budget (specification,
"Pin electrical budgets"), held by the partition's SDC, carried as
``max_transition`` and ``max_capacitance`` in the partition's Liberty
views, met by the top's repair and sign-off through those views, and read
flat by the flat timing sessions. This record gives the trials that chose
the figures, the three runs of ``make signoff`` that built it, and a trial
of the ECO's load step on the release run's top.

Trials that set the budgets
---------------------------

Each trial below ran by hand in a scratch folder on run 20's databases
unless it says otherwise. None of them is a clean run.

- ``cfg_*`` slew against the partition's setup at SS, with the partition
  timed by sta from its routed database and the ``cfg_*`` inputs driven at
  the given slew: the BUFx4 driving cell that the SDC names gives
  +12.064 ps; 20 ps +15.8 ps, 40 ps +8.99 ps (+8.94 ps with every
  other budget applied as well), 50 ps +5.9 ps, 60 ps +2.83 ps, 80 ps
  -3.3 ps; hold stays +19.34 ps throughout. 40 ps keeps 9 ps in hand and is
  the budget. ``set_input_transition`` in the partition's SDC failed
  sign-off's SDC check, so the SDC keeps the driving cell and the budget
  stands in the views and the specification (README, "Open").
- ``core_rst_n``: the top's routed net gives 331.2 ps at the partition pin
  against a first budget of 300 ps, and 281 ps with the top's repair held
  to 250 ps, which is the budget.
- ``fmt_ready`` at 40 ps of input slew costs the formatter path 2.5 ps.
- A flat read of run 20 with the budget views gave, in ``func`` at SS, 9
  Liberty slew violations and 301 partition pins over their budgets (261
  inputs, 40 outputs), the worst input ``cfg_nco_word[36]`` at 367.6 ps
  and the worst output ``sts_lane_reset[0]`` at 25.7 fF of the top's
  load; in ``shift`` at FF, 1 and 210.
- Views written from the partition's floorplan, which CI's top placement
  reads, needed their ports buffered in memory as global placement does:
  unbuffered, ``scan_en`` read 7,197 fF and the top's placement stopped
  with RSZ-2008.

Run 23
------

Run 23 was one ``make signoff`` of commit ``77839dd`` from a clean clone,
started at 06:15:42 on 2026-12-22 (an earlier start of ``b126695`` at 06:02
was stopped after about five minutes). Its steps, from
``build/signoff_run.log`` as read during the run:

==================  ==========  ==========  ======
Step                Start       End         Status
==================  ==========  ==========  ======
lane-flow           06:15:42    08:04:46    pass
lane-scan-shift     08:04:46    08:11:20    pass
lane-signoff        08:04:46    08:40:24    pass
top-flow            08:04:46    09:41:49    pass
top-scan-shift      09:41:49    10:12:15    pass
top-signoff         09:41:49    10:23:02    fail
==================  ==========  ==========  ======

The machine was replaced before the top's sign-off report was read, and the
build folder was lost with it, so the failed items of run 23 are not
known. The likeliest is the kind of load miss that run 24 showed below.

Run 24
------

Run 24 was one ``make signoff`` of commit ``3497501`` (the top's design
repair keeps 35% in hand, was 20%) from a clean clone with an empty HOME,
from 14:30:12, in ``/var/cache``. No lock folder lay beside the clone, so
its partition's sign-off gave the lock as not applicable.

- lane-flow 14:30:12 to 15:10:58, pass (41 minutes; its databases equal
  run 20's); lane-scan-shift, pass; lane-signoff 15:10:58 to 15:27:28,
  SIGNOFF PASS prach_lane with 26 passed.
- top-flow 15:10:58 to 16:01:28, pass. Its ECO wrote ``eco none``: setup
  +13.7 ps at SS, hold +0.1 ps at FF, worst slew 249.5 ps.

It was stopped at 16:01, once run 25 had begun. ``signoff run --only
timing,layout -j 4`` on its top passed every item but electrical: four
``sts_lane_reset`` pins over a bare 10 fF (the worst ``u_lane3`` at
19.43 fF, then ``u_lane1`` at 18.63 fF). Its views gave each output a
``max_capacitance`` of 10 fF, while sta counts the pin's own capacitance in
the load: the view gives ``sts_lane_reset`` 15.52 fF of the partition's
wire, and a two-cell sta test read 16.03 fF against 10 on a net with
nothing else on it. No top could meet that limit. Commit ``f287d3b`` makes
each output's limit its budget plus the pin's own capacitance in the
model.

Run 25, the release run
-----------------------

Run 25 is one ``make signoff`` of commit ``f287d3b`` from a clean clone,
with ``build/`` linked to an empty folder and an empty HOME, as one
command, from 15:18:43 to 17:55:38 on 2026-12-22 (2 h 37 min). The lock
folder was linked beside the clone at 15:29, before either sign-off step
began. Run 24 (until 16:01), the ECO trial of run record "Turnaround-late
ECO trial" (16:02 to 17:05, four threads) and a four-job sign-off of run
24's top shared the machine.

==================  ==========  ==========  ======
Step                Start       End         Status
==================  ==========  ==========  ======
lane-flow           15:18:43    16:11:30    pass
lane-scan-shift     16:11:30    16:16:22    pass
lane-signoff        16:11:30    16:36:47    pass
top-flow            16:11:30    17:17:36    pass
top-signoff         17:17:36    17:48:23    fail
top-scan-shift      17:17:36    17:49:28    pass
views               17:48:23    17:53:13    pass
measure-timing      17:48:23    17:53:40    fail
measure-bad-cases   17:48:23    17:55:25    pass
measure-layout      17:55:25    17:55:38    pass
==================  ==========  ==========  ======

The top's flow: post-tree repair found 145 slew and 90 capacitance
violations and inserted 230 buffers and 845 hold buffers; repair at
global route added 70 buffers, with setup +5.1 ps and hold +6.6 ps; the ECO wrote ``eco none`` (setup +6.0 ps,
hold +3.7 ps, worst slew 247.1 ps). Placed WNS was -6.8 ps in the
partition and -5.4 ps at the top.

Sign-off
~~~~~~~~

``SIGNOFF PASS prach_lane`` with 27 passed, and ``SIGNOFF FAIL prach_top``
with 28 passed and electrical failed, in both modes: ``u_lane0/
sts_lane_reset`` at 27.44 fF (SS) to 27.53 fF (FF) against its view's
25.52 fF. The net has one AND2, ``_42130_``, about 90 um from the pin, on
11.9 fF of the top's wire; the top's design repair left it unbuffered.

==============================  ==========================  ==========================
Figure (sign-off)               prach_lane                  prach_top
==============================  ==========================  ==========================
Setup, SS                       +12.064 ps                  +5.958 ps
Hold, FF                        +1.858 ps                   +3.747 ps
Static IR drop, VDD and VSS     0.13% and 0.14%             1.04% and 1.07%
Workload power                  13.03 mW                    125.95 mW
Mutants, all and control        29 of 30, 18 of 20          30 of 30, 18 of 20
Lines and branches covered      428 of 430, 153 of 155      1,333 of 1,348, 504 of 514
==============================  ==========================  ==========================

The top's two surviving control mutants are numbers 93 and 106, as in
earlier runs.

The project's measurements
~~~~~~~~~~~~~~~~~~~~~~~~~~

- Clock: top registers 287.5 to 344.4 ps, partition core clock pins 181.7
  to 185.5 ps, partition registers 320.0 to 342.2 ps, window 56.9 ps; NCO
  group 32.5 ps at SS and 20.5 ps at FF against 34 and 23 ps written.
- Flat timing: ``func`` setup +6.0 ps at SS and hold +2.2 ps at FF;
  ``shift`` setup +5,989.9 ps at SS and hold +3.7 ps at FF.
- Flat electrical read (``measure-timing`` failed on it): one Liberty
  slew violation at SS in each mode, ``_42130_/B`` at 322.8 ps against
  320 ps, on the ``sts_lane_reset[0]`` net; 10 partition pins over their
  budgets at SS and 11 at FF in each mode. ``f287d3b``'s script held each
  output to its bare budget, with the partition's own wire taken off the
  flat load, so it counted that wire against the top (four
  ``sts_lane_reset`` and six ``car_data`` pins). Commit ``eeee34e`` holds
  each output to the view's figure as it stands; read by hand with it on
  run 25's databases in ``func`` at SS, two pins are over:
  ``sts_lane_reset[0]`` at 27.4 fF against 25.5 fF and ``car_data[27]``
  at 12.2 fF against 12.0 fF. The top's sign-off passes the second. The
  worst partition input is ``cfg_nco_word[47]`` at 29.9 ps against 40 ps.
- Hold buffers 0.73% of the partition's cell area and 2.29% of the top's;
  SLVT 5.0% and 3.7%; utilization routed 65.0% and 55.3%, at the
  floorplan 58.5% and 54.5%, placed 61.7% and 54.9%; channels 11.986 um.
- The bad-input cases all failed as they must (the flat boundary case with
  624 pins over), and the views were built, read back and compared.

ECO load step on run 25's top
-----------------------------

Commit ``e46e90f`` gave the top's ECO a load step: a partition output over
its view's ``max_capacitance`` on the routed database gets a BUFx4 at the
pin, placed among locked cells, with its two nets rerouted. It ran by hand
in a scratch folder on a copy of run 25's ``route.odb`` (35 minutes on
four threads): one buffer at ``u_lane0/sts_lane_reset``, two nets
rerouted, no router violation, no output over afterwards; setup at SS
+6.0 to +5.9 ps, hold at FF +3.7 to +3.3 ps. Fill, the final stage and
``signoff run --only timing -j 4`` on the result: slack passes (setup
+5.915 ps, hold +3.253 ps), but electrical fails on ``u_lane0/car_data[27]``
at 12.27 to 12.38 fF against 11.97 fF, a pin that run 25's sign-off had
passed. The step read the loads through ``report_check_types
-max_capacitance -violators``, which did not list ``car_data[27]`` before
or after the edit. Taking the difference for one between the flow's
extraction and sign-off's, commit ``ca8ba42`` buffers every partition
output above 90% of its limit where its setup slack holds 10 ps, reads
each pin on its own net, and gives a pin still over after the reroute a
second round. Run 26 then showed that the flow's own extraction reads
``car_data[27]`` at 12.37 fF on the same routed top, over its limit: the
violators report, not the extraction, had missed it (run record "Run 26").

Not done
--------

No run of ``make signoff`` here gave SIGNOFF PASS at the top. The
failed items of run 23 were never read. Run 25's post-tree repair inserted
845 hold buffers where run 24's inserted 49; why was not read.
