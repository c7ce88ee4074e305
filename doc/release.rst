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
top       ``top-route-04`` (commit           not run: the whole run of this database
          ``d83280f``)                       is open on hold (see below)
========  =================================  =======================================

The tile's release run read the same routed database as its recorded
sign-off run, and its figures equal those of ``runs/tile-route-02.rst``
(the record check passed). The tile's tree and global-route stages have
since been run again on the flow of ``d83280f`` and gave the same
database, compared as DEF.

What is open
------------

- The top misses hold at every corner on ``top-route-04``: -30.6 ps at SS,
  -29.4 ps at TT and -49.7 ps at FF, on 680 endpoints at FF. Setup, slew,
  capacitance and fanout pass. The routed tiles' clock pins lead the top's
  registers by 35 to 45 ps more than the tiles' insertion, because the
  tree stage balanced both trees on placement parasitics
  (``runs/top-route-04.rst``).
- Flat timing of the top fails hold for the same reason, while hold inside
  the tiles passes at every corner.
- ``make signoff`` has not been run from a fresh clone on an empty build
  folder. The top's last build started from its pin stage on the
  floorplan and synthesis of the previous build, which the same commands
  give again (the floorplan was compared as DEF).
- The top's ECO stage has run on a routed top (``runs/top-route-05.rst``)
  and routed clean at its fourth attempt, but the nets it created had no
  route guide and stayed unrouted, so it gave no result. It now stops on
  such nets.
- Port skew at FF: 62.8 ps against 58.8 ps on ``top-route-04``.
