Integration notes
=================

Milkfish-PRACH is delivered as one hard block, ``prach_top``, 389.448 by
259.740 um, with its four lane partitions and ten SRAMs inside. One instance
serves four receive streams, so the SoC places two instances for its eight.
The instances share nothing inside, and each has its own clocks, resets,
register slave, formatter port and scan ports. Ports and registers are in the
interface document, and the function behind them in the specification.

Release 1.3 is release 1.2 with one ECO on the routed top, STATUS bit 8
(``TURNAROUND_LATE``, interface document, "Registers"). It changes no port,
pin, outline or placement of a frozen cell, and no partition: its 24 new
cells take free sites near the register file, and only their nets and the
nets whose pins changed were routed, with every other wire held as it was
(run record "Release 1.3", run 27). The new register is a scan flop in
``core_clk`` chain 16, which then holds 1,633 flops and returns its input
inverted; the scan shift of the ECO's netlist passed all 20 chains in
run 27. Release 1.3's figures below are release 1.2's unless a line names
the ECO.

Release 1.4 is not signed off, so these notes describe release 1.3. Its
release run, run 32, keeps the frozen outlines with new sizes inside them:
the block is 390.528 by 260.550 um and each partition 85.010 by 121.464 um,
since the floorplan sizes both from their cell area (run record "Release
1.4: the outline held, and run 32"). In that run the top passed every
group of its own sign-off and the partition failed hold by 1.5 ps at one
scan input endpoint. Its scan chains are given in that record, and its
pin map, clocks and views were not read for these notes.

Figures below name their run. Run 26 is the release run of release 1.2,
one ``make signoff`` from a clean checkout, and the hand-off views come
from its routed databases. Its partition's sign-off gives the same slack,
power, IR drop and cell area as run 20's and run 18's, whose partition
databases were equal byte for byte (run 26's were not compared with them),
and its top was built again with release 1.2's boundary budgets on the
same floorplan and clock plan, so a figure that names run 18 or run 20
describes that partition, and that top up to its repair. Runs 12 (partition) and 13 (top) are the earlier signed-off
databases, named where a figure was not measured again. Figures that
involve an SRAM rest on the kit's typical-only SRAM model and are
estimates.

Two instances
-------------

=====================  =======================================================
Item                   What the SoC must provide
=====================  =======================================================
Streams                Stream ``s`` goes to one instance's ``lane<N>_*`` with
                       its own converter clock, for example instance
                       ``s / 4``, lane ``s mod 4``.
Formatter              One formatter port per instance. ``fmt_carrier`` (0 to
                       7) counts carriers within the instance, so the SoC
                       must add the instance to it, for example
                       ``8 x instance + fmt_carrier``.
Registers              One AHB-Lite slave per instance with its own
                       ``ahb_hsel`` and a 4 KB window (``ahb_haddr[11:0]``).
                       ``ID`` and ``PARAMS`` read the same in both, so
                       software tells the instances apart by address.
Symbol strobe          One ``symbol_strobe`` per instance, a one-cycle pulse
                       on that instance's ``core_clk``.
Scan                   20 chains per instance, 40 in all.
=====================  =======================================================

Pin map
-------

Every signal pin sits on the die edge, on M5 along the north and south edges
and on M4 along the west and east edges. The tables below were printed from
the routed top of run 18 by ``scripts/pin_map.tcl``, and they are the same as
run 13's
(``DB=build/flow/prach_top/final.odb openroad -no_init -no_splash -exit
scripts/pin_map.tcl``).
Span is the position of the pins along their edge, x on the north and south
edges and y on the west and east edges, measured from the die's lower left
corner. Each interface is in one run of pins, with two exceptions:
``ahb_htrans[0]``, which the slave does not read, sits at the north end of the
west edge, and the top's own chain inputs ``scan_in[19:16]`` sit at the south
end of the east edge.

=========  =========  ====  =====  =====  ===========================================  ==============================================================================================================================
Interface  Direction  Pins  Edge   Layer  Span (um)                                    Ports
=========  =========  ====  =====  =====  ===========================================  ==============================================================================================================================
lane 0     input      35    south  M5     48.1 to 51.3                                 lane0_clk, lane0_iq[31:0], lane0_rst_n, lane0_valid
lane 1     input      35    south  M5     144.8 to 148.1                               lane1_clk, lane1_iq[31:0], lane1_rst_n, lane1_valid
lane 2     input      35    south  M5     241.6 to 244.9                               lane2_clk, lane2_iq[31:0], lane2_rst_n, lane2_valid
lane 3     input      35    south  M5     338.4 to 341.6                               lane3_clk, lane3_iq[31:0], lane3_rst_n, lane3_valid
core       input      2     north  M5     218.3 to 218.4                               core_clk, core_rst_n
AHB-Lite   input      54    west   M4     125.7 to 134.1, 259.0 (ahb_htrans[0])        ahb_haddr[11:0], ahb_hready, ahb_hsel, ahb_hsize[2:0], ahb_htrans[1:0], ahb_hwdata[31:0], ahb_hwrite, fabric_clk, fabric_rst_n
AHB-Lite   output     34    west   M4     125.8 to 132.9                               ahb_hrdata[31:0], ahb_hreadyout, ahb_hresp
strobe     input      1     west   M4     130.2                                        symbol_strobe
formatter  input      1     north  M5     196.4                                        fmt_ready
formatter  output     39    north  M5     192.8 to 196.6                               fmt_carrier[3:0], fmt_data[31:0], fmt_first, fmt_last, fmt_valid
scan       input      22    east   M4     0.7 to 1.0 (scan_in[19:16]), 127.4 to 130.9  scan_en, scan_in[19:0], test_mode
scan       output     20    east   M4     127.5 to 130.4                               scan_out[19:0]
=========  =========  ====  =====  =====  ===========================================  ==============================================================================================================================

================  =====  =====  =======  =======
Port              Edge   Layer  x (um)   y (um)
================  =====  =====  =======  =======
``core_clk``      north  M5     218.364  259.698
``core_rst_n``    north  M5     218.268  259.698
``fabric_clk``    west   M4     0.042    127.836
``fabric_rst_n``  west   M4     0.042    133.404
``lane0_clk``     south  M5     51.324   0.042
``lane0_rst_n``   south  M5     50.940   0.042
``lane1_clk``     south  M5     148.092  0.042
``lane1_rst_n``   south  M5     147.708  0.042
``lane2_clk``     south  M5     244.860  0.042
``lane2_rst_n``   south  M5     244.476  0.042
``lane3_clk``     south  M5     341.628  0.042
``lane3_rst_n``   south  M5     341.244  0.042
================  =====  =====  =======  =======

The supply pins are the top's M7 straps. The short pairs run over the SRAM
row, in the gaps between SRAM pairs.

======  =====  ======  ==========  ==========  ================  ==============================
Supply  Layer  Straps  Width (um)  Pitch (um)  y (um)            x (um)
======  =====  ======  ==========  ==========  ================  ==============================
VDD     M7     4       0.544       53.99       208.11 to 257.59  116.56, 170.58, 224.53, 278.54
VDD     M7     36      0.544       10.80       2.15 to 257.59    3.83 to 381.83
VSS     M7     4       0.544       53.99       208.11 to 257.59  117.26, 171.28, 225.23, 279.25
VSS     M7     36      0.544       10.80       2.15 to 257.59    3.16 to 381.16
======  =====  ======  ==========  ==========  ================  ==============================

Clocks
------

All six clocks are asynchronous to each other. ``core_clk`` must come from a
1.0 GHz source, each ``lane<N>_clk`` from its converter link at 122.88 MHz,
and ``fabric_clk`` is the AHB-Lite clock at 250 MHz. In the ``shift`` mode
every clock runs at 10 ns from its own port.

The insertion delay below runs from the clock port to the register clock
pins, at SS on sign-off's SS parasitics and at FF on its FF parasitics. A
mean is sign-off's mean clock arrival, and a range comes from the project's
clock measurement.

=================  ============================  ===========================  ===========================  ========================
Clock port         Reaches                       SS                           FF                           Run
=================  ============================  ===========================  ===========================  ========================
``core_clk``       top registers (4,902)         mean 299.7 ps, 284.3 to      mean 195.3 ps                run 18
                                                 335.0 ps
``core_clk``       partition ``core_clk`` pins   182.0 to 187.0 ps            up to 129.5 ps               run 18
``core_clk``       partition registers           320.3 to 343.7 ps            up to 260.6 ps               run 18
``lane<N>_clk``    lane N registers              71.6 ps mean from the pin    45.4 ps mean from the pin    run 18
``fabric_clk``     AHB slave registers           mean 68.6 ps                 mean 44.6 ps                 run 18
=================  ============================  ===========================  ===========================  ========================

The FF figures at the pins and the partition registers come from the two
scripts behind ``make views-compare`` (``scripts/views/compare_model.tcl``
and ``compare_model.py``), run once more by hand at FF on run 18's
databases and FF parasitics, outside ``make signoff``. The top's Liberty
model carries the clock tree only up to the partition pins (178.3 ps at SS
and 129.5 ps at FF), while every port arc counts the partitions' own trees,
so an integrator who balances the SoC's tree against the block must use the
latest register: 362.7 ps at SS and 254.2 ps at FF in run 18 without OCV,
and 371.6 and 260.6 ps with the 5% derate that ``write_timing_model``
leaves out of the model's arcs.

Inside a partition, measured from its own pins, the core tree reaches its
registers at a mean of 171.5 ps at SS and 110.0 ps at FF (sign-off's mean,
counting the NCO group and the SDC's driver at the pin; 138.3 to 156.7 ps at
SS from the cells that the pin drives, without the group), and the lane
tree at a mean of 71.6 ps at SS and 45.4 ps at FF (run 18).

The core clock also carries one deliberate offset, which the skew schedule
document lists with its achieved value at both corners.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers of
that clock, with a ``BUFx4_ASAP7_75t_R`` driving each input and 10 fF on each
output. Uncertainty is 30 ps for setup and 10 ps for hold. Minimum delays
are 0 throughout. The ``shift`` mode keeps the functional budgets at its
10 ns period (constraints of the top, held by its sign-off configuration).

==================================  =========  ======================  ==============
Ports                               Clock      ``func``                ``shift``
==================================  =========  ======================  ==============
``lane<N>_iq``, ``lane<N>_valid``   lane N     input 3.7 ns            input 3.7 ns
``ahb_*`` inputs, ``fabric_rst_n``  fabric     input 2.0 ns            input 2.0 ns
``ahb_*`` outputs                   fabric     output 2.0 ns           output 2.0 ns
``symbol_strobe``                   core       input 0.4 ns            input 0.4 ns
``fmt_ready``                       core       input 0.65 ns           input 0.65 ns
``fmt_*`` outputs                   core       output 0.65 ns          output 0.65 ns
``scan_in[k]``                      chain k    input 0.3 ns            input 0.3 ns
``scan_out[k]``                     chain k    not timed               output 0.3 ns
``scan_en``, ``test_mode``          core       held low                held high
``core_rst_n``, ``lane<N>_rst_n``   none       at most 1.0 ns to the   at most 10 ns
                                               synchronizers, no hold
==================================  =========  ======================  ==============

A scan port is timed on its chain's clock. The formatter flops keep 350 ps of
the core period inside the block, so the wire to the formatter and its own
setup get 650 ps. In ``func`` the scan outputs show the last flop of each
chain and must not be sampled.

Every port also has an electrical limit, which the delivered Liberty views
carry as ``max_transition`` on each input and ``max_capacitance`` on each
output, so that the SoC's own repair and sign-off hold it. The block's own
timing uses the BUFx4 above, which gives less slew than these limits; the
SoC's timing through the views reads its own.

======================================  ==========================
Ports                                   Limit
======================================  ==========================
``fmt_ready``, ``symbol_strobe``        40 ps of input slew
``core_clk``, ``lane<N>_clk``,          60 ps of input slew
``fabric_clk``
every other input                       300 ps of input slew
every output                            10 fF of load
======================================  ==========================

The 10 fF is the SoC's own load. Where the view gives an output pin
capacitance of its own (the block's wire to the port), its
``max_capacitance`` is that capacitance plus 10 fF, because sta counts the
pin's capacitance in the load that it holds to the limit.

Inside the block each partition pin has a budget of the same kind, held by
the partition's views on the top's side, met by the top's repair and ECO,
and read across the hierarchy by flat timing. The specification derives
them under "Pin electrical budgets".

======================================  ==========================  ==========================
Partition pins                          Budget                      Worst in run 26
======================================  ==========================  ==========================
``cfg_*``                               40 ps of input slew         29.9 ps (``cfg_nco_word[47]``)
``core_clk``, ``lane_clk``              60 ps of input slew         36.4 ps (``core_clk``, FF)
``core_rst_n``                          250 ps of input slew        at most 75% of the budget
every other input                       300 ps of input slew        at most 75% of the budget
every output                            10 fF of the top's load     10.9 fF of 12.4 fF
                                        (view: plus the pin's own)  (``car_data[14]``, FF)
======================================  ==========================  ==========================

The worst figures are those of the flat read, which names the pin of each
direction that comes nearest its limit and lists every pin within 10% of
it: in run 26 it lists none, and the nearest input, ``cfg_nco_word[47]``,
is at 75% of its budget, so every other input is at most 75% of its own.

Resets
------

All resets are active low. ``core_rst_n`` and ``lane<N>_rst_n`` may be
asserted at any time and are synchronized inside. ``fabric_rst_n`` is the
AHB-Lite bus reset and must be asserted and released on ``fabric_clk`` edges,
like the other bus inputs. Every register outside the synchronizers is reset
synchronously behind its synchronizer, so the clocks must run while a reset
is asserted. At the block's ports ``core_rst_n`` and ``lane<N>_rst_n`` take
effect at the third edge of each clock that they reach, and ``fabric_rst_n``
at the first ``fabric_clk`` edge at which it is low.

The resets may be released in any order. Lane samples are taken once both the
lane and the core are out of reset. Register accesses get ERROR until the
core is out of reset, and an access within four fabric cycles of the core's
release may get either ERROR or OKAY. A convenient order is to release
``core_rst_n`` and ``fabric_rst_n``, program the carriers, release the lanes
and then send strobes.

=====================  =====================================================
Reset alone            What the ports show
=====================  =====================================================
``lane<N>_rst_n``      Lane N's samples are discarded without counting a
                       drop, and its filter, NCO and half-band state is
                       flushed. Its carriers that were skipping or collecting
                       abort and set their ``ABORTED`` bit. Occasions already
                       held still go out on ``fmt_*``. A sample presented in
                       the first lane cycles after release is discarded until
                       the synchronized reset has released.
``core_rst_n``         All settings and status are cleared. ``fmt_valid`` is
                       low, lane samples are discarded, ``symbol_strobe`` is
                       ignored and every AHB-Lite access gets ERROR.
``fabric_rst_n``       The slave resets, with ``ahb_hreadyout`` high and
                       ``ahb_hresp`` low. Settings and status live in the core
                       domain and are kept. A handshake in flight is completed
                       by the core side. An access in the first fabric cycle
                       after release is taken.
=====================  =====================================================

Scan
----

In the ``shift`` mode ``scan_en`` and ``test_mode`` are high, and
``test_mode`` holds every clock gate open. Each chain stays in one clock
domain, so no chain needs a lockup latch, and the tester clocks each chain
through its own clock port. The kit's scan flop has an inverted output only,
so a chain of odd length returns its input inverted.

=============================  ===============  ======  =========  ========
Chains                         Domain           Flops   Inverted   Run
=============================  ===============  ======  =========  ========
4N (lane N)                    ``core_clk``     2,169   yes        run 18
4N+1, 4N+2 (lane N)            ``core_clk``     2,170   no         run 18
4N+3 (lane N)                  ``lane<N>_clk``  298     no         run 18
16, 17, 18 (top)               ``core_clk``     1,632   no         run 18
19 (top)                       ``fabric_clk``   126     no         run 18
=============================  ===============  ======  =========  ========

In release 1.3 the turnaround-late ECO added one scan flop, the STATUS bit
8 register, to the ``core_clk`` top chain that passed nearest to it: chain
16, which then held 1,633 flops and returned its input inverted (run 27).
From release 1.4 the register is in the RTL, and the flow synthesizes,
places, clocks and stitches it into scan like any other register; the
table above gives release 1.2's chains, and the release run of release 1.4
gives its own in its run record.

Chain k enters on ``scan_in[k]`` and leaves on ``scan_out[k]``. The longest
chain takes 2,170 shift cycles, 21.7 us at 10 ns. All 20 chains of the
routed netlists were shifted through in simulation (run 18).

Power
-----

==============================  ====================  =====  ================
Figure                          Value                 Limit  Run
==============================  ====================  =====  ================
Workload power, one instance    125.76 mW                    run 18, sign-off
Workload power, one partition   13.03 mW                     run 18, sign-off
SRAM load in the IR-drop model  3 mW each, ten SRAMs
Static IR drop, top             1.03% VDD, 1.07% VSS  1.4%   run 18, sign-off
Static IR drop, partition       0.13% VDD, 0.14% VSS  0.5%   run 18, sign-off
==============================  ====================  =====  ================

The workload is the bench's sustained run with all four lanes at full rate,
at TT. The top's figure counts its four partitions at their own workload
power (13.04 mW each, the partition's figure rounded up) and its ten
SRAMs. The static drop limit of 2% per rail is shared
between the levels, 1.4% at the top and 0.5% in a partition, because their
drops add. The top's figure assumes the SoC's grid feeds every M7 strap from
M8 straps that cross it every 20 um, and it does not include the drop in that
grid.

Abstract
--------

The top routes on M1 to M7 and leaves M8 and above to the SoC. An abstract
written from the routed database of run 18 with ``write_abstract_lef
-bloat_occupied_layers``, as the partition's view is written, blocks M1 to M7
and the threshold-voltage layers over the whole outline, and carries the
signal pins and the M7 supply straps above as pins. The SoC therefore reaches
signal pins from outside the outline, on M4 at the west and east edges and on
M5 at the north and south edges, and reaches the supplies from M8.

Views
-----

The hand-off set is the GDS, the LEF abstract, Liberty, the netlist, SPEF at
each corner, and the SDC of both modes, ``func`` and ``shift``. Each Liberty
view is written in a session of its own, so that it keeps its own corner's
clock-to-output. ``make views`` builds the set from the routed top and
partition databases, and ``make signoff`` builds it after both sign-off runs
and reads every view back.

==========================  =============================================  ==========================
Folder                      Files                                          Liberty corners
==========================  =============================================  ==========================
``build/views/prach_top``   ``prach_top.gds``, ``.lef``, ``.v``,           SS, FF
                            ``_ss.lib``, ``_ff.lib``, ``_ss.spef``,
                            ``_tt.spef``, ``_ff.spef``, ``_func.sdc``,
                            ``_shift.sdc``
``build/views/prach_lane``  the same set for ``prach_lane``, with          SS, TT, FF
                            ``_tt.lib`` as well
==========================  =============================================  ==========================

The GDS holds the partitions' layout, but the kit's ``fakeram_256x64`` has no
layout, so its cell is empty in the stream. The SRAM timing is the kit's
typical-only model, so the constraints derate it by 10% each way and every
figure that rests on it is an estimate.

Known limits
------------

Release 1.2 passes both sign-off runs and every one of the project's
measurements in run 26 (SIGNOFF PASS prach_lane, 27 passed; SIGNOFF PASS
prach_top, 29 passed; flat timing and its electrical read in both modes at
both corners). The ``fmt_ready`` budget counts from the whole block's mean
core arrival, while the ``fmt_data`` flops are clocked earlier (277.2 ps
against 351.4 ps at SS in flat timing, run 19), so the top's flow times
that input 40 ps tighter than its 0.65 ns. In run 26 the worst flat setup
path reads +5.9 ps at SS and the worst flat hold +2.2 ps at FF.

Every partition pin is within its budget in run 26, at the top's sign-off
and in the flat read: the worst input ``u_lane2/cfg_nco_word[47]`` at
29.9 ps against 40 ps, the worst output ``u_lane2/car_data[14]`` at
10.9 fF against its view's 12.4 fF. The top's ECO put a BUFx4 at four
``u_lane0`` outputs (``car_data[11]``, ``car_data[27]``, ``car_data[28]``
and ``sts_lane_reset``) that the routed top had left over their limit or
within 10% of it. Release 1.1's views gave the partition inputs no slew
limit and the outputs no load limit: an SoC that still takes release
1.1's views must hold its own drivers into ``prach_top`` to 300 ps.

Changes after the freeze
------------------------

Release 1.3 is built by ``make signoff`` at its own commit, ``da9edfd``
(``git checkout da9edfd``, then ``make signoff`` with ``build/`` empty):
that commit builds release 1.2's levels, applies the ECO's patches to a
copy of the sources, and runs the ECO on the routed top as steps of the
same command. From release 1.4 the change is in ``rtl/`` and no ECO runs.

A later change to a frozen routed top can take release 1.3's method, whose
files are at that commit:

- the change is a patch against the repository, applied to a copy of the
  sources and synthesized there; a netlist comparison against the frozen
  netlist lists the cells to add and remove (``eco/turnaround_late/``);
- the ECO adds those cells by name to the routed top on free sites, and
  routes only their nets and the nets whose pins changed, with every other
  net held as special wiring in a scratch session read from DEF
  (``flow/lib/eco_held_route.tcl`` and ``flow/eco_held_route.tcl``, kept
  on main with their checks, ``make eco-held-route-checks``). DRT's
  checker then runs on the changed database against the frozen one, each
  in a session of its own (``flow/eco_drc_check.tcl``);
- the change is signed off by a configuration of its own whose
  ``[frozen]`` table names the routed top as the start and keeps the
  ports, pins, pin order, outline, placement and clock tree, with the
  added and removed cells under ``except``, and whose goals bound the
  cells added, moved and resized and the nets rerouted, derived from the
  netlist comparison before the first trial
  (``signoff/prach_top_turnaround_late.toml`` at that commit).
