Sixth clean build: the content-order flow beside its build of record
====================================================================

This run asks whether a clean checkout builds the same block as the build
of record, ``top-route-12`` (``runs/top-route-12.rst``), stage by stage. It
is a clean clone of commit ``6a6d254`` in a folder of its own under
``/var/cache``, with an empty build folder, on the same machine as
``top-route-12``, and it takes later commits with ``git pull`` before its
detailed route; the commits up to ``d8a5b69`` change no input of a stage
before the ECO. Each database is compared with the build of record's by
MD5.

Sitting
-------

2027-01-01 from 06:29 UTC: ``make -j3 top-hold-mend`` (the tile, the
top's synthesis, placement, tree, global route and hold mend), which ended
at 07:46, 77 minutes, then ``make signoff-tile`` on 3 jobs beside the
build of record's detailed route. Its own detailed route waits on the lock
that lets one 30 GB stage run at a time.

Its detailed route first started at 09:53, when the build of record's
route mend stopped at once on a name clash (``runs/top-route-12.rst``),
and was stopped ten minutes in, with no database written, so that the
build of record's route mend, started again at 10:04, came first: the two
do not fit in the machine's 48 GB together. It starts again from its
hold-mend database, which the stage stamps keep.

It started again at 11:02, once that route mend had ended, and was
stopped again at 11:31, 29 minutes in and after the router's first pass
(22,980 violations, as in the build of record), with no database
written: the build of record's flat mend had stopped on flat hold at FF,
and its ECO was run again on commit ``f222c2a`` first, for the same
reason of memory. The same hold-mend database has given the same routed
database on three machines, so this route was the least informative of
the stages left.

Results so far
--------------

=============================================  ==========================
Result                                         Against the build of record
=============================================  ==========================
tile ``final.odb`` (``60d46755...``)           byte for byte the same
tile sign-off (``make signoff-tile``)          SIGNOFF PASS, 28 passed;
                                               ``lock`` not applicable, as
                                               in CI's clean clone
top ``9_place.odb`` (``aed96658...``)          byte for byte the same
top ``10_cts.odb`` (``844283c4...``)           byte for byte the same
top ``11_global_route.odb``,                   byte for byte the same
``11_hold_mend.odb`` (``159daecb...``)
=============================================  ==========================
