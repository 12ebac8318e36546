Run 06: bench, coverage and mutants on the RTL
==============================================

``signoff run signoff/prach_top.toml --only lock,design,bench,coverage,mutants``
on the RTL.

=========================  ============  ===========  ===============
Figure                     First run     Final run    Goal
=========================  ============  ===========  ===============
Bench runs passing         12 of 12      12 of 12     all
turnaround_cycles          2,263         2,263        at most 2,500
lane_dropped_samples       0             0            0
occasion_latency_cycles    17,090        17,090       recorded
Coverage, lines/branches   pass          pass         90%
Mutants caught, all        24 of 30      30 of 30     26 of 30
Mutants caught, control    16 of 20      19 of 20     14 of 20
=========================  ============  ===========  ===============

The first mutant run left six survivors in the general draw and four in the
control draw. Each was answered with a better test, never by a change to the
design: bursts of samples at start-up that restart each crossing FIFO with
its write pointer at 3 and 11, a predicted TURNAROUND value (8 x 264 + 149
cycles, within 10 below and 20 above) instead of loose bounds, clearing
writes to SENT and MISSCOUNT read back as zero, every lane reset once in the
lane-reset run, a stall long enough that every carrier drops an occasion, and
pending starts with R of 3 and 4.

The CI run from a clean checkout (20 minutes 26 seconds for the whole CI)
then caught 30 of 30 and 18 of 20 with the same bench: one control mutant is
new in that draw because the partition's RTL had moved on. It keeps the NCO's
second-carrier select of the lane's first partition always taken
(``lane_nco.sv``, ``turn_active && !turn_second``).

The other control survivor is the core reset of the transform's turnaround
counter stuck inactive.

We read both survivors against the RTL and found them equivalent at the
ports, so no test can catch them:

- The NCO select reloads the same value in the second cycle of a carrier's
  turn, because the rotation sums cannot change until at least seven cycles
  after the turn starts, and in idle cycles it loads a value that the
  multipliers never take. A scratch copy with the mutated NCO beside the real
  one in every lane compared about 178,000 NCO outputs over the twelve runs
  with no difference.
- The turnaround counter can tick at most once during a reset. Its only
  reader captures it at the hand-off to the unload, which only a new job can
  start, and taking a job clears the counter first.

The bars are met, so no open item stands for them.

Not covered: a lane clock fast enough to overflow a crossing FIFO in the
bench, so the STATUS drop bits and nonzero DROPPED counts are never seen set
at the top (the partition's own overflow was exercised in a unit test only).
