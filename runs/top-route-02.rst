Top rebuilt from the committed flow
===================================

The top from its synthesized netlist of ``top-place-01`` (RTL at
``db5f380``) through every committed stage: the floorplan that puts the
tiles on the 48 nm M5 pitch, the pins along M4, and the three changes that
``top-route-01`` called for (commits ``ddefd29`` to ``a26373c``):

- the tiles' macro grid with a 1.08 um halo, so that the top's M5 and M6
  straps stop short of the tiles' edges and their scan-chain pins;
- sign-off's 320 ps slew limit on the whole design in the flow SDC, and
  15% of the slew and capacitance limits kept in hand by repair;
- the tiles on a clock tree of their own (``top-cts-trial-02``).

Floorplan to global placement and repair ran on 6 threads, the clock tree
and global routing on 6, detailed routing and the final stages on 12. The
tile is ``tile-route-01``'s, with its views from its final database.

Placement and clock tree
------------------------

.. code-block:: text

   place: setup WNS -41.0 ps, TNS -108.4 ps, hold WNS -18.1 ps, 70931 instances, cell area 8786.7 um2
   [INFO FLW-0062] 16 tile clock pins taken off clk
   [INFO CTS-0036]  inserted 36 delay buffers
   [INFO FLW-0064] registers 620.5 ps (535.1 to 676.7), tile pins 418.4 ps (407.0 to 430.0), tiles short by 12.1 ps
   [INFO FLW-0064] registers 620.5 ps (535.1 to 676.7), tile pins 442.2 ps (430.9 to 453.8), tiles short by -11.8 ps
   cts_tree: setup WNS -62.5 ps, TNS -356.1 ps, hold WNS -110.9 ps, 73084 instances, cell area 9212.3 um2
   [INFO RSZ-0046] Found 7182 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 11998 hold buffers.
   cts: setup WNS -60.6 ps, TNS -240.6 ps, hold WNS 7.5 ps, 85077 instances, cell area 10085.5 um2

At placement every setup miss is a tile scan output to its ``scan_out``
port (the tile rows 1 and 0 to the north edge), which the flow cannot
mend: the path carries the tile's clock latency and its output arc against
the port's 765 ps budget outside.

Global routing
--------------

.. code-block:: text

   global_route_first: setup WNS -266.1 ps, TNS -2068.9 ps, hold WNS -33.9 ps, 85077 instances, cell area 10085.5 um2
   [INFO RSZ-0032] Inserted 1623 hold buffers.
   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (194, 576) usage=65535 limit=3400
   [WARNING FLW-0066] incremental global routing stopped (GRT-0229); routing every net again
   global_route: setup WNS -98.0 ps, TNS -511.3 ps, hold WNS -34.4 ps, 87047 instances, cell area 10297.9 um2

Before repair the worst paths were the column trunks' control bits into
the far column (``ctl_end[3]`` into ``u_tile_0_3``, -266 ps); repair
mended them, and what is left is the tile scan outputs (-98.0 ps) and
``rst_n`` into ``op_ready`` (-69.3 ps). The first try of the stage stopped
in the incremental update after hold repair (``GRT-0229``, an edge's usage
gone below zero); the stage now routes every net again when that happens,
and the hold buffers' routes then differ from those that repair saw, so
hold reads -34.4 ps. No layer overflows; M7 again carries no signal
(M2 16.2%, M3 14.4%, M4 12.5%, M5 4.4%, M6 6.9%).

=========================  ==============  ==============
Figure (flow SDC)          top-route-01    top-route-02
=========================  ==============  ==============
delay buffers in the tree  118             36
hold buffers               15,642          13,621
setup WNS, clock tree      -79.4 ps        -60.6 ps
setup WNS, global route    -305.9 ps       -98.0 ps
setup TNS, global route    -1,172.7 ps     -511.3 ps
hold WNS, global route     -79.1 ps        -34.4 ps
top's own cell area        10,168.3 um2    10,297.9 um2
=========================  ==============  ==============

Detailed routing and GDS
------------------------

Pin access found a point for every pin. The router's passes left 20,776,
2,640, 1,640, 66, 3, 3 and 0 violations, in 1 h 43 min on 12 threads
(peak 29.9 GB), on 700,098 um of wire and 674,513 vias; 47 um of it on M7.
The strap halo removed the 21 markers of ``top-route-01``. The final stage's
own extraction with the flow SDC reads:

.. code-block:: text

   final: setup WNS -66.4 ps, TNS -297.2 ps, hold WNS -47.4 ps, 340437 instances, cell area 68338.4 um2

The worst hold paths are scan shifts (``QN`` to ``SI``) between neighbouring
registers of checksum lane 0, whose clocks arrive about 100 ps apart at FF
behind different clock gates (308 and 414 ps).

``make targets`` (check_targets on this database) passes: aspect 1.1001,
channels 11.844 to 11.892 um, all pins on their sides, signals up to M7 and
supply up to M9, SLVT 18.2% of the top's own cells, four register stages to
every tile. ``make scan-shift-top`` shifts all 38 chains through this
database's netlist and the tile's final netlist (``scan-shift: PASS, 38
chains``). The views for integration (``make handoff``) were written from
it, one corner a session, after the top's SDC got the tile's guard that
leaves out the port drivers for views.

Flat timing
-----------

``scripts/flat_timing.tcl``, one session a mode and corner, on this
database with the tile's final netlist and SPEF under every copy:

=====================  =============  =============  ==============
Mode, corner           setup WNS      hold WNS       hold in tiles
=====================  =============  =============  ==============
func, SS               -105.2 ps      -31.9 ps       +21.5 ps
func, FF               +38.4 ps       -47.4 ps       -6.1 ps
shift, SS              +5,368.4 ps    -27.4 ps       +27.4 ps
shift, FF              +5,602.3 ps    -47.4 ps       +7.1 ps
=====================  =============  =============  ==============

Every loaded net is annotated (3,685 drivers without a load). Inside the
tiles the worst setup is now -73.9 ps at SS, against -447.8 ps in
``top-route-01``, since the column trunk no longer arrives with 2.7 ns of
slew; hold that ends in a tile is -6.1 ps at FF, against -44.6 ps.

Sign-off
--------

``signoff run signoff/gemm_top.toml -j 13 --record`` on commit ``328d544``,
with the pending rows of ``top-route-01`` less those for routing, LVS and
DRC, took 57 minutes, the DRC deck 3,376 s of them:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 517 s
           fail slew/func/SS: 11 pins over; worst output9828/A 0.5334 ns (at most 0.32), place7401/A 0.3655 ns (at most 0.32)
   OPEN  slack        22 of 30 items passed, 523 s
           fail setup/func/SS: -0.079283 ns (at least 0), rst_n to u_operand_port/op_ready$_DFF_P_/D; 33 of 24018 endpoints miss, by 0.4357 ns in all
           fail output_setup/func/SS: -0.037034 ns (at least 0), u_tile_1_1/scan_out[1] to scan_out[11]; 3 of 193 endpoints miss, by 0.07595 ns in all
           fail hold/func/FF: -0.047355 ns (at least 0), g_lane[0].u_checksum_lane/u_dot/partial_sum_q[10]$_DFF_P_/QN to g_lane[0].u_checksum_lane/u_dot/partial_carry_q[11]$_DFF_P_/SI; 475 of 24018 endpoints miss, by 4.774 ns in all
   OPEN  clocks       8 of 10 items passed, 942 s
           fail slew/func/TT: 70.675 ps (at most 60), u_operand_port/skid_data[49]$_DFF_P_/CLK; 6 of 10545 pins over
   PASS  lvs          7 of 7 items passed, 1194 s
   FAIL  ir           1 of 2 items passed, 1304 s
           fail drop/VDD: 8.5557 % (at most 2.2), 59.9 mV at clkbuf_0_clk (206.226, 116.37)
   PASS  routing      6 of 6 items passed, 1563 s
   PASS  drc          3 of 3 items passed, 3376 s
   SIGNOFF FAIL gemm_top (not signed off): 25 passed; failed: ir, record; open: slack, clocks, electrical

``record`` failed only on its pending row (this run wrote the top's row of
``runs/signoff.csv``), and the row is gone.

=====================  ====================  ====================
Figure (sign-off)      top-route-01          top-route-02
=====================  ====================  ====================
setup, func, SS        -104.7 ps (48)        -79.3 ps (33)
setup, func, TT / FF   -2.2 / +54.5 ps       +29.3 / +68.5 ps
hold, SS / TT / FF     -30.5 / -28.2 /       -31.9 / -37.9 /
                       -28.9 ps (277)        -47.4 ps (475)
clock latency, SS      727 ps                538 ps
port skew              72.4 ps (fails)       58.6 ps (passes)
clock-pin slew, TT     145 ps (21 pins)      70.7 ps (6 pins)
slew violations, SS    92                    11
router markers         21                    0
DRC (judged rules)     4                     0
LVS                    1 short               pass
IR drop, VDD / VSS     0.90% / 0.81%         8.56% / 1.09%
power, TT              102.5 mW              102.6 mW
top's own cell area    9,657.3 um2           9,786.9 um2
=====================  ====================  ====================

The setup misses left are ``rst_n`` into ``op_ready`` (-79.3 ps), 28
``op_data`` inputs into the operand port's pin registers (the port budget
counts from the registers' mean arrival, and the pin registers sit earlier
in the tree), and the tile scan ports. Of the 475 hold misses at FF, 260
are in the drain collector and 148 in checksum lane 0, between registers
behind different clock gates.

IR drop
-------

The drop is worst along one cell row, y = 116.37 um, over the middle of a
tile column. On that row's VDD rail, between x = 160 and 260 um, the
database holds 6 via stacks from M2 to M5 where ``top-route-01`` held 57:
the 1.08 um strap halo round the tiles, as wide as the rows' own cut, also
took the M5 straps off the first cell row beside each tile, so that row's
rails reach the grid only at the vertical channels. A halo narrower than
the rows' cut (about 0.5 um) keeps the straps clear of the tile pins and
over the first row's rails. The flow now uses 0.5 um (commit ``8be4ec5``):
its power grid stage gives the same rail 57 via stacks again, and no strap
ends within 0.3 um of a tile's north or south edge. Nothing after the
power grid has been run with it.
