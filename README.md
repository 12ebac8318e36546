# Milkfish-PRACH

Milkfish-PRACH is the PRACH front end of a multi-band radio unit, built in
ASAP7 with a 1.0 GHz core clock. It takes four receive streams of 16-bit I/Q
at 122.88 MS/s, extracts two PRACH carriers from each stream with a polyphase
filter bank, carrier rotation, NCO and half-band decimator in a lane
partition, accumulates the repeated symbols of every occasion in one SRAM per
carrier, transforms each occasion with one shared 256-point FFT and sends 139
bins per occasion to the fronthaul formatter. AHB-Lite sets the carriers, and
a symbol strobe starts occasions.

![prach_top by unit: the four lane partitions along the south edge, the ten SRAMs along the north, the transform and formatter output under them](runs/pictures/prach_top_units.png)

The signed-off design is that of runs 12 and 13: the lane partition with
SIGNOFF PASS, 26 passed (run 12), and the top with SIGNOFF PASS, 29 passed
(run 13), each in both modes. It is not signed off as a block, because two
of the specification's targets that the project's own scripts measure are
missed, each a row in `signoff/pending`: the partitions' registers land
later than one 100 ps window with the top's, and flat timing across the
hierarchy misses at the formatter ports and on one path into a partition's
NCO. `signoff` is the sign-off command this project needs; only its SIGNOFF
PASS counts as signed off.

The flow on `main` now builds new core clock trees aimed at both rows
(`runs/r11_clock_window.rst`): the partition clones its clock gates, and the
top drives the partition pins by an H-tree and starts its own tree behind a
root delay. On the routed top of run 14 the window closes (53.2 ps against
100 ps, the flow's extraction), but the top's latest registers read
351.5 ps against the 350 ps insertion limit, FF hold after the ECO is
-0.4 ps, and flat timing has not been run on these trees. Run 14, the
first clean `make signoff` run (commit `a4f4d79`), built the partition with
the new tree to SIGNOFF PASS (27 passed) and had not reached the top's
sign-off when this was written, so no release has been named.

## Targets and results

Slack is at SS (0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty.
Figures before routing use estimated wires. The SRAM timing is the kit's
typical-only estimate, so every timing figure that involves an SRAM is an
estimate too.

| Target | Limit | Signed-off design (runs 12 and 13) | New trees (runs 14 and 15) |
|---|---|---|---|
| Core clock, routed lane partition | slack at least 0 | setup +8.5 ps, hold +2.85 ps (FF), SIGNOFF PASS (run 12) | setup +12.1 ps, hold +1.86 ps (FF), SIGNOFF PASS, 27 passed (run 14) |
| Core clock, routed top | slack at least 0 | setup +10.8 ps, hold +2.06 ps (FF), SIGNOFF PASS (run 13) | setup +16.7 ps, hold -0.4 ps (FF) after the ECO, flow's extraction (run 14); sign-off not run |
| Core clock, placed, lane partition | WNS at least -50 ps | -6.8 ps (run 09, as run 02) | -6.8 ps (run 14) |
| Core clock, placed, top | WNS at least -50 ps | -21.7 ps (run 13) | -4.0 ps (run 14) |
| Transform turnaround | at most 2,500 cycles | 2,263 cycles (bench `workload`, sign-off run 09) | 2,263 at one carrier a lane, 2,256 at three (`make carrier-range`) |
| Lane samples dropped | 0 | 0 (bench `workload`, sign-off run 09) | 0 at one and three carriers |
| Occasion latency | recorded | 17,090 cycles (bench `workload`, sign-off run 09) | |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 18 of 20 (CI and sign-off, run 09) | |
| Line and branch coverage | 90% | 98.9% lines, 98.1% branches (run 09) | |
| Utilization, partition | 58% at start | 58.5% floorplan, 61.7% placed, 64.7% routed (run 09) | 58.5% floorplan, 61.7% placed (run 14) |
| Utilization, top | 54% at start | 54.5% floorplan, 54.9% placed, 55.2% routed (run 13) | 54.5% floorplan, 54.9% placed (run 14) |
| SLVT share | at most 35% | 5.0% partition, 3.6% top, routed (runs 12, 13) | 4.7% partition (run 14) |
| Channels between partitions | at most 12 um | 11.99 um (run 13) | same floorplan |
| Core insertion, top registers | at most 350 ps | 257.1 ps (run 13) | 351.5 ps routed, missed by 1.5 ps (run 14, flow's extraction) |
| Core insertion, partition registers | at most 595 ps | 445.4 ps (run 13) | 342.9 ps (run 14, routed) |
| Partition's own tree, outside the schedule | short enough for the window | 179.5 to 196.9 ps from the pin's loads (run 12); sign-off latency 211 ps, skew 45 ps | 138.3 to 156.7 ps (run 14); sign-off latency 171.5 ps, skew 42.7 ps |
| Skew outside the schedule | at most 100 ps | 244.8 ps, missed (run 13); 194.1 ps with the corrected partition figure | 53.2 ps routed (run 14, flow's extraction); 49.3 ps at global route |
| Flat timing across the hierarchy | slack at least 0 | func SS setup -104.0 ps and func FF hold -7.0 ps at the formatter ports; between registers setup +14.2 ps and FF hold -1.3 ps (run 13) | not run |
| Scheduled offsets | within 20 ps, none over 150 ps | NCO group 35.6 ps SS (34 written), 25.6 ps FF (23 written) (run 12) | 32.5 ps SS, 20.5 ps FF (run 14) |
| Hold buffers | under 8% of cell area | 0.87% partition, 2.42% top (runs 12, 13) | 0.73% partition (run 14), top not routed |
| Static IR drop | 1.4% top, 0.5% partition | 0.12% partition, 1.03% VDD and 1.06% VSS top (runs 12, 13) | 0.138% partition (run 14) |
| Partition power (workload) | counted at the top | 12.96 mW (runs 09, 12) | 13.03 mW (run 14); the top's configuration still counts 12.96 mW |
| Cells | about 121,000 planned | 198,746 at synthesis (run 01) | |

The figures come from the runs recorded in `runs/`. The RTL is frozen at
commit `5a09203` (run record `r08_rtl_freeze`). Run 12 is the partition
rebuilt from its routed database of run 09 with the ECO stage of commit
`807d353`, and run 13 the top built from its floorplan on the flow of
commit `76a2ae5`; their databases are the signed-off ones. Runs 14 and 15
use the clock trees of commit `a4f4d79`: run 14 is the clean `make signoff`
run of that commit, and run 15 its top tree built on run 13's placed top in
a scratch folder. The last clean-clone CI run with an empty HOME, of commit
`4084ee5`, passed 16 of 16 steps in 31 min 35 s while run 14 loaded the
machine; later commits change documents and the partition step's thread
count in `make signoff`, which CI does not run.

## What is closed and what is open

Closed:

- specification, interface, design review and integration notes in `doc/`,
  with the delivered skew schedule and its achieved offsets
  (`doc/skew_schedule.rst`, generated by `make skew-schedule-doc`)
- bit-accurate reference model with its own check against floating point
- the whole RTL at two carriers per lane (ten SRAMs), frozen since commit
  `5a09203`; the top bench's workload, `reset_lane` and `strobe_reject` pass
  at one and three carriers per lane as well (`make carrier-range`, in CI)
- the testbench: twelve runs, all passing, 30 of 30 and 18 of 20 mutants
  caught, 98.9% of lines and 98.1% of branches covered
- constraints for both levels and both modes, held by `signoff run --early`
  in CI
- scan chains stitched by location at both levels, flushed through the routed
  netlists by the scan shift simulation (runs 12, 13 and the partition of
  run 14)
- both levels routed to GDS with SIGNOFF PASS in both modes (runs 12 and 13),
  and the partition again with its new tree from a clean `make signoff`
  (run 14: SIGNOFF PASS, 27 passed; latency 171.5 ps against 211 ps)
- the scripted ECO stage, with a settings file per block; the top's ECO holds
  paths into the partitions at 6 ps, because the partition's Liberty view
  reads hold 3.4 ps better than flat timing
- the hand-off views of both levels from the routed databases, each read back
  in the tool that takes it (`make views`, `make views-check`)
- `make signoff` runs its steps side by side within 15 threads

Open (the first two are the rows of `signoff/pending`):

- one core clock window: 194.1 ps on the routed top of run 13 against
  100 ps (244.8 ps before the partition's figure was corrected). The new
  trees read 49.3 ps with the partition routed and the top at global route
  (run 14); routed, 53.2 ps, but the top's latest registers read 351.5 ps
  against the 350 ps limit (flow's extraction, sign-off not run)
- flat timing across the hierarchy, last run on run 13: at the formatter
  ports -104.0 ps setup at SS and -7.0 ps hold at FF, because the flat mean
  arrival sat among the partitions' late registers, and one path into a
  partition's NCO at -1.3 ps hold at FF, which the top's new ECO margin
  reads +11.5 ps on run 13's routed top (scratch run, not rebuilt)
- the clean `make signoff` run of commit `a4f4d79` (run 14) passed its
  partition flow, scan shift and sign-off and had not finished the top when
  this was written; release 1.0 waits for one that ends with both levels
  signed off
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
| `doc/` | specification, interface, design review |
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
| `make signoff` | both levels from a clean checkout to GDS, `signoff run --record` on each, the project's own measurements, their bad-input cases and the scan shift of the routed netlists; the steps run side by side where their inputs allow, within 15 threads, and `build/signoff_run.log` gets a line per step (start, end, status); it takes hours and runs outside CI |
| `make views`, `make views-check` | the hand-off views of both levels in `build/views/` from the routed databases, and their read-back in the tool that takes each; `make views-check-bad` must catch seven planted faults, and `make views-compare` sets the top's SS model against the routed top's timing at its ports |
| `make carrier-range`, `make carrier-outline` | the top bench's workload, `reset_lane` and `strobe_reject` at one and three carriers per lane, and the floorplan outline of both levels at one and three carriers from synthesized netlists |
| `make skew-schedule-doc` | `doc/skew_schedule.rst`, the delivered schedule with the achieved offsets of a measurement run (`MEASURE_RUN` names the run) |
| `make pictures` | the pictures of the top by unit, of its core clock tree, and of the partition by unit, in `runs/pictures/` |
| `make power-sources` | regenerates the top's feed points for sign-off's IR drop from its floorplan |
| `make xcheck` | the four-state reset check in Icarus |

Every stage writes its database under `build/flow/BLOCK/` and reruns only
when the content of its inputs changes.
