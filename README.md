# Blairmore-GEMM

Blairmore-GEMM is the checksum-verified FP8 GEMM block of a training
accelerator's backward pass, built on ASAP7 at 850 MHz. It accumulates a
16 x 16 FP32 block of C from FP8 operand beats (E4M3 or E5M2) at 256 MACs a
cycle. Every output column carries an ABFT checksum, so a corrupted
microbatch is found at its end and replayed from the last checkpoint. The
design has two levels: a logic-only tile, `gemm_tile`, that owns a 4 x 4 part
of C, and a top, `gemm_top`, that places 16 tiles and holds the operand
port, the checksum lanes, the comparator and the recompute sequencer.

![Routed top](runs/top-route-01.png)

The routed top (`runs/top-route-01.rst`), one colour a unit: the 16 tiles
(red) with 11.9 um channels, the two checksum lanes (blue, orange) and the
operand port, router and trunk registers in the west strip, and the drain
collector (purple) and comparator (brown) in the south strip. The green
specks in the channels are hold and repair buffers. The tile's own
placement, its four lanes in vertical slices above the register file, is in
`runs/tile-route-01.png`.

The specification is `doc/plan.rst`, the ports and beat formats are in
`doc/interface.rst`, and `doc/design_review.rst` lists the review findings
with the test or run that covers each.

## Status

The tile is signed off: `signoff run signoff/gemm_tile.toml` gives SIGNOFF
PASS on its routed GDS (`runs/tile-route-01.rst`). The top is not signed
off. Its first pass reached GDS with the tiles merged, and a whole
`signoff run signoff/gemm_top.toml` was started on it. All other checks had reported when the run was stopped
at the end of the session, but the DRC deck had covered 88 of its 423 windows in 45 minutes, and `rtl` and
the project checks had not reported. `signoff/pending` lists each check
that failed or did not finish, with its figure. The main misses are setup
and hold on the paths into and out of the tiles and 21 router markers at
the tile scan-chain pins. IR drop (0.90%), scan, mutants, coverage and the
bench pass.

The RTL is frozen at commit `db5f380`; `rtl/` has not changed since. Any
later RTL change needs a reason from a report, a review finding or a
failing test. The first such change is known: the top's timing report asks
for registers on the tile scan ports (see What is open).

## Targets and results

Figures come from the runs named, on the commits given in `runs/index.rst`.
Timing is sign-off's unless the run says otherwise. Bench figures are from
`signoff run --only bench` and the tile's whole run.

| Target | Specification | Tile | Top | Run |
|---|---|---|---|---|
| Clock, setup at SS | 1.176 ns (850 MHz) | +90.9 ps func, +5.77 ns shift | -104.7 ps func (48 endpoints), +5.42 ns shift | tile-route-01, top-route-01 |
| Hold at FF | 8 ps uncertainty, 10 ps margin in the flow | +6.9 ps func and shift | -30.5 ps at SS, -28.9 ps at FF, in both modes | tile-route-01, top-route-01 |
| Flat timing | the top with every tile's SPEF, both modes, SS and FF | -- | fails: 3,666 drivers unannotated at the tile boundary; setup -447.8 ps at SS, hold -64.3 ps at FF | top-route-01 |
| Throughput | 256 MACs a cycle | -- | 256 | bench `test=workload` |
| Check time | at most 64 cycles | -- | 53, 56 for 4n + 1 beats | bench |
| Cells | tile 53,200, top's own 39,600 planned | 30,444 synthesized | 46,584 synthesized, within 1.5 times the plan | tile-place-01, top-place-01 |
| Utilization | tile 58% routed | 55.5% | -- (no target) | tile-route-01, top-route-01 |
| Shape | tile square; top 1.1 : 1, channels at most 12 um | 89.10 um square | 475.52 x 432.27 um, channels 11.86 to 11.90 um | `make targets` |
| Routing layers | tile M1 to M6; top M1 to M7, power M8 and M9 | M2 to M6 | M2 to M7, supply to M9 | `make targets` |
| SLVT share | at most 35% of cells | 28.0% | 17.9% of its own cells | `make targets` |
| Register file | at most 30% of tile cell area | 9.1%, loop slack +117.8 ps at SS | -- | `make targets` |
| Operand reach | 4 cycles to the farthest tile | -- | 4 stages to every tile, the farthest 574.5 um from the port | `make targets` |
| Static IR drop | 3% a rail: 0.8% tile, 2.2% top | 0.23% | 0.90% VDD, 0.81% VSS | tile-route-01, top-route-01 |
| DRC, LVS | clean | 0, pass | 21 router markers; DRC deck not finished; LVS 1 of 7 items fails | tile-route-01, top-route-01 |
| Power | at 850 MHz on the workload | 5.62 mW (TT) | not read before the run was stopped | tile-route-01, top-route-01 |
| Coverage | 90% of lines and branches | 99.4%, 99.1% | 99.7%, 98.6% | CI |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 20 of 20 | 27 of 30, 16 of 20 | CI |
| Scan chains | about 2,500 flops at most | 2 x 1,751, shift passes on the final netlist | 6 x about 1,758 of its own; all 38 chains shift on the final netlists | `make scan-shift-tile`, `make scan-shift-top` |

## What is open

- The top's timing. The column operand trunk drives one bit into the four
  tiles of a column from one register, and its nets run around the tiles
  in the channels; the tile scan chains run from the top's pins straight
  through a tile, so in func their ports hold a tile's clock latency
  against the 765 ps budget; and `rst_n` crosses from the middle of the
  south edge to `op_ready` at the west edge. Registers on the tile scan
  ports, a register stage or repeaters on the column trunk over M7, and
  `op_ready` near the south end of the west edge are the next changes.
- The top's clock tree. The tiles' 173 to 208 ps insertion delay puts the
  top's registers 500 to 860 ps down the tree, and hold repair then added
  15,600 buffers. Hold still fails on the scan inputs into the tiles.
- The top's routing. 21 router markers remain where tile scan-chain pins
  on M5 meet the top's M5 VSS straps in the channels between tile rows.
  The straps must stand clear of the chain pins.
- Flat timing. `make flat-timing` runs, but 3,666 drivers stay unannotated
  where the tiles' SPEF meets the top's, so it fails on that alone. Its
  hold inside the tiles at SS (+6.4 ps) agrees with the tile's own run.
- The top's database of this pass was corrected in place before detailed
  routing (tiles moved onto the M5 track pitch, east and west pins redrawn
  along M4). The committed floorplan and pin stages now do both, but the
  top has not been rebuilt from them. Its placement also used the placed
  tile's Liberty views; the tree and everything after it used the routed
  tile's.
- The tile's ECO stage: its first try stopped on a pin beside a new hold
  buffer (DRT-1231); the version that reroutes the cells' neighbours was
  stopped unfinished, since the tile passes without it.
- The top's views for integration (`make handoff`) have not been built.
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
| `make -k signoff` | both levels from synthesis to GDS, `signoff run` at each level, and the project's own checks below (hours, outside CI) |
| `make tile-gds`, `make top-gds` | one level to GDS, one database a stage under `build/flow/` (`tile-place`, `tile-cts`, `tile-route` and so on stop earlier) |
| `make tile-eco` | timing repair on the routed tile's extracted parasitics and a reroute of the touched nets |
| `make tile-abstract`, `make handoff` | the tile's LEF and Liberty at SS, TT and FF for the top; GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff/` |
| `make flat-timing` | the top with every tile's netlist and SPEF in OpenSTA, func and shift at SS and FF |
| `make targets` | the targets that `signoff` does not measure (utilization, shape, channels, pins, layers, SLVT share, register file share and slack, operand reach, clock-path slew) |
| `make scan-shift-tile`, `make scan-shift-top` | a shift through every scan chain of the final netlists in Icarus |
| `make reset-x` | the four-state reset run of the RTL in Icarus |
| `make power-sources` | holds the top's bump table in `signoff/gemm_top.toml` to the grid |
| `make model`, `make cases` | the Murphi model of recovery; `tests/cases/` rewritten from the reference model |

A stage reruns when the content of its inputs changes. The flow's results
depend on the thread count, so runs name theirs (`FLOW_THREADS`, 8 for the
tile). `make ci` takes about an hour on 15 cores.
