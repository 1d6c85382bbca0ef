..
   ---------------------------------------------------------------------------
   tpg_top-route-10.rst
   Top rebuilt from the clock tree with wire values fitted to extraction and
   the delay cells moved off the middle hub
   ---------------------------------------------------------------------------

=========================================================================
tpg_top-route-10: fitted wire values, delay cells beside the gate copies
=========================================================================

Settings
--------

Commit 2f8a2f7, on the synthesis, floorplan and placement of
``tpg_top-route-6``, whose stamps were unchanged, so the run started at the
clock tree. The partition is that of ``tpg_part-signoff-7``. ``make`` of the
top's routed database at 8 threads, the router at 12. The changes from
``tpg_top-route-9``, each from a measurement described below:

- the slow corner's wire resistance and capacitance per layer, from global
  route on, are fitted to extraction (8a2c895);
- the clock tree stage puts a branch's delay cells beside the gate copy that
  its last buffer drives, not ahead of that buffer at the middle hub
  (9294570);
- the first electrical repair of global route no longer splits nets over
  400 um (2f8a2f7).

Where the route of tpg_top-route-9 stalled
------------------------------------------

A scratch detailed route of ``tpg_top-route-9``'s global route database
(same router settings, 12 threads) wrote its DRC report after every
iteration. The counts followed those of the run, and from iteration 13 on
every violation lay in one window of 12 x 18 um (x 1871 to 1883 um, y 1110
to 1128 um):

===========  ============  =======================
 iteration    violations    in the window
===========  ============  =======================
 9            243           108
 11           105           91
 13           91            91
 15           34            34
 19           20            20
 23           19            19
===========  ============  =======================

The window lies in the tracker's logic beside the middle trunk hub
(``clk_core_hub8330``). Within 35 x 40 um of it the clock tree stage had
put 61 delay cells and 38 ``clkbuf_16`` branch and receiver buffers. The
delay cells stood ahead of the branch buffers that drive the gate copies
200 to 450 um away (for example ``clk_core_branch8337`` to
``clock_gate_copy30``), since the stage's walk to a branch's end stopped at
a buffer whose single load is not a buffer. The 20 x 20 um bin there held
296 cell pins, the most of any bin. The nets in the last violations were
the tracker's and release logic's own, three delay-cell nets and one clock
tap net. The scratch route was stopped at iteration 24 with 19 violations.

Commit 9294570 makes the walk go on to a single standard-cell load, as the
ECO stage's balance already did, so a gate copy's delay cells go beside it
behind the receiver that the stage puts at the end of the long net.

Wire values against extraction
------------------------------

The routed database of ``tpg_top-route-8`` was timed three ways (scratch
sessions, 3 threads): on placement estimates, on global route estimates,
and on the ECO stage's extraction at the slow corner::

   placement estimate, platform values:     setup +0.034 ns, 15 slew misses
   global route estimate, platform values:  setup -0.099 ns, 236 slew misses
   extracted (slow corner):                 setup -1.065 ns, 677 slew misses
   global route estimate, fitted values:    setup -1.225 ns, 873 slew misses

A least-squares
fit of each net's extracted resistance and wire capacitance to its routed
length per layer and its vias, over 35,254 nets
(``scripts/wire_rc_nets.tcl`` and ``scripts/fit_wire_rc.py``, ``make
wire-rc``), gives the extraction's wire resistance as 1.87 times the
platform's on met1 and met2 and 1.48 times on met3 and met4, and its
capacitance as 1.16, 1.25, 1.12 and 1.21 times on met1 to met4. The fit
reproduces the total extracted capacitance to 0.5% and resistance to 0.1%.
So every repair before the detailed route had sized its buffers and cells
for wires about half as resistive as those that sign-off extracts, and the
ECO stage inherited the difference. The fitted values
(``flow/tpg_top/wire_rc.tcl``) apply to the slow corner from global route
on; the fast corner, and the placement and clock tree stages, keep the
platform's values. The estimate with them is pessimistic by 0.16 ns on the
worst path of that database.

With the fitted values, the first electrical repair's 400 um limit on net
length (added in ``tpg_top-route-9`` against antenna diodes) cost the
critical paths. On the clock tree of ``tpg_top-route-9``, after that
repair::

   with -max_wire_length 400 (scratch):   setup -5.401 ns at ss, 2 slew misses
   without it (scratch):                  setup -2.573 ns at ss, 2 slew misses

and the repair warned that a limit under 3,160 um adds wire delay
(RSZ-0065). The limit is left out.

Clock tree
----------

On placement estimates at the end of the stage::

   clock tree slow func: clk_core insertion max 5.752 mean 5.550 min 5.417 ns, skew 0.335 ns over 3112 sinks
   clock tree slow func: clk_core port registers 1907, worst 0.189 ns from their mean of 5.563 ns
   clock tree slow func: boundary skew u_part0 -0.169, u_part1 -0.117, u_part2 -0.214, u_part3 -0.288 ns
   clock tree typical func: ... 0 of 3237 over 0.150 ns
   4_cts: slow setup worst slack 0.015 ns, total negative slack 0.000 ns
   4_cts: fast hold  worst slack 0.023 ns, total negative slack 0.000 ns

54 receivers and 482 delay cells (53 and 478 in ``tpg_top-route-9``). No
delay cell is left within 80 x 70 um of the middle hub, where there were
61. ``u_part3/clk`` is still 0.154 ns past the padding target (design
review FR4).

Global route
------------

No overflow. The first electrical repair resized 3,982 cells and put in
1,316 buffers; the timing repair, from -2.995 ns on the fitted estimate,
removed 92 buffers, put in 91, resized 335 cells and cloned one, and
stopped at -1.053 ns (RSZ-0062); the hold repair put in 57 buffers. The
antenna repair put in 2,043 diodes and 1,967 jumpers in five rounds, and
the check after it found no violation::

   5_1_grt: slow setup worst slack -1.101 ns, total negative slack -46.382 ns
   5_1_grt: slow hold  worst slack 0.195 ns, total negative slack 0.000 ns
   5_1_grt: fast hold  worst slack 0.019 ns, total negative slack 0.000 ns
   Design area 2806491 um^2 57% utilization.

These figures are on the fitted values, so they are not comparable with the
-0.061 ns of ``tpg_top-route-9``, which extraction would have put about 1 ns
lower. The worst path is the input ``trg_ready`` to the enable of the clock
gate of ``u_ring/u_fifo/g_word[2]`` (-1.10 ns): its budget arrives at 11.38
ns, and its data run through eight ``buf_6`` repeaters in series, against a
gate clock at 4.17 ns. The worst register paths run from
``u_ring/u_tracker/lane_half`` to RMW engines 0 and 1 (-0.94 to -0.97 ns).
The detailed route was started outside the 0.3 ns that is asked before one,
to learn whether the route converges with the hub cleared; the ECO stage's
balance and repairs on extracted wires follow it.

The busiest 20 x 20 um bin holds 291 cell pins (296 before); the bin at the
hub 247. The gate copies' new stacks raised the bins around
``clock_gate_copy30`` (x 1,640 to 1,680 um, y 1,240 um) to 247 to 255 pins.

Detailed route
--------------

The first router call converged after iteration 14, 43 minutes after it
began, and three antenna rounds followed, each ending with 0 violations;
the stage took 1 h 26 min in all:

===========  ===================  ===================
 iteration    tpg_top-route-9      tpg_top-route-10
===========  ===================  ===================
 0            43,620               43,092
 3            6,828                4,864
 8            811                  411
 11           157                  23
 13           91                   21
 14           91                   0
 19           20
 52           3
===========  ===================  ===================

The antenna check found 165 nets over the ratio after the first call, 11
after the first round, one after the second and none after the third; the
rounds' router calls began at 7,443, 408 and 7 violations. 3,318,414 um of
wire and 294,682 vias. On the ECO stage's extraction of this database, at
the start of that stage::

   5_2_eco_before: slow setup worst slack -1.005 ns, total negative slack -19.489 ns
   5_2_eco_before: slow hold  worst slack 0.028 ns, total negative slack 0.000 ns
   5_2_eco_before: fast hold  worst slack -0.020 ns, total negative slack -0.151 ns
   5_2_eco_before: 49 slew and 0 capacitance misses

against -1.065 ns, -45.877 ns, 677 slew and 4 capacitance misses at the same
point of ``tpg_top-route-8``, whose clock tree was the same but for the
gate copies' stacks. The fitted values took the slew misses from 677 to 49
and halved the total negative slack; the worst slack is still set by the
clock groups that the ECO stage's balance takes up next.

ECO stage
---------

The first try stopped at the placement check after the repairs (DPL-0033):
the route stage's antenna repair had put the diode ``ANTENNA_2068``
against the tie cell ``u_ram0/_3_``, inside the tie cell's padding, which
only the ECO stage sets and checks. Commit 78abd1f legalizes such tie cells
with the changed cells; on this database it finds that one. The stage ran
again from the routed database.

On the extracted wires the clk_core groups lay at 5.256 to 5.921 ns at ss
(5.213 to 5.972 ns in ``tpg_top-route-8``), clk_ref at 2.268 to 2.328 ns and
clk_sc at 2.126 to 2.197 ns. The balance took three rounds::

   clock balance round 1 clk_core: 138 cells so far, groups predicted at 5.596 .. 5.921 ns, target 5.921 ns, 0 groups over it by 0.05 ns or more
   clock balance round 2 clk_core: 179 cells so far, groups predicted at 5.694 .. 5.921 ns, target 5.921 ns, 0 groups over it by 0.05 ns or more
   clock balance round 3 clk_core: 234 cells so far, groups predicted at 5.730 .. 6.011 ns, target 5.921 ns, 12 groups over it by 0.05 ns or more
   clock balance round 4: no group is early by more than its step

and put two cells on the scan legs of the ref and sc muxes. The repairs on
the balanced, extracted wires: the electrical repair resized 171 cells and
put in 69 buffers on 150 nets (297 slew and 18 capacitance misses with its
20% margins), the setup repair put in 63 buffers, resized 259 cells,
cloned 3 and swapped pins on 30, and stopped at -0.159 ns (RSZ-0062), and
the hold repair put in 17 buffers::

   5_2_eco_repaired: slow setup worst slack -0.159 ns, total negative slack -0.738 ns
   5_2_eco_repaired: slow hold  worst slack 0.175 ns, total negative slack 0.000 ns
   5_2_eco_repaired: fast hold  worst slack 0.050 ns, total negative slack 0.000 ns
   5_2_eco_repaired: 1 slew and 0 capacitance misses

814 cells changed (1,321 in the scratch ECO on ``tpg_top-route-8``), 1,650
nets changed, 434 of them new, and 1,721 nets were routed again (3,060
there); 34,684 nets kept their wires.

The router session (12 threads) came down from 18,264 violations after
iteration 0 to 3,284 at 3, 386 at 8, 50 at 11 and 26 at 15, and to 0 after
iteration 16, 49.5 minutes after it began (the scratch ECO on
``tpg_top-route-8`` reached 1 violation at iteration 35 and was stopped at
43). The antenna check then found 24 nets over the ratio, and the first
antenna round's router call began at 1,508 violations and stood at 56 after
about 15 minutes; it converged, and the second round (one net) and the
check after it left no net over the ratio. 36,405 routed nets after the
session against 35,971 before; all 34,684 nets that kept their wires were
still routed, 3,890 of them with new wires. On the stage's own extraction of
its database::

   5_2_eco_after: slow setup worst slack -1.313 ns, total negative slack -69.848 ns
   5_2_eco_after: slow hold  worst slack 0.196 ns, total negative slack 0.000 ns
   5_2_eco_after: fast hold  worst slack 0.023 ns, total negative slack 0.000 ns
   5_2_eco_after: 29 slew and 0 capacitance misses
   5_2_eco_after: clk_core groups at 5.767 .. 6.221 ns
   5_2_eco_after: clk_ref groups at 2.268 .. 2.328 ns
   5_2_eco_after: clk_sc groups at 2.130 .. 2.201 ns
   5_2_eco_after: clk_scan legs of the ref and sc muxes at 6.361 .. 6.561 ns
   Design area 2812052 um^2 57% utilization.

Setup came out 1.15 ns below the repaired estimate (-0.159 ns) and 0.31 ns
below the routed database before the stage (-1.005 ns). The worst path is
the one that the repair stopped on, ``u_ring/u_tracker/lane_half`` to
``u_ring/g_sram[0].u_rmw/stage_decrement``: its clock launches at 5.88 ns
and captures at 5.22 ns with the derates. The latest clk_core group came out
at 6.221 ns against 6.011 ns predicted, above the 6.0 ns insertion limit.
Where the repaired path lost its time between the estimate and the routed
wires was not traced this session. The fill stage had begun on this
database and was stopped so that the session could end between runs, so
there is no final database, GDS or sign-off from this run.

Still open
----------

- The fill and final stages and the top's sign-off on this ECO database.
- Setup after the ECO stage, -1.313 ns at ss, against -0.159 ns on the
  repaired estimate at the same endpoint; the difference is to be traced
  stage by stage on the worst path. At global route the input ``trg_ready``
  reached the output FIFO's clock gates through eight repeaters in series.
- The balance predicted clk_core groups up to 6.011 ns, and the routed
  result reached 6.221 ns, above the 6.0 ns insertion limit; the middle-hub
  groups arrive at 5.921 ns unpadded.
- The fast corner's wire values were not fitted to the minimum extraction.
- The 400 um limit was left out on its timing cost; its effect on the
  antenna diodes with the fitted values was not measured apart from the
  other changes (2,043 diodes at global route, against 1,714 with the limit
  and the platform's values in ``tpg_top-route-9``).
