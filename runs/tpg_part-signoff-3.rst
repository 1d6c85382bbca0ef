..
   ---------------------------------------------------------------------------
   tpg_part-signoff-3.rst
   Partition sign-off on a clean build
   ---------------------------------------------------------------------------

==============================================
tpg_part-signoff-3: clean build, SIGNOFF PASS
==============================================

The partition was built again from synthesis to its views by ``make
part-views`` at the committed settings (8 threads), in 55 minutes. The routed
database and the abstract came out byte for byte equal to those of
``tpg_part-fill-2``, and the timing views equal apart from their dates. The
whole sign-off then ran with ``--record``, which wrote the partition's figures
to ``runs/signoff.csv``::

   PASS  bench        15 of 15 items passed, 220 s
   PASS  gatesim      24 of 24 items passed, 305 s
   PASS  mutants      2 of 2 items passed, 340 s
   PASS  drc          3 of 3 items passed, 374 s
   SIGNOFF PASS tpg_part: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

Against ``tpg_part-signoff-2`` the bench list now holds all twelve runs, each
with the reference period that puts ``clk`` at 13.333 ns, and the bench no
longer judges outputs before the first reset has acted, so bench, gatesim and
mutants pass. The figures are listed in the following table.

=======================================  ==================
 figure                                   value
=======================================  ==================
 setup slack, ss                          +0.257 ns
 hold slack, ff                           +0.053 ns
 cell area, core area                     108,339 um2, 181,580 um2
 synthesized cells                        9,619
 power (workload window)                  7.81 mW
 wire length                              462,285 um
=======================================  ==================

The sign-off judges the limits of the partition's configuration. The
specification's utilization of 54% is not one of them: the floorplan is sized
for 54% (52.0% at the floorplan, 56% placed), and the routed partition stands at
61.3% with its clock tree, hold cells and diodes. That target is missed, and
the project has no script of its own for it yet.
