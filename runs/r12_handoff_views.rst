Hand-off views of runs 12 and 13, read back and compared
=========================================================

``make views`` writes the hand-off set of both levels into
``build/views/prach_lane`` and ``build/views/prach_top`` from the signed-off
routed databases, the partition's of run 12 and the top's of run 13, with
sign-off's extracted parasitics. The databases are read where the flow left
them and never rebuilt. Every view is a stage with a ``.sum`` of its inputs,
like the flow's stages.

===================  ===================================  ==================================
View                 ``prach_lane``                       ``prach_top``
===================  ===================================  ==================================
GDS                  copy of the flow's ``final.gds``     copy of the flow's ``final.gds``
LEF                  copy of the view written for the     ``write_abstract_lef``
                     top
Liberty              SS, TT and FF, copies of the views   SS and FF, ``write_timing_model``,
                     written for the top                  one session a corner
Netlist              copy of ``final.v``                  copy of ``final.v``
SPEF                 sign-off's SS, TT and FF             sign-off's SS, TT and FF
SDC                  func and shift, ``write_sdc``        func and shift, ``write_sdc``
===================  ===================================  ==================================

The SDC views are the constraints as sign-off reads them: scan pins held by
case analysis, clocks propagated, and each port budget counted from the
register that ``at_mean_arrival`` chose on the routed wires at SS, written
out with its pin. They need no project script to be read, and they begin
with ``set_units -time ps -capacitance fF``, so that a session in other units
warns. The top's func SDC matches the constraints that sign-off read in run 13 (its
effective SDC at SS, written in ns) line for line and value for value. The top's Liberty is written without the SDC's input drivers, as the
partition's is, because ``write_timing_model`` would count the clock port's
driver into every arc.

Run times, with other jobs on the machine and ``make -j2`` (two sessions of
two threads):

=====================================  ==========
Target                                 Wall time
=====================================  ==========
``make -j2 views``, empty folder       3 min 37 s
``make views``, nothing changed        10 s
``make views-check``                   3 min 38 s
``make views-check-bad``               1 min 33 s
``make views-compare``                 1 min 1 s
=====================================  ==========

Read-back
---------

``make views-check`` loads each view with the tool that takes it (GDS in
KLayout, LEF and Liberty in OpenROAD, netlist, SPEF and SDC in sta) and gave
21 PASS lines, for example::

    VIEW prach_top gds prach_top.gds PASS 389.448 x 259.740 um, 266 cells
    VIEW prach_top lef prach_top.lef PASS 389.448 x 259.740 um, 313 signal pins
    VIEW prach_top liberty prach_top_ss.lib PASS 315 pins, 227 setup, 213 hold and 92 clock-to-output arcs
    VIEW prach_top netlist prach_top.v PASS 224155 instances, 313 ports
    VIEW prach_top spef prach_top_tt.spef PASS every loaded net annotated
    VIEW prach_top sdc prach_top_shift.sdc PASS 6 clocks, core period 10000.0 ps

``make views-check-bad`` spoils copies of the partition's views, one fault a
copy, and passes only when every check fails on its own fault::

    gds_cut: VIEW prach_lane gds prach_lane.gds FAIL Unexpected end-of-file (position=27995984, ...)
    lef_pin: VIEW prach_lane lef prach_lane.lef FAIL pins differ from the Liberty: 0 only in LEF (), 1 only in Liberty (car_data[0])
    liberty_syntax: VIEW prach_lane liberty prach_lane_ss.lib FAIL unreadable: STA-0164
    liberty_missing: VIEW prach_lane liberty prach_lane_tt.lib FAIL missing
    netlist_cell: VIEW prach_lane netlist prach_lane.v FAIL 1 instances of cells without Liberty, 0 warnings
    spef_net: VIEW prach_lane spef prach_lane_tt.spef FAIL 1 loaded nets unannotated (_54531_/Y first), 0 warnings
    sdc_port: VIEW prach_lane sdc prach_lane_func.sdc FAIL 1 warnings, core period 1000.0 ps

An empty views folder fails every check with ``missing``.

The top's model against the routed top
--------------------------------------

``make views-compare`` times the routed top (run 13 database, sign-off's SS
parasitics, propagated clocks, the func SDC) at 26 ports of the formatter,
AHB-Lite, strobe and lane interfaces, and sets each figure beside the SS
model's arc. Both count from the clock edge at the clock port: at an input
the setup or hold figure (data delay against the capture register's clock
latency and its check), at an output the clock-to-output delay into the
SDC's 10 fF. The routed figures leave out the input drivers and the port
budgets' reference registers, as the model does. A selection of the 84
arcs (difference is model minus routed):

===================  ============  =======  ==============  ==========  ==============
Port                 Arc           Model    Routed, 5% OCV  Difference  Routed, no OCV
===================  ============  =======  ==============  ==========  ==============
``fmt_ready``        setup, rise   74.0     94.3            -20.3       74.0
``fmt_ready``        hold, rise    49.4     65.5            -16.1       49.4
``symbol_strobe``    setup, rise   -29.8    -14.2           -15.6       -29.8
``symbol_strobe``    hold, fall    68.2     84.1            -15.9       68.2
``ahb_hsel``         setup, rise   230.2    245.4           -15.2       230.2
``ahb_hsel``         hold, rise    -84.9    -75.2           -9.7        -84.9
``ahb_hwdata[31]``   setup, fall   92.1     100.5           -8.4        92.1
``ahb_haddr[2]``     hold, fall    -1.0     4.5             -5.5        -1.0
``lane0_valid``      setup, fall   154.9    161.7           -6.8        154.9
``lane3_iq[15]``     hold, fall    -114.5   -109.1          -5.4        -114.5
``fmt_valid``        output, rise  405.2    427.1           -21.9       406.7
``fmt_data[0]``      output, rise  339.8    360.9           -21.1       343.7
``fmt_carrier[0]``   output, rise  332.3    371.0           -38.7       353.3
``ahb_hreadyout``    output, rise  204.2    218.1           -13.9       207.7
``ahb_hrdata[0]``    output, rise  219.3    231.9           -12.6       220.9
``ahb_hrdata[31]``   output, rise  193.8    212.9           -19.1       202.8
===================  ============  =======  ==============  ==========  ==============

All figures are in ps. Over all 84 arcs the model reads low: setup by 4.8 to
20.3 ps, hold by 4.6 to 16.1 ps and clock-to-output by 11.9 to 38.7 ps.
Two causes account for it:

- ``write_timing_model`` sets the SDC's derates aside while it writes, so
  the model carries no OCV. Without the derates the routed setup and hold
  figures equal the model's to 0.05 ps. The integrator must derate the
  model's arcs (cell delay and check) as sign-off derates the block.
- The clock-to-output tables are indexed by the load outside the block, and
  the port net's own wire drops out of the driver's delay. Without OCV the
  outputs still read 1.2 to 4.9 ps low, and more where the port net is long:
  ``fmt_carrier[0]`` has 10.3 fF of wire and reads 21.0 ps low,
  ``ahb_hrdata[31]`` has 2.0 fF and reads 9.0 ps low.

Core clock insertion
--------------------

The models carry the core clock's insertion as ``min_clock_tree_path`` and
``max_clock_tree_path`` at ``core_clk``. The routed figures are the earliest
and latest register latency from ``report_clock_latency``, with the
partitions' registers counted through the partition Liberty's own tree
(224.5 ps rise at SS, 150.5 ps at FF, no OCV).

======  ==========  ======================  ===========================  ==============================
Corner  Edge        Model min / max (ps)    Earliest register (ps),      Latest register (ps),
                                            no OCV / 5% OCV              no OCV / 5% OCV
======  ==========  ======================  ===========================  ==============================
SS      rise        162.5 / 164.9           162.5 / 154.3                389.4 / 397.6
SS      fall        173.2 / 178.1           173.2 / 164.5                418.6 / 427.5
FF      rise        120.1 / 121.7           120.1 / 114.1                272.2 / 278.3
FF      fall        125.3 / 128.3           125.3 / 119.0                282.8 / 289.2
======  ==========  ======================  ===========================  ==============================

The earliest register is a transform register
(``u_transform.multiply_imag``) and the latest a register inside
``u_lane0``. The model's minimum is the earliest register's latency, but
its maximum is only the top's own tree up to ``u_lane0/core_clk`` (164.9 ps
at SS): ``write_timing_model`` leaves the partition's internal tree out of
the clock tree path, although it counts it in every port arc. An integrator
who balances the SoC tree against the model's clock tree path must take the
latest register as 389.4 ps at SS and 272.2 ps at FF (no OCV), not 164.9 and
121.7 ps.

What was not run
----------------

The FF row of the insertion table comes from the same comparison script run
at FF by hand, since ``make views-compare`` runs SS only. No comparison was
made at FF, nor for the partition's models, nor for the top's scan ports.
The partition's LEF and Liberty are the views written for the top from the
flow's own extraction (``final.spef``), while its SPEF views are sign-off's.
The top has no TT model. The views were built from the databases in the
build cache, not from a clean checkout.
