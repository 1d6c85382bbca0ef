# Malindi-TPG

Malindi-TPG is the trigger-primitive generator of a 64-channel calorimeter
front-end ASIC in sky130. Every 37.5 MHz crossing it takes one 14-bit word per
channel, subtracts pedestals, follows time-over-threshold pulses, sums four
channels into each of sixteen trigger cells, adds each ToT energy back into the
crossing where its pulse started, and sends the sums out compressed to 7 bits
with their crossing tag. The core runs at 75 MHz from an on-chip PLL. The top
level `tpg_top` holds four hardened partitions `tpg_part`, eight 256 x 32
OpenRAM SRAMs and the PLL macro.

![Routed top level, met1 to met5, run tpg_top-route-5](runs/tpg_top-routed.png)

The design is not signed off. The partition `tpg_part` gives SIGNOFF PASS
(runs `tpg_part-signoff-5`, and `tpg_part-signoff-6` on its rebuilt GDS), but it misses the 54% utilization target, which
the sign-off does not judge. The top has been routed on a 3,520 x 1,275 um
outline and taken to GDS and a whole sign-off run, which fails (runs
`tpg_top-route-5`, `tpg_top-signoff-2`). Its detailed route is bounded to 14
router iterations and one antenna round and leaves 551 router violations,
nearly all in one junction between `u_ram0` and `u_part0`, with 43 DRC
violations, 11 LVS shorts and 19 antenna nets in the layout. The repairs on routed
wires are left out, so the top misses setup by 1.884 ns and hold by up to
2.690 ns, and 542 pins break the slew limit at ss. The picture shows
the routed top. The RTL is frozen (section "RTL freeze"). Every known miss
stands in `signoff/pending` with its figure.

## Targets and results

The figures come from the runs named in the last column, recorded in
`runs/runs.rst`. Timing is at ss with 5% OCV. Placement figures use ideal
clocks and placement parasitics, the partition's sign-off figures its clock
tree and extracted parasitics. Top figures rest on the partition abstract and
the SRAM's typical-only Liberty, so they are estimates.

| target | limit | measured | run |
|---|---|---|---|
| core clock, routed partition (sign-off, ss) | 13.333 ns | setup +0.159 ns, hold +0.057 ns at ff | tpg_part-signoff-5 |
| core clock, placed top | 13.333 ns, WNS no worse than -0.67 ns | +0.079 ns | tpg_top-route-4 |
| core clock, top after global route | 13.333 ns | -1.245 ns, TNS -8.98 ns, hold +0.026 ns at ff | tpg_top-route-4 |
| core clock, routed top (sign-off, ss) | 13.333 ns | setup -1.884 ns (130 endpoints), hold -0.438 ns at ss, -0.105 ns at ff, -2.690 ns in the test modes | tpg_top-signoff-2 |
| crossings | 2 core cycles each | 2.0000 cycles | bench run workload |
| plain latency | 12 cycles | 9 cycles | bench run latency |
| ToT latency | 16 cycles | 13 cycles | bench run latency |
| partition cells | about 15,000 | 9,625 (NUM_LIN 2) | tpg_part-signoff-5 |
| top cells | about 14,000 | 23,712 synthesized, with ABC's delay mapping | tpg_top-signoff-2 |
| partition utilization | 54% | 52% at the floorplan, 61.1% routed with clock tree, hold buffers and diodes (check-floorplan-final fails) | tpg_part-signoff-5 |
| channels between partitions | 20 um | 20 um on the final layout | tpg_top-route-5, check-floorplan-final |
| clock insertion | 6.0 ns | up to 7.557 ns at ss, mean 5.831 ns (check-flat-timing fails) | tpg_top-signoff-2 |
| boundary skew | 0.25 ns | up to 1.648 ns at u_part1 (check-flat-timing fails) | tpg_top-signoff-2 |
| digital IR drop | 2% top, 1% partition | top 0.078%, partition 0.008% | tpg_top-signoff-2, tpg_part-signoff-5 |
| PLL supply drop | 2% at 3 mA | 0.027% VDDA, 0.053% VSSA, no wire in the keep-out | check-pll-supply on the final top |
| DRC, LVS, antennas | clean | partition clean; top 43 DRC violations, 11 LVS shorts, 19 antenna nets, 551 router violations | tpg_part-signoff-5, tpg_top-signoff-2 |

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
| `make top-cts` .. `make top-views` | the top's later stages, GDS and hand-off views (LEF, slow and fast Liberty); its detailed route ends with violations |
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
