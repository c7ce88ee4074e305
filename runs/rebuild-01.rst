Rebuild from a clean checkout: make signoff on an empty build folder
=====================================================================

This run asks whether ``make`` rebuilds the signed-off databases from the
committed files alone. A clean clone of commit ``9204a32``, whose build
folder was a new empty folder, ran ``make -k -j2 signoff`` from
2026-12-27 22:48 UTC: the design, constraints, flow scripts and settings
of release 1.0 (commit ``24821b2``), with each OpenROAD stage pinned to the
thread count at which the signed-off databases were built
(``STAGE_THREADS_*`` in ``flow/flow.mk``, added by ``9204a32``; before it,
``make signoff`` ran every stage on ``FLOW_THREADS``, 4 by default).
Synthesis and the views ran on ``FLOW_THREADS`` at its default of 4.

Each database, netlist and view of the run was compared with the one that
the signed-off build holds (``tile-route-02``; ``top-route-04`` up to its
detailed route): by MD5, and where the bytes differ, by the DEF that
OpenROAD writes from each database, by its route guides
(``write_guides``), by the stage's log with the run times left out, and
for the GDS by KLayout's ``strmcmp``.

The tile
--------

Every stage repeated exactly. ``1_synth.v``, every database from
``2_floorplan.odb`` to ``12_route.odb``, ``final.odb``, ``final.v``,
``final.def``, the LEF and the Liberty views at SS, TT and FF are byte for
byte those of ``tile-route-02``. ``final.spef`` differs only in its
``*DATE`` line, and ``final.gds`` only in the GDS time stamps
(``strmcmp`` finds the layouts equal, and fails on two different ones).
The tile took 37 minutes from the start to its views, at 8 threads.

``signoff run signoff/gemm_tile.toml -j 6``, as ``make signoff`` runs it:
SIGNOFF PASS, 28 checks passed, with the same figures as
``runs/signoff.csv`` (setup +63.8 ps, hold +6.3 ps, 5.495 mW, 7,511.7 um2,
57.0%); ``lock`` was not applicable there, as in CI, since no lock folder
lies beside that clone. ``signoff run --release -j 3`` on the same
database: SIGNOFF PASS, 28 passed.

The top
-------

============================  ===========================================
Stage                         Against ``top-route-04``
============================  ===========================================
synthesis (``1_synth.v``)     byte for byte
floorplan to detailed         byte for byte (``2_floorplan.odb`` to
placement                     ``9_place.odb``), 13 minutes
clock tree, global route,     the databases differ in bytes (11,268 after
hold mend                     the tree, 19,114 after global routing, which
                              the hold mend left as it was in both
                              builds); the DEF written from each and the
                              route guides are byte for byte the same, and
                              the logs differ only in run times
detailed route (12 threads)   differs from its track assignment on
============================  ===========================================

The detailed route is the first stage that does not repeat. On the same
DEF and guides, its track assignment laid 30,071 vertical and 61,135
horizontal wires, against 29,963 and 61,269, and the routes part from
there:

=============================  ==============================  ==============================
Detailed route                 ``top-route-04``                this run
=============================  ==============================  ==============================
violations after each pass     16,003, 2,496, 1,570, 31, 3,    16,114, 2,385, 1,662, 58, 12,
                               3, 0                            12, 0
wire, vias                     746,296 um, 708,957             746,301 um, 708,047
time at 12 threads             2 h 3 min                       1 h 50 min
=============================  ==============================  ==============================

Which of the two causes it, the bytes in which the databases differ after
the tree or the router's own threads, was not found. So the top that this
run builds from here on is a new one and not ``top-route-08`` again: its
figures can be held to the record only within the sign-off record's
tolerance (2% of each figure, and of the period for a slack).

The ECO stage (12 threads) then read, on its own extraction of the new
route:

==================================  ======================  ======================
ECO stage                           ``top-route-07``        this run
==================================  ======================  ======================
before: setup at SS, hold at FF     +0.8 ps, -49.7 ps       +14.1 ps, -52.6 ps
clock step                          73 port registers on    72 port registers on
                                    14 new leaves; 2 tile   14 new leaves; 2 tile
                                    delay buffers           delay buffers
after the clock step                -17.2 ps, -40.2 ps      -18.2 ps, -39.7 ps
hold repair                         858 endpoints, 521      862 endpoints, 892
                                    buffers                 buffers
nets to route                       2,774                   2,891
==================================  ======================  ======================

Faults that the run found
-------------------------

- The top's flat mend names the tile's ``final.v`` and ``final.spef``,
  which the final stage writes beside ``final.odb`` but which had no rule.
  make therefore marked the flat mend, and all that follows it, as not
  makeable at the start of the run, while going on with the stages before
  it under ``-k``.
- The scan shifts and the gate-level run read the final databases without
  making them, on purpose, and under ``-j`` they ran before the flow and
  failed on missing files.
- ``make top-check`` failed on the top's placed database: "channels differ
  in width: 11.874 11.88 11.922". The floorplan stage has snapped each
  tile's x to the M5 track pitch since commit ``6a327c0``, so the channels
  across x vary by a few nm, and the check, which wanted all channels
  equal, had not been run on a top since. It now holds each channel to the
  planned 11.88 um within one M5 pitch (0.048 um) across x and exactly
  across y, and each tile column to the M5 tracks (commit ``fdf76f1``). It
  passes on this run's ``9_place.odb``, and fails with column 1 moved
  0.096 um east (channels of 12.018 and 11.778 um) or 0.024 um east (off
  the tracks).

The first two are mended in commit ``c1125ff``: the final stage's side
files depend on its database, and ``make signoff`` runs both levels'
sign-off first and the project's checks after it. None of the three
commits changes a stage's input (every content stamp stays the same), so
the run goes on at the latest commit from the stages it has made.

``make reset-x`` and ``make power-sources`` passed in the run.

Still to run
------------

At this record's commit the top's ECO stage was in its detailed route.
The route mend, the flat mend, the final stage, the GDS and views, the
top's sign-off, ``make flat-timing``, ``make targets``, both scan shifts,
``make top-check`` and ``make gatesim-flat`` on this build, and the
release run of the top from this clone, have not been run. Until they
have, no figure of this run stands for the top.
