Fourth clean build: the content-order flow on a new machine
==========================================================

This run asks whether the content-order flow (commit ``ee9dd16``,
``runs/canonical-order-01.rst``) builds the same top on another machine.
It is ``make -j2 top-route`` in the repository's own checkout on commit
``5a0b516`` (the commits after ``ee9dd16`` up to it change documents and
records only), from an empty build folder, on the machine that replaced
the one of ``top-route-10`` and ``rebuild-03``. Results are compared with
``top-route-10`` by MD5 and with the committed views by ``diff``.

Sitting
-------

2026-12-30, from 06:29 UTC:

- tile: synthesis 06:29 to 06:31, placement by 06:38, tree 06:39, global
  route 06:41, detailed route to 07:21, final stage 07:23. The flow's final
  report gave setup +63.8 ps and hold +6.3 ps, 68,727 instances. The LEF
  and the Liberty at SS and FF equal ``views/gemm_tile/`` but for the
  committed files' generator header line.
- top: synthesis done at 06:32; floorplan 07:24, placement to 07:37; tree
  07:37 to 07:52, whose database is ``844283c4...``, byte for byte
  ``top-route-10``'s and ``rebuild-03``'s (flow report after the tree:
  setup -0.8 ps, TNS -2.2 ps, hold +1.2 ps, 82,132 instances, 10,074.1 um2
  of the top's own cells); global route from 07:52.

Where it stopped
----------------

The global route and hold mend ran on; their databases were not compared
before the sitting ended, and the machine was replaced before the next
one, so the build folder went with it. The detailed route did not start.
What this run adds is a third build whose tree database is
``844283c4...``, after ``top-route-10`` and ``rebuild-03``, and the first
on another machine.
