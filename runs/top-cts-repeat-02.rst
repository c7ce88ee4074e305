Top tree stage on one thread: does it repeat?
=============================================

``top-cts-repeat-01`` found that two runs of the top's tree stage on one
thread wrote the same bytes, and the flow of commit ``f887bce`` runs the
top's repairing stages on one thread. The clean build ``rebuild-02`` then
wrote another ``10_cts.odb`` than ``top-route-09``'s (``runs/rebuild-02.rst``).
These runs repeat the stage by hand (``flow/cts.tcl`` with the flow's
environment and settings, one thread) on ``top-route-09``'s
``9_place.odb``, which ``rebuild-02`` built byte for byte, on 2026-12-29,
each writing into a scratch folder beside ``build/flow/gemm_top`` whose
path has the same length. Runs ``-R`` ran under ``setarch x86_64 -R``,
which turns off address-space randomization.

==================  ==================  ============  ====================
Run                 Build folder        ``-R``        ``10_cts.odb`` (MD5)
==================  ==================  ============  ====================
make's run          top-route-09's      no            ``850e97fb...``
B1 (cts-repeat-01)  top-route-09's      no            ``850e97fb...``
make's run          rebuild-02's        no            ``271d11d9...``
E1                  top-route-09's      no            ``271d11d9...``
E2                  rebuild-02's        no            ``850e97fb...``
P1                  top-route-09's      no            ``271d11d9...``
R1                  top-route-09's      yes           ``271d11d9...``
R2                  top-route-09's      yes           ``271d11d9...``
R3                  rebuild-02's        yes           ``b735a6a2...``
==================  ==================  ============  ====================

The DEF that OpenROAD writes from ``850e97fb``, ``271d11d9`` and
``b735a6a2`` is the same, and so is every run's log but for its run
times: the same cells in the same places with the same connections. A
dump of the block's nets in the database's own order, with each net's
pins, differs between ``850e97fb`` and ``271d11d9`` in 120 lines: a few
nets that repair made, such as ``u_scan_edge/net12264`` to ``net12276``
and ``u_drain_collector/net12261``, stand at other places in the net
table, and the supply nets list their pins in another order.

So the tree stage on one thread does not repeat either: it writes one of
at least three databases, equal in content and different in the order of
their objects, from run to run. The two equal runs of
``top-cts-repeat-01`` were equal by chance. With address-space
randomization off, two runs in one folder agreed and a run in the other
folder gave a third order, which points at an order taken from memory
addresses; that is a reading of these nine runs, not a finding in the
tool's source. The global route reads the nets in table order, and its
guides came out in another order (``rebuild-02``), and the detailed route
differed from its track assignment on.

A remedy is not made yet. It must give the databases after each repairing
stage an order that follows their content, and then needs a new top of
record from the tree stage on and a second clean build to confirm it.
