..
   ---------------------------------------------------------------------------
   tpg_top-hold-1.rst
   Sign-off of tpg_top-route-10, and the test-mode hold stage on it
   ---------------------------------------------------------------------------

=====================================================================
tpg_top-hold-1: test-mode hold and removal repaired on routed wires
=====================================================================

Inputs
------

The routed and repaired top of ``tpg_top-route-10`` (its ECO stage at
commit 78abd1f, database ``5_2_eco.odb``) and the partition of
``tpg_part-signoff-7``.

- ``tpg_top-signoff-4``: fill, final and views of that database at commit
  3a97c9a, then the whole sign-off of the top.
- ``tpg_top-hold-1``: the test-mode hold stage of commit 88269e5
  (``flow/tpg_top/test_hold.tcl``, 8 threads, the router at 12) on the same
  ``5_2_eco.odb``, then fill, final and views.
- ``tpg_top-signoff-5``: the whole sign-off of that final database at
  commit 8806914, whose flow scripts equal 88269e5's.

The hold stage, fill, final and views ran in a separate work tree of
88269e5 with a copy of the build folder, because the checkout's build
folder was busy with the ECO run ``tpg_top-eco-2``; their results were
then copied into the checkout's build folder, where ``make top-views``
finds every stage up to date. A first sign-off in the work tree reported
LVS as an error ("nothing shows that this macro is clean") and the level
check as failed, because that build folder held no sign-off report of the
partition; ``signoff run --only lvs,levels`` passed both there once the
report of ``tpg_part-signoff-7`` was copied in. ``tpg_top-signoff-5`` ran
in the checkout.

Why
---

``tpg_top-signoff-4`` passed every check but slack and electrical (and the
clock check, only because of its pending row, which nothing fails under
now). Besides setup, slack failed in shift and capture:

- removal -1.160 ns at ss, -0.640 ns at tt and -0.431 ns at ff, from
  ``ref_rst_n`` and ``sc_rst_n`` to the flops of their domains, 44 to 47
  endpoints;
- hold -0.030 ns at ss and -0.075 ns at ff, from ``reg_addr[*]`` to
  ``u_reg_port/request_addr``.

The path of the worst one: ``ref_rst_n`` arrives at the mean test-clock
arrival of the port registers (5.840 ns) and reaches
``u_ref_reset_sync/stage1/RESET_B`` through one input buffer at 6.116 ns.
That flop's test clock, through ``u_ref_clock_mux`` and the ref tree,
arrives at 6.591 ns, and ``sdfrtp_1`` wants 0.635 ns of removal time at
ss. The flow's constraints (mode flow) time the ports against the
functional clocks and hold the reset pins false for hold and removal, so no
stage of the flow saw these paths.

The stage
---------

The stage reads ``5_2_eco.odb`` with the shift mode's constraints
(``SIGNOFF_MODE=shift``), extracts it, runs ``repair_timing -hold`` with
the flow's margin of 0.05 ns, legalizes the new cells with the placement's
padding while every other cell stays locked, destroys the wires of the
changed cells' nets, routes them globally and in detail, and writes
``5_2_hold.odb``, which the fill stage reads. Before the detailed route it
clears the wires of the nets that have a vertex on a first-iteration
worker edge inside one of their pins (the search of the ECO stage, now
``flow/common/worker_edges.tcl``).

A scratch run of the script on the same database at 4 threads stopped at
the end in the flow's own checks: under the shift mode's constraints the
input of ``u_reg_port/u_lock_sync`` (the PLL's LOCK) is unconstrained. The
stage therefore leaves those checks to the fill stage, which runs them on
the flow's constraints; the scratch run's figures otherwise equalled the
run's.

============================================  ==================  ==================
 shift mode, extracted                         before              after
============================================  ==================  ==================
 hold and removal at ss                        -1.197 ns           +0.254 ns
 hold and removal at ff                        -0.421 ns           +0.051 ns
 endpoints below the margin                    81                  0
 cells added                                                       27 hold buffers
 nets routed again                                                 54, and 61
                                                                   worker-edge
                                                                   nets
 router violations by iteration                                    146, 23, 18, 0
 antenna rounds                                                    1 (6, then 0)
 stage time                                                        12 min
============================================  ==================  ==================

The buffers went on the reset, register-port and scan-data (``SCD``)
paths. The final stage's report in the flow's mode: setup -1.313 ns at ss
(TNS -69.949 ns), hold +0.195 ns at ss and +0.028 ns at ff; 278,625
fillers; 2,812,325 um2 (57%).

Sign-off
--------

===================================  =======================  =======================
 figure                               tpg_top-signoff-4        tpg_top-signoff-5
===================================  =======================  =======================
 setup, func, ss                      -1.323 ns                -1.323 ns
                                      (151 endpoints)          (152 endpoints)
 setup, func, tt                      +2.979 ns                +2.979 ns
 hold, func, ss / ff                  +0.271 / +0.024 ns       +0.351 / +0.051 ns
 hold and removal, shift and          -1.160 / -0.640 /        +0.292 / +0.095 /
 capture, ss / tt / ff                -0.431 ns                +0.046 ns
 slew misses at ss                    29 (0.531 ns)            29 (0.531 ns)
 capacitance misses at ss             1 (u_ram2 dout1[14],     1 (the same)
                                      28.2 fF / 27.56 fF)
 clock pins at tt                     102 ps, 0 of 3,110       102 ps, 0 of 3,110
                                      over 150 ps              over 150 ps
 test-clock port skew                 0.188 ns                 0.188 ns
 IR drop (VDD)                        0.105%                   0.105%
 DRC, router violations               0, 0                     0, 0
 LVS                                  pass                     pass
 placed cells                         37,840                   37,868
 utilization                          57.27%                   57.27%
 verdict                              FAIL: clocks (pending    FAIL: clocks (pending
                                      row only); open:         row only, removed
                                      slack, electrical,       since); open: slack,
                                      goals, record            electrical, goals,
                                                               record
===================================  =======================  =======================

With the test-mode paths repaired, slack fails on setup in func at ss alone,
and electrical on the 29 slew misses and the one capacitance miss, none of
which the stage touches.

A second form of the stage (commit 08a5e01, reverted in 5f1c866) ran
``repair_design -slew_margin 10 -cap_margin 10`` on the extracted wires
before the hold repair. It found 9 slew and 8 capacitance violations,
resized 4 cells and inserted no buffer, and the extracted wires still
showed the same 29 slew misses; that run was stopped in its antenna round.
The worst miss, ``u_ring/u_tracker/wire11913/A``, is the end of a long
net driven by a ``buf_16`` (``wire11914``). Why the repair leaves such
nets was not traced. The pending row ``tpg_top:clocks`` is removed,
since nothing fails under it; ``signoff run --only clocks`` on the same
database after its removal passed 21 of 21 items.

The routed top, met1 to met5, drawn from the GDS of ``tpg_top-hold-1`` by
``scripts/layout_png.py`` (``-rd layers=68,69,70,71,72 -rd width=1200
-rd height=400``):

.. image:: tpg_top-hold-1-routed.png
