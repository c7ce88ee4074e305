Top on the content-order flow, from an empty build folder
========================================================

This is a top built to be carried to its end on the current flow, whose
top tree, global route and hold mend, and the ECO before each of its
routes, rebuild their database from its DEF in an order that follows its
content (commit ``ee9dd16``, ``runs/canonical-order-01.rst``). It is
``make`` in the repository's own checkout, from an empty build folder, on
commit ``ab56d5f``; the commits after it in the same sitting change
documents and records only. A clean clone beside it, ``rebuild-05``
(``runs/rebuild-05.rst``), is compared with it stage by stage.

Sitting
-------

2026-12-31 from 04:21 UTC: ``make -j3 top-place``, then ``make
top-hold-mend``, ``make top-route``, ``make top-eco``, ``make
top-route-mend``, ``make top-flat-mend`` and ``make top-final`` in turn.
The top's stages that use 12 threads and about 30 GB (detailed route, ECO,
route mend) run one at a time across this build and ``rebuild-05``, under
one lock, since two do not fit in the machine's 48 GB. ``make
signoff-tile`` ran beside the top's tree.

Stages
------

Times are wall-clock on the 15-core machine, with ``rebuild-05`` beside.

==================  =======  ===========  ================================================
Stage               Threads  Time         Result (the flow's SDC; SS setup, FF hold)
==================  =======  ===========  ================================================
tile                8        44 min       04:21 to 05:05 UTC with the top's synthesis;
                                          final report setup +63.8 ps, hold +6.3 ps,
                                          68,727 instances; LEF and Liberty at SS and
                                          FF equal ``views/gemm_tile/`` but for the
                                          committed files' header line
tile sign-off       6 jobs   14 min       ``make signoff-tile``: SIGNOFF PASS, 29
                                          passed (setup +63.8 ps, hold +6.3 ps, 9.35 mW)
floorplan to        8        15 min       05:07 to 05:21; repair setup +16.7 ps;
detailed placement                        ``9_place.odb`` ``aed96658...``, 71,902
                                          instances
clock tree          1        15 min       setup -0.8 ps, TNS -2.2 ps, hold +1.2 ps,
                                          82,132 instances, 5,206 hold buffers;
                                          ``10_cts.odb`` ``844283c4...``, as in
                                          ``top-route-10``, ``rebuild-03`` and
                                          ``rebuild-04``
global route        1        43 min       setup +1.2 ps, hold -15.9 ps, 84,453
                                          instances; ``11_global_route.odb``
                                          ``159daecb...``
hold mend           1        2 min        database unchanged, ``159daecb...``, as in
                                          ``top-route-10`` and ``rebuild-03``
detailed route      12       2 h 24 min   06:21 to 08:45 UTC (the router's own
                                          elapsed time 2 h 20 min, peak 28.9 GB);
                                          violations after each pass 22,980, 3,283,
                                          2,173, 71, 5, 5, 0; 746,282 um, 707,697
                                          vias; ``12_route.odb`` ``8d6765e8...``
ECO, repair         1        7 min        08:48 to 08:55 UTC; before: setup +12.8 ps,
                                          hold -52.3 ps on its own extraction; 74 port
                                          registers onto 14 new leaves, 2 delay
                                          buffers ahead of the tiles' root; 1,457
                                          instances new or changed, 14 removed, 2,866
                                          nets to route, 523 of them made anew, and
                                          10,269 scan-input nets routed again
ECO, route          12       stopped      attempt 1 from 08:56 and attempt 2 from
                                          09:32 each stopped on ``DRT-1231`` before the
                                          end of the router's first pass; attempt 3
                                          from 10:16 was stopped at 10:33 (below)
==================  =======  ===========  ================================================

The detailed route's database is byte for byte ``top-route-10``'s
(``8d6765e8...``), whose passes and totals were the same
(``runs/top-route-10.rst``): the same input gave the same routed database
on two machines.

The router's own lines at the end of the stage:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 746282 um.
   Total number of vias = 707697.
   [INFO DRT-0267] cpu time = 24:38:17, elapsed time = 02:20:10, memory = 24734.23 (MB), peak = 28948.72 (MB)
   detailed route: 0 violations

Where it stopped
----------------

The ECO's route stopped twice on a pin without an access point, each time
on the scan enable of an untouched flop, and the ECO routed that net again
in its next attempt (``FLW-0072``), as it does:

.. code-block:: text

   [ERROR DRT-1231] Pin u_operand_trunk/g_column\[2\].column_data\[13\]$_DFF_P_/SE does not have access point
   [WARNING FLW-0072] ECO detailed route: u_operand_trunk/g_column\[2\].column_data\[13\]$_DFF_P_/SE has no access point, net scan_enable_0_222_out is routed again
   [ERROR DRT-1231] Pin u_drain_collector/g_entry\[14\].stored\[122\]$_DFF_P_/SE does not have access point
   [WARNING FLW-0072] ECO detailed route: u_drain_collector/g_entry\[14\].stored\[122\]$_DFF_P_/SE has no access point, net scan_enable_0_392_out is routed again

The third attempt started at 10:16 UTC. A whole ECO route took 2 h 21 min
on ``top-route-09``, so this one would have ended after the sitting, and
the build was stopped at 10:33 UTC, with no ECO database written. The
build therefore stopped after its detailed route: the databases up to
``12_route.odb`` stand in its build folder, and the next ``make top-eco``
starts the ECO again from that database, at its first attempt. The route
mend, the flat mend, the final stage, the top's sign-off run and the
project's checks on this top have not run, and no view was committed from
it.
