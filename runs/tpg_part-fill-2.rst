..
   ---------------------------------------------------------------------------
   tpg_part-fill-2.rst
   Partition repair on routed wires, second run, and final database
   ---------------------------------------------------------------------------

========================================
tpg_part-fill-2: routed repair and final
========================================

With the extraction in a session of its own, the fill stage repaired the
routed database, and the final stage and the GDS followed
(``make part-gds NUM_CORES=8 ROUTE_THREADS=8``)::

   [INFO RSZ-0034] Found 9 slew violations.
   [INFO RSZ-0039] Resized 9 instances.
   fill: 9 cells resized or added on routed wires
   [INFO DRT-0199]   Number of violations = 268.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   6_final: slow setup worst slack 0.257 ns, total negative slack 0.000 ns
   6_final: fast hold  worst slack 0.063 ns, total negative slack 0.000 ns

The repair works with a 10% margin on slew and capacitance, so it resized
eight cells beside the one over the limit. Only those nine cells moved, and
the detailed router cleared its markers in four iterations. The electrical
report of the final stage is empty.

The figures before and after the repair are listed in the following table
(extracted parasitics, ss for setup, ff for hold).

====================  ==============  ==============
 figure                final-1         fill-2
====================  ==============  ==============
 WNS (ss)              +0.258 ns       +0.257 ns
 TNS (ss)              0               0
 hold WNS (ff)         +0.063 ns       +0.063 ns
 slew misses (pins)    2               0
 DRC markers           0               0
 antenna nets          0               0
 cell area             111,323 um2     111,358 um2
 utilization           61%             61%
 run time              1 min 30 s      5 min 13 s
====================  ==============  ==============

The run times include the final stage and the GDS. The timing views were
written from this database, one corner per session, and the fast view's
clock-to-output of ``sum_valid`` at the smallest load is 0.96 ns against
2.72 ns in the slow view.

The routed layout (met1 to met4 only) is shown in ``tpg_part-routed.png``.
It was drawn from 6_final.gds with the following command and script::

   klayout -zz -rd gds=build/flow/tpg_part/6_final.gds \
     -rd lyp=$FLOW_HOME/platforms/sky130hd/sky130hd.lyp \
     -rd png=runs/tpg_part-routed.png -r layout_png.py


   import pya

   view = pya.LayoutView()
   view.load_layout(gds, True)
   view.load_layer_props(lyp)
   view.set_config("background-color", "#ffffff")
   view.set_config("grid-visible", "false")
   view.set_config("text-visible", "false")

   shown = {(68, 20), (69, 20), (70, 20), (71, 20)}
   layers = view.begin_layers()
   while not layers.at_end():
       props = layers.current().dup()
       props.visible = (props.source_layer, props.source_datatype) in shown
       view.set_layer_properties(layers, props)
       layers.next()

   view.max_hier()
   view.zoom_fit()
   view.save_image(png, 800, 512)
