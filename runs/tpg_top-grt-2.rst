..
   ---------------------------------------------------------------------------
   tpg_top-grt-2.rst
   Second global route of the top, with layer adjustments, scratch run
   ---------------------------------------------------------------------------

=======================================================
tpg_top-grt-2: layer adjustments (failed)
=======================================================

The global-route stage was run again on the clock tree of ``tpg_top-cts-1``,
in a scratch folder with 4 threads, now with the top's routing layers and the
adjustments that had been written for it (0.30, 0.25, 0.20, 0.15 and 0.15 on
met1 to met5). It ran its 50 extra iterations in 65 minutes.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            376185        195134           51.87%             9 /  1 / 17395
   met2            346139        172652           49.88%             2 /  8 / 20756
   met3            279413        103099           36.90%            13 /  1 / 4492
   met4            183936         46211           25.12%             1 /  4 / 3666
   met5             37686          8532           22.64%             2 /  1 / 1303
   Total          1223359        525628           42.97%            27 / 15 / 47612
   [ERROR GRT-0116] Global routing finished with congestion.

=============  ===============  ==============
 run            adjustments      overflow
=============  ===============  ==============
 grt-1          none             9,748
 grt-2          0.30 to 0.15     47,612
=============  ===============  ==============

The reserved capacity made the local congestion five times worse, so the
top's global route now runs with the layers' full capacity
(``flow/tpg_top/pre_grt.tcl``). The overflow of ``tpg_top-grt-1`` still has
to be resolved in the floorplan before any adjustment can help.
