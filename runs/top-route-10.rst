Top on the content-order flow, to its detailed route
====================================================

This is the first top built with the flow of commit ``ee9dd16``, in which
the top's tree, global route and hold mend, and the ECO before each of its
routes, rebuild their database from its DEF and a sidecar in an order that
follows content (``flow/canonical.tcl``, ``runs/canonical-order-01.rst``).
It ran ``make top-route`` in the main build folder from 2026-12-29
23:38 UTC, starting from ``top-route-09``'s placed database, since the
flow of ``ee9dd16`` changes no stage before the tree stage. A clean clone
of the same commit, ``rebuild-03``, ran beside it.

Stages
------

Times are wall-clock on the 15-core machine, with ``rebuild-03`` beside.

==================  =======  ===========  ================================================
Stage               Threads  Time         Result (the flow's SDC; SS setup, FF hold)
==================  =======  ===========  ================================================
clock tree          1        --           ``10_cts.odb`` ``844283c4...``, the database
                                          that each of the three tree runs of
                                          ``top-cts-repeat-02`` gives once rebuilt
global route        1        --           setup +1.2 ps, hold -15.9 ps
hold mend           1        --           no pin taken; ``11_hold_mend.odb``
                                          ``159daecb...``
detailed route      12       2 h 33 min   01:15 to 03:48 UTC; violations after each
                                          pass 22,980, 3,283, 2,173, 71, 5, 5, 0;
                                          746,282 um, 707,697 vias; peak 29.9 GB;
                                          ``12_route.odb`` ``8d6765e8...``
==================  =======  ===========  ================================================

``top-route-09``'s detailed route, on its own net order, left 23,018,
3,331, 2,145, 31, 11, 3, 3 and 0 violations after its passes, with
746,337 um of wire and 708,734 vias.

Where it stopped
----------------

The build stopped after its detailed route. The ECO, the route mend, the
flat mend, the final stage, the sign-off run and the project's checks did
not run on it. Before they could, the machine was replaced, and the build
folder went with it: no database, log or report of this run is left, and
the figures above are those that its logs gave at the time, as
``runs/rebuild-03.rst`` also gives them. The clean build that follows it on
the new machine, ``rebuild-04``, is compared with these checksums.
