..
   ---------------------------------------------------------------------------
   runs.rst
   Table of implementation runs
   ---------------------------------------------------------------------------

===========
Run table
===========

Every run that decided something is listed below, failed ones too, with a
record of its own in this folder. Timing is at ss (1.60 V, 100 C) with 5% OCV
and 0.4 ns of setup uncertainty for setup, and at ff for hold, against the
13.333 ns core clock. Figures before the clock tree use ideal clocks and
placement parasitics. Figures of the top rest on the partition abstract and
the SRAM's typical-only Liberty, so they are estimates. Area is the flow's
design area (cells and macros) with its utilization.

The runs are listed in the following table.

.. csv-table::
   :header: run, level, stage, WNS (ns), TNS (ns), hold (ns), overflow, "area (um2), util", result

   tpg_part-synth-1, part, synthesis, n/a, n/a, n/a, n/a, "83,948 (cells)",
   tpg_part-place-1, part, placement, +0.573, 0.000, -0.065, n/a, "100,988, 56%",
   tpg_part-cts-1, part, clock tree, +0.499, 0.000, +0.065, n/a, "109,406, 60%",
   tpg_part-grt-1, part, global rt., +0.146, 0.000, +0.077, 0, "110,388, 61%",
   tpg_part-route-1, part, det. route, , , , , "110,388, 61%", "stopped at 7,153 router violations after 3 iterations"
   tpg_part-grt-2, part, global rt., , , , , n/a, failed (GRT-0183 on a clock net's rule)
   tpg_part-grt-3, part, global rt., +0.121, 0.000, +0.076, 0, "111,185, 61%",
   tpg_part-route-2, part, det. route, +0.258, 0.000, +0.063, 0, "111,323, 61%",
   tpg_part-fill-1, part, fill, , , , , n/a, failed (DRT-1010 after extraction in one session)
   tpg_part-fill-2, part, GDS, +0.257, 0.000, +0.063, 0, "111,358, 61%",
   tpg_part-signoff-3, part, sign-off, +0.257, 0.000, +0.053, 0, "108,339 (cells)",
   tpg_part-signoff-4, part, sign-off, +0.068, 0.000, +0.041, 0, "108,405 (cells)",
   tpg_part-signoff-5, part, sign-off, +0.159, 0.000, +0.057, 0, "107,920 (cells)",
   tpg_part-signoff-6, part, sign-off, +0.159, 0.000, +0.057, 0, "107,920 (cells)", "SIGNOFF PASS on the GDS streamed again in tpg_top-route-5"
   tpg_part-signoff-7, part, sign-off, +0.539, 0.000, +0.101, 0, "108,354 (cells), 54%", "SIGNOFF PASS at 610 x 345.44 um, front end spread"
   tpg_part-signoff-8, part, sign-off, +0.539, 0.000, +0.101, 0, "108,354 (cells), 54%", "SIGNOFF PASS, rebuilt from synthesis in an empty build folder"
   tpg_top-place-1, top, placement, -4.391, -1580.7, -0.503, n/a, not recorded,
   tpg_top-place-2, top, placement, -5.459, -1666.9, -0.499, n/a, "2,597,447, 63%",
   tpg_top-place-3, top, placement, -1.860, -242.6, -0.512, n/a, "2,599,088, 63%",
   tpg_top-place-4, top, placement, -3.496, -525.5, -0.528, n/a, "2,602,002, 63%",
   tpg_top-place-5, top, placement, , , , , n/a, failed (GPL-0305 in the region)
   tpg_top-place-6, top, placement, -3.668, -749.8, -0.497, n/a, "2,606,116, 64%",
   tpg_top-place-7, top, placement, -11.799, -1142.2, -0.531, n/a, "2,617,391, 64%",
   tpg_top-place-8, top, placement, , , , , n/a, "failed (DPL-0036, 86 cells)"
   tpg_top-place-9, top, placement, -8.346, -1138.7, -0.527, n/a, "2,618,829, 64%",
   tpg_top-place-9 (ABC), top, placement, -2.602, -344.0, -0.496, n/a, "2,609,231, 64%",
   tpg_top-place-10, top, placement, -1.073, -47.6, -0.502, n/a, "2,608,622, 64%",
   tpg_top-cts-1, top, clock tree, +0.110, 0.000, -0.011, n/a, "2,626,623, 64%",
   tpg_top-grt-1, top, global rt., , , , "9,748", n/a, failed with congestion
   tpg_top-grt-2, top, global rt., , , , "47,612", n/a, failed with congestion
   tpg_top-place-11, top, placement, +0.116, 0.000, -0.739, n/a, "2,609,416, 64%",
   tpg_top-grt-3, top, global rt., , , , "9,306", n/a, "short routes of place-11, -12, -13"
   tpg_top-place-12, top, placement, -0.149, -0.287, -0.737, "1,424", "2,613,075, 64%",
   tpg_top-place-13, top, placement, +0.109, 0.000, -0.749, 363, "2,612,392, 64%",
   tpg_top-grt-4, top, global rt., , , , 91, "2,632,687, 64%", failed with congestion
   tpg_top-place-14, top, placement, +0.036, 0.000, -0.748, "1,788", not recorded,
   tpg_top-grt-5, top, global rt., , , , 164, not recorded, failed with congestion
   tpg_top-place-15, top, placement, +0.081, 0.000, -0.734, 74, not recorded,
   tpg_top-place-16, top, placement, +0.022, 0.000, -0.734, n/a, "2,615,734, 64%",
   tpg_top-route-1, top, clock tree, -0.041, -0.050, +0.045, n/a, "2,637,579, 64%",
   tpg_top-route-1, top, global rt., -1.442, -27.848, +0.043, 0, "2,663,808, 65%",
   tpg_top-route-1, top, det. route, , , , , "2,663,808, 65%", "stopped at 88,133 router violations after 2 iterations"
   tpg_top-signoff-1, top, sign-off, , , , , n/a, no final database; gatesim registers run failed
   tpg_top-place-17, top, placement, +0.035, 0.000, -0.714, n/a, "2,631,444, 64%",
   tpg_top-route-2, top, global rt., , , , 326, n/a, "failed with congestion: first try, with a quarter of met1 and a tenth of met2 kept"
   tpg_top-route-2, top, clock tree, -0.264, -0.525, +0.046, n/a, "2,654,279, 65%",
   tpg_top-route-2, top, global rt., -0.469, -4.189, -0.173, 0, "2,683,062, 65%",
   tpg_top-route-2, top, det. route, , , , , "2,683,062, 65%", "stopped at 1,315 router violations, 12 iterations"
   tpg_top-place-18, top, global rt., -0.510, -5.605, -0.050, 0, "2,683,552, 60%",
   tpg_top-place-18, top, det. route, , , , , "2,683,552, 60%", "stopped at 6,821 router violations, 4 iterations"
   tpg_top-route-3, top, placement, +0.051, 0.000, -0.712, n/a, "2,637,073, 59%",
   tpg_top-route-3, top, clock tree, -0.214, -0.459, +0.044, n/a, "2,658,971, 60%",
   tpg_top-route-3, top, global rt., -0.510, -5.605, -0.050, 0, "2,683,552, 60%",
   tpg_top-route-3, top, det. route, , , , , "2,683,552, 60%", 10 router violations after 64 iterations; stopped in antenna round 1
   tpg_top-route-4, top, placement, +0.079, 0.000, -0.715, n/a, "2,637,227, 59%",
   tpg_top-route-4, top, clock tree, +0.042, 0.000, +0.032, n/a, "2,659,255, 60%",
   tpg_top-route-4, top, global rt., -1.245, -8.980, +0.026, 0, "2,689,190, 60%",
   tpg_top-route-4, top, det. route, , , , , "2,689,190, 60%", "stopped at 301 router violations, 13 iterations"
   tpg_top-route-5, top, det. route, , , , , "2,689,853, 60%", "551 router violations after 14 iterations and one antenna round, 19 antenna nets"
   tpg_top-route-5, top, final, -1.880, -47.430, -0.105, , "2,689,853, 60%", fill without the repairs on routed wires
   tpg_top-signoff-2, top, sign-off, -1.884, -47.73, -0.105, , "356,806 (cells), 60%", "SIGNOFF FAIL: routing, drc, lvs, antenna, slack, electrical, clocks open"
   tpg_top-grt-5, top, placement, -0.006, -0.006, -0.770, n/a, "2,722,206, 55%", "3,880 x 1,275 um, 100 um junctions, engines in 48 um bands"
   tpg_top-grt-5, top, clock tree, +0.041, 0.000, +0.043, n/a, "2,744,887, 56%", "insertion 5.674 ns, skew 0.394 ns at ss"
   tpg_top-grt-5, top, global rt., , , , , n/a, "failed: GRT-0232 in the incremental route after repair; the engine bands overflowed"
   tpg_top-grt-6, top, placement, +0.042, 0.000, -0.761, n/a, "2,740,536, 56%", "engines placed by the placer, no junction capacity cut"
   tpg_top-grt-6, top, clock tree, +0.081, 0.000, +0.040, n/a, , "insertion 5.557 ns, skew 0.252 ns, boundary skew 0.209 ns at ss"
   tpg_top-grt-6, top, global rt., -0.219, -0.8, +0.050, 0, , "failed: GRT-0116 in the last incremental route, cause not found"
   tpg_top-route-6, top, global rt., -0.237, -0.887, 0.000, 0, , "top stage without its last electrical repair, 2,310 diodes"
   tpg_top-route-6, top, det. route, -1.051, -24.422, -0.025, , , "0 router violations after 16 iterations and three antenna rounds, no net over the antenna ratio"
   tpg_top-route-6, top, ECO, -1.031, -44.466, +0.041, , , "estimate after repair -0.252 ns; 975 nets routed again, converged"
   tpg_top-route-6, top, final, -1.031, -44.466, +0.041, , "2,789,035, 57%", "GDS and views written"
   tpg_top-signoff-3, top, sign-off, -1.038, -45.5, -0.110, , "353,260 (cells), 57%", "SIGNOFF FAIL: slack, electrical, clocks, goals and record open; routing, antenna, DRC and LVS clean"
   tpg_top-route-7, top, clock tree, +0.058, 0.000, +0.037, n/a, "2,770,481, 56%", "gate copies, REF buffer; insertion 5.789 ns, skew 0.363 ns, 0 clock pins over 150 ps at tt"
   tpg_top-route-7, top, global rt., -0.224, -0.741, +0.017, 0, "2,793,792, 57%", "2,455 diodes"
   tpg_top-route-7, top, det. route, , , , , , "stopped unconverged: 20 router violations after 43 iterations, gathered beside a trunk hub"
   tpg_top-route-8, top, clock tree, +0.012, 0.000, +0.034, n/a, "2,769,977, 56%", "delay cells at the branch ends; insertion 5.711 ns, skew 0.275 ns, 0 clock pins over 150 ps at tt"
   tpg_top-route-8, top, global rt., -0.073, -0.251, -0.031, 0, "2,796,092, 57%", "3,696 diodes, 1,146 of them on 57 clock nets"
   tpg_top-route-8, top, det. route, -1.065, -45.877, -0.007, , "2,796,993, 57%", "0 router violations after 18 iterations and two antenna rounds, no net over the antenna ratio"
   tpg_top-route-8, top, ECO, , , , , , "balance on extracted wires, 281 delay cells; estimate after repair -0.215 ns; route of 3,351 nets stopped at 1,582 violations after 9 iterations"
   tpg_top-route-9, top, clock tree, +0.014, 0.000, +0.034, n/a, "2,771,186, 56%", "receivers at 53 padded branch ends; insertion 5.711 ns, skew 0.308 ns, 0 clock pins over 150 ps at tt"
   tpg_top-route-9, top, global rt., -0.061, -0.983, +0.041, 0, "2,818,357, 57%", "nets over 400 um split in the first electrical repair; 1,714 diodes"
   tpg_top-route-9, top, det. route, , , , , , "stopped unconverged: 3 router violations after 52 iterations, iterations of 20 to 30 minutes in the tail"
   tpg_top-route-10, top, clock tree, +0.015, 0.000, +0.023, n/a, "2,771,324, 56%", "delay cells beside the gate copies, none left at the middle hub; insertion 5.752 ns, skew 0.335 ns, 0 clock pins over 150 ps at tt"
   tpg_top-route-10, top, global rt., -1.101, -46.382, +0.019, 0, "2,806,491, 57%", "slow wire values fitted to extraction, no 400 um limit; 2,043 diodes"
   tpg_top-route-10, top, det. route, -1.005, -19.489, -0.020, , "2,807,246, 57%", "0 router violations after 14 iterations and three antenna rounds; 49 slew misses"
   tpg_top-route-10, top, ECO, -1.313, -69.848, +0.023, , "2,812,052, 57%", "236 balance cells, 814 cells changed, 1,721 nets routed again to 0 violations; repaired estimate -0.159 ns; clk_core groups 5.767 to 6.221 ns; fill stopped"
   tpg_top-route-10, top, final, -1.313, -69.848, +0.023, , "2,812,052, 57%", "fill, final and views of the ECO database above"
   tpg_top-signoff-4, top, sign-off, -1.323, -70.54, -1.160, , "376,278 (cells), 57%", "SIGNOFF FAIL: clocks (pending row only); slack, electrical, goals, record open; removal in shift and capture from the reset pins"
   tpg_top-hold-1, top, test hold, -1.313, -69.949, +0.028, , "2,812,325, 57%", "27 hold buffers in shift mode on tpg_top-route-10's ECO database: shift hold +0.254 ns at ss, +0.051 ns at ff"
   tpg_top-signoff-5, top, sign-off, -1.323, -70.64, +0.046, , "376,551 (cells), 57%", "SIGNOFF FAIL: clocks (pending row only, removed since); slack and electrical open on setup in func at ss and 29 slew, 1 capacitance misses; goals, record open; routing, antenna, DRC and LVS clean"
   tpg_top-route-11, top, clock tree, -1.664, -28.513, +0.029, n/a, "2,770,818, 56%", "860 synthesis buffers removed at the floorplan; 22 clock pins over 150 ps at tt"
   tpg_top-route-11, top, global rt., , , , 0, , "stopped in the first timing repair at -1.081 ns (TNS -63.7 ns), no better than tpg_top-route-10"
   tpg_top-eco-2, top, ECO, -2.210, -219.639, +0.027, , "2,818,973, 57%", "placement estimate fitted to extraction: repaired estimate -1.755 ns, 1,704 cells changed, 3,057 nets routed again; reverted"
   tpg_top-route-12, top, synthesis, n/a, n/a, n/a, n/a, "23,824 (cells)", "one lane_half flop per tracker lane (7e9b680)"
   tpg_top-route-12, top, placement, +0.152, 0.000, n/a, n/a, "2,735,505, 56%", "chain 8 of 2,992 flops"
   tpg_top-route-12, top, clock tree, -0.741, -9.312, +0.039, n/a, "2,765,230, 56%", "trg_ready to the FIFO's gate copies; insertion 5.727 ns, skew 0.297 ns, 0 clock pins over 150 ps at tt"
   tpg_top-route-12, top, global rt., +0.002, 0.000, +0.041, 0, "2,796,992, 57%", "repair from -2.412 ns on the fitted values; 1,575 diodes"
   tpg_top-route-12, top, det. route, -0.175, -0.18, n/a, , , "not converged: 17 violations from iteration 27 to 41 (stopped), then 20 after two retries, all in one window beside the middle clock hub; timing from a scratch extraction of the unconverged database, func only"
   tpg_top-route-13, top, synthesis, n/a, n/a, n/a, n/a, "25,570 (cells)", "overtaken rows and the register port's settling edges (d04ce4e)"
   tpg_top-route-13, top, placement, -0.032, -0.032, n/a, n/a, "2,765,319, 56%", "chain 8 of 3,248 flops"
   tpg_top-route-13, top, clock tree, -0.499, -3.787, +0.040, n/a, "2,795,611, 57%", "insertion 5.722 ns, skew 0.290 ns, 0 clock pins over 150 ps at tt"
   tpg_top-route-13, top, global rt., -0.019, -0.038, +0.048, 0, "2,830,785, 58%", "repair from -4.210 ns; base_tag to u_ram4's write enable; 2,197 diodes"
   tpg_top-route-13, top, det. route, , , , 0, "2,831,574, 58%", "0 violations after 16 iterations and three antenna rounds, no retry"
   tpg_top-route-13, top, ECO, , , , , , "stopped in the incremental route's second iteration (DRT-1231 on a wire vertex at an edge of the workers offset by 2 cells)"
   tpg_top-route-13, top, ECO, -0.454, -1.067, -0.020, , "2,835,445, 58%", "247 balance cells, 640 cells changed, 1,569 nets routed again to 0 violations; repaired estimate -0.053 ns; clk_core groups 5.831 to 6.171 ns"
   tpg_top-route-13, top, test hold, -0.454, -1.067, -0.020, , , "func figures of the ECO stage; shift hold from -1.154 ns at ss and -0.459 ns at ff to +0.325 and +0.043 ns, 40 cells, 275 nets routed again to 0 violations"
   tpg_top-signoff-6, top, sign-off, -0.456, -1.093, , , , "SIGNOFF FAIL on two stale pending rows (removed); open: setup (11 endpoints), one capacitance miss, record; hold and removal pass everywhere"
   tpg_top-route-13, top, ECO round 2, -0.134, -0.426, +0.048, , "2,835,850, 58%", "on the first round's routed database (89d4359): 65 cells changed, 331 nets routed again to 0 violations; repaired estimate +0.250 ns; capacitance miss gone; 2 slew misses on new cells"
   tpg_top-route-13, top, test hold, -0.134, -0.426, +0.048, , , "on ECO round 2: shift hold +0.350 ns at ss, +0.050 ns at ff; ended in error after its database and reports, its script having been edited while it ran; run again at b0310e1 without error, same netlist, DEF and database"
   tpg_top-signoff-7, top, sign-off, -0.135, -0.447, , , , "SIGNOFF FAIL: setup (7 endpoints, read_data[6]), slew 2 pins at ss and tt, a stale capacitance row, record; hold and removal pass everywhere"
   tpg_top-route-13, top, clock round, -0.134, -0.429, +0.050, , "2,835,884, 58%", "on the second round's routed database (98d5fb8): 5 delay cells resized or removed on the partition branches, a buf_8 for the two slew misses, 1 hold buffer; 189 nets routed again to 0 violations; clk_core groups 5.817 to 6.171 ns"
   tpg_top-route-13, top, test hold, -0.134, -0.429, +0.050, , "2,836,114, 58%", "on the clock round: shift hold from -1.154 ns at ss and -0.459 ns at ff to +0.350 and +0.050 ns, 23 cells, 221 nets routed again"
   tpg_top-signoff-8, top, sign-off, -0.135, -0.449, +0.050, , , "SIGNOFF OPEN: setup (7 endpoints, read_data[6]), record; electrical, clocks, DRC and LVS pass; flat timing: insertion 6.178 ns, boundary skew 0.219 ns at most"

The partition's detailed routes end with 0 router violations, and its
sign-off DRC found 0 markers (``tpg_part-signoff-3``). The overflow of
``tpg_top-place-12`` to ``-15`` is that of a short global route of five
iterations (``tpg_top-grt-3``, ``tpg_top-place-16``), and their hold figures
use ideal clocks. The first global-route row of ``tpg_top-route-2`` is
that run's first try on placement 17, with a quarter of met1 and a tenth of
met2 kept; the row stood under the name ``tpg_top-grt-6`` until that name
was given to the first global route of the 3,880 um outline. ``tpg_top-place-18`` is a scratch run on a
taller outline, ``tpg_top-route-3`` the same settings in the flow, and
``tpg_top-route-4`` adds the PLL clearance and the antenna margins, and
``tpg_top-route-5`` bounds the router's calls and reaches the first routed
top, whose sign-off is ``tpg_top-signoff-2``. ``tpg_top-route-6`` is the
first route of the 3,880 um outline, and ``tpg_top-signoff-3`` its
sign-off. ``tpg_top-route-7`` rebuilds the top from its clock tree with
gate copies and the ECO stage's balance on extracted wires, and
``tpg_top-route-8`` with the padding at the branch ends, and
``tpg_top-route-9`` with receivers at the padded branch ends and the long
nets split at global route, and ``tpg_top-route-10`` with the slow corner's
wire values fitted to extraction from global route on and the delay cells
beside the gate copies; its global route figures are on those values, about
1 ns below those of earlier runs for the same wires. ``tpg_top-signoff-4``
is the sign-off of ``tpg_top-route-10``'s final database, ``tpg_top-hold-1``
the test-mode hold stage on its ECO database, and ``tpg_top-signoff-5`` the
sign-off of that. ``tpg_top-route-11`` removes the synthesis buffers at the
floorplan (not kept), and ``tpg_top-eco-2`` runs the ECO stage of
``tpg_top-route-10`` again with a fitted placement estimate (reverted).
``tpg_top-route-12`` rebuilds the top from synthesis with one ``lane_half``
flop per tracker lane, and ``tpg_top-route-13`` with the release logic's
overtaken rows and the register port's settling edges, in an empty build
folder; its clock round moves the partitions' clock branches on the routed
wires, and ``tpg_top-signoff-8`` is the sign-off of the files after it. ``signoff.csv`` is written by the sign-off
command's ``--record`` option and holds the figures that later runs are
compared with.
