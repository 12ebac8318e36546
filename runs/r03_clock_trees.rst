Run 04 and 05: the partition's tree and the trial core tree at the top
======================================================================

The partition's core tree was built on its placed database before its views
were written, and a trial core tree was built on the placed top
(``make cts-trial-top``). The SRAM clock pins were taken off the net before
the tree and joined to the register tree after it. Neither run repaired
timing after the tree.

===========================  ============================================
Figure                       Result
===========================  ============================================
Partition core registers     insertion 261 / 273 / 283 ps, spread 22 ps
Partition lane registers     insertion 87 / 88 / 89 ps
Top registers                insertion 264 / 296 / 423 ps, spread 159 ps
SRAM clock pins              291 / 308 / 325 ps
Partition ``core_clk`` pins  246 / 269 / 295 ps
Partition registers at top   about 540 ps (pin plus 273 ps)
Top after the tree           setup -152.2 ps, hold -63.9 ps, unrepaired
===========================  ============================================

Lines from the reports::

    top registers: 4902 pins, insertion min 264 mean 296 max 423 ps, spread 159 ps
    SRAM clock pins: 10 pins, insertion min 291 mean 298 max 318 ps, spread 39 ps
    partition core_clk pins: 4 pins, insertion min 246 mean 269 max 295 ps

The first trial tree, built without ``-no_insertion_delay``, padded every
branch to the partitions' pins with 788 delay buffers (about 8 ns), because
the partition's first abstract showed a 1.7 pF ``core_clk`` pin: it had been
written before the partition had its own tree. Building the partition's tree
first and writing the abstract from it fixed the pin load.

Two of the clock plan's targets are missed by this trial. The slowest top
registers arrive at 423 ps against 350 ps (a few gated branches), and the
partition registers land about 245 ps after the top's registers instead of
within 100 ps, because the top drives the partition pins at the same delay
as its own registers. The plan's remedy is to drive the partition pins early,
by about 150 ps, from a tap near the trunk. The M7 trunk is not enforced yet,
because the tree builder cannot assign layers by level. These are the first
items of the next clock run.

Run 07: second trial tree at the top
------------------------------------

The 423 ps registers were the 546 behind the transform's one clock gate: the
tree builder hung the gate on a leaf at 280 ps and built the gated tree under
it. The gate is now fed through its own buffer, moved between tree nets to the
one that brings the gated registers closest to the mean of the free ones. The
partition pins are taken off before the tree and driven by a hand-built
branch (a BUFx12f beside the port and repeaters every 130 um), unbalanced
against the registers. Figures at SS with estimated wires, from
``scripts/measure/clock_tree.tcl``:

=================================  ===================  ===================
Figure                             Run 05               Run 07
=================================  ===================  ===================
Top registers min / mean / max     243 / 296 / 425 ps   277 / 288 / 314 ps
Gated registers                    417 to 425 ps        296 to 305 ps
SRAM clock pins                    293 to 326 ps        300 to 330 ps
Partition pins, lanes 0 to 3       277 / 247 / 255 /    256 / 212 / 202 /
                                   298 ps               221 ps
Highest partition register         592 ps               550 ps
Skew outside the schedule          349 ps               273 ps
SS setup / hold WNS, unrepaired    -234 / -231 ps       -221 / -158 ps
=================================  ===================  ===================

The insertion target at the top's registers is met. The partitions still land
170 to 260 ps after the top's registers. The port buffer alone arrives at
43 ps and each repeated stage costs 35 to 45 ps over the 150 to 305 um to the
partition pins, so the pins cannot be driven much earlier than about 200 ps.
The window closes only with a partition tree of about 100 to 150 ps, against
the 256 to 293 ps it has now (the plan assumed about 200 ps). The SRAM pins
come about 20 ps after the register mean, which works against their 50 ps
input hold. Not run: routing, SPEF and any repair after the tree.
