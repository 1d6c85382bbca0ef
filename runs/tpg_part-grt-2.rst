..
   ---------------------------------------------------------------------------
   tpg_part-grt-2.rst
   Partition global route, second run, stopped by GRT-0183
   ---------------------------------------------------------------------------

======================================
tpg_part-grt-2: global route, GRT-0183
======================================

This run had the new layer adjustments (0.45, 0.30, 0.10 and 0.10) and the
second electrical repair. The first global route finished without overflow,
but the incremental route after the first electrical repair stopped::

   met1             22248         15886           71.40%             0 /  0 /  0
   [ERROR GRT-0183] Net clknet_0_clk_regs: heap underflow during 3D maze routing.
   Error: grt.tcl, 31 GRT-0183

The net is the root of the register clock tree, which carries the tree
builder's non-default rule. In the session with the same adjustments
(route-1 record) the global router had already dropped that rule on congested
clock nets (GRT-0273), and the incremental route then failed on it.

The global route script now takes the non-default rules off every net before
pin access. The clock nets keep their met3 to met4 layer range. The run after
the fix is grt-3.

====================  ==============  ==============
 figure                grt-1           grt-2
====================  ==============  ==============
 stage reached         5_1_grt         stopped in repair
 overflow              0               0 (first route)
 run time              4 min 56 s      2 min 32 s
====================  ==============  ==============
