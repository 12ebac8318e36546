# Milkfish-PRACH

Milkfish-PRACH is the PRACH front end of a multi-band radio unit, built in
ASAP7 with a 1.0 GHz core clock. It takes four receive streams of 16-bit I/Q
at 122.88 MS/s, extracts two PRACH carriers from each stream with a polyphase
filter bank, carrier rotation, NCO and half-band decimator in a lane
partition, accumulates the repeated symbols of every occasion in one SRAM per
carrier, transforms each occasion with one shared 256-point FFT and sends 139
bins per occasion to the fronthaul formatter. AHB-Lite sets the carriers, and
a symbol strobe starts occasions.

![prach_top by unit, run 26: the four lane partitions along the south edge, the ten SRAMs along the north, the transform and formatter output under them](runs/pictures/prach_top_units.png)

## Release 1.4, not signed off

Release 1.4 is to be commit `3fdefdb`, a new implementation of both levels.
Its RTL carries release 1.3's STATUS bit 8 and gates each SRAM's clock with
its access, and it mends two defects found in simulation: a read in flight
as the core entered reset could return zero, and at three carriers per lane
the third carrier's first sample after a change of channel index could mix
the old one. Each mend has a test in the top bench that fails on the RTL
before it (`reset_core_read` in `make extra-runs`, `retune_sweep` in
`make carrier-range`, both in CI). The partition also registers the NCO
words at its pins, which its layout needed to close the phase add, and the
flow's ECO and final stages drive the partition's inputs at their budgets
once the parasitics are read (run record "Release 1.4: defect mends and
run 31").

Its release run is run 31, one `make signoff` of that commit from a clean
clone, with `build/` linked to an empty folder and an empty HOME, started
as one command at 05:01:27 on 2026-12-24. It was stopped at 09:04 so that the work could land within the session: the partition's flow, sign-off and scan shift had finished, and the top's flow had finished its ECO stage (setup +12.9 ps at SS, hold +2.8 ps at FF on the flow's extraction, no router violation) and was filling, so the top's sign-off, its scan shift, the measurements, the views and the power breakdown did not run.

The partition's sign-off failed only its locked outline: SIGNOFF FAIL
prach_lane with 26 passed, `goals` failing on `die_area_um2` (10,621 um2
against 10,360). The floorplan sizes the partition at the 58% starting
utilization that the statement of work sets, and the mends' registers took
it past the outline frozen with the RTL. Everything else passed, setup
+15.7 ps and hold +0.21 ps among it. The top was placed, clocked, routed and through its ECO stage, but its sign-off did not run. `signoff/pending` lists
what failed. Release 1.3 at `da9edfd` stays the signed-off release. The
commits after `3fdefdb` change documents, run records and CI's floorplan
check (`8dcb187`, which the larger top needed), and none of them changes
RTL, constraints, the flow or a sign-off configuration.

| Figure, run 31 | Partition | Top |
|---|---|---|
| Sign-off | SIGNOFF FAIL prach_lane, 26 passed, `goals` failed | not run |
| Die (locked limit) | 86.212 x 123.195 um, 10,621 um2 (10,360) | 395.28 x 263.52 um, 104,164 um2 (102,100), from the floorplan |
| Setup at SS, hold at FF | +15.7 ps, +0.21 ps (sign-off) | +12.9 ps, +2.8 ps (flow, extracted, after the ECO) |
| Cells at synthesis | 41,445 | 38,362 of the top's own (204,142 in all) |
| Workload power (TT) | 13.66 mW (sign-off) | not run (trial top with run 27's partitions: 100.9 mW) |
| Static IR drop | 0.12% (sign-off) | not run |
| Mutants, coverage | 29 of 30, 19 of 20 in control; lines 99.6%, branches 98.8% (sign-off) | not run in run 31; a run by hand on the mends without the NCO word register passed (two survivors in control logic) |
| Scan shift | 4 of 4 chains | not run |
| Hold buffers | 755 (flow) | 1,373 at global routing (flow) |

## Release 1.3

Release 1.3 is release 1.2 with one ECO, STATUS bit 8 (`TURNAROUND_LATE`,
interface document, "Registers"), made on release 1.2's routed top. It is
commit `da9edfd`. The commits after it add the ECO's picture target and
documents, make CI's early top sign-off wait for the partition's views
(`a851fb3`), and fold the ECO check's two checker sessions into one
procedure with the same output on a trial database (`cb1d3d0`); run 27 ran
none of them. Its release run is run 27, one `make signoff` of that
commit from a clean clone, with `build/` linked to an empty folder and an
empty HOME, as one command, from 02:58:26 to 06:05:04 on 2026-12-23
(3 h 7 min, run record "Release 1.3"). Every step of the command passed
(`signoff: every step passed`): SIGNOFF PASS prach_lane, SIGNOFF PASS
prach_top and SIGNOFF PASS prach_top_turnaround_late, the ECO's own
configuration, and every one of the project's measurements on both tops.
`signoff/pending` is empty, so release 1.3 is signed off at this commit.

Run 27 rebuilt release 1.2's levels byte for byte: the partition's and the
top's routed databases, netlists and views equal run 26's, and SIGNOFF
PASS prach_lane (27 passed) and SIGNOFF PASS prach_top (29 passed, setup
+5.9 ps, hold +3.25 ps) give run 26's figures. The ECO then ran on that
top as a step of the same command. It added 24 cells and
removed 9, moved and resized none, and rerouted 92 nets by sign-off's
count against the bound of 101 derived before the first trial: the
changed nets, the removed cone's, and 12 held nets released where the
router or DRT's checker found them in the way. Every other wire was held
as it was. SIGNOFF PASS prach_top_turnaround_late (30 passed): frozen
check (ports, pins, pin order, outline, placement, clock tree) and goals
passed, setup +5.915 ps at SS and hold +2.865 ps at FF. Flat timing of the
changed top passes in both modes at both corners with no electrical or
boundary violation (func +5.9 ps setup, +2.2 ps hold), and the scan shift
of its netlist passed all 20 chains, chain 16 at 1,633 flops. The table
below gives release 1.2's levels, which run 27 rebuilt unchanged; the
figures are run 26's and run 27's alike.

![the turnaround-late ECO's window on run 27's top: new cells blue, the wires it routed red, held wires grey](runs/pictures/prach_top_eco_turnaround.png)

## Release 1.2

Release 1.2 is commit `ca8ba42`. Its release run is run 26, one
`make signoff` of that commit from a clean clone, with `build/` linked to
an empty folder and an empty HOME, as one command, from 20:02:59 to
22:15:18 on 2026-12-22 (2 h 12 min, run record "Run 26"). Every step of
the command passed (`signoff: every step passed`). Both levels pass
sign-off in both modes, SIGNOFF PASS prach_lane with 27 passed and SIGNOFF
PASS prach_top with 29 passed, and every one of the project's own
measurements passes, flat timing with its electrical read among them.
`signoff/pending` is empty, so the block is signed off at this commit.
Every figure in the table below comes from run 26.

Release 1.2 closes the partition boundary electrically. Each partition pin
has a slew or load budget (specification, "Pin electrical budgets"): 40 ps
at the `cfg_*` pins, 60 ps at the clock pins, 250 ps at `core_rst_n`,
300 ps at the other inputs and 10 fF of the top's load on each output. The
partition's SDC states them, its Liberty views carry them (an output's
`max_capacitance` is its budget plus the pin's own capacitance in the
model), the top's repair and sign-off hold them through the views, and
flat timing reads every pin against them. Where the routed top still
leaves a partition output over its limit, or within 10% of it, the top's
ECO puts a buffer at the pin (four on `u_lane0` in run 26). Before the
budgets, a flat read of run 20 found 301 partition pins over them at SS,
the worst input `cfg_nco_word[36]` at 367.6 ps and the worst output
`sts_lane_reset[0]` at 25.7 fF of the top's load (run record "Runs 23 to
25"). In run 26 none is over or within 10% of its limit: the worst input is
`cfg_nco_word[47]` at 29.9 ps against 40 ps, the worst output
`car_data[14]` at 10.9 fF against 12.4 fF.

Run 25, a clean run of the earlier commit `f287d3b`, failed the top's
sign-off on one partition output's load; run record "Runs 23 to 25" gives
it and the trials that set the budgets. Releases 1.0 (commit `6fa0474`,
run 18) and 1.1 (commit `4a8f6d7`, run 20, signed off) are recorded in run
records "Runs 16 to 18" and "Run 20".

## Targets and results

Slack is at SS (0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty, and
hold at FF (0.77 V, 0 C). Figures before routing use estimated wires. The
SRAM timing is the kit's typical-only estimate, so every timing figure that
involves an SRAM is an estimate too. "Flow" marks a figure of the flow's
own report, and "measured" one of the project's scripts, on sign-off's
parasitics where timing is concerned (`make signoff` runs both). Every
figure comes from run 26; run 27, release 1.3's release run, rebuilt these
levels byte for byte and its sign-off gives the same figures. The ECO's own
figures are in the release 1.3 section above.

| Target | Limit | Run 26, commit `ca8ba42` | Met |
|---|---|---|---|
| Sign-off, lane partition | SIGNOFF PASS | SIGNOFF PASS prach_lane, 27 passed | yes |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS prach_top, 29 passed | yes |
| Sign-off, turnaround-late ECO (release 1.3) | SIGNOFF PASS with its frozen check and goals | run 27, commit `da9edfd`: SIGNOFF PASS prach_top_turnaround_late, 30 passed; 24 cells added, none moved or resized, 92 nets rerouted against at most 101; setup +5.9 ps, hold +2.87 ps; flat timing func +5.9 ps setup, +2.2 ps hold (measured) | yes |
| Core clock, routed partition | slack at least 0 | setup +12.1 ps, hold +1.86 ps (sign-off) | yes |
| Core clock, routed top | slack at least 0 | setup +5.9 ps, hold +3.25 ps (sign-off) | yes |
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
| Core insertion, top registers | at most 350 ps | 288.0 to 344.5 ps at SS (measured) | yes |
| Core insertion, partition registers | at most 595 ps | 319.7 to 342.5 ps at SS (measured) | yes |
| Skew outside the schedule | at most 100 ps | 56.4 ps at SS (measured) | yes |
| Scheduled offsets | within 20 ps, none over 150 ps | NCO group 32.5 ps at SS and 20.5 ps at FF against 34 and 23 ps written (measured) | yes |
| Flat timing across the hierarchy | slack at least 0 | func: setup +5.9 ps at SS, hold +2.2 ps at FF; shift: setup +5,989.9 ps at SS, hold +3.3 ps at FF (measured) | yes |
| Flat electrical read | no pin over its limit | no slew, capacitance, fanout or partition pin violation in either mode at SS or FF; worst partition input 29.9 ps against 40 ps, worst output 10.9 fF against 12.4 fF (measured) | yes |
| Partition pin budgets at the top | every pin within its view's limit | every pin, with four ECO buffers at `u_lane0` outputs (sign-off) | yes |
| Hold buffers | under 8% of cell area | 0.73% partition, 2.29% top (measured) | yes |
| Static IR drop | 1.4% top, 0.5% partition | 1.04% VDD and 1.07% VSS at the top, 0.13% and 0.14% in the partition (sign-off) | yes |
| Power (workload, TT) | recorded | 13.03 mW a partition, 125.95 mW an instance (sign-off) |  |
| Scan chains flushed | every chain | all 4 of the partition and all 20 of the top, routed netlists (scan shift) | yes |
| Hand-off views | built and read back | both levels built with their pin limits, read back, seven planted faults caught, top model compared (`views` step) | yes |
| Cells at synthesis | 198,746 planned in the specification: run 01's count at two carriers per lane, which replaced the statement of work's estimate of about 121,000 (run record "Run 01") | 40,087 a partition and 38,384 of the top's own, 198,732 in all (sign-off) | yes; 64% over the statement of work's estimate |

The RTL is frozen at commit `5a09203` (run record "RTL freeze"); release
1.3's one change was the ECO's patch, and release 1.4 carries it in `rtl/`
with the SRAM clock gates ("Changes after the freeze" in that record). Earlier
runs are recorded in `runs/` with their own figures. Clean-clone CI with an
empty HOME: commit `cb1d3d0`, the last that changes a script, passed 18
of 18 steps in 9 min 17 s on an otherwise idle machine, and commit
`a851fb3` 18 of 18 in 9 min 43 s. It makes the top's early sign-off wait for the
partition's views, which it had read without waiting: on `70b2315` it
started before they were written and failed (17 of 18). Commit `da9edfd`,
release 1.3's, passed 18 of 18 in 8 min 12 s beside run 27's partition
flow; commit `e46e90f` passed 17 of 17 steps in 11 min 4 s, and
commit `3f931a1` (the release's code, with documents after it) 17 of 17 in
8 min 45 s, each beside a four-thread ECO trial on the same machine, and
commit `6a93c09` 17 of 17 in 8 min 50 s on an otherwise idle machine, and
commit `539cfe9`, the last that changes a script (the ECO's load step
tidied, its behaviour unchanged), 17 of 17 in 10 min 1 s on an otherwise
idle machine.

## What is closed and what is open

Closed:

- specification, interface, design review and integration notes in `doc/`,
  with the delivered skew schedule and the achieved offsets of run 26
  (`doc/skew_schedule.rst`, generated by `make skew-schedule-doc`)
- bit-accurate reference model with its own check against floating point
- the whole RTL at two carriers per lane (ten SRAMs), frozen since commit
  `5a09203`; the top bench's workload, `reset_lane` and `strobe_reject` pass
  at one and three carriers per lane as well (`make carrier-range`, in CI)
- the testbench: twelve runs, all passing in run 26's sign-off, and
  `reset_core_read` and `retune_sweep` beyond them, each seen to fail on the
  RTL before its mend
- constraints for both levels and both modes, held by `signoff run --early`
  in CI; the partition's also read at one carrier per lane, where
  `cfg_enable` is a single bit (`make carrier-outline`)
- one core clock window across the hierarchy, 56.4 ps against 100 ps with
  every insertion limit met (run 26)
- scan chains stitched by location at both levels and flushed through the
  routed netlists in simulation
- the scripted ECO stage, with a settings file per block; the top's ECO
  swaps drivers to SLVT in place for slew, and buffers partition outputs
  over their load limit or within 10% of it
- electrical budgets at every partition pin, held on both sides and in the
  views of both levels, with the top's own port limits in its hand-off
  views; every partition pin within its limit in run 26, at sign-off and
  in the flat read
- a flat electrical read (Liberty and SDC slew, capacitance and fanout
  limits, and every partition pin against its view) in the flat timing
  sessions, with a bad-input case that fails
- both levels routed to GDS with SIGNOFF PASS in both modes, flat timing
  and its electrical read in both modes at both corners, every measurement
  and its bad-input cases, the scan shift and the hand-off views, all from
  one clean `make signoff` with `signoff/pending` empty (run 26, release
  1.2)
- `make signoff` as one command from a clean checkout, its steps side by
  side within about 15 threads (3 h 7 min in run 27, with the ECO)
- the turnaround-late ECO (STATUS bit 8) on release 1.2's routed top as a
  step of `make signoff`, with its own sign-off, frozen check and goals,
  scan shift and measurements (run 27, release 1.3)
- CI within its 20-minute aim: 10 min 1 s on `539cfe9`, 8 min 50 s on
  `6a93c09`, 8 min 45 s on `3f931a1` and 11 min 4 s on `e46e90f`; on
  `e46e90f` the longest chain was the partition's floorplan (88 s), its
  views (17 s) and the top's placement (491 s), with the top's function
  sign-off (448 s) beside it

Open:

- release 1.4 is not signed off. Run 31's partition fails its locked
  outline (10,621 um2 against 10,360), since the mends' registers grow it
  at the required 58% starting utilization; holding the outline would need
  about 60% at the start, which no run has tried. The top's outline (104,164 um2 against the locked 102,100) follows, since its floorplan sizes it from the partitions' area at 54%, and run 31 did not reach the top's sign-off. The power
  goal (107.0 mW) has been met only on a trial top (100.9 mW)
- the 845 hold buffers named as the top's since run 25 are one round's log
  line; the routed top of run 27 holds 1,978 (`make hold-buffer-endpoints`).
  The SRAM inputs' share (990) came from SRAMs clocked after their
  neighbours and is cut by the gates' tap; the 576 at partition inputs and
  395 at scan inputs follow from the input delays and the flow's margins
  and stay
- the written NCO offsets (43 ps at SS, 26 ps at FF) are sta estimates on
  run 27's partition, and the skew schedule document still shows run 26's
- the rotation takes each carrier's channel index when branch 2 arrives,
  about 18 cycles after the third carrier's output leaves at the lane rate.
  Frames started back to back from a FIFO backlog (after a restart) could
  bring that output past the take; this was reasoned, not simulated, and
  `retune_sweep` accepts each occasion at one of three neighbouring starts
- the driving cells that bring the 300 ps inputs to their budget run
  beyond the kit's tables and add their own load delay at the pin (115 ps
  at `lane_iq[7]` to 185 ps at `lane_iq[26]`, at SS on run 27's
  partition). The lane inputs' 3.8 ns absorb it, but `func` timing also
  reads the scan inputs' paths to SI pins at the core period: in the flow
  trial, `scan_in[1]` to `u_nco.table_index[0]` was the worst path after
  the clock tree repair (-2.0 ps) and closed at global route
- the measured size is 64% above the statement of work's estimate at two
  carriers per lane; the specification's planned size is run 01's count
  (198,746), which release 1.2 met (198,732) and run 31 exceeds by 2.7%
  (41,445 a partition and 38,362 of the top's own, 204,142 in all, at
  synthesis)
- the ECO's load step reads loads on the flow's extraction with a 10%
  margin for sign-off's; the two extractions have not been compared pin by
  pin (`car_data[27]`: 12.37 fF by the flow on run 26's routed top, 12.27
  to 12.38 fF at sign-off on run 25's with one load buffer)
- the flat read's slew count still rests on sta's violator search, which
  missed small capacitance overloads in a test (run record "Run 26"); its
  capacitance count is now read net by net
- the ECO's held routing rests on DRT's checker on the real database: the
  router in the scratch session, where held nets are special wiring,
  counted no corner-spacing miss or short against them (run record
  "Release 1.3"). Held wiring near the change is therefore also written as
  obstructions, and a marker between two sources that the frozen database
  lacks releases the held nets it names; markers with one source (one net
  read against itself) are listed and not counted, since the frozen top
  carries them on dozens of nets. Run 27 released 12 held nets
  this way, and sign-off's routing, DRC and LVS judged the result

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
| `eco/` | make rules kept for the next ECO on a frozen top: the held routing's checks (the method is in the integration notes, "Changes after the freeze"); `eco/turnaround_late/` keeps release 1.3's ECO, which runs at `da9edfd`, outside the build and CI |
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
| `make ci` | the test command that CI runs: lock, design, bench, coverage and mutants through `signoff`, the four-state reset check, the model's self-check, the top bench at one and three carriers per lane and its runs beyond design.json, the partition flow through global placement with its checks, the floorplan and scan check, and `signoff run --early` on both levels, side by side within 15 threads |
| `make place-lane`, `make place-top` | the flow through detailed placement |
| `make cts-lane`, `make cts-top` | the clock trees |
| `make gds-lane`, `make gds-top` | each level through post-tree repair, global and detailed routing, the ECO stage, fill, the final database and GDS |
| `make abstract-lane` | the partition's LEF, Liberty at SS, TT and FF (one session a corner, side by side) and netlist from the routed database, each pin with its electrical budget; `LANE_VIEW_STAGE=floorplan` takes the floorplan instead, with its ports buffered in memory, as CI does, so that the top can be placed beside the partition's own flow |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run --record` on each, the project's own measurements, their bad-input cases, the scan shift of the routed netlists, and the hand-off views built, read back and compared; the steps run side by side where their inputs allow, within about 15 threads, and `build/signoff_run.log` gets a line per step (start, end, status); it takes hours and runs outside CI |
| `make eco-held-route-checks` | the held routing's procedures on wires written by the test, with their bad inputs (in CI) |
| `make eco-slew-checks` | the ECO's slew targets on a netlist written by the test: a net into a 40 ps partition pin and one into an SRAM input must be taken under 272 ps, and a slower net into a cell input must not (in CI) |
| `make views`, `make views-check` | the hand-off views of both levels in `build/views/` from the routed databases, and their read-back in the tool that takes each; `make views-check-bad` must catch seven planted faults, and `make views-compare` sets the top's SS model against the routed top's timing at its ports |
| `make carrier-range`, `make carrier-outline` | the top bench's workload, `reset_lane` and `strobe_reject` at one and three carriers per lane, with `retune_sweep` at three (each lane's third carrier retuned before every occasion, the strobe swept over the output period), and the floorplan outline of both levels at one and three carriers from synthesized netlists |
| `make extra-runs` | the top bench's runs beyond design.json's twelve at two carriers per lane: `reset_core_read`, a read of ID and PARAMS with the core reset swept across it a core cycle at a time (in CI) |
| `make hold-buffer-endpoints` | the routed top's hold buffers grouped by the endpoint class, clocks and master of the worst FF hold path through each, on sign-off's FF parasitics, with one row a buffer in `build/measure/hold_buffer_endpoints_prach_top.tsv` |
| `make skew-schedule-doc` | `doc/skew_schedule.rst`, the delivered schedule with the achieved offsets of a measurement run (`MEASURE_RUN` names the run) |
| `make pictures` | the pictures of the top by unit, of its core clock tree, and of the partition by unit, in `runs/pictures/` |
| `make power-sources` | regenerates the top's feed points for sign-off's IR drop from its floorplan |
| `make xcheck` | the four-state reset check in Icarus |

Every stage writes its database under `build/flow/BLOCK/` and reruns only
when the content of its inputs changes.
