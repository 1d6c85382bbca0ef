..
   ---------------------------------------------------------------------------
   tpg_top-route-6.rst
   First route of the 3,880 x 1,275 um outline
   ---------------------------------------------------------------------------

===============================================================
tpg_top-route-6: the new outline routed to GDS
===============================================================

Settings
--------

Commit 139d4d4: the settings of ``tpg_top-grt-6`` with the top's own global
route stage (``flow/tpg_top/grt.tcl``), which runs the common stage without
its last electrical repair and incremental route; the ECO stage repairs on
the extracted wires instead. Synthesis, floorplan, placement and clock tree
are those of ``tpg_top-grt-6`` (their stamps were unchanged), and the run
started at global route. ``make top-views`` at 8 threads, the router at 12.

Global route
------------

The first route had no overflow after 11 extra iterations. Its electrical
repair resized 2,758 cells and put in 656 buffers; the timing repair put in
37 buffers and 15 hold buffers. The antenna repair found 1,766 nets over the
ratio with its 50% margin and put in 2,310 diodes over five rounds, leaving
5. The stage ended::

   5_1_grt: slow setup worst slack -0.237 ns, total negative slack -0.887 ns
   5_1_grt: fast hold  worst slack 0.000 ns, total negative slack 0.000 ns
   checks: constraints, macros and supplies clean

The same figures as the scratch run of ``tpg_top-grt-6`` that left the
repair out.

Detailed route
--------------

The router converged on every call, without an iteration bound. The first
call went from 42,814 violations after iteration 0 to 0 after iteration 16.
The routed wires then broke the antenna ratio on 204 nets, and the three
antenna rounds put in 326, 17 and 6 diodes, each followed by a router call
that converged (after iterations 16, 9 and 4), which left no net over the
ratio. The stage took 1 h 46 min: 3,300,291 um of wire and 290,785 vias.
No violation gathered in the junctions, which held 543 of the 551 left by
``tpg_top-route-5``.

ECO stage
---------

On the routed wires, extracted, the top read setup -1.051 ns at ss (TNS
-24.42 ns), hold +0.101 ns at ss and -0.025 ns at ff, 449 slew and 2
capacitance misses. The ECO stage resized 128 cells and put in 54 buffers
for slew and capacitance, repaired setup (46 buffers, 184 cells resized, 2
cloned) and hold (19 buffers), and its own estimate after the repair was
setup -0.252 ns and hold +0.050 ns at ff. It then routed 975 nets again
(902 changed, 121 new, and 73 with a wire point on a router worker's edge)
in a session of its own, with one antenna round; the router converged, and
every one of the 33,922 untouched nets kept a route, 2,865 of them with new
wires. Extracted again, the result was worse than the estimate::

   5_2_eco_after: slow setup worst slack -1.031 ns, total negative slack -44.466 ns
   5_2_eco_after: fast hold  worst slack 0.041 ns, total negative slack 0.000 ns
   5_2_eco_after: 72 slew and 3 capacitance misses

The repair's gain was lost in the new route: the router took 14,712
violations at its first iteration on the changed nets and their
neighbours, and the repaired nets came back longer than the stage's
estimate of them.

Final
-----

Fill, final database, GDS and both timing views ran without error. The
final report: setup -1.031 ns at ss (TNS -44.47 ns), hold +0.287 ns at ss
and +0.041 ns at ff, 2,789,035 um2 (57%), 281,198 fillers.

The routed top, met1 to met5, drawn from its GDS by
``scripts/layout_png.py``:

.. image:: tpg_top-routed.png

Cause of the setup miss
-----------------------

The worst path runs from ``u_ring/u_tracker/lane_half`` through the
tracker's buffered fan-out to ``u_ring/g_sram[0].u_rmw/stage_decrement``
at the west end: 12.78 ns of data against a capture clock 0.67 ns earlier
than the launch clock (4.68 ns against 5.35 ns at ss), where the clock tree
stage had balanced the two within 0.21 ns on placement estimates. Flat
timing on the final files (``make check-flat-timing``) shows the same
shift at every boundary: the partitions' registers now reach up to 0.818
ns from the top registers that they talk to at ss (u_part2), against
0.209 ns after the clock tree stage, and clk_core reaches its sinks from
5.079 to 5.983 ns. The long branches of the tree, routed on met3 to met5,
came out faster than the placement estimate with which the stage balanced
them, so the tree has to be balanced on routed clock wires, or the ECO
stage has to move the balance, before the setup and boundary-skew limits
can be met.

A scratch session on the final database measured the mean arrival at ss
of each of the tree's 80 groups (40 clock gates' registers, 28 taps, 8
SRAMs, 4 partitions with their 1.911 ns) twice: on the placement estimate
with which the stage balanced, and on the extracted SPEF. The groups lay
within 5.1 to 5.86 ns on the estimate; extracted, each arrived earlier by
0.03 to 0.52 ns (one tap 0.07 ns later), and the shift grows towards the
east end of the trunk: u_ram5 to u_ram7 and the engines and taps beside
them by 0.38 to 0.52 ns, u_ram0, u_ram1 and u_part0 to u_part2 by 0.05 to
0.20 ns. The clock nets were routed mostly on met3 (the trunk 9.8 of its
11.1 mm, the branch nets 188 of 226 mm, read from the final DEF), the layer
that the platform's estimate assumes for clock wires, so the layer does not
explain the shift. The four long trunk nets carry 218, 228, 242 and 239 fF
on the estimate against 142, 178, 218 and 182 fF extracted, with 0.34 to
0.38 ns of slew against 0.24 to 0.34 ns: the estimate's capacitance per
unit length overstates the trunk's load, and so each trunk stage's delay,
which adds up towards the east end. Balancing after the clock nets are
routed globally, or on extracted clock wires in the ECO stage, is the fix
to try.

Clock pin slew at tt: trials on the same placement
--------------------------------------------------

The clock tree stage leaves 65 clock pins over 150 ps at tt. Scratch runs of
the stage from the placed database of ``tpg_top-grt-6`` (2 or 4 threads, not
committed) tried the changes below. The first split gave every clock gate
a buffer beside it; the others give one only where the gate's last branch
segment is longer than a clock buffer drives within 0.206 ns at ss (0.135
ns at tt), 514 um. They differ in how they treat the leaves. Figures at ss
are the stage's own, on placement estimates.

=========================================  =========  ===========  ==========  ===========  =========
 leaves                                    pins over  insertion    skew (ns)   boundary     kept
                                           at tt      max (ns)                 skew (ns)
=========================================  =========  ===========  ==========  ===========  =========
 committed stage (tpg_top-grt-6)           65         5.557        0.252       0.209        yes
 gate buffers only                         65         5.792        0.324       0.250        no
 leaves split with a new buffer level      0          6.416        0.675       0.440        no
 leaves split by copies of their buffer    0          6.234        0.487       0.212        no
 gated registers under square taps         1          6.202        0.968       0.555        no
 gate copies, REF buffer, 3 passes         0          5.789        0.363       0.299        not yet
=========================================  =========  ===========  ==========  ===========  =========

The tree builder's sink clustering settings (size 6, diameter 120 um) gave
the same tree as the committed ones, and ``configure_cts_characterization
-max_slew`` changed nothing. The last row copies a clock gate, on the same
clock, enable and test enable, for each group of its registers within about
270 um, so that no gated tree spans more than that; it clears every clock
pin at tt, u_pll/REF included, and keeps the insertion under the cap, but
its branches still end 0.27 ns apart after padding and u_part3's boundary
skew is 0.299 ns. Raising the padding target to the latest branch after
each pass did not converge (insertion 6.153 ns). Since the routed tree's
balance moved by up to 0.6 ns anyway, the next clock tree stage is to
balance on routed clock wires; the gate copies are its candidate for the
leaves.
