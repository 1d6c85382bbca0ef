..
   ---------------------------------------------------------------------------
   tpg_top-place-8.rst
   Partial blockage over the channel, failed
   ---------------------------------------------------------------------------

==============================================
tpg_top-place-8: partial blockage (failed)
==============================================

The soft blockage over the channel above the partition row was replaced by a
partial blockage with a maximum density of 20%. Global placement used it, but
detailed placement treats it as a full blockage and could not move the cells
out of the channel, which the SRAMs and partitions enclose.

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 86 instances:
   [INFO DPL-0035]  u_ring/g_sram\[3\].u_rmw/stage_forward$_DFFE_PN0N_
   [ERROR DPL-0036] Detailed placement failed.

The soft blockage was restored (``tpg_top-place-9``).
