..
   ---------------------------------------------------------------------------
   tpg_part-signoff-8.rst
   Partition rebuilt from synthesis in an empty build folder
   ---------------------------------------------------------------------------

=========================================================
tpg_part-signoff-8: partition rebuilt from an empty build
=========================================================

The build folder started empty, so ``make part-views`` rebuilt the partition
from synthesis to its views at commit 04b4018 (8 threads, 53 min). Its
inputs are those of ``tpg_part-signoff-7`` except
``flow/common/routed_repair.tcl``, whose router retries only the top sets,
so its route and fill stages ran with the same settings. The sign-off
command then ran on every check.

The main figures equal those of ``tpg_part-signoff-7``::

   PASS  slack        63 of 63 items passed
   slack setup/func/ss_100C_1v60 0.5389 ns (at least 0), g_lin[0].u_linearizer/product_low_e4[5]$_DFF_P_/Q to g_lin[0].u_linearizer/cor_energy[9]$_SDFF_PP1_/D
   electrical slew/func/ss_100C_1v60 0 pins over; worst u_regs/_3152_/Y 1.336 ns (at most 1.491)
   ir drop/VDD 0.0067222 % (at most 1)
   PASS  record       19 of 19 items passed
   SIGNOFF PASS tpg_part: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

Hold at ff is +0.101 ns, the die 210,718 um2 and the cells 108,354 um2, as
before. The bench figures come from the current testbench (workload end at
113,290 ns against 113,502 ns recorded), within the record check's 2%. DRC
density was not checked, as the command notes.
