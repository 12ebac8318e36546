# Milkfish-PRACH

Milkfish-PRACH is the PRACH front end of a multi-band radio unit, built in
ASAP7 with a 1.0 GHz core clock. It takes four receive streams of 16-bit I/Q
at 122.88 MS/s, extracts two PRACH carriers from each stream with a polyphase
filter bank, carrier rotation, NCO and half-band decimator in a lane
partition, accumulates the repeated symbols of every occasion in one SRAM per
carrier, transforms each occasion with one shared 256-point FFT and sends 139
bins per occasion to the fronthaul formatter. AHB-Lite sets the carriers, and
a symbol strobe starts occasions.

![prach_top by unit, run 20: the four lane partitions along the south edge, the ten SRAMs along the north, the transform and formatter output under them](runs/pictures/prach_top_units.png)

## Release 1.1

Release 1.1 is commit `4a8f6d7`. Its release run is run 20, one
`make signoff` of that commit from a clean clone, with `build/` linked to
an empty folder and an empty HOME, from 23:09:30 on 2026-12-21 to 03:05:47
on 2026-12-22 (3 h 56 min, run record "Run 20"). Every step of the
command passed (`signoff: every step passed`). Both levels pass sign-off in
both modes, SIGNOFF PASS prach_lane with 27 passed and SIGNOFF PASS
prach_top with 29 passed, and every one of the project's own measurements
passes, flat timing across the hierarchy among them. `signoff/pending` is
empty, so the block is signed off at this commit. Every figure in the table below comes from run 20.

Release 1.0 (commit `6fa0474`, run 18) missed flat timing at the formatter
port by 12.0 ps. Release 1.1 closes it: after the clock tree the top's flow
times `fmt_ready` 40 ps tighter than its 650 ps budget, the 29.7 ps by which
the whole block's mean clock arrival trails the top's own and 10 ps for
routing, while sign-off and the delivered constraints keep 650 ps (run
record "Run 19").

## After release 1.1: input slew at the partitions

While run 20 ran, a flat read of run 19's sign-off netlists and
parasitics (run 20 rebuilt the same netlists, and its measurement logs
equal run 19's) found nine cells inside the partitions whose input slew
exceeds the kit's 320 ps, up to 536.8 ps at `u_lane0/scan_in_buffer_3/A`.
Each is the first cell behind a partition input, driven over a long wire
from the top. The top's repair and its sign-off did not see them, because
the partition's Liberty views give their inputs no slew limit. The nets carry scan data and
`cfg_nco` words, and flat timing passes them, but their slews lie beyond
the cells' characterized range. Release 1.1's views carry the same gap.

Commit `7def54a` gives every input of both levels' Liberty views a 300 ps
`max_transition`, and `deef82b` has the ECO's slew step leave out tie
cells' nets, which never switch. A trial of both on run 19's databases in
a scratch folder (run 21) took the top from its tree through routing. Its ECO wrote
`unrepaired none`, and sign-off's slack, electrical and clocks groups
passed (setup +11.9 ps, hold +3.24 ps), the worst partition input at
262.8 ps against the new 300 ps. A flat read of the trial found no
partition input over 320 ps, but one top pin behind a partition output,
`_42130_/B` on `sts_lane_reset[0]`, at 321.0 ps (302.8 ps in run 19). The
partition's SDC puts 10 fF on each output, and the top's wire loads this
one with 27.2 fF, so the outputs likely need a load limit in the views as
the inputs now have a slew limit; that is not done. Neither commit has been through a clean `make signoff`
yet (run record "Run 20").

## Targets and results

Slack is at SS (0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty, and
hold at FF (0.77 V, 0 C). Figures before routing use estimated wires. The
SRAM timing is the kit's typical-only estimate, so every timing figure that
involves an SRAM is an estimate too. "Flow" marks a figure of the flow's
own report, and "measured" one of the project's scripts, on sign-off's
parasitics where timing is concerned (`make signoff` runs both).

| Target | Limit | Run 20, commit `4a8f6d7` | Met |
|---|---|---|---|
| Sign-off, lane partition | SIGNOFF PASS | SIGNOFF PASS prach_lane, 27 passed | yes |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS prach_top, 29 passed | yes |
| Core clock, routed partition | slack at least 0 | setup +12.1 ps, hold +1.86 ps (sign-off) | yes |
| Core clock, routed top | slack at least 0 | setup +14.1 ps, hold +3.34 ps (sign-off) | yes |
| Core clock, placed | WNS at least -50 ps | -6.8 ps partition, -4.0 ps top (flow) | yes |
| Transform turnaround | at most 2,500 cycles | 2,263 cycles (bench `workload`, sign-off) | yes |
| Lane samples dropped | 0 | 0 (bench `workload`, sign-off) | yes |
| Occasion latency | recorded | 17,090 cycles (bench `workload`, sign-off) |  |
| Mutants caught | 85% of all, 70% of control | 30 of 30 and 18 of 20 at the top, 29 of 30 and 18 of 20 in the partition (sign-off) | yes |
| Line and branch coverage | 90% | 98.9% and 98.1% at the top, 99.5% and 98.7% in the partition (sign-off) | yes |
| Utilization, partition | 58% at start | 58.5% floorplan, 61.7% placed (flow), 65.0% routed (measured) |  |
| Utilization, top | 54% at start | 54.5% floorplan, 54.9% placed (flow), 55.2% routed (measured) |  |
| SLVT share | at most 35% | 5.0% partition, 3.9% top (measured) | yes |
| Channels between partitions | at most 12 um | 11.99 um (measured) | yes |
| Core insertion, top registers | at most 350 ps | 284.3 to 336.2 ps at SS (measured) | yes |
| Core insertion, partition registers | at most 595 ps | 320.4 to 343.5 ps at SS (measured) | yes |
| Skew outside the schedule | at most 100 ps | 59.2 ps at SS (measured) | yes |
| Scheduled offsets | within 20 ps, none over 150 ps | NCO group 32.5 ps at SS and 20.5 ps at FF against 34 and 23 ps written (measured) | yes |
| Flat timing across the hierarchy | slack at least 0 | func: setup +14.1 ps at SS, hold +2.2 ps at FF; shift: setup +5,989.5 ps at SS, hold +3.3 ps at FF (measured) | yes |
| Hold buffers | under 8% of cell area | 0.73% partition, 2.46% top (measured) | yes |
| Static IR drop | 1.4% top, 0.5% partition | 1.03% VDD and 1.07% VSS at the top, 0.13% and 0.14% in the partition (sign-off) | yes |
| Power (workload, TT) | recorded | 13.03 mW a partition, 125.76 mW an instance (sign-off) |  |
| Scan chains flushed | every chain | all 4 of the partition and all 20 of the top, routed netlists (scan shift) | yes |
| Hand-off views | built and read back | both levels built, read back, seven planted faults caught, top model compared (`views` step) | yes |
| Cells at synthesis | about 121,000 planned | 40,087 a partition and 38,384 of the top's own, 198,732 in all (sign-off) | 64% over the plan |

The RTL is frozen at commit `5a09203` (run record "RTL freeze"). Runs 12
and 13, the earlier signed-off databases of each level, runs 14 to 17, the
first builds of the present clock trees, and runs 18 and 19, release 1.0's
run and the first with the formatter margin, are recorded in `runs/` with
their own figures. Clean-clone CI runs with an empty HOME: commit
`6fa0474` passed 16 of 16 steps in 26 min 24 s while run 18's partition
flow loaded the machine, commit `32513db` 16 of 16 in 36 min 8 s on an
otherwise idle machine, commit `018a983` 16 of 16 in 31 min 10 s (a trial
of the top's sign-off on 14 jobs shared its last nine minutes), commit
`4a1ab7d` 16 of 16 in 27 min 39 s on an otherwise idle machine, commit
`ec20b31` 16 of 16 in 25 min 22 s on an otherwise idle machine, and commit
`0648fed`, the last that changes code, 16 of 16 in 28 min 13 s on an
otherwise idle machine.

## What is closed and what is open

Closed:

- specification, interface, design review and integration notes in `doc/`,
  with the delivered skew schedule and the achieved offsets of run 20
  (`doc/skew_schedule.rst`, generated by `make skew-schedule-doc`)
- bit-accurate reference model with its own check against floating point
- the whole RTL at two carriers per lane (ten SRAMs), frozen since commit
  `5a09203`; the top bench's workload, `reset_lane` and `strobe_reject` pass
  at one and three carriers per lane as well (`make carrier-range`, in CI)
- the testbench: twelve runs, all passing in run 20's sign-off
- constraints for both levels and both modes, held by `signoff run --early`
  in CI; the partition's also read at one carrier per lane, where
  `cfg_enable` is a single bit (`make carrier-outline`)
- one core clock window across the hierarchy: cloned clock gates in the
  partition, a trunk and H-tree to the four partition pins, and a root delay
  in front of the top's own tree, 59.2 ps against 100 ps with every
  insertion limit met (run 20)
- scan chains stitched by location at both levels and flushed through the
  routed netlists in simulation
- the scripted ECO stage, with a settings file per block; the top's ECO
  swaps drivers to SLVT in place for slew
- both levels routed to GDS with SIGNOFF PASS in both modes, flat timing
  across the hierarchy in both modes at both corners, every measurement and
  its bad-input cases, the scan shift and the hand-off views, all from one
  clean `make signoff` with `signoff/pending` empty (run 20, release 1.1)
- `make signoff` as one command from a clean checkout, its steps side by
  side within 15 threads (3 h 56 min in run 20)

Open:

- the partitions' inputs had no slew limit in their Liberty views, so nine
  cells behind them see more than 320 ps in release 1.1 (up to 536.8 ps);
  the fix (`7def54a`, with `deef82b`) has been tried in a scratch folder
  but not yet built by a clean `make signoff` (see "After release 1.1")
- the partitions' outputs have no load limit in their views: in that trial
  one top pin behind a partition output reads 321.0 ps in a flat read,
  where the top's own timing reads 210.2 ps. A 10 fF limit, tried to global
  route only (run 22), buffered 132 nets near the partitions with timing
  unchanged; it is not committed
- no project script reads slew in the flat netlist; the figures above come
  from sessions run by hand
- CI takes 25 to 36 minutes against an aim of 20 (the CI runs above). Its
  longest chain is the partition's flow into the top's placement. One
  trial of the top's global placement on 12 threads, beside a partition
  flow, took 461 s against 410 s on 4 threads in CI, so more threads were
  not pursued
- the measured size is 64% above the plan's estimate at two carriers per
  lane (run 01)

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `prach_pkg`, generated tables, common wrappers, `lane/` (partition), `top/` |
| `tb/` | the top-level testbench (`prach_tb`) and simulation models of kit cells |
| `model/` | the bit-accurate reference model and its self-check; `tables.py` generates `rtl/prach_tables_pkg.sv` |
| `tests/` | generated bench cases (`tests/cases/gen_cases.py`), the four-state reset check, the scan shift bench |
| `constraints/` | SDC of both levels, both modes |
| `flow/` | the Tcl flow: library in `flow/lib`, settings and floorplan per block |
| `scripts/` | the project's own checks and measurements, design file list, layout pictures |
| `signoff/` | signoff configurations, locked limits, open items in `signoff/pending` |
| `doc/` | specification, interface, design review, integration notes, the delivered skew schedule |
| `runs/` | the run table and a record of each run that decided something |

## Building and testing

The tools this project needs are on the ASAP7 machine image: the `signoff`
command (the project's sign-off), Yosys with `read_slang`, OpenROAD with
OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`, Verilator, Icarus
Verilog, KLayout and Python 3 with NumPy.

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs: lock, design, bench, coverage and mutants through `signoff`, the four-state reset check, the model's self-check, the top bench at one and three carriers per lane, the partition flow through global placement with its checks, the floorplan and scan check, and `signoff run --early` on both levels, side by side within 15 threads |
| `make place-lane`, `make place-top` | the flow through detailed placement |
| `make cts-lane`, `make cts-top` | the clock trees |
| `make gds-lane`, `make gds-top` | each level through post-tree repair, global and detailed routing, the ECO stage, fill, the final database and GDS |
| `make abstract-lane` | the partition's LEF, Liberty at SS, TT and FF (one session a corner, side by side) and netlist from the routed database, each pin with its electrical budget; `LANE_VIEW_STAGE=floorplan` takes the floorplan instead, with its ports buffered in memory, as CI does, so that the top can be placed beside the partition's own flow |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run --record` on each, the project's own measurements, their bad-input cases, the scan shift of the routed netlists, and the hand-off views built, read back and compared; the steps run side by side where their inputs allow, within 15 threads, and `build/signoff_run.log` gets a line per step (start, end, status); it takes hours and runs outside CI |
| `make views`, `make views-check` | the hand-off views of both levels in `build/views/` from the routed databases, and their read-back in the tool that takes each; `make views-check-bad` must catch seven planted faults, and `make views-compare` sets the top's SS model against the routed top's timing at its ports |
| `make carrier-range`, `make carrier-outline` | the top bench's workload, `reset_lane` and `strobe_reject` at one and three carriers per lane, and the floorplan outline of both levels at one and three carriers from synthesized netlists |
| `make skew-schedule-doc` | `doc/skew_schedule.rst`, the delivered schedule with the achieved offsets of a measurement run (`MEASURE_RUN` names the run) |
| `make pictures` | the pictures of the top by unit, of its core clock tree, and of the partition by unit, in `runs/pictures/` |
| `make power-sources` | regenerates the top's feed points for sign-off's IR drop from its floorplan |
| `make xcheck` | the four-state reset check in Icarus |

Every stage writes its database under `build/flow/BLOCK/` and reruns only
when the content of its inputs changes.
