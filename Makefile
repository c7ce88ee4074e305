# Blairmore-GEMM build and checks
SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff
export TMPDIR ?= /tmp

# A recipe that fails or is stopped leaves no target behind, so that a
# stage whose script ended after writing its database runs again.
.DELETE_ON_ERROR:

.PHONY: all ci model-test cases cases-check bench bench-tile bench-top \
	coverage coverage-tile coverage-top mutants mutants-tile mutants-top early early-tile early-top floorplan-check signoff

all: ci

include flow/flow.mk
include formal/model.mk
include checks/checks.mk
include checks/gatesim.mk
include scripts/targets.mk

include scripts/ir_maps.mk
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

coverage: coverage-tile coverage-top

coverage-tile:
	$(SIGNOFF) run signoff/gemm_tile.toml --only coverage --out build/signoff/gemm_tile.coverage

coverage-top:
	$(SIGNOFF) run signoff/gemm_top.toml --only coverage --out build/signoff/gemm_top.coverage

mutants: mutants-tile mutants-top

SIGNOFF_CORES ?= 6

mutants-tile:
	$(SIGNOFF) run signoff/gemm_tile.toml --only mutants -j $(SIGNOFF_CORES) --out build/signoff/gemm_tile.mutants

mutants-top:
	$(SIGNOFF) run signoff/gemm_top.toml --only mutants -j $(SIGNOFF_CORES) --out build/signoff/gemm_top.mutants

# The README's test command. The flow stages run on the threads that
# flow/flow.mk pins for each (STAGE_THREADS_*).
# CI places the tile only, so the top's early run reads tile views from the
# placed database.
ci: model-test cases-check bench coverage mutants reset-x flow-ci canonical-ci floorplan-check
	$(MAKE) early TILE_VIEW_STAGE=place

# Constraints and taps before routing
early: early-tile early-top

early-tile: $(TILE)/7_stitch.odb
	$(SIGNOFF) run signoff/gemm_tile.toml --early $< --out build/signoff/gemm_tile.early

early-top: $(TOP)/1_synth.v tile-abstract
	$(SIGNOFF) run signoff/gemm_top.toml --early $< --out build/signoff/gemm_top.early

# Flat timing
# The top's netlist with every tile's own netlist and parasitics, one
# session for each mode and corner, against the sign-off SDC.
FLAT_DIR = build/flat_timing
FLAT_RUNS = $(foreach mode,func shift,$(foreach corner,slow fast,$(FLAT_DIR)/$(mode)_$(corner).rpt))
FLAT_HOLD_MARGIN ?= 0
FLAT_TILE_SPEF ?= $(TILE)/final.spef

.PHONY: flat-timing
flat-timing: $(FLAT_RUNS)

$(FLAT_DIR)/%.rpt: $(TOP)/final.odb $(TILE)/final.odb $(VARS_gemm_tile) scripts/flat_timing.tcl scripts/flat_load.tcl \
		scripts/liberty_copies.py
	@mkdir -p $(@D)
	FLOW_VARS=$(VARS_gemm_tile) FLOW_HOME=$(FLOW_HOME) FLAT_LIBRARY_COPIES=$(LIBERTY_COPIES) \
	FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	FLAT_TOP_NETLIST=$(TOP)/final.v FLAT_TOP_SPEF=$(TOP)/final.spef \
	FLAT_TILE_NETLIST=$(TILE)/final.v FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) \
	FLAT_HOLD_MARGIN=$(FLAT_HOLD_MARGIN) FLAT_REPORT=$@.new \
	sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(@:.rpt=.log) 2>&1; \
	status=$$?; grep '^flat-timing\|^FAIL\|^Error' $(@:.rpt=.log); \
	[ $$status -eq 0 ] && grep -q 'PASS$$' $(@:.rpt=.log) && mv $@.new $@

# Sign-off
# 'make -k signoff' builds both levels to GDS from the committed files and
# runs the sign-off command and the project's own checks on them. It takes
# hours, so it runs outside CI.
.PHONY: signoff signoff-tile signoff-top
# The checks read built files without making them (the scan shifts and the
# gate-level run never start the flow), so they run once both levels are
# built and signed off.
SIGNOFF_CHECKS = flat-timing targets reset-x scan-shift-tile scan-shift-top \
	power-sources tile-check top-check gatesim-flat
signoff:
	status=0; \
	$(MAKE) signoff-tile signoff-top || status=1; \
	$(MAKE) $(SIGNOFF_CHECKS) || status=1; \
	exit $$status

signoff-tile: $(TILE)/final.gds $(addprefix $(HANDOFF)/gemm_tile/,$(HANDOFF_VIEWS_gemm_tile))
	$(SIGNOFF) run signoff/gemm_tile.toml -j $(SIGNOFF_CORES)

signoff-top: $(TOP)/final.gds tile-abstract $(addprefix $(HANDOFF)/gemm_top/,$(HANDOFF_VIEWS_gemm_top))
	$(SIGNOFF) run signoff/gemm_top.toml -j $(SIGNOFF_CORES)

# Layout pictures for runs/
# make picture PICTURE_DB=build/flow/gemm_top/final.odb PICTURE_PNG=runs/NAME.png
PICTURE_DB  ?= $(TOP)/final.odb
PICTURE_PNG ?= build/picture.png
.PHONY: picture
picture:
	@mkdir -p build
	LAYOUT_DB=$(PICTURE_DB) LAYOUT_BOXES=build/picture.txt $(OPENROAD) -exit -no_init scripts/layout_boxes.tcl > build/picture.log 2>&1
	klayout -zz -r scripts/layout_picture.py -rd boxes=build/picture.txt -rd png=$(PICTURE_PNG)
