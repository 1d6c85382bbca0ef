..
   ---------------------------------------------------------------------------
   tpg_top-signoff-8.rst
   Sign-off of the top after its clock round
   ---------------------------------------------------------------------------

==============================================================
tpg_top-signoff-8: sign-off of the top after the clock round
==============================================================

``signoff run signoff/tpg_top.toml`` on the final database of
``tpg_top-route-13`` after its clock round (commit 98d5fb8): the clock round
read the second ECO round's routed database, the test-mode hold stage read
``5_2_clock.odb``, and fill, final, GDS and abstract followed (see
``tpg_top-route-13``). About 47 min, most of it DRC::

   PASS  electrical   28 of 28 items passed
   OPEN  slack        71 of 72 items passed
           fail setup/func/ss_100C_1v60: -0.13475 ns (at least 0), u_core_regs/access_addr[7]$_DFF_P_/Q to u_core_regs/read_data[6]$_DFF_P_/D; 7 of 7887 endpoints miss, by 0.4494 ns in all
   PASS  clocks       21 of 21 items passed
   PASS  ir           4 of 4 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   OPEN  record       0 of 1 items passed
   SIGNOFF OPEN tpg_top (not signed off): 29 passed; open: slack, record; not applicable: frozen, rebuilt, faults

Every other check passed: antennas, gate-level simulation, the goals and the
mutants (the same survivors 21 and 103). Figures of the run:

- Setup at tt +3.602 ns; hold +0.350 ns at ss, +0.117 ns at tt and +0.050
  ns at ff in every mode; removal in func +0.332 ns at ss and +0.081 ns at
  ff, in shift and capture +0.575 ns at ss and +0.169 ns at ff.
- Slew at ss at most 0.411 ns (``u_ram7`` ``addr1[6]``), 0 pins over in every
  mode and corner; capacitance at most 26.64 fF at ``u_ram5`` ``dout1[27]``
  against 27.56 fF.
- Port skew at ss: clk_core 0.143 ns, clk_sc 0.070 ns, clk_scan 0.145 ns in
  shift and capture; clock pin slew at tt 121.4 ps, 0 of 3,371 pins over.
- IR drop 0.104% on VDD (1.88 mV), 0.041% on VSS, 0.027% on VDDA and 0.053%
  on VSSA, for 167.1 mW.
- LVS compared 351,704 instances, 39,249 nets and 686 ports; DRC ran 236
  rules with no marker (density not checked).

Against ``tpg_top-signoff-7``, the two slew misses are gone, setup is the
same within 0.3 ps on the same 7 endpoints (0.4494 ns in all against
0.4467), and hold at ff is the same +0.050 ns.

The project's own checks on the same final files:

- ``make check-flat-timing``: func at ss fails on setup (-0.134 ns, the same
  path) and clk_core insertion (10,012 sinks from 5.828 to 6.178 ns, latest
  ``u_ring/g_sram[5].u_rmw/captured[2]``, against 6.0 ns); the partitions'
  registers lie at 5.877 to 6.090 ns. Boundary skew passes at -0.208,
  -0.206, -0.219 and +0.201 ns for ``u_part0`` to ``u_part3`` at ss, and
  -0.104, -0.093, -0.087 and -0.077 ns at ff, against 0.25 ns. func at tt
  and ff, shift and capture at every corner pass; in func, hold is +0.350 ns
  and removal +0.332 ns at ss, and hold +0.050 ns at ff; EN and TRIM to the PLL
  have +20.422 ns setup at ss and +0.079 ns hold at ff.
- ``make check-scan-shift``: 10 chains, 3,504 shift cycles, no wrong or
  unknown bit.
- ``make check-reset-x``, ``make check-pll-supply`` (VDDA 0.027%, VSSA
  0.053% at 3 mA; no met1 to met4 shape in the keep-out) and ``make
  check-floorplan-final`` pass.

The flow's own final report of the same database (``6_final.log``) reads
slow setup -0.347 ns (TNS -16.642 ns). Its worst paths run from the port
``core_rst_n`` through the test-mode reset bypass, past the two hold cells
that the test-mode hold stage put on the port, to the reset pins of the
release logic, under the functional SDC's one-period bound from that port.
The flow leaves ``test_mode`` free, so it times that bypass in the
functional constraints; the sign-off's func mode holds ``test_mode`` low by
case analysis and times the port through its synchronizer (recovery
+0.863 ns), and its shift and capture modes time the bypass from the port
on ``clk_scan`` (+5.256 ns at ss in flat timing). Below those paths, the
report's setup misses are those of the sign-off (-0.13 ns).
