# Malindi-TPG

Malindi-TPG is the trigger-primitive generator of a 64-channel calorimeter
front-end ASIC in sky130. Every 37.5 MHz crossing it takes one 14-bit word per
channel, subtracts pedestals, follows time-over-threshold pulses, sums four
channels into each of sixteen trigger cells, adds each ToT energy back into the
crossing where its pulse started, and sends the sums out compressed to 7 bits
with their crossing tag. The core runs at 75 MHz from an on-chip PLL. The top
level `tpg_top` holds four hardened partitions `tpg_part`, eight 256 x 32
OpenRAM SRAMs and the PLL macro.

The design is not signed off. The status of every check is in
`signoff/pending` and in the table below.

## Targets and results

Figures come from the runs named in the last column (see `runs/runs.rst`).

| target | limit | measured | run |
|---|---|---|---|
| core clock | 13.333 ns | not yet measured | |

## Building

| command | result |
|---|---|
| `make ci-test` | the test command: lock, function and bench, early sign-off of both levels, partition flow through global placement, floorplan check |
| `make sim` | every bench run on the RTL |
| `make sim-numlin1` | the bench built with one linearizer per partition |
| `make model` | the Murphi models of the SRAM ring (needs the Debian package rumur) |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command and the project's own checks |

The sign-off command `signoff` is a tool of the machine that this project
needs; it is not part of the repository.

## Documents

The specification, interface, integration notes and review are in `doc/`.
