..
   ---------------------------------------------------------------------------
   tpg_top-place-5.rst
   North-band placement region, failed
   ---------------------------------------------------------------------------

================================================
tpg_top-place-5: north-band region (failed)
================================================

The floorplan put the tracker, release, compression and output FIFO (10,548
cells) into an OpenDB region of 1,000 x 319 um in the north band, centred
under the ``trg_*`` pins. Global placement stopped at once.

.. code-block:: text

   [INFO GPL-0015] Region area:                318900.000 um^2
   [INFO GPL-0017] Fixed instances area:       2488195.126 um^2
   [INFO GPL-0018] Movable instances area:     117918.392 um^2
   [INFO GPL-0019] Utilization:                    -5.436 %
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation,
   resulting in an invalid step length (Inf or NaN).

The placer counts every fixed macro of the die against the region's area, so
the region's utilization comes out negative. A scratch run of global placement
alone gave the same figures for the region types INCLUSIVE, EXCLUSIVE and
SUGGESTED. Regions were taken out of the floorplan, and the tracker's
connections were reduced in the RTL instead (``tpg_top-place-4``).
