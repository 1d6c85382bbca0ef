..
   ---------------------------------------------------------------------------
   tpg_top-route-13.rst
   Top rebuilt from synthesis with the overtaken rows and the port's settling
   ---------------------------------------------------------------------------

===========================================================================
tpg_top-route-13: top rebuilt with the overtaken rows and the port settling
===========================================================================

Settings
--------

Commit bc24dd7, the whole top from synthesis in an empty build folder; the
partition is that of ``tpg_part-signoff-8``. Make at 8 threads, the router
at 12, the router's calls bounded as in ``tpg_top-route-12``. The RTL
changes since ``tpg_top-route-12`` are the two of the README's section on
the RTL freeze: the release logic's overtaken flags, one per ring row, which
lose every new crossing while an overtaken row is held, and the register
port's two settling edges after its reset.

Synthesis and placement
-----------------------

25,570 cells synthesized (23,824 in ``tpg_top-route-12``), most of the
difference the 256 overtaken flags with their set and clear terms and the
256-input OR into the ring-full test. Chain 8 has 3,248 flops (2,992).

At the end of placement (ideal clocks, placement estimate)::

   worst slack max -0.032
   tns max -0.032
   Design area 2765319 um^2 56% utilization.

Clock tree
----------

On placement estimates at the end of the stage::

   4_cts: slow setup worst slack -0.499 ns, total negative slack -3.787 ns
   4_cts: fast hold  worst slack 0.040 ns, total negative slack 0.000 ns
   clock tree slow func: clk_core insertion max 5.722 mean 5.567 min 5.431 ns, skew 0.290 ns over 3373 sinks, latest u_part3/clk
   clock tree slow func: boundary skew u_part0 -0.157, u_part1 +0.123, u_part2 -0.208, u_part3 -0.290 ns, partition insertion 1.91119 ns from its view
   clock tree typical func: ... 0 of 3498 over 0.150 ns

Global route
------------

No overflow on any layer (met1 35.0%, met2 19.2%, met3 22.9% of their
resources). The timing repair started from -4.210 ns on 523 endpoints, the
worst the core registers' read data, and ended at::

   5_1_grt: slow setup worst slack -0.019 ns, total negative slack -0.038 ns
   5_1_grt: slow hold  worst slack 0.302 ns, total negative slack 0.000 ns
   5_1_grt: fast hold  worst slack 0.048 ns, total negative slack 0.000 ns
   Design area 2830785 um^2 58% utilization.

The two failing endpoints are ``u_ring/base_tag[1]`` to ``u_ram4``'s write
enable, through the held-row multiplexer and the overtaken OR into the
ring-full decision. 2,197 antenna diodes and 2,008 jumpers went in (1,575
and 1,852 in ``tpg_top-route-12``), and two nets were still over the
antenna ratio at the end of the stage. 4,079,355 um of global route wire
(3,757,898 um).

Detailed route
--------------

The route stage ran from that global route at 12 threads and converged in
1 h 38 min, without a retry. The first call reached 0 violations at
iteration 16, after three iterations at 17. Three antenna rounds followed,
each with its own call to 0, and the last check found no net over the
ratio:

===========  =======================  =============================
 call         diodes inserted before   violations by iteration
===========  =======================  =============================
 first                                 51,567, 32,649, ... 21, 17,
                                       17, 17, 0 (16)
 round 1      265 (182 nets)           8,424, 3,704, ... 11, 7, 7, 0
 round 2      34 (21 nets)             1,000, 317, 233, 77, 57, 57, 0
 round 3      16 (5 nets)              197, 10, 6, 0
===========  =======================  =============================

::

   [INFO ANT-0002] Found 0 net violations.
   Design area 2831574 um^2 58% utilization.
   Total wire length = 3517083 um.
   Total number of vias = 324081.

The window beside the middle clock hub where ``tpg_top-route-12`` stalled
did not stall here. Why it stalled there was not traced, since that run's
database was in the build folder that this one replaced.
