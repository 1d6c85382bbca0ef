..
   ---------------------------------------------------------------------------
   tpg_part-signoff-7.rst
   Partition at 54% with its front end spread
   ---------------------------------------------------------------------------

======================================================
tpg_part-signoff-7: partition at 54%, front end spread
======================================================

The partition of ``tpg_part-signoff-6`` filled 61.1% of its core on its
final layout, because the floorplan was sized for 54% of the cells after scan
replacement and the clock tree, hold buffers and diodes added about 10%.
Every front-end pin sat in a 180 um window at the west end, and the sums,
corrections and register bus left from the north-west quarter, so the
placer crowded the west end and left the east sixth nearly empty.

The outline now comes from the final cells (specification, outline and
area): 610 x 345.44 um at 125 rows (210,718 um2), so that the 110,939 um2 of
final cells of ``tpg_part-signoff-6`` fill 54% of the core. The front-end
pins spread evenly over a 210 um window in bit order (1.88 um mean pitch),
which is as far as u_part0's share of its quarter of the top's south edge
allows, and the register bus moved to the east end of the north edge. The
placer's target density went from 0.62 to 0.52, just above the placed
utilization of 49%. The abstract LEF now carries ANTENNAGATEAREA and
ANTENNADIFFAREA on each of its 287 signal pins, summed from the cell LEF over
the pin's net inside, so the top's antenna check sees the partition.

The placed cell density by sixth of the core's width, west to east, is
given in the following table, counted in openroad from the placed database
as cell area per column over the column's core area, taps left out.

====================  ======  ======  ======  ======  ======  ======
 run                   1 (%)   2 (%)   3 (%)   4 (%)   5 (%)   6 (%)
====================  ======  ======  ======  ======  ======  ======
 tpg_part-signoff-6    60.1    63.4    57.3    59.9    55.3    28.1
 tpg_part-signoff-7    51.0    50.9    50.6    48.4    43.7    42.5
====================  ======  ======  ======  ======  ======  ======

The flow ran from synthesis to GDS at commit e630a02 (8 threads). The
detailed route converged in one router call and two antenna rounds with no
violation left. A change to the common placement script restarted the
build at placement. The new placement was proven equal to the first by
building the clock-tree stage from it again, which gave a database identical
by SHA-256, so the routed databases of the first build were kept.

``signoff run signoff/tpg_part.toml --record -j 6`` (14 min 24 s):

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 88 s
   PASS  slack        63 of 63 items passed, 316 s
   PASS  lvs          9 of 9 items passed, 388 s
   PASS  drc          3 of 3 items passed, 772 s
   PASS  mutants      2 of 2 items passed, 859 s
           note: survivor 11 (all): rtl/tpg_part_regs.sv:56: u_regs.access_valid is never reset
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS tpg_part: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

The figures before and after are given in the following table.

=================================  ===================  ===================
 figure                             tpg_part-signoff-6   tpg_part-signoff-7
=================================  ===================  ===================
 die (um)                           540 x 345.44         610 x 345.44
 die area (um2)                     186,538              210,718
 final cells without fill (um2)     110,939 (61.1%)      111,770 (54.4%)
 setup slack at ss (ns)             +0.159               +0.539
 hold slack at ff (ns)              +0.057               +0.101
 wire length (um)                   447,857              474,862
 power (mW)                         8.02                 8.14
 IR drop                            0.008%               0.007%
=================================  ===================  ===================

The routed layout, drawn from the GDS with ``scripts/layout_png.py``, is in
``tpg_part-routed.png``, and the placement density map, drawn with
``scripts/placement_png.tcl``, in ``tpg_part-placed.png``. The bench, coverage
and mutant items of this run read the testbench files as they stood in the
working tree at the time, with changes not yet committed.
