# Malindi-TPG

Malindi-TPG is the trigger-primitive generator of a 64-channel calorimeter
front-end ASIC in sky130. Every 37.5 MHz crossing it takes one 14-bit word per
channel, subtracts pedestals, follows time-over-threshold pulses, sums four
channels into each of sixteen trigger cells, adds each ToT energy back into the
crossing where its pulse started, and sends the sums out compressed to 7 bits
with their crossing tag. The core runs at 75 MHz from an on-chip PLL. The top
level `tpg_top` holds four hardened partitions `tpg_part`, eight 256 x 32
OpenRAM SRAMs and the PLL macro.

![Routed top level, met1 to met5, run tpg_top-route-6](runs/tpg_top-routed.png)

The design is not signed off. The partition `tpg_part` gives SIGNOFF PASS
at 54% utilization on a 610 x 345.44 um outline with its front end spread
(run `tpg_part-signoff-7`). The top is routed on its 3,880 x 1,275 um
outline with 100 um junctions between the SRAM stacks and the partition
row: the router converged with no violation and no net over the antenna
ratio, and the sign-off finds its routing, antennas, DRC and LVS clean
(runs `tpg_top-route-6`, `tpg_top-signoff-3`). It fails on timing and electrical
limits: setup -1.038 ns at ss, removal and hold in the test modes down to
-1.062 ns, 72 slew and 3 capacitance misses at ss, and clock pins up to 273
ps against 150 ps at tt. The setup miss and the boundary skew of up to
0.818 ns come from a clock tree balanced on placement estimates, whose long
branches came out faster once routed, so the ECO stage balances the clock
groups again on the extracted wires of the detailed route. Four rebuilds
since (runs `tpg_top-route-7` to `-10`) followed; the routed sign-off
figures below are still those of `tpg_top-route-6`. The detailed route of
`tpg_top-route-9` stalled at 3 violations in one 12 x 18 um window beside
the middle clock hub, where the clock tree stage had stacked 61 delay cells;
`tpg_top-route-10` puts them beside the gate copies instead, and times
every repair from global route on with slow-corner wire values fitted to
extraction (the extracted wire resistance is 1.87 times the platform's on
met1 and met2). Its detailed route converged after 14 iterations, and on
its extracted wires setup was -1.005 ns at ss with 49 slew misses (677 in
`tpg_top-route-8`). Its ECO stage balanced the clock groups from 5.256 ..
5.921 ns to a predicted 5.730 .. 6.011 ns with 236 delay cells, repaired
the extracted wires to -0.159 ns on its estimate with 814 changed cells,
and its incremental route of 1,721 nets converged after 16 iterations.
Extracted again after that stage, setup was -1.313 ns at ss (1.15 ns
below its estimate), hold passed at ff (+0.023 ns), 29 slew misses
remained, and the clk_core groups lay at 5.767 to 6.221 ns, the latest
above the 6.0 ns insertion limit. There is no final database of it yet. The
RTL is frozen (section "RTL freeze"). Every known miss stands in `signoff/pending` with its figure, and
release 1.0 has not been made.

## Targets and results

The figures come from the runs named in the last column, recorded in
`runs/runs.rst`, at the commit given there. Timing is at ss with 5% OCV.
Placement figures use ideal clocks and placement parasitics, the partition's
sign-off figures its clock tree and extracted parasitics. Top figures rest
on the partition abstract and the SRAM's typical-only Liberty, so they are
estimates.

| target | limit | measured | run |
|---|---|---|---|
| core clock, routed partition (sign-off, ss) | 13.333 ns | setup +0.539 ns, hold +0.101 ns at ff | tpg_part-signoff-7 (e630a02) |
| core clock, top after its clock tree (3,880 um outline) | 13.333 ns | setup +0.081 ns, hold +0.040 ns at ff | tpg_top-grt-6 (472e3ca) |
| core clock, top after global-route repair (3,880 um outline) | 13.333 ns | setup -0.219 ns (12 endpoints), hold +0.050 ns | tpg_top-grt-6 (472e3ca) |
| core clock, routed top (sign-off, 3,880 um outline) | 13.333 ns | func: setup -1.038 ns at ss (121 endpoints), hold passes; shift and capture: removal -1.062 ns at ss, -0.395 ns at ff, hold -0.085 ns at ss, -0.110 ns at ff | tpg_top-signoff-3 (139d4d4) |
| flat timing of both levels (check-flat-timing) | 13.333 ns; PLL EN and TRIM 1.5 ns setup, 0.8 ns hold to REF | func: setup -1.031 ns at ss, hold +0.287 ns at ss, +0.050 ns at ff; shift and capture: removal -0.888 ns at ss, -0.342 ns at ff, hold -0.057 ns at ff; EN/TRIM setup +21.347 ns at ss, hold +0.135 ns at ff | make check-flat-timing on the tpg_top-route-6 files (139d4d4) |
| crossings | 2 core cycles each | 2.0000 cycles | bench run workload |
| plain latency | 12 cycles | 9 cycles | bench run latency |
| ToT latency | 16 cycles | 13 cycles | bench run latency |
| partition cells | about 15,000 | 9,625 synthesized, 13,676 placed with tree, buffers, diodes and taps | tpg_part-signoff-7 |
| top cells | about 14,000 | 23,712 synthesized (the specification's outline section explains the difference) | tpg_top-signoff-3 |
| cells in the final netlists, both levels | about 74,000 | 76,043 without antenna diodes, 80,423 with them (top 36,639, each partition 10,946; taps and fillers aside) | tpg_top-route-6, tpg_part-signoff-7 |
| partition utilization | 54% | 54.4% on the final layout (110,939 um2 of cells before, 61.1%) | tpg_part-signoff-7 |
| partition die area | 202,000 to 220,000 um2 | 210,718 um2 | tpg_part-signoff-7 |
| top die area, aspect ratio | 5.0 mm2, 2.7 to 3.3 | 4.947 mm2, 3.04 (3,880 x 1,275 um); 2,789,035 um2 of cells and macros, 57% | tpg_top-route-6 |
| channels between partitions | 20 um | 20 um | tpg_top-grt-6, check-floorplan |
| clock insertion | 6.0 ns (5.0 planned) | 5.079 to 5.983 ns at ss routed (flat); 5.557 ns at most after the clock tree; clk_core group means 5.213 to 5.972 ns at ss on the routed wires of a later tree, before its ECO stage, and 5.819 to 6.123 ns after the ECO balance, routed and extracted again (scratch sessions recorded with the next run); 5.256 to 5.921 ns routed and 5.767 to 6.221 ns after the ECO stage in the flow | tpg_top-route-6, tpg_top-grt-6, tpg_top-route-8, tpg_top-route-9, tpg_top-route-10 |
| boundary skew | 0.25 ns | up to 0.818 ns at ss routed (u_part2; flat), 0.209 ns after the clock tree | tpg_top-route-6, tpg_top-grt-6 |
| test-clock port skew | 1.2 ns | within the sign-off's port-register rule in every mode and corner, routed | tpg_top-signoff-3 |
| clock pin slew at tt | 150 ps | 65 of 3,110 pins over, worst 273 ps, routed; 0 of 3,237 over after the rebuilt clock tree stage (placement estimate) | tpg_top-signoff-3, tpg_top-route-7 (b493b76) |
| digital IR drop | 2% top, 1% partition | top 0.10% (VDD), partition 0.007% | tpg_top-signoff-3, tpg_part-signoff-7 |
| scan shift, four-state reset (final netlists) | every chain shifts, no unknown after reset | 10 chains, 3,245 shift cycles, 0 wrong or unknown bits; reset simulation passes | make check-scan-shift, make check-reset-x on the tpg_top-route-6 files |
| PLL supply drop | 2% at 3 mA | 0.027% VDDA, 0.053% VSSA, no met1 to met4 shape in the keep-out | check-pll-supply on the final top of tpg_top-route-6 |
| DRC, LVS, antennas | clean | both levels clean; the top's router ended with 0 violations (DRC density not checked) | tpg_part-signoff-7, tpg_top-signoff-3 |

## RTL freeze

The RTL is frozen from the commit that resets the core registers' write
flag. Its last three changes were called for by the first runs of the whole
flow. The tracker's counts and lost flags got a reset after the four-state
reset simulation of the placed top (`tpg_top-place-16`). The partition's
channel-register clock gates open during reset after the top's gate-level
simulation (`tpg_top-signoff-1`). The core registers' write flag to the
partitions is reset after the same four-state simulation with the rebuilt
partition showed the partitions' chain ends unknown until the first register
write. The bench reaches 100% of lines and 99.5% of branches, and coverage is
part of CI. A later RTL change needs a reason from a report, a review or a
failing test.

## Building

The sign-off command `signoff` is a tool of the machine that this project
needs. It is not part of the repository, and the project does not wrap or
test it.

| command | result |
|---|---|
| `make ci-test` | the test command: lock, design, bench and mutants on the RTL, the NUM_LIN 1 clamp runs, early sign-off of both levels, the partition flow through placement, the floorplan check and its bad cases |
| `make sim` | every bench run on the RTL |
| `make sim-numlin1` | the bench built with one linearizer per partition |
| `make model` | the Murphi models of the SRAM ring (Debian package rumur) |
| `make part-place`, `make top-place` | each level's flow through placement |
| `make part-views` | the routed partition with its hand-off views: GDS, LEF, Liberty (three corners), netlist and SPEF |
| `make top-cts` .. `make top-views` | the top's later stages, its ECO stage for repairs on routed wires (`make top-eco`), GDS and the flow's views (LEF, slow and fast Liberty) |
| `make handoff-views` | every hand-off view of both levels in `build/handoff`, with a SHA-256 manifest per level |
| `make port-budgets` | the partition's port budgets from flat timing of both levels |
| `make wire-rc` | the top's slow-corner wire values per layer, fitted to a routed database and its extraction (`flow/tpg_top/wire_rc.tcl`, which rebuilds the top from global route) |
| `make sim-release-bad` | the bench on a broken release queue, which must fail |
| `make signoff` | both levels to their views, the sign-off command on each and the project's own checks |
| `make check-scan-shift`, `make check-reset-x` | the project's scan shift and four-state reset simulations of the final netlists |
| `make check-flat-timing` | flat timing of both levels' final netlists and SPEF in every mode at ss and ff, clock insertion and boundary skew |
| `make check-pll-supply`, `make check-floorplan-final` | the PLL supply, drop and keep-out, and the floorplan rules on the final layouts |

Each own check has a target with the suffix `-bad` that runs it on a broken
input, kept in `tests/cases/`, and passes only when the check fails there.
The constraints of both levels are `constraints/*.sdc`, one file each for
the functional and the scan clocks.

## Documents

The specification, interface, integration notes and review table are in
`doc/`. Run records are in `runs/`.
