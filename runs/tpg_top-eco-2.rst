..
   ---------------------------------------------------------------------------
   tpg_top-eco-2.rst
   The ECO stage again on tpg_top-route-10, with a placement estimate fitted
   to extraction
   ---------------------------------------------------------------------------

==========================================================================
tpg_top-eco-2: the ECO stage with a fitted placement estimate (reverted)
==========================================================================

Why
---

The ECO stage of ``tpg_top-route-10`` expected -0.159 ns of setup at ss
after its repairs and got -1.313 ns once its nets were routed and
extracted again. Its repairs time every net that they change on the
placement estimate and every other net on its extraction. The estimates
were compared on that run's ECO database (``5_2_eco.odb``) in a scratch
session, each for all nets at once, on the worst path and the worst
endpoints:

=================================================  ================  ================
 parasitics of every net                            worst path        worst slack
=================================================  ================  ================
 slow extraction (the reference)                    -1.313 ns         -1.313 ns
 placement estimate, platform values                +0.240 ns         0 or more
 global route estimate, fitted layer values         -0.928 ns         -0.928 ns
 placement estimate, fitted Steiner values          -1.052 ns         -1.052 ns
=================================================  ================  ================

Along the worst path the placement estimate with the platform's values
gave 20 to 50% less capacitance on the long nets (0.171 pF against 0.268
pF on the net of ``u_ring/u_tracker/_06598_``) and 0.24 ns less on the
650 um wire into ``u_ring/wire1443``. The routed wires run only 6% longer
than the Steiner trees (1.00 under 50 um, 1.08 from 200 to 1,000 um).

Two ways were tried:

- Global-route parasitics for the changed nets (``estimate_parasitics
  -global_routing``, then the extraction read again for the rest). The
  resizer then legalizes each new buffer at once, and crashed in the
  placer (``dpl::Opendp::pointOffMacro``, signal 8) until the placer was
  initialized on the locked placement. The clock balance's first buffer
  then stopped the incremental global route with GRT-0183 (heap underflow)
  on ``u_ram2/clock_balance_delay_net11693``, and with the estimate taken
  after the balance, ``estimate_parasitics`` refused with EST-0005. Not
  used.
- The placement estimate with values fitted to extraction (commit
  ccce420): ``scripts/wire_rc_nets.tcl`` wrote each net's Steiner length
  beside its extracted resistance and capacitance, ``scripts/fit_wire_rc.py
  --steiner-output`` summed them per type of net, and the ECO stage read
  ``set_wire_rc -corner slow`` with signal 1.974e-3 kohm/um and 2.147e-4
  pF/um, clock 1.528e-3 kohm/um and 1.914e-4 pF/um (34,671 signal and
  1,679 clock nets of ``tpg_top-route-10``'s ECO database).

Run
---

Commit ccce420, the ECO stage alone on ``tpg_top-route-10``'s
``5_2_route.odb`` in the build folder, 8 threads and the router at 12
(the router shared the machine with other runs, so its time is long).

===============================================  ====================  =====================
 figure                                           tpg_top-route-10      tpg_top-eco-2
                                                  ECO stage             (fitted estimate)
===============================================  ====================  =====================
 setup at ss before the repairs (extracted)       -1.005 ns             -1.005 ns
 clock balance                                    234 cells, 5.730      the same
                                                  to 6.011 ns
 electrical repair                                171 resized,          179 resized,
                                                  69 buffers            124 buffers
 setup repair                                     63 buffers, 259       210 buffers,
                                                  resized, 30 swaps,    1,526 resized,
                                                  3 clones              217 swaps, 5 clones
 hold buffers                                     17                    12
 repaired estimate: setup at ss                   -0.159 ns             -1.755 ns
                                                                        (TNS -153.2 ns)
 cells changed                                    814                   1,704
 nets changed (new)                               1,650 (434)           2,989 (637)
 nets routed again                                1,721                 3,057
 router violations by iteration                   18,264 at 0,          25,329, 14,924,
                                                  0 after 16            6,050 at 3, 1,623
                                                                        at 8, 39 at 12, 0
                                                                        after 17
 antenna rounds                                   2                     2 (25 nets, 4, 0)
 untouched nets with new wires                    3,890 of 34,684       4,523 of 33,551
 after the stage, extracted: setup at ss          -1.313 ns             -2.210 ns
                                                  (TNS -69.8 ns)        (TNS -219.6 ns)
 hold at ff                                       +0.023 ns             +0.027 ns
 slew / capacitance misses at ss                  29 / 0                95 / 0
 clk_core groups                                  5.767 to 6.221 ns     5.760 to 6.131 ns
===============================================  ====================  =====================

The repaired estimate came 0.455 ns short of the routed result, against
1.154 ns with the platform's values. But the repair that it steered
resized six times the cells, changed nearly twice the nets, and the route
of 3,057 nets moved the wires of 4,523 others: the result was 0.9 ns worse
than the stage without the fitted values. The test-mode hold stage was
also run on this database (25 buffers, shift hold -1.195 / -0.420 ns at
ss / ff before and +0.257 / +0.052 ns after), and its final database gave
-2.210 ns at ss; the run was stopped while it wrote the views, and was not
signed off.

Outcome
-------

Commit 8806914 reverts ccce420: the ECO stage times changed nets on the
platform's values again. A closer estimate alone does not give a better
routed result here, since the repair of the long tracker paths by resizing
and buffering is undone by the route of the nets that it changes. The
routed top of record stays ``tpg_top-route-10`` with its ECO stage of
78abd1f, and the test-mode hold stage on it (``tpg_top-hold-1``).
