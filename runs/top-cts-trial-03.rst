Top clock tree: leaves balanced, chains ordered by leaf
=======================================================

Trials of the clock tree stage on the top's placed database of the 0.5 um
halo build (``9_place.odb`` from commit ``8be4ec5``, with the RTL and tile of
``top-route-02``), 3 threads. The figures are the flow's, with placement
parasitics: arrivals and setup at SS, hold at FF.

Why
---

The stage as committed at ``8be4ec5`` left the top's registers spread from
538.5 to 669.7 ps at SS, and its hold repair inserted 11,475 buffers, with
1,623 more at global routing. Where each hold buffer's output goes was
counted:

=====================================  ======
Load of a hold buffer                  Count
=====================================  ======
SI of a scan flop                      5,556
another hold buffer                    4,198
D of a flop                              670
buffer or logic input                    308
=====================================  ======

So most of the buffers sat on shift paths, clock-to-output into SI, where
the chain stitched by location before the tree changed leaf at almost
every flop. The tile's stage showed the same (2,839 of 4,308 at SI, 1,096
chained).

Trials
------

1. Leaves balanced after the tree (``balance_clock_leaves`` in
   ``flow/clock_tree.tcl``), on the tree of ``8be4ec5``. A first version
   judged each leaf after editing the ones before it, read new nets
   without parasitics and delayed some late leaves too (maximum 690 ps).
   Judging every leaf first and then editing gave:

   .. code-block:: text

      [INFO FLW-0070] 3 leaf drivers made stronger for slew
      [INFO FLW-0071] balance round 1: 878 leaves delayed, registers 624.0 ps (564.5 to 668.5), target 634.5 ps
      [INFO FLW-0071] balance round 3: 107 leaves delayed, registers 638.1 ps (615.5 to 668.5), target 634.5 ps
      [INFO FLW-0071] balance round 5: 0 leaves delayed, registers 638.1 ps (624.3 to 668.5), target 634.5 ps
      [INFO FLW-0072] 1413 balance buffers

   The late end (660 to 668 ps) is 17 leaves behind one long-wire buffer
   in the south-west, which balancing leaves as it is. Before hold repair
   the balanced tree still had 7,720 hold endpoints, so balancing alone
   does not cut the buffers.

2. As 1, with the chains ordered by clock leaf after the tree
   (``flow/scan_restitch.tcl``):

   .. code-block:: text

      [INFO FLW-0082] chains restitched by clock leaf: 7491 leaf changes before, 1319 after, 36 unloaded buffers removed
      [INFO RSZ-0046] Found 2045 endpoints with hold violations.
      [INFO RSZ-0032] Inserted 4300 hold buffers.

   The stage then read -148.7 ps of setup at ``scan_out[34]``, because the
   chain's last leaf group no longer ended next to its port. The last
   flop's leaf now goes last.

========================  ====================  ====================
Figure                    ``8be4ec5``           trial 2
========================  ====================  ====================
register arrivals, SS     538.5 to 669.7 ps     624.3 to 668.5 ps
leaf changes in chains    7,491                 1,319
hold endpoints at tree    6,834                 2,045
hold buffers at tree      11,475                4,300
instances after stage     84,573                78,775
========================  ====================  ====================

Not checked here: global routing and the tiles' arrivals on the new tile,
which ``top-route-03`` gives.
