Top to GDS, first pass
======================

The top's placed database of ``top-place-02`` (commit ``659aa69``, 8
threads) was taken on through the clock tree (6 threads), global routing
(6 threads) and detailed routing (12 threads) on commits ``50915f3`` to
``6a327c0``, with the routed tile's views (``tile-route-01``), and then
streamed to GDS with the tile's GDS merged. The placed database was kept
because the routed tile's LEF has the same size, pins and obstructions
(M1 to M6 over the whole tile) as the placed tile's LEF that the top was
placed with; the two were compared pin by pin. Only the Liberty views
changed, and the clock tree and every later stage read the new ones.

Clock tree
----------

The tile's view gives a clock insertion delay of 173 to 208 ps at SS. The
tree builder put the 16 tiles and the top's clock gates on the macro tree
and the top's 1,872 ungated registers on a register tree, and balanced the
two with 118 delay buffers (``CTS-0036``). The top's registers then sit 500
to 860 ps down the tree, against 507 ps at a tile's clock pin. The hold
repair that followed inserted 13,097 buffers for 7,753 endpoints, and
global routing another 2,545.

================================  ===========  ==========  ============
Figure (flow SDC, SS / FF)        placed       clock tree  global route
================================  ===========  ==========  ============
setup WNS (ps)                    +12.1        -79.4       -305.9
setup TNS (ps)                    0            -335.2      -1,172.7
hold WNS (ps)                     -14.9        -10.3       -79.1
instances                         69,894       85,216      87,816
top's own cell area (um2)         8,555.3      9,963.8     10,168.3
================================  ===========  ==========  ============

Global routing had no overflow, but it used no M7 at all (M2 14%, M3 14%,
M4 13%, M5 5%, M6 8%, M7 0% of their tracks), so the nets to the tiles run
in the 11.88 um channels around them.

Where setup fails
-----------------

.. code-block:: text

   Startpoint: u_operand_trunk/g_column[1].column_data[17]$_DFF_P_
   Endpoint: u_tile_1_1 (rising edge-triggered flip-flop clocked by clk)
     -305.91   slack (VIOLATED)
   Startpoint: u_tile_1_0 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: scan_out[9] (output port clocked by clk)
     -113.05   slack (VIOLATED)
   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_operand_port/op_ready$_DFF_P_
     -54.92   slack (VIOLATED)  (after the clock tree)

- The column operand trunk drives the same bit into the four tiles of a
  column from one register. Before repair its net reached 117 fF with a
  1,100 ps wire delay to the second tile row: the router took it around
  the tiles in the channels, and repair left it at -306 ps.
- The tile scan chains run from the top's ``scan_in`` pins straight into a
  tile and out of it to ``scan_out``. In func the specification holds every
  port to 765 ps outside, and a tile's output arc already carries its
  internal clock latency, so these paths miss by up to 113 ps. Registers
  on the tile scan ports at the top's edge would remove them from the
  tiles' timing.
- ``rst_n`` enters at the middle of the south edge and must reach
  ``op_ready`` at the west edge within the 376 ps that the 765 ps budget
  leaves.

Detailed routing
----------------

Detailed routing stopped twice in pin access before it began:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_tile_2_0/chain_in_data[0] (gemm_tile).
   [ERROR DRT-0074] No access point for PIN/op_data[0].

The tiles stood at x positions off the top's 48 nm M5 pitch, so their pins
fell between the top's M5 tracks, and the west and east pins on M4 were
drawn 24 nm wide across the layer's direction. The floorplan and pin stages
were corrected (tiles snapped to the M5 pitch, pins along M4), and this
database was corrected in place: the tiles moved by +12, +24, -12 and 0 nm
by column, and the 435 east and west pins were redrawn as 240 x 24 nm
stubs along M4. Routing then started. Its passes left 20,431, 2,906, 1,742, 42 and 27
violations, then stayed between 25 and 37 until the router stopped after
53 passes with 21, in 2 h 30 min on 12 threads:

.. code-block:: text

   violation type: Short
     srcs: net:chain_data\[1610\] net:VSS
     bbox = (431.3990, 328.9330) - (431.4010, 329.0040) on Layer M5

All 21 are shorts (12) and spacing (9) on M5 where a tile's scan-chain pins
meet the top's M5 VSS straps in the channels between tile rows. The chain
pins stand every 0.412 um and the straps every 5.4 um, so some pins land
on a strap. The straps must stand clear of the pins.

Results
-------

The final stage's own extraction gave setup -95.3 ps and hold -31.9 ps
with the flow SDC, on 692,028 um of wire and 680,635 vias. ``make targets``
passed on the final database: aspect 1.1001 : 1, channels 11.844 to
11.892 um, every operand pin west and every drain and status pin east,
signals up to M7 and supply up to M9, SLVT 17.9% of the top's own cells,
and four register stages from the operand port to every tile (the
farthest, ``u_tile_0_3``, is 574.5 um away). ``make scan-shift-top``
shifted all 38 chains through the final netlists of the top and tiles.

``signoff run signoff/gemm_top.toml -j 8`` ran for 55 minutes and was then
stopped, because its DRC deck had covered only 88 of 423 windows. By then:

=====================  ==================================================
Check                  Result
=====================  ==================================================
bench, coverage        pass (15 runs; 99.7% lines, 98.6% branches)
mutants                pass
design, size, lock     pass
slack                  open: func setup -104.7 ps SS (48 endpoints),
                       -2.2 ps TT, +54.5 ps FF; hold -30.5 ps SS,
                       -28.2 ps TT, -28.9 ps FF (277 endpoints), the
                       same hold in shift; shift setup +5.42 ns
electrical             open: 93 slew and 6 capacitance violations at SS
clocks                 open: 3 of 10 items
routing                open: 4 of 9 items (the 21 markers)
lvs                    open: 1 of 7 items
ir                     0.90% on VDD, 0.81% on VSS, against 2.2%
drc, rtl, levels       not finished
=====================  ==================================================

Every other check failed only on rows of ``signoff/pending`` that no longer
fail (gatesim, equiv, structure, crossings, placement, macros, grid,
antenna, parasitics, corners, power, ir, sdc, constrained, exceptions);
those rows are gone.

Flat timing (``make flat-timing``, OpenSTA, one mode and corner a session,
about 8 minutes each) ran in all four sessions and fails in each:

=====================  =============  =============  ==============
Mode, corner           setup WNS      hold WNS       hold in tiles
=====================  =============  =============  ==============
func, SS               -447.8 ps      -30.5 ps       +6.4 ps
func, FF               -123.1 ps      -44.6 ps       -44.6 ps
shift, SS              +5,439.6 ps    -34.9 ps       +22.3 ps
shift, FF              +5,605.2 ps    -64.3 ps       -64.3 ps
=====================  =============  =============  ==============

In every session 3,666 drivers stay without parasitics, and the column
trunk's wire into ``u_tile_0_1`` takes 1,267 ps, so that path reads
-447.8 ps where the top's own timing with the tile's Liberty view gives
-94 ps. The two SPEFs are probably not joined correctly at the tile pins;
until that is found these figures do not stand for the design. The hold
figures "in tiles" count paths that end inside a tile, including those
that start at the top.
