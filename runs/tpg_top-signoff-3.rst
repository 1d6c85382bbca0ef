..
   ---------------------------------------------------------------------------
   tpg_top-signoff-3.rst
   Whole sign-off of the top routed on its 3,880 um outline
   ---------------------------------------------------------------------------

====================================================
tpg_top-signoff-3: routed top, new outline, sign-off
====================================================

Run
---

``signoff run signoff/tpg_top.toml -j 8`` on the final database, GDS and
netlist of ``tpg_top-route-6`` (commit 139d4d4), with the partition of
``tpg_part-signoff-7``; 2,367 s. The run was made before the pending rows
of this outline were written, so four checks fail only on rows that no
longer had anything to hold. The verdict of each check is given below.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 5 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    7 of 7 items passed, 48 s
   PASS  equiv        6 of 6 items passed, 138 s
   PASS  crossings    13 of 13 items passed, 260 s
   PASS  coverage     3 of 3 items passed, 382 s
   PASS  placement    4 of 4 items passed, 440 s
   PASS  bench        17 of 17 items passed, 518 s
   PASS  rtl          6 of 6 items passed, 558 s
   FAIL  antenna      1 of 2 items passed, 567 s
   PASS  grid         11 of 11 items passed, 601 s
   PASS  parasitics   3 of 3 items passed, 666 s
   OPEN  electrical   19 of 28 items passed, 667 s
   OPEN  slack        59 of 72 items passed, 679 s
   PASS  corners      15 of 15 items passed, 688 s
   FAIL  routing      6 of 7 items passed, 768 s
   PASS  power        4 of 4 items passed, 837 s
   PASS  gatesim      24 of 24 items passed, 921 s
   PASS  macros       15 of 15 items passed, 953 s
   PASS  exceptions   3 of 3 items passed, 1020 s
   OPEN  clocks       18 of 21 items passed, 1020 s
   PASS  constrained  26 of 26 items passed, 1020 s
   PASS  sdc          31 of 31 items passed, 1022 s
   PASS  ir           4 of 4 items passed, 1095 s
   PASS  mutants      2 of 2 items passed, 1196 s
   FAIL  lvs          11 of 12 items passed, 1412 s
   FAIL  drc          3 of 4 items passed, 2367 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        4 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   OPEN  record       0 of 1 items passed, 0 s

   SIGNOFF FAIL tpg_top (not signed off): 22 passed; failed: routing, antenna, drc, lvs; open: slack, clocks, electrical, goals, record; not applicable: frozen, rebuilt, faults

Results
-------

- routing, antenna, LVS, DRC: every item passes; each check failed only on
  its stale pending row (``tpg_top:routing``, ``tpg_top:antenna``,
  ``tpg_top:lvs``, ``tpg_top:drc``), and those rows are removed. Density
  was not checked by the DRC.
- slack: setup -1.038 ns in func at ss (121 of 7,327 endpoints, 45.5 ns in
  all), worst u_ring/u_tracker/lane_half to
  u_ring/g_sram[0].u_rmw/stage_decrement. In shift and capture, removal
  -1.062 ns at ss, -0.592 ns at tt and -0.395 ns at ff (ref_rst_n and
  sc_rst_n to the first stage of their reset synchronizers) and hold
  -0.085 ns at ss, -0.120 ns at tt and -0.110 ns at ff (reg_addr[0] to
  u_reg_port/request_addr[0]). Func hold passes. In the removal path at
  ss, ref_rst_n's input delay counts from its reference register's clock
  (an output FIFO register on the clk_core tree, 5.41 ns), while
  u_ref_reset_sync/stage1 takes clk_scan through the ref clock mux's delay
  cells and the clk_ref tree at 6.07 ns, 0.65 ns later: the test-mode
  balance of the clock tree stage did not hold on routed wires either.
- electrical: 72 slew misses at ss, worst 0.592 ns against 0.5 ns at
  u_ring/g_sram[0].u_rmw/_0780_/A; 3 capacitance misses at ss, worst
  u_ram3 dout1[11] 32.3 fF against 27.56 fF.
- clocks: clock pin slew 273 ps against 150 ps at tt on 65 of 3,110 pins
  (u_ring/g_sram[4].u_rmw/writeback_row[2]); the port registers and the
  built tree pass in every mode and corner.
- goals: the die area goal passes (4.947 mm2). The aspect-ratio goal reads
  ``width_um / height_um``, and a block run measures ``die_width_um`` and
  ``die_height_um`` (3,880 and 1,275 um, 3.04) instead, so the goal as
  locked cannot be judged; the row stays in ``signoff/pending``.
- record: no ``runs/signoff.csv`` row until a whole run passes.
- IR drop: VDD 0.10%, VSS 0.04%, VDDA 0.03%, VSSA 0.05%; workload power
  159.16 mW.
- mutants: the two top survivors are those analysed in the specification.

The figures line of the run: die 4.947 mm2, cell area 353,260 um2, wire
length 3,303,800 um, power 159.16 mW.
