..
   ---------------------------------------------------------------------------
   tpg_top-route-13.rst
   Top rebuilt from synthesis with the overtaken rows and the port's settling
   ---------------------------------------------------------------------------

===========================================================================
tpg_top-route-13: top rebuilt with the overtaken rows and the port settling
===========================================================================

Settings
--------

Commit bc24dd7, the whole top from synthesis in an empty build folder; the
partition is that of ``tpg_part-signoff-8``. Make at 8 threads, the router
at 12, the router's calls bounded as in ``tpg_top-route-12``. The RTL
changes since ``tpg_top-route-12`` are the two of the README's section on
the RTL freeze: the release logic's overtaken flags, one per ring row, which
lose every new crossing while an overtaken row is held, and the register
port's two settling edges after its reset.

Synthesis and placement
-----------------------

25,570 cells synthesized (23,824 in ``tpg_top-route-12``), most of the
difference the 256 overtaken flags with their set and clear terms and the
256-input OR into the ring-full test. Chain 8 has 3,248 flops (2,992).

At the end of placement (ideal clocks, placement estimate)::

   worst slack max -0.032
   tns max -0.032
   Design area 2765319 um^2 56% utilization.

Clock tree
----------

On placement estimates at the end of the stage::

   4_cts: slow setup worst slack -0.499 ns, total negative slack -3.787 ns
   4_cts: fast hold  worst slack 0.040 ns, total negative slack 0.000 ns
   clock tree slow func: clk_core insertion max 5.722 mean 5.567 min 5.431 ns, skew 0.290 ns over 3373 sinks, latest u_part3/clk
   clock tree slow func: boundary skew u_part0 -0.157, u_part1 +0.123, u_part2 -0.208, u_part3 -0.290 ns, partition insertion 1.91119 ns from its view
   clock tree typical func: ... 0 of 3498 over 0.150 ns

Global route
------------

No overflow on any layer (met1 35.0%, met2 19.2%, met3 22.9% of their
resources). The timing repair started from -4.210 ns on 523 endpoints, the
worst the core registers' read data, and ended at::

   5_1_grt: slow setup worst slack -0.019 ns, total negative slack -0.038 ns
   5_1_grt: slow hold  worst slack 0.302 ns, total negative slack 0.000 ns
   5_1_grt: fast hold  worst slack 0.048 ns, total negative slack 0.000 ns
   Design area 2830785 um^2 58% utilization.

The two failing endpoints are ``u_ring/base_tag[1]`` to ``u_ram4``'s write
enable, through the held-row multiplexer and the overtaken OR into the
ring-full decision. 2,197 antenna diodes and 2,008 jumpers went in (1,575
and 1,852 in ``tpg_top-route-12``), and two nets were still over the
antenna ratio at the end of the stage. 4,079,355 um of global route wire
(3,757,898 um).

Detailed route
--------------

The route stage ran from that global route at 12 threads and converged in
1 h 38 min, without a retry. The first call reached 0 violations at
iteration 16, after three iterations at 17. Three antenna rounds followed,
each with its own call to 0, and the last check found no net over the
ratio:

===========  =======================  =============================
 call         diodes inserted before   violations by iteration
===========  =======================  =============================
 first                                 51,567, 32,649, ... 21, 17,
                                       17, 17, 0 (16)
 round 1      265 (182 nets)           8,424, 3,704, ... 11, 7, 7, 0
 round 2      34 (21 nets)             1,000, 317, 233, 77, 57, 57, 0
 round 3      16 (5 nets)              197, 10, 6, 0
===========  =======================  =============================

::

   [INFO ANT-0002] Found 0 net violations.
   Design area 2831574 um^2 58% utilization.
   Total wire length = 3517083 um.
   Total number of vias = 324081.

The window beside the middle clock hub where ``tpg_top-route-12`` stalled
did not stall here. Why it stalled there was not traced, since that run's
database was in the build folder that this one replaced.

ECO stage, first try
--------------------

On the routed database, extracted at ss, the stage began at::

   5_2_eco_before: slow setup worst slack -0.154 ns, total negative slack -0.307 ns
   5_2_eco_before: fast hold  worst slack -0.027 ns, total negative slack -0.027 ns
   5_2_eco_before: 298 slew and 1 capacitance misses

(-1.005 ns on 55 endpoints at the same point of ``tpg_top-route-10``). The
clock balance put 247 delay cells into the domains and 3 on the scan legs,
with the clk_core groups predicted at 5.814 to 6.085 ns, and the repairs
ended on the estimate at::

   5_2_eco_repaired: slow setup worst slack -0.053 ns, total negative slack -0.053 ns
   5_2_eco_repaired: fast hold  worst slack 0.050 ns, total negative slack 0.000 ns
   5_2_eco_repaired: 0 slew and 1 capacitance misses

The incremental route then stopped in its second iteration::

   [ERROR DRT-1231] Pin u_ring/u_release/ready\[50\]$_DFF_PN0_/RESET_B does not have access point

Read on the stage's placed database, the pin's net (``net5693``, a branch
of the core reset tree, not changed by the repairs) kept a wire vertex at x
2,159.70 um inside the pin, on global-route cell line 313. That line is an
edge of the router's workers offset by 2 cells (313 mod 7 = 5), while the
stage had cleared only the wires with such a vertex on the first
iteration's edges (lines 0 mod 7, 82 nets). Commit af90349 clears the edges
of the offsets of 0, 2 and 5 cells (216 nets on that database), and the
stage runs again from the same routed database.

ECO stage, second try
---------------------

Commit af90349, from the same routed database. The clock balance and the
repairs repeated the first try (247 delay cells, 95 buffers in 194 nets
for slew and capacitance, 3 for setup and 53 for hold, 640 cells resized
or added). 216 nets lost their wires to the worker edges, and 1,569 nets
were routed again. The router's first call reached 0 violations at
iteration 21, and one antenna round for 24 nets followed::

   eco: 37077 of 37077 untouched nets routed after, 4334 of them with new wires
   eco: 0 router violations, 0 in the routed input
   Design area 2835445 um^2 58% utilization.

Extracted again at ss after the incremental route, the database misses
setup by more than the estimate before the route::

   5_2_eco_after: slow setup worst slack -0.454 ns, total negative slack -1.067 ns
   5_2_eco_after: slow hold  worst slack 0.232 ns, total negative slack 0.000 ns
   5_2_eco_after: fast hold  worst slack -0.020 ns, total negative slack -0.020 ns
   5_2_eco_after: 0 slew and 1 capacitance misses
   5_2_eco_after: clk_core groups at 5.831 .. 6.171 ns

The failing paths are few, as given in the following table.

====================================================  ==============================================  ==========
 from                                                  to                                              slack (ns)
====================================================  ==============================================  ==========
 ``u_core_regs/access_addr[7]``                        ``u_core_regs/read_data[6]``                    -0.45
 ``u_ring/u_tracker/g_writeback[3].lane_half``         ``u_ring/g_sram[6].u_rmw/stage_decrement``      -0.13
 ``u_ring/g_sram[7].u_rmw/writeback_row[2]``           ``u_ring/g_sram[6].u_rmw/stage_write``          -0.12
 ``u_ring/g_sram[7].u_rmw/writeback_row[3]``           ``u_ring/g_sram[7].u_rmw/stage_write``          -0.10
 ``u_ring/u_tracker/g_writeback[3].lane_half``         ``u_ring/g_sram[7].u_rmw/stage_decrement``      -0.09
====================================================  ==============================================  ==========

The capacitance miss is ``u_ram3`` ``dout1[6]`` (0.03 pF, slack -0.00).
The balance put the latest clk_core groups at 6.171 ns on the routed wires,
above the 6.0 ns insertion limit, against 6.085 ns predicted. Not traced yet:
how much of the loss from -0.053 ns to -0.454 ns comes from the incremental
route's wires on the core registers' read path and how much from the later
capture clocks.

Test-mode hold stage
--------------------

On the ECO stage's database, in shift mode::

   5_2_hold_before: shift slow hold worst slack -1.154 ns, total negative slack -21.300 ns
   5_2_hold_before: shift fast hold worst slack -0.459 ns, total negative slack -13.370 ns
   5_2_hold: 40 cells resized or added
   5_2_hold_after: shift slow hold worst slack 0.325 ns, total negative slack 0.000 ns
   5_2_hold_after: shift fast hold worst slack 0.043 ns, total negative slack 0.000 ns

80 nets of the changed cells and 195 nets with a wire vertex on a worker
edge inside their own pins were routed again, to 0 violations after one
antenna round. The func figures of the ECO stage are unchanged by this
stage, which times shift mode only.

Second ECO round
----------------

Commit 89d4359 (settings ``TIMING_ECO_tpg_top`` in
``flow/tpg_top/timing_eco.mk``), on the first round's routed database with
its own extraction: no clock balance, no slew repair, the loads of a macro
output over its capacitance limit moved beside the pin, and timing repair
in two passes with a setup margin of 0.25 ns. A first try stopped in the
repair with EST-0104 (inconsistent parasitics state) after it had removed
the antenna diode of ``u_ram3`` ``dout1[6]``; the diode is now moved with
the buffer instead.

Before the first round, the read path ``access_addr[7]`` to
``read_data[6]`` had +0.811 ns (a scratch session on the routed database
and the first round's extraction of it). Its last net, 1,450 um from
``wire2276`` to ``read_data[6]``, carried 66 antenna diodes. The first
round's slew repair put seven buffers on the path, three of them clkbuf_2
and buf_4 on long nets, and its setup repair one more, and the path came out
at -0.454 ns. The single buffer
on ``u_ram3`` ``dout1[6]`` stood 90 um from the pin, with one diode: 26.66
fF of net (5.11 fF of it the pin) and the loads, 29.42 fF in all.

The repair, at ss, after each pass::

   5_2_timing_before: slow setup worst slack -0.454 ns, total negative slack -1.067 ns
   eco: ANTENNA_52 moved beside u_ram3/u_sram/dout1[6]
   eco: wire7629 moved beside u_ram3/u_sram/dout1[6]
   5_2_timing_repaired1: slow setup worst slack 0.081 ns, total negative slack 0.000 ns
   5_2_timing_legalized1: slow setup worst slack 0.081 ns, total negative slack 0.000 ns
   5_2_timing_repaired2: slow setup worst slack 0.250 ns, total negative slack 0.000 ns
   5_2_timing_repaired2: fast hold  worst slack 0.050 ns, total negative slack 0.000 ns

The first pass inserted 7 buffers and 6 hold buffers, resized 29 cells and
cloned one; 65 cells were changed in all, and the largest legalization move
was 19.6 um. The figures after the legalization equal those before it, so
the nets of the moved cells were not estimated again there, and the second
pass worked on the same estimate (not traced further). 136 nets changed
(30 new), and with 195 nets that had a wire vertex on a worker edge inside
their own pins, 331 nets were routed again: 0 violations after the first
call (1 h 16 min), then one antenna round for 2 nets (26 min)::

   eco: 38345 of 38345 untouched nets routed after, 1162 of them with new wires
   eco: 0 router violations, 0 in the routed input
   Design area 2835850 um^2 58% utilization.
   5_2_timing_after: slow setup worst slack -0.134 ns, total negative slack -0.426 ns
   5_2_timing_after: fast hold  worst slack 0.048 ns, total negative slack 0.000 ns
   5_2_timing_after: 2 slew and 0 capacitance misses
   5_2_timing_after: clk_core groups at 5.833 .. 6.171 ns

The capacitance miss is gone and func hold passes. The worst path is still
``access_addr[7]`` to ``read_data[6]`` (-0.134 ns), then the tracker's
write-back decision to RMW 6 (``writeback_row[2]`` of RMW 7 to
``stage_decrement`` and ``stage_write`` of RMW 6, -0.09 and -0.06 ns), which
runs 1,300 um west from the engine to the tracker and back. The two slew
misses are on inputs of the round's new cells: ``clone11556/A`` (0.86 ns)
and ``wire11396/A`` (0.75 ns). Between the repair's estimate and the routed
result the worst path lost 0.38 ns, as in the first round.

Third ECO round
---------------

Commit 89d4359 (settings ``TIMING_ECO2_tpg_top``), on the second round's
routed database: slew and capacitance repair at no margin, then setup with
a margin of 0.4 ns in two passes. The slew repair found one of the two
misses and put one buffer on it. The setup repair inserted 14 buffers,
resized 45 cells, swapped pins on 12 and cloned one; its largest
legalization move was 110.9 um. 67 cells changed, 151 nets (19 new), and
with 178 worker-edge nets 329 nets were routed again, to 0 violations in
one call (1 h) with no antenna round::

   5_2_timing2_repaired1: slow setup worst slack 0.278 ns, total negative slack 0.000 ns
   5_2_timing2_repaired2: slow setup worst slack 0.374 ns, total negative slack 0.000 ns
   5_2_timing2_after: slow setup worst slack -0.189 ns, total negative slack -0.378 ns
   5_2_timing2_after: fast hold  worst slack 0.050 ns, total negative slack 0.000 ns
   5_2_timing2_after: 2 slew and 0 capacitance misses
   5_2_timing2_after: clk_core groups at 5.816 .. 6.152 ns

The worst path is now ``u_ring/base_tag[1]`` to ``u_ram4``'s write and
chip selects (-0.19 ns, -0.04 ns after round 2). Read on both rounds'
databases with their extractions, its last segments run from
``u_ring/wire1219`` (2,467, 911 um) east to ``u_ram4/wire1188`` (3,041,
557 um) and back west through five buffers to ``u_ram4/_1_`` beside the
SRAM (2,070, 492 um). The round put ``rebuffer11585`` between the first
two, and the segment to ``wire1188`` came out 0.22 ns slower. The slew
misses are ``ANTENNA_1011/DIODE`` and
``u_ring/g_sram[5].u_rmw/writeback_row[6]/SCD`` (0.53 ns each). The round is
no better than the second, so the hold stage and the final views keep
reading the second round's database (``make top-timing-eco2`` builds the
third).

Across the three rounds the routed result came out 0.38 to 0.56 ns worse
than the repair's estimate on the worst path. What differs between the two
is not traced: the new nets are estimated from placement with the fitted
wire values, and the nets of cells that legalization moved are not
estimated again before the next pass (the figures before and after
legalization are equal). The detour through ``wire1188`` was placed before
any ECO round and no round moved it.

A scratch session on the second round's routed database (commit b14e4fa)
repeated a setup repair at 0.4 ns margin, legalized the 57 changed cells (44
moved), and then estimated the 116 nets of those cells again one by one
(``est::estimate_parasitic_net``). The worst slack stood at +0.206 ns after
the repair, after the legalization and after the new estimates, so the
legalization moves alone do not explain the gap; whether that command
replaced the nets' parasitics was not checked.

Test-mode hold stage and final views after round 2
--------------------------------------------------

The hold stage read ``5_2_timing.odb``. In shift mode it took hold from
-1.154 ns at ss and -0.459 ns at ff to +0.350 and +0.050 ns with 24 cells,
and routed 48 nets of the changed cells and 178 worker-edge nets again. It
wrote its database and reports and then stopped with an error ("invalid
command name"), because its script, ``flow/tpg_top/test_hold.tcl``, was
edited while it ran (the input name became ``HOLD_INPUT``). Fill, final,
GDS and abstract followed with that database (``HOLD_INPUT_tpg_top`` set to
``5_2_timing`` and the hold stamp taken as old). The sign-off of those files
is ``tpg_top-signoff-7``, and ``tpg_top-route-13-eco2-routed.png`` is their
layout (met1 to met5).

The hold stage, fill, final, GDS and abstract were then run again with the
committed flow of commit b0310e1 (``make top-views``, the two ECO rounds
taken as old), and ended without error. The hold database, the final
netlist and the final DEF are byte for byte those that were signed off; the
slow SPEF differs in its date line, and the GDS has the same size and
differs in 2,058 bytes (its date records were not separated out).

Clock round
-----------

Flat timing of the files of ``tpg_top-signoff-7`` put clk_core insertion at
5.828 to 6.340 ns at ss (latest in ``u_part3``) and boundary skew at -0.284,
-0.347, -0.273 and -0.429 ns for ``u_part0`` to ``u_part3``. Every worst pair
runs from a partition register to a top register that is earlier. The
partitions' registers lay 1.97 to 2.18 ns behind their clock pins, against
the 1.911 ns of the slow view that the clock tree stage and the balance
count, so each partition was balanced late. Its pairs across the boundary
spread as follows (ns, signed capture minus launch):

==========  =======================  =======================  ===============
 partition   partition to top         top to partition         advance chosen
==========  =======================  =======================  ===============
 u_part0     -0.284 .. +0.127         -0.048 .. +0.134         0.08
 u_part1     -0.347 .. +0.063         +0.016 .. +0.198         0.14
 u_part2     -0.273 .. +0.143         -0.063 .. +0.119         0.065
 u_part3     -0.429 .. -0.041         +0.120 .. +0.302         0.23
==========  =======================  =======================  ===============

The advance is the figure that centres both ranges. A scratch session on
the second round's routed database and extraction replaced each delay cell
of each partition branch in turn with faster clock buffers. One step from
clkbuf_1 to clkbuf_2 gained 0.06 to 0.08 ns at best, and larger cells less
or nothing, so ``u_part1`` and ``u_part3`` also need a removal. The round
(commit d3759a5, settings ``CLOCK_ECO_tpg_top``) resizes
``clock_balance_delay11160`` and ``clk_core_delay9479`` to clkbuf_2,
removes ``clk_core_delay9349`` and ``clock_balance_delay11365``, and
resizes ``clk_core_delay9507`` to clkbuf_2. On the placement estimate
these moved the partition groups by -0.077, -0.146, -0.059 and -0.259 ns
and no other group.

The first run of the round also repaired slew and capacitance at 10%
margin for the two slew misses of round 2 on net11397. That repair put a
buf_16 (``wire11580``) at x 914 um ahead of both loads. Routed (213 nets,
0 violations at iteration 6) and extracted, ``clone11556/A`` stayed at
0.501 ns, and ``read_data[15]``, whose path runs through ``wire11396``, went
from +0.013 to -0.119 ns (setup -0.134 ns, TNS -0.550 ns). That run was
stopped in the hold stage that followed.

The second run (commit 98d5fb8) makes no slew or setup repair. A buf_8
(``eco_buffer11581``) beside ``wire11396`` drives ``clone11556``, whose
output no setup check times, so net11397 ends at ``wire11396``. Hold repair
put in one buffer. 5 cells were changed and 11 nets (2 new). With 178
worker-edge nets, 189 nets were routed again, to 0 violations at iteration 5,
and two antenna rounds of one net each followed, about 27 minutes for the
whole stage::

   5_2_clock_after: slow setup worst slack -0.134 ns, total negative slack -0.429 ns
   5_2_clock_after: fast hold  worst slack 0.050 ns, total negative slack 0.000 ns
   5_2_clock_after: 0 slew and 0 capacitance misses
   5_2_clock_after: clk_core groups at 5.817 .. 6.171 ns

Test-mode hold stage and final views after the clock round
----------------------------------------------------------

The hold stage read ``5_2_clock.odb``. It took shift hold from -1.154 ns
at ss and -0.459 ns at ff to +0.350 and +0.050 ns with 23 cells, and routed
46 nets of the changed cells and 175 worker-edge nets again. Fill, final,
GDS and abstract followed (``make top-views``, the first two ECO rounds
taken as old). The final design area is 2,836,114 um2 (58%). The final
netlist holds 40,300 instances: 40,287 standard cells (2,559 of them
antenna diodes), the four partitions, the eight SRAMs and the PLL. The
sign-off of these files is ``tpg_top-signoff-8``, and
``tpg_top-route-13-clock-routed.png`` is their layout (met1 to met5).

Flat timing of both levels on these files (``make check-flat-timing``):

=============================  ======================  ======================
 figure (func, ss)              after round 2           after the clock round
=============================  ======================  ======================
 setup                          -0.134 ns               -0.134 ns
 clk_core insertion             5.828 .. 6.340 ns       5.828 .. 6.178 ns
 latest register                u_part3                 u_ring RMW 5 capture
 partitions' registers          5.941 .. 6.340 ns       5.877 .. 6.090 ns
 boundary skew                  0.273 .. 0.429 ns       0.201 .. 0.219 ns
=============================  ======================  ======================

Still open
----------

- Setup in func at ss: -0.134 ns on the core registers' read path
  (``access_addr[7]`` to ``read_data[6]``) and on the tracker's write-back
  decision to RMW 6 and 7, all top paths that the clock round does not
  reach.
- clk_core insertion: the top's own latest group (RMW 5's capture flops)
  at 6.178 ns against the 6.0 ns limit.
