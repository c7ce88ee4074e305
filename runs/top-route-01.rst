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

Sign-off
--------

A first ``signoff run signoff/gemm_top.toml -j 8`` was stopped after 55
minutes with its DRC deck at 88 of 423 windows. The whole run was then made
on a kept copy of this database and GDS (``-D top=...``, ``-j 9``, patience
10) on commit ``2469c19``, and took 87 minutes, DRC 5,196 s of them:

.. code-block:: text

   OPEN  slack        22 of 30 items passed, 501 s
   OPEN  clocks       7 of 10 items passed, 961 s
           fail port_skew/func/SS/clk: 0.072426 ns (at most 0.0588), u_drain_collector/read_pointer[0]$_SDFFE_PN0P_/CLK at 0.7995, mean 0.7271; 39 of 456 port registers over
           fail slew/func/TT: 145.34 ps (at most 60), u_operand_port/skid_data[246]$_DFF_P_/CLK; 21 of 10545 pins over
   OPEN  lvs          6 of 7 items passed, 1203 s
   PASS  ir           2 of 2 items passed, 1575 s
   OPEN  routing      4 of 9 items passed, 2483 s
   PASS  mutants      2 of 2 items passed, 2823 s
   OPEN  drc          3 of 4 items passed, 5196 s
           fail rule/M5.AUX.3: 4 of 'M5 may not bend' at (102.05, 329.00) in gemm_top, (102.07, 329.00) in gemm_top, (107.42, 329.00) in gemm_top and 1 more; stock blocks have none
           note: the deck ran on 423 of the die's 2112 windows; --seed draws others
           note: 179078 markers lie in 18 rules that stock blocks break too, and are not judged
   SIGNOFF FAIL gemm_top (not signed off): 21 passed; failed: rtl, levels; open: routing, drc, lvs, slack, clocks, electrical, record

``rtl`` and ``levels`` failed only on their pending rows, which no longer
fail and are gone. Every other miss is on a row of ``signoff/pending``:

=====================  ==================================================
Check                  Result
=====================  ==================================================
bench, coverage        pass (15 runs; 99.7% lines, 98.6% branches)
mutants                pass (90% of all, 80% of control)
every other check      pass: design, size, lock, placement, grid, macros,
                       parasitics, crossings, structure, equiv, gatesim,
                       power, corners, exceptions, constrained, sdc, rtl,
                       levels, goals
slack                  open: func setup -104.7 ps at SS (48 endpoints),
                       -2.2 ps at TT, +54.5 ps at FF; hold -30.5 ps at
                       SS, -28.2 ps at TT, -28.9 ps at FF (277
                       endpoints), the same hold in shift; shift setup
                       +5.42 ns
electrical             open: 92 slew and 5 capacitance violations at SS
clocks                 open: port skew 72.4 ps (limit 58.8), clock-pin
                       slew 145 ps at TT (limit 60)
routing                open: the 21 router markers
lvs                    open: shorts, VSS to chain_data nets at the same
                       pins
drc                    open: M5.AUX.3, 4 markers at the same pins
ir                     0.90% on VDD, 0.81% on VSS, against 2.2%
record                 open: no row for the top in runs/signoff.csv
power                  102.5 mW at TT, 90.0 mW of it in the 16 tiles
=====================  ==================================================

Of the 48 setup misses at SS, 33 are ``op_data`` inputs into the operand
port's pin registers, by up to 15.7 ps: the port budget counts from the
registers' mean arrival (727 ps), and the pin registers sit earlier in the
tree. The rest are tile scan ports and the column trunk into
``u_tile_0_1`` and ``u_tile_1_1``.

Flat timing
-----------

``make flat-timing`` (OpenSTA, one mode and corner a session, about 8
minutes each) first reported 3,666 drivers without parasitics in every
session. They were the clock trees' dummy loads (``clkload*``, 2,720 of
them inside the tiles) and unused tie outputs, which drive no load. The
check now counts only drivers of loaded nets (commit ``ff5e543``); on this
database it reads 0 of them unannotated, and 501,072 when the top's SPEF
is given for the tiles. Its figures:

=====================  =============  =============  ==============
Mode, corner           setup WNS      hold WNS       hold in tiles
=====================  =============  =============  ==============
func, SS               -447.8 ps      -30.5 ps       +6.4 ps
func, FF               -123.1 ps      -44.6 ps       -44.6 ps
shift, SS              +5,439.6 ps    -34.9 ps       +22.3 ps
shift, FF              +5,605.2 ps    -64.3 ps       -64.3 ps
=====================  =============  =============  ==============

The setup miss at SS lies inside ``u_tile_0_1`` behind the column trunk:
the trunk's wire reaches the tile pin with 2.7 ns of slew, which the
tile's own netlist feels, while the tile's Liberty view, whose tables end
far below that slew, gives -94 ps. Hold "in tiles" counts paths that end
inside a tile, including those that start at the top.

What followed
-------------

The tiles' macro grid got a halo so that the top's straps stop short of
the tiles' edges; the flow SDC got sign-off's 320 ps slew limit for the
whole design, so that repair buffers the trunk; and the tiles got a clock
tree of their own (``top-cts-trial-02``). The top was rebuilt from
synthesis's netlist with these (``top-route-02``).
