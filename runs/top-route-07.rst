Top ECO on top-route-04, with the port registers judged at FF
=============================================================

``top-route-06`` left hold open on 28 input paths, for two causes that its
record gives: the flow read the SDC before the extracted parasitics, so the
ECO counted the input budgets from another register than sign-off, and the
clock step judged the port registers at SS only, where the tile chains'
edge registers sat near the mean, while at FF they were late behind a long
clock wire. This run is the ECO stage again (``make top-eco``, flow at
commit ``5ff0d2d``), then the new route mend stage (``make
top-route-mend``), on ``top-route-04``'s routed database (``12_route.odb``),
at 12 threads, then the final stage, the GDS, the top's views and
sign-off's groups below. No whole sign-off run has been made on this run. Synthesis, floorplan, placement, the tree and the
wires of every net that the ECO does not touch are ``top-route-04``'s; the
tile is ``tile-route-02``.

What changed in the stage
-------------------------

- The ECO reads the SDC again after each extraction and after its clock
  step (commit ``216e3db``), so that its input budgets count from the
  register that sign-off uses.
- The clock step judges each port register at both corners, by the side
  of its port paths (commit ``5ff0d2d``): a register behind an input moves
  when it is more than 15 ps after the registers' mean at FF, one in front
  of an output when it is more than 40 ps before it there, and either when
  it is more than 35 ps after or 55 ps before the mean at SS. A group behind
  inputs takes the clock net that widens its paths' window most (setup at
  SS against hold at FF, traded at a hold buffer's 0.4), a group in front of
  outputs the opposite, a mixed group the net nearest both means. The new
  leaf's delay is estimated from its distance to the net that feeds it,
  fitted to the leaves of a first trial.
- The repairs keep 5 ps of setup (``eco(setup_margin)``), hold repair
  included.

A trial of the stage's edits on the same database, stopped before the
detailed route, gave setup +0.6 ps with no margin, hence the 5 ps.

The ECO
-------

.. code-block:: text

   eco_before: setup WNS 0.8 ps, TNS 0.0 ps, hold WNS -49.7 ps, 84453 instances, cell area 10329.5 um2
   [INFO FLW-0083] ECO clock: 73 port registers on 14 new leaves, worst now 55.0 ps from the mean at SS and 42.1 ps at FF, 2 outside the window
   [INFO FLW-0085] ECO clock: registers 673.6 ps (605.5 to 724.3), tile pins 470.5 ps (452.2 to 500.8), tiles short by 3.1 ps
   [INFO FLW-0086] ECO clock: 2 delay buffers ahead of the tiles' root
   eco_clock: setup WNS -17.2 ps, TNS -124.9 ps, hold WNS -40.2 ps, 84469 instances, cell area 10331.4 um2
   [INFO RSZ-0038] Inserted 28 buffers in 26 nets.
   [INFO RSZ-0094] Found 18 endpoints with setup violations.
   [INFO RSZ-0059] Removed 12 buffers.
   [INFO RSZ-0051] Resized 18 instances: 0 up, 0 up match, 0 down, 18 VT
   [INFO RSZ-0046] Found 858 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 521 hold buffers.
   eco: 1407 instances new or changed, 12 removed, 2774 nets to route
   [INFO FLW-0078] ECO: 488 nets without a route guide are made anew
   [INFO FLW-0077] ECO detailed route: 10288 more nets on scan inputs are routed again
   eco: detailed route in 1 attempts, 3 violations
   eco_after: setup WNS 4.4 ps, TNS 0.0 ps, hold WNS 0.9 ps, 85821 instances, cell area 10432.3 um2

The edge registers moved earlier at both corners, more at FF than at SS:
their input paths then had +53 ps of hold at FF and -17 ps of setup at SS
in the trial, and setup repair took 12 of their hold buffers out again.
The setup paths left near the margin after the route are these same
``scan_in`` inputs.

The detailed route took 2 h 35 min at 12 threads (peak 29.2 GB), with
14,097, 1,547, 1,303, 19 and 8 violations after its first iterations and
then 2 or 3 through the stubborn-tile passes to the 64th iteration, which
ended with 3.

Route mend
----------

All three violations lay on one net, ``clk_balance_net_987``: a short to
``VDD`` and to ``u_tile_3_0`` on M6, and a cut spacing on V6, at (71.7,
30.5) um. The clock step had hung a new leaf for four edge registers on
this net, 56 um south of its driver, and the incremental global route kept
the net's old guides around its driver and first load: the new load's pin
lay outside every guide, so the router reached it off its guides, over the
tile's edge. ``flow/route_mend.tcl`` (``make top-route-mend``) takes each
net that the router's report names, makes it anew inside an incremental
global route, fails if a pin is still outside its guides, and routes
again:

.. code-block:: text

   [INFO FLW-0102] route mend: 3 violations in eco_drc.rpt, 1 nets to route again
   route mend: clk_balance_net_987 (CLOCK), pins outside its guides: u_scan_edge/clk_port_920167/A

The first route of the mend analysed pin access again, as the ECO's does,
and stopped with ``DRT-1231`` about 25 minutes into its first iteration, on the scan-enable pin of
``u_drain_collector/g_column[0].g_stage[0].data[13]``, a flop that the ECO
did not touch (net ``scan_enable_0_376_out``). The database holds an access
point for that pin, so the second took the stored points
(``-no_pin_access``), and stopped on the same pin at the same place. The
stage now routes that pin's net again after such a stop, and its next
attempt, with the clock net and the scan-enable net to route, routed
clean: 462, 453, 453, 10 and 0 violations after its iterations, 1 h 36 min
(peak 28.7 GB), every connected net with wires:

.. code-block:: text

   [WARNING FLW-0109] route mend: u_drain_collector/g_column\[0\].g_stage\[0\].data\[13\]$_DFF_P_/SE has no access point, net scan_enable_0_376_out is routed again
   route mend: 0 violations after 2 attempts
   final: setup WNS 4.5 ps, TNS 0.0 ps, hold WNS 0.9 ps, 334299 instances, cell area 66270.9 um2

Its first iterations walk the whole die, so even two nets take about as
long as the ECO's first iteration, and they leave some 450 violations
around the rerouted nets before the fourth clears them.

Sign-off
--------

``signoff run signoff/gemm_top.toml --only slack,clocks,electrical -j 3
--out build/signoff/gemm_top.quick07a``, on the final database made from
the ECO's output before the mend: SIGNOFF FAIL with slack, clocks and
electrical passing on every item, and one fail, the pending row
``gemm_top:slack`` under which nothing failed any more, which the run says
to remove. On the mended final database, ``--only
drc,lvs,routing,slack,clocks,electrical -j 10 --out
build/signoff/gemm_top.quick07b`` passes slack (30 of 30 items) and
electrical (13 of 13), with setup +6.6 ps at SS, +119.6 ps at TT and
+176.1 ps at FF, hold +6.3 ps at SS, +3.8 ps at TT and +0.9 ps at FF, in
func and shift; clocks (10 of 10), LVS (7 of 7) and routing (6 of 6) pass
too, and its DRC had not finished when this record was written. Against ``top-route-06``'s whole run
(``quick07a``, before the mend):

==============================  ==================  ==================
Figure                          top-route-06        top-route-07
==============================  ==================  ==================
setup, func SS                  +2.9 ps             +5.6 ps
setup, func TT                  +133.9 ps           +117.9 ps
setup, func FF                  +182.3 ps           +176.2 ps
setup, shift SS                 +5.40 ns            +5.40 ns
hold, SS (func and shift)       -5.3 ps (2)         +6.2 ps
hold, TT                        -7.4 ps (3)         +3.7 ps
hold, FF                        -11.8 ps (28)       +0.9 ps
port skew (SS, TT, FF)          50.4 ps             50.1, 34.3, 44.9 ps
register arrivals, spread (SS)  112.1 ps            109.1 ps
mean arrival (SS)               632.2 ps            631.9 ps
clock-pin slew (TT)             56.3 ps             56.5 ps
==============================  ==================  ==================

The worst paths: setup at SS is ``scan_in[11]`` into its edge register; hold
at FF is ``g_lane[0].u_checksum_lane/stage_column_q[0][3]`` into
``stage_column_q[0][11]``, a register-to-register path inside a checksum
lane whose hold buffers the ECO sized on placement estimates for +10 ps and
the route made faster; hold at SS and TT is the scan path from
``u_recompute_sequencer/inject_kind[0]`` into the operand port's
``pin_data[30]``. Every input path into a pin register meets hold at every
corner. Electrical passes its 13 items.

``make gatesim-flat`` passes on the final netlist made from the ECO's
output (which the mend does not change), with ``tile-route-02``'s in all 16
places: 60 runs, 0 failed, 315 complete cases with 144,640 drain beats and
8,130 status words compared, 2,071 s of runs in 699 s on 3 jobs, after
299 s of Verilator and 263 s of compilation, beside the mend's route. ``make
scan-shift-top`` on the same final netlists shifts all 38 chains
(``scan-shift: PASS, 38 chains``), in about an hour of Icarus.

``make targets-top`` passes on the mended final database (7 targets; SLVT
12,763 of 68,676 cells, 18.6%; aspect 1.1001; channels 11.874 to
11.922 um; routing to M7; operand reach 4 stages). ``make views-top`` wrote
the top's views from it; their LEF equals ``top-route-06``'s, and the
Liberty views are committed anew. The mend changes no connection: the final
netlist differs from the one made before the mend in the order of its
lines only (the sorted lines are equal).

``make -k flat-timing`` on the mended database (the top's final netlist
with every tile's, each with its SPEF; every loaded net annotated): shift
passes at SS (hold +6.3 ps) and FF (hold +0.6 ps); func misses by less
than a picosecond at both corners:

=========  ===============  ===============  ==================
Run        Setup            Hold             Hold inside tiles
=========  ===============  ===============  ==================
func SS    -0.3 ps          +6.3 ps          +22.6 ps
func FF    +175.7 ps        -0.6 ps (2)      +6.9 ps
shift SS   +5.39 ns         +6.3 ps          +30.0 ps
shift FF   +5.63 ns         +0.6 ps          +8.4 ps
=========  ===============  ===============  ==================

The func SS setup miss is ``scan_in[11]`` into its edge register, the path
that sign-off's slack group reads at +6.6 ps. Flat timing counts the input
budget from a tile's register, ``u_tile_1_2/u_sequencer/second_row_q[0]``
at 680.7 ps, because with the tiles' netlists loaded the registers' mean,
and so the register nearest it, takes in the tiles' own registers; sign-off
times the tiles by their views and counts from a top register about 7 ps
earlier. The func FF hold misses are two tile outputs into the drain
collector's first stage (``u_tile_3_2/chain_out_data[72]`` into
``g_column[2].g_stage[0].data[72]``, -0.6 ps), which sign-off through the
tiles' views reads above its +0.9 ps worst.

Whole sign-off run
------------------

``signoff run signoff/gemm_top.toml -j 12 --record`` on the mended final
database (commit ``fb38ac4``, 1 h 0 min): SIGNOFF FAIL with 29 checks
passed, and one item failed, in DRC: the pending row ``gemm_top:drc``,
under which nothing failed any more, which the run says to remove. The
deck itself found 0 violations on its 405 of the die's 2,021 windows
(180,621 markers in 18 rules that stock blocks break too, not judged), and
the GDS holds every wire, via, pin and cell of the database. The row is
gone since commit ``0e7b447``. Its other figures: bench, equivalence,
coverage (99.7% of lines, 99.6% of branches), mutants (28 of 30, 16 of 20
in control), crossings, gate-level simulation, LVS and routing pass; static
IR drop 0.97% on VDD and 0.85% on VSS (at most 2.2%); power 101.9 mW at TT
on the workload (the top's own cells 14.0 mW: clock 3.99 mW, sequential
3.64 mW, combinational 6.33 mW, of which leakage 0.21 mW; the 16 tiles
87.9 mW); slack and clocks as in ``quick07b`` above, port skew 50.0 ps at
SS, 35.4 ps at TT and 45.1 ps at FF. Its figures were written to
``runs/signoff.csv``. The release run was not made on this database, since
``top-route-08`` changes it.

.. figure:: top-route-07.png
   :width: 70%

   The routed top after the ECO, before the route mend (which reroutes two
   nets), one colour a unit.
