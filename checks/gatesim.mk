# Gate-level run of the whole block, included by the top Makefile
#
# The top's final netlist, with the tile's final netlist in all 16 places,
# runs every run of the top testbench in Verilator from several start states.
# It is seen to fail on a tile netlist in which one XOR gate of lane 0's
# adder is turned into an XNOR:
#   sed '0,/^ XOR2x2_ASAP7_75t_R \(\\g_lane\[0\]\.u_lane\/u_add\/\)/s// XNOR2x2_ASAP7_75t_R \1/' \
#     build/flow/gemm_tile/final.v > build/tile_xnor.v
#   make gatesim-flat GATESIM_TILE_NETLIST=build/tile_xnor.v GATESIM_DIR=build/gatesim/xnor

SHELL     := /bin/bash
PYTHON    ?= python3
VERILATOR ?= verilator
FLOW_HOME ?= /opt/orfs/flow

GATESIM_TOP_NETLIST  ?= build/flow/gemm_top/final.v
GATESIM_TILE_NETLIST ?= build/flow/gemm_tile/final.v
GATESIM_TB  ?= tb/gemm_top_tb.sv
GATESIM_DIR ?= build/gatesim/flat

# Runs
# Each run is one thread, and GATESIM_JOBS of them go at once. A start is
# zeros, ones or randomN, N being Verilator's seed. GATESIM_RUNS picks runs
# of the bench by name (test=workload), and is empty for all of them.
# GATESIM_PLUSARGS go to every run (+tile_netlist turns off the bench's check
# that the RTL tiles tie their scan outputs low), and GATESIM_TIMEOUT is in
# seconds a run.
GATESIM_JOBS     ?= 3
GATESIM_STARTS   ?= zeros ones random1 random2 random3
GATESIM_RUNS     ?=
GATESIM_PLUSARGS ?= +tile_netlist
GATESIM_TIMEOUT  ?= 1800

GATESIM_NETLIST := $(GATESIM_DIR)/netlist
GATESIM_BENCH   := $(GATESIM_DIR)/obj/bench

.PHONY: gatesim-flat FORCE

gatesim-flat: $(GATESIM_BENCH)
	$(PYTHON) checks/gatesim_runs.py --binary $(GATESIM_BENCH) --folder $(GATESIM_DIR)/runs \
		--starts "$(GATESIM_STARTS)" --runs "$(GATESIM_RUNS)" --plusargs "$(GATESIM_PLUSARGS)" \
		--jobs $(GATESIM_JOBS) --timeout $(GATESIM_TIMEOUT) | tee $(GATESIM_DIR)/summary.txt; \
	exit $${PIPESTATUS[0]}

# Netlists
# The netlists are named by variables and not made prerequisites, so that
# this target never starts the flow. Each copy is replaced only when its
# content changes.
$(GATESIM_NETLIST)/stamp: FORCE
	@for netlist in $(GATESIM_TOP_NETLIST) $(GATESIM_TILE_NETLIST); do \
		[ -f $$netlist ] || { echo "gatesim-flat: no netlist $$netlist"; exit 1; }; \
	done
	rm -rf $(GATESIM_NETLIST).new && mkdir -p $(GATESIM_NETLIST).new $(GATESIM_NETLIST)
	$(PYTHON) checks/gate_netlist.py --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell \
		--folder $(GATESIM_NETLIST).new --top $(GATESIM_TOP_NETLIST) --tile $(GATESIM_TILE_NETLIST)
	@changed=0; \
	for file in gemm_top.v gemm_tile.v cells.v; do \
		cmp -s $(GATESIM_NETLIST).new/$$file $(GATESIM_NETLIST)/$$file || { mv $(GATESIM_NETLIST).new/$$file $(GATESIM_NETLIST)/; changed=1; }; \
	done; \
	rm -rf $(GATESIM_NETLIST).new; \
	[ $$changed -eq 0 ] && [ -f $@ ] || touch $@

# Model
# The model has two states, and every flop and latch starts in the state
# that a run's +verilator+rand+reset asks for. Verilator's DFG optimizer is
# left off because it made the build about two minutes longer.
$(GATESIM_BENCH): $(GATESIM_NETLIST)/stamp $(GATESIM_TB) checks/gatesim.vlt checks/gatesim.mk
	rm -rf $(@D)
	@TIMEFORMAT='gatesim-flat: verilated in %0R s'; time $(VERILATOR) --cc --exe --main --timing \
		--hierarchical -fno-dfg --timescale 1ns/1ps --x-initial unique --x-assign unique \
		-Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN \
		--top-module gemm_top_tb --prefix Vbench -o bench --Mdir $(@D) \
		--output-split 20000 --output-split-cfuncs 2000 \
		checks/gatesim.vlt $(GATESIM_NETLIST)/cells.v $(GATESIM_NETLIST)/gemm_tile.v \
		$(GATESIM_NETLIST)/gemm_top.v $(GATESIM_TB) \
		> $(GATESIM_DIR)/verilate.log 2>&1 || { grep -m 20 '%Error' $(GATESIM_DIR)/verilate.log || tail -20 $(GATESIM_DIR)/verilate.log; exit 1; }
	@TIMEFORMAT='gatesim-flat: compiled in %0R s'; time $(MAKE) -s -C $(@D) -f Vbench.mk -j $(GATESIM_JOBS) \
		OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1 \
		> $(GATESIM_DIR)/compile.log 2>&1 || { tail -20 $(GATESIM_DIR)/compile.log; exit 1; }

FORCE:
