# Blairmore-GEMM

Blairmore-GEMM is the checksum-verified FP8 GEMM block of a training
accelerator's backward pass, built on ASAP7 at 850 MHz. It accumulates a
16 x 16 FP32 block of C from FP8 operand beats (E4M3 or E5M2) at 256 MACs a
cycle. Every output column carries an ABFT checksum, so a corrupted
microbatch is found at its end and replayed from the last checkpoint. The
design has two levels: a logic-only tile, `gemm_tile`, that owns a 4 x 4 part
of C, and a top, `gemm_top`, that places 16 tiles and holds the operand
port, the checksum lanes, the comparator and the recompute sequencer.

LAYOUT_PICTURE

The specification is in `doc/plan.rst` and the ports and beat formats in
`doc/interface.rst`. `doc/design_review.rst` lists the review findings and
the test or run that covers each.

## Targets and results

RESULTS_TABLE

## Status

STATUS_TEXT

## Building and testing

The tools are those installed on the ASAP7 flow machine: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, Python 3.11, and the sign-off command `signoff`,
which is the project's sign-off and judges every level. `make model` also
needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: model self-checks, cases up to date, both benches and mutants through `signoff`, the tile through global placement with its constraint checks, `signoff --early` on both levels, and the floorplan check |
| `make cases` | rewrites `tests/cases/` from the reference model |
| `make model` | the Murphi model of recovery and its broken variants (outside CI) |
| `make tile-place`, `make top-place` | the physical flow through detailed placement, one database a stage |
| `make reset-x`, `make scan-shift-tile` | the four-state reset run and the scan shift simulation |

Each stage writes its database under `build/`, and a stage reruns when the
content of its inputs changes.
