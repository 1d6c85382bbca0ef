..
   ---------------------------------------------------------------------------
   tpg_part-grt-3.rst
   Partition global route, third run
   ---------------------------------------------------------------------------

============================
tpg_part-grt-3: global route
============================

This run had the adjustments of 0.45, 0.30, 0.10 and 0.10 on met1 to met4,
the tree's non-default rules taken off, and the second electrical repair
after the antenna repair. The command was ``make part-grt NUM_CORES=8``.

Global route finished without overflow, and timing held::

   met1             22248         15548           69.88%             0 /  0 /  0
   met3             32408         19376           59.79%             0 /  0 /  0
   Total           107968         62884           58.24%             0 /  0 /  0
   [INFO GRT-0012] Found 165 antenna violations.
   [INFO GRT-0015] Inserted 299 diodes.
   5_1_grt: slow setup worst slack 0.121 ns, total negative slack 0.000 ns
   5_1_grt: fast hold  worst slack 0.076 ns, total negative slack 0.000 ns

More horizontal wiring on met3 gave longer single-layer runs, so antenna
repair found 165 violations where run 1 found 7. It inserted 16 jumpers and
299 diodes and left 8 nets for the rounds after detailed route. Of the 47
slew misses of run 1 one was left::

   u_regs/_3093_/Y                         1.48    2.03   -0.56 (VIOLATED)
   u_regs/g_channel[9].u_gate_chan_b/u_cell/GATE    1.50    2.03   -0.53 (VIOLATED)

This net runs 116 um from a ``nor2_1`` to a clock-gate enable. The placement
estimate gives it 0.02 pF, the global route 0.06 pF, so it was left to be
repaired on the extracted wires (run fill-1). Detailed route went ahead,
since there was no overflow and setup and hold were met with margin.

====================  ==============  ==============
 figure                grt-1           grt-3
====================  ==============  ==============
 WNS (ss)              +0.146 ns       +0.121 ns
 TNS (ss)              0               0
 hold WNS (ff)         +0.077 ns       +0.076 ns
 overflow              0               0
 slew misses (pins)    47              2
 diodes                7               299
 cell area             110,388 um2     111,185 um2
 utilization           61%             61%
 run time              4 min 56 s      6 min 19 s
====================  ==============  ==============
