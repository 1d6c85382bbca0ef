..
   ---------------------------------------------------------------------------
   tpg_top-route-1.rst
   First clock tree, global and detailed route of the top
   ---------------------------------------------------------------------------

=======================================================
tpg_top-route-1: detailed route stopped, not converging
=======================================================

Placement 16 was taken through ``make top-grt`` and ``make top-gds`` at 8
threads, with the partition of ``tpg_part-signoff-4``.

Clock tree
----------

The top's own clock-tree stage (``flow/tpg_top/cts.tcl``) built a trunk of
five ``clkbuf_16`` stages, 806.8 um apart at y = 1,050.9 um, from the east
side of the PLL halo to x = 3,430 um, and 64 branches: four partition pins,
16 SRAM clock pins, 40 clock gates and one register tap per stage. Every
branch was padded with delay cells to 5.516 ns, the mean arrival of the
latest branch at ss (``u_part3`` with the 1.81 ns of the partition's slow
view on top of its pin). Timing repair then inserted 338 hold buffers.

.. code-block:: text

   4_cts: slow setup worst slack -0.041 ns, total negative slack -0.050 ns
   4_cts: fast hold  worst slack 0.045 ns, total negative slack 0.000 ns

The mean branch arrival of 5.5 ns leaves only 0.5 ns to the specification's
6.0 ns for the spread inside each branch, and the scratch runs of the same
script measured up to 6.09 ns at a register on placement 15. The
insertion of the final layout was not measured.

Global route
------------

The global route reached 0 overflow after 25 extra iterations. The repair
steps resized 2,745 cells and added 735 buffers for 3,058 slew and 82
capacitance misses, and the antenna repair added 1,624 diodes in five rounds
and left 12 nets over the ratio.

.. code-block:: text

   5_1_grt: slow setup worst slack -1.442 ns, total negative slack -27.848 ns
   5_1_grt: fast hold  worst slack 0.043 ns, total negative slack 0.000 ns

The worst path is the core register slave's read multiplexer, from
``u_core_regs/access_addr[5]`` to ``u_core_regs/read_data[8]`` through 41
stages (-1.442 ns): the slave's 409 and more cells lie along the 2 mm
channel above the partition row, and the capture flop is clocked 0.9 ns
before the launching one. The next paths (-0.67 to -0.60 ns) run from
``u_part3``'s start counts through the tracker's completion logic to the
release's ready flags, across the die in one cycle. The core reset's
recovery, which had failed by up to 1 ns at placement through a chain of
repair buffers, now passes with 0.11 ns. A read multiplexer that is
registered near each partition, or a second cycle for the read with its
proof, and a completion path that starts from flops beside the tracker,
are needed; neither was done.

Detailed route
--------------

The detailed route was stopped after two of its iterations (43 minutes),
because it was not converging:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 103125.
   [INFO DRT-0199]   Number of violations = 88133.
   Viol/Layer        mcon   met1    via   met2   via2   met3   via3   met4   via4   met5
   Metal Spacing        0   8587      0   4105      0   2215      0    129      0     40
   Short                0  53429     50  14995      4   3751      6    604      0     55

The partition's route began at 8,038 and ended at 0 after eight iterations.
At the top, 1,361,712 um of the 3,114,626 um of wire (44%) lay on met1,
against 29% in the partition, because the top's global route counts met1 at
its full capacity. Two thirds of the violations are met1 shorts. Reserving
half of met1 in the global route raised a short route's overflow from 74 to
about 3,800 edges (five iterations), so the channels have little capacity to
spare, and a full global route with that reservation was started in a
scratch folder.

==============================  ==========  ===========  ============
 stage                           WNS (ns)    hold (ns)    overflow
==============================  ==========  ===========  ============
 placement 16                    +0.022      -0.734       n/a
 clock tree                      -0.041      +0.045       n/a
 global route                    -1.442      +0.043       0
 detailed route (stopped)        not timed   not timed    88,133 DRC
==============================  ==========  ===========  ============

The top has no routed database, GDS, views or sign-off from this run.
