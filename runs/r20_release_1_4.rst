Release 1.4: power recovery at 1.0 GHz
=======================================

Release 1.4 is a new implementation of both levels from RTL that carries
release 1.3's STATUS bit 8 and gates each SRAM's clock with its access. It
keeps every function and target of release 1.3 and brings the workload
power of one instance under 107.0 mW, 15% below release 1.3's 125.95 mW
(specification, "Power"). It also times the partition's inputs at their
slew budgets, reads why the top carries its hold buffers, and closes the
gaps that were found in the flat electrical read, the ECO's slew step and
the held routing's checks.

Release 1.3's change in the RTL
-------------------------------

The ECO's patches to the register file, the bench, the specification, the
integration notes and the design review were applied to the sources
(commit ``f46a724``), and the bench is release 1.3's as it was signed off,
reading its twelve cases from ``tests/cases/turnaround_late/`` at two
carriers per lane. ``make signoff`` no longer runs the turnaround-late ECO.
The held routing's procedures and their checks stay for the next ECO, and
release 1.3 builds at its own commit (integration notes, "Changes after
the freeze").

Run 28, the baseline
--------------------

Run 28 is the first routed run of that RTL, on commit ``f46a724``. The
partition's sources and scripts were unchanged, so its stages were taken
over from run 27's build folder with equal input hashes (its GDS has run
27's SHA-256), and the top was built from synthesis on eight threads, from
07:06:38 to 08:17:19 on 2026-12-23. Its sign-off on eight jobs passed 29
checks and failed ``levels`` alone, because the partition's sign-off report
was run 27's and predates the register file change:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail prach_lane: build/signoff/prach_lane/report.json says PASS, but changed since: rtl/top/regs_file.sv
   figures: ... power_mw=125.93 period_ns=1 setup_slack_ns=0.01834 hold_slack_ns=0.004018 ...

``make power-breakdown`` on run 28's sign-off outputs gives the baseline.
Its sums agree with sign-off's ``power_mw``: 13.035 mW for the partition
and 125.910 mW against 125.931 mW for the top (-0.016%, the partitions
counted at their own run's 13.035 mW where sign-off took the configured
13.04 mW).

.. include:: power/run28_prach_top.rst

In the partition the filter bank draws 5.92 mW, the clock tree 4.09 mW and
the rest 3.02 mW, and 82.9% of the filter bank's and 83.8% of the
half-band's registers already sit behind their gates
(``runs/power/run28_prach_lane.rst``).

The ten SRAMs draw 28.21 mW of Liberty power, 26.90 mW of it internal
power on their clock pins, which toggled every cycle while ``ce_in`` was
high 1.1 to 2.0% of the workload's time at the banks and 32 to 34% at the
transform's working pair. A fixed 3 mW an SRAM (30 mW) and the partitions
(52.14 mW) are beyond the top's reach. The rest of the top draws 15.57 mW.

Recovery
--------

SRAM clock gates
~~~~~~~~~~~~~~~~

``sram_256x64`` now clocks its macro through a clock gate whose enable is
the access that drives ``ce_in`` (design review, row R19). The bench passed
20 of 20 items, and coverage and mutants passed at their bars (sign-off
``--only`` on the changed RTL). With the enable tied to ``write``, or taken
from a register one cycle after the access, all twelve bench runs failed.

The tree step takes each SRAM gate off the tree and feeds it from the tree
above the nearest register's leaf buffer, with a BUFx8 between gate and
SRAM pin. Trials from the fold's placed top on four threads, with run 27's
partition:

=====================================  ==========  ================  ================
Figure (flow)                          Run 28      Gate, one level   Gate, two levels
=====================================  ==========  ================  ================
SRAM clock pins at the tree (ps, SS)   349 to 366  350 to 361        333 to 344
Top registers at the tree (ps, SS)     314 to 344  311 to 348        311 to 348
Setup at global route, SS              +1.4 ps     +4.9 ps           +4.0 ps
Hold at global route, FF               +8.0 ps     +10.0 ps          +10.0 ps
Hold buffers at global route           2,254       1,832             1,364
Cell area at global route              5,968 um2   5,820 um2         5,787 um2
=====================================  ==========  ================  ================

Hold buffers
~~~~~~~~~~~~

The 845 hold buffers that the top's post-tree repair was said to insert
since run 25 are the last ``RSZ-0032`` line of its log, which is one of six
rounds; the routed top of run 27 holds 1,978, as the project's own count
says (``hold_buffers`` in the flow's reports, 2.29% of cell area), and run
24's report gives 2,056. ``make hold-buffer-endpoints`` groups them by the
worst FF hold path through each, on sign-off's FF parasitics. On run 27:

=========================================  =====  ===========
Endpoint                                   Count  Area (um2)
=========================================  =====  ===========
SRAM ``wd_in``                             926    67.5
SRAM ``addr_in``, ``we_in``, ``ce_in``     64     4.7
Partition ``lane_iq``                      512    37.3
Partition ``cfg_nco_word``                 28     2.0
Other partition inputs                     36     2.6
Register SI (scan)                         395    28.8
Register D and reset                       17     1.2
Total                                      1,978  144.2
=========================================  =====  ===========

The SRAM group has a cause that the design can remove. Each SRAM was
clocked through a buffer fed from the net ahead of its nearest register's
leaf buffer, so it landed about 20 ps after the registers that feed it (at
``u_bank[6]`` at FF: launch 193.9 ps, capture 237.7 ps), against the
macro's flat 50 ps hold. Feeding the SRAM gate two levels above the leaf
brings the SRAM in about one buffer earlier (table above). The partition's
``lane_iq`` pins have a minimum input delay of 0 at the ideal lane clock and
a hold of up to 20 ps in the partition's view, and the top's repair aims
15 ps above its usual 10 ps margin at partition pins, so they need about
four BUFx2 a pin. The SI group is scan shift hold between neighbouring
flops, most of it the 10 ps margin (219 of 314 such endpoints sat between
0 and +10 ps before repair, 77 below zero). Those two groups are left as
they are, because their margins were set by hold misses after routing in
earlier runs.

Findings
--------

- The partition's inputs are timed at their slew budgets in both modes, at
  both edges and both corners (specification, "Pin electrical budgets"):
  one driving cell a class, which sign-off's port entries name, with the
  input edge set pin by pin so that the pin reaches its budget. On run
  27's partition the NCO add then read +1.8 ps at SS against +12.1 ps, so
  the NCO accumulators' late clock buffer went from LVT to RVT and their
  written offsets from 34 to 43 ps at SS and from 23 to 26 ps at FF.
- The flat read's partition input slew already included the partition's
  wire: sta joins a partition net read with ``read_spef -path`` to the
  top's net at the pin (``u_lane2/input3/A`` 24.49 ps either way, and
  1,105.65 ps with the partition's pin wires made 1,000 times more
  resistive). The flat read now also holds each first cell behind a
  partition input to its own limit, and reads capacitance net by net, which
  caught an overload of one partition net (93.085 fF against 92.16 fF) that
  the violator search passed.
- The top ECO's slew step takes each net's target from the smallest
  ``max_transition`` at its loads less 15%, the partition pins' budgets and
  the SRAM inputs' 227 ps among them, in place of the absolute 272 ps. On
  run 27's routed top both rules took no net.
- The held routing's shape count now also counts the special boxes on each
  held net, and CI has a case in which a conversion drops each net's patch
  but reports the full count.

Trial of the gated top through sign-off
---------------------------------------

The trial with the gates two levels up was taken on through detailed
routing, the ECO stage (one load buffer at ``u_lane0/car_data[10]``, no
net over its slew target), fill and GDS on four threads, with run 27's
partition and the flat read, slew step and shape count of this release.
Sign-off ran on four jobs with ``--only`` gatesim, equiv, structure,
crossings, clocks, slack, electrical, power, sdc, constrained, exceptions,
goals, corners and parasitics. Thirteen groups passed; goals reported
errors only for the figures of groups that were not run (bench and size)
and passed ``power_mw``:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 508 s
   PASS  power        8 of 8 items passed, 238 s
   PASS  clocks       16 of 16 items passed, 468 s
   PASS  slack        48 of 48 items passed, 221 s
   figures: power_mw=100.9 period_ns=1 setup_slack_ns=0.018876 hold_slack_ns=0.00397 ...

Lock, design, bench, coverage, mutants, routing, DRC, LVS, IR drop,
placement, grid and the record were not run on this top. ``make
power-breakdown`` on its outputs:

.. include:: power/trial_gated_prach_top.rst

=====================================  ==============  ===============
Figure                                 Run 28          Gated trial
=====================================  ==============  ===============
Workload power (sign-off, TT)          125.93 mW       100.90 mW
SRAM Liberty power                     28.21 mW        3.43 mW
Clock network                          8.09 mW         7.95 mW
Setup at SS (sign-off)                 +18.3 ps        +18.9 ps
Hold at FF (sign-off)                  +4.0 ps         +4.0 ps
Hold buffers (flow, final)             2,254           1,364
SRAM ``wd_in`` hold buffers            (926, run 27)   259
Cell area (flow, final)                5,969 um2       5,787 um2
=====================================  ==============  ===============

The gates save 24.8 mW of the SRAMs' 28.2 mW and cost no setup slack at
sign-off. The banks' gates are open 1.1 to 2.0% of the workload's cycles
and the working pair's 32 to 34%, and each gate draws 0.4 to 0.9 uW. Flat
timing of this top with run 27's partition passed func at SS (setup
+18.9 ps, hold +9.4 ps, no electrical or boundary violation); the other
flat sessions did not run to the end.

Run 29
------

Run 29 is one ``make signoff`` of commit ``1d5e4e3`` from a clean clone,
with ``build/`` linked to an empty folder and an empty HOME, started at
08:49:03 on 2026-12-23. A CI run of the same commit shared the machine
for its first nine minutes. It failed in the partition's flow, and no
later step ran:

.. code-block:: text

   lane-flow          2026-12-23T08:49:03  2026-12-23T10:19:33  fail
   lane-signoff       2026-12-23T10:19:33  2026-12-23T10:19:33  skipped
   ...

The partition closed as in the trial up to global routing (setup +5.0 ps
at SS, hold +5.0 ps at FF, 705 hold buffers). After detailed routing the
flow's report read FF hold -1.9 ps, and the ECO stage, on its own
extraction, -7.4 ps at FF and -6.2 ps at SS. Its Vt swaps brought FF to
-2.4 ps, repair added 17 hold buffers and still could not meet the
margin (``RSZ-0064``), and the reroute of 34 nets stopped twice on
``DRT-1231`` at filter bank scan pins and ended its third attempt with
460 router violations:

.. code-block:: text

   before_hold_SS_wns_ps -6.2
   before_hold_FF_wns_ps -7.4
   eco_hold_buffers 17
   route_attempts 3
   router_violations 460
   unrepaired hold_FF

The hold endpoints that failed after routing were not read. Run 27's
partition, routed with the BUFx4 on every input, had no such miss, so the
inputs' new driving cells, the later NCO clock or both are the likely
cause. Release 1.4 is therefore not signed off, and ``signoff/pending``
lists it in one row, with the power goal, which only the trial has met.
