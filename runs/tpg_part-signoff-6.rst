..
   ---------------------------------------------------------------------------
   tpg_part-signoff-6.rst
   Partition sign-off of its rebuilt GDS
   ---------------------------------------------------------------------------

=================================================
tpg_part-signoff-6: partition GDS streamed again
=================================================

The partition was built again from its global route in ``tpg_top-route-5``
(flow at commit a48ace5), because its route stage script had changed. Its
databases, netlist, DEF, abstract and Liberty views came out identical by
SHA-256 to those of ``tpg_part-signoff-5``, but its GDS was streamed again
and differs in the date fields of its library and structure records. The
top's whole run ``tpg_top-signoff-2`` therefore found no run of the
partition that had judged this GDS (levels open), and its LVS reported
that nothing showed the partition clean.

``signoff run signoff/tpg_part.toml -j 12`` on the rebuilt files:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 343 s
   PASS  lvs          9 of 9 items passed, 346 s
   PASS  mutants      2 of 2 items passed, 468 s
           note: survivor 9 (all): rtl/tpg_clock_gate.sv:13: u_regs.g_channel[0].u_gate_chan_a.test_enable stuck at 0 at pin SCE of u_regs.g_channel[7].u_gate_chan_b.u_cell
           note: survivor 11 (all): rtl/tpg_part_regs.sv:56: u_regs.access_valid is never reset
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tpg_part: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

Every figure equals its row in ``signoff.csv`` from ``tpg_part-signoff-5``.
The top's ``signoff run --only levels,lvs`` afterwards
(``build/signoff/tpg_top-levels-1``) passes levels, and its LVS no longer
reports the partition, only the 11 shorts of the top's own wires. The two
mutant survivors are listed in the specification's testbench section and
were not analysed.
