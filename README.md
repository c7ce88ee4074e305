# Blairmore-GEMM

Blairmore-GEMM is the checksum-verified FP8 GEMM block of a training
accelerator's backward pass, built on ASAP7 at 850 MHz. It accumulates a
16 x 16 FP32 block of C from FP8 operand beats (E4M3 or E5M2) at 256 MACs a
cycle. Every output column carries an ABFT checksum, so a corrupted
microbatch is found at its end and replayed from the last checkpoint. The
design has two levels: a logic-only tile, `gemm_tile`, that owns a 4 x 4 part
of C, and a top, `gemm_top`, that places 16 tiles and holds the operand
port, the checksum lanes, the comparator and the recompute sequencer.

![Routed top](runs/top-route-09.png)

The routed top, `top-route-09` (`runs/top-route-09.rst`), one colour a unit:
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
checks pass, and no such run has passed yet:

- The tile passes. `make` rebuilds it byte for byte, and `signoff run
  signoff/gemm_tile.toml` gives SIGNOFF PASS, 29 checks passed, with its
  power taken from the tile bench's sustained workload (9.35 mW, IR drop
  0.19% a rail; `runs/tile-power-01.rst`, commit `e3b5d60`).
- The top is `top-route-09`, built by `make` from an empty build folder
  with the flow of commit `f887bce`, which runs the top's tree, global
  route, hold mend and the ECO's repair on one thread
  (`runs/top-route-09.rst`). Its whole sign-off run gives SIGNOFF PASS,
  30 checks passed, with each tile at its sustained-workload power: the
  block uses 163.53 mW, and the top's static IR drop is 1.62% on VDD and
  1.41% on VSS against its 2.2%. Its views are committed (commit
  `0101d8c`). Flat timing passes in both modes at SS and FF with every
  register clocked and every endpoint constrained, and the project's
  checks pass on it.
- A clean build has not yet rebuilt the committed top. In `rebuild-02`, a
  clean clone of commit `1124439`, the top's tree stage put nets into other
  places of the database's net table, and the detailed route diverged on
  that order (`runs/rebuild-02.rst`, `runs/top-cts-repeat-02.rst`). Since
  commit `ee9dd16` the top's tree, global route and hold mend, and the ECO
  before each of its routes, rebuild their database from its DEF in an
  order that follows its content (`flow/canonical.tcl`); the tree
  databases of three runs that differed so came out as one database
  (`runs/canonical-order-01.rst`). No top on that flow has finished its
  ECO. Where each run on it stopped (the first three build folders went
  with their machines):
  - `top-route-10`, the build of record, after its detailed route, with 0
    violations (`runs/top-route-10.rst`);
  - `rebuild-03`, a clean build beside it, after its hold mend, byte for
    byte the same as `top-route-10` up to there (`runs/rebuild-03.rst`);
  - `rebuild-04`, a clean build on the next machine, after its tree as
    compared: it wrote the same tree database, and its global route and
    hold mend ran but were not compared (`runs/rebuild-04.rst`);
  - `top-route-11`, the current build of record, made from an empty build
    folder on commit `ab56d5f`: its tile passes sign-off again, and its top
    came out byte for byte `top-route-10`'s through the detailed route (0
    violations); it stopped after its detailed route, during the third
    attempt of its ECO's route (the first two stopped on `DRT-1231` at
    scan-enable pins), and its ECO, route mend, flat mend, final stage,
    sign-off run and checks have not run (`runs/top-route-11.rst`);
  - `rebuild-05`, a clean clone beside it, after its hold mend, byte for
    byte the same as `top-route-11` up to there; its detailed route was
    stopped two minutes in, to give `top-route-11`'s ECO the memory
    (`runs/rebuild-05.rst`);
  - `top-route-12`, the current build of record, made from an empty build
    folder on a new machine from commit `6a6d254`, with the ECO of commit
    `e37fd88` and the route mend of `d8a5b69`: byte for byte
    `top-route-11`'s through the detailed route; its ECO route and route
    mend, with every net on a scan flop's scan input and scan enable
    routed again from the first attempt, each ran in one attempt with no
    `DRT-1231`, and the mend left 0 violations. Its first flat mend
    stopped on flat hold at FF of -0.37 ps at
    `u_drain_collector/g_column[1].g_stage[0].data[39]`, fed by
    `u_tile_3_1`'s `chain_out_data[39]`: the tile's views give the late
    clock to output, which the top reads for hold too. With the ECO run
    again on commit `f222c2a`, whose repairs read the tiles with an
    early derate of 0.89, the route mend left 0 violations, the flat mend
    passed with 12 swaps, and the top reached its final database, the
    first on the content-order flow: flat timing passes in both modes at
    SS and FF (setup +3.1 ps at SS, hold +2.9 ps at FF), and `make
    gatesim-flat` (60 runs, `drain_first` among them), `make targets`,
    `make top-check`, `make power-sources` and both scan shifts pass on
    it. Its sign-off run at the top and `make views` have not run on it
    (`runs/top-route-12.rst`);
  - `rebuild-06`, a clean clone beside it (`runs/rebuild-06.rst`).

  The committed views are still `top-route-09`'s, which that flow does not
  rebuild, and `signoff/pending` lists the miss. A clean build took about
  10.5 hours on 15 cores to its final databases and about 2 more for the
  top's sign-off run on the machine of `top-route-11`, and about 4.5 hours
  to the route mend on that of `top-route-12`; a clean `make signoff`
  resumes from the stage stamps.

Release 1.0 is commit `24821b2`, whose `signoff run --release` passed at
both levels on the `tile-route-02` and `top-route-08` databases; it is not
signed off in the sense above, and its top is an earlier build than
`top-route-09` (*Blairmore-GEMM release 1.0*).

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
| Clock, setup | 1.176 ns (850 MHz) | +63.8 ps at SS func, +5.82 ns shift | +11.9 ps at SS func, +117.5 ps at TT, +176.0 ps at FF; +5.40 ns shift | tile-route-02, top-route-09 |
| Hold | 8 ps uncertainty, 10 ps margin in the flow | +6.3 ps at FF, func and shift | +6.6 ps at SS, +4.6 ps at TT, +3.0 ps at FF, func and shift | tile-route-02, top-route-09 |
| Clock tree | port registers within 5% of the period; clock-pin slew 60 ps at TT | mean arrival 212.7 ps, port skew 12.4 ps, slew 35.9 ps, pass | mean arrival 630.1 ps at SS; port skew 50.6 ps (SS), 35.5 ps (TT), 46.4 ps (FF), pass; clock-pin slew 56.9 ps at TT, pass; register arrivals spread 110.8 ps at SS, against the 60 ps aimed at | tile-route-02, top-route-09 |
| Flat timing | the top with every tile's SPEF, both modes, SS and FF | -- | every loaded net annotated, every register clocked, no endpoint unconstrained; setup +4.9 ps (func SS), +5.39 ns (shift SS); hold +6.6 ps at SS and +1.5 ps at FF in both modes, inside the tiles +22.6 ps at SS and +6.9 ps at FF | top-route-09 (`make flat-timing`) |
| Throughput | 256 MACs a cycle | -- | 256 | bench `test=workload` |
| Check time | at most 64 cycles | -- | 53 (4n), 56 (4n + 1), 55 (4n + 2), 54 (4n + 3, 1 to 3 beats) | bench |
| Cells | tile 53,200, top's own 39,600 planned | 30,444 synthesized | 50,972 synthesized, within 1.5 times the plan; 68,654 placed | tile-place-01, top-route-09 |
| Utilization | tile 58% routed (57 to 59%) | 57.0% | -- (no target) | tile-route-02 |
| Shape | tile square; top 1.1 : 1, channels at most 12 um | 86.67 um square (7,511.7 um2, goal at most 7,680) | 464.83 x 422.55 um (196,415 um2, goal at most 200,500), aspect 1.1001, channels 11.874 to 11.922 um | `make targets` |
| Routing layers | tile M1 to M6; top M1 to M7, power M8 and M9 | M2 to M6 | M2 to M7, supply to M9 | `make targets` |
| SLVT share | at most 35% of cells | 29.5% | 18.6% of its own cells (top-route-09) | `make targets` |
| Register file | at most 30% of tile cell area | 9.4%, loop slack +83.9 ps at SS | -- | `make targets` |
| Operand reach | 4 cycles to the farthest tile | -- | 4 stages to every tile, the farthest 561.3 um from the port | `make targets` |
| Static IR drop | 3% a rail: 0.8% tile, 2.2% top | 0.19% VDD, 0.19% VSS | 1.62% VDD, 1.41% VSS | tile-power-01, top-route-09; both with each tile on the tile's sustained workload |
| DRC, LVS | clean | 0, pass | 0, pass (DRC on 405 of 2,021 windows; 0 router violations) | tile-route-02, top-route-09 |
| Power | at 850 MHz on the workload | 9.35 mW (TT, the tile bench's sustained workload) | 163.53 mW (TT): 16 tiles at 9.35 mW and the top's own cells at 13.97 mW on the top bench's workload | tile-power-01, top-route-09 |
| Coverage | 90% of lines and branches | 99.4%, 99.1% | 99.7%, 99.6% | CI, top-route-09 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | 28 of 30, 16 of 20 | CI, top-route-09 |
| Scan chains | about 2,500 flops at most | 2 x 1,751, shift passes on the final netlist | 6 x about 1,758 of its own; the 32 tile chains two flops longer with the edge registers; all 38 chains shift on top-route-09's final netlists | `make scan-shift-tile` (tile-route-02), `make scan-shift-top` (top-route-09) |
| Netlists against the model | bit-exact | -- | `make gatesim-flat` passes on top-route-09's final netlist with tile-route-02's in all 16 places: 60 runs, 144,640 drain beats and 8,130 status words | top-route-09 |

## What is open

- Register arrivals at the top spread over 110.8 ps at SS (`top-route-09`),
  against the 60 ps that the clock plan aimed at, and the top holds 5,658
  hold buffers, against a few thousand aimed at. Both targets were missed
  on every top build; sign-off's own limits (port skew, clock-pin slew,
  hold) pass. The spread comes from routing, which sped the tiles' tree and
  the registers' by different amounts after the tree was balanced on
  placement parasitics (*Blairmore-GEMM closure*, Clock tree).
- Flat timing's worst hold at FF is +1.5 ps on `top-route-09`, from
  `u_tile_3_1`'s `chain_out_data[6]` into the drain collector's first
  stage, one of five endpoints under the flat mend's 2 ps margin that no
  swap of a top-level cell helps. On `top-route-12` the same paths read
  -0.37 ps at worst and stopped its flat mend: the tile's fast view gives
  that output 7.7 ps more clock to output than the tile's own netlist and
  SPEF, and the ECO, which repairs hold on the views to 10 ps, does not
  see it (`runs/top-route-12.rst`). Since commit `f222c2a` the ECO's
  repairs read the tiles with an early cell derate of 0.89 in place of
  the SDC's 0.95, under which the views read those paths about 1 ps
  under flat timing; sign-off's SDC is unchanged.
- The ECO gives no route guide to a new pin on a net whose pins changed;
  the route mend mends that afterwards. On `top-route-09` the top's ECO
  route took 2 h 21 min at 12 threads and the mend 2 h 14 min, since their
  first iterations walk the whole die and every scan input's net is routed
  again to avoid DRT-1231. Both stages now also route every scan-enable
  net again from their first attempt, since `top-route-11`'s ECO route
  stopped twice on DRT-1231 at scan-enable pins of untouched flops.
  `top-route-12`'s ECO route and route mend, the first with that
  setting, each ran in one attempt with no such stop. Its fallback step, which routes the scan
  pins' nets again after a stop on one of them when they were not routed
  again from the start, assigns to the name `scan`, which the settings
  hold as an array, so it would stop with a Tcl error; with the
  committed setting (`eco(scan_pins_first) 1`) that step cannot be
  reached, and it has not been mended, since any edit to the ECO's
  script reruns that stage.
- `make signoff` from a clean checkout does not rebuild the committed top
  (see Status). Three remedies: each stage pinned to the thread count of
  the build of record (`rebuild-01`, whose tree stage at 8 threads put
  repair cells into other instance slots, and which gave SIGNOFF FAIL on
  `rebuilt` alone against `top-route-08`'s views); the top's repairing
  stages on one thread (`rebuild-02`, whose tree stage still put nets into
  other places of the net table); and those stages' databases rebuilt in
  content order (commit `ee9dd16`), whose runs have not reached the ECO
  (see Status). The step carries no pin access points and no violation
  markers; each route but the route mend's finds the first again, and the
  ECO removes the second before its route.
- `make top-check` failed on every top floorplan since the tiles were put
  on the M5 tracks (commit `6a327c0`), on its own rule that all channels be
  equal, and had not been run on a top until `rebuild-01`; the rule
  now allows the planned width within one M5 pitch (commit `fdf76f1`), and
  passes on `rebuild-01`'s top and on `top-route-09`.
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
| `make ci` | the test command that `.ci/run` calls: model self-checks, cases up to date, both benches, coverage and mutant runs through `signoff`, the four-state reset run, the tile through stitching with its constraint checks, the content-order step on the tile's stitched database (`make canonical-ci`), the floorplan check, and `signoff --early` at both levels |
| `make -k -j2 signoff` | both levels from synthesis to GDS and `signoff run` at each level, then the project's own checks below, `make gatesim-flat` among them (about 13 hours from an empty build folder, outside CI; `runs/rebuild-01.rst`, `runs/rebuild-02.rst`) |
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
depend on the thread count, so `flow/flow.mk` pins each OpenROAD stage
(`STAGE_THREADS_*`): 8 for the tile's stages and the top's up to detailed
placement; 1 for the top's tree, global route, hold mend and the ECO's
repair session, whose repair cells took other instance slots from run to
run at 8 (`runs/top-cts-repeat-01.rst`), and whose databases are also
rebuilt in an order that follows their content, since on one thread the
tree stage still put nets in other places of the net table
(`runs/canonical-order-01.rst`); 12 for the top's detailed route,
the ECO's extraction and route, and the route mend; 4 for its flat mend.
`FLOW_THREADS` serves synthesis, the views and the checks. `make ci` takes about an hour on 15 cores.
