..
   ---------------------------------------------------------------------------
   tpg_top-place-2.rst
   Top placement with the registered write-back rows
   ---------------------------------------------------------------------------

=====================================================
tpg_top-place-2: registered write-back rows
=====================================================

Placement of the top (``make top-place``, wire-length driven, 8 threads) with
the tracker that registers each write-back row one edge early. The placed
partition abstract came from ``tpg_part-place-1``.

=============  ============  ============  ===========  ==================
 run            WNS (ns)      TNS (ns)      hold (ns)    area (um2), util
=============  ============  ============  ===========  ==================
 place-1        -4.391        -1580.7       -0.503       not recorded
 place-2        -5.459        -1666.9       -0.499       2,597,447, 63%
=============  ============  ============  ===========  ==================

The failing endpoints (744 in all) were grouped by start and end module with
a scratch ``find_timing_paths`` script. The largest groups are listed below.

===========================================  ===========  ===========
 start to end                                endpoints    worst (ns)
===========================================  ===========  ===========
 u_ring/base_tag to u_ring/u_release         242          -5.459
 u_ring/base_tag to u_ring/u_tracker         398          -3.963
 u_ring/u_release/ready to u_release         20           -3.076
 u_ring/base_half to u_ram7/u_sram           1            -1.948
 u_ring/base_half to u_ring/u_release        53           -1.697
 u_ring/tracker_error_event to u_core_regs   13           -0.774
===========================================  ===========  ===========

The report shows the worst path as follows (slow corner, times in ns).

.. code-block:: text

   u_ring/base_tag[1]$_DFF_PN0_/Q (sdfrtp_4)          1.14
   u_ring/u_tracker/_05498_/X (maj3_1)               4.07
   u_ring/u_tracker/_05500_/X (maj3_2)               5.75
   u_ring/u_tracker/_06998_/Y (nor4b_4)              8.79
   u_ring/u_tracker/_09893_/SUM (fa_4)              10.76
   u_ring/u_tracker/_08503_/Y (nor4_4)              17.12
   u_ring/u_release/ready[23]$_DFF_PN0_/D           17.71
   slack (VIOLATED)                                 -5.46

Three causes were read from the paths. The window test of a write-back still
compared its row with ``base_tag`` in the write-back cycle and fed the
decrement adders and the completion test in the same cycle. The RMW read's
window and count lookup sat in the central tracker, so the correction row
crossed the die to the tracker and the answer crossed back to the SRAM's read
enable, through chains of up to twelve wire buffers. ``base_half`` fanned out
to all eight SRAM ports.

The fixes, all in the RTL: the window test and each entry's decrement are
registered one edge before the write-back; each RMW engine looks up its own
correction's window, count and lost flag beside its SRAM from the tracker's
entry flags; each RMW engine keeps its own copy of the phase; and the release
chooser finds the first ready row of every group of 16 in parallel. The bench
passed all twelve runs and both NUM_LIN 1 runs with unchanged latency figures
(plain 9 cycles, ToT 13 cycles). See ``tpg_top-place-3``.
