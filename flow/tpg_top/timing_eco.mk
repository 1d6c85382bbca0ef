# -----------------------------------------------------------------------------
# timing_eco.mk
# Settings of the top's second ECO round
# -----------------------------------------------------------------------------

# The first round (5_2_eco) balances the clock groups and repairs slew,
# capacitance, setup and hold on the routed database. In run tpg_top-route-13
# its repair estimate left -0.053 ns at ss, and its routed and extracted
# result -0.454 ns. The worst path, u_core_regs access_addr[7] to
# read_data[6], had +0.811 ns before the round; the slew repair put seven
# buffers on it (four of them clkbuf_2 to buf_4 on long nets) and took it to
# -0.454 ns. The routed output of u_ram3 dout1[6] stayed over its
# capacitance limit, since its one buffer stood 90 um from the pin and the
# net carried an antenna diode.
#
# The second round (5_2_timing) reads that routed database with its own
# extracted wires. It keeps the clock groups as they are and makes no slew
# repair, which found no miss there. It moves the loads and diodes of macro
# outputs over their capacitance limit beside their pins, and repairs setup
# and hold in two passes, the second on the legalized places of the first.
# Its setup margin of 0.25 ns covers part of the first round's loss between
# estimate and route.
TIMING_ECO_tpg_top = ECO_INPUT=5_2_eco ECO_OUTPUT=5_2_timing ECO_CLOCK_BALANCE=0 ECO_DESIGN_REPAIR=0 \
  ECO_MACRO_OUTPUTS=1 ECO_SETUP_MARGIN=0.25 ECO_REPAIR_PASSES=2

# In run tpg_top-route-13 the second round's repair estimate came to
# +0.250 ns and its routed and extracted result to -0.134 ns at ss, worst on
# the tracker's write-back decision to RMW 6 (1,300 um each way between the
# tracker and the engine), with two slew misses on nets of the repair's new
# cells (clone11556/A 0.86 ns). A third round (5_2_timing2) repairs those
# misses at no margin and setup with 0.4 ns of margin, on the second
# round's routed and extracted wires.
TIMING_ECO2_tpg_top = ECO_INPUT=5_2_timing ECO_OUTPUT=5_2_timing2 ECO_CLOCK_BALANCE=0 ECO_DESIGN_REPAIR=1 \
  ECO_DESIGN_MARGIN=0 ECO_MACRO_OUTPUTS=1 ECO_SETUP_MARGIN=0.4 ECO_REPAIR_PASSES=2

# The test-mode hold stage reads the last round
HOLD_INPUT_tpg_top = 5_2_timing2
