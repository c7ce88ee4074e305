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
top       ``top-route-06`` (ECO at commit    not run: the whole run of this database
          ``7afa557`` on ``top-route-04``)   is open on hold (see below)
========  =================================  =======================================

The tile's release run read the same routed database as its recorded
sign-off run, and its figures equal those of ``runs/tile-route-02.rst``
(the record check passed). The tile's tree and global-route stages have
since been run again on the flow of ``d83280f`` and gave the same
database, compared as DEF.

What is open
------------

- The top misses hold on ``top-route-06`` on input paths only: -5.3 ps at
  SS (2 endpoints), -7.4 ps at TT (3) and -11.8 ps at FF (28), from
  ``scan_in`` into the tile chains' edge registers and from ``op_kind``,
  ``op_valid`` and ``op_data`` into the operand port's pin registers.
  Setup, the clocks check with port skew, slew, capacitance and fanout,
  IR drop, DRC and LVS pass (``runs/top-route-06.rst``).
- The ECO that made ``top-route-06`` read the SDC before the extracted
  parasitics, so it counted the input budgets from a register about 20 ps
  from sign-off's and saw these paths met. The ECO, the final stage and
  flat timing now read the SDC again after the parasitics. In the final
  stage that alters the reports only; the ECO with it repairs on
  sign-off's view, and it has not been routed. The edge registers also
  need an earlier clock at FF.
- Flat timing of the top passes at SS in both modes and misses hold at FF
  on the same input paths (-13.4 ps in func, -14.5 ps in shift); hold
  inside the tiles passes at every corner.
- ``make signoff`` has not been run from a fresh clone on an empty build
  folder. The top's last build started from its pin stage on the
  floorplan and synthesis of the previous build, which the same commands
  give again (the floorplan was compared as DEF), and its ECO's detailed
  route was finished by hand from the stage's saved database.
