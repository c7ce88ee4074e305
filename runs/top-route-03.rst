Top on the 58% tile, with the clock plan
========================================

The top rebuilt from synthesis on the new RTL (registered reset, scan edge
registers, commit ``64e23d6``) and the tile of ``tile-route-02``, with the
flow at commit ``04bed38``: the clock plan (leaves balanced, chains ordered
by clock leaf), ``rst_n`` on the west edge, a 100 um wire limit in repair
and the 0.5 um strap halo. Stages up to global routing ran at 8 threads,
detailed routing at 12.

The top's stages read the tile's views of the first tile-route-02 build
(before its chains kept their port buffers). The rebuilt tile changed
neither its outline nor its pins, and its Liberty only in the clock tree's
buffers, so the top was not placed again; sign-off reads the new views.

Floorplan
---------

.. code-block:: text

   [INFO FLW-0040] tile 86.670 x 86.670 um, array 382.32 x 382.32 um
   [INFO FLW-0041] die 464.832 x 422.550 um, west strip 66.31 um, south strip 24.03 um
   [INFO FLW-0011] swapped 10550 flops to SDFHx1
   [INFO FLW-0013] 64 flops left plain by u_scan_edge/*

The die is 196,415 um2 against the goal of at most 200,500 um2 (205,554 um2
in ``top-route-02``).

Clock tree
----------

The first try of this stage delayed a driver that fed registers and a long
wire buffer both, which took 55 registers below it to 768 ps, and its
hold repair stopped at -80 ps. Balancing now splits early registers off
such drivers first.

.. code-block:: text

   [INFO FLW-0073] 591 early groups of registers split off mixed drivers
   [INFO FLW-0070] 16 leaf drivers made stronger for slew
   [INFO FLW-0071] balance round 1: 932 leaves delayed, registers 641.2 ps (579.8 to 762.6), target 667.7 ps
   [INFO FLW-0071] balance round 6: 0 leaves delayed, registers 672.8 ps (634.3 to 762.6), target 667.7 ps
   [INFO FLW-0072] 2151 balance buffers
   [INFO FLW-0064] registers 672.8 ps (634.3 to 762.6), tile pins 481.8 ps (471.0 to 493.4), tiles short by 1.0 ps
   [INFO FLW-0082] chains restitched by clock leaf: 7524 leaf changes before, 1349 after, 20 unloaded buffers removed

Register arrivals after the stage, at SS with placement parasitics:

==============================  ==================  ====================
Figure                          before              this run
==============================  ==================  ====================
least to greatest               538.5 to 669.7 ps   634.4 to 763.8 ps
1st to 99th percentile          --                  660.1 to 690.8 ps
5th to 95th percentile          --                  661.9 to 684.8 ps
tile clock pins                 407.0 to 429.7 ps   471.1 to 493.6 ps
hold buffers, tree              11,475              5,104
hold buffers, global route      1,623               3,172
instances after global route    87,047              85,684
==============================  ==================  ====================

The column before is the tree stage of commit ``8be4ec5`` on the old RTL and
tile, and global routing as in ``top-route-02``.

Of the 10,614 registers, 58 arrive after 700 ps. The latest two (763.8
ps) are the edge registers of tile chains 7 and 15, ``u_scan_edge/
tile_scan_in[7]`` and ``[15]``, at the array's north-east corner beside
their pins, where no other register of the top stands: the builder reached
them over about 500 um of wire through three long-wire buffers. At FF they
are clocked 157 ps after the mean, so their inputs from ``scan_in[7]`` and
``scan_in[15]``, whose minimum delay counts from the mean, need more than
hold repair gave (11 buffers, then it stopped).

Of the 8,276 hold buffers, 1,006 drive SI pins, 1,251 D pins and 3,636
other hold buffers: long strings on a few paths, the scan inputs among
them.

Global route
------------

No overflow (M2 18%, M3 16%, M4 13%, M7 0.02%).

.. code-block:: text

   global_route: setup WNS -19.6 ps, TNS -29.4 ps, hold WNS -33.8 ps, 85684 instances, cell area 10454.6 um2

Setup misses are three paths from the trunk's column 3 registers into
``u_tile_0_3`` (-19.6 ps at worst), the farthest tile from the west strip.
Hold misses are the scan inputs into their edge registers: ``scan_in[15]``
-33.8 ps, ``scan_in[7]`` -31.5 ps, and ``scan_in[23]``, ``[31]`` and
``[24]`` at about -5 ps. Nine slew misses remain on nets to tile pins in
the channels (up to 454 ps against 320).

Detailed routing and final
--------------------------

Pin access found a point for every pin. The router's passes left 23,083,
3,294, 2,285, 45, 1, 1 and 0 violations, in 1 h 57 min on 12 threads
(peak 30.4 GB). The final stage's own extraction read:

.. code-block:: text

   final: setup WNS 6.4 ps, TNS 0.0 ps, hold WNS -41.8 ps, 334208 instances, cell area 66270.9 um2

``make targets-top`` passes all seven targets: aspect 1.1001, channels
11.874 to 11.922 um, the operand and drain pins on their sides, signals to
M7 and supply to M9, SLVT 18.5% of the top's 68,539 cells, and 4 register
stages from the port to the farthest tile (561.3 um).

The layout picture is ``runs/top-route-03.png``.

Sign-off
--------

``signoff run signoff/gemm_top.toml -j 12 --record`` on this database, with
the views of ``make views-top`` committed first. The pending rows were
still ``top-route-02``'s, so the ir check failed on its stale row:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 706 s
           fail slew/func/SS: 3 pins over; worst u_drain_collector/_9208_/B2 0.3523 ns (at most 0.32), place7926/A 0.3518 ns (at most 0.32)
   OPEN  slack        27 of 30 items passed, 712 s
           fail setup/func/SS: -0.012584 ns (at least 0), scan_in[7] to u_scan_edge/tile_scan_in[7]$_DFF_P_/D; 5 of 24092 endpoints miss, by 0.04931 ns in all
           fail hold/func/FF: -0.018865 ns (at least 0), scan_in[24] to u_scan_edge/tile_scan_in[24]$_DFF_P_/D; 47 of 24092 endpoints miss, by 0.2586 ns in all
   OPEN  clocks       5 of 10 items passed, 1346 s
           fail port_skew/func/SS/clk: 0.063919 ns (at most 0.0588), u_scan_edge/scan_out[16]$_DFF_P_/CLK at 0.6783, mean 0.6144; 4 of 519 port registers over
           fail slew/func/TT: 105.45 ps (at most 60), u_scan_edge/scan_out[11]$_DFF_P_/CLK; 10 of 10614 pins over
   PASS  lvs          7 of 7 items passed, 1752 s
   FAIL  ir           2 of 3 items passed, 1910 s
           fail pending/*: nothing fails under the pending row gemm_top:ir: remove the row
   PASS  routing      6 of 6 items passed, 2362 s
   PASS  drc          3 of 3 items passed, 4745 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL gemm_top (not signed off): 26 passed; failed: ir; open: slack, clocks, electrical; not applicable: frozen, antenna, faults, record

The run took 80 minutes, the DRC deck 4,745 s of them on 405 of the die's
2,021 windows. Power on the workload is 102.1 mW at TT. The ir row is
gone from ``signoff/pending``, and the recorded figures are in
``runs/signoff.csv``.

==========================  ====================  ====================
Figure                      ``top-route-02``      this run
==========================  ====================  ====================
setup, func SS              -79.3 ps (33)         -12.6 ps (5)
setup, func TT / FF         +29.3 / +68.5 ps      +78.8 / +103.3 ps
hold, func SS / TT / FF     -31.9 / -37.9 /       +5.0 / +2.4 /
                            -47.4 ps (475)        -18.9 ps (47)
slew misses, SS             11 (533 ps)           3 (352 ps)
port skew, SS               58.6 ps               63.9 ps
clock-pin slew, TT          70.7 ps (6 pins)      105.5 ps (10 pins)
IR drop VDD / VSS           8.56% / 1.09%         0.96% / 0.97%
die area                    205,554 um2           196,415 um2
top's own cells, placed     69,506                68,539
==========================  ====================  ====================

Every slack, port-skew and clock-slew miss falls on the tile chains' edge
registers, the 64 plain flops of ``u_scan_edge``. Their hold misses have
two sources: ``scan_in`` ports, whose minimum delay counts from the mean,
and the tiles' ``scan_out``, whose clock pins lead the mean by the tiles'
insertion. A register such as ``u_scan_edge/scan_out[21]`` sits on a
leaf at 482 ps at FF while its tile's output arrives at 484 ps, and it
needs 497 ps. The IR maps are ``runs/top-route-03-ir-VDD.png`` and
``-VSS.png``; the worst points are a tile's supply node and a long-wire
buffer in the south strip.

Flat timing
-----------

``make flat-timing`` on this database and ``tile-route-02``'s netlist and
SPEF under every copy:

=====================  =============  =============  ==============
Mode, corner           setup WNS      hold WNS       hold in tiles
=====================  =============  =============  ==============
func, SS               +0.4 ps        +5.0 ps        +22.7 ps
func, FF               +118.3 ps      -21.8 ps       -12.3 ps
shift, SS              +5,343.5 ps    +6.6 ps        +30.0 ps
shift, FF              +5,600.3 ps    -21.8 ps       -9.3 ps
=====================  =============  =============  ==============

Every loaded net is annotated. At FF 302 endpoints miss hold: 192 are
tile chain inputs (``chain_data_q``), 14 and 3 are the edge registers, and
the rest are single paths in the router, the trunk and the drain
collector. The chain inputs miss because the tile now counts on 20 ps of
hold from outside, which holds for the top's registers but not between
tiles, whose clock pins spread 23 ps at SS. Setup through the views and
flat timing now agree within 13 ps, against 26 ps in ``top-route-02``.

Gate-level run
--------------

``make gatesim-flat`` on this database's final netlist with
``tile-route-02``'s netlist in all 16 places passed: 60 runs, 0 failed, 315
complete cases with 144,640 drain beats and 8,130 status words compared,
1,678 s of runs in 846 s on 2 jobs.

``make scan-shift-top`` on the final netlists shifts all 38 chains, the
tile chains with their two edge registers (``scan-shift: PASS, 38
chains``).
