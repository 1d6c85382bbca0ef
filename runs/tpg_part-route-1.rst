..
   ---------------------------------------------------------------------------
   tpg_part-route-1.rst
   Partition detailed route, first run, stopped
   ---------------------------------------------------------------------------

=========================================
tpg_part-route-1: detailed route, stopped
=========================================

Detailed route started from the database of global route run 1, with 8
threads and seed 42. It was stopped by hand after three iterations and 22
minutes, because the violations hardly fell::

   [INFO DRT-0199]   Number of violations = 11083.
   [INFO DRT-0199]   Number of violations = 7306.
   [INFO DRT-0199]   Number of violations = 7153.
   Viol/Layer        mcon   met1    via   met2   met3   met4
   Metal Spacing        0   1321      0    341    139      2
   Short                0   4621      3    601    110      4

Two thirds of the violations were met1 shorts. Global route had put 19,433
of its demand on met1, 67% of the capacity left after an adjustment of 0.30,
while met4 was at 32%. The rails and most pin access are on met1, so the
global router's figure for it was too hopeful.

Two other sets of adjustments were then tried with global route alone, from
4_cts.odb. With 0.60 on met1 and 0.45 on met2 (and 0.20 and 0.15 above)
global route was still removing overflow after more than 20 extra
iterations, and that session was stopped after 30 minutes. With 0.45, 0.30,
0.10 and 0.10 it finished without overflow and moved horizontal wiring from
met1 to met3.

The figures of the global route for each set are listed in the following
table.

===========================  =====================  =====================  =====================
 figure                       0.30/0.25/0.20/0.15    0.60/0.45/0.20/0.15    0.45/0.30/0.10/0.10
===========================  =====================  =====================  =====================
 met1 demand (capacity)       19,433 (29,075)        --                     15,758 (22,248)
 met3 demand (capacity)       15,984 (28,558)        --                     19,682 (32,408)
 overflow                     0                      not finished           0
 detailed-route violations    7,153 after 3 iter.    --                     4,015 after 3 iter.
 global route run time        12 s                   over 30 min            27 s
===========================  =====================  =====================  =====================

The detailed-route figure of the third set is from run route-2, on the
database of global route run 3.

The third set went into the partition's global-route hook. Its detailed
route is run route-2.
