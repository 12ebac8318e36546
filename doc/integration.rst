Integration notes
=================

Milkfish-PRACH is delivered as one hard block, ``prach_top``, 390.528 by
260.550 um, with its four lane partitions (85.010 by 121.464 um each) and ten
SRAMs inside. One instance serves four receive streams, so the SoC places two
instances for its eight. The instances share nothing inside, and each has its
own clocks, resets, register slave, formatter port and scan ports. Ports and
registers are in the interface document, and the function behind them in the
specification.

These notes describe release 1.4. Every figure comes from run 33, its release
run, one ``make signoff`` of commit ``0122946`` from a clean checkout (run
record "Release 1.4: the last hold endpoint buffered, and run 33"), and the
hand-off views are built from its routed databases. Figures that involve an
SRAM rest on the kit's typical-only SRAM model and are estimates.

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
and on M4 along the west and east edges. The tables below are printed from
the routed top by ``scripts/pin_map.tcl``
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
lane 0     input      35    south  M5     48.2 to 51.4                                 lane0_clk, lane0_iq[31:0], lane0_rst_n, lane0_valid
lane 1     input      35    south  M5     144.9 to 148.2                               lane1_clk, lane1_iq[31:0], lane1_rst_n, lane1_valid
lane 2     input      35    south  M5     241.7 to 245.0                               lane2_clk, lane2_iq[31:0], lane2_rst_n, lane2_valid
lane 3     input      35    south  M5     338.5 to 341.7                               lane3_clk, lane3_iq[31:0], lane3_rst_n, lane3_valid
core       input      2     north  M5     218.8 to 218.9                               core_clk, core_rst_n
AHB-Lite   input      54    west   M4     126.1 to 134.5, 259.7 (ahb_htrans[0])        ahb_haddr[11:0], ahb_hready, ahb_hsel, ahb_hsize[2:0], ahb_htrans[1:0], ahb_hwdata[31:0], ahb_hwrite, fabric_clk, fabric_rst_n
AHB-Lite   output     34    west   M4     126.2 to 133.3                               ahb_hrdata[31:0], ahb_hreadyout, ahb_hresp
strobe     input      1     west   M4     130.6                                        symbol_strobe
formatter  input      1     north  M5     194.4                                        fmt_ready
formatter  output     39    north  M5     193.4 to 199.7                               fmt_carrier[3:0], fmt_data[31:0], fmt_first, fmt_last, fmt_valid
scan       input      22    east   M4     0.7 to 1.0 (scan_in[19:16]), 127.8 to 131.0  scan_en, scan_in[19:0], test_mode
scan       output     20    east   M4     127.9 to 135.4                               scan_out[19:0]
=========  =========  ====  =====  =====  ===========================================  ==============================================================================================================================

================  =====  =====  =======  =======
Port              Edge   Layer  x (um)   y (um)
================  =====  =====  =======  =======
``core_clk``      north  M5     218.940  260.508
``core_rst_n``    north  M5     218.844  260.508
``fabric_clk``    west   M4     0.042    128.220
``fabric_rst_n``  west   M4     0.042    133.788
``lane0_clk``     south  M5     48.156   0.042
``lane0_rst_n``   south  M5     48.924   0.042
``lane1_clk``     south  M5     144.924  0.042
``lane1_rst_n``   south  M5     145.692  0.042
``lane2_clk``     south  M5     241.692  0.042
``lane2_rst_n``   south  M5     242.460  0.042
``lane3_clk``     south  M5     338.460  0.042
``lane3_rst_n``   south  M5     339.228  0.042
================  =====  =====  =======  =======

The supply pins are the top's M7 straps. The short pairs run over the SRAM
row, in the gaps between SRAM pairs.

======  =====  ======  ==========  ==========  ================  ==============================
Supply  Layer  Straps  Width (um)  Pitch (um)  y (um)            x (um)
======  =====  ======  ==========  ==========  ================  ==============================
VDD     M7     4       0.544       53.99       213.13 to 258.40  116.56, 170.58, 224.53, 278.54
VDD     M7     36      0.544       10.80       2.15 to 258.40    3.83 to 381.83
VSS     M7     4       0.544       53.99       213.13 to 258.40  117.26, 171.28, 225.23, 279.25
VSS     M7     36      0.544       10.80       2.15 to 258.40    3.16 to 381.16
======  =====  ======  ==========  ==========  ================  ==============================

Clocks
------

All six clocks are asynchronous to each other. ``core_clk`` must come from a
1.0 GHz source, each ``lane<N>_clk`` from its converter link at 122.88 MHz,
and ``fabric_clk`` is the AHB-Lite clock at 250 MHz. In the ``shift`` mode
every clock runs at 10 ns from its own port.

The insertion delay below runs from the clock port to the register clock
pins, at SS on sign-off's SS parasitics and at FF on its FF parasitics. A
mean is sign-off's mean arrival at the registers behind that clock's ports,
which the port budgets count from, and a range comes from the project's
clock measurement, which reads SS only.

===============  ===========================  ===================================  ===================================
Clock port       Reaches                      SS                                   FF
===============  ===========================  ===================================  ===================================
``core_clk``     top registers (4,903)        272.0 to 326.8 ps, mean 303.3 ps     mean 198.0 ps
``core_clk``     partition ``core_clk`` pins  177.8 to 184.0 ps                    not measured
``core_clk``     partition registers          318.1 to 347.6 ps                    not measured
``lane<N>_clk``  lane N registers             mean 92.3 ps from the partition pin  mean 65.9 ps from the partition pin
``fabric_clk``   AHB slave registers          mean 66.0 ps                         mean 43.0 ps
===============  ===========================  ===================================  ===================================

The top's Liberty model carries the clock tree only up to the partition pins
(175.0 ps at SS and 126.2 ps at FF), while every port arc counts the
partitions' own trees. An integrator who balances the SoC's tree against the
block must therefore use the latest register, 362.4 ps at SS without
OCV and 371.2 ps with the 5% derate that ``write_timing_model`` leaves
out of the model's arcs (``make views-compare``). The latest register at FF
is not measured by ``make signoff``.

Inside a partition, measured from its own ``core_clk`` pin, the core tree
reaches its registers between 140.3 and 163.6 ps at SS, leaving out the NCO
group, which the skew schedule delays on purpose (the skew schedule
document lists its achieved offset at both corners).

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers of
that clock, with a ``BUFx4_ASAP7_75t_R`` driving each input and 10 fF on each
output. Uncertainty is 30 ps for setup and 10 ps for hold. Minimum delays
are 0 throughout. The ``shift`` mode keeps the functional budgets at its
10 ns period.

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
setup get 650 ps. The registers behind the ``core_clk`` ports are clocked
within 9.5 ps of their mean at SS, so the budgets hold for each of
them. In ``func`` the scan outputs show the last flop of each chain and must
not be sampled.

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

======================================  ==========================
Partition pins                          Budget
======================================  ==========================
``cfg_*``                               40 ps of input slew
``core_clk``, ``lane_clk``              60 ps of input slew
``core_rst_n``                          250 ps of input slew
every other input                       300 ps of input slew
every output                            10 fF of the top's load
                                        (view: plus the pin's own)
======================================  ==========================

The flat read names the pin of each direction that comes nearest its limit,
in both modes at SS and FF. The nearest input is ``u_lane1/cfg_nco_word[22]``
at 29.8 ps against 40 ps (SS), 74% of its budget, so no input is above 74% of
its own. The nearest output is ``u_lane0/car_data[15]`` at 9.1 fF against its
view's 10.7 fF (FF). No pin is within 10% of its limit.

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

=============  ===============  =====  ========
Chains         Domain           Flops  Inverted
=============  ===============  =====  ========
4N (lane N)    ``core_clk``     2,254  no
4N+1 (lane N)  ``core_clk``     2,254  no
4N+2 (lane N)  ``core_clk``     2,255  yes
4N+3 (lane N)  ``lane<N>_clk``  298    no
16, 17 (top)   ``core_clk``     1,632  no
18 (top)       ``core_clk``     1,633  yes
19 (top)       ``fabric_clk``   126    no
=============  ===============  =====  ========

Chain k enters on ``scan_in[k]`` and leaves on ``scan_out[k]``. The longest
chain takes 2,255 shift cycles, 22.55 us at 10 ns. All 20 chains
of the routed netlists were shifted through in simulation.

Power
-----

====================================  ====================  ========
Figure                                Value                 Limit
====================================  ====================  ========
Workload power, one instance          103.36 mW             107.0 mW
Workload power, one partition         13.62 mW
SRAM power, each, fixed in the model  3 mW
Static IR drop, top                   1.08% VDD, 1.14% VSS  1.4%
Static IR drop, partition             0.15% VDD, 0.13% VSS  0.5%
====================================  ====================  ========

The workload is the bench's sustained run with all four lanes at full rate,
at TT. The top's figure counts its four partitions at their own workload
power and its ten SRAMs. The static drop limit of 2% per rail is shared
between the levels, 1.4% at the top and 0.5% in a partition, because their
drops add. The top's figure assumes that the SoC's grid feeds every M7 strap
from M8 straps that cross it every 20 um, and it does not include the drop in
that grid.

Abstract
--------

The top routes on M1 to M7 and leaves M8 and above to the SoC. Its abstract,
written from the routed database with ``write_abstract_lef
-bloat_occupied_layers`` as the partition's view is written, blocks M1 to M7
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

Flat timing reads both netlists with their sign-off parasitics across the
hierarchy. In ``func`` its worst setup path reads +13.8 ps at SS and its
worst hold path +4.8 ps at FF, and in ``shift`` hold reads +4.8 ps at FF. The
partition alone reads hold +3.5 ps at FF and setup +1.5 ps at SS, the latter
on a scan input's path to an SI pin, which ``func`` times at the core period.
Every figure that involves an SRAM rests on the kit's typical-only model.

Release 1.1's views gave the partition inputs no slew limit and the outputs
no load limit. An SoC that still takes release 1.1's views must hold its own
drivers into ``prach_top`` to 300 ps.

Changes after the freeze
------------------------

Release 1.3 is release 1.2 with one ECO on the routed top, STATUS bit 8
(``TURNAROUND_LATE``, interface document, "Registers"). It is built by
``make signoff`` at its own commit, ``da9edfd`` (``git checkout da9edfd``,
then ``make signoff`` with ``build/`` empty): that commit builds release
1.2's levels, applies the ECO's patches to a copy of the sources, and runs
the ECO on the routed top as steps of the same command. From release 1.4 the
register is in ``rtl/`` and no ECO runs.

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
