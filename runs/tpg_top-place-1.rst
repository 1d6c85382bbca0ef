..
   ---------------------------------------------------------------------------
   tpg_top-place-1.rst
   First top placement with the ring logic
   ---------------------------------------------------------------------------

=================================================
tpg_top-place-1: first placement with the ring
=================================================

The first top placement with the full ring logic (tracker, RMW engines,
release, output FIFO) was run in an earlier session at ss, with scan flops,
clock gates, 5% OCV and 0.4 ns of setup uncertainty, ideal clocks and
placement parasitics. Only the summary figures were written down; the build
folder of that session, with its reports, was not kept.

=============  ============  ============  ===========
 run            WNS (ns)      TNS (ns)      hold (ns)
=============  ============  ============  ===========
 place-1        -4.391        -1580.7       -0.503
=============  ============  ============  ===========

The worst path ran from ``u_ring/base_tag`` through the tracker's window
compare (a chain of maj3 cells), then through every entry's decrement adder
into ``u_ring/u_tracker/count``, with an arrival of 17.0 ns. The tracker
compared each write-back row against the window and decremented in the same
cycle. The tracker was rewritten to register the write-back rows one edge
ahead of the write-back (``tpg_top-place-2``).
