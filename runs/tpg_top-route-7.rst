..
   ---------------------------------------------------------------------------
   tpg_top-route-7.rst
   Top rebuilt from the clock tree, balanced on extracted wires
   ---------------------------------------------------------------------------

==================================================================
tpg_top-route-7: clock tree rebuilt, balance on extracted wires
==================================================================

Settings
--------

Commits b493b76 (clock tree stage) and a343cba (ECO stage), on the
synthesis, floorplan and placement of ``tpg_top-route-6``, whose stamps were
unchanged, so the run started at the clock tree. The partition is that of
``tpg_part-signoff-7``. ``make top-views`` at 8 threads, the router at 12.

Two causes of the misses of ``tpg_top-route-6`` were taken on. The clock
pins over 150 ps at tt sat on leaves of clock gates whose registers spread
over up to 1,219 um, where the tree builder stops dividing a net at 15
sinks. The boundary skew and the setup miss came from a tree balanced on
placement estimates, whose groups arrived up to 0.52 ns earlier once
routed and extracted.

Before the change, the shift was measured on the final database of
``tpg_top-route-6`` at each of its 3,170 clock pins, against the extracted
arrival at ss, in scratch sessions. Neither the global route's estimate nor
a clock wire capacitance scaled by 0.6 to 0.8 removed it, so the balance was
moved to the extracted wires.

==========================================  ==========  ========  ================================
 estimate against extracted arrival          mean (ns)   sd (ns)   mean by 500 um of x, west to east
==========================================  ==========  ========  ================================
 placement estimate, as balanced             +0.251      0.132     +0.14 .. +0.46
 global route estimate                       +0.228      0.119     +0.13 .. +0.37
 placement, clock wire capacitance x 0.8     -0.081      0.125     -0.20 .. +0.05
 placement, clock wire capacitance x 0.7     -0.248      0.141     -0.38 .. -0.07
==========================================  ==========  ========  ================================

Clock tree
----------

The stage made 38 copies of the 40 clock gates, one for each further 270 um
square that a gate's registers reach, and put a buffer beside ``u_pll/REF``. At the
stage's end, on placement estimates::

   clock tree slow func: clk_core insertion max 5.789 mean 5.597 min 5.427 ns, skew 0.363 ns over 3112 sinks
   clock tree slow func: boundary skew u_part0 +0.153, u_part1 -0.223, u_part2 +0.219, u_part3 -0.299 ns
   clock tree typical func: ... clock pins 0.108 ns at ..., 0 of 3237 over 0.150 ns

Four groups still ended 0.11 to 0.16 ns past the padding target (design
review FR4), which the ECO stage's balance now covers.

Global route
------------

No overflow after 12 extra iterations. The electrical repair resized 2,781
cells and put in 696 buffers, the timing repair 44 buffers and 160 resized
cells, and the antenna repair 2,455 diodes and 1,927 jumpers::

   5_1_grt: slow setup worst slack -0.224 ns, total negative slack -0.741 ns
   5_1_grt: fast hold  worst slack 0.017 ns, total negative slack 0.000 ns
   checks: constraints, macros and supplies clean

Detailed route
--------------

The router progressed far more slowly than that of
``tpg_top-route-6`` on the same placement. Violations after each iteration
are given in the following table.

===========  ===================  ===================
 iteration    tpg_top-route-6      tpg_top-route-7
===========  ===================  ===================
 0            42,814               44,154
 3            4,932                6,872
 8            424                  1,431
 12           51                   346
 16           0                    245
 17           (antenna rounds)     1,013
 22                                96
 28                                43
 32                                27
 42                                20
===========  ===================  ===================

The run was stopped in iteration 44, after iteration 43 had taken 38
minutes and left 20 violations, so it wrote no routed database.

From iteration 9 on each iteration ran close to one thread, 4 to 10 minutes
each, since only the workers that hold violations run. A scratch route of the
same global-route database to iteration 3 (8 threads) put 4,254 of its
6,872 violations in a 300 x 300 um window at x 1,800 to 2,100 um and y 900
to 1,200 um, in the north band above the channel between ``u_ram3`` and
``u_ram4``, almost all met1 and met2 shorts and spacing between signal
nets. The cells in the window's western 200 um fill about half of it, as in
``tpg_top-route-6`` (3,020 cells against 2,922). The two runs differ only
from the clock tree stage on (38 gate copies and their drivers, the leaf
buffers and 474 delay cells), and no cause in that window was found that
explains the slower convergence.

Cause found in the window, and the change for the next run
----------------------------------------------------------

The same scratch route of the ``tpg_top-route-6`` global-route database
to iteration 3 put 2,820 of its 4,932 violations in the same window, so the
window is the floorplan's most crowded spot in both runs, full of the
tracker (3,395 cells) and the release logic (1,234). What changed is the
padding. The clock tree stage put its delay cells at each group's head pin,
the first buffer of its branch, which stands beside the trunk hub, and the
rebuilt stage, with more groups and three passes, put twice as many there.

=================================================  ==============  ==============  ================
 delay cells                                        tpg_top-        tpg_top-        cells at branch
                                                    route-6         route-7         ends (scratch)
=================================================  ==============  ==============  ================
 in the 340 x 340 um window around the hotspot      66              132             79
 in the 80 x 100 um spot beside the trunk hub        54              114             58
 violations of the window at iteration 3             2,820           4,254           not routed
=================================================  ==============  ==============  ================

The padding cells of the clock tree stage and of the ECO stage's balance now
go in ahead of the last buffer of each branch, beside the group's registers
or macro pin. A scratch clock tree stage with that change, on the same
placement (4 threads), gave insertion 5.711 ns at most and skew 0.275 ns
at ss, boundary skew within 0.267 ns (u_part3) and no clock pin over
150 ps at tt. The ECO stage's balance, tried on that clock tree's placement
estimate in place of extracted wires, brought the clk_core groups from
0.332 to 0.268 ns apart with the cells at the branch ends, against 0.164 ns
with the cells at the heads, since a cell's added delay at a branch end
varies more (0.14 to 0.38 ns for ``clkbuf_1``) and is now measured at every
group. Neither change has been routed.
