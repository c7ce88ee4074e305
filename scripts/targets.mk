# Targets that the sign-off command does not measure

# Each level is checked on its final database with the final stage's SPEF.
# An empty SPEF gives a placement estimate, and TARGETS_PLACED=1 accepts a
# database without signal wires.
TARGETS_TILE_DB   ?= $(TILE)/final.odb
TARGETS_TOP_DB    ?= $(TOP)/final.odb
TARGETS_TILE_SPEF ?= $(if $(filter $(TILE)/final.odb,$(TARGETS_TILE_DB)),$(TILE)/final.spef)
TARGETS_TOP_SPEF  ?= $(if $(filter $(TOP)/final.odb,$(TARGETS_TOP_DB)),$(TOP)/final.spef)
TARGETS_PLACED    ?= 0
TARGETS_DIR       ?= build/targets

# $(1) level, $(2) database, $(3) parasitics
check_targets = cd $(FLOW_ROOT) && mkdir -p $(TARGETS_DIR) && set -o pipefail && \
	TARGETS_DB=$(2) TARGETS_SPEF=$(3) TARGETS_PLACED=$(TARGETS_PLACED) \
	TARGETS_SETTINGS=$(SETTINGS_$(1)) TARGETS_VARS=$(VARS_$(1)) TARGETS_SDC=constraints/$(1).sdc \
	$(OPENROAD) -exit -no_init -threads 2 scripts/check_targets.tcl 2>&1 | tee $(TARGETS_DIR)/$(1).log

.PHONY: targets targets-tile targets-top
targets: targets-tile targets-top

targets-tile: $(TARGETS_TILE_DB) $(VARS_gemm_tile)
	$(call check_targets,gemm_tile,$(TARGETS_TILE_DB),$(TARGETS_TILE_SPEF))

targets-top: $(TARGETS_TOP_DB) $(VARS_gemm_top)
	$(call check_targets,gemm_top,$(TARGETS_TOP_DB),$(TARGETS_TOP_SPEF))
