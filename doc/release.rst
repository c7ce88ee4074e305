Blairmore-GEMM release 1.0
==========================

Release 1.0 is not cut yet. The tile ``gemm_tile`` meets the release bars,
and the top ``gemm_top`` does not, so this page gives what a release
would contain, what each level's release run gave, and what stands
between the top and release.

Contents
--------

A release is one commit of this repository. It holds the RTL of both
levels, the benches and the reference models, the constraints of each
mode, the flow scripts, the sign-off configurations and the committed
views (``views/gemm_tile`` and ``views/gemm_top``: LEF, and Liberty at SS,
TT and FF). ``make handoff`` writes the rest of the hand-off from the
signed-off databases into ``build/handoff/``: each level's GDS, final
netlist, SPEF at each corner and SDC of each mode, with a manifest of
checksums. *Blairmore-GEMM integration notes* describes those files and
what the core's side must meet.

Release runs
------------

``signoff run --release`` is the whole sign-off run with the release bars,
under which nothing may stay open.

========  =================================  =======================================
Level     Database                           Release run
========  =================================  =======================================
tile      ``tile-route-02`` (commit          SIGNOFF PASS, 29 checks passed, 5 not
          ``04bed38``)                       applicable
top       ``top-route-07`` (ECO at commit    not run: this database has no whole
          ``5ff0d2d`` on ``top-route-04``)   sign-off run yet (see below)
========  =================================  =======================================

The tile's release run read the same routed database as its recorded
sign-off run, and its figures equal those of ``runs/tile-route-02.rst``
(the record check passed). The tile's tree and global-route stages have
since been run again on the flow of ``d83280f`` and gave the same
database, compared as DEF.

What is open
------------

- The top's latest result, ``top-route-07``, passes sign-off's slack,
  clocks, electrical, LVS and routing groups on its mended final database
  (setup +6.6 ps at SS, hold +0.9 ps at FF, port skew 50.1 ps before the
  mend); its DRC had not finished. Its ECO's detailed route left 3 violations on one clock net,
  which the route mend routed away; the whole sign-off run and the release
  run have not been made on it (``runs/top-route-07.rst``).
- The last whole run of the top, on ``top-route-06``, was SIGNOFF OPEN: it
  missed hold on 28 input paths (-11.8 ps at FF), which ``top-route-07``'s
  ECO repaired, and passed every other check (``runs/top-route-06.rst``).
- Flat timing on ``top-route-07`` passes shift at SS and FF and misses
  func by less than a picosecond: setup -0.3 ps at SS on ``scan_in[11]``
  (its input budget counted from a tile register) and hold -0.6 ps at FF
  on two tile outputs into the drain collector; hold inside the tiles
  passes at every corner.
- ``make signoff`` has not been run from a fresh clone on an empty build
  folder. The top's last build started from its pin stage on the
  floorplan and synthesis of the previous build, which the same commands
  give again (the floorplan was compared as DEF). ``top-route-06``'s ECO
  route was finished by hand from the stage's saved database;
  ``top-route-07``'s ECO ran whole under ``make top-eco``.
