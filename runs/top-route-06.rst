Top ECO on top-route-04, with every new net routed
==================================================

``top-route-05`` showed that the top's ECO stage left the nets that it
created without route guides, and so without wires. This run is the ECO
stage again (``make top-eco``, flow at commit ``7afa557``) on
``top-route-04``'s routed database (``12_route.odb``), at 12 threads, then
the final stage, the GDS, the top's views and a whole ``signoff run
--record``. Synthesis, floorplan, placement, the tree and the wires of every
net that the ECO does not touch are ``top-route-04``'s; the tile is
``tile-route-02``.

What changed in the stage
-------------------------

- Each net still without a route guide after ``global_route
  -end_incremental`` is made anew, under its name and with its type and
  pins, inside a second incremental global route (``FLW-0078``). A
  one-buffer trial on ``tile-route-02``'s routed database gave its new net
  no guide after the first incremental route and 3 after the second.
- Starting the incremental global route ahead of the edits, the other way
  to the same end, was tried first on this database: ``repair_timing``
  then estimated nets from global routes and stopped with ``GRT-0703`` (no
  segment at a pin position). The start stays after the repairs.
- ``eco(scan_input_first)`` routes every net on a scan input again before
  the first detailed route (``FLW-0077``), which ``top-route-05`` reached
  only at its fourth attempt after three stops on ``DRT-1231``.

The ECO
-------

The clock step and the repairs gave what they gave in ``top-route-05``,
since their inputs are the same (flow SDC, SS for setup and FF for hold):

.. code-block:: text

   eco_before: setup WNS -13.6 ps, TNS -131.6 ps, hold WNS -49.7 ps, 84453 instances, cell area 10329.5 um2
   [INFO FLW-0083] ECO clock: 32 port registers on 7 new leaves, worst now 54.0 ps from the mean at SS
   [INFO FLW-0085] ECO clock: registers 673.9 ps (605.5 to 724.3), tile pins 470.5 ps (452.2 to 500.8), tiles short by 3.4 ps
   [INFO FLW-0086] ECO clock: 2 delay buffers ahead of the tiles' root
   eco_clock: setup WNS -11.2 ps, TNS -87.5 ps, hold WNS -55.7 ps, 84462 instances, cell area 10330.6 um2
   [INFO RSZ-0038] Inserted 28 buffers in 26 nets.
   [INFO RSZ-0046] Found 831 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 786 hold buffers.
   eco: 1372 instances new or changed, 11 removed, 2697 nets to route
   [INFO FLW-0078] ECO: 474 nets without a route guide are made anew
   [INFO FLW-0077] ECO detailed route: 10310 more nets on scan inputs are routed again

The stage's first detailed-route session was stopped by the machine's
out-of-memory killer at the start of its first iteration: a scratch ECO
session on the tile, left running beside it, held 18 GB. The stage had
written its database for the router (``13_eco_placed.odb``), so the rest
of the stage ran by hand from it, with the stage's own scripts and
settings: ``flow/eco_route.tcl`` at 12 threads, then the stage's closing
steps (the unrouted-net test, extraction and the timing report) in a
session of their own. A ``make top-eco`` runs the same steps in one go.

The route took 1 h 52 min (peak 29.3 GB), with 14,052, 1,553, 1,283, 16,
4, 4 and 0 violations after its iterations and 716,231 vias in the top.
Every connected net has wires (``flow/unrouted.tcl``). On the extracted
parasitics, with the flow SDC:

.. code-block:: text

   eco_after: setup WNS -0.5 ps, TNS -0.5 ps, hold WNS 0.1 ps, 334255 instances, cell area 66270.9 um2
   final: setup WNS -0.5 ps, TNS -0.5 ps, hold WNS 0.1 ps, 334255 instances, cell area 66270.9 um2

with no slew, capacitance or fanout violation.

Sign-off
--------

``signoff run signoff/gemm_top.toml -j 12 --record`` on this database:
SIGNOFF OPEN, 29 checks passed, slack open under its pending row, with
frozen, antenna, faults and record not applicable. Against
``top-route-04``:

==============================  ==================  ==================
Figure                          top-route-04        top-route-06
==============================  ==================  ==================
setup, func SS                  +0.8 ps             +2.9 ps
setup, func TT                  +130.9 ps           +133.9 ps
setup, func FF                  +179.3 ps           +182.3 ps
setup, shift SS                 +5.40 ns            +5.40 ns
hold, SS (func and shift)       -30.6 ps (188)      -5.3 ps (2)
hold, TT                        -29.4 ps (527)      -7.4 ps (3)
hold, FF                        -49.7 ps (680)      -11.8 ps (28)
port skew                       62.8 ps, FAIL       50.4 ps, pass
register arrivals, spread (SS)  112.4 ps            112.1 ps
mean arrival (SS)               631.4 ps            632.2 ps
clock-pin slew                  55.8 ps             56.3 ps
IR drop VDD, VSS                0.97%, 0.84%        0.97%, 0.85%
DRC                             0                   0
placed cells                    67,308              68,653
cell area                       9,830.0 um2         9,930.9 um2
power at TT                     101.8 mW            101.9 mW
==============================  ==================  ==================

Electrical, clocks, LVS, routing, IR, DRC (405 of the die's 2,021 windows, 0 violations), the
bench, gate-level simulation, equivalence and the die-area goal pass.
Hold buffers: ``top-route-04``'s 6,975 and the ECO's 786.

.. figure:: top-route-06.png
   :width: 70%

   The routed top after the ECO, one colour a unit.

.. figure:: top-route-06-ir-VDD.png
   :width: 45%

   Static IR drop on VDD (worst 6.81 mV, 0.97%).

.. figure:: top-route-06-ir-VSS.png
   :width: 45%

   Static IR drop on VSS (worst 5.92 mV, 0.85%).

Flat timing (``make flat-timing``, with the SDC read after the
parasitics) agrees: func SS setup +2.9 ps and hold +3.4 ps, shift SS hold
+0.2 ps, both pass; at FF hold misses by 13.4 ps in func and 14.5 ps in
shift, on the same input paths; hold inside the tiles is +6.9 ps in func
and +8.4 ps in shift at FF. Every loaded net is annotated. ``make
targets`` passes at both levels (SLVT 18.6% of the top's 68,653 cells).

``make gatesim-flat`` passes on this database's final netlist with
``tile-route-02``'s in all 16 places: 60 runs, 0 failed, 315 complete
cases with 144,640 drain beats and 8,130 status words compared, 1,318 s of
runs in 446 s on 3 jobs, after 265 s of Verilator. ``make scan-shift-top``
on the final netlists shifts all 38 chains (``scan-shift: PASS, 38
chains``), in about an hour of Icarus.

Why the flow saw hold met where sign-off does not
-------------------------------------------------

Every hold miss left is an input port into its pin register, at least
229 ps of setup at FF on each:

=======================================================  =====  ==========
Paths, func at FF                                        Count  Worst (ps)
=======================================================  =====  ==========
``scan_in`` to the tile chains' edge registers           10     -11.8
``op_kind``, ``op_valid`` to the operand port's pins     3      -11.4
``op_data`` to the operand port's pin registers          15     -8.1
=======================================================  =====  ==========

The input budgets count from the register nearest the mean clock arrival
(``at_mean_arrival``), and that register is chosen when the SDC is read.
The flow's stages read the SDC when they open the database, before the
extracted parasitics, so on these wires the flow's reference register
arrived about 20 ps away from sign-off's. Two OpenSTA sessions on this
final database and its SPEF, flow SDC, differ only in that order:

.. code-block:: text

   SDC, then SPEF: reference u_tolerance_comparator/g_unit[3].aligned[11]   tile_scan_in[0] +6.65 ps  pin_kind[1] +7.03 ps  worst hold +0.06 ps
   SPEF, then SDC: reference g_lane[1].u_checksum_lane/.../checksum[9]      tile_scan_in[0] -12.96 ps pin_kind[1] -12.59 ps worst hold -12.96 ps

A third session that reads the SDC, the SPEF and the SDC again gives the
second line. So the ECO's hold repair met these paths on its own view and
left them 12 to 13 ps short of sign-off's.

The edge registers are also clocked late at FF: in sign-off's hold path,
with the derates, ``tile_scan_in[0]``'s clock pin arrives at 489.5 ps
against 387.8 ps at the reference register (45.1 ps after the mean
without them, in the clocks check), behind a repair buffer on a long clock wire (``wire12256``,
99 ps at FF), while sign-off's reference register is the one nearest the
mean arrival. The clock step judges port registers by their late arrivals
at SS only, and did not move these.

Fix, not yet run through routing
--------------------------------

``flow/eco.tcl`` reads the SDC again after each extraction and after the
clock step, ``flow/final.tcl`` after its extraction, and
``scripts/flat_timing.tcl`` reads it after the parasitics. A trial of the
ECO's edits with the fix, on the same ``12_route.odb`` and stopped before
the detailed route, read the routed input as sign-off did (setup +0.8 ps,
as sign-off's +0.8 ps on ``top-route-04``), found 858 hold endpoints and
inserted 267 hold buffers, and ended at -0.3 ps on ``tile_scan_in[0]``
(``RSZ-0064``). These scan inputs had 29.6 ps of setup at SS on
``top-route-04``, so the next fix is the edge registers' late clock at FF,
in the clock step, ahead of hold repair. Neither that nor the mended ECO
has been routed.
