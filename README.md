# Blairmore-GEMM

Blairmore-GEMM is the checksum-verified FP8 GEMM block of a training
accelerator's backward pass, built on ASAP7 at 850 MHz. It accumulates a
16 x 16 FP32 block of C from FP8 operand beats (E4M3 or E5M2) at 256 MACs a
cycle. Every output column carries an ABFT checksum, so a corrupted
microbatch is found at its end and replayed from the last checkpoint. The
design has two levels: a logic-only tile, `gemm_tile`, that owns a 4 x 4 part
of C, and a top, `gemm_top`, that places 16 tiles and holds the operand
port, the checksum lanes, the comparator and the recompute sequencer.

![Routed top](runs/top-route-07.png)

The routed top after its ECO (`runs/top-route-07.rst`; the flat mend of `top-route-08` changes only cells' threshold-voltage layers), one colour a unit:
the 16 tiles (red) with 11.9 um channels, the two checksum lanes (blue,
orange) and the operand port, router and trunk registers in the west strip,
and the drain collector (purple) and comparator (brown) in the south strip.
The green specks in the channels are hold and repair buffers. The tile's own
placement, its four lanes in vertical slices above the register file, is in
`runs/tile-route-02.png`.

The specification is `doc/plan.rst`, the ports and beat formats are in
`doc/interface.rst`, and `doc/design_review.rst` lists the review findings
with the test or run that covers each. `doc/integration.rst` gives what
chip integration needs: pins, budgets, clock, reset, power and scan,
`doc/closure.rst` the analyses of the known risks (register-file loop,
operand fan-out, clock trees, IR drop, power and area), and
`doc/release.rst` release 1.0.

## Status

The design is not signed off. It is signed off when one `make signoff` from
a clean checkout gives SIGNOFF PASS at both levels and the project's own
checks pass, and that run has not passed yet:

- The tile passes. `make` rebuilds it byte for byte, and `signoff run
  signoff/gemm_tile.toml` gives SIGNOFF PASS, 29 checks passed, with its
  power taken from the tile bench's sustained workload (9.35 mW;
  `runs/tile-power-01.rst`, commit `e3b5d60`).
- The committed top views are `top-route-08`'s, which passed the top's
  sign-off (`runs/top-route-08.rst`, commit `76e16ed`). A clean build gives
  another top (`runs/rebuild-01.rst`), because the top's tree stage at 8
  threads puts some repair cells into instance slots in an order that
  changes from run to run (`runs/top-cts-repeat-01.rst`). The flow now runs
  the top's repairing stages on one thread, and the tree stage then wrote
  the same database twice. A top built that way has not been routed and
  signed off yet, and `signoff/pending` lists the miss.
- `top-route-08`'s power (101.9 mW) and IR drop (0.97% VDD, 0.85% VSS)
  count each tile at 5.50 mW, its power on three short tile cases. The top
  has not been measured with its tiles at 9.35 mW. A static drop grows at
  most in proportion to the currents, and the tiles' currents grow 1.70
  times, so the top's drop stays under 1.65% against its 2.2% share; this
  is a bound worked out from `top-route-08`, not a run.
- Flat timing in shift mode on `top-route-08` left every register behind a
  clock gate without a clock, so it timed none of them. It now reads flop
  libraries whose clock gates pass the clock, and fails on a register
  without a clock or an unconstrained endpoint, but it has not been run on
  a top since.

Release 1.0 is commit `24821b2`, whose `signoff run --release` passed at
both levels on the `tile-route-02` and `top-route-08` databases; it is not
signed off in the sense above (*Blairmore-GEMM release 1.0*).

`top-route-08` was built by `make`'s stages, in several runs: `top-route-04`'s
floorplan, placement, tree and route (flow at commit `d83280f`); the ECO
of `top-route-07` (`make top-eco`, flow at `5ff0d2d`), which set the tiles'
clock lead and moved 73 late port registers onto new leaves on the
extracted parasitics, then repaired setup and hold with 521 hold buffers;
the route mend (`make top-route-mend`), which routed the ECO's three last
router violations away; and the flat mend (`make top-flat-mend`), which
swapped 65 top-level cells between threshold-voltage flavours, no wire
moved, where flat timing with every tile's netlist and parasitics missed
or nearly missed what sign-off through the tiles' views met.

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
| Clock, setup | 1.176 ns (850 MHz) | +63.8 ps at SS func, +5.82 ns shift | +8.0 ps at SS func, +118.0 ps at TT, +176.2 ps at FF; +5.40 ns shift | tile-route-02, top-route-08 |
| Hold | 8 ps uncertainty, 10 ps margin in the flow | +6.3 ps at FF, func and shift | +6.3 ps at SS, +3.8 ps at TT, +3.3 ps at FF, func and shift | tile-route-02, top-route-08 |
| Clock tree | port registers within 5% of the period; clock-pin slew 60 ps at TT | mean arrival 212.7 ps, port skew 12.4 ps, slew 35.9 ps, pass | mean arrival 631.8 ps at SS; port skew 50.0 ps (SS), 35.4 ps (TT), 45.1 ps (FF), pass; clock-pin slew 56.5 ps at TT, pass; register arrivals spread 109.1 ps at SS, against the 60 ps aimed at | tile-route-02, top-route-08 |
| Flat timing | the top with every tile's SPEF, both modes, SS and FF | -- | every loaded net annotated; func setup +4.8 ps at SS, hold +0.6 ps at FF, hold inside the tiles +6.9 ps at FF; shift not timed behind the clock gates, to be run again | top-route-08 (`make flat-timing`) |
| Throughput | 256 MACs a cycle | -- | 256 | bench `test=workload` |
| Check time | at most 64 cycles | -- | 53 (4n), 56 (4n + 1), 55 (4n + 2), 54 (4n + 3, 1 to 3 beats) | bench |
| Cells | tile 53,200, top's own 39,600 planned | 30,444 synthesized | 50,972 synthesized, within 1.5 times the plan; 68,676 placed | tile-place-01, top-route-08 |
| Utilization | tile 58% routed (57 to 59%) | 57.0% | -- (no target) | tile-route-02 |
| Shape | tile square; top 1.1 : 1, channels at most 12 um | 86.67 um square (7,511.7 um2, goal at most 7,680) | 464.83 x 422.55 um (196,415 um2, goal at most 200,500), aspect 1.1001, channels 11.874 to 11.922 um | `make targets` |
| Routing layers | tile M1 to M6; top M1 to M7, power M8 and M9 | M2 to M6 | M2 to M7, supply to M9 | `make targets` |
| SLVT share | at most 35% of cells | 29.5% | 18.6% of its own cells (top-route-08) | `make targets` |
| Register file | at most 30% of tile cell area | 9.4%, loop slack +83.9 ps at SS | -- | `make targets` |
| Operand reach | 4 cycles to the farthest tile | -- | 4 stages to every tile, the farthest 561.3 um from the port | `make targets` |
| Static IR drop | 3% a rail: 0.8% tile, 2.2% top | 0.19% VDD, 0.19% VSS (tile's sustained workload) | 0.97% VDD, 0.85% VSS with each tile at 5.50 mW from short tile cases; not yet measured with tiles at 9.35 mW | tile-power-01, top-route-08 |
| DRC, LVS | clean | 0, pass | 0, pass (DRC on 405 of 2,021 windows; 0 router violations) | tile-route-02, top-route-08 |
| Power | at 850 MHz on the workload | 9.35 mW (TT, tile's sustained workload) | 101.9 mW (TT) with each tile at 5.50 mW from short tile cases; not yet measured with tiles at 9.35 mW | tile-power-01, top-route-08 |
| Coverage | 90% of lines and branches | 99.4%, 99.1% | 99.7%, 99.6% | CI, top-route-08 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | 28 of 30, 16 of 20 | CI, top-route-08 |
| Scan chains | about 2,500 flops at most | 2 x 1,751, shift passes on the final netlist | 6 x about 1,758 of its own; the 32 tile chains two flops longer with the edge registers; all 38 chains shift on top-route-08's final netlists | `make scan-shift-tile` (tile-route-02), `make scan-shift-top` (top-route-08) |
| Netlists against the model | bit-exact | -- | `make gatesim-flat` passes on top-route-08's final netlist with tile-route-02's in all 16 places: 60 runs, 144,640 drain beats and 8,130 status words | top-route-08 |

## What is open

- Register arrivals at the top spread over 109.1 ps at SS (`top-route-08`),
  against the 60 ps that the clock plan aimed at, and the top holds about
  7,480 hold buffers (6,975 from `top-route-04` and 521 from the ECO, less
  12 that setup repair took out), against a few thousand aimed at. Both
  targets were missed on every top build; sign-off's own limits (port skew,
  clock-pin slew, hold) pass. The spread comes from routing, which sped the
  tiles' tree and the registers' by different amounts after the tree was
  balanced on placement parasitics (*Blairmore-GEMM closure*, Clock tree).
- Flat timing's worst hold at FF is +0.6 ps (`u_scan_edge/scan_out[31]`),
  one of eleven endpoints under the flat mend's 2 ps margin that no swap of
  a top-level cell helps.
- The ECO gives no route guide to a new pin on a net whose pins changed;
  the route mend mends that afterwards. The top's ECO route took 2 h 35 min
  at 12 threads on `top-route-07`, and the mend's 1 h 36 min, since their
  first iterations walk the whole die and every scan input's net is routed
  again to avoid DRT-1231.
- `make signoff` from a clean clone does not rebuild the signed-off top
  (`runs/rebuild-01.rst`). That rebuilt top gave SIGNOFF FAIL on `rebuilt`
  alone: its Liberty differs from the committed `views/gemm_top` in 62 to
  117 entries a corner, up to 27 ps among those printed, while its other 29
  checks and all the project's checks passed. The cause is the tree stage's
  repair at 8 threads (`runs/top-cts-repeat-01.rst`), and the flow now runs
  the top's repairing stages on one thread. Whether a whole top then repeats
  needs two builds to the end, and the top's views must be committed anew
  from such a build.
- `make top-check` failed on every top floorplan since the tiles were put
  on the M5 tracks (commit `6a327c0`), on its own rule that all channels be
  equal, and had not been run on a top until the rebuild above; the rule
  now allows the planned width within one M5 pitch (commit `fdf76f1`), and
  passes on the rebuild's top.
- One tile mutant survives the tile bench (`signoff run --only mutants`, 29
  of 30 caught): the sequencer's `available` condition stuck at equal
  groups (`tile_sequencer`). It changes the design only when a group
  completes while three are pending, which needs beats between `ctl_end`
  and the column-sum token's departure, and the top never sends them. A
  k-induction proof on a scratch copy of the sequencer, under that input
  rule, found the state unreachable; the proof is not kept in the
  repository.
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
| `make -k -j2 signoff` | both levels from synthesis to GDS and `signoff run` at each level, then the project's own checks below, `make gatesim-flat` among them (hours, outside CI; `runs/rebuild-01.rst`) |
| `make tile-gds`, `make top-gds` | one level to GDS, one database a stage under `build/flow/` (`tile-place`, `tile-cts`, `tile-route` and so on stop earlier; the top has a `top-hold-mend` stage between global and detailed routing) |
| `make tile-eco`, `make top-eco` | setup, hold and slew repair on a routed level's extracted parasitics, and a reroute of the nets it touched (`13_eco.odb`); at the top it first sets the tiles' clock lead and the late port registers' leaves on those parasitics. The top's final stage always reads it; the tile's reads it with `TILE_FINAL_FROM=13_eco` |
| `make top-route-mend`, `make top-flat-mend` | after the top's ECO: the nets of the ECO route's violations made anew and routed again (`14_route_mend.odb`); then threshold-voltage swaps of top-level cells, which move no wire, where flat timing with every tile's netlist and SPEF misses what the views meet (`15_flat_mend.odb`, which the top's final stage reads) |
| `make tile-abstract`, `make handoff` | the tile's LEF and Liberty at SS, TT and FF for the top; GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff/`, after each level's sign-off run (`handoff-tile`, `handoff-top` for one level) |
| `make views` | the committed LEF and Liberty in `views/`, copied from the hand-off |
| `make gatesim-flat` | the top's final netlist with the tile's final netlist in all 16 places in Verilator, on every run of the top bench from zero, one and three random start states (about 10 minutes on 2 cores, outside CI; `runs/gatesim-flat-01.rst`) |
| `make ir-maps IR_DIR=... IR_PREFIX=...` | a picture of the static IR drop of each rail from a sign-off run's `ir/` folder |
| `make flat-timing` | the top with every tile's netlist and SPEF in OpenSTA, func and shift at SS and FF |
| `make targets` | the targets that `signoff` does not measure (utilization, shape, channels, pins, layers, SLVT share, register file share and slack, operand reach, clock-path slew) |
| `make scan-shift-tile`, `make scan-shift-top` | a shift through every scan chain of the final netlists in Icarus |
| `make reset-x` | the four-state reset run of the RTL in Icarus |
| `make power-sources` | holds the top's bump table in `signoff/gemm_top.toml` to the grid |
| `make model`, `make cases` | the Murphi model of recovery; `tests/cases/` rewritten from the reference model |

A stage reruns when the content of its inputs changes. The flow's results
depend on the thread count, so `flow/flow.mk` pins each OpenROAD stage to
the count at which the signed-off databases were built (`STAGE_THREADS_*`:
8 for the tile's stages and the top's up to the hold mend, 12 for the top's
detailed route, ECO and route mend, 4 for its flat mend); `FLOW_THREADS`
serves synthesis, the views and the checks. `make ci` takes about an hour on 15 cores.
