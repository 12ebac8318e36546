Turnaround-late ECO trial
=========================

The turnaround-late ECO adds STATUS bit 8 (``TURNAROUND_LATE``) to the
routed top of release 1.2 without running the top's flow again. We tried it
twice, in scratch folders: first on a copy of run 24's build folder, as
below, and then on a copy of run 26's, the release run's (section "Second
trial, on release 1.2's top"). Run 24 was
a ``make signoff`` of commit ``3497501``, stopped after its top's flow
(run record "Runs 23 to 25"). Its top is release 1.2's flow on partition
views whose output limits ``f287d3b`` then changed, so it is not the
release run's top, which is run 26's. The ECO's stage and sign-off were
run by hand, not by ``make signoff``.
The stand-in top that had been planned for the trial, built on the
partition's floorplan views, stopped in post-tree repair (``RSZ-0060`` after
4,422 hold buffers, with -16.5 ns of setup at ``u_lane0/scan_en``), because
those views give ``scan_en`` a setup time of 25.8 ns.

The change
----------

``make eco-turnaround-diff`` compares the patched copy's synthesis with the
frozen netlist, which is byte for byte run 24's:

.. code-block:: text

   registers: 5045 frozen, 5046 patched, new ['u_regs.u_regs_file.turnaround_late'], lost none
   resynthesis: 38398 cells frozen, 38740 patched, 20815 matched by structure, 17925 not
   ECO: 24 cells added, 9 removed, 1 register inputs moved

The bounds of the ECO configuration's goals were set from these figures
before the trial: 48 cells added (the 24, and one repair buffer for each
new net), none moved or resized, and 101 nets rerouted (77 whose pins
change, and one net for each repair buffer).

The ECO stage
-------------

``make eco-turnaround-gds`` on four threads ran only the ECO's own steps,
from the patch to the stream, in 63 minutes (16:02 to 17:05), beside
run 25 and a four-job sign-off of run 24's top.

.. code-block:: text

   ECO: u_regs.u_regs_file.turnaround_late$_SDFF_PN0_ clocked by clknet_leaf_368_core_clk, as u_regs.u_regs_file.dropped\[1\]\[13\]$_DFFE_PP_
   ECO: u_regs.u_regs_file.turnaround_late$_SDFF_PN0_ joins chain 16 as flop 977, ahead of u_regs.u_regs_file.global_read\[2\]$_DFFE_PP_, 0.1 um more link
   ECO: 24 cells added, 0 resized, 9 removed, 71 nets to reroute
   ECO: DRT-1231 on u_regs.u_regs_file.miss_clear\[0\]$_SDFF_PN0_/SE, rerouting net15331 too

Repair added no cell. The first detailed route stopped on a pin that a new
neighbour had cut off, and the second, with that scan enable net rerouted
as well, ended clean after six iterations (384, 89, 86, 2, 2 and no
violations). The flow's own figures, from ``final.rpt`` of both folders and
the ECO's ``eco_turnaround.rpt``:

==============================  ==============  ==============
Figure (flow)                   Run 24's top    After the ECO
==============================  ==============  ==============
Setup, SS                       +13.7 ps        +14.1 ps
Hold, SS                        +12.5 ps        +12.8 ps
Hold, FF                        +0.1 ps         +0.1 ps
Cells                           45,829          45,844
Cell area                       5,959.3 um2     5,960.9 um2
Hold buffers                    2,056           2,056
Cells added, removed, moved                     24, 9, 0
Nets rerouted                                   72
Router and antenna violations                   0 and 0
==============================  ==============  ==============

The new flop's D input has 592.6 ps of setup and 54.2 ps of hold, and
``global_read[8]``, whose input moved to the new cone, 245.0 ps and
71.1 ps. On the scan link the new flop's SI has 15.9 ps of hold and the
flop after it 17.5 ps. The cell count grows by 15, the 24 new cells less
the nine removed.

Scan
----

The new flop joined chain 16, which now holds 1,633 flops. The scan shift
of the ECO's netlist with its own chains file passed all 20 chains
(``SCAN SHIFT PASS: 20 chains``, 17:09 to 17:34 on one thread), chain 16
with 666 bits shifted out.

Sign-off
--------

``make eco-turnaround-signoff`` ran ``signoff/prach_top_turnaround_late.toml``
on four jobs from 17:07 to 18:10, with a copy of run 24's partition
sign-off beside it for the levels check. It did not sign off:

.. code-block:: text

   SIGNOFF FAIL prach_top_turnaround_late (not signed off): 28 passed; failed: electrical, goals, record; not applicable: antenna, rebuilt, faults
   fail nets_rerouted: 140 (at most 101)
   fail capacitance/func/SS: 4 pins over; worst u_lane3/sts_lane_reset 19.43 fF (at most 10), u_lane1/sts_lane_reset 18.63 fF (at most 10)
   runs/signoff.csv has no row for prach_top_turnaround_late: run once with --record, and commit it

The frozen check passed every kept item (ports, pins, pin order, outline,
placement and clock tree), with the nine removed cells and the new flop's
clock pin allowed by its except list and no entry left unmatched. It counts
24 cells added, 9 removed, none resized or moved, and 140 nets rerouted.

==============================  ==============================
Figure (sign-off)               After the ECO
==============================  ==============================
Setup, SS                       +15.3 ps
Hold, FF                        +0.14 ps
Static IR drop                  1.17%
Workload power                  125.94 mW
Bench                           12 of 12 runs
Lines and branches covered      99.04% and 98.25%
Mutants, all and control        30 of 30, 18 of 20
==============================  ==============================

The mutant survivors are numbers 93 and 106, the same as release 1.1's.
Equivalence with the patched synthesis, the RTL comparison, gate
simulation, crossings, routing, LVS and DRC (on 203 of the die's 1,014
windows) passed.

Three items failed:

- ``nets_rerouted`` is 140 against the ECO's own count of 72. Comparing
  the start and final DEFs of the frozen check, 24 nets are new, 47 changed
  their pins, and 62 kept their pins but not their wires. Thirteen of
  those 62 are clock nets, among them the core clock's root trunk
  (``clknet_0_core_clk``) and leaf 366. The detailed route of the ECO
  reroutes neighbours that nobody asked it to touch, so the stage does not
  yet reroute only the touched nets. The bound stays as it was derived.
- ``electrical`` reads ``sts_lane_reset`` of four partitions at up to
  19.5 fF against the 10 fF budget of the partition's views. The same
  check on run 24's routed top alone (``signoff run
  signoff/prach_top.toml --only electrical``) gave the same four pins and
  figures, so the miss is run 24's and the ECO did not add it. Run 24's
  views gave those outputs a bare 10 fF, which no top could meet; release
  1.2's views (``f287d3b``) give the budget plus the pin's own capacitance.
- ``record`` has no row for the new configuration, because a trial must
  not record.

Second trial, on release 1.2's top
----------------------------------

The ECO ran again, by hand in a scratch folder, on a copy of run 26's
build folder (run 26 is release 1.2's release run, commit ``ca8ba42``;
run record "Run 26"), from a clone of commit ``3f931a1``, which changes
only documents after ``ca8ba42``, so that make kept every database of
run 26 and ran only the ECO's own rules.

``make eco-turnaround-gds`` on four threads took 36 minutes (22:10 to
22:46), the last five beside run 26's measurements and then beside a CI
run. The new flop took its clock from leaf 376 and joined chain 16 as
flop 991; 24 cells were added, 9 removed, none resized or moved, and the
stage rerouted 71 nets. Detailed route ended clean after six iterations
(319, 62, 40, 1, 1 and no violations), without the pin-access retry of
the first trial. From the ECO's report: setup at SS +5.9 ps before and
after, hold at FF +3.3 ps before and after; the new flop's D input has
590.5 ps of setup and 55.7 ps of hold, its SI 16.8 ps of hold, and the
flop after it on the chain 20.1 ps. The flow counts 45,760 cells and
5,956.6 um2 against run 26's 45,745 and 5,954.9 um2.

``make eco-turnaround-signoff`` on 13 jobs (22:54 to 23:13), with run
26's partition sign-off in the copied build folder for the levels check
and the lock folder beside the clone:

.. code-block:: text

   SIGNOFF FAIL prach_top_turnaround_late (not signed off): 29 passed; failed: goals, record; not applicable: antenna, rebuilt, faults
   fail nets_rerouted: 128 (at most 101)

The frozen check passed all seven items (ports, pins, pin order, outline,
placement, clock tree, and no unmatched except entry). Its goals pass but
one: 24 cells added (at most 48), none moved or resized, and 128 nets
rerouted against the bound of 101 derived before the first trial. Setup
+5.923 ps at SS and hold +3.33 ps at FF; electrical, which failed the
first trial on run 24's views, now passes; bench 12 of 12 runs, lines and
branches 99.04% and 98.25%, mutants 30 of 30 and 18 of 20, workload power
125.95 mW; equivalence, the RTL comparison, gate simulation, LVS and DRC
passed. ``record`` fails because a trial must not record.

So on the release top the ECO misses its configuration only in the nets
that the detailed router rewires beyond the 71 that the stage reroutes
(57 more here, 69 in the first trial). Comparing the NETS sections of the
frozen check's start and final DEFs by hand (a short Python read, not a
project script): 24 nets are new, 47 changed their pins, and 52 kept their
pins but not their wires. 26 of those 52 are clock nets: the ``core_clk``
and ``fabric_clk`` port nets, the core clock's root and upper tree
(``clknet_0_core_clk``, ``clknet_1_0_0``, ``clknet_2_*_0``), the
partition clock trunk and H-tree (``partition_clock_net_*``), the register
root nets (``register_root_net_*``), the transform's gated clock and one
leaf; the other 26 are signal nets. The long clock nets run far from the
register file, so the rerouting is not confined to the changed area; why
the router takes them up was not read. These three counts add to 123,
where sign-off counts 128; the difference was not read either. The bound stays as it was derived; holding the untouched
wires in place, for example by routing the changed nets alone in a
session where the other nets are fixed, is not done.

The scan shift of the ECO's netlist with its own chains file passed all 20
chains (``SCAN SHIFT PASS: 20 chains``, 23:11 to 23:30 on one thread), chain 16
at 1,633 flops with 666 bits shifted out. A
first start of it at 22:54 stopped at once, because it and the sign-off
were started as two make commands in one build folder and both rewrote
the partition views' digest file (``mv: cannot stat ...libs.digest.new``);
run alone it passed.

Not run
-------

The ECO is not yet a step of ``make signoff``, so flat timing, its
electrical read and the project's measurements were not run on the ECO's
database, in either trial. In the first trial sign-off's DRC judged a
sample of windows only; for the second the windows judged were not read.
