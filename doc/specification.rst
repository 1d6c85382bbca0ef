..
   ---------------------------------------------------------------------------
   specification.rst
   Malindi-TPG design specification
   ---------------------------------------------------------------------------

============================
Malindi-TPG specification
============================

1. Design
=========

Malindi-TPG is the trigger-primitive generator of a 64-channel calorimeter
front-end ASIC in sky130 (sky130_fd_sc_hd cells, OpenRAM SRAM macros). Every
37.5 MHz bunch crossing it takes one 14-bit word per channel and emits sixteen
trigger-cell sums, compressed to 7-bit floating point and tagged with an 8-bit
crossing number. The core runs at 75 MHz from an on-chip PLL, so a crossing
lasts two core cycles and half of the channels arrive in each.

The top level ``tpg_top`` contains four instances of one hardened partition
``tpg_part`` (``u_part0`` to ``u_part3``, 16 channels each), eight
256 x 32 SRAMs (``u_ram0`` to ``u_ram7``), the PLL macro ``u_pll`` and the
top logic. A partition subtracts pedestals, applies thresholds, follows
time-over-threshold (ToT) pulses, linearizes ToT codes into energy and sums
four channels into each of its four trigger cells. The top holds a 256-crossing
ring of partial sums in the SRAMs, adds every ToT energy back into the crossing
in which its pulse started, releases each crossing once no pulse of it is
pending, and compresses the sums. Sums therefore leave late and out of order,
with their crossing tag.

The size parameter ``NUM_LIN`` is the number of linearizer pipelines per
partition. The design is built with ``NUM_LIN`` = 2. The value 1 is supported
and simulated.

2. Channel data and crossings
=============================

2.1 Channel word
----------------

A channel word is ``{type[3:0], payload[9:0]}``. The types are listed in the
following table.

======  ============  =====================================================
 type    name          meaning
======  ============  =====================================================
 0       no hit        nothing to add
 1       ADC sample    payload is a 10-bit ADC sample
 2       ToT start     the sample saturated and a ToT measurement started;
                       this crossing is the pulse's origin
 3       ToT busy      the ToT measurement continues
 4       ToT code      payload is the ToT code of the running pulse
 5..15   reserved      counted as a protocol error, otherwise no hit
======  ============  =====================================================

2.2 Half words and phases
-------------------------

Each core cycle carries one half word of 112 bits per partition. In phase 0
partition p receives its channels 0 to 7, in phase 1 its channels 8 to 15, on
``fe_data[112p+111:112p]``. Channel 8h+k of partition p is on bits
``112p+14k +: 14`` in phase h. Trigger cell j of partition p sums channels
4j to 4j+3, so cells 0 and 1 complete in phase 0 and cells 2 and 3 in phase 1.
Output sum s is cell j of partition p with s = 4p+j.

Cycles are counted from the core clock edge E0 at which a word is sampled from
``fe_data``. Ek is the edge k cycles later.

2.3 Crossing counter and fe_first
---------------------------------

``fe_first`` is high only with the phase-0 half word of a crossing whose tag is
0, that is once every 256 crossings. The mark is aligned on every chip of the
detector, so the same crossing carries the same tag on every chip.

After a core reset the crossing counter is idle and every word is ignored. The
first ``fe_first`` sampled while idle starts the counter: that word is phase 0
of tag 0. Crossing 0 of this first turn is not processed, because the counter
learns the phase only after the word is sampled. Processing starts with phase 0
of tag 1 and continues until the next core reset. From the start on, every
sampled ``fe_first`` is compared with the counter. A mark that is missing,
early or late sets the sticky FE_FIRST_ERROR bit. The counter is realigned only
by a core reset.

3. Partition
============

3.1 Pipeline
------------

The partition pipeline is listed in the following table. Every partition
input goes straight to a flop, and every output comes from a flop.

=====  ===================  ==================================================
 edge   stage                work
=====  ===================  ==================================================
 E0     input register       112-bit half word, xing_run, xing_phase, xing_tag
 E1     lanes                pedestal, clamp and threshold for 8 lanes;
                             ToT state machines of the half
 E2     adder trees          two 4-input cell sums and the count of accepted
                             starts into the output flops; code arbiter grant
 E3     linearizer 1         d = max(0, code - offset), gain
 E4     linearizer 2         partial products
 E5     linearizer 3         energy into the correction output flops
=====  ===================  ==================================================

3.2 Lanes
---------

Lane k of the half in phase h serves channel c = 8h+k. For an ADC sample on an
enabled channel the lane computes v = payload - pedestal[c], clamped at 0, and
gives 0 when v is below threshold[c]. Every other word gives 0. Values are
10 bits wide. The two cell sums of a half are at most 4 x 1023 and are carried
in 12 bits, so they cannot saturate.

3.3 ToT state machine
---------------------

Each channel has a pulse state (idle, live, absorb) and a holder for one
correction request (empty or full with code and origin tag). The state machine
of channel c updates once per crossing, in the phase of its half, while the
counter runs. Its transitions are listed in the following table.

========  =================================  ===================================
 state     word                               action
========  =================================  ===================================
 idle      start, enabled, holder empty       accepted: live, origin = tag
 idle      start, enabled, holder full        dropped, DROP_COUNT + 1, absorb
 idle      start, channel disabled            absorb, nothing counted
 idle      code                               orphan, PROTOCOL_ERRORS + 1
 live      code, crossings c+1 to c+16        holder = (code, c), idle
 live      no code by crossing c+16           clamp: holder = (1023, c),
                                              CLAMP_COUNT + 1, absorb
 live      start                              PROTOCOL_ERRORS + 1, as busy
 absorb    busy, no hit, ADC sample           stay
 absorb    code                               absorbed, idle
 absorb    start                              as in idle
========  =================================  ===================================

Here c is the crossing of the accepted start. A pulse that is already live
ignores the channel enable, so every accepted start produces exactly one
correction with its own energy. The enable masks only ADC samples and new
starts. A held request is never overwritten, and it is cleared only by its
arbiter's grant.

3.4 Code arbiters and linearizers
---------------------------------

Each linearizer has one round-robin arbiter, which grants at most one full
holder per crossing. The channel after the last granted one has the highest
priority. With ``NUM_LIN`` = 2, linearizer h serves channels 8h to 8h+7 and
grants at E2 after that half's update. With ``NUM_LIN`` = 1 one arbiter serves
all 16 channels and grants at E2 after the phase-1 update. That edge is also
the phase-0 update of the next crossing, which still sees a holder granted at
the same edge as full, so a start on that channel in that word is dropped.
After a core reset every arbiter gives channel 0 of its range the highest
priority.

The linearizer computes energy = saturate16(gain[c] x max(0, code -
offset[c])) with a 12-bit gain and a 10-bit offset, in three pipeline stages.
Its output carries the energy, the cell (c / 4) and the origin tag. The gain
and offset are those in force at the grant edge.

3.5 Configuration
-----------------

Each channel has a pedestal (10 bits), threshold (10 bits), gain (12 bits),
offset (10 bits) and enable, all reset to 0. Each partition counts dropped
starts, protocol errors and clamps in 16-bit saturating counters. The
register map is in the interface specification, section 4.

4. SRAM ring
============

4.1 Rows and SRAMs
------------------

The ring has 256 rows, one per crossing tag. SRAM ``u_ram(2p)`` holds cells 0
(bits 15:0) and 1 (bits 31:16) of partition p, and ``u_ram(2p+1)`` holds cells
2 and 3. The OpenRAM macro latches its inputs at the rising clock edge, writes
and reads after the falling edge, and its read data is captured at the next
rising edge.

4.2 Port schedule
-----------------

Each SRAM alternates between an R edge and an M edge. Its R edges are those at
which its base write is latched: E3 of a phase-0 word for the even SRAMs and E3
of a phase-1 word for the odd SRAMs. The use of each port is fixed by the
following table.

=====================  =======================================  ===============================
 port                   R edge                                   M edge
=====================  =======================================  ===============================
 port 0 (write)         base write of the newest crossing        RMW write-back
 port 1 (read)          release read                             RMW read, else release read
=====================  =======================================  ===============================

4.3 Read-modify-write
---------------------

SRAM 2p+h takes the corrections of linearizer h of partition p. With
``NUM_LIN`` = 1 the single linearizer's correction goes to SRAM 2p + cell[1].
A correction is read at the SRAM's next M edge n, which is at most one cycle
after it arrives. The word is captured at n+1, the energy is added to its
cell's 16-bit half with saturation at 0xFFFF, and the result is written back
at n+2, the next M edge. A correction read at n+2 of the row that is written
back at n+2 reads a stale word, because the write lands after the same falling
edge. The engine replaces that word by the write-back value, so back-to-back
updates of one row add correctly. Each SRAM takes one correction per crossing,
so no other stall exists.

The RMW engine tests the window of section 4.4 at the read edge n. The tracker
looks up the count and the lost flag of the correction's entry in the cycle
before the capture edge n+1. A correction outside the window, to an entry with
a count of zero, or to a lost crossing keeps its M slot and its read, but the
word is dropped and nothing is written back.

4.4 Pending-pulse tracker
-------------------------

The tracker keeps one entry per crossing in a window of 64 crossings, indexed
by tag[5:0], with a pending count and a lost flag. The entry of crossing t is
opened at the even SRAMs' base write with the accepted starts of half 0 of all
four partitions. The odd SRAMs' base write adds the starts of half 1. Because
the starts come from all four partitions, they are registered in the tracker
and each count is written one edge after its base write, long before any
correction can reach it. Every RMW write-back decrements its origin's count at
the write-back edge, up to four in one cycle. A crossing with no accepted
start is complete at its odd base write. Any other crossing is complete at the
write-back that brings its count to 0.

The window must exceed the longest time from a start to its write-back. A
pulse clamps at 16 crossings, waits for its arbiter at most one crossing for
each other channel of its linearizer, and needs at most 4 crossings from grant
to write-back (E2 to E8 and one cycle of phase wait). The bound is therefore
16 + 7 + 4 = 27 crossings with ``NUM_LIN`` = 2 and 16 + 15 + 4 = 35 with
``NUM_LIN`` = 1. A window of 64 covers both.

A correction whose origin is 64 or more crossings older than the newest
crossing, or a decrement of a zero count, is counted in TRACKER_ERRORS and not
applied. An entry reopened while its old crossing is incomplete completes that
crossing as it stands, and TRACKER_ERRORS counts it. Neither case occurs in
operation.

4.5 Release
-----------

A complete crossing that is not lost becomes ready at the edge at which it
completes. The ready flag is kept with the ring row, one per row for all 256
rows, and not in the tracker entry, so a ready crossing stays ready when its
tracker entry is reused. One cycle later a chooser moves the oldest ready
crossing into the two-entry release queue, at most one per cycle. The held
rows always hold crossings fewer than 256 apart (section 4.7), so the oldest
is the first found when the tags are scanned upwards from one past the newest
crossing whose base was written. Each SRAM follows the release queue on its own. It reads its half row
of the next queued crossing in any free port-1 slot into its own two-entry
staging buffer. When all eight staging buffers hold the head crossing and the
output FIFO has room, the sixteen sums are compressed and written to the FIFO
with the tag, and the eight heads are removed.

A row is held from its even-SRAM base write until the edge at which the last
of the eight SRAMs latches its release read of that row. A release read never
meets a write of its row. A crossing becomes ready only at
its last write-back edge, and its first release read follows at least two edges
later.

4.6 Output FIFO and backlog
---------------------------

The output FIFO holds 4 words of 120 bits under ``trg_valid`` and
``trg_ready``. The serializer holds ``trg_ready`` low for at most 8 core cycles
at a time, followed by at least 8 cycles high (interface specification,
section 3). A low burst of 8 cycles receives at most 4 crossings, which the
FIFO holds, so the staging buffers and the release never stop. The following 8
high cycles transfer up to 8 words while at most 4 arrive, so the FIFO is empty
again before the next burst. No crossing then waits in the ring for the output.
In operation the ring holds at most the 35 crossings of the tracker window and
the 6 crossings in the staging buffers and the FIFO.

A backlog drains at up to two crossings per three core cycles, less the port-1
slots that RMW reads take. Under the sustained maximum ToT load it does not
drain, and after a stall beyond the serializer's limit new crossings go on
being lost until the ring has room.

4.7 Ring full
-------------

The ring fills only when ``trg_ready`` stays low beyond the serializer's limit.
The newest crossing is lost at its even-SRAM base write if its row is still
held, or if any held row holds a crossing 256 or more crossings older than it.
A held row is marked overtaken when a crossing with its tag is lost to it,
and the mark clears when the row is freed. Every new crossing is lost while an
overtaken row is held, so the held rows never span 256 crossings. The test
uses the held and overtaken flags as they were before that edge, so a
last release read latched at the same edge still counts as held. The decision
also covers the odd SRAMs' base write one cycle later. None of the eight SRAMs writes it,
LOST_COUNT counts it and its tracker entry is marked lost. Its starts are still
counted, and its corrections decrement the count but never write the SRAM, so
no energy of a lost crossing reaches the crossing that owns the row. Such a
correction keeps its M slot, the word that it reads is dropped, and forwarding
never takes its value.
A lost crossing is never released, and the chooser's scan start stays one past
the newest crossing whose base was written. Only the newest crossing is lost.
After a long stall the ring therefore drains its oldest crossings before it
takes new ones, and crossings still leave oldest complete first.

4.8 Compression
---------------

A 16-bit sum v is compressed to 7 bits ``{e[3:0], m[2:0]}``. A value below 8
gives e = 0 and m = v. Otherwise, with p the position of the leading one
(3 to 15), e = p - 2 and m = v[p-1:p-3], truncated. The value is recovered as m
for e = 0 and as (8 + m) x 2^(e-1) otherwise.

5. Latency and throughput
=========================

5.1 Latency
-----------

Latency is counted in core cycles from the edge that samples the word to the
edge at which the output transfer happens. The stages without contention are
listed in the following table.

===========  ==================================================  =========  =======
 path         stages                                              cycles     limit
===========  ==================================================  =========  =======
 plain        input register, lanes, sums, base write and         8 to 9     12
              ready, choice, release read, capture, FIFO,
              transfer
 ToT          input register, state machine, grant, linearizer    13 to 15   16
              (3), RMW read, capture, write-back and ready,
              choice, release read, capture, FIFO, transfer
===========  ==================================================  =========  =======

The plain path counts from the crossing's last word (phase 1). The ToT path
counts from the code word. With contention a crossing also waits for the older
complete crossings ahead of it, and its latency has no fixed bound. A wait for an M slot adds one cycle to the ToT
path, and with ``NUM_LIN`` = 1 the arbiter's phase adds one more.

5.2 Throughput
--------------

The block accepts every channel every crossing and never stalls the front end.
It emits one crossing per two core cycles on average and at most one transfer
per cycle.

A partition completes ``NUM_LIN`` ToT pulses per crossing when the load is
spread over both halves of its channels. A load confined to one half is served
at one completion per crossing, because one SRAM takes one correction per
crossing. The excess waits in the state machines up to the clamp, and further
starts on those channels are dropped and counted.

6. Clocks, resets and modes
===========================

6.1 Clocks
----------

The clocks are listed in the following table.

============  =============  ===========  ==========================================
 clock         source         period       use
============  =============  ===========  ==========================================
 clk_core      u_pll/CLKOUT   13.333 ns    partitions, SRAMs, ring, core registers
 clk_ref       ref_clk        26.667 ns    PLL reference and PLL control registers
 clk_sc        sc_clk         100 ns       register port and status
 clk_scan      scan_clk       40 ns        every flop in test mode
============  =============  ===========  ==========================================

``clk_core`` is the reference multiplied by two. ``clk_ref`` and ``clk_sc``
are asynchronous to ``clk_core`` and to each other. In test mode
``tpg_clock_mux`` cells replace ``clk_core``, ``clk_ref`` and ``clk_sc`` by
``clk_scan``, so the PLL is bypassed. The PLL's REF pin takes ``ref_clk``
ahead of the mux.

6.2 Crossings between clocks
----------------------------

The clock-domain crossings are listed in the following table.

=============================================  ==============================================
 crossing                                       scheme
=============================================  ==============================================
 register request, sc to core and sc to ref     4-phase request and acknowledge through
                                                ``tpg_sync``; address, write flag and data
                                                held without reset while the request is up
 acknowledge and read data, core or ref to sc   acknowledge through ``tpg_sync``, read data
                                                held and qualified by it
 PLL LOCK to core reset and to sc               ``tpg_reset_sync`` and ``tpg_sync``
 reset state of core and ref to sc              ``tpg_sync``
 each reset pin                                 ``tpg_reset_sync`` in its domain
=============================================  ==============================================

The PLL settings use the same 4-phase crossing as every other register, so a
reset of one side returns the request and acknowledge to idle and never loads
the PLL control again.

6.3 Resets
----------

Each domain has its own reset with asynchronous assertion and synchronized
release. In test mode the synchronizers pass the pins through. The core domain
is also held in reset while the PLL is not locked, except in test mode. Each
reset pin must be held low for at least 500 ns, five cycles of ``clk_sc``,
while the clocks run. The sc domain samples the reset state of the other
domains through a two-flop synchronizer, so it sees any reset of that length.
The effect of each reset alone is listed in the following table.

=============  ===========================================================================
 reset          effect
=============  ===========================================================================
 core_rst_n     Every core flop returns to its reset value: partitions, configuration,
                counters, counter, tracker, release queue, staging and FIFO. SRAM
                contents stay but are no longer tracked. ``trg_valid`` is 0 and
                ``fe_data`` is ignored until the next ``fe_first``. Register accesses
                to the core are refused.
 ref_rst_n      PLL_CTRL returns to EN = 1 and TRIM = 0x80. If that changes the
                settings, the PLL may lose lock, which resets the core. Accesses to
                PLL_CTRL are refused.
 sc_rst_n       The register port returns to idle and the sticky bits clear. An access
                in flight is abandoned. A write that its target had already taken
                stays applied exactly once.
=============  ===========================================================================

No port accepts a transfer while its domain is in reset. The register port
refuses an access to a domain in reset at once, as the interface
specification describes, so software never waits on a domain that cannot
answer. The PLL control and the status registers stay reachable while the
core is in reset.

6.4 Modes
---------

The modes are listed in the following table.

=========  ===========  =========  ==========================================
 mode       test_mode    scan_en    clocks
=========  ===========  =========  ==========================================
 func       0            0          clk_core, clk_ref, clk_sc
 shift      1            1          clk_scan, 25 MHz
 capture    1            0          clk_scan
=========  ===========  =========  ==========================================

There are ten scan chains, two per partition on ``scan_in[2p+1:2p]`` and two
in the top on ``scan_in[9:8]``. The flow stitches each chain by location after
global placement. Chain 8 holds the core domain. Chain 9 holds the ref domain
and then the sc domain, joined by one lockup latch (``scan_lockup_9_1``,
transparent while the ref-domain clock is low), so the sc-domain flop takes
the bit half a cycle after it leaves. A synchronizer's second stage follows
its first stage on the chain, and every chain ends on a flop with an
asynchronous reset or set, so that ``scan_out`` is known once the resets have
acted.

In shift and capture the tester drives and samples every port on
``clk_scan``, at the mean test-clock arrival of the port registers, and the
reset pins pass the bypassed synchronizers straight to their domains' flops.
The flow's constraints time the ports against the functional clocks and take
the reset pins out of hold and removal, which holds in func, so hold and
removal from the ports in the test modes have a stage of their own after the
ECO stage (``flow/tpg_top/test_hold.tcl``). It times the routed top with the
shift mode's constraints on its extracted wires and adds hold buffers. On
the routed top of run ``tpg_top-route-10`` it found removal at -1.197 ns at
ss from ``ref_rst_n`` to ``u_ref_reset_sync/stage1`` (whose test clock
arrives 0.75 ns after the mean, against a removal time of 0.635 ns) and
hold at -0.421 ns at ff, put 27 buffers on the reset, register-port and
scan-data paths, and left +0.254 ns at ss and +0.051 ns at ff once their
nets were routed again (run ``tpg_top-hold-1``). Capture mode shares the
port constraints and is judged at sign-off.

7. Floorplan
============

7.1 Outline and area
--------------------

The die is a rectangle of about 3:1 with its long side south, 3,880 x
1,275 um (4.95 mm2, aspect ratio 3.04). The eight SRAMs, their pin-access channels and the
horizontal routing tracks of the north band set the height. The area budget is given in the following table, with the measured
figures of the first synthesis and placement (runs ``tpg_part-synth-1`` and
``tpg_part-place-1``).

==========================================  ============  ================================
 item                                        area (mm2)    basis
==========================================  ============  ================================
 8 SRAMs, 479.78 x 397.5 um                  1.53          macro size
 4 partitions, 610 x 345.44 um               0.84          110,939 um2 of final cells
                                                           each, at 54%
 PLL with its 20 um halo, 200 x 200 um       0.04          macro size and keep-out
 top logic, about 23,700 cells               0.17          synthesized cell area, in the
                                                           north band, the west strip and
                                                           beside the SRAMs
 channels and strips                         2.37          remainder
==========================================  ============  ================================

The first estimate was 15,000 cells per partition (140,000 um2 of cells, an
outline of 540 x 481 um) and 14,000 cells at the top. With ``NUM_LIN`` = 2
the partition synthesizes to 9,619 cells and 83,948 um2, and with
``NUM_LIN`` = 1 to 8,908 cells, so ``NUM_LIN`` stays at 2.

The top synthesizes to 23,712 cells and 167,175 um2 of cell area (netlist of
run ``tpg_top-route-5``), about 70% above the first estimate. Its cells are
given by unit in the following table. Every flop is also a scan flop, and
the 40 clock gates and three clock muxes are counted in their units.

===========================================================================  =======  =======
 unit                                                                        cells    flops
===========================================================================  =======  =======
 pending-pulse tracker                                                       8,265    754
 RMW engines (8)                                                             5,116    504
 release queue, ready flags and chooser                                      4,929    571
 compression (16 sums)                                                       1,552    0
 staging buffers (8)                                                         1,392    512
 output FIFO                                                                 1,223    489
 core registers                                                              539      127
 register port                                                               399      94
 PLL control                                                                 114      22
 crossing counter, ring control, synchronizers, clock muxes, SRAM wrappers   183      36
 total                                                                       23,712   3,109
===========================================================================  =======  =======

Three parts make up most of the difference. The tracker alone takes more than
half of the first estimate of the top, because its 64 counts of 7 bits are
looked up by four correction lanes and decremented up to four at a time in
every cycle, and its completions are decoded onto all 256 ring rows. The
release keeps a ready flag for every one of the 256 ring rows and finds the
oldest ready crossing among them in one cycle (1,426 cells for the chooser
alone). The staging buffers and the output FIFO were added after the first
estimate, so that the release goes on while ``trg_ready`` is low (design
review, DR1), and take 2,615 cells. The planned size of the top is therefore
about 23,700 cells. The overtaken flags of the ring-full test (section 4.7),
256 flops with their set and clear terms, came later and bring the current
RTL to 25,570 cells (run ``tpg_top-route-13``). No logic is added to the design or removed from it to meet
either figure.

Placement, the clock tree and routing add buffers, clock and hold cells and
antenna diodes. The placed cells of the final databases (runs
``tpg_top-route-5`` and ``tpg_part-signoff-6``), without fillers, decaps
and well taps, are compared with the first estimate of about 74,000 cells
(4 x 15,000 + 14,000) in the following table.

===========  =========  ==============  =========================  =========  ======================
 level        copies     synthesized     placed, without diodes     diodes     placed, with diodes
===========  =========  ==============  =========================  =========  ======================
 tpg_part     4          9,625           10,454                     459        10,913
 tpg_top      1          23,712          34,056                     3,789      37,845
 total                   62,212          75,872                     5,625      81,497
===========  =========  ==============  =========================  =========  ======================

The block holds 75,872 placed cells without diodes, 3% above the estimate,
and 81,497 with them. Most of the growth is at the top, where the flow's
repair of timing, slew and capacitance takes the buffers and inverters from
3,786 to 12,976, the clock tree adds 748 cells, and 337 delay cells and
3,789 diodes follow.

The partition outline follows from its final layout. The first routed
partition (run ``tpg_part-signoff-6``) placed 101,081 um2 of cells and taps,
and its final layout held 110,939 um2 without fillers and decaps, because the
clock tree, hold buffers and diodes add about 10%. On its 540 x 345.44 um die
that was 61.1% of the core. At 54% the same cells need a core of about
205,400 um2. The height stays at 125 rows (340.0 um), since the partition row,
the channel above it and the inner SRAM row already fit the die height, so
the core is 604.48 um wide and the die 610 x 345.44 um (210,718 um2). The
placed cells then fill 49% of the core, and the placer's target density of
0.52 spreads them over its whole width.

The die height does not follow the partitions. The west stack (two SRAMs
on the 6.9 um grid with a 100 um channel, raised 25 um off the south edge of
the core) reaches y = 932 um, and the PLL with its halo takes the top 200 um
of the core, so the stack and the PLL need about 1,135 um. The width follows
the west strip (100 um), the 60 um channel west of the west stack, the two
stacks (479.78 um each), the two junctions between the stacks and the
partition row (100 um each), the partition row (4 x 610 um and three 20 um
channels) and the 60 um strip east of the east stack, 3,880 um in all. The
sign-off goals for the outline (at most 5.0 mm2, aspect ratio 2.7 to 3.3)
hold at 4.947 mm2 and 3.04.

Each junction between a stack and the partition row was 60 um wide in the
first routed top (run ``tpg_top-route-5``), which left 543 of its 551 router
violations around the junction at u_ram0. About 155 nets cross each junction
upright beside the RMW engine of the stack's lower SRAM, and at 60 um they
needed about 90% of the met2 and met4 tracks that the power straps leave,
while the lower part of the junction, at 59% of its tracks, routed nearly
clean. At 60% use the crossing needs 155 / (0.6 x 2.78 tracks per um), about
93 um, so each junction is 100 um wide. Global route counted every track in
the junction, while the straps, the cell rails and the pin access left the
router far fewer, so global route reported no overflow there. A capacity
cut to the share that the router had used (met1 by a further 50%, met2 by
30%, met3 by 50% and met4 by 25%) left the 100 um junction overflowing in
global route, so the junction keeps its full capacity. The
partition row, the 120 um channel above it and the inner SRAM row reach
y = 898 um.

The first outline, 1,175 um high, left a north band of about 275 um for the
tracker, release and output FIFO (runs ``tpg_top-grt-3`` and
``tpg_top-place-16``). Its global route used 88% of the horizontal tracks in
the 50 um above the inner SRAM row against about 40% of the vertical ones,
and the detailed route kept 1,315 violations there after twelve iterations
(run ``tpg_top-route-2``). The outline is therefore 100 um taller: the north
band is about 375 um high and the stack leaves 138 um below the PLL halo
(run ``tpg_top-route-3``).

7.2 Placement
-------------

The floorplan places the objects as in the following table, with x measured
from the west edge.

==================  ==============================================================
 object              place
==================  ==============================================================
 west strip          x 0 to 100 below the PLL halo: west-edge pins, register
                     port, reset synchronizers, scan ports
 u_ram0, u_ram1      stack in the south-west corner, x about 160 to 640
 partitions          a row along the south edge from x about 740 to 3,240,
                     20 um channels between them and a 25 um strip below them
                     for the top's input buffers; u_part0 and u_part1 in
                     orientation N, u_part2 and u_part3 mirrored (FN)
 u_ram2 to u_ram5    one row above the partitions, centred
 u_ram6, u_ram7      stack in the south-east corner, mirror image of the west
 u_pll               north-west corner above the west stack, 20 um halo
 top logic           RMW engines and read-capture flops beside their SRAMs;
                     tracker, release, compression and output FIFO in the north
                     band under the trg_* pins; PLL control beside the PLL halo
==================  ==============================================================

Each partition spreads its 112 front-end pins evenly over a 210 um window
at the west end of its south edge, in bit order (1.88 um mean pitch), so
that each lane sits above its own bits, and the crossing marks follow the
window. The window is bounded by the rule that each partition's bits lie in
its own quarter of the die edge. u_part0 begins at x = 739.78 um and the
first quarter ends at 970 um, so only 230 um of u_part0 lie above its
quarter, and u_part3, mirrored, keeps 330 um. The stacks at the ends of the
row keep the outer partitions away from the die corners, so the front end
cannot spread over a partition's whole width. The sums and corrections leave
at the west end of the north edge, towards the stacks for u_part0 and
u_part3 and towards u_ram2 and u_ram5 for the inner partitions, and the
register bus at its east end, which faces the middle of the die in either
orientation. The partition's placer target density (0.52) lies just above
its placed utilization (49%), which spreads its cells over the whole core.

The RMW engines are placed by the placer. Moved after global placement into
48 um bands along their SRAMs' port-0 data edges (run ``tpg_top-grt-5``),
their own wires overflowed global route there (10,585 overflowing GCell
edges, 2,846 of them on u_ram6's engine), and the incremental route after
the electrical repair failed. Moved into the whole channel that the data
edge faces, they still left 20,694 units of overflow in a first global route
without extra iterations, against 14,186 with the placer's own placement, and
0.15 ns less setup slack after the clock tree. The engines of run
``tpg_top-route-5`` spread up to 1.4 mm from their SRAMs, and the write data
into u_ram4 set its worst setup slack. In run ``tpg_top-route-6`` the worst
path runs from the tracker to RMW engine 0 against a capture clock 0.67 ns
early, and the ECO stage's repair on routed wires (-0.252 ns on its estimate)
was lost once its nets were routed again (-1.031 ns).

7.3 SRAM orientation and channels
---------------------------------

Each SRAM is turned so that port 0 faces the channel that leads to the
partition that writes it. The orientations are given in the following table.

=============  ====================  =============  ================  ================
 SRAM           place                 orientation    port 0 edges      port 1 edges
=============  ====================  =============  ================  ================
 u_ram0         west stack, lower     S              top, east         bottom, west
 u_ram1         west stack, upper     FN             bottom, east      top, west
 u_ram2..5      inner row             N              bottom, west      top, east
 u_ram6         east stack, lower     FS             top, west         bottom, east
 u_ram7         east stack, upper     N              bottom, west      top, east
=============  ====================  =============  ================  ================

Every SRAM channel is at least 60 um wide, and each junction between a stack
and the partition row 100 um. The channel between the
partition row and the inner SRAM row is 120 um, and the channel inside a
stack 100 um, because it carries both port-0 buses (about 94 nets) and every
net from the west strip's register port to the core registers. The stacks
stand 25 um above the south edge of the core, because the port-1 pins of
u_ram0 and u_ram6 face it. The read data pins allow 27.6 fF, about 120 um of
wire. The read-capture flops belong to the RMW engines and sit with them on
the port-0 side, up to about 740 um from the port-1 data pins, so the read
data is buffered on its way. The half-cycle read then has 2.25 ns of setup
slack at the slow corner after the clock tree (run ``tpg_top-grt-5``).

7.4 Power
---------

Partitions route on met1 to met4 with their supply pins on met4. The top
routes on met1 to met5. Its grid has met4 straps outside the partitions and
met5 straps over everything except the PLL and its halo, joined to the supply
pins of the partitions and SRAMs by macro grids, and fed only at its pins along
the die edge. VDDA and VSSA are separate met5 straps from their west-edge pins
to the PLL and never join the digital grid.

The digital IR-drop limit of 3% per rail is shared as 2% at the top and 1% in
the partition, because the drops of the two levels add. The PLL supply is held
to 2% at 3 mA, and each SRAM is taken to draw 3 mA.

7.5 Keep-outs
-------------

The PLL has a 20 um halo with no cells, and no met1 to met4 routing crosses
the PLL or its halo. The PLL abstract obstructs met1 to met4 over the whole
macro. Its signal pins are on met5 at its east edge, each between two of the
top grid's met5 straps, and its supply pins are at its south edge. Because
met5 runs east to west, a signal pin on the south edge could only be reached
through the halo on met4 (run ``tpg_top-grt-4``).

7.6 Wire parasitics
-------------------

The repairs before the detailed route time the wires on estimates, and the
sign-off times them on extraction. On the routed database of run
``tpg_top-route-8`` the global route estimate with the platform's values
per layer gave -0.099 ns of setup and 236 slew misses at ss, and the
extraction at the slow corner -1.065 ns and 677. Fitted by least squares
over 35,254 routed nets, the extraction's wire resistance is 1.87 times the
platform's on met1 and met2 and 1.48 times on met3 and met4, and its
capacitance 1.12 to 1.25 times on met1 to met4. From global route on, the
top's slow corner uses the fitted values (``make wire-rc`` writes them from
a routed database and its extraction); with them the same estimate gives
-1.225 ns and 873 misses, a little pessimistic. The fast corner, and the
placement and clock tree stages, keep the platform's values, which were
not fitted. A 400 um limit on net length in the first electrical repair,
which had cut the antenna diodes with the platform's values, cost 2.8 ns of
setup with the fitted ones (scratch runs recorded with run
``tpg_top-route-10``) and is not used.

The ECO stage's repairs time the nets that they change on the placement
estimate with the platform's values, and every other net on its
extraction. That estimate runs optimistic on long nets: on the worst path
of ``tpg_top-route-10``'s repaired top it gave +0.240 ns where extraction
gave -1.313 ns, and that stage expected -0.159 ns. Values per micron of
Steiner tree fitted to the same extraction gave -1.052 ns on the path,
and the stage's repaired estimate with them came within 0.455 ns of its
routed result; but the repair that they steered resized 1,526 cells,
routed 3,057 nets again, and ended at -2.210 ns against -1.313 ns (run
``tpg_top-eco-2``), so the stage keeps the platform's values.

8. Clock tree
=============

The top clock tree starts at the test mux beside the PLL and runs a trunk east
along the north band. Branches drop to each partition's clock pin (centre of
its north edge), to each SRAM's two clock pins and to the top's registers. The
branches are balanced to the farthest partition, including that partition's
own insertion delay. Insertion from ``u_pll/CLKOUT`` to any flop or SRAM is
limited to 6.0 ns and planned at 5.0 ns.

The tree is sized from the clock slew limit at the slow corner. A
``clkbuf_16`` may drive 255 fF at 80% of the 0.5 ns transition limit, which
sets the pitch of every buffer on the tree at 1,082 um or less. The trunk
starts beside ``u_core_clock_mux`` and runs at equal pitch, midway between
the inner SRAM row and the north edge of the core, to the easternmost sink.
Each partition pin leaves its nearest trunk stage directly, and the SRAM
clock pins, the clock gates and the register taps hang on a hub buffer at
that stage, with a buffer at least every pitch along each branch and a
``clkbuf_16`` beside every partition and SRAM clock pin. The free registers
are gathered on taps a quarter of a pitch square, and the tree builder grows
a tree below each tap. ``u_pll/REF`` has a buffer of its own beside the
PLL's clearance.

Clock pins are held to 150 ps at tt. A ``clkbuf_16`` reaches that figure at
the load that gives 0.206 ns at ss, about 514 um of wire, so a clock gate
whose last branch segment is longer gets a buffer beside it. A clock gate
whose registers spread over more than a quarter of a pitch is copied, on the
same clock, enable and test enable, once for each further quarter-pitch
square that holds its registers, because the tree builder stops dividing a
net at 15 sinks whatever their spread. Each gate, copies included, is placed
among its registers and drives a ``buf_16`` beside it, which roots a tree of
its own.

Every branch is then padded with delay cells until the mean arrival at its
registers matches the latest branch at the slow corner. The cells go in ahead
of the last buffer of the branch, beside its registers or macro pin, or,
where that buffer drives a single standard cell such as a clock gate copy,
beside that cell, rather than at the branch's first buffer beside its trunk
hub, where they gathered in the densest logic of the north band. Ahead of
the branch buffers at the middle hub, 61 delay cells and 38 branch buffers
stood within 35 x 40 um of the tracker's logic, and every violation of the
detailed route of run ``tpg_top-route-9`` from its 13th iteration on lay in
one 12 x 18 um window there. Where the net into that last buffer
runs more than 150 um and the group needs 0.35 ns or more of delay, a
receiver buffer of the last buffer's size goes in first beside it, so that
the long net still ends at a clock buffer's input gate. Ending it at the
first delay cell, whose gate is a quarter of that area, put 1,146 antenna
diodes on 57 clock nets in global route (run ``tpg_top-route-8``); with
the receivers a scratch run of the same placement gave 200 on 19. A
partition branch
counts the 1.911 ns of insertion delay of the partition's slow timing view
on top of its pin arrival. The tree builder's own latency balancing is not
used, because the stage balances the macro and partition branches itself.
``clk_ref`` and ``clk_sc`` have their own trees behind a buffer at their
pins. In the shift and capture modes all three trees run on ``clk_scan``, so
delay cells on the ``scan_clk`` inputs of ``u_ref_clock_mux`` and
``u_sc_clock_mux`` bring those two trees level with the ``clk_core`` tree
there, while the functional clocks never pass them. The limit on boundary
skew is 0.25 ns, the 0.4 ns of setup uncertainty less 0.15 ns of PLL jitter.

The clock tree stage balances on placement estimates of the clock wires. On
the tree of run ``tpg_top-route-6``, routed and extracted, the 80 groups
arrived 0.03 to 0.52 ns earlier than estimated, and the boundary skew grew to
0.818 ns. Neither the global route's estimate nor a scaled wire capacitance
tracked that shift: measured on the same tree against its extracted
arrivals, both left a spread of 0.12 ns and a shift that grows eastwards.
The ECO stage therefore balances the groups again on the extracted wires of
the detailed route, before its timing repair. Each group that arrives early
gets delay cells (``clkdlybuf4s50_1``, ``clkdlybuf4s18_1`` and
``clkbuf_1``) ahead of the last buffer of its branch, passing over antenna
diodes, or beside the clock gate copy or other single standard cell that
the last buffer drives. Only delay can be added, and a late group cannot be
brought back, so the target is each domain's latest group and the step
comes up to it from below. The test-mode legs of the ref and sc muxes are
brought to the mean clk_core arrival in the same step.

What the cells add could not be planned from single-cell figures. On the
routed database of run ``tpg_top-route-8`` the clk_core groups lay at 5.213
to 5.972 ns at ss, against 5.47 to 5.72 ns on the clock tree stage's
estimate, the middle trunk hub latest and the east end earliest. The first
form of the step measured each cell with a cell at every group at once, so
each figure carried the other cells' effect on the buffers above it; that
balance, routed and extracted again, put the groups at 5.907 to 6.999 ns
(at ``u_ram2/u_sram/clk1`` four cells chosen for a gap of 0.48 ns added
1.20 ns). Measured with the cell at each group alone and unplaced, a plan
still differed by -0.23 to +0.50 ns (sd 0.14 ns) from what its cells added
once legalized together: a stack at the trunk hub spread 37 to 69 um apart
and took 0.79 ns against 0.30 ns planned. The placement estimate of the
legalized cells did track the routed result: each group's extracted change
differed from its change on the estimate by 0.027 ns on the mean (sd 0.056
ns).

The step therefore works in rounds. Each round gives every early group a
mix of cells from nominal delays (0.90, 0.42 and 0.22 ns), scaled by what
that group's cells have added so far: the largest mix within 85% of the gap
in the first two rounds, then the mix closest to the gap with lateness
counted twice. The cells are legalized, and a session of its own estimates
the groups on that placement; each group's arrival is predicted as its
extracted arrival plus its change on the estimate. A round takes about a
minute. On the routed database of run ``tpg_top-route-8`` (scratch
sessions), three rounds and 240 cells took the clk_core groups to 5.800 to
6.044 ns predicted; routed and extracted again they lay at 5.819 to 6.123
ns, each within -0.042 to +0.103 ns of its prediction (mean +0.011 ns, sd
0.026 ns). Neither the spread of 0.30 ns nor the latest groups above the
6.0 ns insertion limit can be taken further by the step: the groups at the
middle hub arrive at 5.97 ns unpadded, and a shallower tree is what would
give the margin. The same database, balanced and extracted, still misses
setup by 0.877 ns at ss before any timing repair: the worst path
(``u_ring/base_tag[0]`` to ``u_ring/lost_event``) runs 12.96 ns through 33
stages, most of them repeaters, and its clock launches at 6.02 ns and
captures at 5.31 ns. Of those 0.71 ns, 0.14 ns is the two groups' own
difference and the rest the 5% late and early derates on a tree of about
5.7 ns, of which the shared part of the two clock paths gives back 0.12 ns.

A partition's registers lie later behind its clock pin than the 1.911 ns
that the balance counts for it: flat timing of both levels puts them 1.97 to
2.18 ns behind the pin of ``u_part3`` at ss, with the SDC's derate (files of
run ``tpg_top-signoff-7``). Balanced to the top's latest group, each
partition would come late against the top's registers. A clock round on the
routed database of the last timing repair therefore makes each partition's
clock pin earlier by the figure that centres its pairs of registers across
the boundary in flat timing (0.08, 0.14, 0.065 and 0.23 ns for ``u_part0``
to ``u_part3``), by removing or resizing delay cells on the partition's own
branch; no cell of the top's own groups changes. On the final files of run
``tpg_top-route-13`` (sign-off run ``tpg_top-signoff-8``), flat timing gives
boundary skew of 0.201 to 0.219 ns and the partitions' registers at 5.877 to
6.090 ns, below the top's own latest group at 6.178 ns. That group, the
capture flops of RMW 5, lies over the 6.0 ns limit, which the balance cannot
take back, as explained above.

9. Verification
===============

9.1 Models of the SRAM ring
---------------------------

The ordering rules of section 4 were model-checked in Murphi before the ring
RTL was written. Both models run under ``make model``. Their sizes and results
are listed in the following table.

==================  ==========================================  ===========  =======
 model               size                                        states       time
==================  ==========================================  ===========  =======
 crossing messages   one partition (two SRAMs), ring of 4,       2,511,354    43 s
                     window of 2, release queue of 2
 RMW cycles          one even SRAM, the other seven as one       970,085      101 s
                     group, same ring, window and queue
==================  ==========================================  ===========  =======

Both models check that a row holds one crossing from its base write to its
release, that every released crossing carries its base and all of its
corrections, that no RMW read precedes the base write and no release read
precedes the last write-back, and that from every state the ring, queue and
FIFO can drain. Three broken copies are built by the same target and must fail:
forwarding removed, the tracker decrement moved to the RMW read, and a row
freed by a release read in the same edge as a base write.

The models found that the ready flag must live with the ring row and that a
row must stay held until the edge of its last release read. Decrementing the
tracker at the capture edge was found to be safe, and at the RMW read edge not.

The RTL reads the SRAM for a refused or lost correction too and drops the
word. The models leave that read out, because its data reaches no state.

The models leave out saturation and compression (sums are counted modulo 4),
oldest-first order, the loss of a crossing while an overtaken row is held
(section 4.7), resets, the crossing counter and the register port,
latency and throughput, the window bound (assumed, so the tracker-error paths
are unreachable there), and the partition's state machines, which are reduced
to accepted starts and their corrections. The message model has one partition,
because two partitions passed 43.6 million states in 10 minutes without
finishing.

9.2 Testbench
-------------

The top-level testbench drives the ports only and checks ``trg_*``, the
register port and the counters against a reference model written from this
specification. Each run is selected by ``+test`` and ends with a watchdog.
The runs are listed in the following table.

=============  ===========================================================================
 run            content
=============  ===========================================================================
 workload       sustained load with ToT pulses spread over both halves of every partition;
                prints ``cycles_per_crossing`` and the window that gives the power activity
 latency        isolated crossings and pulses; prints the plain and ToT latency
 max_tot        the sustained maximum ToT rate with ``trg_ready`` low in bursts of the
                serializer's longest ready-low time
 restart        channels that start again while their pulse is held; drop counters
 clamp          clamps with late codes, and orphan codes after a core reset
 one_half       a ToT load confined to one half of a partition
 overflow       ``trg_ready`` held low until the ring is full, with starts in the lost
                crossings and their corrections on all eight SRAMs, then raised and
                lowered on the ring-full decisions, so that base writes keep meeting the
                last release read of their row, with RMW reads on every SRAM; then a
                crossing held by a 16-crossing pulse across a stall of 300 crossings,
                which must leave before every younger crossing
 registers      the register map, colliding accesses, full-range channel settings,
                events on every channel with the counters read back, and accesses
                during loss of lock
 reset_each     each reset alone in mid-traffic at the minimum length, at every cycle of
                a transfer between clocks, with an access in the first cycle after it
                ends, and a test-mode segment on ``scan_clk`` that also reads every
                channel's settings while ``reg_wdata`` holds a value
 reset_all      all resets together from a random state, and the sc and target resets
                together at every cycle of a transfer; STATUS read in the first
                ``clk_sc`` cycle after an sc reset inside the core and ref resets
 enable         channels disabled and enabled again during live pulses
 fe_first       crossing marks before, at and away from tag 0 of each turn
=============  ===========================================================================

The scoreboard follows the release path of sections 4.5 to 4.7 edge by
edge: the ready crossing and the held crossing of every row, the release
queue, the release reads of each SRAM in the port-1 slots that its RMW reads
leave free, the staging buffers and the output FIFO. It keeps crossing
numbers rather than tags, so its chooser takes the ready crossing with the
lowest number, and its ring-full test loses a crossing whose row is held or
that is 256 or more crossings younger than a held one, both from the held
rows as they were before the edge. Before every edge it compares
``trg_valid`` with the model, and every transfer must carry the crossing at
the head of the model's FIFO. The
comparison is suspended only while a planned loss of lock resets the core at
a time that the bench cannot see, and it resumes at the next core reset.

A build with ``NUM_LIN`` = 1 runs 16 simultaneous clamps (``clamp16``) and the
clamp and overflow runs as the make target ``sim-numlin1``. The sign-off
command's function checks on this testbench (lock, design, bench, mutants and
coverage at the default mutant seed, ``make check-function`` on the RTL with
the overtaken rows and the port's settling edges) gave 2.0 cycles per
crossing, a plain latency of 9 cycles and a ToT latency of 13 cycles. Its
mutant check caught 29 of 30 mutants and 19 of 20 in control logic, and the
runs cover 100% of the RTL's lines and 99.5% of its branches. The two mutants
that survive that draw change no port under the inputs that this
specification allows, so no bench test can kill them. Both stay listed as
survivors.

The first removes the reset of the register port's lock synchronizer output
(``rtl/tpg_sync.sv`` line 17, ``u_reg_port.u_lock_sync.q``). A high LOCK then
stays in that flop from the assertion of the sc reset until the next
``clk_sc`` edge, which loads the first stage's reset value. ``reg_ack`` and
``reg_rdata`` are held at 0 over that time. In the func mode the reset
synchronizer releases only two ``clk_sc`` edges after the pin, and in test
mode section 6.3 requires 500 ns with the clocks running, so the flop is
back at 0 before any access. Only a test-mode pulse on ``sc_rst_n`` that sees
no ``clk_scan`` edge shows the mutant. LOCK_LOST is then set at the second
edge although the PLL stayed locked, and the first STATUS read, at the third
edge, shows it. Section 6.3 excludes such a pulse.

The second holds partition 1's ``sum_valid`` at 1 in the base-slot term of
``u_ram3``'s RMW engine (``rtl/tpg_ring.sv`` line 154). The only cycle with
``sum_half`` high and ``sum_valid`` low is phase 1 of the unprocessed
crossing 0 after a counter start, so ``u_ram3`` takes one extra base write
into row 0 per start. No release or RMW read reaches row 0 before the base
write of crossing 0 in the second turn replaces it.

Draws of other mutant seeds (2 to 5) leave survivors such as tracker-error
paths that never occur in operation and counter bits above 16,384 events. The
draw of seed 4, run again on this testbench, caught 28 of 30 mutants and 18
of 20 in control logic. Three of its four survivors have not been analysed:
the target-reset synchronizer of the core request without its reset
(``rtl/tpg_sync.sv`` line 17, ``u_reg_port.u_core_tx.u_target_reset_sync``),
the tracker's ``count_valid`` stuck at 1 (``rtl/tpg_tracker.sv`` line 113)
and ``u_part0.u_regs.read_pending`` without its reset
(``rtl/tpg_part_regs.sv`` line 174). The fourth is a mutant of the release
logic that drops one SRAM from the test for the last release read of the
queue head (``rtl/tpg_release.sv`` line 175), so the head row is freed
once the other seven SRAMs have read it. An SRAM lags the others by at
most the one edge in which an RMW read takes its port 1. It lags on the head
only when the head entered the queue in the edge before, unread, and that
happens only when the chooser found no ready row in the edge before that, so
the head crossing had just become ready. A crossing becomes ready within the
tracker window of section 4.4, but its row takes a base write again only 256
crossings after its own, so no base write meets the early free and no port
shows the mutant. The overflow run reaches the case that such a fault needs,
and in the sign-off run above 69 base writes met the last release read of
their row. The make target ``sim-release-bad`` builds the testbench on a copy
of the release logic that frees the second queue entry before ``u_ram0`` has
read it, and requires the overflow run to fail on the release-path
comparison. The testbench without that comparison passed the same copy.

The partition's own sign-off draw (run ``tpg_part-signoff-6``) left two
survivors, and with this testbench it catches 29 of 30 mutants and all 20 in
control logic. The first holds the test enable of channel 7's CHAN_B clock
gate at 0 (``rtl/tpg_clock_gate.sv`` line 13,
``u_regs.g_channel[7].u_gate_chan_b``). The test-mode segment of the reset_each run now kills it. In test mode every
clock gate is open, so every channel setting reloads from the register bus in
each cycle. Each CHAN_A and CHAN_B is read with ``reg_wdata`` held at
0x80000010 and must return the fields of that value, which a closed gate
keeps at 0.

The second removes the reset of the partition's bus flag
(``rtl/tpg_part_regs.sv`` line 56, ``u_regs.access_valid``). While the core
reset is low the flag has no effect, because ``access_write`` and
``read_pending`` are held at 0, and the first core clock edge in the reset
loads it from ``cfg_valid``, which the reset clears. Only a core reset that
sees no clock edge leaves it set, and then it makes one extra load of
``cfg_rdata`` after the release. The top takes ``cfg_rdata`` only three edges
after a partition access of its own, which loads it again, so no port of
``tpg_top`` shows the mutant, and section 6.3 excludes such a reset in any
case. It stays listed as a survivor.
