..
   ---------------------------------------------------------------------------
   tpg_top-grt-6.rst
   New outline with the placer's engines, to global route
   ---------------------------------------------------------------------------

=======================================================
tpg_top-grt-6: global route stops at its last repair
=======================================================

Settings
--------

Commits d295fbc to 472e3ca on the settings of ``tpg_top-grt-5``. The RMW
engines are placed by the placer again: moved into the whole channel that
their SRAM's data edge faces, a first global route without extra
iterations had 20,694 units of overflow against 14,186 with the placer's own
placement, and the clock tree stage gave -0.066 ns of setup against +0.081
ns (scratch runs on the same floorplan). The capacity cut in the junctions
is dropped: on the clock-tree database of the placer's placement it left 56
units of overflow after 50 extra iterations, all in the west junction
(GRT-0116), and without it the first route had none after 11. ``make
top-views`` ran from synthesis at 8 threads.

Results
-------

Placement: setup +0.042 ns with ideal clocks, 2,740,536 um2 (56%). The clock
tree stage printed::

   clock tree slow func: clk_core insertion max 5.557 mean 5.413 min 5.305 ns, skew 0.252 ns over 3132 sinks
   clock tree slow func: clk_core port registers 1907, worst 0.139 ns from their mean of 5.418 ns
   clock tree slow func: boundary skew u_part0 +0.120, u_part1 -0.209, u_part2 -0.173, u_part3 +0.120 ns
   clock tree typical func: clock pins 0.251 ns at u_ring/g_sram\[3\].u_rmw/stage_energy\[7\]$_DFF_P_/CLK, 65 of 3255 over 0.150 ns
   4_cts: slow setup worst slack 0.081 ns, total negative slack 0.000 ns
   4_cts: fast hold  worst slack 0.040 ns, total negative slack 0.000 ns

The global route stage routed with no overflow after 12 extra iterations,
inserted 656 buffers in its electrical repair and reached -0.219 ns of
setup at ss (12 endpoints, worst u_ring/u_tracker/decrement[30]) and +0.050
ns of hold after its timing repair. The antenna repair then found 1,766
nets over the ratio with its 50% margin and put in 2,310 diodes over five
rounds, leaving 5. The last electrical repair added 76 buffers, and the
incremental route after it stopped::

   [INFO GRT-0015] Inserted 1552 diodes.
   [INFO RSZ-0038] Inserted 76 buffers in 146 nets.
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Cause
-----

The partition's abstract now carries the gate areas of its input pins, so
the top's antenna check sees the long top nets into the 448 front-end pins
and the other partition inputs for the first time, and most of the 2,310
diodes stand at those pins (``tpg_top-route-5`` needed no such diodes, since
its abstract hid the gates). The diodes crowd the input strip and the
channels at the partition pins, and the incremental route after the last
repair cannot clear its overflow there. A diode inside the partition beside
each input, or input buffers at its edge, would protect those gates without
the top's diodes. The stage was not run again in this session.

The figures of the stages are given in the following table.

========================================  ==================  ==================
 figure                                    tpg_top-grt-5       tpg_top-grt-6
========================================  ==================  ==================
 engine placement                          48 um bands         placer
 setup after the clock tree (ns)           +0.041              +0.081
 clk_core insertion at ss, max (ns)        5.674               5.557
 skew at ss (ns)                           0.394               0.252
 boundary skew at ss, worst (ns)           0.376               0.209
 clock pins over 150 ps at tt              1                   65
 first global route, extra iterations      35                  12
 setup after global-route repair (ns)      not reached         -0.219
 global-route stage                        GRT-0232            GRT-0116
========================================  ==================  ==================
