..
   ---------------------------------------------------------------------------
   tpg_part-cts-1.rst
   Partition clock tree, first run
   ---------------------------------------------------------------------------

=====================================
tpg_part-cts-1: clock tree and repair
=====================================

The clock tree was built on the placed partition (3_place.odb, WNS +0.57 ns
at ss with ideal clocks) with ``make part-cts NUM_CORES=8``. The SDC was read
again after the tree, so the port budgets count from the mean clock arrival,
and setup and hold were repaired at the slow and fast corners together.

The tree builder split the clock into a net for the 32 channel clock gates and
a net for the 999 free registers::

   [INFO CTS-0011]  Clock net "clk" for macros has 32 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 999 sinks.
   [INFO RSZ-0032] Inserted 146 hold buffers.
   4_cts: slow setup worst slack 0.499 ns, total negative slack 0.000 ns
   4_cts: fast hold  worst slack 0.065 ns, total negative slack 0.000 ns

The worst setup path is the linearizer's product, a chain of eight ``fa_1``
cells from ``difference_e3`` to ``product_low_e4``. The 146 hold buffers sit
mainly on the input register and the register bus, whose inputs have a
minimum delay of 0 against the mean arrival. The electrical report was empty.
Nothing was changed, and the database went on to global route.

The figures of the run are listed in the following table (placement estimate
of the wires, ss for setup and ff for hold).

==================  ==============  ==============
 figure              3_place         4_cts
==================  ==============  ==============
 WNS (ss)            +0.573 ns       +0.499 ns
 TNS (ss)            0               0
 hold WNS (ff)       -0.065 ns       +0.065 ns
 cell area           100,988 um2     109,406 um2
 utilization         56%             60%
 run time            --              24 s
==================  ==============  ==============

The clock latency at ss is about 2.0 ns to the free registers and 1.1 ns to
the clock-gate pins. The gating checks have 1.3 ns of setup skew against them
and pass.
