Databases rebuilt in an order that follows content
==================================================

``top-cts-repeat-02`` found that the top's tree stage, on one thread,
writes one of several databases with the same content and nets in other
places of the net table, and ``rebuild-02`` found the detailed route
diverging on that order. Commit ``ee9dd16`` adds ``flow/canonical.tcl``:
the tree, global route and hold mend stages of the top, and the ECO before
each of its routes, rebuild their database from the DEF that OpenROAD
writes from it (whose writer sorts nets and components by name) and from
a sidecar that carries what the DEF does not (block properties, global
connection rules, modules and their members, routing layer ranges, route
guides sorted within each net). The rebuilt database is written out again,
and its DEF and sidecar must equal the originals.

These runs, on 2026-12-29 and 30, put the databases that the earlier runs
left through the step (``make``'s environment for the top, one thread),
each in a scratch folder of its own.

==========================================  ================  ================
Input                                       Input MD5         Rebuilt MD5
==========================================  ================  ================
tree, ``top-route-09`` (and B1)             ``850e97fb...``   ``844283c4...``
tree, ``rebuild-02``                        ``271d11d9...``   ``844283c4...``
tree, R3 of ``top-cts-repeat-02``           ``b735a6a2...``   ``844283c4...``
hold mend, ``top-route-09``                 ``e5bb365b...``   ``35f57aa0...``
hold mend, ``rebuild-02``                   ``f82c2dc0...``   ``35f57aa0...``
==========================================  ================  ================

The three tree databases come out as one database, and so do the two
hold-mend databases. Each rebuild took about 10 seconds for the tree
database and about a minute for the hold-mend database (656,703 route
guides), at 0.35 and 1.3 GB.

The build that followed, ``make top-route`` on commit ``ee9dd16`` from
``top-route-09``'s placed database, wrote ``844283c4...`` again for its
tree stage (2026-12-30 00:21 UTC).

The step's check, seen failing
------------------------------

A copy of the ``top-route-09`` tree database with the net ``clk`` made
untouchable (``setDoNotTouch``), which neither the DEF nor the sidecar
carries, failed the step: ``[ERROR FLW-0120] canonical order: the rebuilt
database's side differs``, on the line ``count dont_touch_nets 1`` against
``0``. ``make canonical-ci`` repeats this on the tile's stitched database
in CI, and also rebuilds that database twice and compares the bytes.

``top-route-09``'s routed database (``12_route.odb``, 332,617 instances
with fill) failed the step too, on ``count marker_categories 1`` against
``0``: the detailed route's violation markers, which the step does not
carry. The ECO's database before its route holds them from its input, so
the ECO now removes them first (commit ``83fa98b``; the route writes
its own). With them removed, the routed database passed the step in 78
seconds at 1.7 GB, its DEF with every wire the same.

Two earlier bad inputs passed, and why:

- One route guide cut from the sidecar between its writing and the
  rebuild. The check compares the rebuilt database with the sidecar it
  was built from, so it finds a loss in the writing or the reading, not
  an edit of the files in between.
- One cell's ``VDD`` pin left unconnected. The rebuilt database kept it
  unconnected, so nothing was lost.

What the step does not carry
----------------------------

Pin access points are neither carried nor counted: every detailed route
that reads a rebuilt database finds them again. The route mend's route
takes the access points that the ECO's route stored (``-no_pin_access``),
so its input is not rebuilt; it is the ECO's routed output, in the order
that the ECO's route wrote from a rebuilt database.
