Top on the content-order flow, with scan pins routed again from the first attempt
=================================================================================

This is a top built to be carried to its end on the current flow. It is
``make`` in the repository's own checkout from an empty build folder, on a
new machine (the build folders of ``top-route-11`` and ``rebuild-05`` went
with the machine before). It started on commit ``6a6d254``; the ECO ran
on ``e37fd88``, which routes every net on a scan flop's scan input (SI)
and scan enable (SE) again from the ECO's and the route mend's first
attempt, and the route mend on ``d8a5b69``, which mends a name clash in
that step of the route mend. Neither commit changes an input of a stage
before the ECO. A clean clone beside it, ``rebuild-06``
(``runs/rebuild-06.rst``), is compared with it stage by stage.

Why the scan pins
-----------------

Every stop of an ECO or route mend on ``DRT-1231`` (a pin without an
access point) on record came on a scan pin of a scan flop that the stage
had not touched: on scan inputs three attempts running in
``top-route-05``, whose fourth, with every scan input's net routed again,
routed clean; on scan enables in the route mends of ``top-route-07`` and
``top-route-09``, in the ECO of ``rebuild-01``, and twice in
``top-route-11``'s ECO, which each time routed only the one net again and
so stopped 25 to 45 minutes into each 12-thread attempt. A net that keeps
no wires is not ripped up by the router mid-route, so the ECO
(``eco(scan_pins)``) and the route mend (``mend(scan_pins)``) now route
every net on both pins again before their first attempt.

Sitting
-------

2027-01-01 from 06:28 UTC: ``make -j3 top-route``, then ``make top-eco``,
``make top-route-mend``, ``make top-flat-mend`` and ``make top-final`` in
turn. The top's stages that use 12 threads and about 30 GB (detailed
route, ECO, route mend) run one at a time across this build and
``rebuild-06``, under one lock. ``make signoff-tile`` ran beside the top's
placement. This machine ran the same stages about twice as fast as the
one before.

Stages
------

Times are wall-clock on the 15-core machine, with ``rebuild-06`` beside.

==================  =======  ===========  ================================================
Stage               Threads  Time         Result (the flow's SDC; SS setup, FF hold)
==================  =======  ===========  ================================================
tile                8        25 min       06:28 to 06:54 UTC with the top's synthesis;
                                          final report setup +63.8 ps, hold +6.3 ps,
                                          68,727 instances; ``final.odb``
                                          ``60d46755...``; LEF and Liberty at SS and FF
                                          equal ``views/gemm_tile/`` but for the
                                          committed files' header line
tile sign-off       4 jobs   10 min       ``make signoff-tile``: SIGNOFF PASS, 29 passed
floorplan to        8        9 min        06:54 to 07:03; repair setup +16.7 ps;
detailed placement                        ``9_place.odb`` ``aed96658...``, 71,902
                                          instances
clock tree          1        8 min        setup -0.8 ps, TNS -2.2 ps, hold +1.2 ps,
                                          82,132 instances; ``10_cts.odb``
                                          ``844283c4...``
global route        1        29 min       setup +1.2 ps, hold -15.9 ps, 84,453
                                          instances; ``11_global_route.odb``
                                          ``159daecb...``
hold mend           1        2 min        database unchanged, ``159daecb...``
detailed route      12       1 h 6 min    07:42 to 08:48 UTC (the router's own
                                          elapsed time 1 h 3 min, peak 29.4 GB);
                                          violations after each pass 22,980, 3,283,
                                          2,173, 71, 5, 5, 0; 746,282 um, 707,697
                                          vias; ``12_route.odb`` ``8d6765e8...``
ECO, repair         1        5 min        08:48 to 08:53 UTC; before: setup +12.8 ps,
                                          hold -52.3 ps; 74 port registers onto 14 new
                                          leaves (9 still outside the window), 2 delay
                                          buffers ahead of the tiles' root; 1,457
                                          instances new or changed, 14 removed, 2,866
                                          nets to route, 523 made anew, and 10,788
                                          more nets on scan pins routed again
ECO, route          12       58 min       one attempt, 08:53 to 09:51 UTC (the
                                          router's own 55 min, peak 29.0 GB); no
                                          ``DRT-1231``; violations 18,220, 2,212,
                                          1,679, 42, 5, 5, then 2 or 3 in each
                                          stubborn-tiles pass to the 64th: 3 left;
                                          748,216 um, 715,767 vias; after: setup
                                          +7.1 ps, hold -0.0 ps, 0 slew violations,
                                          85,870 instances; ``13_eco.odb``
                                          ``896c9c66...``
==================  =======  ===========  ================================================

The detailed route's database is byte for byte ``top-route-10``'s and
``top-route-11``'s (``8d6765e8...``): the same hold-mend database has now
given the same routed database on three machines. The tile's final
database is ``top-route-11``'s too.

The ECO's route ran without a stop, in one attempt, where
``top-route-11``'s had stopped twice before the end of its first pass:

.. code-block:: text

   [INFO FLW-0077] ECO detailed route: 10788 more nets on scan pins SI SE are routed again
   eco route: 3 violations
   eco: detailed route in 1 attempts, 3 violations
   eco: after, setup 7.1 ps, hold -0.0 ps, 0 slew violations

Its three violations lie on one clock net, the leaf to which the ECO's
clock step moved four port registers 55.9 um away, and so the same kind
as ``top-route-07``'s (``runs/top-route-07.rst``): the net's guides still
covered only its old pins, and the router reached the new one over a
tile's edge on M6:

.. code-block:: text

   violation type: Short
   	srcs: net:VDD net:clk_balance_net_987
   	bbox = (71.7330, 30.4640) - (71.8510, 30.4960) on Layer M6
   violation type: Short
   	srcs: net:clk_balance_net_987 inst:u_tile_3_0
   violation type: Lef58CutSpacingTable
   	srcs: net:clk_balance_net_987

The route mend makes that net anew with guides to every pin
(``u_scan_edge/clk_port_99/A`` lay outside them) and routes it again.

The route mend's first start, on ``e37fd88``, stopped at once, before any
route: the new step's count used the name ``scan``, which the settings
already hold as the scan insertion's array (``can't set "scan": variable
is array``). Commit ``d8a5b69`` renames it, and the route mend started
again at 10:04 UTC:

.. code-block:: text

   [INFO FLW-0102] route mend: 3 violations in eco_drc.rpt, 1 nets to route again
   route mend: clk_balance_net_987 (CLOCK), pins outside its guides: u_scan_edge/clk_port_99/A
   [INFO FLW-0111] route mend: 11069 more nets on scan pins SI SE are routed again

==================  =======  ===========  ================================================
Stage               Threads  Time         Result
==================  =======  ===========  ================================================
route mend          12       58 min       10:04 to 11:02 UTC, one attempt, no
                                          ``DRT-1231`` (the router's own 56 min, peak
                                          28.4 GB); violations 15,453, 1,488, 945,
                                          21, 1, 1, 0; 748,194 um, 715,936 vias;
                                          ``14_route_mend.odb`` ``2d65f0f4...``
flat mend           4        6 min        first round, hold at FF in both modes,
                                          stopped the stage (below)
==================  =======  ===========  ================================================

Where it stopped
----------------

The flat mend reads the top's netlist with every tile's own netlist and
parasitics, one mode and corner a session, and swaps top-level cells'
threshold voltage where that misses what the tile views meet. Its first
round found 33 hold endpoints under its 2 ps margin at FF in each mode,
made 25 swaps, and stopped the stage on one endpoint still below 0:

.. code-block:: text

   flat-mend func fast: 33 hold endpoints below 2 ps
   flat-mend func fast: hold u_drain_collector/g_column[1].g_stage[0].data[39]$_DFF_P_/D: -0.37 -> -0.37 ps by nothing
   flat-mend func fast: after 25 swaps: setup WNS 175.48 ps, hold WNS -0.35 ps
   FAIL: flat-mend func fast: below 0 ps: u_drain_collector/g_column[1].g_stage[0].data[39]$_DFF_P_/D, hold WNS -0.35 ps

Eight endpoints, all in the drain collector's first stage of column 1
and all fed by ``u_tile_3_1``'s ``chain_out_data``, were helped by no swap
(``data[39]`` -0.37 ps, ``data[6]`` +0.39, ``data[34]`` +0.41, ``data[4]``
+0.53, ``data[2]`` +0.80, ``data[3]`` +1.25, ``data[35]`` +1.26,
``data[37]`` +1.68). On ``top-route-09`` five such endpoints ended at
+1.5 ps, so this path has had under 2 ps of flat margin on both tops.

The same path at FF in two OpenSTA sessions on the route mend's netlist
and parasitics and the sign-off SDC, one with the tile's fast Liberty
view and one with the tile's own netlist and SPEF (scratch scripts
outside the tree, run once):

==============================================  ===========  ============
                                                Tile view    Flat
==============================================  ===========  ============
``u_tile_3_1/clk`` to ``chain_out_data[39]``    166.17 ps    158.49 ps
data arrival at the capturing flop's D          463.06 ps    453.39 ps
capture clock at its CLK                        439.56 ps    439.56 ps
hold slack                                      +9.31 ps     -0.37 ps
==============================================  ===========  ============

The tile's fast view gives this output 7.7 ps more clock to output than
the tile's own netlist does (a tree latency of 111.6 ps inside the tile
at FF, then 31.0 ps of clock to QN and 15.9 ps out). The ECO repairs hold
on the views to its 10 ps target, so on these paths about 10 ps of that
target is the view's, and flat timing reads 0 give or take 2 ps; a
threshold-voltage swap of the capturing flop does not move it. The top
stopped here: no ``15_flat_mend.odb``, final database, views, sign-off
run or project check came from it.

Second ECO, with the tiles' early derate
----------------------------------------

The tile's view carries one clock-to-output table for each pin, the late
one; at FF the early arrival at each of the tile's 137 outputs lies 3.7
to 4.7% under it (``chain_out_data[39]``: 166.86 ps against 175.09 ps in
a session of the tile's final database with its SPEF, derates off). On
this top's route-mend database, the views with the tiles' early cell
derate at 0.89 read ``data[39]``, ``data[6]``, ``data[34]`` and
``data[4]`` at -1.19, -0.53, -0.57 and -0.41 ps, 0.8 to 1.0 ps under flat
timing's -0.37, +0.39, +0.41 and +0.53; at 0.90 they read 0.8 to 0.9 ps
over it. Commit ``f222c2a`` sets that derate in the ECO's session
(``eco(tile_early_derate) 0.89``), and ``make top-eco`` ran again from
``12_route.odb`` from 11:32 UTC, with ``rebuild-06``'s detailed route
stopped to give it the memory.

==================  =======  ===========  ================================================
Stage               Threads  Time         Result
==================  =======  ===========  ================================================
ECO, repair         1        7 min        before: setup +12.8 ps, hold -63.7 ps (the
                                          derate counted); the clock step as in the
                                          first ECO; 1,960 instances new or changed,
                                          14 removed, 3,737 nets to route, 637 made
                                          anew, 10,788 more nets on scan pins
ECO, route          12       55 min       one attempt, no ``DRT-1231`` (the router's
                                          own 54 min, peak 29.3 GB, with CI beside it
                                          for 30 min); violations 18,482, 2,315, 1,688,
                                          34, 3, then 2 or 3 to the 64th pass: 3 left,
                                          on ``clk_balance_net_987`` again; 748,616 um,
                                          719,317 vias; after: setup +6.6 ps, hold
                                          -0.8 ps (derate counted), 0 slew
                                          violations, 86,373 instances;
                                          ``13_eco.odb`` ``8fd81236...``
==================  =======  ===========  ================================================

The worst hold after it is the checksum lane's
``stage_column_q[0][3]`` into ``stage_column_q[0][11]`` (-0.77 ps), which
the first flat mend took to +12.08 ps with one swap; the worst from a
tile is ``u_tile_3_1`` into ``data[97]`` at +2.12 ps with the derate
counted.

==================  =======  ===========  ================================================
Stage               Threads  Time         Result
==================  =======  ===========  ================================================
route mend          12       59 min       12:36 to 13:35 UTC, one attempt, no
                                          ``DRT-1231`` (the router's own 46 min, peak
                                          29.1 GB); ``clk_balance_net_987`` made anew,
                                          11,069 more nets on scan pins; violations
                                          15,380, 1,588, 958, 3, 0; 748,639 um,
                                          719,775 vias; ``14_route_mend.odb``
                                          ``2d9a0ad5...``
flat mend           4        2 min        passes in every session: 1 hold endpoint
                                          under 2 ps at FF (the first ECO's had 33),
                                          11 setup endpoints under 3 ps at SS; 12
                                          swaps, no wire moved; after them flat setup
                                          +3.08 ps at SS, hold +2.95 ps at FF and
                                          +9.12 ps at SS, in func and shift;
                                          ``15_flat_mend.odb`` ``d66c226d...``
final               8        3 min        setup +12.0 ps, hold +2.9 ps on the flow's
                                          SDC; 334,886 instances with fill
==================  =======  ===========  ================================================

.. code-block:: text

   route mend: 0 violations after 1 attempts
   flat-mend func fast: 1 hold endpoints below 2 ps
   flat-mend func fast: after 12 swaps: setup WNS 175.40 ps, hold WNS 2.95 ps
   flat-mend func fast: PASS
   flat-mend func slow: after 12 swaps: setup WNS 3.08 ps, hold WNS 9.12 ps
   flat-mend func slow: PASS
   final: setup WNS 12.0 ps, TNS 0.0 ps, hold WNS 2.9 ps, 334886 instances, cell area 66270.9 um2

With the tiles' early derate in the ECO, the paths out of the tiles that
stopped the first flat mend no longer stand under its margin, and the top
reached its final database: the first top on the content-order flow to
do so.

Checks on the final database
----------------------------

From 13:40 UTC, side by side on the final databases:

- ``make flat-timing``: all four sessions pass, every loaded driver
  annotated, every register clocked, no endpoint unconstrained.

  =========  ===============  ===============  ==================
  Run        Setup            Hold             Hold inside tiles
  =========  ===============  ===============  ==================
  func SS    +3.1 ps          +9.1 ps          +22.6 ps
  func FF    +175.4 ps        +2.9 ps          +7.0 ps
  shift SS   +5.39 ns         +9.1 ps          +22.6 ps
  shift FF   +5.64 ns         +2.9 ps          +7.0 ps
  =========  ===============  ===============  ==================

- ``make gatesim-flat GATESIM_JOBS=5`` on the top's and the tile's final
  netlists: ``gatesim: 60 runs, 0 failed, 345 complete cases with 150400
  drain beats and 8160 status words``, the runs of ``test=drain_clear``
  with ``case=drain_first`` among them; ``gatesim-flat: PASS``.
- ``make targets``: ``check_targets: pass, 7 targets met`` at both levels
  (SLVT 18.5% of the top's cells, operand reach 4 stages, routing to M7,
  channels 11.874 to 11.922 um).
- ``make top-check`` (``check_floorplan: pass``) and ``make
  power-sources`` (the bumps that the configuration lists equal those
  that the grid gives) pass.
- ``make scan-shift-tile`` on the tile's final netlist: ``scan-shift:
  PASS, 2 chains`` (1,751 flops each).
- ``make scan-shift-top`` on the top's and the tile's final netlists,
  13:46 to 14:07 UTC: ``scan-shift: PASS, 38 chains``.

The top's hand-off views, written from the final database
(``build/handoff/gemm_top/``), differ from the committed
``views/gemm_top/`` ones, which are ``top-route-09``'s, in all four
files: 112 changed lines of the LEF and about 4,260 of each Liberty file.

Not run in this sitting: ``signoff run`` at the top (2 h 18 min at 6
jobs for ``top-route-09`` on an earlier machine; the committed top views
are still ``top-route-09``'s, so ``rebuilt`` would compare against
those), ``make views`` and
``make reset-x`` (``reset-x: PASS`` in CI on ``6030dc1``, on the RTL).
The top is not signed off.
