# Blairmore-GEMM build and checks
SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff
export TMPDIR ?= /tmp

.PHONY: all ci model-test cases cases-check bench bench-tile bench-top \
	mutants mutants-tile mutants-top early early-tile early-top floorplan-check signoff

all: ci

include flow/flow.mk
include formal/model.mk
include checks/checks.mk

# Reference model
model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

cases:
	$(PYTHON) model/make_cases.py tests/cases

# The committed cases must be what the generator writes today.
cases-check:
	rm -rf build/cases && mkdir -p build/cases
	$(PYTHON) model/make_cases.py build/cases
	diff -r -q tests/cases build/cases

# Function: each --only run gets a folder of its own, since a run empties it
bench: bench-tile bench-top

bench-tile:
	$(SIGNOFF) run signoff/gemm_tile.toml --only lock,design,bench --out build/signoff/gemm_tile.bench

bench-top:
	$(SIGNOFF) run signoff/gemm_top.toml --only lock,design,bench --out build/signoff/gemm_top.bench

mutants: mutants-tile mutants-top

SIGNOFF_CORES ?= 6

mutants-tile:
	$(SIGNOFF) run signoff/gemm_tile.toml --only mutants -j $(SIGNOFF_CORES) --out build/signoff/gemm_tile.mutants

mutants-top:
	$(SIGNOFF) run signoff/gemm_top.toml --only mutants -j $(SIGNOFF_CORES) --out build/signoff/gemm_top.mutants

# The README's test command. The flow stages run on FLOW_THREADS threads.
ci: model-test cases-check bench mutants reset-x flow-ci floorplan-check early

# Constraints and taps before routing
early: early-tile early-top

early-tile: $(TILE)/7_stitch.odb
	$(SIGNOFF) run signoff/gemm_tile.toml --early $< --out build/signoff/gemm_tile.early

early-top: $(TOP)/1_synth.v tile-abstract
	$(SIGNOFF) run signoff/gemm_top.toml --early $< --out build/signoff/gemm_top.early
