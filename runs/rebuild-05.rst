Fifth clean build: the content-order flow beside its build of record
===================================================================

This run asks whether a clean checkout builds the same top as the build of
record on the current flow, ``top-route-11`` (``runs/top-route-11.rst``),
stage by stage. It is a clean clone of commit ``dee8d29`` (which differs
from ``top-route-11``'s ``ab56d5f`` in documents only) in a folder of its
own under ``/var/cache``, with an empty build folder, on the same machine
as ``top-route-11``. Each database is compared with the build of record's
by MD5.

Sitting
-------

2026-12-31: the clone started once the build of record's top was placed,
at 05:21 UTC, with ``make -j2 build/flow/gemm_top/11_hold_mend.odb``
(the tile, the top's synthesis, placement, tree, global route and hold
mend), which ended at 07:28. Its detailed route (``make top-route``) then
waited on the lock that lets one 30 GB stage run at a time, and started
at 08:46, when the build of record's ended.

It was stopped at 08:48, two minutes in, and the lock went to the build
of record's ECO. The build of record's detailed route had just given
``12_route.odb`` ``8d6765e8...``, the database of ``top-route-10`` on the
machine before, from the same hold-mend database; so the route was seen
to repeat, and the build of record's later stages, which its sign-off
run and the project's checks then follow, came first. The clone's
detailed route and later stages start again from its hold-mend database,
which the stage stamps keep.

Results so far
--------------

=============================================  ==========================
Result                                         Against the build of record
=============================================  ==========================
tile ``final.odb`` (``60d46755...``), LEF,     byte for byte the same
Liberty at SS and FF
top ``9_place.odb`` (``aed96658...``)          byte for byte the same
top ``10_cts.odb`` (``844283c4...``)           byte for byte the same
top ``11_global_route.odb``,                   byte for byte the same
``11_hold_mend.odb`` (``159daecb...``)
=============================================  ==========================

Where it stands
---------------

The clone stopped after its hold mend. Its
detailed route, ECO, route mend, flat mend, final stage and ``make
signoff`` have not run. Once ``top-route-11``'s views are committed, the
clone is to take that commit, which changes no input of a flow stage, and
go on from its stage stamps.
