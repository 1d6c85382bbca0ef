..
   ---------------------------------------------------------------------------
   tpg_part-signoff-1.rst
   Partition sign-off on the first routed database
   ---------------------------------------------------------------------------

==========================================
tpg_part-signoff-1: first routed partition
==========================================

The first routed database (route-2, final-1) was judged in two runs side by
side, ``signoff run signoff/tpg_part.toml -j 5 --only
function,logic,timing,layout,project`` (11 minutes) and ``-j 2 --only
drc,lvs`` (5.5 minutes). DRC, LVS, routing, antennas, the grid, placement,
slack in all three modes and the clocks passed. These items failed::

   FAIL  electrical   13 of 19 items passed, 467 s
         fail slew/func/ss_100C_1v60: 2 pins over; worst u_regs/_3093_/Y 1.867 ns (at most 1.479)
   FAIL  power        2 of 3 items passed, 600 s
         fail period/clk: the workload test=workload runs clk at 6.667 ns, and the mode func signs it off at 13.333 ns
   ERROR ir           0 of 1 items passed, 600 s

The electrical miss is the one net that the routed repair in the fill stage
now handles (fill-1, fill-2). The power and IR-drop checks failed because the
top's bench takes ``period_ns`` as the ref_clk period and runs the core clock
at half of it, while the command passes the partition's 13.333 ns. The
sign-off configuration now names the workload with ``+period_ns=26.667``
ahead of the command's own, which puts clk at 13.333 ns. The bench,
gate-level simulation, mutant and record items are listed in run signoff-2.
