# Milkfish-PRACH

Milkfish-PRACH is the PRACH front end of a multi-band radio unit, built in
ASAP7 with a 1.0 GHz core clock. It takes four receive streams of 16-bit I/Q
at 122.88 MS/s, extracts two PRACH carriers from each stream with a polyphase
filter bank, carrier rotation, NCO and half-band decimator in a lane
partition, accumulates the repeated symbols of every occasion in one SRAM per
carrier, transforms each occasion with one shared 256-point FFT and sends 139
bins per occasion to the fronthaul formatter. AHB-Lite sets the carriers, and
a symbol strobe starts occasions.

![prach_top routed, with the four partitions along the south edge and the ten SRAMs along the north](runs/pictures/prach_top_final.png)

Both levels are routed, streamed to GDS and pass their full sign-off runs
in both modes: the lane partition with SIGNOFF PASS, 26 passed (run 12), and
the top, rebuilt on the partition's final views with every SRAM under two
M7 strap pairs, with SIGNOFF PASS, 29 passed (run 13). Two targets of the
specification that the project's own scripts measure are still missed, each
a row in `signoff/pending`: the partitions' registers land later than the
plan's 100 ps window after the top's registers, and flat timing across the
hierarchy misses at the formatter ports and on one path into a partition's
NCO (FF hold -1.3 ps), which the top's sign-off, timing the partition
through its views, does not see. With those rows open the design is not
ready for release.
`signoff` is the sign-off command this project needs; only its SIGNOFF PASS
counts as signed off.

## Targets and results

Slack is at SS (0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty.
Figures before routing use estimated wires. The SRAM timing is the kit's
typical-only estimate, so every timing figure that involves an SRAM is an
estimate too.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, routed lane partition | slack at least 0 | setup +8.5 ps, hold +2.85 ps (FF), SIGNOFF PASS | sign-off, run 12 |
| Core clock, routed top | slack at least 0 | setup +10.8 ps, hold +2.06 ps (FF), SIGNOFF PASS | sign-off, run 13 |
| Core clock, placed, lane partition | WNS at least -50 ps | -6.8 ps (TNS -63 ps) | run 09, as run 02 |
| Core clock, placed, top | WNS at least -50 ps | -21.7 ps (TNS -147.0 ps); -4.0 ps in run 11 | run 13 |
| Transform turnaround | at most 2,500 cycles | 2,263 cycles | bench `workload`, sign-off run 09 |
| Lane samples dropped | 0 | 0 | bench `workload`, sign-off run 09 |
| Occasion latency | recorded | 17,090 cycles | bench `workload`, sign-off run 09 |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 18 of 20 | CI and sign-off, run 09 |
| Line and branch coverage | 90% | 98.9% lines, 98.1% branches | sign-off coverage, run 09 |
| Utilization, partition | 58% at start | 58.5% floorplan, 61.7% placed, 64.7% routed | run 09 |
| Utilization, top | 54% at start | 54.5% floorplan, 54.9% placed, 55.2% routed | run 13 |
| SLVT share | at most 35% | 5.0% partition, 3.6% top (routed) | own script, runs 12, 13 |
| Channels between partitions | at most 12 um | 11.99 um | own script, run 13 |
| Core insertion, top registers | at most 350 ps | 257.1 ps (200.6 to 257.1 ps) | own script, run 13 |
| Core insertion, partition registers | at most 595 ps | 445.4 ps (339.4 to 445.4 ps) | own script, run 13 |
| Partition's own tree | near 200 ps (plan) | 211 ps latency, 45 ps skew | sign-off, run 09 |
| Skew outside the schedule | at most 100 ps | 244.8 ps, missed (partitions late) | own script, run 13 |
| Flat timing across the hierarchy | slack at least 0 | func SS setup -104.0 ps and func FF hold -7.0 ps at the formatter ports; between registers setup +14.2 ps and FF hold -1.3 ps (one NCO path, both modes) | own script, run 13 |
| Scheduled offsets | within 20 ps, none over 150 ps | NCO group 35.6 ps SS (34 written), 25.6 ps FF (23 written), measured on the partition; the top has no group | own script, runs 12, 13 |
| Hold buffers | under 8% of cell area | 0.87% partition, 2.42% top | own script, runs 12, 13 |
| Static IR drop | 1.4% top, 0.5% partition | 0.12% partition, 1.03% VDD and 1.06% VSS top | sign-off, runs 12, 13 |
| Partition power (workload) | counted at the top | 12.96 mW | sign-off, runs 09, 12 |
| Cells | about 121,000 planned | 198,746 at synthesis (40,087 a partition, 38,398 top) | run 01 |

The figures come from the runs recorded in `runs/`. The RTL is frozen at
commit `5a09203` (run record `r08_rtl_freeze`). The partition was rebuilt
from its routed database of run 09 with the ECO stage of commit `807d353`
(run 12); its earlier stages are those of run 09, whose flow differs from
the committed one only in a setting that the ECO alone reads and in repair
options that the partition does not set, so that a clean build issues the
same commands. The top was
built from its floorplan on the flow of commit `76a2ae5` (run 13). The last
clean-clone CI run with an empty HOME, of commit `189927b`, passed 11 of 11
steps in 32 min 51 s; later commits change only documents.

## What is closed and what is open

Closed:

- specification, interface, design review and integration notes in `doc/`
- bit-accurate reference model with its own check against floating point
- the whole RTL at two carriers per lane (ten SRAMs), elaborating at one and
  three, frozen since commit `5a09203`
- the testbench: twelve runs, all passing, 30 of 30 and 18 of 20 mutants
  caught, 98.9% of lines and 98.1% of branches covered; the crossing FIFO's
  overflow is driven from the ports
- constraints for both levels and both modes, held by `signoff run --early` at every landing
- scan chains stitched by location at both levels, all 20 flushed through
  the routed netlists by the scan shift simulation (runs 12 and 13)
- the lane partition from RTL to GDS with SLVT clock trees and the scripted
  ECO stage, with SIGNOFF PASS in both modes (run 12)
- the top from RTL to GDS on the partition's final views, with no overflow
  and no router violation, and its full sign-off run in both modes
  (run 13): SIGNOFF PASS, 29 passed
- the scheduled offsets, now measured at the level that holds each group
- the project's measurements and their bad-input cases, run on both routed
  databases (run 13)

Open (the first two are the rows of `signoff/pending`):

- the partitions' registers land 82 to 188 ps after the top's latest
  register (skew outside the schedule 244.8 ps against 100 ps); four trees
  missed this, because the far partitions lie 280 um from the `core_clk`
  port and each repeated stage of the branch costs 35 to 55 ps
- flat timing across the hierarchy: at the formatter ports -104.0 ps setup
  at SS and -7.0 ps hold at FF, because in the flat netlist the mean core
  arrival that the port budgets count from takes in the partitions' late
  registers; between registers, one path from the top's NCO-word register
  into a partition's NCO phase register misses hold at FF by 1.3 ps, which
  the partition's Liberty view does not show
- `make signoff` has not been run from a clean checkout as one command:
  adding up the stage times of runs 09, 12 and 13 it takes about seven hours
  here (partition and top flows, two sign-off runs, the measurements, their
  bad-input cases and the scan shift); its steps were run by their own
  targets, as the run records say
- the partition at three carriers per lane is synthesized but not placed,
  and the top bench's cases are written for two carriers per lane
- the measured size is 64% above the plan's estimate at two carriers per lane (run 01)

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
| `make ci` | the test command that CI runs: lock, design, bench, coverage and mutants through `signoff`, the four-state reset check, the model's self-check, the partition flow through global placement with its checks, the floorplan and scan check, and `signoff run --early` on both levels |
| `make place-lane`, `make place-top` | the flow through detailed placement |
| `make cts-lane`, `make cts-top` | the clock trees |
| `make gds-lane`, `make gds-top` | each level through post-tree repair, global and detailed routing, the ECO stage, fill, the final database and GDS |
| `make abstract-lane` | the partition's LEF, Liberty at SS, TT and FF (one session a corner) and netlist from the routed database (`LANE_VIEW_STAGE=cts` takes the clock-tree database, as CI does, so that the top can be placed without routing the partition) |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, the project's own measurements (`make measure`), their bad-input cases (`make measure-bad-cases`) and the scan shift of the routed netlists (`make scan-shift`); it takes hours and runs outside CI |
| `make power-sources` | regenerates the top's feed points for sign-off's IR drop from its floorplan |
| `make xcheck` | the four-state reset check in Icarus |

Every stage writes its database under `build/flow/BLOCK/` and reruns only
when the content of its inputs changes.
