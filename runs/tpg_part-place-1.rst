..
   ---------------------------------------------------------------------------
   tpg_part-place-1.rst
   Partition floorplan and placement
   ---------------------------------------------------------------------------

=============================================
tpg_part-place-1: floorplan and placement
=============================================

The partition was taken from synthesis (``tpg_part-synth-1``, NUM_LIN 2)
through its floorplan and placement with scan replacement and stitching, 6
threads. The floorplan script sizes the outline from the scan-replaced cell
area, at the 540 um width that the top's partition row allows.

.. code-block:: text

   floorplan: cell area 94509 um2, core 534.48 x 340.00 um, 125 rows
   [INFO IFP-0104] Effective utilization:                0.520
   Design area 100988 um^2 56% utilization.
   worst slack max 0.573
   tns max 0.000
   worst slack min -0.065
   tns min -1.424

The die is 540 x 345.44 um. The outline was set for 54% utilization with the
well taps, and placement buffering brought the design area to 56%. The
figures are listed in the following table.

=========================  ===========================
 figure                     value
=========================  ===========================
 setup WNS, TNS (ss)        +0.573 ns, 0 ns
 hold WNS, TNS (ff)         -0.065 ns, -1.424 ns
 design area                100,988 um2, 56%
 stage times                synthesis 38 s, floorplan
                            8 s, placement 53 s
=========================  ===========================

The placed layout is in ``tpg_part-placed.png`` (linearizers green, ToT state
machines yellow, lanes cyan, configuration registers magenta, cell sums red,
input register dark green beside the front-end pins at the south-west). The
hold figure uses ideal clocks and is repaired after the clock tree. The
worst setup path runs through the linearizer's partial products (E3 to E4).
The placed database feeds the partition abstract of the top and the early
sign-off in CI.
