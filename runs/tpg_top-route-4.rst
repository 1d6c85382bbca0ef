..
   ---------------------------------------------------------------------------
   tpg_top-route-4.rst
   Top with cells clear of the PLL keep-out and a wider antenna margin
   ---------------------------------------------------------------------------

======================================================
tpg_top-route-4: PLL clearance and antenna margins
======================================================

Settings
--------

Commit 7db8fc5 on top of ``tpg_top-route-3``: rows, placement blockage and
clock trunk keep 2 um from the PLL keep-out, the global route repairs
antennas with a 50% margin (was 30%), and on routed wires only nets over
the ratio get diodes. ``make top-views`` ran the top from synthesis at the
same thread counts (8, and 12 for the router) with the partition of
``tpg_part-signoff-5``. The partition's route stage script had changed in
the same commit, so make was told to take the partition's abstract and GDS
as they were (``-o``); the partition was not rebuilt.

Placement and clock tree
------------------------

A scratch script measured the distance of every standard cell from the
keep-out (the PLL and its 20 um halo) on the clock-tree database. In
``tpg_top-route-3`` 26 cells stood closer than 2 um, the nearest 0.10 um
away; now none do, the nearest is 2.40 um away.

.. code-block:: text

   3_place:  worst slack max 0.079      Design area 2637227 um^2 59% utilization.
   4_cts:    branch target: 5.576 ns at the slow corner
             Inserted 181 hold buffers.
             slow setup worst slack 0.042 ns, total negative slack 0.000 ns
             fast hold  worst slack 0.032 ns, total negative slack 0.000 ns

Global route
------------

.. code-block:: text

   Total          1867204        473949           25.38%             0 /  0 /  0
   (18 extra iterations)
   [INFO GRT-0015] Inserted 2221 diodes.   (then 700, 346, 161 and 96)
   [INFO ANT-0002] Found 11 net violations.
   5_1_grt: slow setup worst slack -1.245 ns, total negative slack -8.980 ns
   5_1_grt: fast hold  worst slack 0.026 ns, total negative slack 0.000 ns
   Design area 2689190 um^2 60% utilization.

The 50% margin put 3,524 diodes in five rounds, against 1,702 with 30%.
The check after the last electrical repair still finds 11 nets over the
ratio (6 in ``tpg_top-route-3``). Setup is worse: the worst path runs
from ``u_ring/g_sram[4].u_rmw/stage_upper`` to ``u_ram4``'s ``din0[11]``
(-1.24 ns), through a chain of nine wire buffers that the electrical
repair put on one long net of the RMW engine, arriving at 19.70 ns against
18.46 ns required. The next four paths are -0.82 to -0.52 ns. The top's
fill stage repairs setup on extracted wires, but that was not reached.

Detailed route
--------------

The router's count, against ``tpg_top-route-3`` at the same iteration:

=============  ==============  ==============
 iteration      route-3         route-4
=============  ==============  ==============
 0              47,220          47,712
 1              27,234          28,055
 2              25,253          26,463
 3              6,821           7,613
 4              3,735           3,989
 5              2,472           2,579
 6              1,842           2,043
 7              1,455           1,760
 8              1,026           1,629
 9              954             1,135
 10             291             529
 11             241             316
 12             200             301
=============  ==============  ==============

Iteration 11 took 5 min 22 s against 10 min 57 s in ``tpg_top-route-3``,
but iteration 12 again ran almost on one thread (cpu time 9:02 in 8:10
elapsed), so the slow worker of the late iterations is not only the one at
the PLL keep-out. The 301 violations after iteration 12 were met1 141,
met2 146 and met3 14 (shorts and spacing). The run was stopped at 11:20,
after 13 iterations in 1 h 26 min, so that the session could end between
runs; no routed database was written, and nothing reached the antenna
rounds, fill, GDS or sign-off. Whether the last violations still gather at
the PLL keep-out, and how many nets the router's wires now take over the
antenna ratio, is not known from this run.

Why the global route's setup fell from -0.510 to -1.245 ns between the two
runs was not traced. Besides the wider antenna margin (3,524 diodes
against 1,702), the placement differs from ``tpg_top-route-3`` wherever the
clearance moved cells, so the chain of wire buffers may come from either.
