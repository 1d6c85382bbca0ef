..
   ---------------------------------------------------------------------------
   tpg_top-cts-1.rst
   First clock tree of the top, scratch run
   ---------------------------------------------------------------------------

=============================================
tpg_top-cts-1: first clock tree of the top
=============================================

The clock-tree stage was run on the repaired placement of
``tpg_top-place-10`` in a scratch folder, with 4 threads, against the
partition abstract of its placed database. It stopped twice before it ran
through.

.. code-block:: text

   [INFO CTS-0033] Balancing latency for clock clk_core
   Signal 11 received
    3# cts::LatencyBalancer::balanceLatencies(int)
    5# cts::TritonCTS::balanceMacroRegisterLatencies()

The tree builder splits ``clk_core`` into a macro tree (the SRAMs' and
partitions' 58 clock pins) and a register tree, and crashed while balancing
the two. With ``-no_insertion_delay`` that balancing is left out, and the tree
was built. The timer then crashed in ``delaysInvalidFromFanin`` when the SDC
was read again after the tree, because ``set_load`` was applied to every port,
supply ports included. The SDC now loads the signal ports only, as the
partition's does, and the flow builds the top's tree with
``CTS_NO_INSERTION_DELAY = 1``.

==============================  ============  ============  ============
 figure                          slow setup    fast hold     slow hold
==============================  ============  ============  ============
 after tree and timing repair    +0.110 ns     -0.011 ns     +0.218 ns
==============================  ============  ============  ============

Timing repair inserted 391 hold buffers. The tree is unbalanced: the setup
skew of ``clk_core`` is 2.55 ns (4.94 ns at an RMW engine's gated register
against 2.72 ns at the tracker), and the partitions' clock pins were taken
with the latency of the placed abstract, which has no tree of its own. The
planned structure (a trunk from the test mux along the north band, balanced
to the farthest partition including its own insertion delay) is not built
yet, and insertion delay from ``u_pll/CLKOUT`` across both levels was not
measured.
