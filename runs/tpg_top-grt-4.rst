..
   ---------------------------------------------------------------------------
   tpg_top-grt-4.rst
   Full global route of the widened floorplan, scratch run
   ---------------------------------------------------------------------------

=====================================================
tpg_top-grt-4: global route of the widened floorplan
=====================================================

Placement 13 of ``tpg_top-grt-3`` (120 um channel above the partition row,
stacks raised by 40 um) was taken through the flow's clock-tree and
global-route stages in a scratch folder at 8 threads. The clock tree was the
stock one of ``tpg_top-cts-1``. The global route ran its 50 extra iterations
and stopped with 91 overflowing edges, against 9,748 in ``tpg_top-grt-1``.

.. code-block:: text

   4_cts: slow setup worst slack 0.078 ns, total negative slack 0.000 ns
   4_cts: fast hold  worst slack 0.051 ns, total negative slack 0.000 ns
   [INFO RSZ-0032] Inserted 583 hold buffers.
   met3            358344         89188           24.89%             1 /  0 / 27
   met4            237820         27558           11.59%             0 /  2 / 60
   met5             52389          6808           13.00%             1 /  0 /  4
   Total          1688773        441587           26.15%             2 /  2 / 91
   [ERROR GRT-0116] Global routing finished with congestion.

Twenty-four of the 27 congested edges in the report have no capacity and lie
along the south side of the PLL halo. Ten of the PLL's inputs (REF, EN and
TRIM) had their pins on the PLL's south edge on met5. Met5 runs east to
west, so the router reached them on met4 through the halo, where met1 to
met4 are obstructed. The PLL abstract now has every signal pin on its east
edge, each midway between two met5 straps of the top grid, and only VDDA and
VSSA on its south edge. The other three edges lie where the west stack's
channel meets the partition row's channel.

==========================  ============  ===========  ===========
 run                         overflow      setup (ns)   hold (ns)
==========================  ============  ===========  ===========
 grt-1, first floorplan      9,748         +0.110       -0.011
 grt-4, widened floorplan    91            +0.078       +0.051
==========================  ============  ===========  ===========

Setup and hold are those of the clock-tree stage. The tree is still the stock
one: ``clk_core`` reaches the core registers' read data flops 6.82 ns after
the PLL output, over the specification's 6.0 ns, and its setup skew is
2.28 ns. The stage's repair and antenna steps did not run, because the route
stopped.
