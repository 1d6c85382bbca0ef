..
   ---------------------------------------------------------------------------
   tpg_top-route-3.rst
   Top on the taller outline, from synthesis to detailed route
   ---------------------------------------------------------------------------

=====================================================
tpg_top-route-3: taller outline, detailed route
=====================================================

Settings
--------

The top's outline is 3,520 x 1,275 um (``DIE_HEIGHT`` 1275, commit
4a40365), 100 um taller than before, with a target density of 0.40. These
are the settings of the scratch placement ``tpg_top-place-18``, now in
``flow/tpg_top/config.mk``. The router runs at 12 threads (it was 8). The
partition is that of ``tpg_part-signoff-5``; its stage stamps were checked
unchanged before the run. ``make top-views`` ran the top from synthesis.

Placement, clock tree and global route gave the same figures as the
scratch placement 18, which ran the same settings at 7 threads:

.. code-block:: text

   3_place:  worst slack max 0.051      Design area 2637073 um^2 59% utilization.
   4_cts:    branch target: 5.565 ns at the slow corner
             Inserted 294 hold buffers.
             slow setup worst slack -0.214 ns, total negative slack -0.459 ns
   5_1_grt:  Total          1867010        471329           25.25%             0 /  0 /  0
             (18 extra iterations)
             slow setup worst slack -0.510 ns, total negative slack -5.605 ns
             fast hold  worst slack -0.050 ns, total negative slack -0.078 ns
             Design area 2683552 um^2 60% utilization.

Global route inserted 740 repair buffers and 1,702 diodes in five rounds.
Its layer usage was met1 38.1%, met2 22.7%, met3 24.9%, met4 9.4% and met5
15.3%.

Detailed route
--------------

The first four iterations repeated those of placement 18 at 7 threads to
the violation, so the thread count did not change the route. The count fell
as follows (placement 17 from ``tpg_top-route-2``):

=============  ==============  ==============
 iteration      placement 17    placement 18
=============  ==============  ==============
 0              63,217          47,220
 1              42,369          27,234
 2              40,200          25,253
 3              17,994          6,821
 4              11,762          3,735
 5              8,456           2,472
 6              7,261           1,842
 7              6,201           1,455
 8              5,266           1,026
 9              4,132           954
 10             1,933           291
 11             1,315           241
 12             stopped         200
 13                             158
 14                             158
 15                             109
=============  ==============  ==============

From iteration 11 on, each iteration took about 11 minutes, nearly all of
it in one or two router workers after the rest had finished (iteration 14:
cpu time 11:10 in 11:05 elapsed), so the twelve threads no longer shortened
it. After iteration 17 the router's later passes took the count to 68, 25,
16 and then between 9 and 14 for the remaining iterations; iteration 63,
the last, ended with 10 violations, all met1 spacing. The first detailed
route took 2 h 38 min (06:26 to 09:04).

Every one of the 10 lies on the east edge of the PLL keep-out (x = 202.76
um, y = 1,095 to 1,108 um), between the keep-out's met1 obstruction and a
clock net of the top's trunk or of the delay buffers beside it:

.. code-block:: text

   violation type: Metal Spacing
           srcs: obstruction:  obstruction:  obstruction:  obstruction:  net:clk_core_trunk7991
           bbox = (202.7600, 1102.3350) - (202.9550, 1102.5650) on Layer met1

The rows beside the PLL were cut back exactly to the keep-out's east edge,
and the clock tree starts its trunk there (``flow/tpg_top/cts.tcl``), so
the trunk's first buffers stand against the obstruction. The obstruction
is a large shape, so a wire beside it needs the wide-metal spacing, and the
met1 pin access of those buffers breaks it wherever the router puts it. The
router cannot move a cell, so these violations stay to the end, and the
worker that holds them is the slow one of the late iterations.

The route stage then checked antennas on the routed wires:

.. code-block:: text

   [INFO ANT-0002] Found 235 net violations.
   [INFO ANT-0001] Found 256 pin violations.
   route: antenna round 1
   [INFO GRT-0015] Inserted 738 diodes.

The global route had left 6 nets over the ratio, so the router's wires run
longer and lower than the global route's estimate. The round repaired with
the 30% margin of the global route, so it added diodes to every net above
70% of the ratio, 738 in all, and the cells that made room for them broke
wires across the die. The next route started again at 20,929 violations,
then 8,703 and 7,603 after iterations 1 and 2 (2 to 3 minutes each). The
run was stopped there at 09:20, because with two more possible antenna
rounds, fill, the top's timing repair, the final database, GDS and the
whole sign-off it could not end within the session. No routed database was
written.

Changes for the next route
--------------------------

Commit 7db8fc5 makes three changes from these findings:

- Rows, placement blockage and trunk start keep 2 um (``PLL_CLEARANCE``)
  from the PLL keep-out, as cells already keep from every SRAM and
  partition.
- The top's global route repairs antennas with a 50% margin (was 30%), so
  more of the nets that the router's wires take over the ratio get their
  diodes before routing.
- On routed wires only nets over the ratio get diodes
  (``ROUTE_ANTENNA_RATIO_MARGIN`` = 0 for the top; the partition keeps
  30%). The detailed route and its antenna rounds move into
  ``flow/common/routed_repair.tcl``, where the fill stage uses them too.

Layer adjustment tried beside the route
---------------------------------------

Global route spends 38% of met1 against 9% of met4, and the router's
wire is 42% met1. A scratch global route of the same clock-tree database
that keeps 35% of met1 (instead of 20%) for pin access ended with 124
overflowing edges after 50 extra iterations, mostly on met3 (55) and met4
(58), so met1 cannot simply be given up further:

.. code-block:: text

   Total          1762742        494283           28.04%             4 /  4 / 124
   [ERROR GRT-0116] Global routing finished with congestion.

Timing repair on routed wires
-----------------------------

The top leaves global route 0.51 ns short of setup at ss and 0.05 ns short
of hold at ff. Its fill stage is now ``flow/tpg_top/fill.tcl`` (commits
a826809 and 258eb8b): the common fill stage, then the fillers out, parasitics
extracted from the filled database, ``repair_timing`` for setup and then
hold with the flow's margins, an incremental route of the changed cells'
nets and the fillers back in. It has not yet run on the top, because no
routed top exists. Its steps were run once in a scratch folder on a copy of
the routed partition with a setup margin of 0.4 ns, to see them work: the
repair found 10 endpoints under the margin, added one buffer, routed its
nets again to 0 violations and filled the rows.

The fill stage's repair, change tracking, incremental route and filler
steps became procedures for this. The partition's fill stage, run again
from them, wrote a database, netlist, DEF, LEF and Liberty views identical
in content to those of ``tpg_part-signoff-5`` (SHA-256 compared). Its SPEF
files differ, at least in their date line, and its GDS, streamed again from
the identical DEF, differs as a file; neither was compared further.
