Design review
=============

The plan was reviewed before design work by working concrete cases through
it. Each row below is a fault that was shown with a failing case, the fix
that the specification now contains, and the test or run that covers it.
Rows R1 to R11 come from the first review of the plan and rows R12 to R17
from a second one. Row R18 covers the ECO that adds STATUS bit 8,
TURNAROUND_LATE, and row R19 the SRAM clock gates of release 1.4. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 35 20

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - With branch r holding x(8m - r) and forward-DFT phases, a tone at
       +16.36 MHz came out on k = 7, and six of eight indices chose the
       mirror channel. A model written from the same text agreed with the
       RTL.
     - One convention: h(8p + r) on x(8m - r), channel k at k x 15.36 MHz
       with phases exp(+j 2 pi k r / 8), NCO turning the carrier down by its
       word.
     - run ``r1_tones``: expected bins computed in the bench from the tone
   * - R2
     - high
     - Eight carriers on one strobe: the eighth bank was released 16,091
       cycles after the end, so the next strobe found every carrier busy, or
       banks were overwritten before stage 1 read them.
     - Pending start, stage 1 overlapped with the unload (2,112 cycles an
       occasion), parking of up to 128 samples in bits 63:48, drop with a
       sticky bit and counter beyond that.
     - runs ``workload`` and ``backpressure``; ``FIGURE
       occasion_latency_cycles``
   * - R3
     - high
     - Lane reset alone with both FIFO pointers at 13 popped stale samples
       into a running filter bank. A core reset alone let the lane port write
       into a FIFO whose reader was in reset.
     - Each side's reset synchronized into the other domain, both pointers
       held at zero until both sides are out of reset, DSP state flushed and
       collecting carriers aborted.
     - runs ``reset_core``, ``reset_lane``, ``reset_fabric``
   * - R4
     - high
     - Core reset alone after programming: the core's settings returned to
       reset values while AHB reads still returned the old map.
     - Settings and status live in ``core``; every access crosses by a
       four-phase handshake; ERROR while the core is in reset; a fabric reset
       keeps the settings.
     - runs ``reset_core`` and ``reset_fabric`` with read-back and an access
       in the first cycle after release
   * - R5
     - medium
     - A write of R in mid-occasion ended it after the wrong number of
       symbols, and a channel or NCO change mixed two channels in one
       occasion.
     - Settings latched at the strobe that starts the occasion; HREADYOUT low
       while a handshake is in flight.
     - run ``r5_midwrite``
   * - R6
     - medium
     - Lanes at one nominal rate delivered in the same cycle, and the arbiter
       lost a sample per coincidence.
     - A queue of ``CARRIERS_PER_LANE`` entries per lane ahead of the
       round-robin, sticky overflow bit, dropped-sample counters.
     - run ``r6_aligned``
   * - R7
     - medium
     - A carrier 5 MHz from a channel centre had its image folded onto it,
       and one 7.68 MHz away could not be extracted at all.
     - Placement rule (centre within about 3.5 MHz of k x 15.36 MHz) and the
       prototype's image rejection at its edge (56 dB at 9.78 MHz) stated.
     - run ``r7_image``
   * - R8
     - medium
     - The half-band MAC at three carriers needed 138 cycles against 130.2
       per output.
     - Only the 12 side taps are multiplied and the centre is a shift, 78
       cycles at three carriers.
     - synthesis at ``CARRIERS_PER_LANE`` = 3 (run 01); runs ``workload``,
       ``reset_lane`` and ``strobe_reject`` at one and three carriers per lane
       (``make carrier-range``, in CI, run record "Carrier range")
   * - R9
     - medium
     - At three carriers per lane fourteen SRAMs needed 332 um in a 310 um
       die.
     - Macros placed by query from the parameter; outline derived for 1, 2
       and 3 carriers.
     - floorplan and placement at 2 (runs 02 and 03); the floorplan script's
       outline at 1 and 3 on synthesized netlists (``make carrier-outline``,
       run record "Carrier range"), not placed; at 1 the partition's SDC
       stopped on ``cfg_enable[*]``, a one-bit port there, until it named
       ``cfg_enable*`` (run record "Run 19")
   * - R10
     - medium
     - One offset per group could not hold within 20 ps at both corners.
     - Each offset written for SS and FF with its reason, derived from the
       placed design's worst paths.
     - offset measurement at the level that holds each group (runs 12 and
       13): the partition's NCO group, the one offset, lands 35.6 ps late at
       SS and 25.6 ps at FF against 34 and 23 ps written, 32.5 and
       20.5 ps on the new tree (run 14, the flow's extraction), and
       32.5 and 20.5 ps on sign-off's parasitics in the release run (run 18)
   * - R11
     - medium
     - With ``core_clk`` on the west edge the tree to the far bank came to
       340 to 365 ps against 350 ps.
     - ``core_clk`` at the north centre, trunk on M7, trial tree after the
       first placement.
     - trial trees on the placed top (runs 05, 07 and 10) and the routed top
       (runs 11 and 13): the top's registers meet 350 ps (257.1 ps in run
       13), but the partitions' registers land more than 100 ps after them.
       With cloned gates in the partition, an H-tree to its pins and a root
       delay at the top, the window read 53.2 ps on run 14's routed top, but
       its latest top registers 351.5 ps against 350 ps; with one BUFx12f
       less in the root delay the release run (run 18) reads 59.4 ps, with
       the top's registers at 284.3 to 335.0 ps and the partition registers
       at 320.3 to 343.7 ps (sign-off's SS parasitics)
   * - R12
     - high
     - A reset synchronizer asserting asynchronously changed occasion-control
       and handshake registers that stay live inside their setup window, so
       a lane or fabric reset could leave a carrier half-aborted or tear an
       AHB write.
     - Two plain flip-flops follow every reset synchronizer and drive every
       synchronous reset and abort, so both reset edges are synchronous.
     - four-state reset simulation; runs ``reset_lane`` and
       ``reset_fabric``; ``crossings`` in sign-off
   * - R13
     - high
     - A pending start retuned the lane at its strobe, while the running
       occasion was still collecting its last samples.
     - Pending settings are kept in a second set and become active after the
       running occasion's last sample; a 12-sample settling gap is specified.
     - run ``pending_retune``
   * - R14
     - high
     - Eight transform halvings and rounding to 16 bits sent an ordinary
       -30 dBFS PRACH as all-zero bins.
     - A per-carrier output shift of 0 to 8 bits before rounding, with
       saturation, and its gain specified.
     - run ``shift_sat``
   * - R15
     - high
     - Samples 128 and later that arrived while parked samples were being
       moved had nowhere to go, and a corrupt occasion went out unflagged.
     - The bank counts as held until the move has caught up; samples below
       128 park during the move; sample 128 drops the occasion with the
       missed bit.
     - run ``workload`` (up to 112 samples parked, samples arriving during
       the move) and run ``backpressure`` (drop at sample 128)
   * - R16
     - medium
     - A strobe in the middle of a longer occasion on another carrier had no
       defined outcome.
     - A strobe is rejected for a carrier if its first sample would precede
       the running occasion's end or a start is already pending, recorded in
       the missed bit and counter.
     - run ``strobe_reject``
   * - R17
     - medium
     - The top's IR-drop check carried no current for the four partitions.
     - Each partition instance counts its measured workload power at the
       top, on its M5 supply pins.
     - the partition's own run gives 12.96 mW (runs 09 and 12) and
       13.03 mW with cloned clock gates (runs 14 and 18), entered as its
       load in the top's configuration (13.04 mW from run 14 to release
       1.3, rounded up; from release 1.4 the top takes each partition's
       figure from the partition's own sign-off run);
       the routed top dropped 1.50% against 1.4% with it (run 11), 1.03% on
       VDD and 1.06% on VSS once every SRAM lay under two M7 strap pairs
       (run 13), and 1.03% on VDD and 1.07% on VSS in the release run
       (run 18)
   * - R18
     - medium
     - Firmware clears TURNAROUND_LATE with a W1C write to STATUS that
       lands in the cycle in which a late occasion's 139th bin is taken.
       If the write won, that occasion's miss would be lost and the bit
       would read clear.
     - The bit follows the other STATUS bits: the event wins over a clearing
       write in its cycle, and ``core_rst_n`` clears it. It is set when the
       count exceeds 2,500 cycles, so a turnaround of exactly 2,500 leaves
       it clear.
     - run ``backpressure``: set by the 40 us stall, W1C writes, turnarounds
       of 2,500 and 2,501 cycles, and the last bin taken in each cycle
       around a STATUS read and clearing write, timed against the same
       accesses to TURNAROUND; run ``reset_core``: a core reset in traffic
       clears it, and the first access the core takes reads it clear; every
       other run reads it clear at its end (``workload`` at 2,263 cycles in
       run 20)
   * - R19
     - medium
     - Each SRAM is clocked through its own gate, whose enable is the
       access that also drives ``ce_in``. An enable that missed an access
       edge would lose the write or the read. With the enable tied to
       ``write``, or taken from a register one cycle after the access,
       every one of the twelve bench runs failed on the first occasion's
       bins.
     - The enable is the access itself, so the macro sees exactly the
       edges on which ``ce_in`` is high, and its output holds between
       them until the read register takes it in the next cycle.
       ``test_mode`` holds every SRAM gate open.
     - every bench run: each occasion's bins against the model, through
       both SRAM kinds (the occasion banks and the transform's working
       pair); the gate-level run of sign-off's workload on the routed
       netlist
