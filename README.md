# Blairmore-GEMM

Blairmore-GEMM is the checksum-verified FP8 GEMM block of a training
accelerator's backward pass, built on ASAP7 at 850 MHz. It accumulates a
16 x 16 FP32 block of C from FP8 operand beats (E4M3 or E5M2) at 256 MACs a
cycle. Every output column carries an ABFT checksum, so a corrupted
microbatch is found at its end and replayed from the last checkpoint. The
design has two levels: a logic-only tile, `gemm_tile`, that owns a 4 x 4 part
of C, and a top, `gemm_top`, that places 16 tiles and holds the operand
port, the checksum lanes, the comparator and the recompute sequencer.

![Routed top](runs/top-route-02.png)

The routed top (`runs/top-route-02.rst`), one colour a unit: the 16 tiles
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
The top is not signed off. Its last whole `signoff run` is still
`top-route-02`, which failed on IR drop (8.56% on VDD) and was open on
setup, hold, slew and clock-pin slew. Every one of those misses has a fix
in the flow or the RTL since (review cases 15 to 23), and the top is being
rebuilt on the new tile as `top-route-03`. `signoff/pending` lists each
open item with its last figure.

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
| Clock, setup | 1.176 ns (850 MHz) | +63.8 ps at SS func, +5.82 ns shift | -79.3 ps at SS func (33 endpoints), +29.3 ps at TT, +68.5 ps at FF; +5.39 ns shift | tile-route-02, top-route-02 |
| Hold | 8 ps uncertainty, 10 ps margin in the flow | +6.3 ps at FF, func and shift | -31.9 ps at SS, -37.9 ps at TT, -47.4 ps at FF (475 endpoints), in both modes | tile-route-02, top-route-02 |
| Clock tree | port registers within 5% of the period; clock-pin slew 60 ps at TT | mean arrival 212.7 ps, port skew 12.4 ps, slew 35.9 ps, pass | latency 538 ps, port skew 58.6 ps (pass), clock-pin slew 70.7 ps (6 pins) | tile-route-02, top-route-02 |
| Flat timing | the top with every tile's SPEF, both modes, SS and FF | -- | every loaded net annotated; setup -105.2 ps at SS; hold -31.9 ps at SS, -47.4 ps at FF; inside the tiles -73.9 ps setup, -6.1 ps hold | top-route-02 |
| Throughput | 256 MACs a cycle | -- | 256 | bench `test=workload` |
| Check time | at most 64 cycles | -- | 53, 56 for 4n + 1 beats | bench |
| Cells | tile 53,200, top's own 39,600 planned | 30,444 synthesized | 46,584 synthesized, within 1.5 times the plan; 69,506 placed; 503,214 at both levels | tile-place-01, top-place-01, top-route-02 |
| Utilization | tile 58% routed (57 to 59%) | 57.0% | 68.1% with the tiles (no target) | tile-route-02, top-route-02 |
| Shape | tile square; top 1.1 : 1, channels at most 12 um | 86.67 um square (7,511.7 um2, goal at most 7,680) | 475.52 x 432.27 um, channels 11.84 to 11.89 um | `make targets` |
| Routing layers | tile M1 to M6; top M1 to M7, power M8 and M9 | M2 to M6 | M2 to M7, supply to M9 | `make targets` |
| SLVT share | at most 35% of cells | 29.5% | 18.2% of its own cells | `make targets` |
| Register file | at most 30% of tile cell area | 9.4%, loop slack +83.9 ps at SS | -- | `make targets` |
| Operand reach | 4 cycles to the farthest tile | -- | 4 stages to every tile, the farthest 574.5 um from the port | `make targets` |
| Static IR drop | 3% a rail: 0.8% tile, 2.2% top | 0.17% VDD, 0.18% VSS | 8.56% VDD (fails), 1.09% VSS; top-route-01 0.90% and 0.81% | tile-route-02, top-route-02 |
| DRC, LVS | clean | 0, pass | 0, pass (DRC on 423 of 2,112 windows) | tile-route-02, top-route-02 |
| Power | at 850 MHz on the workload | 5.50 mW (TT) | 102.6 mW (TT), 90.0 mW of it in the tiles | tile-route-02, top-route-02 |
| Coverage | 90% of lines and branches | 99.4%, 99.1% | 99.7%, 99.6% | CI |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 20 of 20 | 28 of 30, 16 of 20 | CI |
| Scan chains | about 2,500 flops at most | 2 x 1,751, shift passes on the final netlist | 6 x about 1,758 of its own; all 38 chains shift on top-route-02's final netlists | `make scan-shift-tile`, `make scan-shift-top` |

## What is open

- IR drop at the top. The 1.08 um strap halo round the tiles, as wide as
  the rows' own cut, took the M5 straps off the first cell row beside each
  tile, whose rails then reach the grid only at the vertical channels (6
  via stacks on a rail where top-route-01 had 57). The flow now has a
  0.5 um halo (commit `8be4ec5`), which keeps the straps clear of the tile
  pins and over that row: its power grid stage gives that rail 57 via
  stacks again. The rest of the flow has not been run with it, so the
  figures here are still top-route-02's.
- The top's setup. The tile scan chains run from the top's pins straight
  through a tile, so in func their ports hold a tile's clock latency and
  output arc against the 765 ps budget outside; registers on the tile scan
  ports at the top's edge are the next RTL change. `rst_n` crosses from
  the middle of the south edge to `op_ready` at the west edge (-79.3 ps).
  The operand pin registers sit earlier in the tree than the registers'
  mean arrival that the port budget counts from (-37.2 ps).
- The top's hold and clock tree. The tiles hang on a tree of their own,
  but the registers' tree still spreads 535 to 677 ps at SS behind the
  clock gates, and hold repair adds about 13,600 buffers; hold misses at FF
  are between registers behind different gates in the drain collector and
  checksum lane 0. Six clock pins in the operand port see 70.7 ps of slew
  at TT.
- The top's global routing uses no M7: the nets to the tiles run in the
  channels. Eleven slew violations remain at SS after repair.
- The ECO stages. On the routed tile, with the hold target raised to
  25 ps for the trial, `make tile-eco` added 3,701 hold buffers, routed
  7,331 nets again and routed once more after DRT-1231 on an untouched
  net, with no violations left and +21.9 ps of hold at FF (run record
  eco-trial-01). On the routed top, repair added 2,098 cells, but the
  detailed route, which covers the whole die in every pass, was stopped at
  10% of its first pass. No top ECO result exists yet.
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
