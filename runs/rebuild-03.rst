Third clean build: databases in content order
=============================================

This run asks whether ``make`` builds the same top twice once the top's
repairing stages rebuild their databases in an order that follows their
content (commit ``ee9dd16``, ``runs/canonical-order-01.rst``). It is a
clean clone of commit ``ee9dd16`` in a folder of its own, with an empty
build folder, built beside ``top-route-10``: the build of record, which
starts from ``top-route-09``'s placed database, since that flow changes
nothing before the tree stage. Each result is compared with the build of
record by MD5.

Sittings
--------

- 2026-12-29 23:39 UTC: ``make -j2 build/flow/gemm_top/11_hold_mend.odb``
  in the clone, to 02:45; the build of record's ``make top-route`` from
  23:38.

Results so far
--------------

=============================================  ==========================
Result                                         Against the build of record
=============================================  ==========================
tile ``final.odb``, LEF, Liberty at SS and FF  byte for byte the same
top ``9_place.odb``                            byte for byte the same
top ``10_cts.odb``                             byte for byte the same
                                               (``844283c4...``), as were
                                               the three tree databases of
                                               ``canonical-order-01``
top ``11_global_route.odb``,                   byte for byte the same
``11_hold_mend.odb``                           (``159daecb...``)
=============================================  ==========================

The build of record's detailed route (12 threads, 01:15 to 03:48 UTC)
ended with 0 violations after passes of 22,980, 3,283, 2,173, 71, 5, 5 and
0, with 746,282 um of wire and 707,697 vias, at a peak of 29.9 GB
(``12_route.odb`` ``8d6765e8...``). ``top-route-09``'s had 23,018, 3,331,
2,145, 31, 11, 3, 3 and 0 on its own net order.

The clone reached its hold mend at 02:45 UTC. Its detailed route waits
for the build of record's (about 25 GB), since two at once do not fit in
the machine's 48 GB. Before the clone's next sitting it takes the later
commits, which change the ECO's script (before any ECO of either build
has run), the documents and the records; no stage that has run reads a
changed file.

Where it stopped
----------------

The clone stopped after its hold mend. Its detailed route did not run in
that sitting, which ended soon after the build of record's detailed route
had finished, and before the next sitting the machine was replaced: the
clone and its build folder went with it. The next clean
build, ``rebuild-04`` (``runs/rebuild-04.rst``), started again from an
empty build folder on the new machine.
