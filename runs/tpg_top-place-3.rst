..
   ---------------------------------------------------------------------------
   tpg_top-place-3.rst
   Top placement after the first tracker changes, two placer modes
   ---------------------------------------------------------------------------

==============================================================
tpg_top-place-3: tracker changes, wire-length and timing modes
==============================================================

The RTL changes of ``tpg_top-place-2`` were synthesized (16,798 cells) and
placed twice from one floorplan, with 6 threads each. The first placement is
wire-length driven, as the flow is. The second is timing driven, with the
three nets of more than 500 pins (``clk_core``, ``core_reset_n``, ``scan_en``)
held with ``set_dont_touch`` during global placement, because timing-driven
placement had stopped in the resizer's rebuffering of the core reset net
(RSZ-2008) in an earlier session. Both used a scratch copy of the placement
script with that one change.

==================  ============  ============  ===========  ==================
 run                 WNS (ns)      TNS (ns)      hold (ns)    area (um2), util
==================  ============  ============  ===========  ==================
 place-2             -5.459        -1666.9       -0.499       2,597,447, 63%
 place-3, length     -1.860        -242.6        -0.512       2,599,088, 63%
 place-3, timing     -2.505        -238.3        -0.476       2,614,885, 64%
==================  ============  ============  ===========  ==================

Timing-driven placement did not help. Its internal estimate read -19 ns with
the large nets unbuffered, and its result is 0.65 ns worse at the worst path,
so the flow stays wire-length driven.

The remaining groups of the wire-length run (348 endpoints) are listed in the
following table.

==============================================  ===========  ===========
 start to end                                    endpoints    worst (ns)
==============================================  ===========  ===========
 u_crossing_counter/xing_tag to u_tracker        134          -1.860
 u_ring/base_half to u_ring/u_tracker            49           -1.751
 RMW engine to its own flops (forwarding add)    37           -1.516
 u_part2/sum_starts to u_tracker/count           61           -1.299
 u_ring/tracker_error_event to u_core_regs       13           -0.821
 RMW engines to SRAM pins                        about 40     -0.760
==============================================  ===========  ===========

The worst path forms ``xing_tag - 1`` in one ripple adder and subtracts the
row in a second one before the decrement adders. The forwarding path of the
RMW engine is a 16-bit ripple add (2.2 ns of buffering on ``stage_upper``,
then 8 ns of carry chain). The accepted starts of all four partitions are
summed and written into the entries in the cycle they arrive, and more than
5 ns of that path is wire buffering.

Fixes for the next runs: the age test in one adder (``xing_tag + ~row``) and
the lane select inside the tracker with its own copy of the phase
(``tpg_top-place-4``); then a carry-select forwarding adder, the starts
registered in the tracker with each entry's count written one edge after its
base write (the completion of a crossing without starts still comes from the
inputs, so latency does not change), and the tracker error events registered
in the core registers (``tpg_top-place-5``).
