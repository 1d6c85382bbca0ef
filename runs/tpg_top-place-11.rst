..
   ---------------------------------------------------------------------------
   tpg_top-place-11.rst
   Top placement with setup repair in the flow
   ---------------------------------------------------------------------------

=====================================================
tpg_top-place-11: setup repair in the placement stage
=====================================================

The top's placement stage now repairs setup on the legal placement
(``PLACE_REPAIR_SETUP = 1``). The top was synthesized and placed by ``make
top-place`` with 8 threads against the abstract of the routed partition
(``tpg_part-signoff-3``).

=======================  ============  ============  ===========  ==================
 run                      WNS (ns)      TNS (ns)      hold (ns)    area (um2), util
=======================  ============  ============  ===========  ==================
 place-10                 -1.073        -47.6         -0.502       2,608,622, 64%
 place-11                 +0.116        0.0           -0.739       2,609,416, 64%
=======================  ============  ============  ===========  ==================

Each sign-off mode was timed on the placed database by the scratch script of
``tpg_top-place-10``.

==========  ==================  ==================
 mode        setup WNS, TNS      hold WNS, TNS
==========  ==================  ==================
 func        +0.120, 0           -0.739, -220.045
 shift       +6.555, 0           -0.739, -216.176
 capture     +6.555, 0           -0.739, -216.176
==========  ==================  ==================

Setup meets the period in every mode at placement. Hold is at ff with ideal
clocks, before the clock tree and its hold repair; the scratch clock tree of
``tpg_top-cts-1`` left -0.011 ns. The layout is in ``tpg_top-place-11.png``.
