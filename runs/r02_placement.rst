Run 02 and 03: placement of both levels at 1.0 GHz
==================================================

Both levels were taken from RTL through synthesis, floorplan, scan flop
replacement, timing-driven global placement, repair and detailed placement
with ``make place-lane place-top``. The partition was placed first, given its
own clock tree and written out as LEF and Liberty views, one corner a session,
for the top.

========================  ===============  ================
Figure                    ``prach_lane``   ``prach_top``
========================  ===============  ================
Cells placed              45,064           53,558
Standard-cell area        6,050 um2        5,871 um2
Die                       84.8 x 121.1 um  389.5 x 259.7 um
Utilization (spec's)      61.6%            54.9%
WNS / TNS at SS           -5.6 / -53.1 ps  -4.9 / -27.5 ps
LVT / RVT / SLVT cells    22.0 / 77.8 /    21.1 / 78.9 /
                          0.2%             0.0%
Scan flops swapped        6,835            5,032
========================  ===============  ================

Lines from the stage reports::

    stage place            stage place
    setup_wns_ps -5.6      setup_wns_ps -4.9
    setup_tns_ps -53.1     setup_tns_ps -27.5
    utilization_pct 61.6   utilization_pct 54.9

The worst paths of the partition's first placement ran from ``cfg_nco_word``
through the NCO phase accumulators (-139 ps) with a settings budget of 450 ps.
The settings come from top registers, so we derived the budget again from the
top's wire and offset (see the specification's port budgets) and set it to
350 ps, which closed those paths. The repair stage is held to LVT and RVT and
SLVT is released only for the last detailed-placement repair, which left the
SLVT share at 0.2%, far below the 35% ceiling.

The dies are larger than the plan drew them, because the measured cell
counts are larger (run 01): the partition is 84.8 x 121.1 um against
66 x 95 um, and the top 389.5 x 259.7 um against 310 x 207 um, with the same
utilization targets.

.. image:: pictures/prach_top_place.png
   :width: 600

.. image:: pictures/prach_lane_place.png
   :width: 300

With the scan chains stitched by location after global placement, the CI
run of commit ``8bfc53c`` from a clean clone gave -6.8 ps (TNS -63 ps) for the
partition and -4.7 ps (TNS -16 ps) for the top, the same in every rebuild.

Not checked in these runs: routing, hold (ideal clocks), and the partition at
three carriers per lane, whose outline the floorplan script derives but which
was not placed.
