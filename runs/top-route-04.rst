Top with the edge registers in the south strip and a balanced tile tree
=======================================================================

``top-route-03`` left every slack, port-skew and clock-slew miss on the 64
edge registers of the tile scan chains, three data slews on the drain
collector, and a hold miss at FF in flat timing on the tile chain inputs.
This run rebuilt the top from its pin stage on the same synthesis,
floorplan and tile (``tile-route-02``), with the flow at commit
``d83280f``. Stages up to the hold mend ran at 8 threads, detailed routing
at 12.

Causes and fixes
----------------

The edge registers sat beside their scan ports, which stood over the tile
columns' ends on the north and south edges. The ones at the array's
corners had no other register of the top near them, and the tree reached
them late and with slow edges. All 32 tile chains now have their ports on
the south edge under their tile columns, and the pin stage fixes both
edge registers of each chain a few rows above its ports, among the south
strip's own registers (``FLW-0049 64 edge registers fixed in the south
strip``).

The flat timing miss was not the tiles' 20 ps input hold budget, as the
record of ``top-route-03`` guessed. Its worst path runs from
``u_tile_1_0``'s chain output into ``u_tile_2_0``'s ``chain_data_q[63]``,
and ``u_tile_2_0``'s clock pin arrived 88 ps after ``u_tile_1_0``'s on the
derated FF edges:

.. code-block:: text

    45.32  238.57 ^ tile_clkbuf_u_tile_1_0/Y (BUFx4_ASAP7_75t_L)      launch
   102.01  326.23 ^ tile_clkbuf_u_tile_2_0/Y (BUFx4_ASAP7_75t_L)      capture
   -12.35   slack (VIOLATED)

Each group buffer of the tiles' tree stood in the horizontal channel
between its two tile rows, and the clock pins are on the tiles' north
edges, so the far row's pins were 147 um of wire away against 57 um for
the near row. The group buffers now stand in the vertical channel halfway
between their rows' pins, and the half buffers and the root halfway
between what they drive.

The drain collector's slews went from 272 ps on the placement estimate to
352 ps routed, so the top's repair keeps 25% of the limits in hand
instead of 15%.

Clock tree
----------

.. code-block:: text

   [INFO FLW-0073] 615 early groups of registers split off mixed drivers
   [INFO FLW-0070] 31 leaf drivers made stronger for slew
   [INFO FLW-0071] balance round 8: 0 leaves delayed, registers 666.7 ps (649.5 to 686.6), target 662.0 ps
   [INFO FLW-0072] 2263 balance buffers
   [INFO FLW-0064] registers 666.7 ps (649.5 to 686.6), tile pins 487.8 ps (485.3 to 490.4), tiles short by -11.1 ps
   [INFO FLW-0082] chains restitched by clock leaf: 7440 leaf changes before, 1336 after, 17 unloaded buffers removed
   [INFO RSZ-0032] Inserted 5206 hold buffers.

==============================  ==================  ====================
After the tree stage, SS,       ``top-route-03``    this run
placement parasitics
==============================  ==================  ====================
registers, least to greatest    634.3 to 762.6 ps   649.5 to 686.6 ps
tile clock pins                 471.0 to 493.4 ps   485.3 to 490.4 ps
hold buffers, tree              5,104               5,206
==============================  ==================  ====================

Global route
------------

The first global route of this run met setup (+1.2 ps) but left two
faults that the stage did not look for after its repairs:

.. code-block:: text

   max slew
   u_tile_1_3/ctl_clear                  320.00 1299.75 -979.75 (VIOLATED)
   u_tile_1_2/ctl_clear                  320.00  920.92 -600.92 (VIOLATED)

   -15.86 slack (VIOLATED)  scan_in[18] to u_scan_edge/tile_scan_in[18]$_DFF_P_/D

The stage repaired slew before setup repair, which then removed 359
buffers and resized 267 cells, and before hold repair, which stopped
(RSZ-0064). Which of those changes left ``ctl_clear`` so weak was not
traced. The stage now checks slew and capacitance on the final routes and,
where anything is over, runs a second round of electrical and hold
repair. The second run of the stage fixed the slews
but not the holds:

.. code-block:: text

   [INFO RSZ-0034] Found 6 slew violations.
   [INFO RSZ-0038] Inserted 13 buffers in 16 nets.
   [INFO RSZ-0046] Found 28 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5 hold buffers.
   global_route: setup WNS 1.2 ps, TNS 0.0 ps, hold WNS -15.9 ps, 84453 instances, cell area 10329.5 um2

The new hold mend stage then looked at the 23 endpoints under the 10 ps
hold margin. Each had only 6.5 to 30.8 ps of setup at SS, so none could
take a buffer:

.. code-block:: text

   [INFO FLW-0093] u_scan_edge/tile_scan_in[18]$_DFF_P_/D: hold -15.9 ps, left alone with 23.9 ps of setup
   [INFO FLW-0093] u_scan_edge/tile_scan_in[26]$_DFF_P_/D: hold -13.7 ps, left alone with 21.1 ps of setup
   [INFO FLW-0093] u_operand_port/pin_data[148]$_DFF_P_/D: hold 5.2 ps, left alone with 30.5 ps of setup
   [INFO FLW-0090] hold mend round 1: 23 endpoints under 10 ps, 0 taken, worst -15.9 ps

These are inputs whose budgets count from a reference register near the
registers' mean. The input delay has no common clock path with the
capturing register, so the 5% derates count in full on both sides, about
70 ps at SS for setup and 45 ps at FF for hold, on top of the 765 ps
outside and the 8 ps hold uncertainty. The path from the pin must then
lie in a window a few tens of ps wide at every corner. The operand pin
flops sit at the mean and fit it. The edge registers behind ``scan_in``
sit on the south strip's late leaves (up to 757 ps at SS on the global
routes, 28 ps after the mean), and six of them do not.

Detailed routing and final
--------------------------

The router's passes left 22,820, 3,107, 1,959, 32, 3, 3 and 0 violations,
in 2 h 3 min on 12 threads (peak 29.1 GB), with 746,296 um of wire and
708,957 vias. The final stage's own extraction read:

.. code-block:: text

   final: setup WNS -13.6 ps, TNS -131.6 ps, hold WNS -49.7 ps, 332617 instances, cell area 66270.9 um2

and no slew, capacitance or fanout violation.

The routed clock tree
---------------------

The routed tree is not the one that the tree stage balanced. The project's OpenSTA
sessions on the final database and SPEF, one corner each, give the
registers' clock arrivals and the tiles' clock pins (ps):

============================  ==================  ==================
Figure                        SS                  FF
============================  ==================  ==================
registers, mean               631.4               414.1
registers, least to greatest  568.1 to 680.5      386.6 to 476.9
registers, 5th to 95th        583.1 to 658.3      397.7 to 434.2
tile clock pins               389.0 to 427.9      251.9 to 292.1
tile pins' lead on the mean   about 235           about 150
============================  ==================  ==================

After the tree stage the registers spread from 649.5 to 686.6 ps and the
tile pins led them by 179 ps, on placement parasitics with the clock wires
estimated on M5. Routed, the registers' spread opens again to 112 ps,
and the tiles' tree, whose buffers drive 100 um wires, comes out about
90 ps faster while the registers' leaves come out about 35 ps faster. The
tiles therefore lead the top's registers by 35 to 45 ps more than their own
insertion (193 ps at SS, 116 ps at FF in the tile's views), and every path
from a tile into the top's registers loses that much hold. The drain
collector, the edge registers behind ``scan_out`` and the checksum lanes'
inputs from the tiles hold most of the misses below.

Sign-off
--------

``signoff run signoff/gemm_top.toml -j 12 --record`` on this database, with
the views of ``make views-top`` in place. Before the run, the clocks and
electrical rows of ``top-route-03`` were taken out of ``signoff/pending``,
since this build was meant to fix both, and the slack row was written from
the flow's final figures:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 542 s
   OPEN  slack        24 of 30 items passed, 724 s
           fail hold/func/SS: -0.030635 ns (at least 0), op_kind[1] to u_operand_port/pin_kind[1]$_DFF_P_/D; 188 of 24092 endpoints miss, by 1.344 ns in all
           fail hold/func/TT: -0.029443 ns (at least 0), u_tile_3_0/chain_out_data[47] to u_drain_collector/g_column[0].g_stage[0].data[47]$_DFF_P_/D; 527 of 24092 endpoints miss, by 6.552 ns in all
           fail hold/func/FF: -0.049731 ns (at least 0), u_tile_3_0/scan_out[0] to u_scan_edge/scan_out[24]$_DFF_P_/D; 680 of 24092 endpoints miss, by 15.59 ns in all
   FAIL  clocks       9 of 10 items passed, 1340 s
           fail port_skew/func/FF/clk: 0.062807 ns (at most 0.0588), u_scan_edge/tile_scan_in[18]$_DFF_P_/CLK at 0.4769, mean 0.4141; 5 of 520 port registers over
   PASS  lvs          7 of 7 items passed, 1792 s
   PASS  ir           2 of 2 items passed, 1815 s
   PASS  routing      6 of 6 items passed, 1915 s
   PASS  drc          3 of 3 items passed, 4703 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL gemm_top (not signed off): 28 passed; failed: clocks; open: slack; not applicable: frozen, antenna, faults, record

The run took 80 minutes, the DRC deck 4,703 s of them on 405 of the die's
2,021 windows. Power on the workload is 101.8 mW at TT, and the recorded
figures are in ``runs/signoff.csv``. Shift fails hold with the same figures. Setup passes in both modes at
every corner, and so do the clock-pin slew and the three drain-collector
nets that failed slew in ``top-route-03``. The clocks row is back in
``signoff/pending`` with its figure.

Static IR drop is 6.79 mV on VDD (0.97%) and 5.90 mV on VSS (0.84%),
against 2.2%, both worst at (255.5, 65.6) um beside the long-wire clock
buffer ``wire12257`` in the vertical channel between tile columns 1 and 2
(``runs/top-route-04-ir-VDD.png``, ``-VSS.png``).

==========================  ====================  ====================
Figure                      ``top-route-03``      this run
==========================  ====================  ====================
setup, func SS              -12.6 ps (5)          +0.8 ps
hold, func SS / TT / FF     +5.0 / +2.4 /         -30.6 / -29.4 /
                            -18.9 ps (47)         -49.7 ps (680)
slew misses, SS             3 (352 ps)            0
port skew                   63.9 ps (SS)          62.8 ps (FF)
clock-pin slew, TT          105.5 ps (10 pins)    55.8 ps, pass
IR drop VDD / VSS           0.96% / 0.97%         0.97% / 0.84%
hold buffers, tree + GRT    5,104 + 3,172         5,206 + 727
==========================  ====================  ====================

Flat timing
-----------

``make flat-timing`` on this database and ``tile-route-02``'s netlist and
SPEF under every copy:

=====================  =============  =============  ==============
Mode, corner           setup WNS      hold WNS       hold in tiles
=====================  =============  =============  ==============
func, SS               -0.5 ps        -67.0 ps       +22.6 ps
func, FF               +179.1 ps      -58.5 ps       +6.9 ps
shift, SS              +5,406.1 ps    -36.1 ps       +30.0 ps
shift, FF              +5,634.3 ps    -58.5 ps       +8.4 ps
=====================  =============  =============  ==============

Every loaded net is annotated. Hold inside the tiles now passes at both
corners (it was -12.3 ps at FF), so the balanced tiles' tree fixed the
chain inputs. Outside the tiles, flat timing reads the same two groups as
sign-off: tile outputs into the top's registers (``u_tile_2_1``'s chain
output into ``u_scan_edge/scan_out[19]``, -58.5 ps at FF) and the operand
inputs into their pin flops (``op_kind[0]``, -67.0 ps at SS).

Other checks
------------

``make targets-top`` passes all seven targets (SLVT 18.9% of 67,308
cells). ``make gatesim-flat`` passes on this database's final netlist with
``tile-route-02``'s in all 16 places: 60 runs, 0 failed, 315 complete
cases with 144,640 drain beats and 8,130 status words compared, 1,175 s of
runs in 589 s on 2 jobs. ``make scan-shift-top`` on the final netlists shifts all 38 chains (``scan-shift: PASS, 38 chains``).

What next
---------

The tiles' lead has to be set on routed parasitics. The delay chain ahead
of the tiles' root can be sized after global routing, when both trees'
wires are known, or mended on the routed top by an ECO that adds delay
buffers there and reroutes three nets, and the register leaves balanced
again on the same parasitics. The scan and operand inputs need their pin
flops at the registers' mean, since their window leaves no room for hold
buffers.
