Run 09: SLVT clock trees, the partition rebuilt, and its ECO
============================================================

The machine was replaced between sessions, so the partition was rebuilt from
a clean build folder with ``make FLOW_THREADS=8 gds-lane abstract-lane``.
Synthesis and placement came out as in run 02 (placed WNS -6.8 ps, TNS
-63.0 ps, 61.7%). This run was taken to shorten the partition's tree, which
run 07 had found too long for the top's 100 ps window.

The partition's tree
--------------------

Run 04's tree was 273 ps at SS on estimated wires. Arrivals split by the
register's path from the root showed why: 4,516 of the 6,529 core registers
sit behind five clock gates, 4,000 of them behind the filter bank's one gate,
and the gated subtree alone is about 150 ps. The tree builder hangs each gate
on a leaf and pads the free registers to match. Variants were built on the
same placed database (estimated wires, SS):

==============================================  ====================  ====================
Tree                                            Gated registers       Free registers
==============================================  ====================  ====================
LVT buffers, balanced (run 04)                  256 / 273 / 292 ps    263 / 272 / 281 ps
LVT, ``-no_insertion_delay``                    295 / 328 / 348 ps    169 / 177 / 187 ps
the same, gates fed from the root or the port   234 / 263 / 281 ps    172 / 180 / 190 ps
LVT, larger buffers, clusters of 30, 60 um      274 / 290 / 305 ps    277 / 286 / 296 ps
SLVT, larger buffers, clusters of 30, 60 um     242 / 258 / 272 ps    242 / 250 / 259 ps
SLVT buffers, balanced (taken)                  226 / 235 / 245 ps    226 / 234 / 242 ps
==============================================  ====================  ====================

Feeding the gates early leaves the gated registers 80 ps behind the free
ones, because the gate that drives 4,000 registers cannot be fed earlier
than about 96 ps from the port. The balanced SLVT tree is 38 ps shorter than
run 04's and keeps a 20 ps spread, for about 870 SLVT buffers (2% of the
cells). The top's register tree was moved to SLVT buffers as well.

Routing and the ECO
-------------------

=========================  ==============  ==================  ===============  ===========
Figure                     After the tree  After global route   Detailed route   After ECO
=========================  ==============  ==================  ===============  ===========
SS setup WNS (flow)        0.6 ps          -5.9 ps             11.2 ps          11.2 ps
SS hold WNS (flow)         13.9 ps         9.9 ps              15.6 ps          15.6 ps
FF hold WNS (flow)         4.6 ps          5.1 ps              -0.9 ps          0.4 ps
Hold buffers               713, 0.82%      760, 0.88%          760, 0.88%       760, 0.88%
=========================  ==============  ==================  ===============  ===========

Global routing had no overflow. Detailed routing went from 11,947 violations
to 1,368, 876, 23 and 0 in 45 minutes on eight threads. Its one FF hold miss
was a scan hop with no cell between the flops (``line_far[21][16]`` QN to
``u_far_q.upper_product[6]`` SI). The new ECO stage (``flow/eco.tcl``)
swapped both flops from L to R, which have the same layout, so no wire
moved::

    ECO: before hold_FF WNS -0.9 ps
    ECO: 2 cells swapped to R, FF hold WNS 0.4 ps, SS setup WNS 11.2 ps

The first ECO run extracted parasitics in the session that saved the
database. That dropped six of the router's M2 patches, and sign-off's LVS
found them missing from the GDS (``gds/wires: 6 wires, vias or pins of the
database are missing from the GDS``). Extraction now runs in a session of its
own. A buffer ECO with incremental routing was also tried on this database
and stopped at 392,831 router violations at 30% of its first pass, as in run
08. That draft extracted in the routing session and kept the old wires of
nets whose pins had changed. The committed ECO, forced into buffer repair on
the same database with a 6 ps hold margin, added 127 hold buffers and routed
252 nets down to 55 violations (46 spacing markers against the supply nets
and 9 M2 shorts at new buffers), and then stopped with exit 1 and no
database, so buffer insertion stays the ECO's last resort.

Known fault of the ECO as committed: its search for failing hold paths
passes ``-slack_max`` in ns where the tool takes ps, so it only collects
endpoints below about 0.002 ps and does not reach its 2 ps swap target. The
partition's one miss and the top's 13 were all negative and were found; the
fix changes which cells a rebuild swaps, so it waits for the next run of
both levels. The ECO stage's stamp also does not hash ``flow/extract.tcl``.

The 0.4 ps of FF hold is as thin as run 08's. Flat timing reads a partition's
hold a few ps worse than the partition alone, so this margin is a known risk.

Views written one corner a session came out with the same Liberty lines as the
previous build but in another order. The top's stamps now hash the sorted
lines, so that only a change of content reruns the top.

Sign-off
--------

``signoff run signoff/prach_lane.toml --record`` on the final database gave::

    SIGNOFF PASS prach_lane: 26 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults, record

==========================  ==============  ==============
Figure (sign-off)           Run 08          Run 09
==========================  ==============  ==============
Setup slack (SS)            +3.7 ps         +8.5 ps
Hold slack (FF)             +0.47 ps        +0.37 ps
Clock latency (SS)          244 ps          211 ps
Clock skew                  53 ps           45 ps
Power (workload)            12.30 mW        12.96 mW
IR drop                     0.118%          0.122%
Utilisation                 65.0%           64.7%
==========================  ==============  ==============

The partition's own tree measured from its ``core_clk`` pin on sign-off's
SS parasitics (``scripts/measure/partition_clock.tcl``) spans 202.6 to
247.6 ps, the NCO group included. The scan shift simulation flushed all four
chains of the routed netlist (``SCAN SHIFT PASS: 4 chains``). The SLVT
buffers raised the workload power by 0.66 mW.
