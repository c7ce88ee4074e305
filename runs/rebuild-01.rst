Rebuild from a clean checkout: make signoff on an empty build folder
=====================================================================

This run asks whether ``make`` rebuilds the final databases of record from the
committed files alone. A clean clone of commit ``9204a32``, whose build
folder was a new empty folder, ran ``make -k -j2 signoff`` from
2026-12-27 22:48 UTC: the design, constraints, flow scripts and settings
of release 1.0 (commit ``24821b2``), with each OpenROAD stage pinned to the
thread count at which the final databases of record were built
(``STAGE_THREADS_*`` in ``flow/flow.mk``, added by ``9204a32``; before it,
``make signoff`` ran every stage on ``FLOW_THREADS``, 4 by default).
Synthesis and the views ran on ``FLOW_THREADS`` at its default of 4.

Each database, netlist and view of the run was compared with the one that
the build of record holds (``tile-route-02``; ``top-route-04`` up to its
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

Where the route parts
~~~~~~~~~~~~~~~~~~~~~

Three tests, run while this rebuild went on, place the cause before the
router:

- Track assignment was run again (``flow/detail_route.tcl``) on
  ``top-route-04``'s own ``11_hold_mend.odb``, at 3 threads in place of 12,
  and laid the same 29,963 vertical and 61,269 horizontal wires as that
  run. The router repeats on its own input, at other thread counts too.
- Both ``10_cts.odb`` files were read into OpenROAD and every instance
  (id, name, master, place, orientation, status, source, flags) and every
  net (id, name, type, rule, pins in order, guides) was written out and
  compared. They differ in one thing only: eight of the 5,206 hold and
  rebuffer cells that the tree stage's repair inserted sit in each other's
  instance slots. ``u_scan_edge/hold12281``, ``hold12277``, ``hold12273``
  and ``u_drain_collector/rebuffer12268`` hold ids 71,734 to 71,737 in
  ``top-route-04`` and 71,798 to 71,801 in this run, and ``hold12282``,
  ``hold12278``, ``hold12274`` and ``rebuffer12269`` the other way round,
  and so do their output nets and pins. Names, masters, places and
  connections are the same, which is why the DEF (written in name order)
  and the logs agree.
- The tree stage was then run six more times outside ``make``, by hand
  with the same inputs and settings, on this run's ``9_place.odb``: twice
  at 4 threads, twice at 8, once with an extra environment variable and
  once into an output folder with a longer name. All six wrote one and the
  same database, which puts four such runs of four cells (``hold12271`` to
  ``hold12284``, both rebuffer cells) into the freed ids from 71,734,
  71,739, 71,798 and 71,883 in a third order, neither this run's nor
  ``top-route-04``'s. So thread count, environment and folder
  name did not change the order within these six runs; what made the two
  ``make`` builds and these runs differ was not found.

Those ids are the only difference in the router's input that was found,
so the router's other route from track assignment on comes from the order
in which it reads the database's objects. The stage's log is the
same in every build and run. The order in which the repair reuses freed
instance slots is chosen inside OpenROAD, and no setting of the flow is
known that fixes it. So the top that this run builds from here on is a new
one and not ``top-route-08`` again: its figures can be held to the record
only within the sign-off record's tolerance (2% of each figure, and of the
period for a slack).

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

After the ECO
-------------

The ECO's route took 3 attempts: the first two stopped on DRT-1231 at the
scan-enable pins of two operand-trunk registers, and each time that net
was routed again. It ended with 3 violations on one clock net,
``clk_balance_net_987``, as ``top-route-07``'s did. The flow's own
extraction then read setup +11.4 ps and hold +1.8 ps (``top-route-07``:
+4.4 and +0.9). The route mend made that net anew (one pin outside its
guides) and left 0 violations after 1 attempt, in 1 h 12 min at 12
threads.

The rest ran in a second ``make -k -j2 signoff`` in the same clone, at
commit ``d3796ed``, from 06:34 UTC on 2026-12-28. The flat mend swapped 47
top-level cells between threshold-voltage flavours (``top-route-08``: 65)
and passed in each mode and corner; the final stage then read setup
+9.8 ps and hold +2.4 ps in the flow.

Sign-off
--------

``signoff run signoff/gemm_tile.toml -j 6`` (in ``make signoff``): SIGNOFF
PASS, 28 passed, as in the first part of the run.

``signoff run signoff/gemm_top.toml -j 6`` (in ``make signoff``): SIGNOFF
FAIL, 29 passed, failed: ``rebuilt``; ``lock``, ``frozen``, ``antenna``
and ``faults`` not applicable. ``record`` passed: all 16 figures lie
within 2% of ``runs/signoff.csv``. ``rebuilt`` holds the committed
``views/gemm_top`` to the views built from this layout. The LEF is equal;
the Liberty is not, since it is ``top-route-08``'s and this is another
route. Sign-off's own words:

.. code-block:: text

   views/gemm_top/gemm_top_slow.lib: 117 entries differ from build/handoff/gemm_top/gemm_top_slow.lib:
     gemm_top/drain_ready/timing/rise_constraint/values (434.93033 against 420.41336),
     gemm_top/drain_valid/timing/cell_rise/values (967.54205 against 940.52655), ...
   views/gemm_top/gemm_top_typical.lib: 80 entries differ ...
     gemm_top/op_last/timing/rise_constraint/values (374.38174 against 390.63931), ...
   views/gemm_top/gemm_top_fast.lib: 62 entries differ ...
     gemm_top/op_last/timing/rise_constraint/values (323.08899 against 334.17227), ...

The port arcs of the two routes differ by up to 27 ps (``drain_valid``'s
clock to output at SS) in the entries that sign-off prints. The committed
views stand for ``top-route-08``'s GDS, not for a top that ``make``
builds anew.

=================================  =========================  =========================
Sign-off figure                    ``top-route-08``           this run
=================================  =========================  =========================
setup, func, SS / TT / FF          +8.0 / +118.0 / +176.2 ps  +10.8 / +117.6 / +174.6 ps
setup, shift, SS                   +5.40 ns                   +5.40 ns
hold, SS / TT / FF                 +6.3 / +3.8 / +3.3 ps      +7.6 / +5.4 / +2.4 ps
port-register skew                 50.0 ps                    51.7 ps
register arrivals spread           109.1 ps                   111.5 ps
clock-pin slew at TT               56.5 ps                    55.9 ps
static IR drop (worse rail)        0.97%                      0.97%
power at TT                        101.9 mW                   101.9 mW
cell area, placed cells            9,932.8 um2, 68,676        9,938.3 um2, 68,742
wire, vias                         748,141 um                 748,385 um, 716,074
DRC (405 of 2,021 windows), LVS    0, pass                    0, pass
=================================  =========================  =========================

Project checks
--------------

On this build, in the same ``make signoff``:

- ``make flat-timing``: PASS in each mode and corner, every loaded driver
  annotated. func: setup +3.6 ps at SS (``top-route-08``: +4.8), hold
  +7.6 ps at SS and +0.6 ps at FF (+0.6); shift: hold +15.8 ps at SS and
  +1.6 ps at FF; hold inside the tiles +6.9 ps (func) and +8.4 ps (shift)
  at FF.
- ``make targets``: the tile 7 targets met, the top all met (aspect
  1.1001, channels 11.874 to 11.922 um, 512 pins on their edges, M7 and
  M9, SLVT 18.6%, 4 stages to every tile).
- ``make scan-shift-tile`` (2 chains) and ``make scan-shift-top``
  (38 chains): PASS.
- ``make tile-check`` and ``make top-check``: pass.
- ``make reset-x`` and ``make power-sources``: PASS.
- ``make gatesim-flat`` (this run's top netlist with the tile's in all 16
  places): PASS, 60 runs, 0 failed, 315 complete cases with 144,640 drain
  beats and 8,130 status words, 703 s of runs in 237 s on 3 jobs.

The second ``make -k -j2 signoff`` ended at 09:19 UTC with exit 2, on the
top's sign-off alone (``rebuilt``); every project check passed. ``make
views`` in the clone then changed the three committed Liberty files of the
top and nothing else.

Release run of the top
----------------------

``signoff run signoff/gemm_top.toml --release -j 8 --out
build/signoff/gemm_top.release`` in the clone, on the same databases, from
08:41 UTC beside the checks above: SIGNOFF FAIL, 29 passed, failed:
``rebuilt`` (the same 117, 80 and 62 Liberty entries), 1 h 4 min. Every
other check passed, with the figures of the table above; ``record``
passed, and DRC found 0 on 405 of 2,021 windows.

Verdict
-------

``make signoff`` from a clean clone rebuilds the tile exactly, and its
verdict and figures are the README's. It rebuilds a top that passes every
sign-off check but one, and every project check, with figures within the
record's tolerance of ``top-route-08``'s; that one is ``rebuilt``, because
the top's build does not repeat and the committed top views are those of
``top-route-08``. The release run from the clean clone therefore does not
give the README's verdict for the top. For a clean clone to repeat the
top of record, the top's build has to repeat first (the order of the
tree stage's repair cells above, and whatever later stages add in the
same way), and the top then has to be built, signed off and its views
committed from a build that does.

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
