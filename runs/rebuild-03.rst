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
  in the clone; the build of record's ``make top-route`` from 23:38.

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
=============================================  ==========================

The top's global route, hold mend and detailed route, the ECO, the route
mend, the flat mend, the final stage and the sign-off run are still to
come.
