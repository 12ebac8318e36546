# Milkfish-PRACH

Milkfish-PRACH is the PRACH front end of a multi-band radio unit, built in
ASAP7 with a 1.0 GHz core clock. It takes four receive streams of 16-bit I/Q
at 122.88 MS/s, extracts two PRACH carriers from each stream with a polyphase
filter bank, carrier rotation, NCO and half-band decimator in a lane
partition, accumulates the repeated symbols of every occasion in one SRAM per
carrier, transforms each occasion with one shared 256-point FFT and sends 139
bins per occasion to the fronthaul formatter. AHB-Lite sets the carriers, and
a symbol strobe starts occasions.

![prach_top by unit, run 25: the four lane partitions along the south edge, the ten SRAMs along the north, the transform and formatter output under them](runs/pictures/prach_top_units.png)

## Release 1.2

Release 1.2 is commit `f287d3b`, and it is not signed off. Its release run
is run 25, one `make signoff` of that commit from a clean clone, with
`build/` linked to an empty folder and an empty HOME, from 15:18:43 to
17:55:38 on 2026-12-22 (2 h 37 min, run record "Runs 23 to 25"). The
partition passes (SIGNOFF PASS prach_lane, 27 passed). The top fails one
group, SIGNOFF FAIL prach_top with 28 passed and electrical failed, on a
single pin: `u_lane0/sts_lane_reset` carries 27.44 fF at SS against the
25.52 fF that its view allows, the 10 fF budget plus 15.52 fF of the
partition's own wire to the pin. The flat read of the measurements fails
on the same net and, by 0.2 fF, on `car_data[27]`. Every other step of the
run passed. Both items stand in `signoff/pending` with their figures.

Release 1.2 closes the partition boundary electrically. Each partition pin
has a slew or load budget (specification, "Pin electrical budgets"): 40 ps
at the `cfg_*` pins, 60 ps at the clock pins, 250 ps at `core_rst_n`,
300 ps at the other inputs and 10 fF on each output. The partition's SDC
states them, its Liberty views carry them, the top's repair and sign-off
hold them through the views, and flat timing reads every pin against them.
In run 20 the same flat read found 301 partition pins over these budgets at
SS, the worst input `cfg_nco_word[36]` at 367.6 ps and the worst output
`sts_lane_reset[0]` at 25.7 fF of the top's load. In run 25 the worst input
is `cfg_nco_word[47]` at 29.9 ps against 40 ps, and two outputs remain.

After run 25, the top's ECO gained a load step: a partition output over its
view's limit on the routed database gets a buffer at the pin (`e46e90f`),
and from `ca8ba42` so does one within 10% of it where its setup slack holds
10 ps. The first form was tried on run 25's routed top in a scratch folder
only (see "Open"); the second has not been through a run.

Releases 1.0 (commit `6fa0474`, run 18) and 1.1 (commit `4a8f6d7`, run 20,
signed off) are recorded in run records "Runs 16 to 18" and "Run 20".

## Targets and results

Slack is at SS (0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty, and
hold at FF (0.77 V, 0 C). Figures before routing use estimated wires. The
SRAM timing is the kit's typical-only estimate, so every timing figure that
involves an SRAM is an estimate too. "Flow" marks a figure of the flow's
own report, and "measured" one of the project's scripts, on sign-off's
parasitics where timing is concerned (`make signoff` runs both). Every
figure comes from run 25.

| Target | Limit | Run 25, commit `f287d3b` | Met |
|---|---|---|---|
| Sign-off, lane partition | SIGNOFF PASS | SIGNOFF PASS prach_lane, 27 passed | yes |
| Sign-off, top | SIGNOFF PASS | SIGNOFF FAIL prach_top, 28 passed, electrical failed on one pin (27.44 fF against 25.52 fF) | no |
| Core clock, routed partition | slack at least 0 | setup +12.1 ps, hold +1.86 ps (sign-off) | yes |
| Core clock, routed top | slack at least 0 | setup +6.0 ps, hold +3.75 ps (sign-off) | yes |
| Core clock, placed | WNS at least -50 ps | -6.8 ps partition, -5.4 ps top (flow) | yes |
| Transform turnaround | at most 2,500 cycles | 2,263 cycles (bench `workload`, sign-off) | yes |
| Lane samples dropped | 0 | 0 (bench `workload`, sign-off) | yes |
| Occasion latency | recorded | 17,090 cycles (bench `workload`, sign-off) |  |
| Mutants caught | 85% of all, 70% of control | 30 of 30 and 18 of 20 at the top, 29 of 30 and 18 of 20 in the partition (sign-off) | yes |
| Line and branch coverage | 90% | 98.9% and 98.1% at the top, 99.5% and 98.7% in the partition (sign-off) | yes |
| Utilization, partition | 58% at start | 58.5% floorplan, 61.7% placed (flow), 65.0% routed (measured) |  |
| Utilization, top | 54% at start | 54.5% floorplan, 54.9% placed (flow), 55.3% routed (measured) |  |
| SLVT share | at most 35% | 5.0% partition, 3.7% top (measured) | yes |
| Channels between partitions | at most 12 um | 11.99 um (measured) | yes |
| Core insertion, top registers | at most 350 ps | 287.5 to 344.4 ps at SS (measured) | yes |
| Core insertion, partition registers | at most 595 ps | 320.0 to 342.2 ps at SS (measured) | yes |
| Skew outside the schedule | at most 100 ps | 56.9 ps at SS (measured) | yes |
| Scheduled offsets | within 20 ps, none over 150 ps | NCO group 32.5 ps at SS and 20.5 ps at FF against 34 and 23 ps written (measured) | yes |
| Flat timing across the hierarchy | slack at least 0 | func: setup +6.0 ps at SS, hold +2.2 ps at FF; shift: setup +5,989.9 ps at SS, hold +3.7 ps at FF (measured) | yes |
| Flat electrical read | no pin over its limit | 1 slew violation at SS (`_42130_/B`, 322.8 ps against 320 ps, behind `sts_lane_reset[0]`); 10 partition pins over their budgets at SS and 11 at FF in each mode (measured) | no |
| Partition pin budgets at the top | every pin within its view's limit | every input; every output but `u_lane0/sts_lane_reset` (sign-off) | no |
| Hold buffers | under 8% of cell area | 0.73% partition, 2.29% top (measured) | yes |
| Static IR drop | 1.4% top, 0.5% partition | 1.04% VDD and 1.07% VSS at the top, 0.13% and 0.14% in the partition (sign-off) | yes |
| Power (workload, TT) | recorded | 13.03 mW a partition, 125.95 mW an instance (sign-off) |  |
| Scan chains flushed | every chain | all 4 of the partition and all 20 of the top, routed netlists (scan shift) | yes |
| Hand-off views | built and read back | both levels built with their pin limits, read back, seven planted faults caught, top model compared (`views` step) | yes |
| Cells at synthesis | 198,746 planned in the specification: run 01's count at two carriers per lane, which replaced the statement of work's estimate of about 121,000 (run record "Run 01") | 40,087 a partition and 38,384 of the top's own, 198,732 in all (sign-off) | yes; 64% over the statement of work's estimate |

The flat electrical read in this table is run 25's, made by commit
`f287d3b`'s script, which held each output to its budget without the
partition's own wire; commit `eeee34e` holds it to the view's figure as
sign-off does, and on run 25's data at SS in `func` it lists two pins,
`sts_lane_reset[0]` at 27.4 fF against 25.5 fF and `car_data[27]` at
12.2 fF against 12.0 fF. Its one Liberty slew violation is on the
`sts_lane_reset[0]` net.

The RTL is frozen at commit `5a09203` (run record "RTL freeze"). Earlier
runs are recorded in `runs/` with their own figures. Clean-clone CI with an
empty HOME: commit `e46e90f` passed 17 of 17 steps in 11 min 4 s, beside a
four-thread trial on the same machine.

## What is closed and what is open

Closed:

- specification, interface, design review and integration notes in `doc/`,
  with the delivered skew schedule and the achieved offsets of run 25
  (`doc/skew_schedule.rst`, generated by `make skew-schedule-doc`)
- bit-accurate reference model with its own check against floating point
- the whole RTL at two carriers per lane (ten SRAMs), frozen since commit
  `5a09203`; the top bench's workload, `reset_lane` and `strobe_reject` pass
  at one and three carriers per lane as well (`make carrier-range`, in CI)
- the testbench: twelve runs, all passing in run 25's sign-off
- constraints for both levels and both modes, held by `signoff run --early`
  in CI; the partition's also read at one carrier per lane, where
  `cfg_enable` is a single bit (`make carrier-outline`)
- one core clock window across the hierarchy, 56.9 ps against 100 ps with
  every insertion limit met (run 25)
- scan chains stitched by location at both levels and flushed through the
  routed netlists in simulation
- the scripted ECO stage, with a settings file per block; the top's ECO
  swaps drivers to SLVT in place for slew
- electrical budgets at every partition pin, held on both sides and in the
  views of both levels, with the top's own port limits in its hand-off
  views; every partition input within its budget in run 25
- a flat electrical read (Liberty and SDC slew, capacitance and fanout
  limits, and every partition pin against its view) in the flat timing
  sessions, with a bad-input case that fails
- `make signoff` as one command from a clean checkout, its steps side by
  side within 15 threads (2 h 37 min in run 25)
- CI within its 20-minute aim: 11 min 4 s on `e46e90f`, whose longest
  chain is the partition's floorplan (88 s), its views (17 s) and the
  top's placement (491 s), with the top's function sign-off (448 s) beside
  it

Open:

- release 1.2 is not signed off: the top's sign-off fails on
  `u_lane0/sts_lane_reset` (27.44 fF against 25.52 fF), and the flat read on
  the same net and on `car_data[27]` (12.2 fF against 12.0 fF, which the
  top's sign-off passes). The ECO's load step, tried by hand on a copy of
  run 25's routed top, put one buffer at `u_lane0/sts_lane_reset` and
  cleared it, but that top's sign-off then failed `u_lane0/car_data[27]`
  at 12.27 fF against 11.97 fF, which the flow's extraction had read under
  its limit (run record "Runs 23 to 25"); `ca8ba42` buffers such pins
  within 10% of the limit as well, and has not been through a run
- the partition is timed with the BUFx4 driver at its inputs, which gives
  15 to 22 ps at the `cfg_*` pins, not at their 40 ps budget; at the
  budget its setup slack reads 8.9 ps against 12.1 ps (sta on run 20's
  partition). The same holds at `lane_clk`, whose modelled edge (22.7 ps)
  is faster than its 60 ps budget
- at a partition input the flat read takes the top's parasitics for the
  slew of the whole net, so the partition's own wire from the pin is left
  out of the slew at the cells behind it
- the ECO's slew step holds every net to an absolute 272 ps; the partition
  pins' tighter budgets are held by the top's design repair (35% in hand)
  and by sign-off, not by the ECO
- the measured size is 64% above the statement of work's estimate at two
  carriers per lane; the specification's planned size is run 01's count
  (198,746), which the design meets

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
