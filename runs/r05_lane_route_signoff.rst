Run 08: the lane partition routed, streamed and signed off
==========================================================

Stage times on up to eight threads: post-tree repair 3 min 39 s, global route
about 8 min, detailed route 37 min (11,883, then 1,381, 877 and 0 violations
by its sixth iteration), fill, final, GDS and views about 6 min. The whole
sign-off run took about 20 minutes at ``-j 8``.

The partition was taken from its tree through timing repair at SS and FF,
global and detailed routing, fill, the final database and GDS, and its views,
with ``make gds-lane`` and ``make LANE_VIEW_STAGE=final abstract-lane``. Then
``signoff run signoff/prach_lane.toml`` ran every group in both modes.

========================  ==============  ==================  ==============
Figure                    After the tree  After global route   Final
========================  ==============  ==================  ==============
SS setup WNS (flow)       4.0 ps          -4.4 ps             8.4 ps
SS hold WNS (flow)        12.0 ps         13.3 ps             17.7 ps
FF hold WNS (flow)        4.7 ps          5.0 ps              0.5 ps
Hold buffers              970, 1.12%      1,024, 1.18%        1,024, 1.18%
SLVT cells                0.8%            1.8%                1.8%
Global-route overflow                     0
Router violations                                             0
========================  ==============  ==================  ==============

Sign-off's own figures (extracted parasitics, 5% OCV, each corner in its own
session)::

    setup_slack_ns 0.003748     hold_slack_ns 0.00047
    clock_latency_ns 0.244      clock_skew_ns 0.053     clock_slew_ps 19.4
    utilisation_pct 65.0        drc_violations 0        router_violations 0
    power_mw 12.296             ir_drop_pct 0.118 (limit 0.5)

The first whole run failed only where the configuration was short. The
partition's bench is the top's bench, so it needs the SRAM model
(``fakeram_256x64`` among the partition's macros), and the crossings needed
their entries: the FIFO's Gray pointers and drop toggle as synchronizers, the
two raw resets and the lane-side pointer hold as resets, and the FIFO words
as data qualified by the synchronized write pointer. With those added, the
second whole run gave::

    SIGNOFF PASS prach_lane: 26 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults, record

and wrote the partition's figures to ``runs/signoff.csv``.

The one deliberate offset of the partition came from this run. After the
post-tree repair, ``cfg_nco_word`` into the NCO phase accumulators still
missed by 16 ps at SS, because those registers were clocked about 35 ps ahead
of the mean arrival that the 350 ps budget counts from. One BUFx4 ahead of
their clock pins (``late_clock_registers`` in the partition's route settings)
lands them 34 ps after the other core registers at SS and 23 ps at FF. The
skew schedule records it. A hold ECO to widen the 0.47 ps of FF hold was tried
and dropped, because its detailed route exploded to 396,000 violations at 30%
of its first pass. Flat timing at the top may read 4 to 6 ps worse inside the
partition, so this hold margin is thin.

Not checked here: the partition's own tree is 244 ps at SS, so at the top
its registers land 170 to 260 ps after the top's (run 07). Shortening it means
a new tree and a new route of the partition. No ECO stage is scripted yet.

.. image:: pictures/prach_lane_final.png
   :width: 300
