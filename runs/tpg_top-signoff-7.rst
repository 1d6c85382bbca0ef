..
   ---------------------------------------------------------------------------
   tpg_top-signoff-7.rst
   Sign-off of the top after its second ECO round
   ---------------------------------------------------------------------------

==============================================================
tpg_top-signoff-7: sign-off of the top after ECO round 2
==============================================================

``signoff run signoff/tpg_top.toml`` on the final database of
``tpg_top-route-13`` after its second ECO round (commit 89d4359): the
test-mode hold stage read ``5_2_timing.odb``, and fill, final, GDS and
abstract followed (``make top-views`` with ``HOLD_INPUT_tpg_top=5_2_timing``
and the hold stamp taken as old, since the hold stage's script had been
edited while it ran; see ``tpg_top-route-13``). The same stages run again
with the committed flow gave the same netlist, DEF and hold database. About
45 min::

   FAIL  electrical   22 of 29 items passed
           fail slew/func/ss_100C_1v60: 2 pins over; worst clone11556/A 0.8601 ns (at most 0.5), wire11396/A 0.7471 ns (at most 0.5)
           fail slew/func/tt_025C_1v80: 2 pins over; worst clone11556/A 0.6111 ns (at most 0.5), wire11396/A 0.5221 ns (at most 0.5)
           (the same two pins in shift and capture at ss and tt)
           fail pending/capacitance/*/ss_100C_1v60: nothing fails under the pending row tpg_top:electrical:capacitance/*/ss_100C_1v60: remove the row
   OPEN  slack        71 of 72 items passed
           fail setup/func/ss_100C_1v60: -0.13499 ns (at least 0), u_core_regs/access_addr[7]$_DFF_P_/Q to u_core_regs/read_data[6]$_DFF_P_/D; 7 of 7887 endpoints miss, by 0.4467 ns in all
   PASS  drc          3 of 3 items passed
   OPEN  record       0 of 1 items passed
   SIGNOFF FAIL tpg_top (not signed off): 28 passed; failed: electrical; open: slack, record; not applicable: frozen, rebuilt, faults

Every other check passed: hold and removal in every mode and corner, LVS,
antennas, IR drop, the clocks, the goals, gate-level simulation and the
mutants (the same survivors 21 and 103). Against ``tpg_top-signoff-6``, the
setup miss fell from -0.456 ns on 11 endpoints to -0.135 ns on 7, the
capacitance miss of ``u_ram3`` ``dout1[6]`` is gone, and two slew misses on
the inputs of cells that the second round added are new.

The project's own checks on the same final files:

- ``make check-flat-timing``: func at ss fails on setup (-0.134 ns, the same
  path), clk_core insertion (10,012 sinks from 5.828 to 6.340 ns, latest
  ``u_part3/u_regs/g_channel[1].pedestal_value[1]``, against 6.0 ns) and
  boundary skew (-0.284, -0.347, -0.273 and -0.429 ns for ``u_part0`` to
  ``u_part3``, against 0.25 ns). func at tt and ff, shift and capture at
  every corner pass; EN and TRIM to the PLL have +20.422 ns setup at ss and
  +0.079 ns hold at ff.
- ``make check-scan-shift``: 10 chains, 3,504 shift cycles, no wrong or
  unknown bit; chain 8 has 3,248 flops and chain 9 122.
- ``make check-reset-x``, ``make check-pll-supply`` and ``make
  check-floorplan-final`` pass.
