..
   ---------------------------------------------------------------------------
   tpg_top-grt-5.rst
   Wider row, 100 um junctions, engine bands, new tree
   ---------------------------------------------------------------------------

==============================================================
tpg_top-grt-5: new outline and clock tree, global route fails
==============================================================

Cause
-----

In ``tpg_top-route-5``, 543 of the 551 router violations, 42 of the 43 DRC
markers and the 11 LVS shorts lay in one window between u_ram0's east edge,
u_part0's west edge and the channels above them. ``scripts/junction_count.tcl``
on its databases found the cause by count. The 60 x 53 um mouth of the gap
at the top of u_part0 held 275 cells at 68% fill (109 diodes, 70 cells of RMW
engine 0, 29 wire buffers) and 427 nets with a guide in it, 150 of them RMW
engine 0's. About 155 nets crossed the gap upright and needed about 90% of
the met2 and met4 tracks that the straps leave, while global route counted
every track and saw no overflow. The same engines, placed for wire length
alone, spread up to 1.4 mm from their SRAMs (u_ram4's engine over x 2,124
to 3,512 um), and the write data into u_ram4 set the worst setup slack
(-1.884 ns).

Fix
---

Commits e630a02 to 890306e, on the partition of ``tpg_part-signoff-7``
(610 um wide). The junctions are 100 um wide (die 3,880 x 1,275 um), global
route's capacity in each junction is cut to the share the router used (met1
by a further 50%, met2 30%, met3 50%, met4 25%), each RMW engine's cells are
moved after global placement into a 48 um band along its SRAM's port-0 data
edge, and the clock tree is built from its slew budget (specification,
clock tree). The SDC of the run still timed the test-mode ports at the
pins, which changes nothing in the flow's own mode except the scan ports.

Results
-------

Placement: setup -0.006 ns with ideal clocks, design area 2,722,206 um2
(55%). The top's floorplan rules pass, the front-end quarters among them.
Global route alone on the placement, with the junction cuts, had no
overflow, and the junction's met2 guides used 4.4 of 15 tracks per GCell
(17.6 in the old mouth) at 11.7% cell fill. The picture
``tpg_top-junction-before.png`` shows the old junction's congestion map.

The clock-tree stage took 4.8 min and printed::

   clock tree slow func: clk_core insertion max 5.674 mean 5.458 min 5.280 ns, skew 0.394 ns over 3118 sinks
   clock tree slow func: clk_core port registers 1907, worst 0.205 ns from their mean of 5.485 ns
   clock tree slow func: boundary skew u_part0 +0.308, u_part1 -0.376, u_part2 -0.200, u_part3 +0.294 ns
   clock tree slow shift: clk_scan port registers 2018, worst 0.202 ns from their mean of 5.997 ns
   clock tree typical func: clock pins 0.171 ns at u_pll/REF, 1 of 3243 over 0.150 ns
   4_cts: slow setup worst slack 0.041 ns, total negative slack 0.000 ns
   4_cts: fast hold  worst slack 0.043 ns, total negative slack 0.000 ns

The global-route stage failed 40 minutes in::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 35/50
   [INFO RSZ-0038] Inserted 1268 buffers in 1502 nets.
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The first route needed 35 extra iterations to clear its overflow, and the
incremental route after the electrical repair could not. Without the
junction cuts the first route still needed 30. A first route with no extra
iterations on the clock-tree database put 10,585 overflowing GCell edges
mostly on the engines' own nets (rmw6 2,846, rmw1 2,208, rmw3 1,744), in the
48 um bands. The junction cuts were not the cause.

The figures before and after the clock-tree stage are given in the
following table.

========================================  ======================  ===============
 figure                                    tpg_top-route-5         tpg_top-grt-5
========================================  ======================  ===============
 die (um)                                  3,520 x 1,275           3,880 x 1,275
 clk_core insertion at ss, max (ns)        6.237 (7.557 routed)    5.674
 skew at ss (ns)                           1.606                   0.394
 clk_scan port registers from mean (ns)    4.131                   0.202
 boundary skew at ss, worst (ns)           1.027                   0.376
 setup after the clock tree (ns)           not recorded            +0.041
========================================  ======================  ===============

The next run (``tpg_top-route-6``) gives each engine the whole channel that
its data edge faces.
