..
   ---------------------------------------------------------------------------
   tpg_part-signoff-2.rst
   Partition sign-off on the repaired database
   ---------------------------------------------------------------------------

======================================
tpg_part-signoff-2: repaired partition
======================================

The database of fill-2 was judged in one whole run, ``signoff run
signoff/tpg_part.toml -j 7 --out build/signoff/part-full``, in 9 minutes 14
seconds::

   PASS  electrical   19 of 19 items passed, 409 s
   PASS  slack        63 of 63 items passed, 410 s
   PASS  power        3 of 3 items passed, 537 s
   PASS  ir           2 of 2 items passed, 550 s
   SIGNOFF FAIL tpg_part (not signed off): 24 passed; failed: bench, mutants, gatesim, record

Every layout, deck and timing check passed. The figures of the run are listed
in the following table.

=======================================  ==================
 figure                                   value
=======================================  ==================
 setup slack, func, ss                    +0.257 ns
 hold slack, func, ff                     +0.053 ns
 clock latency (ss, mean)                 2.13 ns
 clock skew                               0.157 ns
 port register skew                       0.081 ns
 clock-pin slew (tt)                      111 ps
 router violations, DRC markers           0, 0
 cell area, utilization                   108,339 um2, 61.3%
 wire length, vias                        462,285 um, 88,771
 power (workload at 13.333 ns)            7.81 mW
 static IR drop                           0.008% (0.14 mV)
=======================================  ==================

The four failed checks do not depend on the layout:

* bench, clock/clk: the bench's runs put clk at 6.667 ns, because the bench
  reads ``period_ns`` as the ref_clk period and the command passes 13.333.
* gatesim, synth and final: from two of the random starts the bench flags
  outputs at edges 2 and 3, before reset has acted, on the synthesized
  netlist as on the final one.
* mutants: 17 of 30 caught over all modules and 8 of 20 in control logic,
  the survivors in the ToT state machines and the partition registers.
* record: runs/signoff.csv has no row for the partition yet.

The IR drop is fed over the 117 met4 pin shapes of the partition, as the
command does for a block. It leaves out the top's grid, whose share is
judged at the top.
