Blairmore-GEMM release 1.0
==========================

Release 1.0 is the design of commit ``24821b2``, with ``signoff run
--release`` passing at each level on the final databases that the build
of record then held. It is not signed off as the requirements define it: one
``make signoff`` from a clean checkout must give SIGNOFF PASS at every
level with the project's scripts passing, and that run did not rebuild its
top (What is open, below). Its tile power and IR drop were also judged on a
tile activity far below the sustained rate, and its flat timing in shift
mode left the registers behind the clock gates untimed. The commits after
it mend these (Since the release, below); the design after them is not
signed off either until the clean run passes, and ``signoff/pending``
lists what stands open.

Contents
--------

A release is one commit of this repository. It holds the RTL of both
levels, the benches and the reference models, the constraints of each
mode, the flow scripts, the sign-off configurations and the committed
views (``views/gemm_tile`` and ``views/gemm_top``: LEF, and Liberty at SS,
TT and FF). ``make handoff`` writes the rest of the hand-off from the
final databases into ``build/handoff/``: each level's GDS, final
netlist, SPEF at each corner and SDC of each mode, with a manifest of
checksums. *Blairmore-GEMM integration notes* describes those files and
what the core's side must meet.

Release runs
------------

``signoff run signoff/NAME.toml --release`` is the whole sign-off run
with the release bars, under which nothing may stay open, and whose
figures must lie within the record's tolerance of ``runs/signoff.csv``.
Both were run on commit ``24821b2`` side by side, the top at 11 jobs and
the tile at 3. ``.ci/run`` passed on a clean clone of the same commit
(44 min 38 s, beside the release runs).

========  =================================  =======================================
Level     Database                           Release run
========  =================================  =======================================
tile      ``tile-route-02`` (commit          SIGNOFF PASS, 29 checks passed, 5 not
          ``04bed38``)                       applicable; 27 min at 3 jobs
top       ``top-route-08`` (flat mend at     SIGNOFF PASS, 31 checks passed, 3 not
          ``76e16ed`` on ``top-route-07``)   applicable; 1 h 6 min at 11 jobs
========  =================================  =======================================

The figures of the README's targets table are those of each level's
recorded sign-off run (``runs/tile-route-02.rst``,
``runs/top-route-08.rst``), which the release runs matched within the
record's tolerance. Besides sign-off, on ``top-route-08``: ``make
flat-timing`` passes in both modes at SS and FF, ``make gatesim-flat``
passes (60 runs, 144,640 drain beats and 8,130 status words against the
model's cases), ``make scan-shift-top`` shifts all 38 chains, and ``make
targets-top`` passes. ``make handoff`` then wrote both levels' hand-off
into ``build/handoff/`` from these databases and their sign-off runs'
parasitics, and ``make views`` found the committed views equal to it.

What is open
------------

The release goes out unsigned, with these known misses:

- Its tile power (5.50 mW, ``tile-route-02``) and both levels' IR drop come
  from the tile bench's run of three short cases, in which the lanes take a
  beat in about 5% of the cycles. On the tile's sustained workload the same
  layout uses 9.35 mW (``runs/tile-power-01.rst``). The top's power and IR
  drop at that activity are not measured on release 1.0.
- Its flat timing in shift mode read the kit's clock-gate arcs with their
  conditions, so it timed none of the registers behind a clock gate, in the
  tiles or at the top, and its shift figures leave them out.

- The top's register arrivals spread over 109.1 ps at SS, against the
  60 ps that the clock plan aimed at, and the top holds about 7,480 hold
  buffers, against a few thousand aimed at. Sign-off's port skew (50.0 ps
  against 58.8), clock-pin slew (56.5 ps against 60) and hold (+3.3 ps at
  FF) pass.
- Hold at FF is small inside the top: +3.3 ps in sign-off and +0.6 ps in
  flat timing, on paths between the block's own registers.
- ``make signoff`` from a clean clone on an empty build folder
  (``runs/rebuild-01.rst``) does not rebuild ``top-route-08``, the top
  whose own sign-off run passed. The tile
  repeats ``tile-route-02`` byte for byte and gives SIGNOFF PASS in the
  plain and in the release run. The top's tree stage puts 8 of its repair
  cells into other instance slots than in ``top-route-04``, with the same
  names, places and connections, and the detailed route and all after it
  differ from there. That top passes 29 sign-off checks, ``record`` among
  them (setup +10.8 ps at SS, hold +2.4 ps at FF), and all the project's
  checks, but gives SIGNOFF FAIL, plain and release, on ``rebuilt``: the
  committed top Liberty is ``top-route-08``'s, and the rebuilt one differs
  in 62 to 117 entries a corner. So the committed top views stand for
  ``top-route-08``'s GDS only; a top that ``make`` builds anew needs its
  own. ``top-route-08`` itself was built by ``make``'s stages in several
  runs: ``top-route-04``'s route, then the ECO, the route mend and the flat
  mend of later commits, at the thread counts that ``flow/flow.mk`` now
  pins. The same rebuild found three faults in ``make signoff`` and ``make
  top-check``, mended in commits ``fdf76f1`` and ``c1125ff``, which change
  no stage's input.
- The ECO gives no route guide to a new pin on a net whose pins changed;
  the route mend stage mends that after it.

Since the release
-----------------

The commits after release 1.0 change no RTL. They take the tile's power
activity from the tile bench's sustained workload, make flat timing read
flop libraries whose clock gates pass the clock in shift mode and fail on a
register without a clock or an unconstrained endpoint, and run the top's
tree, global route, hold mend and the ECO's repair on one thread. On them:

- The tile, rebuilt byte for byte, gives SIGNOFF PASS with 9.35 mW and an
  IR drop of 0.19% a rail (``runs/tile-power-01.rst``).
- ``top-route-09``, the top built by ``make`` from an empty build folder
  with that flow, gives SIGNOFF PASS, 30 checks passed, with each tile at
  9.35 mW: 163.53 mW, IR drop 1.62% on VDD and 1.41% on VSS against 2.2%,
  setup +11.9 ps at SS, hold +3.0 ps at FF. Its views are committed (commit
  ``0101d8c``). Flat timing passes in both modes at SS and FF with every
  register clocked (hold +1.5 ps at FF), and ``make targets``,
  ``make gatesim-flat``, both scan shifts, ``make reset-x``, ``make
  power-sources``, ``make tile-check`` and ``make top-check`` pass
  (``runs/top-route-09.rst``).
- The design is not signed off: ``make signoff`` from a clean checkout
  does not rebuild the committed top. The clean build ``rebuild-02``
  repeated the tile byte for byte and the top through its hold mend in
  placement, connections and route guides, but with nets in other places
  of the database's net table, and its detailed route diverged from its
  track assignment on (``runs/rebuild-02.rst``). The top's tree stage on
  one thread writes one of several such orders from run to run
  (``runs/top-cts-repeat-02.rst``). Since commit ``ee9dd16`` the top's
  repairing stages rebuild their databases in an order that follows their
  content (``runs/canonical-order-01.rst``). Before ``top-route-12`` no top on that flow
  had reached its final database: ``top-route-10`` stopped after its detailed
  route, ``rebuild-03`` after its hold mend and ``rebuild-04`` after its
  tree as compared; ``top-route-11`` repeated ``top-route-10`` byte for
  byte through the detailed route and stopped there, in its ECO, and
  ``rebuild-05`` stopped after its hold mend (``runs/top-route-10.rst``,
  ``runs/rebuild-03.rst``, ``runs/rebuild-04.rst``,
  ``runs/top-route-11.rst``, ``runs/rebuild-05.rst``). ``top-route-12``,
  with every scan-pin net routed again from the ECO's first attempt,
  routed its ECO and route mend in one attempt each, with no
  ``DRT-1231`` and 0 violations after the mend; its first flat mend
  stopped on flat hold at FF (-0.37 ps from a tile output, since the
  tile's views give the late clock to output), and with the ECO's
  repairs reading the tiles at an early derate of 0.89 it reached its
  final database, with flat timing passing in both modes; its sign-off
  run at the top has not run (``runs/top-route-12.rst``); ``rebuild-06`` beside it is described in
  ``runs/rebuild-06.rst``. On the machine of those two runs a build took
  about 4.5 hours to the route mend.
- Still open from the list above: the top's register arrivals spread over
  110.8 ps at SS against the 60 ps aimed at, with 5,658 hold buffers; hold
  at FF is small inside the top (+3.0 ps in sign-off, +1.5 ps in flat
  timing); the ECO gives no route guide to a new pin, and the route mend
  mends that after it.

No release has been made since release 1.0.
