Runs
====

Each row is a run that decided something. Slack is at SS (0.63 V, 100 C)
with 5% OCV and 30 ps setup uncertainty, with ideal clocks before the tree and
estimated wires until routing, and hold at FF (0.77 V, 0 C) once a tree is
built. Area is standard-cell area over core area.

=====  ==========  ===============  ========  ==========  =========  ========  =====  =====================  ============================================================
Run    Level       Stage reached    WNS (ps)  TNS (ps)    Hold (ps)  Overflow  DRC    Area (um2)             Record
=====  ==========  ===============  ========  ==========  =========  ========  =====  =====================  ============================================================
01     both        synthesis        n/a       n/a         n/a        n/a       n/a    5,203 and 4,827        Run 01: first synthesis and the carriers-per-lane choice
02     prach_lane  placement        -5.6      -53.1       n/a        n/a       n/a    6,050 / 9,815          Run 02 and 03: placement of both levels at 1.0 GHz
03     prach_top   placement        -4.9      -27.5       n/a        n/a       n/a    5,871 / 98,369         Run 02 and 03: placement of both levels at 1.0 GHz
04     prach_lane  clock tree       -36.9     n/a         -2.8       n/a       n/a    6,050 / 9,815          Run 04 and 05: the partition's tree and the trial core tree
                                                                                                             at the top
05     prach_top   trial tree       -152.2    n/a         -63.9      n/a       n/a    5,871 / 98,369         Run 04 and 05: the partition's tree and the trial core tree
                                                                                                             at the top
06     prach_top   bench, mutants   n/a       n/a         n/a        n/a       n/a    n/a                    Run 06: bench, coverage and mutants on the RTL
07     prach_top   second trial     -220.6    n/a         -157.9     n/a       n/a    5,871 / 98,369         Run 04 and 05: the partition's tree and the trial core tree
                                                                                                             at the top
08     prach_lane  sign-off         +3.7      0.0         +0.47      0         0      6,335 / 9,815          Run 08: the lane partition routed, streamed and signed off
09     prach_lane  sign-off         +8.5      0.0         +0.37      0         0      6,308 / 9,815          Run 09: SLVT clock trees, the partition rebuilt, and its ECO
10     prach_top   third trial      +4.9      0.0         +4.6       0         n/a    5,942 / 98,369         Runs 10 and 11: the top's third tree, and the top routed
11     prach_top   sign-off groups  +16.7     0.0         -8.2       0         0      5,871 / 98,369         Runs 10 and 11: the top's third tree, and the top routed
12     prach_lane  sign-off         +8.5      0.0         +2.85      0         0      6,308 / 9,815          Runs 12 and 13: the partition's ECO corrected, the top
                                                                                                             rebuilt with its SRAMs under two strap pairs
13     prach_top   sign-off         +10.8     0.0         +2.06      0         0      5,889 / 98,369         Runs 12 and 13: the partition's ECO corrected, the top
                                                                                                             rebuilt with its SRAMs under two strap pairs
14     prach_lane  sign-off, clean  +12.1     0.0         +1.86      0         0      6,339 / 9,815          Runs 14 and 15: one core clock window, and the first clean
                                                                                                             make signoff
14     prach_top   routed, ECO      +16.7     0.0         -0.4       0         n/a    5,835 / 98,369         Runs 14 and 15: one core clock window, and the first clean
                                                                                                             make signoff
15     prach_top   trial tree, GR   +5.1      0.0         +5.0       0         n/a    5,848 / 98,369         Runs 14 and 15: one core clock window, and the first clean
                                                                                                             make signoff
16     prach_lane  sign-off, clean  +12.1     0.0         +1.86      0         0      6,339 / 9,815          Runs 16 to 18: the top's tree with a shorter root delay, a
                                                                                                             slew ECO, and the release run
16     prach_top   sign-off, cut    +8.5      0.0         +3.1       0         0      5,893 / 98,369         Runs 16 to 18: the top's tree with a shorter root delay, a
                                                                                                             slew ECO, and the release run
17     prach_top   trial tree, GR   +5.1      0.0         +9.7       0         n/a    n/a                    Runs 16 to 18: the top's tree with a shorter root delay, a
                                                                                                             slew ECO, and the release run
18     prach_lane  sign-off, clean  +12.1     0.0         +1.86      0         0      6,339 / 9,815          Runs 16 to 18: the top's tree with a shorter root delay, a
                                                                                                             slew ECO, and the release run
18     prach_top   sign-off, clean  +8.5      0.0         +3.11      0         0      5,893 / 98,369         Runs 16 to 18: the top's tree with a shorter root delay, a
                                                                                                             slew ECO, and the release run
19     prach_lane  sign-off, reuse  +12.1     0.0         +1.86      0         0      6,339 / 9,815          Run 19: fmt_ready timed from the block's mean
19     prach_top   sign-off         +14.1     0.0         +3.34      0         0      5,894 / 98,369         Run 19: fmt_ready timed from the block's mean
20     prach_lane  sign-off, clean  +12.1     0.0         +1.86      0         0      6,339 / 9,815          Run 20: the clean release run of release 1.1
20     prach_top   sign-off, clean  +14.1     0.0         +3.34      0         0      5,894 / 98,369         Run 20: the clean release run of release 1.1
21     prach_top   trial, routed    +11.9     0.0         +3.24      0         n/a    5,905 / 98,369         Run 20: the clean release run of release 1.1
22     prach_top   trial, GR        +5.1      0.0         +9.7       0         n/a    5,912 / 98,369         Run 20: the clean release run of release 1.1
24     prach_top   sign-off groups  +13.7     0.0         +0.1       0         n/a    5,959 / 98,369         Runs 23 to 25: release 1.2's boundary budgets
25     prach_lane  sign-off, clean  +12.1     0.0         +1.86      0         0      6,339 / 9,815          Runs 23 to 25: release 1.2's boundary budgets
25     prach_top   sign-off, fail   +6.0      0.0         +3.75      0         0      5,955 / 98,369         Runs 23 to 25: release 1.2's boundary budgets
26     prach_lane  sign-off, clean  +12.1     0.0         +1.86      0         0      6,339 / 9,815          Run 26: the clean release run of release 1.2
26     prach_top   sign-off, clean  +5.9      0.0         +3.25      0         0      5,955 / 98,369         Run 26: the clean release run of release 1.2
27     prach_lane  sign-off, clean  +12.1     0.0         +1.86      0         0      6,339 / 9,815          Release 1.3: the turnaround-late ECO routed on its own nets
27     prach_top   sign-off, clean  +5.9      0.0         +3.25      0         0      5,955 / 98,369         Release 1.3: the turnaround-late ECO routed on its own nets
27     ECO top     sign-off, clean  +5.9      0.0         +2.87      0         0      5,957 / 98,369         Release 1.3: the turnaround-late ECO routed on its own nets
28     prach_top   sign-off, fold   +18.3     0.0         +4.02      0         0      5,969 / 98,369         Release 1.4: power recovery at 1.0 GHz
T      prach_top   gated, sign-off  +18.9     0.0         +3.97      0         n/a    5,787 / 98,369         Release 1.4: power recovery at 1.0 GHz
29     prach_lane  ECO stage, fail  +12.1     0.0         -1.9       0         460    6,356 / 9,815          Release 1.4: power recovery at 1.0 GHz
30     prach_lane  global route     -44.0     -168.8      +5.0       0         n/a    6,526 / 10,079         Release 1.4: defect mends and run 31
31     prach_lane  sign-off, fail   +15.7     0.0         +0.21      0         0      6,491 / 10,164         Release 1.4: defect mends and run 31
31     prach_top   ECO stage        +12.9     0.0         +2.8       0         0      5,885 / 101,337        Release 1.4: defect mends and run 31
32     prach_lane  sign-off, fail   +22.0     0.0         -1.52      0         0      6,451 / 9,863          Release 1.4: the outline held, and run 32
32     prach_top   sign-off, fail   +15.2     0.0         +3.40      0         0      5,897 / 98,958         Release 1.4: the outline held, and run 32
33     prach_lane  sign-off, clean  +1.5      0.0         +3.47      0         0      6,451 / 9,863          Release 1.4: the last hold endpoint buffered, and run 33
33     prach_top   sign-off, clean  +13.8     0.0         +4.84      0         0      5,893 / 98,958         Release 1.4: the last hold endpoint buffered, and run 33
=====  ==========  ===============  ========  ==========  =========  ========  =====  =====================  ============================================================

The top's area counts its own cells only; its core also holds the ten SRAMs
and the four partitions.

Run 19 began from a copy of run 18's build folder: its partition row is run
18's databases signed off again, and its top was built again from the
floorplan.

Run 23, a clean run of release 1.2's first commit, lost its build folder
with the machine and has no row. Run 24's row is its top's flow figures
after the ECO (sign-off ran only its timing and layout groups); its
partition equals run 25's. Run 25, a clean run of ``f287d3b``, failed the
top's sign-off on one pin's load. Run 26 is the release run of release 1.2.

Run 27 is the release run of release 1.3: its partition and top equal run
26's byte for byte, and its third row is the turnaround-late ECO on that
top, signed off with its own configuration.

Run 20 is the release run of release 1.1. Run 21 is a trial in a scratch
folder on run 19's databases with input slew limits in the partition's
views: its slack is from a sign-off run of only the slack, electrical and
clocks groups, and its DRC was not checked by sign-off (detailed routing
ended with no violations). Run 22 adds a load limit on the partition's
outputs to run 21 and stops at global routing.

The RTL freeze, declared after runs 09 to 11, is recorded in run record
"RTL freeze".

Run 28 is the first routed run of release 1.4's RTL before any power
change: the top from synthesis, the partition taken over from run 27, and
its sign-off failing only ``levels`` because the partition's report was
run 27's. Row T is the SRAM-gated trial top, routed with run 27's partition
and signed off with a subset of the checks (DRC not run). Run 29, release
1.4's first release run, stopped in the partition's ECO stage; its hold
figure is the flow's after the ECO and its DRC column the router's
violations.

Run 30, a release run of the two defect mends, was stopped by hand in the
partition's detailed routing after its global route read -44.0 ps; its
figures are the flow's at global route. Run 31 is release 1.4's release
run with the NCO word registers; the partition failed only its locked
outline at sign-off.

Run 32 is release 1.4's release run with the outlines held: the partition
failed hold at one scan input endpoint at sign-off, and the top passed
every group of its own and failed only ``levels``, which reads the
partition's report.
