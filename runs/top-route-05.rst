Top ECO on top-route-04: tile lead, late port registers and hold
================================================================

``top-route-04`` missed hold at every corner and port skew at FF, because
the tree stage balances the tiles' clock pins against the top's registers
on placement parasitics, and routing moved the two trees apart. This run
is the top's ECO stage (``make top-eco``, flow at commit ``ad6cb3a``) on
``top-route-04``'s routed database (``12_route.odb``), at 12 threads.
Synthesis, floorplan, placement, the tree and the routes of every net that
the ECO does not touch are ``top-route-04``'s.

Where the misses were
---------------------

The project's OpenSTA sessions on sign-off's database and SPEF of ``top-route-04``,
one corner and mode each, listed every endpoint that misses hold, with
its worst setup slack (ps):

=============================================  =====  =========  =============
Paths, func at FF unless named                 Count  Worst      Least setup
=============================================  =====  =========  =============
tile scan outputs to the edge registers        15     -49.7      +1,014.3
tile outputs to the drain collector            523    -38.4      +968.4
checksum lanes' own registers                  108    -39.1      +602.1
checksum lanes to the expected sums            3      -14.6      +1,020.0
recompute sequencer's own registers            4      -11.6      +859.6
operand port to router                         1      -2.0       +1,020.9
``op_data`` to the pin flops                   5      -36.9      +258.8
``op_kind``, ``op_last``, ``op_valid``         5      -23.3      +235.1
``scan_in`` to the edge registers              16     -28.4      +237.5
operand inputs to pin flops, SS                8      -30.6      +150.1
tile outputs to the drain collector, SS        157    -23.6      +915.7
other top registers, SS                        23     -11.9      +922.4
=============================================  =====  =========  =============

The least setup is at the corner named. Routed, the operand inputs have
room for hold buffers, at least 150.1 ps of setup at SS, where the hold
mend stage saw 6.5 to 30.8 ps on global-route parasitics. The scan inputs
into the edge registers have less than their FF setup suggests: a setup
session at SS (which stopped on an error after its first 53 endpoints)
found them with as little as 29.6 ps, against up to 28.4 ps of hold to
find at FF, so their window rests on the edge registers' clock. In shift at FF the same 680 endpoints miss, by the same
amounts. The tiles' share of the misses
comes from their lead, 232 ps at SS against their insertion of 193 ps.

Clock step
----------

The ECO now starts with a clock step (``flow/eco_clock.tcl``) on the
extracted parasitics, with the resizer's own edits, so that new nets get
placement estimates with the clock wires on M5 and every other net keeps
its extraction. Arrivals are the late ones at SS, with the SDC's 5%
derate:

.. code-block:: text

   [INFO FLW-0081] ECO clock: 520 registers on port paths, worst 60.3 ps from the mean of 673.7 ps, 32 more than 35.0 ps after it or 55.0 ps before it
   [INFO FLW-0088] ECO clock: 9 port registers from clknet_leaf_16_clk_regs onto clknet_leaf_23_clk_regs (630.0 ps, 39.5 um), now 685.3 ps (685.1 to 685.3)
   [INFO FLW-0088] ECO clock: 9 port registers from clknet_leaf_15_clk_regs onto clknet_leaf_23_clk_regs (630.0 ps, 41.4 um), now 688.6 ps (688.5 to 688.6)
   [INFO FLW-0083] ECO clock: 32 port registers on 7 new leaves, worst now 54.0 ps from the mean at SS
   [INFO FLW-0085] ECO clock: registers 673.9 ps (605.5 to 724.3), tile pins 423.5 ps (405.2 to 453.7), tiles short by 50.4 ps
   [INFO FLW-0085] ECO clock: registers 673.9 ps (605.5 to 724.3), tile pins 470.5 ps (452.2 to 500.8), tiles short by 3.4 ps
   [INFO FLW-0086] ECO clock: 2 delay buffers ahead of the tiles' root

The 32 late port registers, the edge registers among them, move in
their leaf groups onto a new BUFx4 leaf fed from a clock net under the
same gate whose arrival lands them near the mean. Two BUFx12 delay
buffers ahead of the tiles' root bring the tiles' lead to 203 ps (late,
SS), the tiles' 193 ps with the derate.

Scratch trials of the step on the same database, with sign-off's SPEF,
came first. With a window of 30 or 35 ps on both sides it moved 121 and
122 registers, most of them operand pin flops that sit early, and with
the platform's clock wire estimate (51 ohm/um) the new leaves landed 40
to 55 ps after the mean. The early side passes sign-off (56.1 ps at SS on
``top-route-04``), and moving the pin flops later costs the operand
inputs hold, so the step now moves registers more than 35 ps late or
more than 55 ps early, and estimates clock wires on M5 as the tree stage
does.

Data repair
-----------

.. code-block:: text

   eco_before: setup WNS -13.6 ps, TNS -131.6 ps, hold WNS -49.7 ps, 84453 instances, cell area 10329.5 um2
   eco_clock: setup WNS -11.2 ps, TNS -87.5 ps, hold WNS -55.7 ps, 84462 instances, cell area 10330.6 um2
   [INFO RSZ-0034] Found 35 slew violations.
   [INFO RSZ-0038] Inserted 28 buffers in 26 nets.
   [INFO RSZ-0094] Found 15 endpoints with setup violations.
   [INFO RSZ-0046] Found 831 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 786 hold buffers.
   eco: 1372 instances new or changed, 11 removed, 2697 nets to route

These are the flow SDC's figures, which time ``scan_en`` too; sign-off's
setup on ``top-route-04`` was +0.8 ps. Hold repair ended at +7.2 ps
against its 10 ps target (RSZ-0064).

Detailed route
--------------

Each attempt routes the ECO's nets on the routed database in a session of
its own. The router's first iteration runs over the whole die and takes
about 20 minutes, the second about 17. Three attempts stopped early in the
third iteration (iteration 2) with DRT-1231, each on the scan input of a
different scan flop whose net the ECO had not touched:

.. code-block:: text

   attempt 1: [ERROR DRT-1231] Pin u_drain_collector/g_column\[3\].g_stage\[0\].data\[80\]$_DFF_P_/SI does not have access point
   attempt 2: [ERROR DRT-1231] Pin u_drain_collector/g_column\[1\].g_stage\[1\].data\[38\]$_DFF_P_/SI does not have access point
   attempt 3: [ERROR DRT-1231] Pin g_lane\[1\].u_checksum_lane/g_group\[0\].g_slot\[6\].checksum\[8\]$_DFF_P_/SI does not have access point

The violations after the first two iterations were 3,224 and 1,030 in
attempts 2 and 3 alike. A separate ``pin_access`` session on the same
database found a preferred access point on every pin, and neither of the
first two flops has a new cell beside it, so the cause inside the router
was not found. The first attempt also showed a fault of the stage's own:
its retry loop kept the stuck pins in a variable named ``pins``, which
the top's settings use as an array, and it stopped with a Tcl error
instead of retrying. Both are mended in ``flow/eco.tcl``: the list has a
name of its own, and after the first stop on a scan input every net on a
scan input (10,308 nets) is routed again with the ECO's own. Attempts 2
and 3, and the fourth, were continued by hand from the stage's saved
database (``13_eco_placed.odb``), as the mended retry loop runs them:
attempt 2 and 3 with the stuck nets' wires destroyed, the fourth with
every scan input's net routed again. A rebuild by ``make top-eco`` runs
the mended loop and so reaches the fourth attempt's database at its
second attempt; that rebuild has not been run.

The fourth attempt routed clean in 1 h 35 min on 12 threads (peak
29.6 GB). Its iterations left 13,596, 1,476, 1,222, 20, 6, 5, 5 and 0
violations, with 711,905 vias in the top.

Final
-----

The final stage read the ECO's database (``TOP_FINAL_FROM`` is now
``13_eco``). Its own extraction, with the flow SDC at SS and FF, reads as
below, but these figures do not stand: the database has open nets (next
section).

.. code-block:: text

   eco_after: setup WNS -2.1 ps, TNS -2.3 ps, hold WNS -7.8 ps, 85798 instances, cell area 10430.4 um2
   final: setup WNS -2.1 ps, TNS -2.3 ps, hold WNS -7.8 ps, 334255 instances, cell area 66270.9 um2

against -13.6 ps, -131.6 ps and -49.7 ps on ``top-route-04``, with no
slew, capacitance or fanout violation. The worst hold slack went from
+7.2 ps, on the estimates with which hold repair placed its buffers, to
-7.8 ps on the routed wires.

The ECO's new nets were never routed
------------------------------------

The closure tables' session on the final database stopped on 474 loaded
drivers without parasitics. In the final database 474 nets that join two
or more pins have no wires, and they are exactly the 474 nets with no
route guide: nets that the ECO created (``net20192`` and the other hold
buffers' nets, the new leaves ``clk_port_net_*``). The router reports no
violation for a net that it does not route, so every attempt ran without
them, and the figures above time them without wires. The database is
therefore not a result.

The cause is the order in ``flow/eco.tcl``: the clock step and the
repairs create their nets before ``global_route -start_incremental``, so
that the resizer keeps the extraction of every other net, and
``global_route -end_incremental`` then gives those nets no route guide,
although the stage disconnects and connects their pins again. Scratch
sessions on ``tile-route-02``'s routed database showed it with one
buffer: inserted after ``-start_incremental``, its new net had 3 guides
after ``-end_incremental``, in the session and in the written database;
inserted before it, none, with the pins connected again and with
``grt::add_net_to_route`` alike.

``flow/unrouted.tcl`` now counts connected nets without wires, and the
ECO stops when it finds any (FLW-0075). On this database it lists 474
(``net20192`` first), and on ``top-route-04``'s routed database none,
5 s each. The stage also stops before the detailed route when a net that
it is to route has no guide (FLW-0076): the same test, run by hand on
this database with its unwired nets standing for the nets to route,
names the same 474 nets, and on the one-buffer trial's database its one
new net.

Sign-off's slack check, in a partial run (``--only slack,clocks,electrical``)
stopped before its clocks check ended, read the same open database: hold
-6.4 ps at SS (3 endpoints), -7.3 ps at TT (3) and -12.1 ps at FF (39),
setup met, electrical passing. With the new nets' wires missing these are
no measure of the ECO, and nothing here is recorded as a sign-off figure.

What next
---------

The new nets need route guides before the router's session: either start
the incremental global route ahead of the clock step and the repairs, at
the cost of global-route estimates for the nets that they change, or run a
full global route after them, which gives every net guides while the
untouched nets keep their wires. Either is untried on the top. The run then
needs its fourth attempt's conditions again, every scan input's net routed
with the ECO's, which the mended retry loop reaches at its second attempt
(about 1 h 40 min of routing here). The clock step's figures above are on
the extracted parasitics and the estimates of its new nets, and whether
they hold routed is open.
