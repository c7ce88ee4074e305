Tile to GDS
===========

``make tile-gds`` on commit ``50915f3``, 8 threads, from synthesis to GDS,
then ``signoff run signoff/gemm_tile.toml`` on the result. The tile's flow
SDC had been given the eight-cycle check on ``scan_en`` first (see below),
so the tile was placed again and its placed figures changed.

Flow
----

The clock tree reads the SDC again once built, so that the port budgets
count from the registers' mean arrival, and then repairs setup and hold with
10 ps of hold margin. Global routing had no overflow (M2 43%, M3 42%, M4 7%
of their tracks), and detailed routing reached zero violations after the
seventh pass (8,600, 1,103, 713, 39, 2, 2, 0), in 36 minutes.

=============================  ===========  ==========  ===========  ==========
Figure                         placed       clock tree  global route routed
=============================  ===========  ==========  ===========  ==========
setup WNS, SS (ps)             +128.2       +104.2      +61.5        +90.9
hold WNS, FF (ps)              -0.4         +9.9        +10.1        +6.9
instances (no fill)            30,886       33,428      33,539       33,552
cell area (um2)                3,944.3      4,187.6     4,195.7      4,162.7
=============================  ===========  ==========  ===========  ==========

The routed column is the flow's own extraction (OpenRCX, read per corner),
and the last cell area is sign-off's, which leaves taps and fill out. About
2,000 hold buffers went in at the tree, most of them on the input pins,
whose minimum input delay is 0 while the capturing registers sit up to
250 ps down the tree.

The scan enable
---------------

The first tree stage, before the change, reported

.. code-block:: text

   cts_tree: setup WNS -135.7 ps, TNS -14171.4 ps, hold WNS -45.4 ps
   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_checkpoint/g_lane[0].u_gate/u_cell

The clock gates' test enables sit near the root of the tree, so with the
port budget counted from the mean arrival they had 136 ps less than a
register. The flow leaves ``scan_en`` free, so this path exists only in the
flow; sign-off holds it at 0 in func and at 1 in shift. The flow SDC now
checks ``scan_en`` over eight cycles, as the top's already did.

Sign-off
--------

``signoff run signoff/gemm_tile.toml -j 6`` passed every check. The only
failures were the rows of ``signoff/pending`` that no longer fail, and the
missing row of ``runs/signoff.csv``; both are cleared.

========================  =====================================
Figure                    sign-off
========================  =====================================
setup slack, func         +90.9 ps SS, +187.8 ps TT, +221.4 ps FF
hold slack, func          +19.5 ps SS, +11.0 ps TT, +6.9 ps FF
setup slack, shift        +5,766 ps SS
hold slack, shift         +6.9 ps FF
clock latency, skew       211 ps, 23 ps (port registers 9.9 ps)
clock slew                30.2 ps
utilization               55.5% (4,162.7 um2 of cells)
DRC, LVS                  0 violations, pass
routing                   127,535 um, 308,622 vias, no marker
power, IR drop            5.62 mW at TT, 0.23%
mutants                   86.7%, control 100%
========================  =====================================

The ECO stage
-------------

``flow/eco.tcl`` was run on the routed tile before sign-off. On the flow's
extraction it found 39 hold endpoints under the 10 ps target, inserted 39
hold buffers and sent 227 nets back to the router. The router stopped in
its third pass:

.. code-block:: text

   [ERROR DRT-1231] Pin u_buffer/g_group\[0\].g_slot\[3\].row_slot\[29\]$_DFF_P_/SI does not have access point

That pin sits beside a new hold buffer, on a net that kept its wires. The
ECO now also reroutes the nets of every cell within 1 um of a changed cell.
That version got through its first two passes (3,027 and 334 violations)
and was stopped unfinished, because the routed tile had already passed
sign-off without it. The final stage reads the detailed route, and
``make tile-eco`` stays available for a later round.

An earlier version of the ECO extracted parasitics in its own session and
then routed, and the router reported 662,000 violations at 90% of its
first pass. Extraction drops the router's patches from the wires, so the
ECO now extracts in a separate session (``flow/extract.tcl``).
