..
   ---------------------------------------------------------------------------
   tpg_top-route-12.rst
   Top rebuilt from synthesis with one lane_half flop per tracker lane
   ---------------------------------------------------------------------------

==================================================================
tpg_top-route-12: one lane_half flop per tracker write-back lane
==================================================================

Settings
--------

Commit be08f26, the whole top from synthesis; the partition is that of
``tpg_part-signoff-7``, whose stamps were unchanged. ``make top-views`` at 8
threads, the router at 12, as in ``tpg_top-route-10``. The changes from
``tpg_top-route-10``:

- the tracker keeps one ``lane_half`` flop per write-back lane (7e9b680),
  the change named in the README's section on the RTL freeze. In the
  sign-off of ``tpg_top-route-10``'s final database (``tpg_top-signoff-5``)
  147 of the 152 endpoints that missed setup at ss started at the single
  ``u_ring/u_tracker/lane_half``: a scratch timing session on that run's
  database and extraction (``find_timing_paths``, one path per endpoint
  within 0.5 ns) listed 152 failing endpoints, 147 of them from that flop,
  136 of those at the tracker's ``decrement`` registers and the rest at RMW
  engines. The other five missed by -0.009 to -0.246 ns. The flop stood at x
  1,210 um, and its select net ran through a ``clkbuf_16`` at x 3,164 um
  before it reached lane 0's select at x 783 um: 4.7 ns of the 12.3 ns from
  its clock pin to ``stage_decrement`` of RMW engine 0;
- the ECO stage takes its worker-edge search from
  ``flow/common/worker_edges.tcl`` (be08f26), with no change in behaviour.

Synthesis and placement
-----------------------

23,824 cells synthesized (23,712 before). The four copies are kept apart::

   u_ring/u_tracker/g_writeback[0..3].lane_half$_DFF_PN0_

and chain 8 has 2,992 flops (2,989 before). After global route the copies
stand at x 766, 1,507, 2,561 and 3,215 um, each beside its lane's select,
between the lane's two SRAMs.

At the end of placement (ideal clocks, placement estimate)::

   worst slack max 0.152
   Design area 2735505 um^2 56% utilization.

(+0.042 ns at the same point of ``tpg_top-route-10``.)

Clock tree
----------

On placement estimates at the end of the stage::

   clock tree slow func: clk_core insertion max 5.727 mean 5.546 min 5.430 ns, skew 0.297 ns over 3106 sinks
   clock tree slow func: clk_core port registers 1910, worst 0.168 ns from their mean of 5.535 ns
   clock tree slow func: boundary skew u_part0 -0.161, u_part1 -0.129, u_part2 -0.187, u_part3 -0.253 ns
   clock tree typical func: ... 0 of 3230 over 0.150 ns
   4_cts: slow setup worst slack -0.741 ns, total negative slack -9.312 ns
   4_cts: fast hold  worst slack 0.039 ns, total negative slack 0.000 ns

The worst path there is the input ``trg_ready`` to the enables of the
output FIFO's clock gate copies (``clock_gate_copy33``,
``u_ring/u_fifo/g_word[3].u_gate``): the stage copies the gates after the
placement's repairs, so ``u_ring/u_fifo/_1328_`` (``nor2_4``) drove six
copies, 0.28 pF, with a 2.70 ns slew. Global route's electrical repair is
the first to see that net.

Global route
------------

No overflow. The first electrical repair put in 1,240 buffers on 1,759
nets and resized 4,046 cells; the timing repair, from -2.412 ns (TNS -128.5
ns, 310 endpoints) on the fitted estimate, removed 44 buffers, put in 35,
resized 170 cells, cloned one and swapped pins on 18, and ended at +0.045
ns; the hold repair put in 17 buffers. The antenna repair put in 1,575
diodes and 1,852 jumpers in five rounds, and the check after it found no
violation::

   5_1_grt: slow setup worst slack 0.002 ns, total negative slack 0.000 ns
   5_1_grt: slow hold  worst slack 0.269 ns, total negative slack 0.000 ns
   5_1_grt: fast hold  worst slack 0.041 ns, total negative slack 0.000 ns
   Design area 2796992 um^2 57% utilization.

against -1.101 ns and TNS -46.382 ns at the same point of
``tpg_top-route-10``, on the same fitted wire values. 3,757,898 um of global
route wire (3,831,342 um there). The worst path at the end of the stage is
``u_ring/base_tag[0]`` to ``u_ram0``'s port inputs (0.00 ns).

Detailed route, first try
-------------------------

The route stage as in ``tpg_top-route-10`` (one router call of up to 64
iterations, 12 threads) came down as fast as there at first and then
stalled:

===========  ===================  ===================
 iteration    tpg_top-route-10     tpg_top-route-12
===========  ===================  ===================
 0            43,092               40,352
 3            4,864                4,796
 8            411                  720
 11           23                   143
 14           0                    130
 18                                53
 21                                48
 27 to 41                          17
===========  ===================  ===================

The late iterations ran on about one core and grew from under a minute to
6 minutes each. The stage was stopped in iteration 42, 1 h 54 min after it
began, so it wrote no report of where the 17 lay. Commit bc6437b bounds each
of the top's router calls at 30 iterations and follows a call left with
violations by up to two new calls, each after the nets that the router's
report names lose their wires; the route stage then ran again from the
same global route.

Detailed route, second try
--------------------------

With commit bc6437b the stage ran again from the same global route. Its
first call repeated the first try's counts iteration by iteration (the
router is deterministic at a fixed thread count) and ended at iteration 30
with 17 violations. Every one of them lay in one window of 10 x 21 um
(x 1,910 to 1,920 um, y 1,064 to 1,085 um): shorts and spacing errors on
met1, two on met2 and one on met3, between nets of the tracker, two clock
branch nets (``clk_core_branch_net8082`` and ``-8097``) and one leaf net
(``clknet_4_5_0_clk_core_tap_net8113``). The retries:

===========  ============================  ====================================
 call         nets whose wires were         violations by iteration
              destroyed
===========  ============================  ====================================
 retry 1      23                            334, 162, 197, ... 171 (iteration
                                            16), 402, 151, 112, 73, 68, 45 (22
                                            to 26), 25, 20 (30)
 retry 2      24                            356, 224, ... 204 (iteration 9),
                                            111, 96, 34, 26 (13 to 15), 20 (16
                                            to 30)
===========  ============================  ====================================

The stage then failed with 20 violations, 2 h 44 min after it began, and
wrote ``5_2_route_unconverged.odb``. The retries' violations lay in the same
window. It lies just east and
south of the middle trunk hub, where the clock tree stage puts about 28
``clkbuf_16`` branch and hub buffers in a column at x 1,884 to 1,917 um,
y 1,080 to 1,118 um, after placement. The route of ``tpg_top-route-9``
stalled beside the same hub, then with delay cells that commit 9294570
moved away from it. Crowding does not tell this run from
``tpg_top-route-10``, whose route converged: on the global route databases
the 18 x 26 um around the window (x 1,906 to 1,924 um, y 1,062 to 1,088 um)
are 68.6% covered by cells, taps included, here and 79.7% there, the 40 x
50 um around it 66.6% and 77.3%, and the most crowded 20 x 20 um bin of
the die holds 108 signal pins in both. Why the router cannot finish this
window was not traced. On ``5_2_route_unconverged.odb`` the 20 markers lie
over small logic cells (``a21oi_1``, ``o21ai_0``, ``nand2_1``, ``nand3_1``,
``inv_1``, one ``sdfrtp_2``), 16 of them on met1, and two of the nets in
them are clock branch nets from the hub; whether the hub's branch wires
take the tracks that those cells' pins need was not checked.

Timing of the unconverged route
-------------------------------

``5_2_route_unconverged.odb`` holds every net routed, 20 violations aside.
It was extracted at ss (OpenRCX with the kit's max rules) and timed in func
mode with the sign-off corner's libraries and the top's two SDC files, in
scratch sessions at 8 threads (``find_timing_paths``, one path per
endpoint). The same scripts on ``tpg_top-route-10``'s routed database give
-1.005 ns, the figure that that run's ECO stage printed before its repairs,
so the two are comparable::

   tpg_top-route-10, routed, before the ECO stage:  setup -1.005 ns, TNS -20.75 ns, 55 endpoints failing (41 from lane_half)
   tpg_top-route-12, routed, unconverged:           setup -0.175 ns, TNS -0.18 ns, 1 endpoint failing

The one failing endpoint is the output ``scan_out[7]`` from
``u_part3/scan_out[1]``; the worst register path is
``u_ring/g_sram[0].u_rmw/writeback_row[2]`` to ``stage_write`` (+0.074 ns),
and the lane copies' paths to the RMW engines have +0.298 ns and more. 258
pins are over their slew or capacitance limits there (180 in
``tpg_top-route-10``), many of them antenna diodes on long nets, which the
ECO stage's electrical repair takes up. These figures have no clock
balance, repair or hold stage after them; they show the change's effect on
routed wires, not a sign-off result.

Still open
----------

- The cause of the stalled window, and a detailed route of the rebuilt top
  that converges.
- The ECO stage, the test-mode hold stage, fill, final views and sign-off
  of the rebuilt top.
