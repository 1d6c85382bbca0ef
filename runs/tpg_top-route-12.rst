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
