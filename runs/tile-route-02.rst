Tile on its 58% outline
=======================

The locked limits now carry the outline as a goal, at most 7,680 um2 for
the tile. ``tile-route-01`` sat at 55.5% on an 89.10 um square. This run
rebuilt the tile to GDS on the new outline with ``make tile-gds
tile-abstract``, 8 threads, and then signed it off.

Attempts
--------

Four starts were stopped once the figures showed they would miss, and each
fix went into the next.

1. Growth estimate 5%: core 85.59 um, die 87.75 um, 7,700 um2, over the
   goal. Stopped at the floorplan.
2. Growth 4% (core 85.32 um, die 87.48 um) and 20 ps of hold margin, for
   the 13 ps that flat timing read below the tile alone. The tree stage
   inserted 4,684 hold buffers and global routing ended at 4,387.3 um2 of
   cells, 60.6%, over the band. Flat timing on ``top-route-02`` then showed
   that the 13 ps were a path from the top's ``scan_in[2]`` straight into
   a tile chain, which the top's edge registers remove, so the margin went
   back to 10 ps.
3. A 20 ps hold budget on the tile's inputs, since the top's registers
   launch at the tiles' mean arrival. Still 4,344 hold buffers, 2,839 of
   them at SI pins and 1,096 feeding those, so shift paths were the cost.
4. Chains ordered by clock leaf after the tree, 10 ps of margin: 404 hold
   buffers at the tree, 4,068.9 um2, which on the 85.32 um core would land
   near 56%, under the band. The growth estimate went down to 2%.

5. Growth 2%, routed to GDS, but sign-off failed its port-buffer check on
   ``scan_out[0]`` and ``scan_out[1]``: the reordering had moved each scan
   port onto the chain's ends and dropped the port buffers. Each chain now
   keeps its first and last flop, and with them its port buffers.

This run
--------

The flow at commit ``04bed38``, from the tree onwards on the placed
database of attempt 5 (same floorplan, placement and settings). Growth 2%
gives a core of 84.51 um and a die of 86.67 um (7,511.7 um2). Global
routing had no overflow, and detailed routing reached zero violations in
its fifth pass (8,884, 1,066, 733, 10, 0) in 27 minutes.

.. code-block:: text

   [INFO FLW-0001] synthesized 3731.3 um2 with 3502 flops, scan netlist 3986.6 um2, routed estimate 4066.3 um2
   [INFO FLW-0002] core 84.510 um square, die 86.670 um
   [INFO FLW-0082] chains restitched by clock leaf: 2121 leaf changes before, 339 after, 0 unloaded buffers removed
   [INFO RSZ-0032] Inserted 402 hold buffers.

=============================  ===========  ==========  ============  ==========
Figure                         placed       clock tree  global route  routed
=============================  ===========  ==========  ============  ==========
setup WNS, SS (ps)             +89.2        +31.9       +11.6         +63.8
hold WNS, FF (ps)              +15.3        +10.0       +10.0         +6.3
instances (no fill)            30,860       31,803      31,817        --
cell area (um2)                3,943.9      4,071.0     4,072.0       4,040.0
=============================  ===========  ==========  ============  ==========

The routed column is sign-off's. Against ``tile-route-01`` the hold buffers
at the tree fell from about 2,000 to 402 and the cell area from 4,162.7 to
4,040.0 um2.

Sign-off
--------

``signoff run signoff/gemm_tile.toml -j 4 --record`` on this database gave
SIGNOFF PASS (28 passed, 16 minutes):

.. code-block:: text

   PASS  slack        30 of 30 items passed, 287 s
   PASS  clocks       10 of 10 items passed, 567 s
   PASS  ir           2 of 2 items passed, 562 s
   PASS  drc          3 of 3 items passed, 908 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS gemm_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record

========================  ===========================================
Figure                    sign-off (``tile-route-01`` in brackets)
========================  ===========================================
setup slack, func         +63.8 ps SS, +209.9 ps TT, +239.5 ps FF, the last two on chain outputs (+90.9, +187.8, +221.4)
hold slack, func          +12.3 ps SS, +11.1 ps TT, +6.3 ps FF (+19.5, +11.0, +6.9)
setup slack, shift        +5,808.6 ps SS
hold slack, shift         +6.3 ps FF
clock mean, port skew     212.7 ps at SS, 12.4 ps (limit 58.8)
clock slew                35.9 ps at TT (limit 60)
die area                  7,511.7 um2 (goal at most 7,680; 7,938.8)
utilization               57.0% (4,072.0 um2 of cells and taps, make targets-tile)
IR drop                   0.17% VDD, 0.18% VSS (limit 0.8%)
power                     5.50 mW at TT (5.62)
========================  ===========================================

``make targets-tile`` passes all seven targets, utilization at the low
edge of its band (57.0%). The register file is 9.4% of the cell area, and
its worst loop slack is +83.9 ps at SS. The tile's hold at FF is +6.3 ps,
from a scan path beside the output register; hold on inputs now counts
from the 20 ps budget, which the top must deliver and flat timing checks.
