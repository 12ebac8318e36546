Release 1.4: defect mends and run 31
====================================

Two defects of release 1.4's RTL were seen in simulation of ``3f29c64``,
and both change a level that has been laid out: the top's register file,
and the lane partition at three carriers per lane. We mended each at its
cause, added a test for each to the top bench that fails before the mend,
and laid both levels out once more with every change, as run 31.

A read racing a core reset
--------------------------

A read whose handshake was in flight as ``core_rst_n`` fell could complete
with HRESP OKAY and HRDATA zero. The register file cleared its read data
(``acknowledge_data``) with the core's synchronized reset at the third core
edge, while the AHB slave took that word on the synchronized acknowledge
and turned an access into ERROR only two fabric edges after ``core_rst_n``
fell. In between it took a cleared word, and in silicon the clear is not
synchronous to ``fabric_clk``, so the 32 flops could also take a half-cleared
one.

The read data now has no reset. It is written only in the command state
that precedes the acknowledge and held until the next request, which is
what the top's crossing entry for ``u_regs.acknowledge_data`` gives as its
reason. The partition's entry for ``u_crossing.lane_hold`` said that a reset
synchronizer carries it into core; the RTL carries it through a two-flop
level synchronizer (``u_hold_sync``), so it now stands with the other
synchronized signals of the crossing.

The test is ``reset_core_read`` (``make extra-runs``, in CI): reads of ID and
PARAMS with the core reset falling at every core cycle from 1.3 ns before
the address phase to 26.7 ns after it, 58 points, each expecting ERROR or
the register's value and an answering core 20 ns after the release.

==============================  ===========================================
RTL                             ``reset_core_read``
==============================  ===========================================
``3f29c64`` (before the mend)   10 of 58 points fail: ID and PARAMS read
                                ``00000000`` with the reset 12.7 to 16.7 ns
                                after the address phase
with the mend                   passes: 28 points ERROR, 30 OKAY with the
                                register's value
==============================  ===========================================

The third carrier's first sample after a change of k
----------------------------------------------------

At three carriers per lane an occasion started with offset 12 after a change
of channel index could differ by one LSB in a few bins from one with the new
index throughout. The rotation took ``cfg_channel`` branch by branch as it
computed each frame, and the half-band pass (26 cycles a carrier after the
last carrier's mix of frame ``2n + 1``) lets the third carrier's output
``n`` leave the partition about 10 cycles after frame ``2n + 3`` has begun.
A change made in between reached branches 6 to 0 of frame ``2n + 3`` and
missed branch 7, and output ``n + 12``, the occasion's first, is computed
from frames ``2n + 3`` to ``2n + 25``. Carriers 0 and 1, and every carrier at
one or two carriers per lane, leave before frame ``2n + 3`` begins.

The rotation now takes every carrier's channel index once a frame, when
branch 2 arrives, 30 cycles into the frame. Branches 7 to 3 are held in five
registers until then and added in the five idle cycles that follow, so
branches 1 and 0 are added as they arrive and the sums are ready in the same
cycle as before. At the lane rate the take falls about 18 cycles after the
third carrier's output has left. The NCO adds its word after each frame's
mix, so the phase step into frame ``2n + 4`` already carried a change made
before output ``n`` left, and only the absolute phase, which the
specification leaves free, depends on the frame of the change.

The test is ``retune_sweep`` in the carrier range at three carriers per lane:
each lane's third carrier is retuned before every strobe, with offset 12,
and every occasion is compared bin for bin with the model. 36 strobes with
k changed each time cover every core cycle of the 130-cycle output period,
and 12 more toggle W between 0 and 2^31 at every third cycle.

==============================  ===========================================
RTL                             ``retune_sweep``
==============================  ===========================================
``3f29c64`` (before the mend)   fails: 14 occasions match no window, each
                                1 to 11 bins off by one LSB; the W points
                                pass
with the mend                   passes, 192 occasions checked
==============================  ===========================================

A weakness stays: each occasion is accepted at any of three neighbouring
start samples, so the sweep does not pin the cycle at which ``n`` steps, and
a stale term can round away in every bin of one point (cycle 23 passed so
before the mend). After a restart the filter bank can start frames 49 cycles
apart while the FIFO drains, and then the third carrier's output leaves up
to about 14 cycles after the take; we have not simulated that case.

The partition's inputs in the ECO stage
---------------------------------------

Run 29 failed hold in the partition's ECO stage. The partition's SDC drives
each input so that its pin sees its slew budget, bisecting the edge on the
loads known when it is read, and every stage up to global routing drives
the inputs again after its wire estimate. The ECO stage and the final stage
read the SDC on a routed database before any parasitics and then read the
SPEF, so their inputs stayed driven for pin loads alone. On a global-routed
partition (``3f29c64``, placement estimate, in sta) that overshot every
budget, and setup read far off:

=============================  ==============  ==============
Figure, SS unless named        Driven once     Driven again
=============================  ==============  ==============
``core_clk`` slew              100.6 ps        80.8 ps
``lane_iq[8]`` slew            412.8 ps        300.0 ps
``core_rst_n`` slew            352.8 ps        250.0 ps
Setup WNS                      -26.3 ps        +15.2 ps
Hold WNS at FF                 -0.9 ps         -0.1 ps
=============================  ==============  ==============

Both stages now drive the inputs again once the SPEF is read. The ECO's
setup repair had worked against misses that sign-off does not see, and its
hold repair runs with no setup margin to spare, which fits run 29's
unrepaired hold endpoints; we did not read those endpoints, since run 29's
databases were not kept.

The NCO word register
---------------------

Run 30 was ``make signoff`` of ``1f1e024``, the two mends with their tests,
from a clean clone. The partition's global route read setup -44.0 ps at SS
(TNS -168.8 ps), against +5.0 ps for ``3f29c64`` in the same flow. The worst
path ran from ``cfg_nco_word[1]`` into ``u_nco.phase[0][31]``, the 32-bit
phase add behind the pin: in sta on both global-routed databases the add
took 617 ps against 578 ps, in the 620 ps that the settings budget leaves
the partition (specification, "Port budgets"), and its clock landed
7 ps earlier. We stopped run 30 in the partition's detailed routing.

The partition now registers the NCO words at its pins, and the phase adds
the registered word. The NCO takes a new word one cycle later, inside the
frame whose settings it uses, and the top bench's twelve runs and the
carrier range, ``retune_sweep`` among them, pass with it. The NCO
accumulators keep their scheduled clock offset, which now lends the add
from the register part of the next cycle.

Run 31
------

Run 31 is one ``make signoff`` of commit ``3fdefdb`` from a clean clone,
with ``build/`` linked to an empty folder and an empty HOME, started at
05:01:27 on 2026-12-24. For its first 40 minutes it shared the machine with
run 30's partition routing, and two CI runs of later commits (``b8bbfd2``
and ``8dcb187``, documents and CI's floorplan check only) ran beside it at
low priority, during the partition's routing and the top's ECO stage.

.. code-block:: text

   step               start                end                  status
   lane-flow          2026-12-24T05:01:27  2026-12-24T06:47:15  pass
   lane-scan-shift    2026-12-24T06:47:15  2026-12-24T06:56:21  pass
   lane-signoff       2026-12-24T06:47:15  2026-12-24T07:26:48  fail
   top-flow           2026-12-24T06:47:15  (stopped by hand at 09:04 in the fill stage)

The partition
~~~~~~~~~~~~~

The partition closed at global routing (setup +5.1 ps at SS, hold +5.0 ps at
FF, 755 hold buffers). After detailed routing, with its inputs driven again
on the extracted parasitics, the ECO stage found nothing to mend:

.. code-block:: text

   eco none
   before_setup_SS_wns_ps 15.7
   before_hold_FF_wns_ps 2.8
   unrepaired none

Its sign-off passed every group but one, 26 in all (setup +15.7 ps at SS,
hold +0.21 ps at FF, 13.66 mW of workload power, IR drop 0.12%, no DRC or
router violation, mutants 29 of 30 and 19 of 20 in control logic):

.. code-block:: text

   FAIL  goals        0 of 1 items passed, 0 s
           fail die_area_um2: 10621 (at most 10360)
   SIGNOFF FAIL prach_lane (not signed off): 26 passed; failed: goals

The locked outline is the one at RTL freeze. The floorplan sizes the
partition's die from its cell area at the 58% starting utilization that the
requirements set, and the mends add cells:

====================================  ===========  ===========  ===========
Partition at synthesis and floorplan  ``3f29c64``  Run 30       Run 31
====================================  ===========  ===========  ===========
Cells                                 40,087       41,149       41,445
Cell area                             5,203 um2    5,345 um2    5,384 um2
Die                                   84.8 x       85.9 x       86.2 x
                                      121.1 um     122.7 um     123.2 um
Die area                              10,270 um2   10,544 um2   10,621 um2
====================================  ===========  ===========  ===========

Run 30 carries the two mends and run 31 the NCO word registers as well, so
the rotation's held branches alone take the die over the locked 10,360 um2.
Holding the locked outline would need about 60% at the start. We did not
try it, and the item stays in ``signoff/pending``.

Its scan chains, from the flow's stitching (``scan_chains.txt``):

=============================  ===============  ======  =========
Chains                         Domain           Flops   Inverted
=============================  ===============  ======  =========
4N, 4N+1 (lane N)              ``core_clk``     2,254   no
4N+2 (lane N)                  ``core_clk``     2,255   yes
4N+3 (lane N)                  ``lane<N>_clk``  298     no
16, 17 (top)                   ``core_clk``     1,632   no
18 (top)                       ``core_clk``     1,633   yes
19 (top)                       ``fabric_clk``   126     no
=============================  ===============  ======  =========

The STATUS bit 8 register (``u_regs.u_regs_file.turnaround_late``) is in
chain 17. The partition's scan shift passed all four chains of its routed
netlist.

The top
~~~~~~~

The top's floorplan came to 395.28 by 263.52 um (104,164 um2, against the
locked 102,100), because it sizes the die from its cells, SRAMs and
partitions at 54%, and the partitions grew. Its flow, from the partition's
views:

===================================  ===============================================================
Stage (flow)                         Figure
===================================  ===============================================================
Placement                            setup -9.1 ps
Post-tree repair                     setup -1.7 ps, hold +10.0 ps, 1,276 hold buffers
Global routing                       setup +4.6 ps, hold +7.5 ps, 1,373 hold buffers, no overflow
Detailed routing                     no violations
ECO stage, before its changes        setup +12.7 ps at SS, hold +3.3 ps at FF (flow's extraction)
ECO stage, after                     setup +12.9 ps at SS, hold +2.8 ps at FF, no router violation
===================================  ===============================================================

The ECO swapped three buffers to SLVT for slew (309.5 ps at most before,
240.7 ps after, on a 320 ps limit) and put one buffer on
``u_lane0/sts_lane_reset`` (16.85 fF against 17.45 fF), rerouted its two
nets in one attempt with no router violation, and ended at setup +12.9 ps at
SS and hold +2.8 ps at FF on the flow's extraction (``unrepaired none``).
The run was stopped at 09:04 in the fill stage, so that the work could land
within the session. Its sign-off, scan shift, flat timing,
measurements, views and power breakdown did not run.

The pictures below were drawn by ``make pictures PICTURES_STAGE=eco`` from
run 31's databases after the run was stopped (the top's ``eco.odb``, the
partition's ``eco.odb``).

.. image:: pictures/run31_prach_top_units.png
   :alt: run 31's top after its ECO stage by unit

.. image:: pictures/run31_prach_top_clock.png
   :alt: run 31's top core clock tree

.. image:: pictures/run31_prach_lane_units.png
   :alt: run 31's partition by unit

What failed or went unchecked
-----------------------------

- The partition's locked outline (``goals``, ``die_area_um2``), above. A
  start at about 60% would hold it; no run has tried it.
- The top: its outline exceeds the locked 102,100 um2 (104,164 um2 at its floorplan), and its sign-off, scan shift, flat timing, every measurement, the views and the power breakdown did not run, so the power goal (107.0 mW) is still unmet in a release run. CI's check_floorplan (973 of 973 after ``8dcb187``) is the only check that read this top, in CI's own placement.
- Run 29's failing hold endpoints were never read, so the input drive is a
  cause found by reasoning and by the sta comparison above, and run 31's
  clean ECO stage is the only evidence that it was the one that mattered.
- The rotation's take at branch 2 was reasoned for frames started back to
  back after a restart (about 14 cycles short then), not simulated.
- The NCO word register has no test of its own beyond the bench's runs and
  ``retune_sweep``'s W points, which compare the bins at two phases only.
- The written NCO offsets (43 and 26 ps) were not measured on run 31, and
  ``doc/skew_schedule.rst`` still shows run 26's.
