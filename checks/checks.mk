# Reset and scan checks, included by the top Makefile
#
# Each check is seen to fail on a broken copy of its input:
#   make -f checks/checks.mk reset-x RESET_X_DROP=operand_port
#     runs on a copy of rtl/ in which operand_port loses its only reset
#     (skid_valid), so op_ready is unknown after reset.
#   make -f checks/checks.mk scan-shift-tile SCAN_CUT=1000
#     runs on a copy of the tile netlist in which the 1000th scan flop has
#     its SI pin left open, so one chain stops there.
#   make -f checks/checks.mk scan-shift-top SCAN_TOP_DB=DATABASE
#     with a top routed before the scan edge registers (top-route-02) stops
#     at the trace, since no tile chain holds the top's two flops.

SHELL    := /bin/bash
PYTHON   ?= python3
OPENROAD ?= openroad
IVERILOG ?= iverilog
VVP      ?= vvp
FLOW_HOME ?= /opt/orfs/flow

CHECKS_BUILD := build/checks
CELL_MODELS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

.PHONY: checks reset-x scan-shift-tile scan-shift-top

checks: reset-x scan-shift-tile scan-shift-top

# Four-state reset
# Icarus reads rtl/ as it is. The kit's models are needed for the clock
# gate cell, and the INVBUF file holds their primitives.
RESET_X_DROP ?=
RESET_X_DIR  := $(CHECKS_BUILD)/reset_x

reset-x:
	rm -rf $(RESET_X_DIR) && mkdir -p $(RESET_X_DIR)/rtl
	cp rtl/*.sv $(RESET_X_DIR)/rtl/
	@if [ -n "$(RESET_X_DROP)" ]; then \
		file=$(RESET_X_DIR)/rtl/$(RESET_X_DROP).sv; \
		grep -q 'if (!rst_n)' $$file || { echo "reset-x: no reset in $$file"; exit 1; }; \
		sed -i 's/if (!rst_n)/if (1'"'"'b0)/' $$file; \
		echo "reset-x: resets of $(RESET_X_DROP) removed in the copy"; \
	fi
	$(IVERILOG) -g2012 -o $(RESET_X_DIR)/reset_x.vvp -s reset_x_tb checks/reset_x_tb.sv \
		$(RESET_X_DIR)/rtl/*.sv \
		$(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
		$(CELL_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
		> $(RESET_X_DIR)/compile.log 2>&1 || { grep -v sorry $(RESET_X_DIR)/compile.log | tail -20; exit 1; }
	cd $(RESET_X_DIR) && $(VVP) -n reset_x.vvp > run.log 2>&1; status=$$?; cat run.log; \
		[ $$status -eq 0 ] && grep -q '^reset-x: PASS' run.log

# Scan shift
# $(1) level, $(2) its database, $(3) the tile database for a level that
# places tiles (empty for the tile), $(4) scan flop to cut (empty for none),
# $(5) the level's flops on each chain through a tile (empty for the tile)
SCAN_TIMEOUT ?= 4h

# Flops that the scan swap leaves plain, from the level's settings. On a
# tile chain at the top they are shift stages through their D pins.
scan_plain = $(shell sed -n 's/^set scan(keep_plain) *{\(.*\)}.*/\1/p' flow/gemm_$(1)_settings.tcl)

define scan_shift
scan-shift-$(1): SCAN_DIR := $(CHECKS_BUILD)/scan_$(1)
scan-shift-$(1):
	@for db in $(2) $(3); do \
		[ -f $$$$db ] || { echo "scan-shift-$(1): no database $$$$db"; exit 1; }; \
	done
	rm -rf $$(SCAN_DIR) && mkdir -p $$(SCAN_DIR)
	CHECK_DB=$(2) CHECK_NETLIST=$$(SCAN_DIR)/gemm_$(1).v $(OPENROAD) -exit -no_init checks/write_netlist.tcl \
		> $$(SCAN_DIR)/netlist_$(1).log 2>&1 || { tail -20 $$(SCAN_DIR)/netlist_$(1).log; exit 1; }
	$(if $(3),CHECK_DB=$(3) CHECK_NETLIST=$$(SCAN_DIR)/gemm_tile.v $(OPENROAD) -exit -no_init checks/write_netlist.tcl \
		> $$(SCAN_DIR)/netlist_tile.log 2>&1 || { tail -20 $$(SCAN_DIR)/netlist_tile.log; exit 1; })
	@grep -h WARNING $$(SCAN_DIR)/netlist_*.log || true
	$(if $(4),$(PYTHON) checks/scan_chains.py --kit $(CELL_MODELS) cut --flop $(4) \
		$$(SCAN_DIR)/gemm_$(1).v $$(SCAN_DIR)/cut.v && mv $$(SCAN_DIR)/cut.v $$(SCAN_DIR)/gemm_$(1).v)
	$(PYTHON) checks/scan_chains.py --kit $(CELL_MODELS) trace --top gemm_$(1) \
		$(foreach pattern,$(call scan_plain,$(1)),--plain '$(pattern)') $(if $(5),--edge-flops $(5)) \
		--folder $$(SCAN_DIR) $$(SCAN_DIR)/gemm_*.v
	$(PYTHON) checks/scan_chains.py --kit $(CELL_MODELS) models \
		--output $$(SCAN_DIR)/cells.v $$(SCAN_DIR)/gemm_*.v
	$(IVERILOG) -g2012 -o $$(SCAN_DIR)/scan_shift.vvp -s scan_shift_tb \
		-P scan_shift_tb.CHAINS=$$$$(wc -l < $$(SCAN_DIR)/chains.mem) checks/scan_shift_tb.sv \
		$$(SCAN_DIR)/scan_shift_dut.sv $$(SCAN_DIR)/gemm_*.v $$(SCAN_DIR)/cells.v \
		> $$(SCAN_DIR)/compile.log 2>&1 || { tail -20 $$(SCAN_DIR)/compile.log; exit 1; }
	cd $$(SCAN_DIR) && timeout $(SCAN_TIMEOUT) $(VVP) -n scan_shift.vvp > run.log 2>&1; status=$$$$?; \
		cat run.log; [ $$$$status -eq 0 ] && grep -q '^scan-shift: PASS' run.log
endef

SCAN_TILE_DB ?= build/flow/gemm_tile/final.odb
SCAN_TOP_DB  ?= build/flow/gemm_top/final.odb
# The tiles in the top are simulated from the database that gave the top its
# tile views.
SCAN_TOP_TILE_DB ?= $(or $(TILE_VIEW_SOURCE),$(SCAN_TILE_DB))
SCAN_CUT ?=

# Each tile chain passes a plain register at the top's edge on either end.
$(eval $(call scan_shift,tile,$(SCAN_TILE_DB),,$(SCAN_CUT)))
$(eval $(call scan_shift,top,$(SCAN_TOP_DB),$(SCAN_TOP_TILE_DB),$(SCAN_CUT),2))
