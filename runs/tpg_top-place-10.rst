..
   ---------------------------------------------------------------------------
   tpg_top-place-10.rst
   Top placement with ABC delay mapping and the decrement without lookup
   ---------------------------------------------------------------------------

=================================================================
tpg_top-place-10: ABC delay mapping, decrement without lookup
=================================================================

The flow now synthesizes the top with ABC_AREA = 1 and no adder map (23,679
cells), and the tracker's decrement adders no longer wait for the count
lookup. The top was placed by the flow, wire-length driven, 8 threads, with
the soft blockages of ``tpg_top-place-7``.

=======================  ============  ============  ===========  ==================
 run                      WNS (ns)      TNS (ns)      hold (ns)    area (um2), util
=======================  ============  ============  ===========  ==================
 place-9, ABC_AREA = 1    -2.602        -344.0        -0.496       2,609,231, 64%
 place-10                 -1.073        -47.6         -0.502       2,608,622, 64%
 place-10, repaired       +0.084        0.0           -0.503       2,608,647, 64%
=======================  ============  ============  ===========  ==================

The placed layout is in ``tpg_top-place-10.png`` (tracker green, release
yellow, RMW engines cyan, core registers magenta, output FIFO red). The
failing groups after placement are listed below.

==================================================  ===========  ===========
 start to end                                        endpoints    worst (ns)
==================================================  ===========  ===========
 u_pll/LOCK to u_ring/u_release (recovery)           82           -1.073
 u_core_reset_sync/stage2 to u_release (recovery)    82           -0.958
 u_ring/u_tracker/lane_half to u_tracker             2            -0.132
==================================================  ===========  ===========

The reset paths run through the buffer tree that placement's electrical
repair built for the core reset, which is a chain of more than 30 buffers
with a dozen loads each.

.. code-block:: text

   u_core_reset_sync/stage2$_DFF_PN0_/Q (sdfrtp_1)         0.67
   load_slew4172/X (clkbuf_8)                             1.52
   load_slew4154/X (buf_6)                                2.74
   load_slew4121/X (clkbuf_8)                            14.23
   ...
   u_ring/u_release/held[131]$_DFF_PN0_/RESET_B           recovery

The flow's figures come from one SDC with ``test_mode`` and ``scan_en`` left
free. The placed database was also timed in each sign-off mode, with the
mode's case analysis, by a scratch script that reads the flow's constraints
with ``SIGNOFF_MODE`` set. The placed partition (``tpg_part-place-1``) is
listed with it.

===========  ==========  ==================  ==================
 level        mode        setup WNS, TNS      hold WNS, TNS
===========  ==========  ==================  ==================
 tpg_part     func        +0.573, 0           +0.033, 0
 tpg_part     shift       +15.434, 0          +0.033, 0
 tpg_part     capture     +15.434, 0          +0.033, 0
 tpg_top      func        -0.958, -38.154     -0.736, -219.358
 tpg_top      shift       +5.366, 0           -0.736, -215.489
 tpg_top      capture     +5.366, 0           -0.736, -215.489
===========  ==========  ==================  ==================

In func mode the LOCK path is gone, because case analysis on ``test_mode``
closes the reset synchronizer's bypass, and the core reset tree is the worst
path. Hold is at ff with ideal clocks.

A setup repair on the placed database (``repair_timing -setup`` with a
0.05 ns margin, then legalization, in a scratch copy with 4 threads) removed
three of those buffers, inserted one, resized seven cells and cloned one, and
every endpoint then passed (+0.084 ns, last row of the first table). The
same repair is to be added to the flow's placement stage. Hold is repaired
after the clock tree, where the -0.50 ns at ff with ideal clocks is expected
to go.
