..
   ---------------------------------------------------------------------------
   tpg_part-fill-1.rst
   Partition repair on routed wires, first run, stopped by DRT-1010
   ---------------------------------------------------------------------------

========================================
tpg_part-fill-1: routed repair, DRT-1010
========================================

Sign-off of the first routed partition (final-1) failed the electrical check
on one net only, the same net that global route run 3 had left::

   fail slew/func/ss_100C_1v60: 2 pins over; worst u_regs/_3093_/Y 1.867 ns (at most 1.479)
   fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_regs/_3093_/Y 64.67 fF (at most 50.36)

A re-route was not warranted for one net, so the fill stage now repairs the
routed database before it places the filler cells. It extracts the wires at
the slow and fast corners, runs ``repair_design`` on those parasitics, lets
only the resized cells move, routes their nets again and runs the detailed
router. In a trial session ``repair_design`` on the extracted parasitics
resized ``u_regs/_3093_`` to ``nor2_2`` and cleared the miss, while on the
placement estimate it saw 0.02 pF on that net and did nothing.

The first run of the new stage extracted in the same session as the repair.
The detailed router then stopped at once::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(33.35, 287.13) end=(40.25, 287.47), layer met1 on net g_lin\[0\].u_linearizer/_0059_
   Error: fill.tcl, 94 DRT-1010

Extraction drops the router's patches from the database that it runs on,
which leaves these wires. The extraction now runs in a child session on the
routed database and writes the SPEF files, which the repair session reads.
The next run is fill-2.

====================  ==============  =====================
 figure                final-1         fill-1
====================  ==============  =====================
 stage reached         6_final         stopped in fill
 slew misses (pins)    2               9 found (10% margin)
 run time              1 min 30 s      2 min 55 s
====================  ==============  =====================
