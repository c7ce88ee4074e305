# Blairmore-GEMM

Blairmore-GEMM is the checksum-verified FP8 GEMM block of a training
accelerator's backward pass, built on ASAP7 at 850 MHz. It accumulates a
16 x 16 FP32 block of C from FP8 operand beats (E4M3 or E5M2) at 256 MACs a
cycle. Every output column carries an ABFT checksum, so a corrupted
microbatch is found at its end and replayed from the last checkpoint. The
design has two levels: a logic-only tile, `gemm_tile`, that owns a 4 x 4 part
of C, and a top, `gemm_top`, that places 16 tiles and holds the operand
port, the checksum lanes, the comparator and the recompute sequencer.

![Routed top](runs/top-route-03.png)

The routed top (`runs/top-route-03.rst`), one colour a unit: the 16 tiles
(red) with 11.9 um channels, the two checksum lanes (blue, orange) and the
operand port, router and trunk registers in the west strip, and the drain
collector (purple) and comparator (brown) in the south strip. The green
specks in the channels are hold and repair buffers. The tile's own
placement, its four lanes in vertical slices above the register file, is in
`runs/tile-route-02.png`.

The specification is `doc/plan.rst`, the ports and beat formats are in
`doc/interface.rst`, and `doc/design_review.rst` lists the review findings
with the test or run that covers each. `doc/integration.rst` gives what
chip integration needs: pins, budgets, clock, reset, power and scan, and
`doc/closure.rst` the analyses of the known risks (register-file loop,
operand fan-out, clock trees, IR drop, power and area).

## Status

The tile is signed off: `signoff run signoff/gemm_tile.toml` gives SIGNOFF
PASS on its routed GDS, now on the specification's 58% outline (die
7,511.7 um2 against a goal of at most 7,680; `runs/tile-route-02.rst`).
The top is not signed off. Its latest whole `signoff run`, on
`top-route-03` (the new RTL and tile, the clock plan, the 0.5 um strap
halo; `runs/top-route-03.rst`), passes IR drop (0.96% VDD, 0.97% VSS),
DRC, LVS, routing and the die-area goal, 26 checks in all, and is open on one cause: the 64
plain registers at the ends of the tile scan chains stand beside their
pins in the array's corners, where no other register of the top stands,
so the tree reaches them late and with slow edges. They account for the
setup miss (-12.6 ps at SS, 5 endpoints), nearly all the hold misses
(-18.9 ps at FF, 47 endpoints), the port skew (63.9 ps against 58.8) and
the clock-pin slew (105.5 ps at TT against 60). Three data slews remain
at SS (352 ps against 320). `signoff/pending` lists each with its figure.

`make handoff` writes each level's views for integration into
`build/handoff/` (GDS, LEF, Liberty at SS, TT and FF, netlist, and the SPEF
and SDC of each corner and mode), from its final database and the SPEF of
its own sign-off run. `make handoff-tile` and `make handoff-top` write one
level. The LEF and Liberty are also committed in `views/`, refreshed by
`make views`, and sign-off holds them to the ones built from its layout.

The RTL was frozen at commit `db5f380`. One change has been made since,
with the sign-off report of `top-route-02` as its reason (commit
`64e23d6`): the reset is registered at its pin and copied by region, so
`op_ready`, `drain_valid` and `status_valid` fall from the third cycle of
a reset, and a plain register stands at each end of every tile scan chain
at the top's edge. The top's synthesis went from 50,834 to 50,972 cells.

## Targets and results

Figures come from the runs named, on the commits given in `runs/index.rst`.
Timing is sign-off's unless the run says otherwise. Bench figures are from
`signoff run --only bench` and the whole runs.

| Target | Specification | Tile | Top | Run |
|---|---|---|---|---|
| Clock, setup | 1.176 ns (850 MHz) | +63.8 ps at SS func, +5.82 ns shift | -12.6 ps at SS func (5 endpoints, scan inputs into edge registers), +78.8 ps at TT, +103.3 ps at FF; +5.38 ns shift | tile-route-02, top-route-03 |
| Hold | 8 ps uncertainty, 10 ps margin in the flow | +6.3 ps at FF, func and shift | +5.0 ps at SS, +2.4 ps at TT, -18.9 ps at FF (47 endpoints, the edge registers), in both modes | tile-route-02, top-route-03 |
| Clock tree | port registers within 5% of the period; clock-pin slew 60 ps at TT | mean arrival 212.7 ps, port skew 12.4 ps, slew 35.9 ps, pass | mean arrival 614.4 ps at SS, port skew 63.9 ps (4 edge registers over), clock-pin slew 105.5 ps (10 pins, edge registers); flow: 99% of registers within 660 to 691 ps after the tree | tile-route-02, top-route-03 |
| Flat timing | the top with every tile's SPEF, both modes, SS and FF | -- | every loaded net annotated; func setup +0.4 ps and hold +5.0 ps at SS; hold -21.8 ps at FF in func (302 endpoints, 192 of them tile chain inputs) and shift; shift at SS passes | top-route-03 |
| Throughput | 256 MACs a cycle | -- | 256 | bench `test=workload` |
| Check time | at most 64 cycles | -- | 53, 56 for 4n + 1 beats | bench |
| Cells | tile 53,200, top's own 39,600 planned | 30,444 synthesized | 50,972 synthesized, within 1.5 times the plan; 68,539 placed | tile-place-01, top-route-03 |
| Utilization | tile 58% routed (57 to 59%) | 57.0% | -- (no target) | tile-route-02 |
| Shape | tile square; top 1.1 : 1, channels at most 12 um | 86.67 um square (7,511.7 um2, goal at most 7,680) | 464.83 x 422.55 um (196,415 um2, goal at most 200,500), aspect 1.1001, channels 11.874 to 11.922 um | `make targets` |
| Routing layers | tile M1 to M6; top M1 to M7, power M8 and M9 | M2 to M6 | M2 to M7, supply to M9 | `make targets` |
| SLVT share | at most 35% of cells | 29.5% | 18.5% of its own cells | `make targets` |
| Register file | at most 30% of tile cell area | 9.4%, loop slack +83.9 ps at SS | -- | `make targets` |
| Operand reach | 4 cycles to the farthest tile | -- | 4 stages to every tile, the farthest 561.3 um from the port | `make targets` |
| Static IR drop | 3% a rail: 0.8% tile, 2.2% top | 0.17% VDD, 0.18% VSS | 0.96% VDD, 0.97% VSS (top-route-02: 8.56% VDD) | tile-route-02, top-route-03 |
| DRC, LVS | clean | 0, pass | 0, pass (DRC on 405 of 2,021 windows) | tile-route-02, top-route-03 |
| Power | at 850 MHz on the workload | 5.50 mW (TT) | 102.1 mW (TT) | tile-route-02, top-route-03 |
| Coverage | 90% of lines and branches | 99.4%, 99.1% | 99.7%, 99.6% | CI |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 20 of 20 | 28 of 30, 16 of 20 | CI |
| Scan chains | about 2,500 flops at most | 2 x 1,751, shift passes on the final netlist | 6 x about 1,758 of its own; the 32 tile chains two flops longer with the edge registers; all 38 chains shift on top-route-03's final netlists | `make scan-shift-tile` (tile-route-02), `make scan-shift-top` (top-route-03) |

## What is open

- The tile-chain edge registers at the top. They sit beside their scan
  pins, which stand over the tile columns' ends on the north and south
  edges, so the ones at the array's corners have no other register of the
  top near them. The tree reaches them through long-wire buffers (up to
  764 ps at SS against a mean of 673 ps in the flow), which gives every
  remaining slack, port-skew and clock-slew miss of top-route-03. Hold
  repair put eleven buffers on `scan_in[15]` and stopped. The fix is in
  the floorplan: the tile chains' ports next to the strips, where the
  top's tree already is, or those registers clocked from the tiles' own
  tree at the registers' mean. Not yet run.
- The tiles' 20 ps input hold budget holds for inputs from the top's
  registers, but not between tiles: flat timing at FF reads -12.3 ps on
  192 chain inputs, because the tiles' clock pins spread 23 ps at SS. The
  chain inputs are to go back to a budget of 0, as before.
- Three data slews at SS (352 ps against 320) on drain collector nets
  after routing.
- Hold buffers at the top: 8,276 (5,104 at the tree, 3,172 at global
  routing), down from about 13,600, but above the few thousand aimed at.
  1,006 of them drive SI pins and 3,636 another hold buffer.
- The ECO stages work on the routed tile (eco-trial-01); the top's has
  only run its repair, since one detailed-route pass over the whole top
  takes over an hour.
- Mutants that survive at the top and that no test at the ports can reach:
  the comparator's start waiting for the checksum lanes (the lanes always
  finish first), an inverted clock on one operand-buffer clock gate, the tag
  of a column-sum token and the reload of a held chain token (neither is
  visible at the top's ports), and the checksum lane's per-group settings,
  which only differ if a format changed inside a microbatch, which the
  protocol forbids.

## Building and testing

The tools are those installed on the ASAP7 flow machine: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, OpenSTA, Python 3.11, and `signoff`, the sign-off
command that judges every level; only its SIGNOFF PASS signs a level off.
`make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: model self-checks, cases up to date, both benches, coverage and mutant runs through `signoff`, the four-state reset run, the tile through stitching with its constraint checks, the floorplan check, and `signoff --early` at both levels |
| `make -k signoff` | both levels from synthesis to GDS, `signoff run` at each level, and the project's own checks below, `make gatesim-flat` among them (hours, outside CI) |
| `make tile-gds`, `make top-gds` | one level to GDS, one database a stage under `build/flow/` (`tile-place`, `tile-cts`, `tile-route` and so on stop earlier) |
| `make tile-eco`, `make top-eco` | setup, hold and slew repair on a routed level's extracted parasitics, and a reroute of the nets it touched (`13_eco.odb`), which the final stage reads with `TILE_FINAL_FROM=13_eco` or `TOP_FINAL_FROM=13_eco` |
| `make tile-abstract`, `make handoff` | the tile's LEF and Liberty at SS, TT and FF for the top; GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff/`, after each level's sign-off run (`handoff-tile`, `handoff-top` for one level) |
| `make views` | the committed LEF and Liberty in `views/`, copied from the hand-off |
| `make gatesim-flat` | the top's final netlist with the tile's final netlist in all 16 places in Verilator, on every run of the top bench from zero, one and three random start states (about 9 minutes on 3 cores, outside CI; `runs/gatesim-flat-01.rst`) |
| `make ir-maps IR_DIR=... IR_PREFIX=...` | a picture of the static IR drop of each rail from a sign-off run's `ir/` folder |
| `make flat-timing` | the top with every tile's netlist and SPEF in OpenSTA, func and shift at SS and FF |
| `make targets` | the targets that `signoff` does not measure (utilization, shape, channels, pins, layers, SLVT share, register file share and slack, operand reach, clock-path slew) |
| `make scan-shift-tile`, `make scan-shift-top` | a shift through every scan chain of the final netlists in Icarus |
| `make reset-x` | the four-state reset run of the RTL in Icarus |
| `make power-sources` | holds the top's bump table in `signoff/gemm_top.toml` to the grid |
| `make model`, `make cases` | the Murphi model of recovery; `tests/cases/` rewritten from the reference model |

A stage reruns when the content of its inputs changes. The flow's results
depend on the thread count, so runs name theirs (`FLOW_THREADS`, 8 for the
tile). `make ci` takes about an hour on 15 cores.
