Top tree stage: does it repeat?
===============================

``make`` rebuilt the tile exactly in ``rebuild-01`` but not the top. The
first difference found there was in the tree stage's database: eight of its
5,206 repair cells sat in each other's instance slots, and the detailed
route, which reads the database in slot order, differed from there on. Six
runs of the stage by hand had then agreed with one another, so the cause was
open.

These runs repeat the stage by hand (``flow/cts.tcl`` with the flow's
environment and settings) on one placed database, ``9_place.odb`` of the
build of commit ``7b5ca0a`` made on 2026-12-28, with the flow of that
commit. Runs that share a row ran side by side on the 15-core machine, with
the tile's sign-off and the top's own build beside them.

==========  =======  ======================  ==========  ==================================
Run         Threads  Beside it               Time (s)    ``10_cts.odb`` (MD5)
==========  =======  ======================  ==========  ==================================
A1          8        A2, B1, make's run      700         ``15b3ea53...``
A2          8        A1, B1, make's run      703         ``32e7a0fc...``
B1          1        A1, A2, make's run      918         ``850e97fb...``
make's run  1        A1, A2, B1              about 930   ``850e97fb...``
==========  =======  ======================  ==========  ==================================

A1 and A2 differ in the same eight cells as ``rebuild-01``, and only in
them. An instance dump (id, name, master, place, orientation, and every
net's pins) of both databases differs in 40 lines: ``u_scan_edge/hold12281``,
``hold12277``, ``hold12273`` and ``u_drain_collector/rebuffer12268`` hold ids
71,734 to 71,737 in A2 and 71,798 to 71,801 in A1, and ``hold12282``,
``hold12278``, ``hold12274`` and ``rebuffer12269`` the other way round.
Sorted by name, the dumps are equal. Both logs read the same:

.. code-block:: text

   cts_tree: setup WNS -113.3 ps, TNS -333.1 ps, hold WNS -105.1 ps, 76924 instances, cell area 9694.3 um2
   cts: setup WNS -0.8 ps, TNS -2.2 ps, hold WNS 1.2 ps, 82132 instances, cell area 10074.1 um2

So the stage at 8 threads puts two groups of repair cells into the freed
slots in an order that depends on how its threads run, which load on the
machine changes. The cells pair up by name (12281 with 12282, and so on),
as if two repairs took the free slots turn about. The two runs on one thread,
one by hand and one under ``make``, wrote the same database byte for byte.

The repair stage before the tree (``flow/repair.tcl``, 8 threads) was run
four times on the same ``7_stitch.odb``, two at a time side by side: all
four wrote ``make``'s ``8_repair.odb`` byte for byte (``f9e523c9...``).

Fix
---

``flow/flow.mk`` runs the top's tree, global route and hold mend on one
thread, and the ECO's own session, which repairs setup and hold, too. The
ECO's extraction and detailed route run in sessions of their own at 12
threads (``STAGE_THREADS_gemm_top_eco_route``), since the router repeated
on its own input at other thread counts (``rebuild-01``). On one thread the
tree stage took about 15 minutes where it took about 12 at 8.

The global route stage (``flow/global_route.tcl``), now on one thread, was
run by hand beside ``make``'s run on the tree database that both runs of
the tree stage wrote. It took 52 minutes, and both wrote the same
``11_global_route.odb`` (``e5bb365b...``), with setup +1.2 ps and hold
-15.9 ps in the flow. The hold mend that followed under ``make`` left the
database as it was.

Not checked here
----------------

Whether the global route and the hold mend at 8 threads would have
repeated was not tried; they were moved to one thread because they repair
with the same commands. Whether the whole top now repeats is a question
for a second full build.
