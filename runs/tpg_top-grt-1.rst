..
   ---------------------------------------------------------------------------
   tpg_top-grt-1.rst
   First global route of the top, scratch run
   ---------------------------------------------------------------------------

=============================================
tpg_top-grt-1: first global route (failed)
=============================================

The global-route stage was run on the clock tree of ``tpg_top-cts-1`` in a
scratch folder, with 6 threads and the platform's layer adjustments. It ran
its 50 extra iterations over 56 minutes and stopped with congestion.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            565040        202537           35.84%             5 /  1 / 3000
   met2            475308        155737           32.77%             1 /  5 / 4992
   met3            358008         93007           25.98%             5 /  1 / 732
   met4            237777         30637           12.88%             1 /  2 / 579
   met5             52248          7600           14.55%             2 /  1 / 445
   Total          1688381        489518           28.99%            14 / 10 / 9748
   [ERROR GRT-0116] Global routing finished with congestion.

Overall usage is 29%, so the overflow is local. The 8,121 congested edges of
the report were counted in tiles of 250 um. Three quarters of them lie at x
500 to 1,500 um and y 0 to 750 um: the south-west partition ``u_part0``, the
input strip below it, the channel above it and the west stack's channel.
Inside the partitions met1 to met4 are obstructed, so every net that crosses
that corner has to use the 25 um input strip, the 20 um channels between
partitions, the 60 um channel above the row or met5. The nets that make up
that demand were not yet broken down, and no layer adjustment of the top's
own (``flow/tpg_top/pre_grt.tcl``) was tried. Detailed routing of the top was
not started.
