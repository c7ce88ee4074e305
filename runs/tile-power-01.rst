Tile power on its sustained workload
====================================

Sign-off used to read the tile's power and IR drop on the tile bench's run
``+test=workload +case=basic,commit,special``, the three short cases back
to back: 41 beats in 763 cycles (898.5 ns). That activity is far below the
rated rate. In the top's own sustained workload each tile takes a beat in
about 46% of the cycles, and the top's sign-off counts every tile at the
power of the tile's own run, so both levels' power and IR drop rested on
the low figure (5.50 mW a tile on ``tile-route-02``).

What changed
------------

Commit ``e3b5d60`` adds the tile case ``workload`` (``tile_workload`` in
``model/make_cases.py``). It streams ten microbatches of 64 E4M3 beats,
with a beat in every cycle of a microbatch, and each microbatch is checked
and committed before the next. A drain ends the case. The run takes 640
beats in 1,004 cycles (1,181.9 ns at 850 MHz), a beat in 64% of the
cycles. ``designs/gemm_tile.json`` runs it on the tile bench as
``+test=workload``, and the ``[power]`` table of ``signoff/gemm_tile.toml``
names that run (``workload = "test=workload"``) as the activity for power
and IR drop. The run of the three cases stays as a test.

The layout is ``tile-route-02``'s. The flow at commit ``7b5ca0a`` rebuilt
the tile, and sign-off's ``rebuilt`` check found the committed views equal
to the rebuilt ones.

Sign-off
--------

``make signoff-tile`` (``signoff run signoff/gemm_tile.toml -j 6``) gave
SIGNOFF PASS with 29 checks passed in 14 minutes. The timing, clock, area
and DRC figures are those of ``tile-route-02`` (setup +63.8 ps at SS, hold
+6.3 ps at FF, port skew 12.4 ps, 4,040.0 um2).

.. code-block:: text

   PASS  power        3 of 3 items passed, 563 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  ir           2 of 2 items passed, 638 s
           note: static, with ideal supplies: VDD over its 16 pin shapes on M6; VSS over its 16 pin shapes on M6
   PASS  record       14 of 14 items passed, 0 s
   SIGNOFF PASS gemm_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

   total: 9.348 mW on the run test=workload, mode func, corner TT
   drop/VDD: 0.188 % (at most 0.8), 1.32 mV at clkbuf_leaf_87_clk_regs (34.02, 1.89)
   drop/VSS: 0.19171 % (at most 0.8), 1.34 mV at clkbuf_leaf_87_clk_regs (34.02, 1.62)

An earlier run of the same configuration gave the same power and failed
only ``record`` (28 passed):

.. code-block:: text

   fail power_mw: 9.3476, recorded as 5.4951 (within 0.11)

A run of the power check alone with ``--record`` then wrote 9.3476 mW into
``runs/signoff.csv``, and in this run ``record`` passes.

=============================  ============================  ============================
Figure                         ``tile-route-02``             ``tile-power-01``
=============================  ============================  ============================
workload run                   basic, commit, special        workload
workload_ns                    898.5                         1,181.9
workload_energy_nj             4.94                          11.05
power_mw                       5.495                         9.348
clock network (mW)             1.272                         1.457
sequential (mW)                2.537                         3.294
combinational (mW)             1.686                         4.597
internal (mW)                  3.666                         5.745
switching (mW)                 1.696                         3.489
leakage (mW)                   0.133                         0.113
IR drop VDD                    1.20 mV (0.17%)               1.32 mV (0.19%)
IR drop VSS                    1.23 mV (0.18%)               1.34 mV (0.19%)
mean drop, VDD and VSS         0.16 mV                       0.28 mV
worst node, both rails         ``clkbuf_leaf_87_clk_regs``   ``clkbuf_leaf_87_clk_regs``
                               (34.0, 1.9) and (34.0, 1.6)   (34.0, 1.9) and (34.0, 1.6)
=============================  ============================  ============================

The power rose by 70%. Most of the rise is combinational power (1.69 to
4.60 mW) and lies in the lanes (2.77 to 5.71 mW), while the clock network
rose by 15%. The worst node stays at the same leaf clock buffer in the
bottom row, below the lowest M6 strap, and its drop rose by 9% to 10%. The
mean drop rose by 75%, with the total. Leakage in the kit's Liberty depends
on each cell's input state, so it fell with the new activity although no
cell changed.

``make ir-maps IR_DIR=build/signoff/gemm_tile/ir
IR_PREFIX=runs/tile-power-01`` drew ``tile-power-01-ir-VDD.png`` and
``tile-power-01-ir-VSS.png``. Both maps stay in the lowest colour band of
the 3% scale.

Not run
-------

The top was not signed off again, so its power and IR drop at the new tile
power are not measured. ``top-route-08``'s figures (101.89 mW, IR drop
0.97% on VDD and 0.85% on VSS) count each tile at 5.50 mW. As an estimate
only, 16 tiles at 9.348 mW and the top's own 13.97 mW from
``top-route-08`` add up to about 163.5 mW. The grid is a resistive network,
so each node's drop is a sum of the currents' shares, none negative. The
tiles' currents grow 1.70 times and the top's own cells' stay as they are,
so no node's drop can grow more than 1.70 times: at most 1.65% on VDD and
1.45% on VSS, under the top's 2.2% share. That bound holds for
``top-route-08``'s grid and placement, and it is no measurement.

Again at commit ``867c18f``
---------------------------

With the tile cases ``codes``, ``infinities`` and ``normalize`` added to
the tile bench (two more runs), ``make signoff-tile`` gave SIGNOFF PASS
again, 29 checks passed, with the same power (9.348 mW) and IR drop. The
mutant check caught 29 of 30 (control 20 of 20); its one survivor is the
sequencer's ``available`` condition.
