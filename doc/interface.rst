..
   ---------------------------------------------------------------------------
   interface.rst
   Ports, timing and registers of tpg_top
   ---------------------------------------------------------------------------

==============================
Malindi-TPG interface
==============================

1. Ports
========

``tpg_top`` has the ports listed in the following table. Every input and
output is sampled or driven on the rising edge of the clock given.

================  =====  =======  ==========  ==================================================
 port              dir    width    clock       function
================  =====  =======  ==========  ==================================================
 fe_data           in     448      clk_core    front-end half words, 112 bits per partition
 fe_first          in     1        clk_core    high with the phase-0 half word of tag 0
 trg_data          out    120      clk_core    {tag[7:0], sum15[6:0] .. sum0[6:0]}
 trg_valid         out    1        clk_core    trg_data holds a word
 trg_ready         in     1        clk_core    the serializer takes the word
 ref_clk           in     1        clock       37.5 MHz reference, PLL input
 ref_rst_n         in     1        async       ref-domain reset, active low
 core_rst_n        in     1        async       core-domain reset, active low
 sc_clk            in     1        clock       10 MHz slow-control clock
 sc_rst_n          in     1        async       sc-domain reset, active low
 reg_req           in     1        clk_sc      register request
 reg_write         in     1        clk_sc      1 for a write
 reg_addr          in     16       clk_sc      word address
 reg_wdata         in     32       clk_sc      write data
 reg_ack           out    1        clk_sc      register acknowledge
 reg_rdata         out    32       clk_sc      read data, valid while reg_ack is high
 scan_clk          in     1        clock       25 MHz scan clock
 test_mode         in     1        static      1 in the shift and capture modes
 scan_en           in     1        clk_scan    1 in the shift mode
 scan_in           in     10       clk_scan    scan chain inputs
 scan_out          out    10       clk_scan    scan chain outputs
 VDDA, VSSA        pwr    1        --          PLL supply, 1.8 V, kept apart from the digital grid
================  =====  =======  ==========  ==================================================

``clk_core`` is made by the PLL from ``ref_clk``, and its rising edges follow
both edges of ``ref_clk``. The front end and the serializer are timed against
``clk_core`` with the port budgets in section 2.

2. Port timing
==============

Port budgets count from the mean clock arrival at the port registers, in the
func mode. They are listed in the following table.

====================  ==========  ============================================
 ports                 clock       budget
====================  ==========  ============================================
 fe_data, fe_first     clk_core    input delay 6.0 ns max, 0 min
 trg_data, trg_valid   clk_core    output delay 5.3 ns max, 0 min
 trg_ready             clk_core    input delay 5.3 ns max, 0 min
 reg_*                 clk_sc      40 ns input and output, 0 min
 PLL EN, TRIM          clk_ref     setup 1.5 ns, hold 0.8 ns at the PLL's REF
====================  ==========  ============================================

In the shift and capture modes every port, the scan ports included, is
timed on ``scan_clk`` (40 ns), with half the period on each side of the mean
test-clock arrival at the port registers.

Each port is driven by the equivalent of ``sky130_fd_sc_hd__buf_4`` and loaded
with 10 fF.

3. Front end and trigger output
===============================

3.1 Front-end bus
-----------------

The front end delivers one half word per partition every core cycle, without
backpressure, in the layout of the specification, section 2.2. ``fe_first``
is high exactly with the phase-0 half word of every crossing with tag 0. The
first mark after a core reset starts the counter, and tag 0 of that first turn
is not processed. A mark sampled three or more ``clk_core`` cycles after
``core_rst_n`` rises, with the PLL locked, starts the counter, and an earlier
mark may be ignored. Words sampled before the start, and while the core is in
reset, are ignored.

3.2 Trigger output
------------------

A word is transferred at every rising edge of ``clk_core`` at which
``trg_valid`` and ``trg_ready`` are both high. ``trg_valid`` and ``trg_data``
stay unchanged until the transfer. ``trg_valid`` is low while the core is in
reset. Each processed crossing is transferred exactly once, unless it is lost
to a full ring, and crossings leave oldest complete first.

The serializer holds ``trg_ready`` low for at most 8 consecutive core cycles,
and then holds it high for at least 8 cycles. The output FIFO depth of 4 words
follows from this (specification, section 4.6). Beyond this limit the block
stays correct but its ring can fill, and the newest crossing is then lost and
counted.

4. Register port
================

4.1 Handshake
-------------

The register port is a 4-phase request and acknowledge on ``clk_sc``. The
master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
stable. The block raises ``reg_ack`` when the access is done, and
``reg_rdata`` is valid while ``reg_ack`` is high. The master then drops
``reg_req``, and the block drops ``reg_ack``. A new request must wait until
``reg_ack`` is low. The address, write flag and data must stay stable while
``reg_req`` is high.

After ``sc_rst_n`` rises, the port takes no request before the fifth
``clk_sc`` edge (the third in the test modes, where the reset synchronizer is
bypassed), so the first ``reg_ack`` rises at that edge at the earliest. By
then the synchronizers behind STATUS and the refusal test have sampled the PLL
lock and the other domains' resets.

4.2 Domains and refusal
-----------------------

Address bits 15:12 select the target domain, as listed in the following table.

===========  =========  ===============================================
 addr 15:12   domain     contents
===========  =========  ===============================================
 0x0          sc         identification and status
 0x1          ref        PLL control
 0x2          core       top status and counters
 0x3          core       partition registers
 0x4..0xF     sc         unmapped, read 0, write ignored
===========  =========  ===============================================

An access to the core or ref domain while that domain is in reset, or whose
target enters reset while the access waits, is refused at once. A refused
access gets ``reg_ack`` by the later of the first ``clk_sc`` edge after
``reg_req`` and the third ``clk_sc`` edge after the assertion of the reset.
The block discards a write, returns 0 on a read and sets the sticky REFUSED
bit. An access that its target has already carried out completes
normally. An access that meets a reset of its target therefore either
completes or is refused, and REFUSED tells which.

4.3 Registers
-------------

The registers are listed in the following table. Addresses are word
addresses, and unlisted bits read 0. Unlisted addresses read 0 and ignore
writes. W1C bits are cleared by writing 1. A
counter saturates at 0xFFFF, and any write to it clears it.

=============  =================  ========  =========  ============  ====================================
 address        name               domain    access     reset         fields
=============  =================  ========  =========  ============  ====================================
 0x0000         ID                 sc        RO         0x54504701    identification
 0x0001         STATUS             sc        RO/W1C     see fields    0 LOCK, 1 CORE_RESET, 2 REF_RESET,
                                                                      8 LOCK_LOST (W1C), 9 REFUSED (W1C)
 0x1000         PLL_CTRL           ref       RW         0x00008001    0 EN, 15:8 TRIM
 0x2000         CORE_STATUS        core      RO/W1C     0             0 RUNNING, 8 FE_FIRST_ERROR (W1C)
 0x2001         LOST_COUNT         core      counter    0             15:0 crossings lost to a full ring
 0x2002         TRACKER_ERRORS     core      counter    0             15:0 tracker errors
 0x3p00 + 2c    CHAN_A             core      RW         0             31 ENABLE, 25:16 THRESHOLD,
                                                                      9:0 PEDESTAL
 0x3p01 + 2c    CHAN_B             core      RW         0             25:16 OFFSET, 11:0 GAIN
 0x3p40         DROP_COUNT         core      counter    0             15:0 dropped ToT starts
 0x3p41         PROTOCOL_ERRORS    core      counter    0             15:0 reserved types, orphan codes,
                                                                      starts while a pulse is live
 0x3p42         CLAMP_COUNT        core      counter    0             15:0 clamped pulses
=============  =================  ========  =========  ============  ====================================

In partition addresses, p is ``reg_addr[9:8]`` and c is the channel, 0 to 15.
Bits 11:10 and 7 of a partition address are ignored. STATUS.LOCK is the PLL
lock seen through a synchronizer, and LOCK_LOST is set when it falls.
CORE_RESET and REF_RESET show that domain in reset. RUNNING rises with phase 0
of crossing 1 after the first ``fe_first`` mark. A sticky bit that is set and
written with 1 in the same cycle stays set. ``reg_rdata`` is undefined while
``reg_ack`` acknowledges a write. TRACKER_ERRORS counts
corrections outside the tracker window, decrements of a zero count and
crossings completed when their entry was reopened.

5. Requests that meet
=====================

The outcome where two requests meet on one address or resource is given in the
following table.

============================================  =====================================================
 case                                          outcome
============================================  =====================================================
 two corrections on one row, back to back      both are added; the second reads the first's
                                               write-back value
 release read against a write-back             cannot meet: a crossing is released only after
                                               its last write-back
 base write against a held row, or while a      the newest crossing is lost and counted; the held
 row 256 or more crossings older is held        rows are kept
 (ring full)
 configuration write during traffic            takes effect at one edge; words processed in the
                                               lanes from the next cycle on use the new value.
                                               Which crossing is the first to use it is free
 gain or offset write while a code is in the   the code uses either the old or the new value
 linearizer
 enable cleared during a live pulse            the pulse still sends its one correction
 counter event in the cycle of a clearing      the counter is cleared and the event is lost
 write
 access to a domain in reset                   refused at once (section 4.2)
 reset of the target while an access waits     completed or refused; REFUSED tells which
 sc reset while an access is in flight         abandoned; a write that the target had taken stays
                                               applied once
============================================  =====================================================
