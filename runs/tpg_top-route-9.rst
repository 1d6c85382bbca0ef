..
   ---------------------------------------------------------------------------
   tpg_top-route-9.rst
   Top rebuilt from the clock tree with receivers and split long nets, and
   the ECO stage's clock balance in rounds
   ---------------------------------------------------------------------------

=====================================================================
tpg_top-route-9: receivers, split long nets, balance in rounds
=====================================================================

Settings
--------

Commit 6e90753 for the clock tree, global route and detailed route, on the
synthesis, floorplan and placement of ``tpg_top-route-6``, whose stamps were
unchanged, so the run started at the clock tree. The partition is that of
``tpg_part-signoff-7``. ``make`` of the top's routed database at 8 threads,
the router at 12. The changes from ``tpg_top-route-8``:

- the clock tree stage puts a receiver buffer of the branch end's own size
  ahead of the delay cells where the net into a branch end runs over 150 um
  and the group needs 0.35 ns or more (21f6682);
- the global route stage's first electrical repair splits nets over 400 um
  (9a3a368);
- the helpers that the clock tree stage shares with the ECO stage's balance
  moved to ``flow/tpg_top/clock_groups.tcl`` (6e90753), so that a change to
  the balance alone no longer rebuilds the clock tree and every stage after
  it.

The ECO stage's balance was rewritten while the route ran (5254db9,
6953a1a); see the last two sections.

Clock tree
----------

The stage put in 53 receivers and 478 delay cells on clk_core (one each on
clk_ref and clk_sc, 12 on the test legs, two test-mode receivers). On
placement estimates::

   clock tree slow func: clk_core insertion max 5.711 mean 5.552 min 5.403 ns, skew 0.308 ns over 3112 sinks
   clock tree slow func: clk_core port registers 1907, worst 0.155 ns from their mean of 5.556 ns
   clock tree slow func: boundary skew u_part0 -0.147, u_part1 -0.131, u_part2 -0.193, u_part3 -0.267 ns
   clock tree typical func: ... clock pins 0.108 ns at ..., 0 of 3237 over 0.150 ns
   4_cts: slow setup worst slack 0.014 ns; fast hold worst slack 0.034 ns

The same two groups as in ``tpg_top-route-8`` end past the padding target:
``u_part3/clk`` by 0.154 ns and the capture gate of ``u_ring/g_sram[6].u_rmw``
by 0.134 ns (design review FR4). The figures match the scratch run of the
same stage recorded in ``tpg_top-route-8``.

Global route
------------

No overflow after 12 extra iterations. The electrical repair resized 2,788
cells and put in 2,513 buffers on 2,529 nets (670 in ``tpg_top-route-8``),
the timing repair 111 buffers and 482 resized cells, the hold repair 61
buffers, and the antenna repair 1,714 diodes in five rounds (3,696 in
``tpg_top-route-8``) and 1,815 jumpers::

   5_1_grt: slow setup worst slack -0.061 ns, total negative slack -0.983 ns
   5_1_grt: slow hold  worst slack 0.270 ns, total negative slack 0.000 ns
   5_1_grt: fast hold  worst slack 0.041 ns, total negative slack 0.000 ns
   Design area 2818357 um^2 57% utilization.

These are the figures of the scratch global route recorded in
``tpg_top-route-8``, to the cell.

Detailed route
--------------

The first router call did not converge. Violations after each iteration
(this router alternates optimization iterations with guide-tile
iterations, counted together):

===========  ===================  ===================
 iteration    tpg_top-route-8      tpg_top-route-9
===========  ===================  ===================
 0            45,074               43,620
 3            6,417                6,828
 8            822                  811
 12           53                   105
 16           31                   34
 18           0                    20
 24                                19
 30                                9
 40                                6
 44                                5
 52                                3
===========  ===================  ===================

The last violations were met1 and met2 shorts and one met1 spacing. From
about iteration 45 each iteration took 20 to 30 minutes with the router on
about one thread, and iteration 53 ran for over 75 minutes. The run was
stopped there, 5 h 7 min after it began at the clock tree, so it wrote no
routed database and no DRC report, and where the three violations sit is
not known. On the same placement ``tpg_top-route-8`` converged after
iteration 18 without the 53 receivers and with 1,843 fewer buffers from
global route; which of the two changes slows the tail was not measured.

The ECO balance in rounds (scratch, on the routed database of ``tpg_top-route-8``)
-----------------------------------------------------------------------------------

While the route ran, scratch sessions (one thread each, the ECO stage's own
extraction at 4) worked on the routed database of ``tpg_top-route-8``.

The isolated measurement of commit 9119812 gave, for each cell at each group
alone and unplaced: ``clkdlybuf4s50_1`` 0.807 to 1.028 ns,
``clkdlybuf4s18_1`` 0.335 to 0.555 ns and ``clkbuf_1`` 0.122 to 0.379 ns at
ss. A balance planned from them (target 6.027 ns) was legalized, and each
group's change on the placement estimate of that placement was compared
with the plan: it differed by -0.23 to +0.50 ns (mean +0.05, sd 0.14 ns, 90
padded groups). Two causes were seen on the worst groups:

- At the clock gate copies of the middle hub the last buffer of a branch is
  a ``clkbuf_16`` beside the hub that drives a 330 to 460 um net to its
  gate, so the cells went in at the hub. Legalization spread them 37 to 69
  um apart, and each ``clkbuf_1`` there drove its neighbour through that
  wire with a slew of 0.25 to 0.33 ns: ``clock_gate_copy28`` took 0.792 ns
  against 0.296 ns planned.
- The clock tree stage's ``branch_end`` stops at a net with antenna diodes,
  which the routed database has, so at ``u_part0/clk`` the cells went in at
  the far end of a 780 um net, ahead of the clock tree's own padding.

The placed estimate itself followed the routed result. The balance of
``tpg_top-route-8``'s ECO stage (the form measured at every group at once),
legalized, routed and extracted again, changed each group by 0.027 ns more
on the mean than its change on the placement estimate (sd 0.056 ns, 96
groups), the largest differences (+0.22 to +0.27 ns) at the gate copies
whose stacks stood at the hub.

Making late groups faster was tried first: in each round every group late
by more than a step took one cell a step faster (``clkdlybuf4s50_1`` to
``clkdlybuf4s18_1`` to ``clkbuf_1`` to ``clkbuf_2`` to ``clkbuf_4``). Over
four rounds 71, 61, 53 and 52 cells were changed, and the latest group
stayed 0.20 to 0.24 ns past the target. Removing a cell merges two nets,
on which the global router stops (GRT-0703), so it was not tried.

Commit 5254db9 brings the groups up from below instead. Cells go ahead of
the last buffer passing over antenna diodes, or beside the single standard
cell that the last buffer drives. Each round adds a mix from nominal delays
(0.90, 0.42 and 0.22 ns) scaled by what the group's cells have added so
far, legalizes the cells, and estimates the groups in a session of its own
(about a minute a round). The three forms tried, on the same database:

==============================================  ===============  =======  =====
 form                                            clk_core after   late     cells
                                                 (ns)             groups
==============================================  ===============  =======  =====
 before the balance (extracted)                  5.213 .. 5.972   --       --
 85% of the gap twice, then closest mix          5.868 .. 6.097   --       259
 the same with ``clkbuf_4`` as a fourth cell     5.849 .. 6.354   69       283
 at 0.12 ns, lateness counted twice
 85% twice, then closest mix with lateness       5.800 .. 6.051   9        240
 counted twice (committed)
==============================================  ===============  =======  =====

The figures after the balance are predicted; late groups are those 0.05 ns
or more past the target (not counted for the first form).

The committed form, with the ECO stage's repairs left out, was routed in a
scratch ECO session (434 nets, the router at 4 threads): it converged after
iteration 4 and three antenna rounds. Extracted again, the clk_core groups
lay at 5.819 to 6.123 ns, each within -0.042 to +0.103 ns of its prediction
(mean +0.011, sd 0.026 ns, 95 groups), against 5.213 to 5.972 ns before::

   5_2_eco_after: slow setup worst slack -0.877 ns, total negative slack -39.906 ns
   5_2_eco_after: slow hold  worst slack 0.147 ns, total negative slack 0.000 ns
   5_2_eco_after: fast hold  worst slack -0.047 ns, total negative slack -1.004 ns
   5_2_eco_after: 679 slew and 4 capacitance misses
   5_2_eco_after: clk_core groups at 5.819 .. 6.123 ns

With the groups balanced, setup still misses by 0.877 ns at ss before any
repair. The worst path, ``u_ring/base_tag[0]`` to ``u_ring/lost_event``,
runs 12.96 ns through 33 stages, most of them repeaters of long nets; its
clock launches at 6.02 ns and captures at 5.31 ns. Of those 0.71 ns, 0.14
ns is the two groups' own difference and the rest the 5% late and early
derates of the SDC on a tree of about 5.7 ns; the shared part of the two
clock paths gives back 0.12 ns. The latest groups also stand above the
6.0 ns insertion limit, which the balance cannot help, since the groups at
the middle hub already arrive at 5.97 ns unpadded.

The full ECO stage (scratch, on the routed database of ``tpg_top-route-8``)
---------------------------------------------------------------------------

The committed ECO stage, balance and repairs, ran on the same routed
database in a scratch folder (4 threads, the router at 6)::

   5_2_eco_before: slow setup worst slack -1.065 ns, total negative slack -45.877 ns
   5_2_eco_before: 677 slew and 4 capacitance misses
   clock balance round 3 clk_core: 240 cells so far, groups predicted at 5.800 .. 6.051 ns, target 5.972 ns, 9 groups over it by 0.05 ns or more
   5_2_eco_repaired: slow setup worst slack -0.024 ns, total negative slack -0.042 ns
   5_2_eco_repaired: fast hold  worst slack 0.050 ns, total negative slack 0.000 ns
   5_2_eco_repaired: 63 slew and 4 capacitance misses

1,321 cells changed: 599 new (242 balance cells, 215 wire repeaters, 58
hold buffers, 56 from rebuffering, 22 slew buffers, 4 capacitance buffers,
2 clones) and 722 resized, of which 413 moved to fit (median 2.7 um, up to
35 um; no other cell moved). 2,990 nets changed and 3,060 were routed
again. The router came down from 37,062 violations after iteration 0 to
76 after iteration 16, 351 after 17, 9 after 22 and 1 after 36, all met1
shorts at the end; iterations took seconds around iteration 30 and up to
about 11 minutes by iteration 42. It was stopped in iteration 43 at 1 violation, after 2 h
19 min, together with the route above, so the routed result of the
repairs was not extracted.

Still open
----------

- The detailed route of the top does not converge with the receivers and
  the split long nets; the cause is not found.
- The ECO stage's reroute after its repairs reaches a few violations but
  did not end within the session; resized cells that move to fit account
  for 413 of its changed cells.
- The clock tree's depth: the latest groups arrive within 0.03 ns of the
  6.0 ns insertion limit unpadded, so the balanced tree stands at or above
  it, and the 5% derates on its unshared part cost a capture path up to
  0.57 ns.
