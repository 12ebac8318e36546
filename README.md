# Milkfish-PRACH

Milkfish-PRACH is the PRACH front end of a multi-band radio unit, built in
ASAP7 with a 1.0 GHz core clock. It takes four receive streams of 16-bit I/Q
at 122.88 MS/s, extracts two PRACH carriers from each stream with a polyphase
filter bank, carrier rotation, NCO and half-band decimator in a lane
partition, accumulates the repeated symbols of every occasion in one SRAM per
carrier, transforms each occasion with one shared 256-point FFT and sends 139
bins per occasion to the fronthaul formatter. AHB-Lite sets the carriers, and
a symbol strobe starts occasions.

![prach_top by unit, run 32: the four lane partitions along the south edge, the ten SRAMs along the north, the transform and formatter output under them](runs/pictures/run32_prach_top_units.png)

## Release 1.4, not signed off

Release 1.4 is to be a new implementation of both levels. Its RTL carries
release 1.3's STATUS bit 8, gates each SRAM's clock with its access, and
mends two defects found in simulation: a read in flight as the core
entered reset could return zero, and at three carriers per lane the third
carrier's first sample after a change of channel index could mix the old
one. Each mend has a test in the top bench that fails on the RTL before it
(`reset_core_read` in `make extra-runs`, `retune_sweep` in
`make carrier-range`, both in CI). The partition registers the NCO words
at its pins (run record "Release 1.4: defect mends and run 31").

Both levels are inside the outlines frozen with the RTL at the required
starting utilization: the floorplan sizes each level from its cells without
synthesis' fan-out buffers, and the partition's adders use Han-Carlson
carries (run record "Release 1.4: the outline held, and run 32"). The
partition's die is 85.010 x 121.464 um (10,326 um2 against 10,360) and the
top's 390.528 x 260.550 um (101,752 um2 against 102,100).

Its release run is run 32, one `make signoff` of commit `759a72e` from a
clean clone, with `build/` linked to an empty folder and an empty HOME,
started as one command at 10:57:56 on 2026-12-24. The top passed every
group of its own: SIGNOFF FAIL prach_top with 28 passed and only `levels`
failing, because it reads the partition's failing report. The top's setup
is +15.2 ps at SS and its hold +3.4 ps at FF, its workload power 103.35 mW
against the 107.0 mW goal, and the scan shift passed every chain of both
levels.

The partition's sign-off failed on one hold endpoint: `scan_in[0]` to
the first flop of chain 0 reads -1.5 ps at FF in both modes, one endpoint of
14,218, which the flow's ECO stage left at -2.8 ps (RSZ-0064). The ECO stage
now buffers such endpoints (`flow/lib/eco.tcl`, commit `757e030`). On a
copy of run 32's partition it put one buffer on that pin and one on a
second endpoint inside the margin; that trial's route and timing had not
ended when this was written.
No release run has that change yet, so release 1.4 is not signed off and
release 1.3 at `da9edfd` stays the signed-off release. `signoff/pending`
lists what failed. After `759a72e`, commit `8046144` changes the carrier
outline table's script and `757e030` the ECO stage; the rest change
documents, records and the skew schedule's reason text.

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
of its netlist passed all 20 chains, chain 16 at 1,633 flops. Release
1.2's levels, which run 27 rebuilt unchanged, have their figures in run
record "Run 26".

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
`signoff/pending` was empty, so the block is signed off at this commit.
Its figures are in run record "Run 26".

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
figure comes from run 32 (commit `759a72e`, release 1.4's layout); the
utilization, SLVT, hold-buffer and channel figures come from the same
measurement targets run by hand on run 32's databases while its own
measurement step was still waiting for the bad-input cases. Run record
"Run 26" gives release 1.2's figures, which release 1.3 kept.

| Target | Limit | Run 32, commit `759a72e` | Met |
|---|---|---|---|
| Sign-off, lane partition | SIGNOFF PASS | SIGNOFF FAIL prach_lane, 25 passed; `slack` failed on one hold endpoint (-1.5 ps), `goals` on the outline's pending row, which no longer fails | no |
| Sign-off, top | SIGNOFF PASS | SIGNOFF FAIL prach_top, 28 passed; only `levels` failed, on the partition's report | no |
| Core clock, routed partition | slack at least 0 | setup +22.0 ps, hold -1.5 ps (sign-off) | no |
| Core clock, routed top | slack at least 0 | setup +15.2 ps, hold +3.4 ps (sign-off) | yes |
| Core clock, placed | WNS at least -50 ps | -7.2 ps partition, -4.8 ps top (flow) | yes |
| Partition outline | at most 10,360 um2 | 85.010 x 121.464 um, 10,326 um2 (sign-off) | yes |
| Top outline | at most 102,100 um2 | 390.528 x 260.550 um, 101,752 um2 (sign-off) | yes |
| Transform turnaround | at most 2,500 cycles | 2,263 cycles (bench `workload`, sign-off) | yes |
| Lane samples dropped | 0 | 0 (bench `workload`, sign-off) | yes |
| Occasion latency | recorded | 17,090 cycles (bench `workload`, sign-off) |  |
| Mutants caught | 85% of all, 70% of control | 30 of 30 and 18 of 20 at the top, 29 of 30 and 19 of 20 in the partition (sign-off) | yes |
| Line and branch coverage | 90% | 99.1% and 98.3% at the top, 99.6% and 98.8% in the partition (sign-off) | yes |
| Utilization, partition | 58% at start | 58.1% floorplan (58.6% with taps), 62.2% placed (flow), 65.9% routed (sign-off) |  |
| Utilization, top | 54% at start | 54.2% floorplan, 54.8% placed (flow), 55.1% routed (sign-off) |  |
| SLVT share | at most 35% | 4.6% partition, 5.1% top (measured) | yes |
| Channels between partitions | at most 12 um | 11.758 um (measured) | yes |
| Core insertion, top registers | at most 350 ps | 271.4 to 329.0 ps at SS (measured) | yes |
| Core insertion, partition registers | at most 595 ps | 323.2 to 349.5 ps at SS (measured) | yes |
| Skew outside the schedule | at most 100 ps | 78.2 ps at SS (measured) | yes |
| Scheduled offsets | within 20 ps of the schedule, none over 150 ps | NCO group 31.6 ps at SS and 17.1 ps at FF against 43 and 26 ps written (measured) | yes |
| Flat timing across the hierarchy | slack at least 0 | func: setup +15.2 ps at SS, hold +3.4 ps at FF; shift: setup +5,986.6 ps at SS, hold +4.3 ps at FF (measured) | yes |
| Flat electrical read | no pin over its limit | no slew, capacitance, fanout or partition pin violation in either mode at SS or FF; worst partition input `u_lane1/cfg_nco_word[44]` 28.6 ps against 40 ps at SS, worst output `u_lane0/car_data[23]` 10.7 fF against 12.4 fF at FF (measured) | yes |
| Hold buffers | under 8% of cell area | 0.88% partition, 1.66% top (measured) | yes |
| Static IR drop | 1.4% top, 0.5% partition | 1.14% at the top, 0.15% in the partition (sign-off) | yes |
| Workload power (TT) | at most 107.0 mW an instance | 103.35 mW an instance, 13.62 mW a partition (sign-off) | yes |
| Scan chains flushed | every chain | all 4 of the partition and all 20 of the top, routed netlists (scan shift) | yes |
| Hand-off views | built and read back | both levels built with their pin limits, read back, planted faults caught, top model compared (`views` step) | yes |
| Cells at synthesis | 198,746 planned in the specification (run 01's count at two carriers per lane; the statement of work estimated about 121,000) | 40,660 a partition and 38,348 of the top's own, 200,988 in all (sign-off) | no, 1.1% over the plan |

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
  with the delivered skew schedule and the achieved offsets of run 32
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
- both levels inside the outlines frozen with the RTL at the required
  58% and 54% starts, with the mended RTL (run 32)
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

- release 1.4 is not signed off. Run 32's partition fails hold by 1.5 ps at
  one scan input endpoint, which the ECO stage now buffers; no release run
  has that change yet, and the top's `levels` group fails with it
- the 845 hold buffers named as the top's since run 25 are one round's log
  line; the routed top of run 27 holds 1,978 (`make hold-buffer-endpoints`).
  The SRAM inputs' share (990) came from SRAMs clocked after their
  neighbours and is cut by the gates' tap; the 576 at partition inputs and
  395 at scan inputs follow from the input delays and the flow's margins
  and stay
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
- the measured size is 66% above the statement of work's estimate at two
  carriers per lane, and 1.1% above the specification's planned size, run
  01's count (198,746): run 32 has 40,660 cells a partition and 38,348 of
  the top's own at synthesis, 200,988 in all, where release 1.2 had 198,732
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
