..
   ---------------------------------------------------------------------------
   tpg_part-route-2.rst
   Partition detailed route, second run
   ---------------------------------------------------------------------------

================================
tpg_part-route-2: detailed route
================================

Detailed route started from the database of global route run 3, with 8
threads and seed 42 (``make part-route NUM_CORES=8 ROUTE_THREADS=8``). It
converged in nine iterations, and two antenna rounds followed::

   [INFO DRT-0199]   Number of violations = 8207.
   [INFO DRT-0199]   Number of violations = 4512.
   [INFO DRT-0199]   Number of violations = 4015.
   [INFO DRT-0199]   Number of violations = 1336.
   [INFO DRT-0199]   Number of violations = 0.
   route: antenna round 1
   [INFO GRT-0015] Inserted 51 diodes.
   route: antenna round 2
   [INFO GRT-0015] Inserted 4 diodes.
   [INFO ANT-0002] Found 0 net violations.

The first iteration had 26% fewer violations than in run 1 and took 3.4
minutes instead of 5, which confirms the new layer adjustments. Each antenna
round routed the design again through its own iterations, so the two rounds
took about 13 of the 36 minutes.

The final routed database (extracted, run final-1) is listed against global
route in the following table.

===================  ==============  ==============
 figure               5_1_grt         6_final
===================  ==============  ==============
 WNS (ss)             +0.121 ns       +0.258 ns
 TNS (ss)             0               0
 hold WNS (ff)        +0.076 ns       +0.063 ns
 DRC markers          --              0
 antenna nets         8               0
 slew misses (pins)   2               2
 cell area            111,185 um2     111,323 um2
 wire length          647,772 um      462,270 um
 run time             6 min 19 s      35 min 44 s
===================  ==============  ==============

Global-route wire length counts each gcell crossing and is larger than the
routed length. The slew miss on ``u_regs/_0005_`` is still there after
extraction (1.87 ns against 1.48 ns) and is repaired in the fill stage.
