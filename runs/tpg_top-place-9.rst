..
   ---------------------------------------------------------------------------
   tpg_top-place-9.rst
   Grouped carry-select add, two synthesis mappings
   ---------------------------------------------------------------------------

===========================================================
tpg_top-place-9: grouped carry-select add, two mappings
===========================================================

The forwarding add in four carry-select groups was synthesized twice and
placed with the soft channel blockages: once with the flow's mapping
(ABC_AREA = 0, the platform's adder map of full-adder cells) and once, in a
scratch folder with 4 threads, with ABC_AREA = 1 and an empty adder map.

===========================  ==========  ============  ============  ===========  ==================
 run                          cells       WNS (ns)      TNS (ns)      hold (ns)    area (um2), util
===========================  ==========  ============  ============  ===========  ==================
 place-9, adder map           16,873      -8.346        -1138.7       -0.527       2,618,829, 64%
 place-9, ABC_AREA = 1        23,711      -2.602        -344.0        -0.496       2,609,231, 64%
===========================  ==========  ============  ============  ===========  ==================

With the adder map the RMW engines of the inner SRAMs still missed by more
than 8 ns, because each group's sum was still a ripple of full-adder cells at
about 1.2 ns each. With ABC_AREA = 1 and no adder map every RMW path passed.
Only three groups were left:

=============================================  ===========  ===========
 start to end                                   endpoints    worst (ns)
=============================================  ===========  ===========
 u_ring/u_tracker/lane_half to u_tracker        192          -2.602
 u_pll/LOCK to u_ring/u_release (recovery)      61           -0.657
 u_core_reset_sync/stage2 to u_release          61           -0.568
=============================================  ===========  ===========

The flow now synthesizes the top with ABC_AREA = 1 and no adder map. The
remaining tracker path ran from the lane select through the count lookup into
the decrement adders. The lookup no longer gates the decrement: a decrement
of a zero count is refused at the write-back edge by the entry's own count
(``tpg_top-place-10``). The two reset paths are recovery checks of the core
reset tree, which the clock-tree stage buffers. The LOCK path exists only in
the flow's mode, where ``test_mode`` is left free.
