..
   ---------------------------------------------------------------------------
   integration.rst
   Integration notes for tpg_top and tpg_part
   ---------------------------------------------------------------------------

===============================
Malindi-TPG integration notes
===============================

1. Design
=========

``tpg_top`` is the trigger-primitive generator of the front-end ASIC, a hard
block for the chip's own floorplan. It contains four copies of the hardened
partition ``tpg_part`` (``u_part0`` to ``u_part3``), eight 256 x 32 OpenRAM
SRAMs (``u_ram0`` to ``u_ram7``) and the core clock PLL ``u_pll``. The chip
delivers the front-end bus, the 37.5 MHz reference, the slow-control clock,
three resets, the test pins and two supply pairs, and takes the trigger output
and the register port. The block makes its own 75 MHz core clock, so no core
clock crosses its boundary.

These notes give what the chip needs from the views alone. The top's last
routed run is ``tpg_top-route-13`` on a 3,880 x 1,275 um outline, with the
partition of ``tpg_part-signoff-8``, and its sign-off is
``tpg_top-signoff-8``, which is open on setup. Figures
that name the first routed run, ``tpg_top-route-5`` on the 3,520 um outline,
have not been taken again on the new outline and hold only as of that run. Top timing figures rest on the PLL abstract and on the
SRAM's typical-only Liberty, so they are estimates.

2. Supplies
===========

The block has one digital supply pair and the PLL's own pair. They are listed
in the following table.

============  =======  =======  ===========================================================
 supply        volts    layer    pins
============  =======  =======  ===========================================================
 VDD, VSS      1.8      met5     the top grid's horizontal straps, 1.6 um wide, 27.2 um
                                 apart on each net and interleaved, 46 for VDD and 47 for
                                 VSS, from the west edge to the east edge (from x = 204.36
                                 um in the rows beside the PLL)
 VDDA, VSSA    1.8      met5     one 6 x 6 um pin each on the west edge, VSSA at y =
                                 1,072.24 um and VDDA at y = 1,081.24 um
============  =======  =======  ===========================================================

VDDA and VSSA feed the PLL alone. They run as separate met5 straps from their
pins to the PLL and must never be joined to VDD and VSS, neither inside the
block nor on the chip. The chip brings them from a supply pair of their own.

The static IR drop of each net is given in the following table with the load
that it assumed. Every figure is at the typical corner, with the activity of
the testbench workload on the final netlist. The limits are the
specification's: 2% at the top and 1% in the partition for each digital rail,
and 2% at 3 mA for the PLL supply.

==========  ======  =================  =========================================  ====================
 level       net     drop               load                                       run
==========  ======  =================  =========================================  ====================
 tpg_top     VDD     0.10%, 1.88 mV     167.1 mW (about 93 mA), the whole          tpg_top-signoff-8
                                        block's workload power, with 3 mA taken
                                        for each SRAM
 tpg_top     VSS     0.04%, 0.73 mV     as VDD                                     tpg_top-signoff-8
 tpg_top     VDDA    0.03%, 0.49 mV     5.4 mW, 3 mA                               tpg_top-signoff-8
 tpg_top     VSSA    0.05%, 0.96 mV     5.4 mW, 3 mA                               tpg_top-signoff-8
 tpg_part    VDD     0.008%, 0.14 mV    8.02 mW (about 4.5 mA)                     tpg_part-signoff-6
==========  ======  =================  =========================================  ====================

The sign-off feeds each net over its pin shapes, and the top's abstract gives
every met5 strap as a pin over its whole length. The top figures therefore
assume each strap held at the supply along its length. A chip grid that
reaches the straps only at the die edges adds its own drop, and that case has
not been run.

3. Clocks, resets and start-up
==============================

3.1 Clocks
----------

The block's clocks are listed in the following table.

==========  ==========  ===========  ====================================================
 clock       pin         frequency    use
==========  ==========  ===========  ====================================================
 clk_core    none        75 MHz       PLL output, twice ref_clk, every core flop and the
                                      SRAMs
 clk_ref     ref_clk     37.5 MHz     PLL reference and the PLL control registers
 clk_sc      sc_clk      10 MHz       register port and status
 clk_scan    scan_clk    25 MHz       every flop in test mode
==========  ==========  ===========  ====================================================

``ref_clk`` and ``sc_clk`` are asynchronous to each other. ``clk_core`` is
treated as asynchronous to both, and every path between them passes a
synchronizer. The front-end bus and the trigger output are timed against
``clk_core`` inside the block, as the interface specification gives.

3.2 Resets
----------

Each domain has its own active-low reset pin, asserted asynchronously and
released through a synchronizer in its domain. Every reset pin must be held
low for at least 500 ns while ``ref_clk`` and ``sc_clk`` run. The pins are
listed in the following table.

============  ========  =============================================================
 pin           domain    held in reset also
============  ========  =============================================================
 core_rst_n    core      while the synchronized PLL LOCK is low, except in test mode
 ref_rst_n     ref       never
 sc_rst_n      sc        never
============  ========  =============================================================

No order of release is required. Each reset alone leaves the other domains
working, as the specification describes, and a register access to a domain in
reset is refused at once with the REFUSED status bit set.

3.3 Start-up and PLL lock
-------------------------

In normal start-up the chip powers VDD and VDDA, starts ``ref_clk`` and
``sc_clk``, and holds the three resets low for at least 500 ns. PLL_CTRL
takes its reset value (EN = 1, TRIM = 0x80) when ``ref_rst_n`` is asserted,
so the PLL starts during the reset. The PLL model asserts LOCK 256 reference
cycles (6.83 us) after the reference edge that samples EN high, and again
after any change of TRIM. This lock time is the behavioral model's and an
estimate until the analog team gives its own figure.

Until LOCK is seen high through its synchronizer, the core domain stays in
reset even after ``core_rst_n`` is released. During that time
``trg_valid`` is low, ``fe_data`` and ``fe_first`` are ignored, and core
register accesses are refused. PLL_CTRL and STATUS stay reachable, so
software can read STATUS.LOCK and change TRIM. Once the core leaves reset it
waits for the first ``fe_first`` mark before it processes a crossing.

When lock is lost, the core returns to reset and the sticky LOCK_LOST bit is
set. The core starts again with the next ``fe_first`` after it relocks.

4. Test mode and scan
=====================

With ``test_mode`` high, clock muxes replace ``clk_core``, ``clk_ref`` and
``clk_sc`` by ``scan_clk``, so the PLL is bypassed, and the reset
synchronizers pass the reset pins straight to their flops. ``test_mode`` must
be static. ``scan_en`` high selects shift and low selects capture. The three
reset pins must be held high during shift, because in test mode they reach
the flops directly. The tester changes an input 10 to 20 ns after the rising
edge of ``scan_clk`` and strobes an output 20 ns after it, at the pins.

Every flop is on one of ten chains, which are listed in the following table
with their lengths in run ``tpg_top-route-13``.

=======  ==================  ==================  ==========  =============================
 chain    ports               domain              flops       lockup latches
=======  ==================  ==================  ==========  =============================
 0, 1     scan_in/out[1:0]    u_part0             843, 844    none
 2, 3     scan_in/out[3:2]    u_part1             843, 844    none
 4, 5     scan_in/out[5:4]    u_part2             843, 844    none
 6, 7     scan_in/out[7:6]    u_part3             843, 844    none
 8        scan_in/out[8]      top, core           3,248       none
 9        scan_in/out[9]      top, ref then sc    122         scan_lockup_9_1, open while
                                                              the ref-domain clock is low
=======  ==================  ==================  ==========  =============================

The longest chain, 8, sets the shift length at 3,248 cycles. Every chain ends
on a flop with an asynchronous reset or set, so ``scan_out`` is known once the
resets have acted. The scan shift simulation of the final netlist shifted
every chain (3,504 cycles, no wrong or unknown bit) on the final files of
run ``tpg_top-route-13`` after its second ECO round (``make
check-scan-shift``), and the four-state reset simulation (``make
check-reset-x``) passed on the same files.

5. Outline, pins and keep-outs
==============================

The block's outline in run ``tpg_top-route-13`` is 3,880 x 1,275 um, with the
long side south. Its signal pins are placed as in the following table.

=======  =======  ===============================================================
 edge     layer    pins
=======  =======  ===============================================================
 south    met2     fe_data[447:0] and fe_first, each partition's 112 bits inside
                   its own quarter of the edge
 north    met2     trg_data[119:0], trg_valid, trg_ready
 west     met3     ref_clk, sc_clk, scan_clk, the resets, the register port,
                   test_mode, scan_en, scan_in, scan_out
=======  =======  ===============================================================

The top routes on met1 to met5, with its power grid on met4 and met5. Its
abstract obstructs li1 to met5 over the whole outline, so the chip places no
cell and routes no wire over the block, and reaches it only at its pins. The
partitions route on met1 to met4, with their supply pins on met4, and the top
routes met5 over them.

The PLL sits in the north-west corner (origin at 22.76, 1,090.24 um,
orientation N). It has a 20 um halo with no cells, and no met1 to met4
routing crosses the PLL or its halo. Its abstract obstructs met1 to met4 over
the whole macro, and its pins are on met5. The keep-out lies inside the
block and is held by the block's own floorplan, so the chip needs none of its
own for it.

6. Hand-off views
=================

6.1 Views by level
------------------

``make handoff-views`` collects the views of both levels into
``build/handoff/tpg_part`` and ``build/handoff/tpg_top``. It first builds each
level's final database and views through ``make part-views`` and ``make
top-views``, which rebuild nothing that is up to date. The views are listed
in the following table by their names in those folders.

=========  ================================  ================================  =========================
 view       tpg_top                           tpg_part                          tpg_pll
=========  ================================  ================================  =========================
 GDS        tpg_top.gds                       tpg_part.gds                      none, a black box
 LEF        tpg_top.lef, abstract, signal     tpg_part.lef, abstract, signal    views/tpg_pll.lef, pins
            pins met2 and met3, supply pins   pins met2, supply pins met4,      met5, obstruction met1
            met5, obstruction li1 to met5     obstruction li1 to met4           to met4
 Liberty    tpg_top_ss_100C_1v60.lib,         tpg_part_ss_100C_1v60.lib,        ss, tt and ff, written
            tpg_top_tt_025C_1v80.lib,         tpg_part_tt_025C_1v80.lib,        by hand
            tpg_top_ff_n40C_1v95.lib          tpg_part_ff_n40C_1v95.lib
 netlist    tpg_top.v                         tpg_part.v                        behavioral model
                                                                                views/tpg_pll.v
 SPEF       tpg_top_slow.spef,                tpg_part_slow.spef,               none
            tpg_top_typical.spef,             tpg_part_typical.spef,
            tpg_top_fast.spef                 tpg_part_fast.spef
 SDC        tpg_top_func.sdc,                 tpg_part_func.sdc,                none
            tpg_top_shift.sdc,                tpg_part_shift.sdc,
            tpg_top_capture.sdc               tpg_part_capture.sdc
=========  ================================  ================================  =========================

Each folder also holds ``manifest.sha256`` with the SHA-256 of each view in
the format of ``sha256sum``, so ``sha256sum -c manifest.sha256`` checks a
delivered folder. The target fails before it writes anything when a view
that the flow leaves is missing or empty, as ``make handoff-views-bad``
shows. The slow, typical and fast SPEF files are extracted with the kit's
maximum, nominal and minimum RC rules.

Each Liberty view is written in a session with its corner alone, because
with several corners loaded each view would get the slow corner's
clock-to-output times. The top's flow loads only its slow and fast corners,
so its typical view is written by the hand-off target from the final
database with the typical SPEF and the tt views of the kit cells, the PLL
and the partition, and the SRAM's typical view, which stands in at each
corner.

The SDC of each mode is written by OpenSTA's ``write_sdc`` after the level's
sources (``tpg_top.sdc`` with ``tpg_top_scan.sdc``, ``tpg_part.sdc`` with
``tpg_part_scan.sdc``) are read on the final netlist and slow SPEF with
``SIGNOFF_MODE`` set to the mode. The written files hold the mode's case
analysis and need neither ``SIGNOFF_MODE`` nor the helper of the sign-off
installation that the sources call, and all their clocks are propagated.
Their port delays count from the clock arrival at one register clock pin
(``-reference_pin``), which the sources choose at the mean arrival at ss. At
ff the sources choose another ``clk_core`` pin of the top, whose arrival in
run ``tpg_top-route-5`` differs by about 0.02 ns. Read back on the final
netlists at ss, the top's func and shift files and the partition's func file
gave the same setup and hold reports as their sources. Each file of the top
gives one warning (STA-1554) for the maximum delay from ``u_pll/LOCK``,
which the sources suppress, and that path is still timed. The sources read
without ``SIGNOFF_MODE`` give the flow's mode, in which the functional and
test clocks are both defined.

6.2 Timing arcs
---------------

The Liberty views of both levels are written by ``write_timing_model`` from
the final database with its extracted parasitics and the level's SDC in the
flow's mode. They hold timing and pin capacitance only, without power. The
arcs count the level's own clock tree (the partition's ``clk`` to
``sum_valid`` is 2.73 ns at ss into 0.5 fF).

An arc can only refer to a clock port. At the top, ``clk_core`` starts at the
PLL inside the block, so ``fe_data``, ``fe_first``, ``trg_ready``,
``trg_data`` and ``trg_valid`` carry arcs against ``scan_clk`` only. Their
functional timing is not in the Liberty view. The chip must take it from the
budgets of the interface specification (input delay 6.0 ns on the front-end
bus, output delay 5.3 ns on the trigger output, both against the mean
``clk_core`` arrival at the port registers), which the top's own sign-off
holds.

The top's arcs are listed by clock pin in the following table. The three
resets have setup arcs without hold, because their hold check is false. Each
clock pin also carries its insertion delay as minimum and maximum clock tree
path arcs, given at ss for run ``tpg_top-route-5``.

==========  ==============================================  ==============================  ==============
 clock pin   setup and hold arcs                             clock-to-output arcs            insertion (ns)
==========  ==============================================  ==============================  ==============
 ref_clk     scan_en, test_mode, scan_in[9], and setup       none                            2.01 to 2.57
             only from ref_rst_n
 sc_clk      reg_req, reg_write, reg_addr, reg_wdata,        reg_ack, reg_rdata,             1.36 to 2.06
             scan_en, test_mode, and setup only from the     scan_out[9]
             three resets
 scan_clk    all data inputs, and setup only from the        all outputs                     1.76 to 7.86
             three resets
==========  ==============================================  ==============================  ==============

The top's SDC also gives its clock pins the ``sky130_fd_sc_hd__buf_4``
driving cell of the other inputs, and ``write_timing_model`` counts that
cell's delay into every arc from a clock pin. At tt in run
``tpg_top-route-5`` it adds about 0.48 ns at ``ref_clk``, 0.36 ns at
``scan_clk`` and 0.08 ns at ``sc_clk``, so a chip that models its own clock
drivers counts that delay twice. The partition's views leave it out.

The LEF views of these runs carry no antenna areas on their pins. The
abstract script writes them from the cells behind each pin from commit
e630a02 on, so the rebuilt views will carry them.

6.3 PLL views
-------------

The PLL's views are written from the analog team's figures and are estimates
until that team delivers its own. The cell area (160 x 160 um) and the
control pins' setup of 1.5 ns and hold of 0.8 ns to REF are the
specification's. Pin capacitances and the transition and capacitance limits
rest on the abstract alone.

The figures give no output drive for CLKOUT or LOCK, so their Liberty pins
have no drive tables. The timer takes a zero transition and no
load-dependent delay at both pins. In run ``tpg_top-route-5`` at ss, the
CLKOUT net carries 84 fF (20 loads, 19 of them antenna diodes) against the
Liberty's 0.10 pF limit, and the wire alone gives a transition of 6.8 ps at
the first clock mux. The error lies on the path that every ``clk_core`` sink
shares, so it cancels in setup and hold between core flops. It makes the
clock insertion figures optimistic by the first mux's extra delay at the
true PLL transition, which is unknown. LOCK drives 14 fF into one buffer
and a diode, and is bounded only by a maximum delay, so its missing drive has
no effect on a check. A drive table from the analog team removes both
caveats.

7. Checks on the views
======================

What was run on each view, and what was not, is listed in the following table.

===============  ======================================================  ==========================================
 view             run on it                                               not run
===============  ======================================================  ==========================================
 partition GDS    DRC and LVS clean (tpg_part-signoff-7)                  nothing
 top GDS          DRC and LVS clean, antennas clean                       density in the DRC
                  (tpg_top-signoff-8)
 netlists         bench on both final netlists, equivalence and           nothing
                  gate-level simulation (tpg_top-signoff-8); scan shift
                  and four-state reset simulations (its files)
 SPEF             slow, typical and fast read by flat timing, which       nothing
                  fails at the top (tpg_top-signoff-8's files), and by
                  the port-budget runs
 SDC              read in every mode without a warning by the sign-off    nothing
                  (tpg_top-signoff-8) and by the port-budget runs
 Liberty, LEF     every Liberty view parsed by sta and yosys, every       a comparison of any Liberty view with
                  LEF by OpenROAD. The partition views time the top in    flat timing of its layout
                  its own sign-off
 PLL views        parsed by sta and yosys, and used in the top's flow     any comparison with the analog design
                  and sign-off
===============  ======================================================  ==========================================

8. Partition ports
==================

The partition ``tpg_part`` has the ports listed in the following table. Every
output comes from a flop and every data input goes straight to a flop. Widths
are given for ``NUM_LIN`` = 2.

==============  =====  =======  ================================================
 port            dir    width    function
==============  =====  =======  ================================================
 clk             in     1        clk_core
 rst_n           in     1        core reset, asynchronous assert
 fe_data         in     112      front-end half word
 xing_run        in     1        the word sampled at the same edge is processed
 xing_phase      in     1        half of that word
 xing_tag        in     8        crossing tag of that word
 sum_valid       out    1        sums of a processed half
 sum_half        out    1        0 for cells 0 and 1, 1 for cells 2 and 3
 sum_cell_lo     out    12       sum of cell 2h
 sum_cell_hi     out    12       sum of cell 2h+1
 sum_starts      out    4        ToT starts accepted in the half
 cor_valid       out    2        a correction, one bit per linearizer
 cor_energy      out    32       16-bit energy per linearizer
 cor_cell        out    4        2-bit trigger cell per linearizer
 cor_tag         out    16       8-bit origin tag per linearizer
 cfg_valid       in     1        register access, one-cycle pulse
 cfg_write       in     1        1 for a write
 cfg_addr        in     7        register offset
 cfg_wdata       in     32       write data
 cfg_rdata       out    32       read data, two cycles after cfg_valid
 scan_en         in     1        scan shift enable
 test_mode       in     1        test mode, opens the clock gates
 scan_in         in     2        scan chain inputs
 scan_out        out    2        scan chain outputs
==============  =====  =======  ================================================

The sums of a half word sampled at E0 leave the partition at E2 and are
written to the SRAMs at E3. A correction leaves at E5 and is read from its SRAM
at E6 or E7.

9. Partition port budgets
=========================

9.1 Derivation
--------------

Every partition input goes straight to a flop and every output comes from a
flop, so each top-level path through a partition port holds exactly one
register at each end. The core cycle is therefore split equally, and each side
gets half of it, counted from the mean clock arrival at the registers of that
level. The top's clock tree balances the partitions' clock pins to its own
registers, including each partition's own insertion delay, so the two means
coincide and the two halves add up to one cycle.

The budgets and what they leave to each side are listed in the following
table, for the slow corner with 0.4 ns of setup uncertainty.

===================================  ==============  ==========================================  =====================================
 ports                                budget          top side                                    partition side
===================================  ==============  ==========================================  =====================================
 fe_data                              input 6.667     6.0 ns of the front end, then one buffer    pin to input flop, 6.27 ns
                                      max, 0 min      in the 25 um input strip (0.67 ns)
 xing_*, cfg_*, rst_n, test_mode      input 6.667     clock to output of a top flop and the       pin to flop, 6.27 ns
                                      max, 0 min      route along the partition row
 sum_*, cor_*                         output 6.667    route to the SRAM write port or the RMW     clock to output and route to the
                                      max, 0 min      flop, write-port mux and SRAM setup         pin, 6.27 ns
 cfg_rdata                            output 6.667    route to the register slave's read flop     as above
                                      max, 0 min
 scan_in, scan_en, scan_out           half the        as above                                    as above
                                      period
===================================  ==============  ==========================================  =====================================

The budgets hold while the registers on the two sides of a boundary are
clocked together. Of the 0.4 ns setup uncertainty, 0.15 ns is PLL jitter, so
the clock skew between a partition's port register and the top register at
the other end of its path is held to 0.25 ns in the flat timing of both
levels (``make check-flat-timing``).

The front-end bus has the least room, because its 6.0 ns arrive from outside.
Its 0.67 ns in the top cover a buffer and about 30 um of wire, which the
floorplan gives it by placing each die pin straight below its partition pin.
The minimum of 0 ns on both sides holds because no top path is faster than a
flop's clock to output, and the sign-off limits hold the port registers of each
level to the mean arrival.

In the shift and capture modes the partition clock is ``clk_scan``, and every
port gets half of its 40 ns period on each side. Every sign-off mode holds
``scan_en`` by case analysis, so only the flow times it, against ``clk_core``
with the whole cycle, to build its distribution to every flop.

9.2 Figures of the routed top
-----------------------------

The figures in this section come from ``make port-budgets``
(``scripts/port_budgets.tcl``) on the final netlists and SPEF of run
``tpg_top-route-6`` with the partition of ``tpg_part-signoff-7``, stitched
across the boundary as in flat timing. That top missed setup and its
boundary skew limit, so the figures are those of a layout that was not
closed. They rest on the PLL abstract and the SRAM's
typical-only Liberty, so they are estimates. The budgets have not been
written into the partition's constraints yet, and the partition has not been
signed off against them.

Each figure is the worst time of a port group, counted from the mean clock
arrival at that partition copy's own registers. An input is read at the
partition's first cell on the net and an output at its driver, so the short
wire inside the partition is counted on the top's side. At ss an input may
arrive until half the period, and an output must not be required before half
the period less the 0.4 ns setup uncertainty. At ff an input must not arrive
before the mean, and an output must not have to hold beyond the 0.05 ns hold
uncertainty. ``test_mode`` and ``scan_en`` are held by case analysis in every
mode and carry no figure. Unused ``cfg_wdata`` bits are left out.

The mean clock arrival at the partition registers at ss is 5.347, 5.477,
5.605 and 5.242 ns on ``clk_core`` for ``u_part0`` to ``u_part3``, and
5.895 to 6.153 ns on ``clk_scan``; at ff it is 1.950 to 2.042 ns on
``clk_core``. The func figures at ss are given in the following table.

==============  =====  ================  =========  =========  =========  =========
 ports           dir    limit (ns)        u_part0    u_part1    u_part2    u_part3
==============  =====  ================  =========  =========  =========  =========
 fe_data         in     at most 6.667     6.636      6.507      6.376      6.748
 xing_*          in     at most 6.667     2.859      2.051      2.442      3.189
 cfg_* inputs    in     at most 6.667     2.721      3.435      3.686      4.515
 cfg_rdata       out    at least 6.267    6.549      7.266      6.122      6.704
 sum_*           out    at least 6.267    2.026      2.607      1.201      1.142
 cor_*           out    at least 6.267    5.143      4.264      5.186      5.842
 rst_n           in     at most 6.667     3.232      3.939      4.681      5.897
 scan_in         in     at most 6.667     7.991      8.259      8.813      9.447
 scan_out        out    at least 6.267    4.592      3.737      3.040      2.621
==============  =====  ================  =========  =========  =========  =========

The shift and capture figures at ss are the same, and are given in the
following table. In the test modes the tester times the top's pins against
``scan_clk`` at its port, so ``fe_data`` and ``scan_in`` arrive with the
tester's 20 ns, and ``scan_out`` is required 20 ns before the pin is strobed.

==============  =====  ================  =========  =========  =========  =========
 ports           dir    limit (ns)        u_part0    u_part1    u_part2    u_part3
==============  =====  ================  =========  =========  =========  =========
 fe_data         in     at most 20.0      20.661     20.532     20.401     20.772
 xing_*          in     at most 20.0      2.886      2.078      2.469      3.216
 cfg_* inputs    in     at most 20.0      2.748      3.463      3.713      4.543
 cfg_rdata       out    at least 19.6     33.244     33.961     32.817     33.399
 sum_*           out    at least 19.6     28.720     29.302     27.896     27.836
 cor_*           out    at least 19.6     31.838     30.958     31.880     32.536
 rst_n           in     at most 20.0      23.317     24.025     24.767     25.983
 scan_in         in     at most 20.0      21.349     21.617     22.171     22.805
 scan_out        out    at least 19.6     17.951     17.096     16.399     15.980
==============  =====  ================  =========  =========  =========  =========

The hold figures at ff in func are given in the following table.

==============  =====  ================  =========  =========  =========  =========
 ports           dir    limit (ns)        u_part0    u_part1    u_part2    u_part3
==============  =====  ================  =========  =========  =========  =========
 fe_data         in     at least 0        -0.027     -0.050     -0.084     0.008
 xing_*          in     at least 0        0.297      0.123      0.375      0.661
 cfg_* inputs    in     at least 0        0.471      0.480      0.642      0.749
 cfg_rdata       out    at most 0.05      -0.633     -0.938     -0.978     -1.119
 sum_*           out    at most 0.05      -0.093     -0.289     -0.279     -0.239
 cor_*           out    at most 0.05      0.023      -0.164     -0.167     -0.104
 rst_n           in     at least 0        0.837      1.076      1.320      1.672
 scan_in         in     at least 0        0.178      0.332      0.471      0.707
 scan_out        out    at most 0.05      -0.604     -0.900     -1.070     -1.219
==============  =====  ================  =========  =========  =========  =========

The hold figures at ff in shift and capture are the same, and are given in
the following table.

==============  =====  ================  =========  =========  =========  =========
 ports           dir    limit (ns)        u_part0    u_part1    u_part2    u_part3
==============  =====  ================  =========  =========  =========  =========
 fe_data         in     at least 0        -0.038     -0.061     -0.095     -0.003
 xing_*          in     at least 0        0.287      0.112      0.365      0.651
 cfg_* inputs    in     at least 0        0.460      0.470      0.632      0.738
 cfg_rdata       out    at most 0.05      -0.643     -0.949     -0.977     -1.129
 sum_*           out    at most 0.05      -0.104     -0.299     -0.289     -0.249
 cor_*           out    at most 0.05      0.013      -0.174     -0.177     -0.115
 rst_n           in     at least 0        0.749      0.985      1.218      1.570
 scan_in         in     at least 0        0.167      0.321      0.460      0.696
 scan_out        out    at most 0.05      -0.615     -0.910     -1.081     -1.230
==============  =====  ================  =========  =========  =========  =========

In func at ss the front-end bus uses 6.376 to 6.748 ns of its 6.667 ns,
0.081 ns over it in ``u_part3``. ``sum_*`` is required only 1.1 to 2.6 ns
after the mean, because ``sum_starts`` reaches the ready flags of the 256
ring rows in the same cycle; those are the tightest paths below, down to
-0.254 ns. ``cfg_rdata`` of ``u_part2`` is required 0.145 ns before its
share. The scan ports exceed the partition's share in func, because the top
gives them half a cycle at its own pins. In shift and capture at ss
``fe_data``, ``rst_n`` and ``scan_in`` arrive after the 20 ns share (by up
to 0.772, 5.983 and 2.805 ns) and ``scan_out`` is required 1.6 to 3.6 ns
before it, while the tightest boundary paths of those modes keep 8.5 ns of
slack. At ff the front-end bus arrives up to 0.095 ns before the mean and
every output holds within its 0.05 ns share.

The five tightest boundary paths in func at ss are given in the following
table.

============  ==========================================  =======================================
 slack (ns)    startpoint                                  endpoint
============  ==========================================  =======================================
 -0.254        u_part3/u_sums/sum_starts[2]$_DFF_PN0_/Q    u_ring/u_release/ready[243]$_DFF_PN0_/D
 -0.242        u_part3/u_sums/sum_starts[2]$_DFF_PN0_/Q    u_ring/u_release/ready[207]$_DFF_PN0_/D
 -0.105        u_part3/u_sums/sum_starts[2]$_DFF_PN0_/Q    u_ring/u_release/ready[15]$_DFF_PN0_/D
 -0.008        u_part3/u_sums/sum_starts[2]$_DFF_PN0_/Q    u_ring/u_release/ready[143]$_DFF_PN0_/D
 0.058         u_part3/u_sums/sum_starts[2]$_DFF_PN0_/Q    u_ring/u_release/ready[79]$_DFF_PN0_/D
============  ==========================================  =======================================

The five tightest boundary paths in shift and capture at ss are given in the
following table.

============  ============  =====================================================
 slack (ns)    startpoint    endpoint
============  ============  =====================================================
 8.540         core_rst_n    u_part3/u_regs/g_channel[7].u_gate_chan_b/u_cell/GATE
 8.572         core_rst_n    u_part3/u_regs/g_channel[6].u_gate_chan_b/u_cell/GATE
 8.600         core_rst_n    u_part3/u_regs/g_channel[7].u_gate_chan_a/u_cell/GATE
 8.612         core_rst_n    u_part3/u_regs/g_channel[6].u_gate_chan_a/u_cell/GATE
 8.613         core_rst_n    u_part3/u_regs/g_channel[5].u_gate_chan_a/u_cell/GATE
============  ============  =====================================================

The five tightest hold paths across the boundary at ff in func are given in
the following table.

============  ==============  =====================================
 slack (ns)    startpoint      endpoint
============  ==============  =====================================
 0.203         fe_data[259]    u_part2/u_input/data_e0[35]$_DFF_P_/D
 0.207         fe_data[224]    u_part2/u_input/data_e0[0]$_DFF_P_/D
 0.207         fe_data[292]    u_part2/u_input/data_e0[68]$_DFF_P_/D
 0.207         fe_data[285]    u_part2/u_input/data_e0[61]$_DFF_P_/D
 0.210         fe_data[242]    u_part2/u_input/data_e0[18]$_DFF_P_/D
============  ==============  =====================================

The five tightest hold paths across the boundary at ff in shift and capture
are given in the following table.

============  ==============  =====================================
 slack (ns)    startpoint      endpoint
============  ==============  =====================================
 0.182         fe_data[259]    u_part2/u_input/data_e0[35]$_DFF_P_/D
 0.185         fe_data[224]    u_part2/u_input/data_e0[0]$_DFF_P_/D
 0.185         fe_data[292]    u_part2/u_input/data_e0[68]$_DFF_P_/D
 0.186         fe_data[285]    u_part2/u_input/data_e0[61]$_DFF_P_/D
 0.189         fe_data[242]    u_part2/u_input/data_e0[18]$_DFF_P_/D
============  ==============  =====================================

10. Partition pins
==================

In run ``tpg_part-signoff-7`` the partition is 610 x 345.44 um. Its height
follows from the cell area after scan replacement, with the well taps, and
its width from 54% utilization of its final layout (the specification's
section on outline and area). Signal pins are on met2 at the north and south edges, and the
supply pins are the met4 straps, 1.6 um wide at a 27.14 um pitch. The pins
are placed as in the following table, read from the partition's abstract,
with x measured from the partition's west edge in orientation N. The
mirrored partitions (FN) see the same pins from the east.

==================================  ======  ===========  =================================================
 pins                                edge    x (um)       reason
==================================  ======  ===========  =================================================
 fe_data[111:0]                      south   0.7..209.1   spread evenly in bit order over the 210 um that
                                                          the partition's quarter of the die edge leaves
                                                          u_part0, 1.88 um pitch
 xing_phase, xing_run, xing_tag      south   213..228     beside the front end, which they qualify at the
                                                          same edge, fed along the input strip
 cor_*, sum_*                        north   0.7..134     the west end faces the SRAM stack for u_part0 and
                                                          u_part3, and the gap between two inner-row SRAMs
                                                          for u_part1 and u_part2
 rst_n, scan_*, test_mode            north   289..299     beside the clock, towards the top's control
 clk                                 north   305          centre, where the top's clock branch drops
 cfg_*                               north   492..608     east end of the north edge, towards the top's
                                                          register slave
==================================  ======  ===========  =================================================
