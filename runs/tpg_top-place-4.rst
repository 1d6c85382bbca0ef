..
   ---------------------------------------------------------------------------
   tpg_top-place-4.rst
   Top placement with the single-adder window test
   ---------------------------------------------------------------------------

=====================================================
tpg_top-place-4: single-adder window test
=====================================================

The age test of the write-back was reduced to one adder (``xing_tag + ~row``)
and the lane select moved into the tracker with its own copy of the phase.
The netlist (16,873 cells) was placed by the flow, wire-length driven, with 8
threads.

==================  ============  ============  ===========  ==================
 run                 WNS (ns)      TNS (ns)      hold (ns)    area (um2), util
==================  ============  ============  ===========  ==================
 place-3, length     -1.860        -242.6        -0.512       2,599,088, 63%
 place-4             -3.496        -525.5        -0.528       2,602,002, 63%
==================  ============  ============  ===========  ==================

The result is worse although every changed path has fewer stages. The worst
group is now the tracker's own lane select (179 endpoints, -3.496 ns), and the
RMW engines' paths to their SRAM pins reach -1.46 ns.

The cause is in the layout picture (``tpg_top-place-4.png``, tracker cells
green, release yellow, RMW engines cyan, core registers magenta, output FIFO
red). The tracker's 6,500 cells are strung along the 60 um channel between the
partitions and the inner SRAM row, and down the channels between the
partitions, over more than 2 mm. Its lane select and window logic therefore
drive nets across the die. The 128 entry flags that each RMW engine looked up
beside its SRAM pull the tracker towards the engines.

A placement region for the tracker, release and FIFO in the north band was
tried next (``tpg_top-place-5``) and failed. The RTL was changed instead so
that the tracker needs fewer and shorter connections. The RMW engine keeps
only the window test at its read edge. The SRAM read no longer waits for the
tracker. The tracker looks up the count and the lost flag of each lane's
correction from the row that the engine already sends for its write-back, in
the cycle before the capture edge, and returns one bit of each per lane. A
refused or lost correction keeps its read and its word is dropped
(specification, section 4.3). The other changes listed in ``tpg_top-place-3``
went in with it: the carry-select forwarding adder, the registered starts
with the count written one edge after the base write, and the registered
tracker error events. All twelve bench runs and both NUM_LIN 1 runs passed
with unchanged latency figures (``tpg_top-place-6``).
