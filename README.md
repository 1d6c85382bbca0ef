# Malindi-TPG

Malindi-TPG is the trigger-primitive generator of a 64-channel calorimeter
front-end ASIC in sky130. Every 37.5 MHz crossing it takes one 14-bit word per
channel, subtracts pedestals, follows time-over-threshold pulses, sums four
channels into each of sixteen trigger cells, adds each ToT energy back into the
crossing where its pulse started, and sends the sums out compressed to 7 bits
with their crossing tag. The core runs at 75 MHz from an on-chip PLL. The top
level `tpg_top` holds four hardened partitions `tpg_part`, eight 256 x 32
OpenRAM SRAMs and the PLL macro.

![Routed top level, met1 to met5, run tpg_top-route-13 after its clock round](runs/tpg_top-route-13-clock-routed.png)

The design is not signed off. The partition `tpg_part` gives SIGNOFF PASS
at 54% utilization on a 610 x 345.44 um outline with its front end spread
(runs `tpg_part-signoff-7` and, rebuilt from an empty build folder,
`tpg_part-signoff-8`). The top, rebuilt from the current RTL (section "RTL
freeze") on its 3,880 x 1,275 um outline (run `tpg_top-route-13`), was
repaired on its routed wires in two ECO rounds and a clock round that moved
the partitions' clock branches. Its sign-off (run `tpg_top-signoff-8`) is
open on one check: setup in func at ss misses by -0.135 ns on 7 of 7,887
endpoints, worst the core registers' read data. Slew, capacitance, hold and
removal pass in every mode and corner, and DRC, LVS, antennas, the clocks,
IR drop, gate-level simulation and the goals pass. A third ECO round came
out worse (-0.189 ns) and is not used. The project's own flat timing of
both levels fails in func at ss on the same setup miss and on clk_core
insertion (6.178 ns against 6.0 ns, at the capture flops of RMW 5), and
passes boundary skew (0.219 ns at most against 0.25 ns); the scan-shift,
four-state reset, PLL supply and final floorplan checks pass on the same
files. Every known miss stands in `signoff/pending` with its figure and
cause, and release 1.0 has not been made.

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
| core clock, top after its clock tree (3,880 um outline) | 13.333 ns | setup -0.499 ns (TNS -3.787 ns), hold +0.040 ns at ff | tpg_top-route-13 (bc24dd7) |
| core clock, top after global-route repair (3,880 um outline) | 13.333 ns | setup -0.019 ns (TNS -0.038 ns, 2 endpoints), hold +0.048 ns at ff | tpg_top-route-13 (bc24dd7) |
| core clock, routed top (sign-off, 3,880 um outline, after the clock round) | 13.333 ns | func: setup -0.135 ns at ss (7 endpoints, 0.449 ns in all), +3.602 ns at tt; hold +0.350 ns at ss, +0.050 ns at ff; shift and capture: hold +0.350 ns at ss, +0.050 ns at ff, removal +0.575 ns at ss, +0.169 ns at ff | tpg_top-signoff-8 (98d5fb8) |
| slew and capacitance, routed top | 0.5 ns, the pins' limits | 0 pins over in every mode and corner; worst slew 0.411 ns at ss (u_ram7 addr1[6]), worst capacitance 26.64 fF against 27.56 fF (u_ram5 dout1[27]) | tpg_top-signoff-8 (98d5fb8) |
| flat timing of both levels (check-flat-timing) | 13.333 ns; PLL EN and TRIM 1.5 ns setup, 0.8 ns hold to REF | func at ss fails: setup -0.134 ns and clock insertion (row below); func hold +0.350 ns at ss, +0.050 ns at ff; shift and capture pass at ss, tt and ff; EN/TRIM setup +20.422 ns at ss, hold +0.079 ns at ff | make check-flat-timing on the files of tpg_top-signoff-8 |
| crossings | 2 core cycles each | 2.0000 cycles | bench run workload |
| plain latency | 12 cycles | 9 cycles | bench run latency |
| ToT latency | 16 cycles | 13 cycles | bench run latency |
| partition cells | about 15,000 | 9,625 synthesized, 13,676 placed with tree, buffers, diodes and taps | tpg_part-signoff-7 |
| top cells | about 14,000 | 25,570 synthesized (the specification's outline section explains the difference) | tpg_top-route-13 |
| cells in the final netlists, both levels | about 74,000 | 79,825 without antenna diodes, 84,084 with them (top 40,300 with 2,559 diodes and its 13 macros, each partition 10,946 with 425 diodes; taps and fillers aside) | tpg_top-route-13 after the clock round, tpg_part-signoff-7 |
| partition utilization | 54% | 54.4% on the final layout (110,939 um2 of cells before, 61.1%) | tpg_part-signoff-7 |
| partition die area | 202,000 to 220,000 um2 | 210,718 um2 | tpg_part-signoff-7 |
| top die area, aspect ratio | 5.0 mm2, 2.7 to 3.3 | 4.947 mm2, 3.04 (3,880 x 1,275 um); 2,836,114 um2 of cells and macros, 58% | tpg_top-route-13 after the clock round |
| channels between partitions | 20 um | 20 um | check-floorplan-final on the files of tpg_top-signoff-8 |
| clock insertion | 6.0 ns (5.0 planned) | 5.828 to 6.178 ns at ss routed (flat, 10,012 sinks, latest the capture flops of RMW 5; the partitions' registers 5.877 to 6.090 ns); clk_core groups 5.817 to 6.171 ns after the clock round; 5.722 ns at most after the clock tree | check-flat-timing on the files of tpg_top-signoff-8, tpg_top-route-13 |
| boundary skew | 0.25 ns | 0.201 to 0.219 ns at ss routed (u_part0 to u_part3; flat), 0.077 to 0.104 ns at ff | check-flat-timing on the files of tpg_top-signoff-8 |
| test-clock port skew | 1.2 ns | 0.145 ns at ss in shift and capture, routed | tpg_top-signoff-8 |
| clock pin slew at tt | 150 ps | 121 ps worst, 0 of 3,371 pins over, routed | tpg_top-signoff-8 |
| digital IR drop | 2% top, 1% partition | top 0.104% (VDD), partition 0.007% | tpg_top-signoff-8, tpg_part-signoff-7 |
| scan shift, four-state reset (final netlists) | every chain shifts, no unknown after reset | 10 chains, 3,504 shift cycles, 0 wrong or unknown bits; reset simulation passes | make check-scan-shift, make check-reset-x on the files of tpg_top-signoff-8 |
| PLL supply drop | 2% at 3 mA | 0.027% VDDA, 0.053% VSSA, no met1 to met4 shape in the keep-out | check-pll-supply on the final top of tpg_top-signoff-8 |
| DRC, LVS, antennas | clean | both levels clean; the top's router ended with 0 violations (DRC density not checked) | tpg_part-signoff-7, tpg_top-signoff-8 |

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

One change came after the freeze, from a timing report. In run
`tpg_top-signoff-5`, 147 of the 152 endpoints that missed setup in func at
ss started at the tracker's single `lane_half` flop, whose lane selects
lay at both ends of the row. Each of the tracker's four write-back lanes
now has its own copy (`u_ring/u_tracker/g_writeback[p].lane_half`, kept
apart in synthesis by a keep attribute). The function is unchanged: the
sign-off command's design, bench, coverage and mutant checks on the RTL
pass with the same two survivors as before.

Two further changes came from failing tests at the ports of `tpg_top`, run
with `NUM_LIN` 2 and 1. After a stall of `trg_ready` that filled the ring,
rows freed by crossings that had left took new crossings while an older
crossing still waited, and the chooser's scan then met that older crossing
last. A held row whose tag comes round again is now marked overtaken, and
every new crossing is lost while such a row is held (specification, section
4.7; the held crossing of bench run `overflow`). The register port answered its first access
after `sc_rst_n` before its lock and reset synchronizers had sampled, so
STATUS read 0. The port now takes no access for two `clk_sc` edges after its
reset (interface specification, section 4.1; the STATUS reads in bench run
`reset_all`). Both tests fail on the RTL before the change.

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
| `make top-cts` .. `make top-views` | the top's later stages: the ECO stage for repairs on routed wires in a first round with the clock balance (`make top-eco`), a second on its routed database (`make top-timing-eco`) and a clock round on the second's (`make top-clock-eco`, which brings the partitions' clocks earlier; settings in `flow/tpg_top/timing_eco.mk`), the test-mode hold stage on the clock round's database, GDS and the flow's views (LEF, slow and fast Liberty); `make top-timing-eco2` runs a third timing round on the second's database, which the views do not use and which was last run at commit 89d4359 |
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
