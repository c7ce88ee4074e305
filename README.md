# Blairmore-GEMM

Blairmore-GEMM is the checksum-verified FP8 GEMM block of a training
accelerator's backward pass, built on ASAP7 at 850 MHz. It accumulates a
16 x 16 FP32 block of C from FP8 operand beats (E4M3 or E5M2) at 256 MACs a
cycle. Every output column carries an ABFT checksum, so a corrupted
microbatch is found at its end and replayed from the last checkpoint. The
design has two levels: a logic-only tile, `gemm_tile`, that owns a 4 x 4 part
of C, and a top, `gemm_top`, that places 16 tiles and holds the operand
port, the checksum lanes, the comparator and the recompute sequencer.

![Placed top](runs/top-place-02.png)

The placed top (`runs/top-place-02.rst`), one colour a unit: the 16 tiles
(red), the two checksum lanes (blue, orange), the drain collector (purple)
and the comparator (dark brown) in the south strip, the operand port, router
and trunk registers along the west edge. The tile's own placement, with its
four lanes in vertical slices above the register file, is in
`runs/tile-place-01.png`.

The specification is `doc/plan.rst`, the ports and beat formats are in
`doc/interface.rst`, and `doc/design_review.rst` lists the review findings
with the test or run that covers each.

## Targets and results

The design is not signed off. Both levels are synthesized and placed at
full size; neither has a clock tree or routing yet. Figures come from the
runs named, on the commits given in `runs/index.rst`; bench figures are
from `signoff run --only bench` on commit `659aa69`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock at SS, placed (tile) | 1.176 ns, WNS no worse than about -59 ps | +11.3 ps (flow SDC), +101.4 ps (func) | tile-place-01 |
| Clock at SS, placed (top) | as above | +12.1 ps (flow SDC) | top-place-02 |
| Throughput | 256 MACs a cycle | 256 | bench `test=workload` |
| Check time | at most 64 cycles | 53, 56 for 4n + 1 beats | bench |
| Tile cells | planned 53,200 (estimate 26,600) | 30,444 synthesized | tile-place-01 |
| Top's own cells | planned 39,600 (estimate 19,800) | 46,584 synthesized, within 1.5 times the plan | top-place-01 |
| Tile shape and utilization | square, 58% routed | 86.94 um core, 52.2% placed | tile-place-01 |
| Top shape | 1.1 : 1, channels at most 12 um | 475.52 x 432.27 um, 11.88 um | top-place-01 |
| SLVT share | at most 35% of cells | tile 30.3% placed | tile-place-01 |
| Scan chains | about 2,500 flops at most | tile 2 x 1,751, top 6 x about 1,758 | tile-place-01, top-place-01 |
| Operand reach | 4 cycles to the farthest tile | 4 by the RTL's register stages; not yet timed routed | RTL |
| Static IR drop | 3% a rail | not measured | none |
| Register file share | at most 30% of tile cell area | not measured | none |
| Port budgets | op 765 ps, drain 530 ps, status 590 ps | in the SDC; `signoff --early` passes sdc, constrained and exceptions at both levels | CI |
| Mutants | 26 of 30, 14 of 20 in control | tile passes; top 27 of 30 and 16 of 20 | CI, commit `659aa69` |

## What is open

- Clock tree, routing, GDS, extraction and a whole `signoff run` at both
  levels. `signoff/pending` lists every check that cannot pass before that,
  with its reason.
- Mutants that survive at the top and that no test at the ports can reach:
  the comparator's start waiting for the checksum lanes (the lanes always
  finish first), an inverted clock on one operand-buffer clock gate, the tag
  of a column-sum token and the reload of a held chain token (neither is
  visible at the top's ports), and the checksum lane's per-group settings,
  which only differ if a format changed inside a microbatch, which the
  protocol forbids. A case with opposite infinite entries in every column
  sum was added after that run, for the one survivor left that the ports
  can show.
- IR drop, the register file's area share and loop slack, flat timing, the
  scan shift simulation through the top's chains, and the clock-pin slew
  check are not run yet. The scan shift simulation passes through both tile
  chains (`make scan-shift-tile`), and the four-state reset run passes
  (`make reset-x`).
- The tile's views for the top are written from its placed database with
  ideal clocks, so the top's placed timing is an estimate until the routed
  tile's views replace them.

## Building and testing

The tools are those installed on the ASAP7 flow machine: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, Python 3.11, and `signoff`, the sign-off command
that judges every level; only its SIGNOFF PASS signs a level off. `make
model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: model self-checks, cases up to date, both benches and mutant runs through `signoff`, the four-state reset run, the tile through stitching with its constraint checks, the floorplan check, and `signoff --early` at both levels |
| `make cases` | rewrites `tests/cases/` from the reference model |
| `make model` | the Murphi model of recovery and its broken variants (outside CI, under a minute) |
| `make tile-place`, `make top-place` | the physical flow through detailed placement, one database a stage under `build/flow/` |
| `make tile-check`, `make top-check` | the floorplan and scan check on a placed database |
| `make reset-x`, `make scan-shift-tile` | the four-state reset run and the scan shift simulation |

A stage reruns when the content of its inputs changes. `make ci` takes
about an hour on 15 cores, most of it the top's mutant run and the tile's
synthesis and placement.
