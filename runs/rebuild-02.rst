Second clean build: the flow with the top's repairing stages on one thread
==========================================================================

This run asks whether ``make`` builds ``top-route-09`` again from the
committed files alone, now that the top's tree, global route, hold mend
and the ECO's repair run on one thread (commit ``f887bce``). It is a clean
clone of commit ``1124439`` in a folder of its own, with an empty build
folder, built beside the build of record. Each result is compared with the
build of record by MD5, and where the bytes differ, by the DEF that
OpenROAD writes from each database, by the route guides of every net, and
by the stage's log with the run times left out.

Sittings
--------

- 2026-12-29 02:00 UTC: ``make -j3 build/flow/gemm_top/11_hold_mend.odb``.
  Stopped at 03:08 in the tile's detailed route, to leave the memory to the
  top's ECO route of the build of record (29 GB) beside it.
- 2026-12-29 14:49 UTC: the same target with ``make -j2``, which took up
  at the tile's detailed route from the stage stamps, and reached the
  top's hold mend at 17:02.
- 2026-12-29 17:23 UTC: ``make build/flow/gemm_top/12_route.odb``, the
  top's detailed route at 12 threads, stopped at 18:40 (below).

A clean build on this flow takes about 10.5 hours on 15 cores to its
final databases, from the stage times of ``top-route-09``: the tile (37
minutes) beside the top's synthesis, then the top's placement (15
minutes), tree (15), global route (58), detailed route (2 h 49 min), ECO
(2 h 35 min), route mend (2 h 14 min), flat mend (28 minutes) and final
stage; the top's sign-off run then takes about 2 h 20 min at 6 jobs. That is
longer than one sitting, and a stopped stage starts again from its
input, so the clean ``make signoff`` is spread over sittings.

Results so far
--------------

========================================  ==========================================
Result                                    Against the build of record
========================================  ==========================================
tile ``1_synth.v``, ``2_floorplan.odb``   byte for byte the same (30 files)
to ``12_route.odb``, ``final.odb``,
``final.v``, LEF, Liberty at SS and FF;
top ``1_synth.v``, ``2_floorplan.odb``
to ``9_place.odb``, scan chain lists
top ``10_cts.odb``                        23,887 of 47,768,586 bytes differ; the
                                          DEF written from each is the same, and so
                                          is the stage's log
top ``11_global_route.odb``,              the bytes differ; the DEF is the same, and
``11_hold_mend.odb``                      so are the 656,703 route guides once
                                          sorted, but 115 of them lie in another
                                          order; the logs are the same but for the
                                          run time
========================================  ==========================================

So the placement, the connections, the repairs and the route guides
repeat, and the databases differ in the order in which they keep some
objects: nets that repair made stand at other places in the net table
(``runs/top-cts-repeat-02.rst``). The tree stage writes one of several such
orders from run to run; the two builds differ in nothing committed.

The top's detailed route (12 threads, from 17:23 UTC) read the guides in
their other order and diverged at once: its track assignment laid 30,035
vertical and 61,247 horizontal wires against ``top-route-09``'s 29,868 and
61,254, and its first pass ended at 22,983 violations against 23,018. The
routed top would differ from ``top-route-09``, so the route was stopped
at 18:40, and ``rebuild-02`` ends here: a clean ``make signoff`` on this
flow does not rebuild the committed top.
