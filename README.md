# Milkfish-PRACH

Milkfish-PRACH is the PRACH front end of a multi-band radio unit, built in
ASAP7 with a 1.0 GHz core clock. It takes four receive streams of 16-bit I/Q
at 122.88 MS/s, extracts two PRACH carriers from each stream with a polyphase
filter bank, carrier rotation, NCO and half-band decimator in a lane
partition, accumulates the repeated symbols of every occasion in one SRAM per
carrier, transforms each occasion with one shared 256-point FFT and sends 139
bins per occasion to the fronthaul formatter. AHB-Lite sets the carriers, and
a symbol strobe starts occasions.

![prach_top by unit, run 19: the four lane partitions along the south edge, the ten SRAMs along the north, the transform and formatter output under them](runs/pictures/prach_top_units.png)

## Release 1.0

Release 1.0 is commit `6fa0474`. Its release run is run 18, one
`make signoff` of that commit from a clean clone, with `build/` linked to
an empty folder and an empty HOME, from 10:17:44 to 15:45:23 on 2026-12-21
(run record "Runs 16 to 18"). Every figure in the table's run 18 column
comes from that run.

Both levels pass sign-off in both modes: SIGNOFF PASS prach_lane with 27
passed and SIGNOFF PASS prach_top with 29 passed. The block is still not
signed off at that commit, because one row stood in `signoff/pending`: flat timing across
the hierarchy misses by 12.0 ps of setup at SS at the formatter port
(`fmt_ready` into the `fmt_data` flops). The cause is that the port budget
counts from a partition register near the flat mean clock arrival
(351.4 ps), while the formatter flops sit early in the top's band
(277.2 ps). The run's `make signoff` ended with two failed steps:
`measure-timing`, on that flat-timing figure, and `measure-bad-cases`,
where the clock measurement's bad input, one buffer shrunk in front of a
partition, no longer took the new tree's 59.4 ps window over 100 ps. That
case was strengthened after the release commit and caught its fault on
run 18's databases (run record "Runs 16 to 18"); a clean `make signoff`
with it has not run.

## After release 1.0: run 19

Run 19 is one `make signoff` of commit `a888908`, from 17:15:23 to
20:52:16 on 2026-12-21, in a clean clone with an empty HOME but with `build/`
linked to a copy of run 18's build folder, so it is not a clean run: the
partition's stages, whose inputs had not changed, kept run 18's databases,
and the top was built again from its floorplan (run record "Run 19"). The
commit makes the top's flow time `fmt_ready` 40 ps tighter after the clock
tree: 29.7 ps, the gap between the top's own mean clock arrival and the
whole block's that run 18 measured, and 10 ps for routing, so that the
top's repair sees the budget that flat timing counts. Both levels pass
sign-off in both modes (SIGNOFF PASS prach_lane, 27 passed; SIGNOFF PASS
prach_top, 29 passed), flat timing passes in both modes at both corners
(func setup +14.1 ps at SS, between registers in the transform; `fmt_ready`
into `fmt_data[6]` +24.0 ps against -12.0 ps in run 18), and every step of
the command passed (`signoff: every step passed`, 3 h 37 min).
`signoff/pending` is empty. Release 1.0 stays commit `6fa0474` until a
clean `make signoff` of a later commit gives the same; the table gives
both runs.

## Targets and results

Slack is at SS (0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty, and
hold at FF (0.77 V, 0 C). Figures before routing use estimated wires. The
SRAM timing is the kit's typical-only estimate, so every timing figure that
involves an SRAM is an estimate too. "Flow" marks a figure of the flow's
own report, and "measured" one of the project's scripts, on sign-off's
parasitics where timing is concerned (`make signoff` runs both).

| Target | Limit | Run 18, commit `6fa0474` | Run 19, commit `a888908` | Met in run 19 |
|---|---|---|---|---|
| Sign-off, lane partition | SIGNOFF PASS | SIGNOFF PASS prach_lane, 27 passed | SIGNOFF PASS prach_lane, 27 passed | yes |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS prach_top, 29 passed | SIGNOFF PASS prach_top, 29 passed | yes |
| Core clock, routed partition | slack at least 0 | setup +12.1 ps, hold +1.86 ps (sign-off) | setup +12.1 ps, hold +1.86 ps (sign-off) | yes |
| Core clock, routed top | slack at least 0 | setup +8.5 ps, hold +3.11 ps (sign-off) | setup +14.1 ps, hold +3.34 ps (sign-off) | yes |
| Core clock, placed | WNS at least -50 ps | -6.8 ps partition, -4.0 ps top (flow) | -6.8 ps partition, -4.0 ps top (flow) | yes |
| Transform turnaround | at most 2,500 cycles | 2,263 cycles (bench `workload`, sign-off) | 2,263 cycles | yes |
| Lane samples dropped | 0 | 0 (bench `workload`, sign-off) | 0 | yes |
| Occasion latency | recorded | 17,090 cycles (bench `workload`, sign-off) | 17,090 cycles |  |
| Mutants caught | 85% of all, 70% of control | 30 of 30 and 18 of 20 at the top, 29 of 30 and 18 of 20 in the partition (sign-off) | 30 of 30 and 18 of 20 at the top, 29 of 30 and 18 of 20 in the partition | yes |
| Line and branch coverage | 90% | 98.9% and 98.1% at the top, 99.5% and 98.7% in the partition (sign-off) | 98.9% and 98.1% at the top, 99.5% and 98.7% in the partition | yes |
| Utilization, partition | 58% at start | 58.5% floorplan, 61.7% placed (flow), 65.0% routed (measured) | 65.0% routed (measured) |  |
| Utilization, top | 54% at start | 54.5% floorplan, 54.9% placed (flow), 55.2% routed (measured) | 55.2% routed (measured) |  |
| SLVT share | at most 35% | 5.0% partition, 3.8% top (measured) | 5.0% partition, 3.9% top (measured) | yes |
| Channels between partitions | at most 12 um | 11.99 um (measured) | 11.99 um (measured) | yes |
| Core insertion, top registers | at most 350 ps | 284.3 to 335.0 ps at SS (measured) | 284.3 to 336.2 ps at SS (measured) | yes |
| Core insertion, partition registers | at most 595 ps | 320.3 to 343.7 ps at SS (measured) | 320.4 to 343.5 ps at SS (measured) | yes |
| Skew outside the schedule | at most 100 ps | 59.4 ps at SS (measured) | 59.2 ps at SS (measured) | yes |
| Scheduled offsets | within 20 ps, none over 150 ps | NCO group 32.5 ps at SS and 20.5 ps at FF against 34 and 23 ps written (measured) | 32.5 ps at SS and 20.5 ps at FF against 34 and 23 ps (measured) | yes |
| Flat timing across the hierarchy | slack at least 0 | func: setup -12.0 ps at SS, hold +2.2 ps at FF; shift: setup +5,989.8 ps at SS, hold +3.1 ps at FF (measured) | func: setup +14.1 ps at SS, hold +2.2 ps at FF; shift: setup +5,989.5 ps at SS, hold +3.3 ps at FF (measured) | yes |
| Hold buffers | under 8% of cell area | 0.73% partition, 2.46% top (measured) | 0.73% partition, 2.46% top (measured) | yes |
| Static IR drop | 1.4% top, 0.5% partition | 1.03% VDD and 1.07% VSS at the top, 0.13% and 0.14% in the partition (sign-off) | 1.03% VDD and 1.07% VSS at the top, 0.13% and 0.14% in the partition (sign-off) | yes |
| Power (workload, TT) | recorded | 13.03 mW a partition, 125.76 mW an instance (sign-off) | 13.03 mW a partition, 125.76 mW an instance (sign-off) |  |
| Scan chains flushed | every chain | all 4 of the partition and all 20 of the top, routed netlists (scan shift) | all 4 and all 20, routed netlists (scan shift) | yes |
| Hand-off views | built and read back | both levels built, read back, seven planted faults caught, top model compared (`views` step) | built, read back, seven planted faults caught, top model compared (`views` step) | yes |
| Cells at synthesis | about 121,000 planned | 40,087 a partition and 38,384 of the top's own, 198,732 in all (sign-off) | 40,087 a partition and 38,384 of the top's own (sign-off) | 64% over the plan |

The RTL is frozen at commit `5a09203` (run record "RTL freeze"). Runs 12
and 13, the earlier signed-off databases of each level, and runs 14 to 17,
the first builds of the present clock trees, are recorded in `runs/` with
their own figures. Clean-clone CI runs with an empty HOME: commit
`6fa0474` passed 16 of 16 steps in 26 min 24 s while run 18's partition
flow loaded the machine, commit `32513db` 16 of 16 in 36 min 8 s on an
otherwise idle machine, commit `018a983`, the last that changes code or
constraints, 16 of 16 in 31 min 10 s (a trial of the top's sign-off on 14
jobs shared its last nine minutes), and commit `4a1ab7d` 16 of 16 in
27 min 39 s on an otherwise idle machine.

## What is closed and what is open

Closed:

- specification, interface, design review and integration notes in `doc/`,
  with the delivered skew schedule and the achieved offsets of run 18
  (`doc/skew_schedule.rst`, generated by `make skew-schedule-doc`)
- bit-accurate reference model with its own check against floating point
- the whole RTL at two carriers per lane (ten SRAMs), frozen since commit
  `5a09203`; the top bench's workload, `reset_lane` and `strobe_reject` pass
  at one and three carriers per lane as well (`make carrier-range`, in CI)
- the testbench: twelve runs, all passing in run 18's sign-off
- constraints for both levels and both modes, held by `signoff run --early`
  in CI
- one core clock window across the hierarchy: cloned clock gates in the
  partition, a trunk and H-tree to the four partition pins, and a root delay
  in front of the top's own tree, 59.4 ps against 100 ps with every
  insertion limit met (run 18)
- scan chains stitched by location at both levels and flushed through the
  routed netlists in simulation
- the scripted ECO stage, with a settings file per block; the top's ECO
  swaps drivers to SLVT in place for slew, which cleared run 16's one slew
  miss
- both levels routed to GDS with SIGNOFF PASS in both modes from one clean
  `make signoff` (run 18)
- the hand-off views of both levels, built from the release databases and
  read back by `make signoff`
- `make signoff` as one command from a clean checkout, its steps side by
  side within 15 threads (run 18: 5 h 28 min)
- flat timing across the hierarchy in both modes at both corners (run 19:
  func setup +14.1 ps at SS, `fmt_ready` into `fmt_data[6]` +24.0 ps), once
  the top's flow timed `fmt_ready` from the whole block's mean clock
  arrival; `signoff/pending` is empty
- the measurements' bad-input cases, the clock case strengthened, all
  caught in run 19's `make signoff`
- the partition's constraints at one carrier per lane, where
  `cfg_enable` is a single bit: `make carrier-outline` now gives the
  outline at one and three carriers without a scratch copy (run record
  "Run 19")

Open:

- a clean `make signoff` (empty build folder) of a commit with the
  formatter margin: run 19 reused run 18's build folder, so release 1.0
  stays commit `6fa0474`; a clean run of this design took 5 h 28 min
  (run 18)
- `make signoff`'s newer schedule (measurements three sessions at a time,
  the top's sign-off on 14 jobs) has not run as a whole; each part was run
  and timed by hand (15 and 40 minutes, against 31 and 60), which adds up
  to about 4 h 50 min for the whole (run record "Run 19")
- CI takes 26 to 36 minutes against an aim of 20 (the four runs above)
- the ECO's slew step judges the worst pin of each net, so it reports
  `unrepaired slew` on nets that sign-off passes: in run 19 a tie cell's net
  (697.9 ps) and the nets from the `scan_in` port buffers to the
  partitions' `scan_in` pins (up to 536.7 ps), while sign-off's electrical
  group passed all 13 items, worst pin 291.3 ps against 320 ps; why
  sign-off does not hold those pins was not read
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
| `make abstract-lane` | the partition's LEF, Liberty at SS, TT and FF (one session a corner) and netlist from the routed database (`LANE_VIEW_STAGE=cts` takes the clock-tree database, as CI does, so that the top can be placed without routing the partition) |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run --record` on each, the project's own measurements, their bad-input cases, the scan shift of the routed netlists, and the hand-off views built, read back and compared; the steps run side by side where their inputs allow, within 15 threads, and `build/signoff_run.log` gets a line per step (start, end, status); it takes hours and runs outside CI |
| `make views`, `make views-check` | the hand-off views of both levels in `build/views/` from the routed databases, and their read-back in the tool that takes each; `make views-check-bad` must catch seven planted faults, and `make views-compare` sets the top's SS model against the routed top's timing at its ports |
| `make carrier-range`, `make carrier-outline` | the top bench's workload, `reset_lane` and `strobe_reject` at one and three carriers per lane, and the floorplan outline of both levels at one and three carriers from synthesized netlists |
| `make skew-schedule-doc` | `doc/skew_schedule.rst`, the delivered schedule with the achieved offsets of a measurement run (`MEASURE_RUN` names the run) |
| `make pictures` | the pictures of the top by unit, of its core clock tree, and of the partition by unit, in `runs/pictures/` |
| `make power-sources` | regenerates the top's feed points for sign-off's IR drop from its floorplan |
| `make xcheck` | the four-state reset check in Icarus |

Every stage writes its database under `build/flow/BLOCK/` and reruns only
when the content of its inputs changes.
