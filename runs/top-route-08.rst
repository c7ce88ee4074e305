Top flat mend on top-route-07
=============================

``top-route-07``'s mended database passed every sign-off check through the
tiles' views, but flat timing, with every tile's own netlist and
parasitics, missed func by less than a picosecond: hold -0.6 ps at FF on
two tile outputs into the drain collector's first stage, and setup -0.3 ps
at SS on ``scan_in[11]`` into its edge register. This run is the new flat
mend stage (``make top-flat-mend``, commits ``0e7b447`` and ``76e16ed``) on
``top-route-07``'s route mend output (``14_route_mend.odb``), then the final
stage, the GDS, the top's views, and the whole sign-off run below, at 4
threads for the stage's OpenROAD steps. Everything else, wires included, is
``top-route-07``'s; the tile is ``tile-route-02``.

The stage
---------

The flavours of one ASAP7 cell (RVT, LVT, SLVT) share their footprint and
pin shapes and differ only in the threshold-voltage layers (the kit's LEF
macros differ in those ``OBS`` layers alone), so a swap between them
changes delays without moving a wire. The stage (``flow/flat_mend.tcl``,
``scripts/flat_mend.tcl``):

1. writes the routed top's netlist and its parasitics, by the final
   stage's extraction;
2. loads the flat design in OpenSTA as ``make flat-timing`` does
   (``scripts/flat_load.tcl``), one corner and mode a session, and for each
   endpoint below the margin tries every top-level cell of its worst path,
   the capture and launch registers included, in the next flavours (slower
   for hold, faster for setup). Of the swaps that reach the margin it takes
   the one that changes the path least, else the one that gains most.
   Rounds: hold at FF in func and in shift (margin 2 ps); setup at SS in
   both modes on the hold round's swaps (margin 1 ps), leaving the hold
   round's cells as they are; then a check of both kinds at both corners
   in both modes on all swaps. A round fails where setup or hold stays
   below 0, flat timing's own limit, and the stage fails if the check
   sessions read different swaps;
3. swaps the masters in the database, checking that each cell is
   top-level, has the master that the rounds read and keeps its size, and
   times the result through the tiles' views at both corners (the flow's
   SDC), failing below 0.

Seen to fail on bad inputs: a check round with ``FLAT_MEND_LIMIT=500``
stops with ``FAIL: flat-mend func fast: below 500 ps``, and the apply step
with a swap whose old master is wrong stops with ``swap of hold18689: it
is a BUFx2_ASAP7_75t_R, not a BUFx2_ASAP7_75t_L``.

The stage's first run (commit ``0e7b447``) swapped after reading the SDC,
with a setup margin of 1 ps, and its apply step timed the views with the
tree not yet marked as built, so with ideal clocks (setup 88.4 ps, hold
0.2 ps); that step was run again with the tree built (setup 6.5 ps, hold
3.3 ps). Flat timing on its final database then missed setup at SS by
0.2 ps on ``scan_in[16]``, where the round had read +1.6 ps: flat timing
reads the SDC on the swapped netlist, the 57 swapped flops' clock pins
moved the registers' mean, and the register nearest it, from which the
input budgets count, became ``u_tile_2_0``'s ``entry[6]`` at 682.5 ps in
place of ``u_tile_1_2``'s ``second_row_q[0]`` at 680.7 ps. The rounds now
apply the earlier rounds' swaps before the SDC, through a hook in
``scripts/flat_load.tcl``, and aim at 3 ps of setup (commit ``76e16ed``).
The record below is the second run.

Result
------

.. code-block:: text

   flat-mend func fast: 67 hold endpoints below 2 ps
   flat-mend func fast: after 58 swaps: setup WNS 175.69 ps, hold WNS 0.55 ps
   flat-mend shift fast: 4 hold endpoints below 2 ps
   flat-mend shift fast: after 2 swaps: setup WNS 5632.93 ps, hold WNS 0.55 ps
   flat-mend func slow: 58 swaps read
   flat-mend func slow: 7 setup endpoints below 3 ps
   flat-mend func slow: after 65 swaps: setup WNS 4.80 ps, hold WNS 6.25 ps
   flat-mend shift slow: 0 setup endpoints below 3 ps
   flat-mend func fast: after 65 swaps: setup WNS 175.57 ps, hold WNS 0.55 ps
   flat-mend shift fast: after 65 swaps: setup WNS 5632.93 ps, hold WNS 0.55 ps
   flat mend: 65 masters swapped
   flat mend: through the views, setup WNS 8.0 ps, hold WNS 3.3 ps
   final: setup WNS 8.0 ps, TNS 0.0 ps, hold WNS 3.3 ps, 334299 instances, cell area 66270.9 um2

The 65 swaps (the first 58 from the hold rounds, whose two sessions agreed
on the cells they shared):

- 56 flops of the drain collector's first stage, from LVT to RVT: the tile
  outputs that feed them missed or nearly missed hold at FF, and an RVT
  ``SDFHx1`` needs less hold for the falling input that binds these paths
  (-0.6 to +2.9 ps on ``g_column[1].g_stage[0].data[60]``);
- one flop of a checksum lane, ``g_lane[0]``'s ``stage_column_q[0][3]``,
  from LVT to RVT: it launches the views' worst hold path, into
  ``stage_column_q[0][11]`` (+0.9 to +12.7 ps flat);
- one AO21 of the recompute sequencer, from SLVT to LVT, in front of
  ``credits[0]`` (+1.8 to +3.3 ps);
- on seven ``scan_in`` paths into the tile chains' edge registers, which
  the setup round read at -2.1 to +2.0 ps at SS: four hold buffers from
  RVT to LVT and three input buffers from LVT to SLVT (all at +4.8 ps or
  more after).

Eleven endpoints stay below the 2 ps hold margin at FF, from +0.55 ps
(``u_scan_edge/scan_out[31]``) to +2.05 ps: the only top-level cell on
their paths is the capture register, and no flavour of it helps them.
The area is unchanged; the top has two SLVT cells more (three in, one out).

Flat timing
-----------

``make -k flat-timing`` on the final database (the top's final netlist
with every tile's, each with its SPEF; every loaded net annotated) passes
in both modes at both corners:

=========  ===============  ===============  ==================
Run        Setup            Hold             Hold inside tiles
=========  ===============  ===============  ==================
func SS    +4.8 ps          +6.3 ps          +22.6 ps
func FF    +175.6 ps        +0.6 ps          +6.9 ps
shift SS   +5.39 ns         +6.3 ps          +30.0 ps
shift FF   +5.63 ns         +0.6 ps          +8.4 ps
=========  ===============  ===============  ==================

The worst hold at FF, +0.6 ps, is ``u_scan_edge/scan_out[31]``, one of the
endpoints that no swap helps. ``scripts/flat_timing.tcl``, whose loading
now lives in ``scripts/flat_load.tcl``, still fails on a bad input: with
``FLAT_HOLD_MARGIN=50`` on this database it stops with ``FAIL: flat-timing
func fast: hold slack 0.6 ps is below 50 ps``. The stage's first run gave -0.2 ps of setup
at SS and passed the other three.

Sign-off
--------

``signoff run signoff/gemm_top.toml -j 12 --record`` (commit ``76e16ed``,
1 h 5 min): SIGNOFF PASS, 30 checks passed, 4 not applicable (frozen,
antenna, faults, record). Against ``top-route-07``'s whole run:

==============================  ==================  ==================
Figure                          top-route-07        top-route-08
==============================  ==================  ==================
setup, func SS                  +6.6 ps             +8.0 ps
setup, func TT                  +119.6 ps           +118.0 ps
setup, func FF                  +176.1 ps           +176.2 ps
setup, shift SS                 +5.40 ns            +5.40 ns
hold, SS (func and shift)       +6.3 ps             +6.3 ps
hold, TT                        +3.8 ps             +3.8 ps
hold, FF                        +0.9 ps             +3.3 ps
port skew (SS, TT, FF)          50.0, 35.4, 45.1    50.0, 35.4, 45.1 ps
register arrivals, spread (SS)  109.1 ps            109.1 ps
mean arrival (SS)               631.8 ps            631.8 ps
clock-pin slew (TT)             56.5 ps             56.5 ps
static IR drop, VDD and VSS     0.97%, 0.85%        0.97%, 0.85%
power at TT, workload           101.89 mW           101.89 mW
DRC (405 of 2,021 windows)      0                   0
==============================  ==================  ==================

The worst paths: setup at SS is now inside a checksum lane's adder
(``g_lane[1].u_checksum_lane/u_add/subtract_q`` to ``count_q[0]``), the
``scan_in`` inputs having gained; hold at FF is
``u_recompute_sequencer/state[4]`` into ``credits[0]`` through the swapped
AO21; hold at SS and TT is still the scan path from
``u_recompute_sequencer/inject_kind[0]`` into the operand port's
``pin_data[30]``. Coverage is 99.7% of lines and 99.6% of branches,
mutants 28 of 30 and 16 of 20 in control; the bench, equivalence,
crossings, gate-level simulation, LVS and routing pass. The deck found 0
violations on its 405 windows, and 180,621 markers in 18 rules that stock
blocks break too, which it does not judge. The figures went to
``runs/signoff.csv``.

The IR drop maps of this run:

.. figure:: top-route-08-ir-VDD.png
   :width: 45%

   Static IR drop on VDD, ``top-route-08``: 6.80 mV (0.97%) at (255.5,
   65.6) um, a long-wire clock buffer in the channel between tile columns
   1 and 2.

.. figure:: top-route-08-ir-VSS.png
   :width: 45%

   Static IR drop on VSS, ``top-route-08``: 5.92 mV (0.85%) at the same
   place.

The layout is ``top-route-07``'s, whose picture (``top-route-07.png``)
this stage does not change: a swap changes only a cell's threshold-voltage
layers.

Checks of the project's own on the final database: ``make targets-top``
passes (7 targets; SLVT 12,765 of 68,676 cells, 18.6%; aspect 1.1001;
channels 11.874 to 11.922 um; routing to M7; operand reach 4 stages).
``make gatesim-flat`` passes with ``tile-route-02``'s netlist in all 16
places: 60 runs, 0 failed, 315 complete cases with 144,640 drain beats and
8,130 status words compared, 718 s of runs in 360 s on 2 jobs, after 181 s
of Verilator and 194 s of compilation. ``make scan-shift-top`` on the final netlists shifts all 38 chains
(``scan-shift: PASS, 38 chains``).

The release runs (``signoff run --release``) of both levels on this
database are in *Blairmore-GEMM release 1.0*.
