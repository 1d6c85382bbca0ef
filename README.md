# Malindi-TPG

Malindi-TPG is the trigger-primitive generator of a 64-channel calorimeter
front-end ASIC in sky130. Every 37.5 MHz crossing it takes one 14-bit word per
channel, subtracts pedestals, follows time-over-threshold pulses, sums four
channels into each of sixteen trigger cells, adds each ToT energy back into the
crossing where its pulse started, and sends the sums out compressed to 7 bits
with their crossing tag. The core runs at 75 MHz from an on-chip PLL. The top
level `tpg_top` holds four hardened partitions `tpg_part`, eight 256 x 32
OpenRAM SRAMs and the PLL macro.

![Routed top level, met1 to met5, run tpg_top-hold-1](runs/tpg_top-hold-1-routed.png)

The design is not signed off. The partition `tpg_part` gives SIGNOFF PASS
at 54% utilization on a 610 x 345.44 um outline with its front end spread
(runs `tpg_part-signoff-7` and, rebuilt from an empty build folder,
`tpg_part-signoff-8`). The top, rebuilt from the current RTL (section "RTL
freeze") on its 3,880 x 1,275 um outline (run `tpg_top-route-13`), was
signed off in run `tpg_top-signoff-6`: setup in func at ss misses by
-0.456 ns on 11 of 7,887 endpoints, worst the core registers' read data,
and one SRAM output is over its capacitance limit (29.42 fF against 27.56
fF). Hold and removal pass in every mode and corner, and routing, antennas,
DRC, LVS, the clocks, IR drop and the goals pass. That run also reads FAIL
because two pending rows had nothing left under them (slew, aspect ratio),
and they are removed. Flat timing of both levels, the scan-shift and reset
simulations and the layout picture have not been run on this top yet; the
picture below is of the previous top (`tpg_top-hold-1`). Every known miss
stands in `signoff/pending` with its figure and cause, and release 1.0 has
not been made.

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
| core clock, routed top (sign-off, 3,880 um outline) | 13.333 ns | func: setup -1.323 ns at ss (152 endpoints), +2.979 ns at tt; hold +0.351 ns at ss, +0.051 ns at ff; shift and capture: hold and removal +0.292 ns at ss, +0.095 ns at tt, +0.046 ns at ff | tpg_top-signoff-5 (8806914) |
| slew and capacitance, routed top | 0.5 ns, the pins' limits | 29 pins over the slew limit at ss (worst 0.531 ns at u_ring/u_tracker/wire11913/A), 1 over capacitance (u_ram2 dout1[14], 28.2 fF against 27.56 fF) | tpg_top-signoff-5 (8806914) |
| flat timing of both levels (check-flat-timing) | 13.333 ns; PLL EN and TRIM 1.5 ns setup, 0.8 ns hold to REF | func at ss fails: setup -1.313 ns, clock insertion and boundary skew (rows below); func hold +0.353 ns at ss, +0.051 ns at ff; shift and capture pass at ss, tt and ff; EN/TRIM setup +20.378 ns at ss, hold +0.410 ns at ff | make check-flat-timing on the tpg_top-hold-1 files (88269e5) |
| crossings | 2 core cycles each | 2.0000 cycles | bench run workload |
| plain latency | 12 cycles | 9 cycles | bench run latency |
| ToT latency | 16 cycles | 13 cycles | bench run latency |
| partition cells | about 15,000 | 9,625 synthesized, 13,676 placed with tree, buffers, diodes and taps | tpg_part-signoff-7 |
| top cells | about 14,000 | 25,570 synthesized (the specification's outline section explains the difference) | tpg_top-route-13 |
| cells in the final netlists, both levels | about 74,000 | 77,568 without antenna diodes, 81,652 with them (top 37,868, each partition 10,946; taps and fillers aside) | tpg_top-hold-1, tpg_part-signoff-7 |
| partition utilization | 54% | 54.4% on the final layout (110,939 um2 of cells before, 61.1%) | tpg_part-signoff-7 |
| partition die area | 202,000 to 220,000 um2 | 210,718 um2 | tpg_part-signoff-7 |
| top die area, aspect ratio | 5.0 mm2, 2.7 to 3.3 | 4.947 mm2, 3.04 (3,880 x 1,275 um); 2,812,325 um2 of cells and macros, 57% | tpg_top-hold-1 |
| channels between partitions | 20 um | 20 um | tpg_top-grt-6, check-floorplan |
| clock insertion | 6.0 ns (5.0 planned) | 5.766 to 6.230 ns at ss routed (flat, latest in u_part1); clk_core groups 5.256 to 5.921 ns on the routed wires before the ECO stage's balance and 5.767 to 6.221 ns after it; 5.752 ns at most after the clock tree | tpg_top-hold-1, tpg_top-route-10 |
| boundary skew | 0.25 ns | 0.311 to 0.391 ns at ss routed (u_part0 to u_part3; flat), 0.092 to 0.171 ns at ff | tpg_top-hold-1 |
| test-clock port skew | 1.2 ns | 0.188 ns at ss in shift and capture, routed | tpg_top-signoff-5 |
| clock pin slew at tt | 150 ps | 102 ps worst, 0 of 3,110 pins over, routed | tpg_top-signoff-5 |
| digital IR drop | 2% top, 1% partition | top 0.105% (VDD), partition 0.007% | tpg_top-signoff-5, tpg_part-signoff-7 |
| scan shift, four-state reset (final netlists) | every chain shifts, no unknown after reset | 10 chains, 3,245 shift cycles, 0 wrong or unknown bits; reset simulation passes | make check-scan-shift, make check-reset-x on the tpg_top-hold-1 files |
| PLL supply drop | 2% at 3 mA | 0.027% VDDA, 0.053% VSSA, no met1 to met4 shape in the keep-out | check-pll-supply on the final top of tpg_top-hold-1 |
| DRC, LVS, antennas | clean | both levels clean; the top's router ended with 0 violations (DRC density not checked) | tpg_part-signoff-7, tpg_top-signoff-5 |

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
| `make top-cts` .. `make top-views` | the top's later stages, its ECO stage for repairs on routed wires (`make top-eco`), its test-mode hold stage on the ECO stage's database, GDS and the flow's views (LEF, slow and fast Liberty) |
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
