Top built with its repairing stages on one thread
=================================================

This is the first top built by ``make`` with the flow of commit
``f887bce``, which runs the top's tree, global route, hold mend and the
ECO's repair session on one thread (``runs/top-cts-repeat-01.rst``). It
started from an empty build folder on 2026-12-28 at 19:58 UTC
(``make -j3 top-place``, then ``make top-route`` and ``make top-final``),
on the committed files of commits ``f887bce`` to ``1124439``, whose later
commits change no input of a flow stage. The tile of the same build is
byte for byte ``tile-route-02``'s and passed its sign-off
(``runs/tile-power-01.rst``).

Stages
------

Times are wall-clock on the 15-core machine, with other runs beside
(the tile's sign-off, CI, and a second clean build; see below).

==================  =======  ===========  ================================================
Stage               Threads  Time         Result (the flow's SDC; SS setup, FF hold)
==================  =======  ===========  ================================================
floorplan to        8        15 min       ``9_place.odb``
detailed placement
clock tree          1        15 min       setup -0.8 ps, hold +1.2 ps, 82,132 instances,
                                          5,206 hold buffers
global route        1        58 min       no overflow (10.8% of the resources);
                                          setup +1.2 ps, hold -15.9 ps; 722 hold
                                          buffers, 571 repair buffers
hold mend           1        2 min        database unchanged
detailed route      12       2 h 49 min   violations after each pass 23,018, 3,331,
                                          2,145, 31, 11, 3, 3, 0; 746,337 um, 708,734
                                          vias; peak 29.1 GB
ECO, repair         1        9 min        before: setup +14.6 ps, hold -50.3 ps on its
                                          own extraction; 72 port registers onto 14
                                          new leaves, 2 delay buffers ahead of the
                                          tiles' root; 942 hold buffers
ECO, route          12       2 h 21 min   1,386 instances new or changed, 14 removed;
                                          2,731 nets to route, 477 of them made anew,
                                          and 10,297 scan-input nets routed again;
                                          violations 14,611, 1,466, 1,186, 17, 6, 6,
                                          then 2 or 3 to the last pass, which left 3;
                                          748,490 um, 716,716 vias; peak 29.5 GB
ECO, after          12       5 min        setup +4.6 ps, hold -0.9 ps, no slew
                                          violation
==================  =======  ===========  ================================================

The ECO's three last violations are one clock net, as on ``top-route-07``:
``clk_balance_net_987``, which the clock step gave the new load
``u_scan_edge/clk_port_920167/A`` outside its route guides, shorts to VDD
and to ``u_tile_3_0`` on M6 at (71.73, 30.46) um, and breaks a V6 cut
spacing there. The route mend (``make top-route-mend``) takes that net
only; its first route attempt stopped with ``DRT-1231`` on the scan
enable of ``u_operand_trunk/g_column[1].column_data[1]``, an untouched
flop, so that net is routed again in the second attempt.

Route mend, flat mend and final
-------------------------------

==================  =======  ===========  ================================================
Stage               Threads  Time         Result
==================  =======  ===========  ================================================
route mend          12       2 h 14 min   ``clk_balance_net_987`` made anew; the first
                                          attempt stopped on ``DRT-1231``, the second
                                          (1 h 53 min, peak 28.5 GB) left 0 violations;
                                          716,792 vias
flat mend           4        28 min       14 cells swapped, no wire moved (below)
final               8        3 min        setup +11.8 ps, hold +3.0 ps through the
                                          views; 334,265 instances, cell area
                                          66,270.9 um2
==================  =======  ===========  ================================================

The flat mend's rounds, each an OpenSTA session with every tile's netlist
and SPEF (``build/flow/gemm_top/flat_mend/``):

.. code-block:: text

   flat-mend func fast: 14 hold endpoints below 2 ps
   flat-mend func fast: hold g_lane[0].u_checksum_lane/stage_column_q[0][8]$_SDFF_PN0_/D: -0.86 -> 8.23 ps by g_lane[0].u_checksum_lane/stage_column_q[0][0]$_SDFF_PN0_ SDFHx1_ASAP7_75t_L>SDFHx1_ASAP7_75t_R
   flat-mend func fast: after 9 swaps: setup WNS 178.36 ps, hold WNS 1.46 ps
   flat-mend func slow: 5 setup endpoints below 3 ps
   flat-mend func slow: setup u_scan_edge/tile_scan_in[11]$_DFF_P_/D: -2.03 -> 4.89 ps by u_scan_edge/hold15614 BUFx2_ASAP7_75t_R>BUFx2_ASAP7_75t_L
   flat-mend func slow: after 14 swaps: setup WNS 4.89 ps, hold WNS 6.57 ps
   flat-mend shift slow: 0 setup endpoints below 3 ps
   flat mend: 14 masters swapped
   flat mend: through the views, setup WNS 11.8 ps, hold WNS 3.0 ps

The 14 swaps: at FF, one checksum-lane flop and seven flops of the drain
collector's first stage from LVT to RVT, and one AO21 of the recompute
sequencer from SLVT to LVT; at SS, on five ``scan_in`` paths into the tile
chains' edge registers, two hold buffers from RVT to LVT and three input
buffers from LVT to SLVT. Five drain-collector endpoints stay below the
2 ps hold margin at FF (+1.46 to +1.92 ps), where no swap helped. The
shift-mode rounds read the same swaps as the functional ones; the check
round found all four sessions passing with the 14 swaps.

Flat timing
-----------

``make flat-timing`` on the final database, started 2026-12-29 14:38 UTC,
four OpenSTA sessions side by side, 10 minutes. The flat loader reads
the flop libraries whose clock gates pass the clock (``build/flow/liberty``),
and the script fails on a register clock pin without a clock or an
unconstrained endpoint. All four pass:

=========  ===============  ===============  ==================  =========================
Run        Setup            Hold             Hold inside tiles   Unclocked, unconstrained
=========  ===============  ===============  ==================  =========================
func SS    +4.9 ps          +6.6 ps          +22.6 ps            0, 0
func FF    +178.4 ps        +1.5 ps          +6.9 ps             0, 0
shift SS   +5.39 ns         +6.6 ps          +22.6 ps            0, 0
shift FF   +5.63 ns         +1.5 ps          +6.9 ps             0, 0
=========  ===============  ===============  ==================  =========================

Every loaded net is annotated in each session (3,549 drivers have no load).
In shift mode the hold inside the tiles is now the functional mode's,
+22.6 ps at SS and +6.9 ps at FF, since the registers behind the clock
gates are timed.

The same script with the loader of commit ``5cb63d5``, which reads the
kit's flop libraries as installed, on the same final database in shift
mode at SS (the loader copied to a scratch folder outside the tree):

.. code-block:: text

   flat-timing shift slow: clocks: 0 register clock pins without a clock, 40591 endpoints unconstrained
   flat-timing shift slow: setup WNS 5393.5 ps (TNS 0.0 ps), inside tiles 8887.8 ps, elsewhere 5393.5 ps
   flat-timing shift slow: hold WNS 7.2 ps (TNS 0.0 ps), inside tiles 30.0 ps, elsewhere 7.2 ps
   FAIL: flat-timing shift slow: 40591 endpoints are unconstrained

It fails, on the unconstrained endpoints. The count of register clock pins
without a clock reads 0 there: OpenSTA's ``check_setup -no_clock`` does not
count a register whose clock a gate stopped by case analysis, so of the
two conditions only the unconstrained endpoints catch the old loader.

Sign-off
--------

``make views`` on the final database changed the three top Liberty files
of ``views/gemm_top`` (the LEF came out equal to ``top-route-08``'s), and
commit ``0101d8c`` holds them. ``signoff run signoff/gemm_top.toml -j 6
--record`` on that commit (2026-12-29, 15:05 to 17:23 UTC, beside the
clean build below): SIGNOFF PASS, 30 checks passed, 4 not applicable
(frozen, antenna, faults, record), ``rebuilt`` among the passes. Each tile
counts at the 9.35 mW of its sustained workload (``tile-power-01``).
Against ``top-route-08``:

==============================  ==================  ==================
Figure                          top-route-08        top-route-09
==============================  ==================  ==================
setup, func SS                  +8.0 ps             +11.9 ps
setup, func TT                  +118.0 ps           +117.5 ps
setup, func FF                  +176.2 ps           +176.0 ps
setup, shift SS                 +5.40 ns            +5.40 ns
hold, SS (func and shift)       +6.3 ps             +6.6 ps
hold, TT                        +3.8 ps             +4.6 ps
hold, FF                        +3.3 ps             +3.0 ps
port skew (SS, TT, FF)          50.0, 35.4, 45.1    50.6, 35.5, 46.4 ps
register arrivals, spread (SS)  109.1 ps            110.8 ps
mean arrival (SS)               631.8 ps            630.1 ps
clock-pin slew (TT)             56.5 ps             56.9 ps
static IR drop, VDD and VSS     0.97%, 0.85%        1.62%, 1.41%
power at TT, workload           101.89 mW           163.53 mW
tiles' share of the power       87.92 mW            149.56 mW
DRC (405 of 2,021 windows)      0                   0
==============================  ==================  ==================

``top-route-08``'s column counts each tile at 5.50 mW, its power on three
short tile cases; this run counts each at 9.35 mW. The top's own cells use
13.97 mW in both (8.23 internal, 5.52 switching, 0.21 leakage). The worst
IR drop is now over a tile, ``u_tile_2_1``, at (210.4, 169.4) um: 11.34 mV
on VDD and 9.85 mV on VSS, within the 1.65% and 1.45% that scaling
``top-route-08``'s drop by the tiles' 1.70 times greater current bounded.
With the tile's own 0.19% each rail stays under 1.9% of its 3%.

The worst paths: setup at SS from ``scan_in[11]`` into
``u_scan_edge/tile_scan_in[11]``, one of the flat mend's five; hold at FF
inside checksum lane 0 (``stage_column_q[0][3]`` into
``stage_column_q[0][11]``), at SS inside the same lane
(``addend_magnitude[19]`` into a checksum's scan input), and at TT the scan
path from ``u_recompute_sequencer/inject_kind[0]`` into the operand port's
``pin_data[30]``. Coverage is 99.7% of lines and 99.6% of branches,
mutants 28 of 30 and 16 of 20 in control (the same survivors as before);
the bench, equivalence, crossings, gate-level simulation, LVS and routing
pass. The deck found 0 violations on its 405 windows, and 180,512 markers
in 18 rules that stock blocks break too, which it does not judge. The
figures went to ``runs/signoff.csv``.

.. figure:: top-route-09-ir-VDD.png
   :width: 45%

   Static IR drop on VDD, ``top-route-09``: 11.34 mV (1.62%) over
   ``u_tile_2_1``.

.. figure:: top-route-09-ir-VSS.png
   :width: 45%

   Static IR drop on VSS, ``top-route-09``: 9.85 mV (1.41%) at the same
   place.

.. figure:: top-route-09.png
   :width: 60%

   The routed top, one colour a unit, as in ``top-route-07.png``.

The project's checks on the final database, 2026-12-29: ``make targets``
passes at both levels (the top: 7 targets; SLVT 12,762 of 68,654 cells,
18.6%; aspect 1.1001; channels 11.874 to 11.922 um; routing to M7;
operand reach 4 stages); ``make reset-x``, ``make scan-shift-tile`` (2
chains), ``make scan-shift-top`` (38 chains), ``make power-sources``,
``make tile-check`` and ``make top-check`` pass; ``make gatesim-flat``
passes with the tile's netlist in all 16 places: 60 runs, 0 failed, 315
complete cases with 144,640 drain beats and 8,130 status words compared.

The final DEF holds 5,658 instances named as hold buffers; the stages'
logs report 5,206, 722, 5 and 942 inserted (tree, global route, the
global route's second hold pass, ECO) and 2, 359 and 14 buffers removed
by repair. Where the other inserted buffers went was not traced.
