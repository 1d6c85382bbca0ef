..
   ---------------------------------------------------------------------------
   tpg_top-route-11.rst
   Top rebuilt from the floorplan without the synthesis buffers, stopped in
   global route
   ---------------------------------------------------------------------------

=====================================================================
tpg_top-route-11: synthesis buffers removed, stopped in global route
=====================================================================

Why
---

The worst setup path of ``tpg_top-route-10`` at ss after its ECO stage,
from ``u_ring/u_tracker/lane_half`` to
``u_ring/g_sram[0].u_rmw/stage_decrement`` (-1.313 ns), was read cell by
cell on the routed database. Its 42 cells span 8.7 mm of Manhattan
distance between the launching flop at x = 1,216 um and the capturing
engine at x = 815 um:

- from the tracker's inverter ``_06598_`` (x 1,267 um) the signal went
  east through two repair buffers to ``_06599_``, a ``buf_6`` of the
  synthesized netlist standing at x = 3,169 um, and from there back west
  through six repair buffers to ``_06600_`` at x = 785 um: 4.3 mm where
  the two ends are 0.5 mm apart;
- of the path's 13.0 ns, about 7 ns are in 22 buffers (``wire*``,
  ``rebuffer*``, ``load_slew*``).

The synthesized netlist holds 860 buffers (456 of them ``clkbuf_1``). The
placer puts each where its fanout pulls it, and no later repair moves one.
The flow's own placement stage keeps them. ORFS's stock floorplan script
either removes them all (``remove_buffers``, with ``REMOVE_ABC_BUFFERS``)
or lets a timing repair take out those on failing paths.

Settings
--------

Scratch build of the flow in a separate work tree at commit 3a97c9a, with
``remove_buffers`` added at the end of the top's floorplan script. The rest
as in ``tpg_top-route-10`` (8 threads, the same partition views). The
change was not committed.

Results
-------

======================================  ====================  =======================
 figure                                  tpg_top-route-10      tpg_top-route-11
======================================  ====================  =======================
 synthesis buffers removed               0                     860 of 860
 placement: electrical repair            7,441 buffers,        7,925 buffers,
                                         4,637 resized         4,072 resized
 placement: setup at ss (estimate)       +0.042 ns             +0.042 ns
 clock tree: setup at ss                 +0.015 ns             -1.664 ns
 clock tree: insertion max / skew        5.752 / 0.335 ns      5.828 / 0.286 ns
 clock tree: pins over 150 ps at tt      0 of 3,237            22 of 3,244
 global route: first timing repair       -2.995 to -1.053 ns   -2.832 ns to -1.081 ns
                                         (TNS -37.3 ns)        (TNS -63.7 ns) when
                                                               stopped
======================================  ====================  =======================

After the clock tree, the worst path ran from the input ``trg_ready`` to
the FIFO's clock gates: ``u_ring/u_fifo/_1326_`` (``nor2_4``) drove the
enables of seven gate copies, 0.38 pF with a slew of 3.64 ns, where a
synthesis buffer had driven them before. The global route stage's
electrical repair mended that, and its timing repair then reached about
the figure of ``tpg_top-route-10``, with 800 endpoints still failing where
``tpg_top-route-10`` ended with 179. The worst endpoints were again the RMW
engines' ``stage_decrement`` and the SRAM write data (``u_ram3`` and
``u_ram4`` ``din0``). The run was stopped during that repair, after 2,980
iterations, since it was no better at the stage where ideas are judged.

Outcome
-------

Removing the synthesis buffers does not shorten the long tracker paths:
the repair buffers take their place, and the clock gates' enable nets
lose the buffers that shared out their load. The floorplan keeps the
buffers. The tracker-to-engine paths stay the top's setup limit (see
``tpg_top-route-10`` and the ECO stage's record in ``tpg_top-eco-2``).
