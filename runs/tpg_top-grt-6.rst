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

Placement: setup +0.042 ns with ideal clocks, 2,740,536 um2 (56%). Its
density map, drawn with ``scripts/placement_png.tcl``, is
``tpg_top-grt-6-placed.png``. The clock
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
rounds, leaving 5 (``tpg_top-route-5``: 2,052 nets). The last electrical repair added 76 buffers, and the
incremental route after it stopped::

   [INFO GRT-0015] Inserted 1552 diodes.
   [INFO RSZ-0038] Inserted 76 buffers in 146 nets.
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Cause
-----

The cause is not found yet. The stage was run again in a scratch folder
from the same clock-tree database, with a database written before the last
repair and congestion allowed in the last incremental route. There the
same route ended with a warning (GRT-0115) instead of the error, and its
congestion report was not written, so the overflowing GCells are not known.
The antenna diodes are not the likely cause: of the 2,310, 1,663 sit on
ordinary top nets, 310 on clock nets, 174 on SRAM nets and 163 on nets into
partition pins (172 of the partition pins behind them are cfg_addr), and
``tpg_top-route-5`` passed the same stage with about 3,400 diodes.

The congestion map of the west junction from the scratch run's global route
before the last repair is ``tpg_top-junction-after.png``, beside
``tpg_top-junction-before.png`` from ``tpg_top-route-5``. The 100 um
junction beside u_part0 is no longer congested; the channel inside the west
stack, which lost its soft blockage, and its mouth are. The whole die's map
after the scratch run's last route, ``tpg_top-grt-6-congestion.png``, is
hottest in the middle of the north band above the inner SRAM row, where the
tracker, release and output FIFO gather under the ``trg_*`` pins, and along
the channel above the partition row. Those are the first places to look for
the overflow.

A second scratch run of the stage from the same clock-tree database left out
the last electrical repair and its incremental route, since the ECO stage
now repairs slew and capacitance on the routed wires. It ended clean::

   5_1_grt: slow setup worst slack -0.237 ns, total negative slack -0.887 ns
   5_1_grt: fast hold  worst slack 0.000 ns, total negative slack 0.000 ns
   checks: constraints, macros and supplies clean

The flow's stage still runs that repair, because the same script serves the
partition, which keeps it; leaving it out at the top needs a setting of the
top's own and a new run from synthesis, which was not started.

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
