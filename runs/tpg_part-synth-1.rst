..
   ---------------------------------------------------------------------------
   tpg_part-synth-1.rst
   First synthesis counts and the choice of NUM_LIN
   ---------------------------------------------------------------------------

======================================================
tpg_part-synth-1: first synthesis and NUM_LIN
======================================================

Both values of ``NUM_LIN`` were synthesized with the partition's flow settings
(ORFS synthesis, hierarchical, ABC_AREA = 1, sky130hd). NUM_LIN 1 was built
from the same configuration with ``VERILOG_DEFINES=-D TPG_NUM_LIN=1`` in a
scratch folder. The counts are Yosys's own totals from
``reports/synth_stat.txt``, before scan replacement, taps and buffering.

The counts are given in the following table.

==========  ===========  ==============  ===============================
 NUM_LIN     cells        area (um2)      flip-flops
==========  ===========  ==============  ===============================
 2           9,619        83,948          1,687
 1           8,908        76,291          1,543
==========  ===========  ==============  ===============================

The statement of work estimates about 15,000 cells per partition. Both values
fall short of it, so ``NUM_LIN`` stays at 2, the nearer of the two, and the
planned size in the specification is corrected to the measured one. Nothing
was added to reach the estimate.

The same session synthesized the top level with the ring logic in place:
16,218 cells, of which 8 are SRAMs, 1 the PLL and 4 the partitions, and a
top-logic cell area of about 158,300 um2 (chip area 1,709,561 um2 less the
SRAMs and the PLL). After the timing changes of ``tpg_top-place-3`` the top
has 16,873 cells.

An earlier session compared ABC's scripts on the partition: the default
script gave 6,481 cells and +0.08 ns of placed slack, ABC_AREA = 1 gave 9,619
cells and +0.573 ns. ABC_AREA = 1 was kept. The logs of that comparison were
not kept.
