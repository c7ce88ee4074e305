Top clock tree on the placed tile's views
=========================================

``flow/cts.tcl`` on the top's placed database of ``top-place-02``, 6
threads, as a trial of the new clock tree stage before the tile was routed.
The tile's views then came from its placed database, with an ideal clock.

The tree builder balanced the top's registers against the tile's clock
insertion delay, which the placed view gives as 1,684 ps (rise) because the
tile's clock net was still one unbuffered net to about 3,500 flops. The
same view gives the tile's ``clk`` pin a load of about 1,240 fF. The tool's
own lines:

.. code-block:: text

   [INFO CTS-0036]  inserted 2893 delay buffers
   cts_tree: setup WNS -5262.2 ps, TNS -5373092.8 ps, hold WNS -4290.3 ps

   45.59 3011.35 ^ delaybuf_1332_clk/Y (BUFx12_ASAP7_75t_L)
  832.17 3843.53 ^ u_tile_2_0/clk (gemm_tile)

The top's tree can only be built against the routed tile's views, whose
``clk`` pin drives the tile's own tree and whose clock insertion delay is
that tree's latency. The top now waits for the routed tile, and this
database was dropped. Nothing else was run on it.
