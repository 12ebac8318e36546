Runs 12 and 13: the partition's ECO corrected, the top rebuilt with its SRAMs under two strap pairs
==================================================================================================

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
