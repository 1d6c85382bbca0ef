..
   ---------------------------------------------------------------------------
   tpg_top-place-6.rst
   Top placement with the lookup at the capture edge
   ---------------------------------------------------------------------------

======================================================
tpg_top-place-6: lookup at the capture edge
======================================================

The RTL of ``tpg_top-place-4`` (16,873 cells) was placed by the flow, wire-
length driven, 8 threads, with the floorplan unchanged.

=============  ============  ============  ===========  ==================
 run            WNS (ns)      TNS (ns)      hold (ns)    area (um2), util
=============  ============  ============  ===========  ==================
 place-4        -3.496        -525.5        -0.528       2,602,002, 63%
 place-6        -3.668        -749.8        -0.497       2,606,116, 64%
=============  ============  ============  ===========  ==================

The failing groups were the tracker's lane select (154 endpoints, -3.668 ns),
the tracker's count logic (38, -3.287 ns) and the RMW engines to their SRAM
pins (up to -2.627 ns). The layout picture showed the tracker still strung
along the channel above the partition row. The channel above the partitions
and the channels between them were then given soft blockages, which leave
them to buffers (``tpg_top-place-7``).
