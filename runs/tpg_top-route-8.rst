..
   ---------------------------------------------------------------------------
   tpg_top-route-8.rst
   Top rebuilt from the clock tree with the padding at the branch ends
   ---------------------------------------------------------------------------

======================================================================
tpg_top-route-8: padding at the branch ends, routed, ECO route stopped
======================================================================

Settings
--------

Commit 27fb80f (clock tree and ECO stages of 9435a11), on the synthesis,
floorplan and placement of ``tpg_top-route-6``, whose stamps were
unchanged, so the run started at the clock tree. The partition is that of
``tpg_part-signoff-7``. ``make top-views`` at 8 threads, the router at 12.
The change from ``tpg_top-route-7`` is the place of the delay cells: both
the clock tree stage and the ECO stage's balance put them ahead of the last
buffer of each branch, beside the group, rather than at the group's head
pin beside a trunk hub.

Clock tree
----------

The stage took 5.2 minutes and put in 487 delay cells. At its end, on
placement estimates::

   clock tree slow func: clk_core insertion max 5.711 mean 5.559 min 5.436 ns, skew 0.275 ns over 3112 sinks
   clock tree slow func: clk_core port registers 1907, worst 0.151 ns from their mean of 5.561 ns
   clock tree slow func: boundary skew u_part0 -0.214, u_part1 -0.166, u_part2 -0.117, u_part3 -0.267 ns
   clock tree typical func: ... clock pins 0.108 ns at ..., 0 of 3237 over 0.150 ns

Two groups ended past the padding target: ``u_part3/clk`` by 0.154 ns and
the capture gate of ``u_ring/g_sram[6].u_rmw`` by 0.134 ns (design review
FR4).

Global route
------------

No overflow after 11 extra iterations. The electrical repair resized 2,796
cells and put in 670 buffers on 1,031 nets, the timing repair 36 buffers
(34 removed), 155 resized cells and one clone, the hold repair 69 buffers,
and the antenna repair 3,696 diodes and 2,014 jumpers in five rounds::

   5_1_grt: slow setup worst slack -0.073 ns, total negative slack -0.251 ns
   5_1_grt: fast hold  worst slack -0.031 ns, total negative slack -0.417 ns

Hold at ff was +0.051 ns after its repair, and the diodes that followed
took it to -0.031 ns; the ECO stage repairs hold on extracted wires.

Detailed route
--------------

The router converged on every call. The first call reached 0 violations
after iteration 18. The routed wires then broke the antenna ratio on 190
nets; the first antenna round put in 305 diodes and its call converged
after iteration 13, the second put in 55 diodes on 21 nets and converged
after iteration 6, and no net was left over the ratio. The stage took 1 h
59 min: 3,318,817 um of wire and 296,501 vias. Violations after each
iteration of the first call are given in the following table.

===========  ===================  ===================  ===================
 iteration    tpg_top-route-6      tpg_top-route-7      tpg_top-route-8
===========  ===================  ===================  ===================
 0            42,814               44,154               45,074
 3            4,932                6,872                6,417
 8            424                  1,431                822
 12           51                   346                  53
 16           0                    245                  31
 18                                (not converged)      0
===========  ===================  ===================  ===================

ECO stage
---------

On the routed wires, extracted, the top read::

   5_2_eco_before: slow setup worst slack -1.065 ns, total negative slack -45.877 ns
   5_2_eco_before: slow hold  worst slack 0.119 ns, total negative slack 0.000 ns
   5_2_eco_before: fast hold  worst slack -0.007 ns, total negative slack -0.023 ns
   5_2_eco_before: 677 slew and 4 capacitance misses

This is the first run of the balance on extracted wires. Measured at every
group, each delay cell added 0.713 to 0.970 ns (``clkdlybuf4s50_1``), 0.243
to 0.500 ns (``clkdlybuf4s18_1``) and 0.046 to 0.331 ns (``clkbuf_1``) at
ss::

   clock balance clk_core: groups at 5.213 .. 5.972 ns on extracted wires, target 5.977 ns, worst 0.087 ns off, 276 delay cells
   clock balance clk_ref: groups at 2.273 .. 2.332 ns on extracted wires, target 2.332 ns, worst 0.059 ns off, 0 delay cells
   clock balance clk_sc: groups at 2.108 .. 2.186 ns on extracted wires, target 2.256 ns, worst 0.070 ns off, 2 delay cells
   clock balance clk_scan: u_ref_clock_mux leg at 6.188 ns against the clk_core mean of 6.534 ns, 1 delay cells
   clock balance clk_scan: u_sc_clock_mux leg at 6.220 ns against the clk_core mean of 6.534 ns, 2 delay cells

The balance put in 281 delay cells, the electrical repair 241 buffers on
445 nets and resized 566 cells, the setup repair 78 buffers, 295 resized
cells and 2 clones, and the hold repair 109 buffers: 1,504 cells resized or
added, a cell changed twice counting once. The stage's own estimate after
them was::

   5_2_eco_repaired: slow setup worst slack -0.215 ns, total negative slack -0.891 ns
   5_2_eco_repaired: fast hold  worst slack 0.050 ns, total negative slack 0.000 ns
   5_2_eco_repaired: 63 slew and 4 capacitance misses

3,281 nets changed (711 new), and with 70 nets whose wires had a vertex on
a worker edge over their own pins, 3,351 nets were routed again while
32,652 kept their wires. That route did not converge: 38,742 violations
after iteration 0, then 19,029, 16,851, 7,311, 4,384, 3,051, 2,335, 1,954
and 1,582 after iteration 8, each iteration taking 5 to 10 minutes. It was
stopped in iteration 9 after 62 minutes, so the run wrote no ECO database,
final database or GDS, and has no sign-off. ``tpg_top-route-6`` and
``tpg_top-signoff-3`` stay the best routed top. The ECO stage of
``tpg_top-route-6`` routed 975 nets again, starting from 14,712 violations.

What the extracted wires showed
-------------------------------

Scratch sessions (one thread) on the routed database and the ECO stage's
SPEF, before any ECO change, measured the following.

Clock groups against the placement estimate. Extracted, every clk_core group
but one arrived earlier than the placement estimate of the same routed
database, by 0.06 to 0.47 ns. The shift is smallest at the middle trunk hub
(x about 1,900 um): the unpadded gate copies there (``clock_gate_copy11``,
``33``, ``34``) are the latest groups extracted, at 5.95 to 5.97 ns. It is
largest at the east end: the staging gates of ``u_ring/g_sram[6]`` and
``[7]``, the latest groups on the clock tree stage's estimate (5.568 ns),
are the earliest extracted (5.21 to 5.25 ns). So the balance had to pad
nearly every group to the middle hub's groups, and the target of 5.977 ns
is a group mean that leaves 0.023 ns below the 6.0 ns insertion limit for
the spread of the pins within that group. The tree is deeper than the 5.0
ns planned: on one extracted path at ss (falling edge), the core clock mux (``mux2_2``)
takes 0.59 ns, each of the three trunk stages 0.40 to 0.52 ns, the hub
0.46 ns, the clock gate (``sdlclkp_1``) 0.40 ns, and the three leaf levels
behind the gate 0.71 ns.

Slew misses and antenna diodes. 603 of the 677 pins over the slew limit at
ss lie on nets that carry antenna diodes, and 46 on clock nets. The worst
are two-pin nets from a repeater to a single flop 420 to 530 um away,
which carry 38 to 55 diodes each: for example ``wire5777`` (``buf_8``, x
2,554 um) to ``u_ring/g_sram[4].u_rmw/captured[7]`` (x 3,079 um), 55
diodes. The diodes sit at the far end of the net, where they add about 1
fF each.

Antenna diodes on the clock tree. Global route put 1,146 of its 3,696
diodes on 57 clock nets, up to 50 on one. They are the long nets from a
trunk hub into a padded branch end, which now end at the first delay cell,
whose input gate is a quarter of the clock buffer's (0.213 against 0.852
um2). ``tpg_top-route-6`` put 2,310 diodes in all.

Changes for the next run
------------------------

Commit 21f6682 puts a receiver buffer of the branch end's own size ahead of
the delay cells where the net into the branch end is longer than 150 um
and the group needs 0.35 ns or more, so the long net ends at the same gate
area as before. A scratch clock tree stage and global route on the same
placement (4 threads) gave:

==============================================  =================  =================
 figure                                          tpg_top-route-8    scratch, with
                                                                    receivers
==============================================  =================  =================
 receivers                                       0                  53
 clk_core insertion at ss, max / mean (ns)       5.711 / 5.559      5.711 / 5.552
 skew at ss (ns)                                 0.275              0.308
 boundary skew at ss, worst (ns)                 0.267              0.267
 clock pins over 150 ps at tt                    0                  0
 diodes on clock nets after global route         1,146 on 57        200 on 19
 diodes in all after global route                3,696              2,817
 global route setup at ss (ns)                   -0.073             -0.151
 global route hold at ff (ns)                    -0.031             +0.045
==============================================  =================  =================

A receiver on every group with a long net, in an earlier scratch run, raised
the latest group to 5.959 ns, so receivers go only where there is padding
to follow them.

The balance alone, routed and extracted (scratch)
-------------------------------------------------

To see the balance apart from the repairs, the ECO stage was run again on
the same routed database in a scratch folder with its three repair calls
left out (4 threads, the router at 6). It put in the same 281 delay cells,
changed 375 nets, and routed 452 nets again. That route converged after
iteration 16 and three antenna rounds, leaving one net over the antenna
ratio, and every untouched net kept its route. Extracted again::

   5_2_eco_after: slow setup worst slack -1.486 ns, total negative slack -115.765 ns
   5_2_eco_after: slow hold  worst slack -0.630 ns, total negative slack -4.406 ns
   5_2_eco_after: fast hold  worst slack -0.272 ns, total negative slack -6.384 ns
   5_2_eco_after: clk_core groups at 5.907 .. 6.999 ns

The balance overshot: groups that it meant to raise to 5.977 ns rose by up
to twice their gap. ``u_ram2/u_sram/clk1`` went from 5.494 to 6.610 ns
with one ``clkdlybuf4s18_1`` and three ``clkbuf_1``, which took 0.411,
0.231, 0.239 and 0.322 ns on the extracted wires, 1.20 ns against a gap of
0.48 ns. The cells stand within 24 um of the next one for nine in ten of
them, so their placement is not the cause. The cause was in the
measurement of the single-cell figures, which put one cell at every group
at once and read each group's change, so that each figure also carried
the other cells' effect on the buffers above it. Scratch sessions on the
routed database, on the placement estimate, gave these figures for
``clkbuf_1`` at ``u_ram2/u_sram/clk1``:

=====================================================  ==========
 measurement                                            added (ns)
=====================================================  ==========
 one cell at every group at once (the ECO stage's)      0.067
 one cell at this group alone                           0.160
 second, third and fourth cell stacked there alone      0.149, 0.148, 0.149
=====================================================  ==========

The estimate sums when the cells stand at one group alone. Commit 9119812
measures each group with the cell there alone and takes it out again with
the resizer's ``remove_buffers`` (``clkbuf_1`` then reads 0.138 to 0.381 ns
over the clk_core groups against 0.046 to 0.331 ns, 18 minutes for the 130
groups, and the database's arrivals are unchanged afterwards). It has not
run in the flow. A second error remains: on the extracted wires the stacked
``clkbuf_1`` took 0.23 to 0.32 ns each, against 0.15 to 0.16 ns on the
estimate, so the cells' own delays are still short on the estimate.

The same path shows where the insertion goes: the SRAM branch reaches its
hub at 1.77 ns and its clock tree stage padding adds 3.0 ns (two
``clkdlybuf4s50_1``, two ``clkdlybuf4s18_1``, two ``clkbuf_1``) to meet the
gated groups, whose hub, clock gate and three leaf levels set the latest
arrival. Shortening the gated groups' own depth lowers the whole tree.

Still open for the next run: the delay cells' estimate against their
extracted delay; the
ECO stage's reroute, which did not converge with 1,504 changed cells; the
repeater nets to distant flops that carry the largest diode clusters and
slew misses; and the depth of the tree, whose
latest group arrives within 0.03 ns of the insertion limit on extracted
wires.
