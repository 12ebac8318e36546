Milkfish-PRACH interface
========================

This document gives what is seen at the ports and registers of ``prach_top``
and of the lane partition ``prach_lane``. The function behind them is in the
specification.

Top ports
---------

=====================  ===  =========  ==========================================
Port                   Dir  Clock      Function
=====================  ===  =========  ==========================================
``lane<N>_clk``        in   lane N     converter clock of stream N, 122.88 MHz
``lane<N>_rst_n``      in   async      lane N reset, active low
``lane<N>_iq[31:0]``   in   lane N     sample, I in 31:16 and Q in 15:0
``lane<N>_valid``      in   lane N     sample present in this cycle
``core_clk``           in   core       1.0 GHz core clock
``core_rst_n``         in   async      core reset, active low
``symbol_strobe``      in   core       one-cycle pulse that starts occasions
``fabric_clk``         in   fabric     250 MHz AHB-Lite clock
``fabric_rst_n``       in   fabric     AHB-Lite bus reset, active low
``ahb_hsel``           in   fabric     slave select
``ahb_haddr[11:0]``    in   fabric     byte address
``ahb_htrans[1:0]``    in   fabric     IDLE, BUSY, NONSEQ, SEQ
``ahb_hwrite``         in   fabric     write when high
``ahb_hsize[2:0]``     in   fabric     only 3'b010 (word) is accepted
``ahb_hwdata[31:0]``   in   fabric     write data, in the data phase
``ahb_hready``         in   fabric     previous transfer done on the bus
``ahb_hreadyout``      out  fabric     this slave's data phase done
``ahb_hresp``          out  fabric     ERROR when high
``ahb_hrdata[31:0]``   out  fabric     read data, valid with hreadyout
``fmt_data[31:0]``     out  core       bin, I in 31:16 and Q in 15:0
``fmt_valid``          out  core       bin present
``fmt_first``          out  core       first bin (187) of an occasion
``fmt_last``           out  core       last bin (69) of an occasion
``fmt_carrier[3:0]``   out  core       carrier number of the occasion
``fmt_ready``          in   core       formatter takes the bin in this cycle
``scan_en``            in   all        scan shift enable
``test_mode``          in   all        test mode, holds clock gates open
``scan_in[19:0]``      in   all        chain inputs, 4N to 4N+3 for lane N
``scan_out[19:0]``     out  all        chain outputs, 16 to 19 for the top
=====================  ===  =========  ==========================================

The scan outputs carry data only while ``scan_en`` is high in shift mode. In
functional operation they show the last flop of each chain, and the SoC must
not sample them, so the functional constraints leave them untimed.

Lane partition ports
--------------------

===========================  ===  =======  =====================================
Port                         Dir  Clock    Function
===========================  ===  =======  =====================================
``lane_clk``                 in   lane     converter clock
``lane_rst_n``               in   async    lane reset, active low
``lane_iq[31:0]``            in   lane     sample, I in 31:16
``lane_valid``               in   lane     sample present
``core_clk``                 in   core     core clock
``core_rst_n``               in   async    core reset, active low
``cfg_enable[C-1:0]``        in   core     carrier sends its outputs
``cfg_channel[3C-1:0]``      in   core     channel index k of carrier c in 3c+2:3c
``cfg_nco_word[32C-1:0]``    in   core     NCO word of carrier c in 32c+31:32c
``car_data[31:0]``           out  core     carrier sample, I in 31:16
``car_valid``                out  core     carrier sample present
``car_index[1:0]``           out  core     carrier within the lane
``sts_dropped``              out  core     one pulse per sample lost at the FIFO
``sts_lane_reset``           out  core     lane side in reset, synchronized
``scan_en``, ``test_mode``   in   all      as at the top
``scan_in[3:0]``             in   all      chains 0 to 2 core, chain 3 lane
``scan_out[3:0]``            out  all      chain outputs
===========================  ===  =======  =====================================

``C`` is ``CARRIERS_PER_LANE``. The ``cfg_*`` inputs are the active settings
and change only between occasions. A ``car_valid`` launched at the third core
edge of a core or lane reset stays high until the fourth (specification,
"Resets and clock domains").

Formatter port
--------------

An occasion is 139 transfers, bins 187 to 255 and then 0 to 69, with
``fmt_first`` on the first and ``fmt_last`` on the last. ``fmt_carrier`` and
the two flags are valid with ``fmt_valid``. ``fmt_valid`` never falls without
a transfer, and ``fmt_data`` holds its value while ``fmt_valid`` is high and
``fmt_ready`` low. The formatter may hold ``fmt_ready`` low for any time.
Occasions leave in the order in which their collection ended.

Registers
---------

Every register is 32 bits at a word-aligned byte address. Unlisted addresses
read as zero and ignore writes, with an OKAY response. Fields not listed read
as zero. W1C bits clear where a one is written, and an RC (read, write to
clear) counter clears on any write to its address.

==========  ============  ====  ================================================
Address     Name          Type  Fields
==========  ============  ====  ================================================
0x000       ID            RO    0x50524143
0x004       PARAMS        RO    7:0 carriers per lane, 15:8 carriers
0x008       TURNAROUND    RC    15:0 largest number of core cycles from the
                                transform's first read of an occasion to the
                                acceptance of its 139th bin, saturating; a
                                write clears it
0x010       STATUS        W1C   3:0 lane FIFO drop, 7:4 merge queue overflow,
                                8 TURNAROUND_LATE: an occasion's turnaround,
                                counted as in TURNAROUND, exceeded 2,500
                                core cycles
0x014       MISSED        W1C   one bit per carrier: occasion rejected or dropped
0x018       ABORTED       W1C   one bit per carrier: occasion aborted by lane reset
0x020+4N    DROPPED<N>    RC    15:0 samples lost in lane N (FIFO and queue),
                                saturating; a write clears it
0x100+32c   CTRL<c>       RW    0 enable, 6:4 channel index, 11:8 R - 1,
                                23:16 offset, 27:24 output shift (0 to 8;
                                larger values act as 8)
0x104+32c   NCO<c>        RW    31:0 NCO word, signed
0x108+32c   MISSCOUNT<c>  RC    15:0 missed occasions, saturating; a write
                                clears it
0x10C+32c   SENT<c>       RC    15:0 occasions sent, each counted when its
                                139th bin is accepted, wrapping; a write
                                clears it
==========  ============  ====  ================================================

Every RW, RC and W1C register resets to zero with ``core_rst_n``.

As for every STATUS bit, an event in the same cycle as a write that clears
TURNAROUND_LATE leaves it set. With ``fmt_ready`` held high an occasion
takes about 2,261 cycles, so the bit stays clear; it is set when the
formatter holds ``fmt_ready`` low long enough to push an occasion past the
budget.

Where requests meet
-------------------

=============================================  ================================
Case                                           Outcome
=============================================  ================================
AHB transfer while a handshake is in flight    HREADYOUT is low; the next
                                               address phase waits on the bus.
Write to CTRL or NCO in mid-occasion           Takes effect at the next strobe
                                               that starts an occasion.
Status event and W1C write in one core cycle   The event wins: the bit stays
                                               set.
Counter event and clearing write in one cycle  The counter becomes 1.
TURNAROUND clear and a count in one cycle      The clear leaves that count
                                               in TURNAROUND.
Bank write and transform read in one cycle     The bank's write goes first;
                                               stage 1 waits a cycle.
Strobe on a carrier that collects or is held   Pending start or rejection, as
                                               the specification states.
``fmt_ready`` low for long                     Unload, then transform, then
                                               bank release wait; occasions
                                               may be dropped, each recorded.
Two samples for one bank in one cycle          Cannot happen: the merge passes
                                               one sample a cycle.
=============================================  ================================

While the logic behind a port is in reset, the port accepts nothing:

=====================  ========================================================
Reset                  Ports
=====================  ========================================================
``core_rst_n`` low     Lane samples are discarded, ``fmt_valid`` is low, AHB
                       accesses get ERROR, ``symbol_strobe`` is ignored.
``lane<N>_rst_n`` low  Lane N's samples are discarded without counting.
``fabric_rst_n`` low   HREADYOUT is high and HRESP low; no access is taken.
=====================  ========================================================

An access in the first fabric cycle after ``fabric_rst_n`` rises is taken
normally. An access that starts while the core leaves reset gets ERROR or
OKAY depending on when the synchronized reset reaches the fabric domain,
within four fabric cycles.
