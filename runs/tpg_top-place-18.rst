..
   ---------------------------------------------------------------------------
   tpg_top-place-18.rst
   Taller top outline for north-band routing tracks
   ---------------------------------------------------------------------------

==================================================
tpg_top-place-18: outline 100 um taller (scratch)
==================================================

The detailed route of placement 17 (``tpg_top-route-2``) kept most of its
violations in the north band, where the global route used 88% of the
horizontal tracks and about 40% of the vertical ones. A taller outline adds
horizontal tracks there, since the stacks, partitions and inner SRAM row
stay where they are and only the north band grows.

Placement 18 is the netlist of placement 17 on an outline of 3,520 x
1,275 um (``DIE_HEIGHT`` 1275 on the command line) with a target density of
0.40, so that the logic takes up the added height. It was run by the flow's
own stages in a scratch folder at 7 threads.
The PLL, its halo and the west-edge pins move up with the north edge, and
the clock trunk stays midway between the inner SRAM row and the north edge.

The runs compare as follows.

==================================  ===============  ===============
 figure                              placement 17     placement 18
==================================  ===============  ===============
 outline (um)                        3,520 x 1,175    3,520 x 1,275
 placement WNS (ns)                  +0.035           +0.051
 clock tree branch target (ns)       5.701            5.565
 clock tree WNS (ns)                 -0.264           -0.214
 global route overflow               0 (21 extra)     0 (18 extra)
 global route usage, all layers      31.1%            25.3%
 global route WNS, TNS (ns)          -0.469, -4.19    -0.510, -5.61
 global route hold at ff (ns)        -0.173           -0.050
 horizontal usage, y 900-950 um      88.3%            84.5%
 horizontal usage, y 950-1000 um     82.5%            72.4%
 horizontal usage, y 1000-1050 um    70.0%            57.6%
==================================  ===============  ===============

Usage is the routing heat map of the global route, averaged from x = 700 to
2,900 um (``scripts/congestion_png.tcl`` draws it, in
``tpg_top-route-2-congestion.png`` and ``tpg_top-place-18-congestion.png``).
The band right above the inner SRAM row gains least, because the RMW
engines and the port-1 capture flops stay beside their SRAMs whatever the
height. That band needs its horizontal demand lowered as well, for example
by taking long east-west nets to met5 or by a wider channel between the
inner row and the north-band logic.

The detailed route of placement 18 (7 threads, stopped after four
iterations) fell much faster than that of placement 17 (8 threads):

=============  ==============  ==============
 iteration      placement 17    placement 18
=============  ==============  ==============
 0              63,217          47,220
 1              42,369          27,234
 2              40,200          25,253
 3              17,994          6,821
=============  ==============  ==============

The outline was not changed in the committed settings in this session,
because the route of placement 18 was not finished and the outline is to
join the limits. It is the first change to make for the next route.
