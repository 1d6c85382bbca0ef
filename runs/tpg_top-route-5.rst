..
   ---------------------------------------------------------------------------
   tpg_top-route-5.rst
   First routed top with bounded router calls
   ---------------------------------------------------------------------------

================================================
tpg_top-route-5: bounded route to a database
================================================

Settings
--------

Commits a48ace5 to 03a83a7 on the settings of ``tpg_top-route-4``. Each
call of the detailed router at the top ends after its iteration 13 (the
option ``-droute_end_iter 13`` runs iterations 0 to 13) and keeps the
violations that are left, and the route stage gets one antenna round
(a48ace5). The fill stage's router calls were bounded to three iterations
(c05cc70), but the fill stage lost its repairs and its router calls (below,
cbb6e8f), and it renames the nets that share a clock buffer's name
(03a83a7). ``make top-views`` started from the global route of
``tpg_top-route-4``, whose stages before routing were unchanged, at 8
threads and 12 for the router.

The partition's route stage script had changed since ``tpg_part-signoff-5``,
so the same make built the partition again from its global route (8
threads, beside the top's first router iterations). Its routed, filled and
final databases, netlist, DEF, abstract LEF and the three Liberty views are
identical by SHA-256 to those of ``tpg_part-signoff-5``. The top was run
with the partition's abstract and GDS taken as they were (``make -o``). The
partition's GDS was then streamed again from the same final database; it
differs from the earlier one only in the date fields of its 101 library and
structure records.

Detailed route
--------------

The router repeated ``tpg_top-route-4`` exactly to iteration 12 (301
violations) and ended after iteration 13 at 293, 1 h 45 min after it
started. The routed wires broke the antenna ratio on 197 nets (208 pins).
The antenna round put 265 diodes on them and routed again:

=============  ==============  ==============
 iteration      first call      antenna round
=============  ==============  ==============
 0              47,712          9,764
 1              28,055          4,767
 2              26,463          4,276
 3              7,613           2,104
 4              3,989           1,786
 5              2,579           1,612
 6              2,043           1,475
 7              1,760           1,371
 8              1,629           1,320
 9              1,135           1,262
 10             529             798
 11             316             602
 12             301             567
 13             293             551
=============  ==============  ==============

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 551.
   Viol/Layer        met1   met2   met3
   Metal Spacing       38     79     13
   Short              173    226     22
   [INFO DRT-0267] cpu time = 00:17:30, elapsed time = 00:17:25
   [INFO ANT-0002] Found 19 net violations.
   [INFO ANT-0001] Found 24 pin violations.
   Design area 2689853 um^2 60% utilization.

The antenna round took 1 h 27 min, and its last iteration ran on one
thread for 17 minutes. The stage's DRC report places 514 of the 551
violations in one 200 x 200 um window (x 600 to 800 um, y 300 to 500 um),
where the east edge of ``u_ram0`` (x = 639 um), the west edge of
``u_part0`` (x = 699 um), the channel above the partition row and the mouth
of the lower stack channel meet. The cells there fill only 19% of the
window (7,756 um2 of standard cells, mostly the ring's RMW engine 0 and the
core registers), so the violations come from the wires that cross it: the
nets named most often are the partitions' ``cor_energy`` buses, nets of
``u_ring/g_sram[0].u_rmw`` and wire buffers that global route's repair put
on long nets through the gap. The same window held 184 of the 293
violations after the first call. Over a slightly wider window (x 550 to
850 um, y 300 to 550 um) the counts are 543 of 551 and 288 of 293. The
global route had no overflow there,
so its capacity model allows more wire through the 60 um gap between the
SRAM and the partition than the router can place. This window is also
where the late iterations spend their time on one worker.

Fill stage
----------

The common fill stage found the routed wires over the slew and capacitance
limits on extracted parasitics and repaired them:

.. code-block:: text

   [INFO RSZ-0034] Found 263 slew violations.
   [INFO RSZ-0036] Found 14 capacitance violations.
   [INFO RSZ-0039] Resized 147 instances.
   [INFO RSZ-0038] Inserted 37 buffers in 161 nets.
   5_3_fill: 184 cells resized or added on routed wires
   [ERROR DRT-1231] Pin u_ring/u_release/ready\[145\]$_DFF_PN0_/RESET_B does not have access point

The router's incremental call for the changed nets stopped in its first
iteration on a pin of a flop that the repair had not changed. The stage
then got a retry (commit 67d50f0) that took the wires off that
flop's nets, routed them globally again and called the router once more.
That call started from a full route (48,050 violations after iteration 0,
against 47,712 in the route stage), so the failed call had dropped the
routed wires from the session, and with three iterations it could only end
far from clean. It was stopped after its first iteration. The top's fill
stage now places fillers only (commit cbb6e8f), and the electrical and timing repairs on
routed wires are left out until the router can take their changes, by a
call in a session of its own on a saved database or by another cure of the
pin access. The slew, capacitance and setup misses that they would have
repaired are in the sign-off figures below.

Final database and GDS
----------------------

The clock tree stage gives each trunk, branch and delay buffer and its
output net the same name. The sign-off's netlist read stopped on the first
of them (``Cannot add cell `\clk_core_branch8080' because a signal with the
same name was already created``), so the fill stage now renames the 275
nets that share an instance's name, appending ``_net``, and the final
database, GDS and views were written again from it. The flow's own report
of the final database:

.. code-block:: text

   6_final: slow setup worst slack -1.880 ns, total negative slack -47.430 ns
   6_final: fast setup worst slack 4.647 ns, total negative slack 0.000 ns
   6_final: slow hold  worst slack -0.439 ns, total negative slack -3.183 ns
   6_final: fast hold  worst slack -0.105 ns, total negative slack -0.151 ns
   Design area 2689853 um^2 60% utilization.

Before the renaming the same database read -1.551 ns of setup and -0.189 ns
of hold at ff. Only the net names differ between the two, and why the
extracted timing moved with them was not traced.

The routed top is shown below (met1 to met5, drawn from the GDS by
``scripts/layout_png.py``).

.. image:: tpg_top-routed.png

The sign-off of this layout and the project's own checks are recorded in
``tpg_top-signoff-2``.

Not done
--------

- Detailed route to zero violations: the junction between ``u_ram0`` and
  ``u_part0`` needs room for the wires that cross it, for example a wider
  gap between the SRAM and the partition or a lower global-route capacity
  there, so that the global route moves wires out of it. Neither was tried.
- Electrical and timing repair on routed wires: the router must take the
  changed nets without stopping in pin access, in a session that can start
  again from a saved database.
- The clock tree stage's names: buffers and nets should be named apart in
  that stage, not renamed afterwards.
