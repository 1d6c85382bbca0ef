..
   ---------------------------------------------------------------------------
   tpg_part-grt-1.rst
   Partition global route, first run
   ---------------------------------------------------------------------------

=========================================
tpg_part-grt-1: global route, slew misses
=========================================

Global route ran on 4_cts.odb with the first layer adjustments (0.30, 0.25,
0.20 and 0.15 on met1 to met4), then electrical repair, timing repair and
antenna repair, each followed by an incremental route. The command was
``make part-grt NUM_CORES=8``.

The route had no overflow and timing held, but the final electrical report
listed 47 pins over the slew limit and 12 nets over the capacitance limit::

   Total           112807         62959           55.81%             0 /  0 /  0
   5_1_grt: slow setup worst slack 0.146 ns, total negative slack 0.000 ns
   u_regs/_2906_/Y                         1.49    2.00   -0.52 (VIOLATED)
   g_lane[3].u_lane/_319_/SUM              1.50    1.92   -0.42 (VIOLATED)
   ANTENNA_66/DIODE                        1.50    1.92   -0.42 (VIOLATED)

The electrical repair had left nothing, so the misses came from the steps
after it. A session on the written database found that a second
``repair_design`` resized 13 cells and added 5 buffers and cleared them all.
The nets are long single-stage wires (``u_regs/_0786_`` runs 170 um from a
``nand3_1``), lengthened by the incremental routes after timing repair, and
three of them also carry antenna diodes.

The fix in the global route script is a second electrical repair after the
antenna repair, with its incremental route, and a 20% slew and capacitance
margin on both repairs to cover the step to extracted wires.

The figures of the run are listed in the following table (global-route
parasitics).

====================  ==============  ==============
 figure                4_cts           5_1_grt
====================  ==============  ==============
 WNS (ss)              +0.499 ns       +0.146 ns
 TNS (ss)              0               0
 hold WNS (ff)         +0.065 ns       +0.077 ns
 overflow              --              0
 slew misses (pins)    0               47
 diodes                --              7
 cell area             109,406 um2     110,388 um2
 run time              24 s            4 min 56 s
====================  ==============  ==============

The detailed route of this database (run route-1) did not converge and was
stopped, so the slew fix was first tried in run grt-3.
