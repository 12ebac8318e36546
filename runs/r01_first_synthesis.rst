Run 01: first synthesis and the carriers-per-lane choice
========================================================

The first full synthesis of both levels used the flow's own script
(``flow/synth.tcl``, LVT and RVT cells mapped for delay at SS, SRAMs and the
lane partition as black boxes at the top). We ran it at the planned
``CARRIERS_PER_LANE`` of 2 in ``build/flow`` and on copies of the RTL with the
parameter at 1 and 3 in ``build/cpl_study``.

=====================  ==========  ==========  ==========
Carriers per lane      1           2           3
=====================  ==========  ==========  ==========
Partition cells        36,394      40,087      44,335
Partition flip-flops   6,005       6,843       7,681
Partition area (um2)   4,719       5,203       5,743
Top's own cells        27,042      38,398      49,421
Top's own flip-flops   3,329       5,038       6,754
SRAMs                  6           10          14
Total cells            172,618     198,746     226,761
=====================  ==========  ==========  ==========

The plan estimated 26,000 cells a partition and 17,000 of the top's own, 121,000
in all. One carrier per lane comes nearest that total, but it would halve the
function: the statement of work asks for up to two channels a stream and eight
carrier streams into the top, which is two carriers per lane. So the parameter
stays at 2, and the planned size in the specification is corrected to the
measured one instead. Nothing was added or removed to move the count.

Most of the difference is sequential. ASAP7's only scan-capable flop without
a reset has an inverted output, so every one of the partition's 6,843
registers brings an inverter with it, and the filter bank's delay line alone
is 3,072 of them. At the top the transform (about 13,300 cells in its own
synthesis) and the register file with its AHB slave (about 4,400) already
take most of the planned 17,000.

What was not checked here: the counts at 1 and 3 come from synthesis only,
and the top's count at 2 is from a run of the top RTL before its last edits
(05:15, against 05:09 for the partition).
