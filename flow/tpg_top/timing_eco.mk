# -----------------------------------------------------------------------------
# timing_eco.mk
# Settings of the top's later ECO rounds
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

# The clock round (5_2_clock) reads the second round's routed database with
# its own extracted wires. The clock tree stage and the first round's balance
# time a partition's registers from its clock pin with the partition's slow
# view, 1.911 ns at most, while flat timing of both levels puts them 1.97 to
# 2.18 ns behind the pin (OCV derate included), so the balance leaves every
# partition late against the top's registers. Each partition's clock comes
# earlier by the figure that centres its pairs of the flat boundary report
# at ss on the second round's final files (sign-off run tpg_top-signoff-7),
# from the partition's registers to the top's (-0.284 to +0.127, -0.347 to
# +0.063, -0.273 to +0.143 and -0.429 to -0.041 ns for u_part0 to u_part3)
# and from the top's to the partition's (-0.048 to +0.134, +0.016 to +0.198,
# -0.063 to +0.119 and +0.120 to +0.302 ns): about 0.08, 0.14, 0.065 and
# 0.23 ns. The edits below give that on the round's extracted wires, as
# replacement of one cell in a scratch session measured it or, for a
# removal, as the delay of the stage that goes: clkbuf_2 in place of
# clock_balance_delay11160 (-0.073 ns) and of clk_core_delay9479
# (-0.060 ns); clk_core_delay9349 removed (0.142 ns stage behind u_part1's
# receiver); clock_balance_delay11365 removed and clk_core_delay9507, which
# then drives the branch buffer of u_part3, made a clkbuf_2. No delay cell
# of the top's own groups changes.
#
# On net11397, wire11397 (x 1,313 um) drives wire11396 (x 658 um) and
# clone11556 (x 135 um), whose output no setup check times; the second
# round's wires left both inputs over the slew limit. A buf_8 beside
# wire11396 drives clone11556 alone, so net11397 ends at wire11396. A slew
# repair with margin puts its buffer ahead of both loads instead and slows
# read_data[15] through wire11396 (run record tpg_top-route-13), so the
# round makes no slew or setup repair. It repairs hold.
CLOCK_ECO_tpg_top = ECO_INPUT=5_2_timing ECO_OUTPUT=5_2_clock ECO_CLOCK_BALANCE=0 ECO_DESIGN_REPAIR=0 \
  ECO_MACRO_OUTPUTS=1 ECO_SETUP_REPAIR=0 ECO_REPAIR_PASSES=1 \
  ECO_EDITS="{resize clock_balance_delay11160 sky130_fd_sc_hd__clkbuf_2} \
    {resize clk_core_delay9479 sky130_fd_sc_hd__clkbuf_2} {remove clk_core_delay9349} \
    {remove clock_balance_delay11365} {resize clk_core_delay9507 sky130_fd_sc_hd__clkbuf_2} \
    {buffer clone11556/A sky130_fd_sc_hd__buf_8 650 375}"

# The round that the test-mode hold stage reads
HOLD_INPUT_tpg_top = 5_2_clock
