# -----------------------------------------------------------------------------
# timing_eco.mk
# Settings of the top's second and third ECO rounds
# -----------------------------------------------------------------------------

# The first round (5_2_eco) balances the clock groups and repairs slew,
# capacitance, setup and hold on the routed database. In run tpg_top-route-13
# its repair estimate left -0.053 ns at ss, and its routed and extracted
# result -0.454 ns. The worst path, u_core_regs access_addr[7] to
# read_data[6], had +0.811 ns before the round; the slew repair put seven
# buffers on it (three of them clkbuf_2 and buf_4 on long nets) and took it
# to -0.454 ns. The routed output of u_ram3 dout1[6] stayed over its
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
# +0.250 ns and its routed and extracted result to -0.134 ns at ss, worst
# still on the read path to read_data[6], with two slew misses on inputs of
# the repair's new cells (clone11556/A 0.86 ns). A third round (5_2_timing2)
# repairs slew and capacitance at no margin and setup with 0.4 ns of margin,
# on the second round's routed and extracted wires. In the same run its
# estimate came to +0.374 ns and its routed result to -0.189 ns (TNS
# -0.378 ns), worst on u_ring base_tag[1] to u_ram4's write and chip
# selects, which one of its new buffers made 0.22 ns slower, with two slew
# misses of 0.53 ns. That is no better than the second round, so the third
# round is kept as a target of its own (make top-timing-eco2) and left out
# of the chain to the final views.
TIMING_ECO2_tpg_top = ECO_INPUT=5_2_timing ECO_OUTPUT=5_2_timing2 ECO_CLOCK_BALANCE=0 ECO_DESIGN_REPAIR=1 \
  ECO_DESIGN_MARGIN=0 ECO_MACRO_OUTPUTS=1 ECO_SETUP_MARGIN=0.4 ECO_REPAIR_PASSES=2

# The round that the test-mode hold stage reads
HOLD_INPUT_tpg_top = 5_2_timing
