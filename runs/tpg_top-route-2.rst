..
   ---------------------------------------------------------------------------
   tpg_top-route-2.rst
   Top detailed route after spreading the north-band logic
   ---------------------------------------------------------------------------

=========================================================
tpg_top-route-2: spread placement, route still open
=========================================================

Where the violations were
-------------------------

The database of ``tpg_top-route-1`` was routed again in a scratch folder for
two router iterations at 8 threads, only to obtain the violation report,
which the stopped run had not written. Its markers were summed in 100 um
tiles. Most lay in the north band between x = 1,400 and 1,900 um (y = 900
to 1,100 um) and beside the west stack (x = 600 to 700 um, y = 300 to
600 um):

.. code-block:: text

   x 1500-1600 y  900-1000  2479
   x 1600-1700 y 1000-1100  2093
   x 1600-1700 y  900-1000  1778
   x  600- 700 y  400- 500  1595
   x  600- 700 y  300- 400  1036

The same tiles held the densest logic. Summed in 50 um tiles, the cells of
placement 16 filled up to 79% of a tile after placement and up to 87% after
global route, with 35 tiles over 70%; the target density of 0.55 held only
for the global placer, and the repair steps added about 60% to the
synthesized cell area there.

Placement 17
------------

The top's target density was lowered to 0.45, and every cell got one site
of padding on each side in global and detailed placement. Global route now
keeps a fifth of met1 for pin access (``flow/tpg_top/pre_grt.tcl``). The
top was synthesized again from the frozen RTL, and the partition of
``tpg_part-signoff-5`` was used. Placement 17 met setup with ideal clocks
(+0.035 ns), and its clock tree left -0.264 ns of setup and +0.046 ns of
hold at ff, with 338 hold buffers. The cell density of the two placements
after global route compares as follows.

==============================  ==============  ==============
 50 um tiles, global route       placement 16    placement 17
==============================  ==============  ==============
 highest cell density            87%             68%
 tiles over 60%                  89              11
==============================  ==============  ==============

The first global route of placement 17, with a quarter of met1 and a tenth
of met2 kept, stopped after 50 extra iterations with 326 overflowing edges
(met4 214, met3 104) at the mouths of the stack channels and in the input
strip. The router advised giving met2 its full capacity back:

.. code-block:: text

   Total          1461157        518088           35.46%             4 /  3 / 326
   [WARNING GRT-0704] Try reduce the layer adjustment from 10% to 0%
   [ERROR GRT-0116] Global routing finished with congestion.

With a fifth of met1 kept and met2 at full capacity, the global route had
no overflow after 21 extra iterations, and the stage ended as follows:

.. code-block:: text

   5_1_grt: slow setup worst slack -0.469 ns, total negative slack -4.189 ns
   5_1_grt: fast hold  worst slack -0.173 ns, total negative slack -0.293 ns

The worst setup path now runs from the tracker's ``lane_half`` flag to the
RMW engines' ``stage_decrement`` (-0.47 ns). The core register read path
of ``tpg_top-route-1`` (-1.442 ns) no longer appears among the worst. The
hold misses (-0.17 ns) are scan paths between RMW flops, left by the last
electrical repair after the diodes; 2,296 diodes went in over five rounds.
The clock tree's branch target rose from 5.516 to 5.701 ns, because the
north-band logic now spreads further from the trunk.

Detailed route
--------------

The detailed route (``make top-views`` at 8 threads) started at 63,217
violations against 103,125 for placement 16. It fell steadily but slowly.
Iteration 12 had reached half of the die at 1,235 violations after 14
minutes when the run was stopped, so no routed database was written:

=============  ==============  ==============
 iteration      route-1         route-2
=============  ==============  ==============
 0              103,125         63,217
 1              88,133          42,369
 2              stopped         40,200
 3                              17,994
 4                              11,762
 5                              8,456
 6                              7,261
 7                              6,201
 8                              5,266
 9                              4,132
 10                             1,933
 11                             1,315
=============  ==============  ==============

The report of iteration 2 (a scratch run of the same database at 7 threads)
puts 7,403 of its 17,809 markers in the 100 um band just above the inner
SRAM row (y = 900 to 1,000 um), spread from x = 700 to 2,900 um, and most of
the rest in the two bands above it. The routing heat map of the global
route shows why. In that band the horizontal layers are 88% used on
average, against 38 to 42% for the vertical ones, so the north band lacks
horizontal tracks, not cell area:

.. code-block:: text

   horizontal usage, x 700-2900 um   y  900-950  88.3%   y  950-1000  82.5%
                                     y 1000-1050 70.0%   y 1050-1100  63.9%
   vertical usage                    y  900-950  41.6%   y  950-1000  38.0%

Nothing of this run reached fill, GDS or sign-off.
