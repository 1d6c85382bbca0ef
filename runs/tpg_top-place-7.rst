..
   ---------------------------------------------------------------------------
   tpg_top-place-7.rst
   Top placement with soft blockages over the partition channels
   ---------------------------------------------------------------------------

===========================================================
tpg_top-place-7: soft blockages over the partition channels
===========================================================

Soft placement blockages were added over the 60 um channel above the
partition row and over the three 20 um channels between partitions. The
netlist was that of ``tpg_top-place-6``.

=============  ============  ============  ===========  ==================
 run            WNS (ns)      TNS (ns)      hold (ns)    area (um2), util
=============  ============  ============  ===========  ==================
 place-6        -3.668        -749.8        -0.497       2,606,116, 64%
 place-7        -11.799       -1142.2       -0.531       2,617,391, 64%
=============  ============  ============  ===========  ==================

The tracker now sits in one block in the north band beside the release logic
(``tpg_top-place-7.png``, tracker green, release yellow, RMW engines cyan,
core registers magenta, output FIFO red), and its lane select improved to
-1.689 ns. The RMW engines of the inner SRAMs moved to the north band, next to
their read ports, so their write-back crosses the SRAM to port 0 at its
south edge. That path starts at the capture register and runs through the
16-bit forwarding add, which was still a ripple of full-adder cells.

.. code-block:: text

   u_ring/g_sram[4].u_rmw/stage_upper$_DFF_P_/Q           0.87
   u_ring/g_sram[4].u_rmw/_658_/COUT (fa_4)              4.89
   u_ring/g_sram[4].u_rmw/_652_/COUT (fa_4)             11.90
   u_ring/g_sram[4].u_rmw/_663_/COUT (ha_4)             16.66
   u_ram4/u_sram/din0[19]                               24.63
   slack (VIOLATED)                                    -11.80

The carry-select add of ``tpg_top-place-4`` had been mapped as a ripple of
the low byte followed by an incrementer. It was rewritten in four groups of
four bits, each formed for both carries. A partial blockage of 20% over the
channel was tried so that the write side of the engines could stay beside
port 0 (``tpg_top-place-8``).
