Runs 12 and 13: the partition's ECO corrected, the top rebuilt with its SRAMs under two strap pairs
===================================================================================================

Run 12: the partition's ECO stage again
---------------------------------------

The ECO stage passed ``find_timing_paths -slack_max`` in ns where the tool
takes the SDC's unit, ps, so it collected only endpoints below about
0.002 ps and never aimed at its 2 ps swap target. With the unit corrected
(commit ``807d353``) the partition was rebuilt from its routed database of
run 09 (``make -o build/flow/prach_lane/cts_repair.sum``, because the
partition's settings file had gained only the ECO's ``eco_buffers`` line
since then, which no earlier stage reads), on eight threads::

    ECO: before hold_FF WNS -0.9 ps
    ECO: 3 cells swapped to R, FF hold WNS 2.8 ps, SS setup WNS 11.2 ps

Fill, the final database, the GDS and the four views (one session each)
followed. ``signoff run signoff/prach_lane.toml -j 4 --record`` gave::

    SIGNOFF PASS prach_lane: 26 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults, record

==============================  ==========================================
Figure (sign-off)               Run 12
==============================  ==========================================
Setup slack (SS)                +8.5 ps
Hold slack (FF)                 +2.85 ps (run 09: +0.37 ps)
Power (workload)                12.955 mW
IR drop                         0.12%
Sign-off time                   49 min 52 s on four cores
==============================  ==========================================

The schedule's one group, the NCO phase accumulators, was measured on this
database with the offset script now run at the level that holds the group:
35.6 ps at SS against 34 ps written, 25.6 ps at FF against 23 ps (sign-off's
parasitics of each corner).

Run 11's full sign-off
----------------------

Before the top was rebuilt, ``signoff run signoff/prach_top.toml -j 6`` ran
every group on run 11's database (82 minutes), beside the partition's run 12
ECO build, which rewrote the partition's GDS and views while it ran::

    SIGNOFF FAIL prach_top (not signed off): 25 passed; failed: exceptions,
    record; open: ir, slack, electrical

Equivalence, gate-level simulation, routing, DRC (203 of 1,014 windows) and
LVS passed on the top for the first time. ``record`` failed because
``runs/signoff.csv`` had no row for the top. ``exceptions`` failed because
the top's SDC gained two lines while the run was going, so the check matched
its exceptions to the wrong lines; ``--only exceptions`` on the same
database, after the edit, passed 3 of 3.

Run 13: the top rebuilt
-----------------------

Three changes, each from a miss of run 11:

- IR drop. Run 11's worst drop sat at the north SRAMs, 10.5 mV against about
  7 mV at their neighbours. Counting the supply shapes over each SRAM showed
  why: the SRAMs that dropped most lay under one VDD M7 strap (8 via arrays
  from M6 to M7), those that dropped least under two (16), so the current of
  the first crossed their M6 straps sideways. The SRAM pairs now repeat at
  five M7 pitches (54 um) and the row is shifted so that every SRAM lies
  under two straps of each supply. The floorplan check now counts them; on
  run 11's database it fails with 11 SRAM and supply pairs under one strap.
  The feed points were regenerated (440 a supply).
- Slew. The NCO words' INVx1 drivers met the slew limit on global-route
  estimates and missed it routed, so design repair at the top now keeps a
  20% slew and load margin.
- Hold at the partition pins. The scan inputs into the partitions had +5 ps
  of FF hold at global route and -8 ps routed. Hold repair now aims 15 ps
  higher at the partitions' clock pins, as a pin uncertainty held only while
  hold is repaired.

The top was rebuilt from its floorplan on the partition's run 12 views,
``make FLOW_THREADS=8 -o build/flow/prach_lane/cts_repair.sum
build/flow/prach_top/final.gds``, in 94 minutes, 52 of them in detailed
routing:

==========================  ==============  ==================  ==============
Figure (flow)               After repair    After global route  Final
==========================  ==============  ==================  ==============
SS setup WNS                2.7 ps          5.0 ps              12.5 ps
SS hold WNS                 6.2 ps          5.4 ps              7.9 ps
FF hold WNS                 4.9 ps          5.0 ps              2.1 ps
Hold buffers                1,968, 2.44%    2,069, 2.56%        2,069, 2.56%
==========================  ==============  ==================  ==============

Tree figures at SS (estimated wires)::

    top registers: 4902 pins, insertion min 237 mean 257 max 295 ps, spread 58 ps
    SRAM clock pins: 10 pins, insertion min 274 mean 283 max 292 ps, spread 18 ps
    partition core_clk pins: 4 pins, insertion min 167 mean 198 max 230 ps, spread 64 ps

Global routing had no overflow. Detailed routing went 12,618, 1,383, 941, 27
and 0 violations. The routed top read FF hold -1.9 ps, and the ECO's Vt
swaps (nine flops, L to R) made it +2.1 ps.

A trial ECO with a 5 ps swap target, in a scratch folder, swapped 63 flops
for FF hold +4.0 ps but took SS setup from +12.5 to +6.5 ps. Sign-off's
timing groups then passed on the nine swaps, so it was not taken.

The routed top is in ``runs/pictures/prach_top_final.png`` and the
partition of run 12 in ``runs/pictures/prach_lane_final.png``.

Sign-off
--------

A first full run on this database showed the slack, electrical and IR groups
passing, each failing only on its stale pending row. It was stopped, the
three rows were removed from ``signoff/pending`` and
``signoff run signoff/prach_top.toml -j 8 --record`` ran every group again
(56 minutes)::

    SIGNOFF PASS prach_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

==============================  ==========================================
Figure (sign-off)               Run 13 (run 11)
==============================  ==========================================
Setup slack (SS)                +10.8 ps (+16.7 ps)
Hold slack (FF)                 +2.06 ps (-8.2 ps)
Clock latency, skew             223 ps, 56.5 ps (220 ps, 36 ps)
Slew                            no pin over the limit (16 pins)
IR drop                         1.03% VDD, 1.06% VSS (1.497%, 1.432%)
Power (workload)                125.5 mW
Utilisation                     55.2%
DRC                             203 of 1,014 windows, passed
==============================  ==========================================

The figures are in ``runs/signoff.csv``. Sign-off times the partition
through its Liberty views, and checks LVS up to the partition's pins.

The project's own measurements on the routed databases (``make -k measure``,
sign-off's parasitics)::

    MEASURE utilization_pct_prach_top 55.2 54 PASS
    MEASURE slvt_pct_prach_top 3.6 35 PASS
    MEASURE clock_insertion_top_ps 257.1 350 PASS
    MEASURE clock_insertion_partition_ps 445.4 595 PASS
    MEASURE clock_skew_outside_schedule_ps 244.8 100 FAIL
    MEASURE skew_offset_error_ps 1.6 20 PASS        (partition, SS)
    MEASURE skew_offset_error_ps 2.6 20 PASS        (partition, FF)
    MEASURE skew_offset_error_ps 0.0 20 PASS        (top, SS and FF: no group)
    MEASURE hold_buffer_area_pct_prach_top 2.42 8 PASS
    MEASURE partition_channel_um 11.986 12 PASS
    MEASURE flat_setup_slack_ps_func_SS -104.0 0 FAIL
    MEASURE flat_hold_slack_ps_func_FF -7.0 0 FAIL
    MEASURE flat_hold_slack_ps_shift_FF -1.3 0 FAIL

The partition pins arrive at 136.8 to 197.8 ps and the partitions' registers
at 339.4 to 445.4 ps, against 200.6 to 257.1 ps for the top's registers. The
flat setup and the func hold misses are at the formatter ports, whose
budgets count from a flat mean arrival that the partitions' late registers
pull back. Between registers flat timing reads SS setup +14.2 ps, and FF
hold -1.3 ps in both modes on one path, from the top's ``cfg_nco[209]``
register into ``u_lane3/u_nco.phase[0][17]``. The partition's Liberty view
passes that path, and sign-off, which times the top through the views, does
not see it. It is listed with the flat figures in ``signoff/pending``.

The scan shift simulation flushed every chain of both routed netlists
(``scripts/scan_shift.sh`` with both final netlists)::

    SCAN SHIFT PASS: 4 chains      (partition)
    SCAN SHIFT PASS: 20 chains     (top, with the partition inside)

The measurements' bad-input cases (``make -k measure-bad-cases``) were run on
spoiled copies of these databases. Two cases were changed on the way. The
hold-buffer spoil, a hold repair against a 120 ps margin, ran for over 40
minutes on the routed partition without finishing its first pass, so it now
adds unplaced buffers named as the repair names its own, to 10% of the cell
area. The clock case, a shrunk buffer in front of ``u_lane3``, fails on the
skew figure, which the routed top fails too, so it shows nothing that the
good input does not; a second case shrinks every core tree buffer and must
fail the top's insertion figure, which the routed top passes, and the flat
timing case must now fail on its missing-parasitics figure rather than on
any line::

    utilization: MEASURE ERROR the top holds 3 partitions and 10 SRAMs, expected 4 and 10
    slvt: MEASURE slvt_pct_prach_lane 100.0 35 FAIL
    clock: MEASURE clock_skew_outside_schedule_ps 244.8 100 FAIL
    clock_root: MEASURE clock_insertion_top_ps 416.2 350 FAIL
    offsets_missing: MEASURE ERROR SKEW_SCHEDULE: build/measure/cases/no_schedule.tsv does not exist
    offsets: MEASURE skew_offset_error_ps 184.0 20 FAIL
    offsets_partition: MEASURE skew_offset_error_ps 84.4 20 FAIL
    hold_buffers: MEASURE hold_buffer_area_pct_prach_lane 9.88 8 FAIL
    channels: MEASURE partition_channel_um 16.986 12 FAIL
    flat_timing: MEASURE flat_missing_spef_func_SS 4 0 FAIL

The first clock case stays, and is not counted as a test of the skew figure.
The new floorplan check on the SRAMs' straps failed on run 11's placed
database, 11 of 969 checks::

    FAIL u_bank\[5\].u_sram.u_ram lies under 1 M7 VDD straps, the target is at least 2
