..
   ---------------------------------------------------------------------------
   design_review.rst
   Review findings against the plan
   ---------------------------------------------------------------------------

==========================
Malindi-TPG design review
==========================

1. Findings
===========

The plan was reviewed by reading, with concrete cases worked step by step.
Each finding that held is listed in the following table with its fix and the
test or run that covers it. Bench runs are named by their ``+test`` argument,
implementation runs as in the run table, and checks by their make target.

=====  ========  ===========================================  ===========================================  =================================
 id    severity   failing case                                 fix or reason for none                       covered by
=====  ========  ===========================================  ===========================================  =================================
 DR1    high      At the sustained maximum ToT rate every M    Each SRAM reads in any free port-1 slot      max_tot
                  slot holds an RMW read, so a release that    into a two-entry staging buffer, and an
                  needs all SRAMs idle never happens, and a    output FIFO of 4 words lets the release
                  20-cycle ready-low burst leaves a backlog    go on while trg_ready is low
                  for good
 DR2    high      A start dropped while its channel holds a    The tracker counts only starts that the      restart
                  pulse was still counted as pending, so its   state machines accepted
                  crossing was never released
 DR3    high      A late code after a clamp, or a code after   After a clamp or a dropped start the state   clamp
                  a dropped start or a core reset, made a      machine absorbs the pulse's busy words and
                  second correction with a stale origin        its next code; an orphan code is a
                                                               protocol error; a zero-count decrement is
                                                               counted and not applied
 DR4    medium    With one linearizer, 16 clamps need 35       A 64-crossing tracker window, derived for    clamp16 and clamp with NUM_LIN 1
                  crossings to write back, beyond a            both values of NUM_LIN                       (``make sim-numlin1``)
                  32-entry window
 DR5    high      A register access during loss of lock       PLL control and status stay reachable; an    registers
                  waited for ever on the core in reset         access to a domain in reset is refused at
                                                               once
 DR6    medium    A ToT load on one half of a partition is     None in the architecture: one SRAM takes     one_half, max_tot
                  served at one completion per crossing        one correction per crossing. The rate per
                                                               half is specified
 DR7    medium    The SRAM placement and orientations could    Orientation table, 60 um channels, read-     check-floorplan-final (rules of
                  not be met and read capture was too far      capture flops within 100 um                  the top) and the global route of
                  from the read pins                                                                        tpg_top-route-4 pass. The
                                                                                                            capacitance of tpg_top-signoff-2
                                                                                                            fails at u_ram3 dout1[10]
                                                                                                            (30.09 fF against 27.56 fF)
 DR8    high      The west edge had no room for its 111 pins   A 100 um west strip below the PLL halo       check-floorplan-final (rules of
                                                                                                            the top), global route of
                                                                                                            tpg_top-route-4
 DR9    medium    The ToT latency budget left out the          The stage is in the budget (13 to 15 of 16   latency
                  release choice                               cycles)
 R1     high      fe_first had no defined period, so two       fe_first marks the phase-0 half of tag 0     fe_first
                  chips that lock at different times give      only; every later mark is checked against
                  one crossing different tags without error    phase and tag
 R2     high      A reset of the sc or ref domain alone        A 4-phase request and acknowledge that       registers, reset_each
                  toggled the PLL-settings crossing and        resets to idle, with held values without
                  reloaded TRIM under a running PLL            reset
 R3     medium    Disabling a channel during a live pulse      Enable masks only ADC samples and new        enable
                  left its crossing pending for ever or        starts; a live pulse sends its correction
                  added a clamped energy
 R4     high      With a full ring, the lost newest            The lost crossing is marked in its tracker   overflow
                  crossing's ToT energy was added to the       entry; its corrections decrement but never
                  older crossing that owns the row             write the SRAM, and it is never released
=====  ========  ===========================================  ===========================================  =================================

2. Floorplan and clock tree
===========================

The 610 um partition, the 3,880 x 1,275 um top with its 100 um junctions,
the spread front end, the RMW engine regions and the rebuilt clock tree
were reviewed by reading the specification's floorplan and clock-tree
sections against the flow scripts and the placed and clock-tree databases
of run ``tpg_top-grt-5``, with the figures worked out from them. The
front-end quarters (u_part0 keeps 21.2 um to its quarter's edge), both
outline derivations, the SRAM orientations and the test-mode balancing
held. The findings are listed in the following table.

=====  ========  ===========================================  ===========================================  =================================
 id    severity   failing case                                 fix or reason for none                       covered by
=====  ========  ===========================================  ===========================================  =================================
 FR1    high      The read-capture flops moved with their      The read data is buffered and the section    setup at the clock tree stage of
                  engines to the port-0 side, 521 to 737 um    says so; the half-cycle read has 2.25 ns     tpg_top-grt-5 (dout1 to captured)
                  from the dout1 pins, against the rule of     of slack at ss
                  100 um
 FR2    high      Boundary skew at ss is up to 0.376 ns at     With the engines placed by the placer the    clock report of tpg_top-grt-6;
                  u_part1 against 0.25 ns                      tree gives 0.209 ns at most; the partition   check-flat-timing on a routed top
                                                               counts at its view's single insertion        passes it on tpg_top-route-13 after its
                                                               figure, so flat timing judges it again;      clock round (0.201 to 0.219 ns)
                                                               a clock round on the routed database
                                                               centres each partition's pairs
 FR3    medium    The clock-tree figures of the               The section gives the figures of the new     4_cts log of the top run
                  specification came from the old outline      outline's run
 FR4    medium    Branches end up to 0.307 ns past the         Padding in three passes with a reserve       4_cts log of tpg_top-route-10:
                  padding target                               leaves 0.13 to 0.16 ns; the ECO stage        u_part3/clk 0.154 ns past; its ECO
                                                               balances the groups again on extracted       stage: 5.256 .. 5.921 ns extracted,
                                                               wires, in rounds from below                  5.730 .. 6.011 ns predicted after
                                                                                                            236 cells, 12 groups 0.05 ns or
                                                                                                            more past; routed and extracted
                                                                                                            again, 5.767 .. 6.221 ns (open)
 FR5    medium    u_pll/REF is the one clock pin over 150 ps   A clkbuf_16 beside REF, east of the PLL's    clock report at tt of
                  at tt (0.171 ns), fed over about 770 um      clearance                                    tpg_top-route-7: 0 of 3,237 pins
                                                                                                            over 150 ps; routed, tpg_top-
                                                                                                            signoff-5: 0 of 3,110 over (102 ps)
 FR6    low       The trunk runs at y 1,101.3 um, not midway   None: the trunk height does not bind         none
                  above the inner row (1,084 um)
 FR7    low       The core clock mux sits 310 um below         None yet                                     none
                  CLKOUT, pulled to the scan_clk pin
 FR8    low       Port-0 address pins lie 130 to 220 um from   None: the engines now take the whole         none
                  the engine band                              facing channel
 FR9    low       Port-1 address bits 4 to 7 sit on the        None: they reach the release logic, which    none
                  port-0 data edge, which the orientation      is not banded
                  table does not show
 FR10   low       The SRAM grid makes the row and stack        None: the section gives the nominal widths   check-floorplan (channel rules)
                  channels 124.94 and 106.2 um wide
=====  ========  ===========================================  ===========================================  =================================

3. Not examined
===============

The LOCK term of the core reset during scan shift is bypassed in test mode and
has no review case of its own.
