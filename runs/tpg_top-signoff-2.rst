..
   ---------------------------------------------------------------------------
   tpg_top-signoff-2.rst
   First whole sign-off of the routed top
   ---------------------------------------------------------------------------

=============================================
tpg_top-signoff-2: routed top, whole sign-off
=============================================

Run
---

``signoff run signoff/tpg_top.toml -j 11`` on the final database, GDS and
netlist of ``tpg_top-route-5`` (flow at commit 03a83a7, the configuration
without crossing entries), 2,228 s. The project's own checks ran on the
same final files beside it. The verdict of each check is given below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 5 s
   PASS  size         2 of 2 items passed, 8 s
   FAIL  structure    7 of 8 items passed, 49 s
   FAIL  equiv        6 of 7 items passed, 121 s
   FAIL  placement    4 of 5 items passed, 163 s
   OPEN  crossings    2 of 4 items passed, 165 s
   OPEN  antenna      0 of 1 items passed, 186 s
   FAIL  rtl          6 of 7 items passed, 225 s
   PASS  bench        17 of 17 items passed, 339 s
   FAIL  parasitics   3 of 4 items passed, 341 s
   OPEN  electrical   12 of 28 items passed, 342 s
   OPEN  slack        50 of 72 items passed, 344 s
   FAIL  corners      15 of 16 items passed, 345 s
   FAIL  grid         11 of 12 items passed, 515 s
   FAIL  power        4 of 5 items passed, 531 s
   OPEN  clocks       12 of 21 items passed, 545 s
   FAIL  constrained  26 of 27 items passed, 545 s
   FAIL  exceptions   3 of 4 items passed, 545 s
   FAIL  sdc          31 of 32 items passed, 549 s
   PASS  coverage     3 of 3 items passed, 554 s
   FAIL  gatesim      24 of 25 items passed, 559 s
   OPEN  routing      4 of 11 items passed, 567 s
   FAIL  macros       15 of 16 items passed, 572 s
   PASS  mutants      2 of 2 items passed, 674 s
   FAIL  ir           4 of 5 items passed, 702 s
   OPEN  lvs          10 of 12 items passed, 1053 s
   OPEN  drc          3 of 8 items passed, 2228 s
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   OPEN  record       0 of 1 items passed, 0 s

   SIGNOFF FAIL tpg_top (not signed off): 7 passed; failed: gatesim, equiv,
   rtl, structure, placement, macros, grid, power, ir, corners, parasitics,
   sdc, constrained, exceptions; open: crossings, routing, antenna, drc,
   lvs, slack, clocks, electrical, levels, record

Every failed check failed on one item only, its pending row: the row said
that the check could not run, and nothing else failed under it. These
checks pass on the routed top, and their rows are removed: structure,
equiv, rtl, placement, macros, grid, power, ir (0.078%, 1.41 mV), corners,
parasitics, sdc, constrained, exceptions and gatesim (the final netlist).

Open items
----------

The open checks, with the figures now in the pending list, are given in the
following table.

=============  ===============================================================
 check          figure
=============  ===============================================================
 routing        96 shorts and 252 rule violations, 249 of them in the junction
                between ``u_ram0`` and ``u_part0`` (x 550 to 850 um, y 300
                to 550 um)
 drc            43 (m1.2 5, m1.7 3, m2.2 26, m2.7 6, m3.2 3), 42 in the
                junction
 lvs            11 shorts; the partition has no sign-off of this GDS yet
 antenna        19 nets, worst ratio 1,102 against 400 on a trunk net
 slack          setup -1.884 ns at ss (130 endpoints); hold -0.438 ns at ss
                and -0.105 ns at ff in func; -2.690 ns at ``reg_rdata[9]``
                and -0.703 ns of removal at ``core_rst_n`` in shift and
                capture
 electrical     542 slew and 2 capacitance misses at ss, worst 2.541 ns at
                the clock gate of ``u_ring/g_sram[2].u_rmw``
 clocks         clock pin slew 525 ps at tt against 150 ps; test-clock port
                skew up to 4.05 ns against 1.2 ns
 crossings      356 func and 30 capture crossings without an entry
 levels         the partition's GDS was streamed again and has no run of
                its own yet
 record         no row until a whole run passes
=============  ===============================================================

The partition's own run of its rebuilt GDS (``tpg_part-signoff-6``) passes,
and ``signoff run --only levels,lvs`` on the top afterwards
(``build/signoff/tpg_top-levels-1``) passes levels and leaves only the 11
shorts in LVS.

The crossings were then listed in ``signoff/tpg_top.toml`` (commit
c196b95). ``signoff run --only crossings`` passes on the same netlist
except for the stale pending row (``build/signoff/tpg_top-crossings-2``):
the func crossings are proved as reset chains, synchronizers and qualified
data, while the test-mode reset bypass, the partitions' combinational read
data and the PLL settings stand on their reasons alone. The antenna check
notes that the partition's inputs are not checked, because its abstract
LEF has no ANTENNAGATEAREA.

Own checks
----------

The project's checks on the same final files are listed in the following
table.

=======================  =========  ==================================================
 check                    result     figures
=======================  =========  ==================================================
 check-scan-shift         pass       10 chains, 3,245 shift cycles, 0 wrong bits
 check-scan-shift-bad     pass       each broken netlist fails on its chain
 check-reset-x            pass       every output known after the resets, 96 transfers
 check-reset-x-bad        pass       fails on trg_valid
 check-pll-supply         pass       VDDA 0.027%, VSSA 0.053% at 3 mA, 0 wires in
                                     the keep-out
 check-pll-supply-bad     pass       each broken database fails its rule
 check-floorplan-final    fail       tpg_part 61.1% against 54%; every rule of the
                                     top passes
 check-flat-timing        fail       setup -1.880 ns, hold -0.439 ns (ss) and
                                     -0.105 ns (ff) in func, hold -3.030 ns in the
                                     test modes, insertion up to 7.557 ns (mean
                                     5.831 ns) against 6.0 ns, boundary skew up to
                                     1.648 ns against 0.25 ns
 check-flat-timing-bad    pass       each broken input fails
=======================  =========  ==================================================

The final floorplan check first stopped after the partition's miss, so the
target now runs both levels before it fails (commit da23c26). Flat timing
also fails its own ``check_setup`` on one unconstrained endpoint in func and
on 25 pins with two clocks in the test modes (the PLL control flops and
``scan_lockup_9_1``); neither was looked into.
