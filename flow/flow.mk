# Physical flow of gemm_tile and gemm_top, included by the top Makefile

FLOW_HOME    ?= /opt/orfs/flow
FLOW_BUILD   ?= build/flow
FLOW_THREADS ?= 4
# Threads of each OpenROAD stage. Placement, the tree, repair and routing
# give other results on other thread counts, so each stage is pinned: the
# tile's stages and the top's up to detailed placement at 8, the top's
# tree, global route, hold mend and ECO repairs at 1, its detailed route,
# the ECO's extraction and route, and the route mend at 12, its flat mend
# at 4. FLOW_THREADS serves synthesis, the views and the checks.
# The top's stages that insert repair cells after the tree run on one
# thread, because at 8 the tree stage did not repeat: two runs from one
# placed database, side by side, put eight of its 5,206 repair cells in each
# other's instance slots, and the detailed route differs from there
# (runs/top-cts-repeat-01.rst). On one thread the tree stage still puts
# nets in other places of the net table from run to run
# (runs/top-cts-repeat-02.rst), so those stages' databases are also rebuilt
# in an order that follows their content (CANONICAL_STAGES_gemm_top below).
STAGE_THREADS_gemm_tile                ?= 8
STAGE_THREADS_gemm_top                 ?= 8
STAGE_THREADS_gemm_top_cts             ?= 1
STAGE_THREADS_gemm_top_global_route    ?= 1
STAGE_THREADS_gemm_top_hold_mend       ?= 1
STAGE_THREADS_gemm_top_detail_route    ?= 12
STAGE_THREADS_gemm_top_eco             ?= 1
STAGE_THREADS_gemm_top_eco_route       ?= 12
STAGE_THREADS_gemm_top_route_mend      ?= 12
STAGE_THREADS_gemm_top_flat_mend       ?= 4
# $(1) level, $(2) stage
stage_threads = $(or $(STAGE_THREADS_$(1)_$(2)),$(STAGE_THREADS_$(1)))
OPENROAD     ?= openroad
FLOW_ROOT    := $(abspath .)
RTL_DIR      ?= rtl

# The platform sets DONT_USE_CELLS with '=', so only the command line wins.
# DFFHQx4 has no scan twin, so the flops must map to DFFHQN.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ORFS, for synthesis and the platform's variables
# $(1) level
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1).mk \
	WORK_HOME=$(FLOW_ROOT)/$(FLOW_BUILD)/orfs \
	NUM_CORES=$(FLOW_THREADS) \
	RTL_DIR=$(abspath $(RTL_DIR)) \
	TILE_VIEWS=$(FLOW_ROOT)/$(TILE_VIEWS) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'
orfs_results = $(FLOW_BUILD)/orfs/results/asap7/$(1)/base
orfs_objects = $(FLOW_BUILD)/orfs/objects/asap7/$(1)/base

# Content stamps
# A stamp is rewritten only when the hash of what it covers changes, so a
# stage reruns on an edit and not on a touched date. Whole-line comments and
# blank lines don't count. $(1) stamp, $(2) files, $(3) settings arrays
# whose lines count, $(4) settings file.
paren := (
define content_stamp
$(1): FORCE
	@mkdir -p $$(@D)
	@{ for file in $(2); do echo $$$$file; grep -v -x -E '[[:space:]]*(#.*)?' $$$$file; done; \
		$(if $(3),grep -E '^set +($(3))[$(paren)]' $(4);) } | md5sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# One OpenROAD stage
# $(1) level, $(2) stage, $(3) script, $(4) input, $(5) output,
# $(6) settings arrays that the stage reads, $(7) other scripts that it sources
define flow_stage
$(call content_stamp,$(FLOW_BUILD)/$(1)/stamps/$(2),flow/common.tcl flow/$(3) $(7) $(SDC_$(1)),$(6),$(SETTINGS_$(1)))

$(5): $(4) $(FLOW_BUILD)/$(1)/stamps/$(2) $(VARS_$(1))
	@echo "== $(1) $(2)"
	cd $(FLOW_ROOT) && \
	FLOW_HOME=$(FLOW_HOME) FLOW_VARS=$(VARS_$(1)) FLOW_SETTINGS=$(SETTINGS_$(1)) \
	FLOW_SDC=$(FLOW_SDC_$(1)) FLOW_IN=$(4) FLOW_OUT=$(5) DESIGN_NAME=$(1) \
	FLOW_ROUTE_THREADS=$(call stage_threads,$(1),$(2)_route) \
	$(OPENROAD) -exit -no_init -threads $(call stage_threads,$(1),$(2)) flow/$(3) \
	> $(5:.odb=.log) 2>&1 || { tail -20 $(5:.odb=.log); exit 1; }
	$(if $(filter $(2),$(CANONICAL_STAGES_$(1))),$(call canonical_run,$(1),$(5)) \
	> $(5:.odb=_canonical.log) 2>&1 || { tail -20 $(5:.odb=_canonical.log); exit 1; })
endef

# Rebuild a database in place in an order that follows its content
# $(1) level, $(2) database
canonical_run = cd $(FLOW_ROOT) && \
	FLOW_HOME=$(FLOW_HOME) FLOW_VARS=$(VARS_$(1)) FLOW_SETTINGS=$(SETTINGS_$(1)) \
	FLOW_SDC=$(FLOW_SDC_$(1)) FLOW_IN=$(2) FLOW_OUT=$(2) DESIGN_NAME=$(1) CANONICAL_DB=$(2) \
	$(OPENROAD) -exit -no_init -threads 1 flow/canonical.tcl

# Stages whose database is rebuilt from its DEF, in an order that follows
# its content (flow/canonical.tcl), so that the detailed route reads the
# same database from run to run. The top's ECO does the same before each of
# its routes.
CANONICAL_STAGES_gemm_top = cts global_route hold_mend

# Levels
TILE = $(FLOW_BUILD)/gemm_tile
TOP  = $(FLOW_BUILD)/gemm_top
TILE_VIEWS = $(TILE)/views
SETTINGS_gemm_tile = flow/gemm_tile_settings.tcl
SETTINGS_gemm_top  = flow/gemm_top_settings.tcl
FLOW_SDC_gemm_tile = constraints/flow_gemm_tile.sdc
FLOW_SDC_gemm_top  = constraints/flow_gemm_top.sdc
SDC_gemm_tile = constraints/flow_gemm_tile.sdc constraints/gemm_tile.sdc
SDC_gemm_top  = constraints/flow_gemm_top.sdc constraints/gemm_top.sdc
VARS_gemm_tile = $(call orfs_objects,gemm_tile)/vars.tcl
VARS_gemm_top  = $(call orfs_objects,gemm_top)/vars.tcl
RTL_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))

# Synthesis and platform variables
# Any level may read any RTL file, so a file edit first reruns ORFS's
# canonical read of the level's RTL (seconds), and synthesis reruns only
# when that changed or the configuration did. ORFS itself decides by dates
# and does not see its configuration change, so its results are cleared.
# $(1) level
define flow_synthesis
$(call content_stamp,$(FLOW_BUILD)/$(1)/stamps/rtl_files,$(RTL_FILES))
$(call content_stamp,$(FLOW_BUILD)/$(1)/stamps/config,flow/$(1).mk $(wildcard flow/synth_$(subst gemm_,,$(1))_*.tcl))

$(FLOW_BUILD)/$(1)/stamps/rtl: $(FLOW_BUILD)/$(1)/stamps/rtl_files $(FLOW_BUILD)/$(1)/stamps/config FORCE
	@if [ ! -f $$@.checked ] || [ $(FLOW_BUILD)/$(1)/stamps/rtl_files -nt $$@.checked ] \
		|| [ $(FLOW_BUILD)/$(1)/stamps/config -nt $$@.checked ]; then \
		$(call orfs,$(1)) do-yosys-canonicalize > $(FLOW_BUILD)/$(1)/canonicalize.log 2>&1 \
			|| { tail -20 $(FLOW_BUILD)/$(1)/canonicalize.log; exit 1; }; \
		md5sum < $(call orfs_results,$(1))/1_1_yosys_canonicalize.rtlil > $$@.new; \
		if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi; \
		touch $$@.checked; \
	fi

$(VARS_$(1)): $(FLOW_BUILD)/$(1)/stamps/config
	$(call orfs,$(1)) vars > /dev/null

$(FLOW_BUILD)/$(1)/1_synth.v: $(FLOW_BUILD)/$(1)/stamps/rtl $(FLOW_BUILD)/$(1)/stamps/config
	@echo "== $(1) synthesis"
	$(call orfs,$(1)) clean_synth > /dev/null
	$(call orfs,$(1)) $(FLOW_ROOT)/$(call orfs_results,$(1))/1_2_yosys.v > $(FLOW_BUILD)/$(1)/synth.log 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/$(1)/synth.log; exit 1; }
	cp $(call orfs_results,$(1))/1_2_yosys.v $$@
	cp $(FLOW_BUILD)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(FLOW_BUILD)/$(1)/synth_stat.txt
endef

$(eval $(call flow_synthesis,gemm_tile))
$(eval $(call flow_synthesis,gemm_top))

# Tile stages
$(eval $(call flow_stage,gemm_tile,floorplan,floorplan_tile.tcl,$(TILE)/1_synth.v,$(TILE)/2_floorplan.odb,floorplan))
$(eval $(call flow_stage,gemm_tile,scan,scan_swap.tcl,$(TILE)/2_floorplan.odb,$(TILE)/3_scan.odb,scan))
$(eval $(call flow_stage,gemm_tile,pins,pins_tile.tcl,$(TILE)/3_scan.odb,$(TILE)/4_pins.odb,floorplan|pins))
$(eval $(call flow_stage,gemm_tile,pdn,pdn_tile.tcl,$(TILE)/4_pins.odb,$(TILE)/5_pdn.odb,pdn))
$(eval $(call flow_stage,gemm_tile,global_place,global_place.tcl,$(TILE)/5_pdn.odb,$(TILE)/6_global_place.odb,routing|place))
$(eval $(call flow_stage,gemm_tile,stitch,scan_stitch.tcl,$(TILE)/6_global_place.odb,$(TILE)/7_stitch.odb,scan))
$(eval $(call flow_stage,gemm_tile,repair,repair.tcl,$(TILE)/7_stitch.odb,$(TILE)/8_repair.odb,routing|repair))
$(eval $(call flow_stage,gemm_tile,detail_place,detail_place.tcl,$(TILE)/8_repair.odb,$(TILE)/9_place.odb,))
$(eval $(call flow_stage,gemm_tile,cts,cts.tcl,$(TILE)/9_place.odb,$(TILE)/10_cts.odb,routing|route|repair|cts,flow/clock_tree.tcl flow/scan_restitch.tcl))
$(eval $(call flow_stage,gemm_tile,global_route,global_route.tcl,$(TILE)/10_cts.odb,$(TILE)/11_global_route.odb,routing|route|repair|cts))
$(eval $(call flow_stage,gemm_tile,detail_route,detail_route.tcl,$(TILE)/11_global_route.odb,$(TILE)/12_route.odb,routing|route))
$(eval $(call flow_stage,gemm_tile,eco,eco.tcl,$(TILE)/12_route.odb,$(TILE)/13_eco.odb,routing|route|repair|eco,flow/extract.tcl flow/eco_route.tcl flow/unrouted.tcl flow/canonical.tcl))
# The tile's final stage reads its detailed route unless TILE_FINAL_FROM
# names the ECO (TILE_FINAL_FROM=13_eco), so make tile-eco runs on demand.
TILE_FINAL_FROM ?= 12_route
$(eval $(call flow_stage,gemm_tile,final,final.tcl,$(TILE)/$(TILE_FINAL_FROM).odb,$(TILE)/final.odb,))

# Top stages
# The top floorplans from the tile's views, so a new tile view reruns it.
$(eval $(call flow_stage,gemm_top,floorplan,floorplan_top.tcl,$(TOP)/1_synth.v,$(TOP)/2_floorplan.odb,floorplan))
$(eval $(call flow_stage,gemm_top,scan,scan_swap.tcl,$(TOP)/2_floorplan.odb,$(TOP)/3_scan.odb,scan))
$(eval $(call flow_stage,gemm_top,pins,pins_top.tcl,$(TOP)/3_scan.odb,$(TOP)/4_pins.odb,pins|scan))
$(eval $(call flow_stage,gemm_top,pdn,pdn_top.tcl,$(TOP)/4_pins.odb,$(TOP)/5_pdn.odb,pdn))
$(eval $(call flow_stage,gemm_top,global_place,global_place.tcl,$(TOP)/5_pdn.odb,$(TOP)/6_global_place.odb,routing|place))
$(eval $(call flow_stage,gemm_top,stitch,scan_stitch.tcl,$(TOP)/6_global_place.odb,$(TOP)/7_stitch.odb,scan))
$(eval $(call flow_stage,gemm_top,repair,repair.tcl,$(TOP)/7_stitch.odb,$(TOP)/8_repair.odb,routing|repair))
$(eval $(call flow_stage,gemm_top,detail_place,detail_place.tcl,$(TOP)/8_repair.odb,$(TOP)/9_place.odb,))
$(eval $(call flow_stage,gemm_top,cts,cts.tcl,$(TOP)/9_place.odb,$(TOP)/10_cts.odb,routing|route|repair|cts,flow/clock_tree.tcl flow/scan_restitch.tcl flow/canonical.tcl))
$(eval $(call flow_stage,gemm_top,global_route,global_route.tcl,$(TOP)/10_cts.odb,$(TOP)/11_global_route.odb,routing|route|repair|cts,flow/canonical.tcl))
$(eval $(call flow_stage,gemm_top,hold_mend,hold_mend.tcl,$(TOP)/11_global_route.odb,$(TOP)/11_hold_mend.odb,routing|route|cts|hold_mend,flow/canonical.tcl))
$(eval $(call flow_stage,gemm_top,detail_route,detail_route.tcl,$(TOP)/11_hold_mend.odb,$(TOP)/12_route.odb,routing|route))
$(eval $(call flow_stage,gemm_top,eco,eco.tcl,$(TOP)/12_route.odb,$(TOP)/13_eco.odb,routing|route|repair|eco|cts,flow/extract.tcl flow/eco_route.tcl flow/eco_clock.tcl flow/clock_tree.tcl flow/unrouted.tcl flow/canonical.tcl))
# The top's ECO is part of its build: it sets the tiles' lead and the late
# port registers' leaves on the routed parasitics (flow/eco_clock.tcl), which
# the tree stage can only estimate from placement. The route mend then routes
# again the nets on which the ECO's detailed route left violations.
$(eval $(call flow_stage,gemm_top,route_mend,route_mend.tcl,$(TOP)/13_eco.odb,$(TOP)/14_route_mend.odb,routing|route|mend,flow/unrouted.tcl flow/route_mend_route.tcl))
# The flat mend then swaps top-level cells' threshold voltage where flat
# timing, with every tile's own netlist and parasitics, misses what sign-off
# through the tiles' views meets (flow/flat_mend.tcl, scripts/flat_mend.tcl).
# Rounds, each in sessions of one corner and mode: hold at FF, setup at SS
# on the hold round's swaps, then both at both corners on all swaps.
FLAT_MEND = $(TOP)/flat_mend
flat_mend_setting = $(shell sed -n 's/^set flat_mend($(1)) *\([^ ;]*\).*/\1/p' $(SETTINGS_gemm_top))
$(eval $(call content_stamp,$(TOP)/stamps/flat_mend,flow/common.tcl flow/flat_mend.tcl scripts/flat_mend.tcl scripts/flat_load.tcl scripts/liberty_copies.py constraints/gemm_top.sdc,flat_mend,$(SETTINGS_gemm_top)))
# Flat sessions read the flop libraries from copies whose clock gates pass
# the clock in shift mode (scripts/liberty_copies.py).
LIBERTY_COPIES = $(FLOW_BUILD)/liberty
flat_mend_sta = FLOW_VARS=$(VARS_gemm_tile) FLOW_HOME=$(FLOW_HOME) FLAT_LIBRARY_COPIES=$(LIBERTY_COPIES) \
	FLAT_TOP_NETLIST=$(FLAT_MEND)/routed.v FLAT_TOP_SPEF=$(FLAT_MEND)/routed.spef \
	FLAT_TILE_NETLIST=$(TILE)/final.v FLAT_TILE_SPEF=$(TILE)/final.spef
# $(1) round, $(2) kind, $(3) mode, $(4) corner, $(5) margin, $(6) swaps in
flat_mend_round = ( $(flat_mend_sta) FLAT_MODE=$(3) FLAT_CORNER=$(4) FLAT_MEND_KIND=$(2) \
	FLAT_MEND_MARGIN=$(5) FLAT_MEND_IN='$(6)' FLAT_MEND_OUT=$(FLAT_MEND)/$(1)_$(3)_$(4).swaps \
	sta -no_init -no_splash -exit scripts/flat_mend.tcl > $(FLAT_MEND)/$(1)_$(3)_$(4).log 2>&1; \
	status=$$?; grep '^flat-mend\|^FAIL\|^Error' $(FLAT_MEND)/$(1)_$(3)_$(4).log; exit $$status )
$(TOP)/15_flat_mend.odb: $(TOP)/14_route_mend.odb $(TOP)/stamps/flat_mend $(VARS_gemm_top) \
		$(TILE)/final.v $(TILE)/final.spef $(VARS_gemm_tile)
	@echo "== gemm_top flat_mend"
	@rm -rf $(FLAT_MEND) && mkdir -p $(FLAT_MEND)
	FLOW_HOME=$(FLOW_HOME) FLOW_VARS=$(VARS_gemm_top) FLOW_SETTINGS=$(SETTINGS_gemm_top) \
	FLOW_SDC=$(FLOW_SDC_gemm_top) FLOW_IN=$< FLOW_OUT=$@ DESIGN_NAME=gemm_top FLAT_MEND_STEP=prepare \
	FLAT_MEND_NETLIST=$(FLAT_MEND)/routed.v FLAT_MEND_SPEF=$(FLAT_MEND)/routed.spef \
	$(OPENROAD) -exit -no_init -threads $(call stage_threads,gemm_top,flat_mend) flow/flat_mend.tcl > $(FLAT_MEND)/prepare.log 2>&1
	status=0; \
	$(call flat_mend_round,1,hold,func,fast,$(call flat_mend_setting,hold_margin),) & one=$$!; \
	$(call flat_mend_round,1,hold,shift,fast,$(call flat_mend_setting,hold_margin),) & two=$$!; \
	wait $$one || status=1; wait $$two || status=1; exit $$status
	status=0; \
	$(call flat_mend_round,2,setup,func,slow,$(call flat_mend_setting,setup_margin),$(FLAT_MEND)/1_func_fast.swaps $(FLAT_MEND)/1_shift_fast.swaps) & one=$$!; \
	$(call flat_mend_round,2,setup,shift,slow,$(call flat_mend_setting,setup_margin),$(FLAT_MEND)/1_func_fast.swaps $(FLAT_MEND)/1_shift_fast.swaps) & two=$$!; \
	wait $$one || status=1; wait $$two || status=1; exit $$status
	status=0; pids=; \
	$(foreach mode,func shift,$(foreach corner,fast slow,$(call flat_mend_round,3,check,$(mode),$(corner),$(call flat_mend_setting,$(if $(filter fast,$(corner)),hold,setup)_margin),$(FLAT_MEND)/2_func_slow.swaps $(FLAT_MEND)/2_shift_slow.swaps) & pids="$$pids $$!"; )) \
	for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	grep -v '^#' $(FLAT_MEND)/3_func_fast.swaps > $(FLAT_MEND)/swaps.txt
	for run in func_slow shift_fast shift_slow; do \
		grep -v '^#' $(FLAT_MEND)/3_$$run.swaps | cmp -s - $(FLAT_MEND)/swaps.txt || \
		{ echo "flat mend: round 3 $$run read other swaps"; exit 1; }; done
	FLOW_HOME=$(FLOW_HOME) FLOW_VARS=$(VARS_gemm_top) FLOW_SETTINGS=$(SETTINGS_gemm_top) \
	FLOW_SDC=$(FLOW_SDC_gemm_top) FLOW_IN=$< FLOW_OUT=$@ DESIGN_NAME=gemm_top FLAT_MEND_STEP=apply \
	FLAT_MEND_SWAPS=$(FLAT_MEND)/swaps.txt FLAT_MEND_SPEF=$(FLAT_MEND)/routed.spef \
	$(OPENROAD) -exit -no_init -threads $(call stage_threads,gemm_top,flat_mend) flow/flat_mend.tcl > $(@:.odb=.log) 2>&1 || \
		{ tail -20 $(@:.odb=.log); exit 1; }
	@grep '^flat mend' $(@:.odb=.log)
TOP_FINAL_FROM ?= 15_flat_mend
$(eval $(call flow_stage,gemm_top,final,final.tcl,$(TOP)/$(TOP_FINAL_FROM).odb,$(TOP)/final.odb,))

# The final stage writes the netlist, SPEF and DEF beside the database.
$(TILE)/final.v $(TILE)/final.spef $(TILE)/final.def: $(TILE)/final.odb
	@test -f $@
$(TOP)/final.v $(TOP)/final.spef $(TOP)/final.def: $(TOP)/final.odb
	@test -f $@

$(TOP)/2_floorplan.odb: $(TILE_VIEWS)/gemm_tile.lef $(TILE_VIEWS)/gemm_tile_slow.lib $(TILE_VIEWS)/gemm_tile_fast.lib

.PHONY: top-synth top-floorplan top-scan top-pins top-pdn top-global-place \
	top-stitch top-repair top-place top-cts top-global-route top-hold-mend top-route top-eco top-route-mend top-flat-mend top-final
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-scan: $(TOP)/3_scan.odb
top-pins: $(TOP)/4_pins.odb
top-pdn: $(TOP)/5_pdn.odb
top-global-place: $(TOP)/6_global_place.odb
top-stitch: $(TOP)/7_stitch.odb
top-repair: $(TOP)/8_repair.odb
top-place: $(TOP)/9_place.odb
top-cts: $(TOP)/10_cts.odb
top-global-route: $(TOP)/11_global_route.odb
top-hold-mend: $(TOP)/11_hold_mend.odb
top-route: $(TOP)/12_route.odb
top-eco: $(TOP)/13_eco.odb
top-route-mend: $(TOP)/14_route_mend.odb
top-flat-mend: $(TOP)/15_flat_mend.odb
top-final: $(TOP)/final.odb

# GDS
# KLayout streams the final DEF with the kit's cells, and at the top with
# the routed tile's GDS, through ORFS's own merge step. Its one warning, that
# the DEF's 1000 units a micron differ from the reader's, is expected: the platform's
# KLayout technology works in 4000 units a micron.
# $(1) level
define flow_gds
$(FLOW_BUILD)/$(1)/final.gds: $(FLOW_BUILD)/$(1)/final.odb $(VARS_$(1))
	@echo "== $(1) gds"
	mkdir -p $(call orfs_results,$(1))
	cp $(FLOW_BUILD)/$(1)/final.def $(call orfs_results,$(1))/6_final.def
	$(call orfs,$(1)) do-klayout_tech do-klayout do-gds-merged \
		GDS_MERGED_FILE=$(FLOW_ROOT)/$$@ $(GDS_EXTRA_$(1)) > $(FLOW_BUILD)/$(1)/gds.log 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/$(1)/gds.log; exit 1; }
	@grep -q 'All LEF cells have matching GDS/OAS cells' $(FLOW_BUILD)/$(1)/gds.log
	@! grep -i -E '^\[?error' $(FLOW_BUILD)/$(1)/gds.log
endef

GDS_EXTRA_gemm_top = ADDITIONAL_GDS=$(FLOW_ROOT)/$(TILE)/final.gds
$(eval $(call flow_gds,gemm_tile))
$(eval $(call flow_gds,gemm_top))
$(TOP)/final.gds: $(TILE)/final.gds

.PHONY: tile-gds top-gds
tile-gds: $(TILE)/final.gds
top-gds: $(TOP)/final.gds

# Tile views for the top, one corner a session
# They come from the routed tile with its extracted parasitics. CI, which
# places the tile only, takes them from the placed database with
# TILE_VIEW_STAGE=place.
TILE_VIEW_STAGE ?= final
ifeq ($(TILE_VIEW_STAGE),place)
TILE_VIEW_SOURCE = $(TILE)/9_place.odb
TILE_VIEW_SPEF   =
TILE_CLOCK_BUILT = 0
else ifeq ($(TILE_VIEW_STAGE),route)
TILE_VIEW_SOURCE = $(TILE)/12_route.odb
TILE_VIEW_SPEF   = $(TILE)/13_eco_input.spef
TILE_CLOCK_BUILT = 1
else
TILE_VIEW_SOURCE = $(TILE)/final.odb
TILE_VIEW_SPEF   = $(TILE)/final.spef
TILE_CLOCK_BUILT = 1
endif
$(FLOW_BUILD)/gemm_tile/stamps/view_stage: FORCE
	@mkdir -p $(@D)
	@echo $(TILE_VIEW_STAGE) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(eval $(call content_stamp,$(FLOW_BUILD)/gemm_tile/stamps/views,flow/common.tcl flow/abstract.tcl $(SDC_gemm_tile)))

$(TILE_VIEWS)/gemm_tile_%.lib: $(TILE_VIEW_SOURCE) $(FLOW_BUILD)/gemm_tile/stamps/views $(FLOW_BUILD)/gemm_tile/stamps/view_stage $(VARS_gemm_tile)
	@echo "== gemm_tile $* view"
	@mkdir -p $(@D)
	cd $(FLOW_ROOT) && \
	FLOW_HOME=$(FLOW_HOME) FLOW_VARS=$(VARS_gemm_tile) FLOW_SETTINGS=$(SETTINGS_gemm_tile) \
	FLOW_SDC=$(FLOW_SDC_gemm_tile) FLOW_IN=$(TILE_VIEW_SOURCE) FLOW_OUT=$@ DESIGN_NAME=gemm_tile \
	FLOW_CORNER=$* FLOW_SPEF=$(TILE_VIEW_SPEF) FLOW_CLOCK_BUILT=$(TILE_CLOCK_BUILT) \
	FLOW_LEF=$(if $(filter slow,$*),$(TILE_VIEWS)/gemm_tile.lef) \
	$(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/abstract.tcl \
	> $(@:.lib=.log) 2>&1 || { tail -20 $(@:.lib=.log); exit 1; }

$(TILE_VIEWS)/gemm_tile.lef: $(TILE_VIEWS)/gemm_tile_slow.lib
	@test -f $@

# Top views for the integration, from the routed top
TOP_VIEWS = $(TOP)/views
$(eval $(call content_stamp,$(FLOW_BUILD)/gemm_top/stamps/views,flow/common.tcl flow/abstract.tcl $(SDC_gemm_top)))

$(TOP_VIEWS)/gemm_top_%.lib: $(TOP)/final.odb $(FLOW_BUILD)/gemm_top/stamps/views $(VARS_gemm_top) \
	$(foreach corner,slow typical fast,$(TILE_VIEWS)/gemm_tile_$(corner).lib)
	@echo "== gemm_top $* view"
	@mkdir -p $(@D)
	cd $(FLOW_ROOT) && \
	FLOW_HOME=$(FLOW_HOME) FLOW_VARS=$(VARS_gemm_top) FLOW_SETTINGS=$(SETTINGS_gemm_top) \
	FLOW_SDC=$(FLOW_SDC_gemm_top) FLOW_IN=$(TOP)/final.odb FLOW_OUT=$@ DESIGN_NAME=gemm_top \
	FLOW_CORNER=$* FLOW_SPEF=$(TOP)/final.spef FLOW_CLOCK_BUILT=1 \
	FLOW_TYPICAL_MACRO_LIBS=$(TILE_VIEWS)/gemm_tile_typical.lib \
	FLOW_LEF=$(if $(filter slow,$*),$(TOP_VIEWS)/gemm_top.lef) \
	$(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/abstract.tcl \
	> $(@:.lib=.log) 2>&1 || { tail -20 $(@:.lib=.log); exit 1; }

$(TOP_VIEWS)/gemm_top.lef: $(TOP_VIEWS)/gemm_top_slow.lib
	@test -f $@

# Hand-off
# Each level's GDS, netlist, LEF, Liberty at SS, TT and FF, SPEF at each
# corner and SDC of each mode go to build/handoff/LEVEL/, listed with their
# sizes and SHA-256 in build/handoff/MANIFEST.
#
# The SPEF of each corner is the one that the level's sign-off run extracted
# and timed, so the hand-off stops when that run is missing or older than
# the final database. The kit has one set of extraction rules, so the three
# files hold the same parasitics as the flow's final.spef, with | as the
# hierarchy divider.
HANDOFF       = build/handoff
SIGNOFF_BUILD = build/signoff
HANDOFF_VIEWS_gemm_tile = gemm_tile.lef $(foreach corner,slow typical fast,gemm_tile_$(corner).lib)
HANDOFF_VIEWS_gemm_top  = gemm_top.lef $(foreach corner,slow typical fast,gemm_top_$(corner).lib)
HANDOFF_FILES_gemm_tile = gemm_tile.gds gemm_tile.v $(HANDOFF_VIEWS_gemm_tile) \
	$(foreach corner,slow typical fast,gemm_tile_$(corner).spef) gemm_tile_func.sdc gemm_tile_shift.sdc
HANDOFF_FILES_gemm_top  = gemm_top.gds gemm_top.v $(HANDOFF_VIEWS_gemm_top) \
	$(foreach corner,slow typical fast,gemm_top_$(corner).spef) gemm_top_func.sdc gemm_top_shift.sdc
HANDOFF_MACROS_gemm_top = $(TILE_VIEWS)/gemm_tile_typical.lib

# The views carry a header line, written here, so that the copies in views/
# equal these files byte for byte. The tile's come from its routed database
# only. The rules name each view, since a view that only a pattern reached
# would count as intermediate, and make would delete it afterwards.
handoff_stage_gemm_tile = [ "$(TILE_VIEW_STAGE)" = final ] || { echo "the tile's hand-off needs TILE_VIEW_STAGE=final"; exit 1; }
handoff_stage_gemm_top  = true
# $(1) level
define handoff_views
$(HANDOFF)/$(1)/$(1).lef: $(FLOW_BUILD)/$(1)/views/$(1).lef
	@$(handoff_stage_$(1))
	@mkdir -p $$(@D)
	{ echo "# $(1) abstract, generated by make views from the routed database with flow/abstract.tcl"; cat $$<; } > $$@

$(addprefix $(HANDOFF)/$(1)/,$(filter %.lib,$(HANDOFF_VIEWS_$(1)))): $(HANDOFF)/$(1)/%.lib: $(FLOW_BUILD)/$(1)/views/%.lib
	@$(handoff_stage_$(1))
	@mkdir -p $$(@D)
	{ echo "/* $(1) at the $$(subst $(1)_,,$$*) corner, generated by make views from the routed database with flow/abstract.tcl */"; cat $$<; } > $$@
endef

# $(1) level, $(2) corner, $(3) sign-off's name of the corner
define handoff_spef
$(HANDOFF)/$(1)/$(1)_$(2).spef: $(SIGNOFF_BUILD)/$(1)/parasitics/$(3).spef | $(1)-signoff-age
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# $(1) level
define handoff_level
$(1)-signoff-age:
	@for corner in SS TT FF; do \
		spef=$(SIGNOFF_BUILD)/$(1)/parasitics/$$$$corner.spef; \
		[ -f $$$$spef ] || { echo "$$$$spef is missing: run sign-off on $(1) first"; exit 1; }; \
		for file in $(FLOW_BUILD)/$(1)/final.odb $(FLOW_BUILD)/$(1)/final.gds; do \
			[ $$$$spef -nt $$$$file ] || { echo "$$$$spef is older than $$$$file: run sign-off on $(1) first"; exit 1; }; \
		done; \
	done

$(HANDOFF)/$(1)/$(1).gds: $(FLOW_BUILD)/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $(FLOW_BUILD)/$(1)/final.odb
	@mkdir -p $$(@D)
	cp $(FLOW_BUILD)/$(1)/final.v $$@

$(foreach corner,slow:SS typical:TT fast:FF,$(eval $(call handoff_spef,$(1),$(word 1,$(subst :, ,$(corner))),$(word 2,$(subst :, ,$(corner))))))

$(HANDOFF)/$(1)/$(1)_%.sdc: $(HANDOFF)/$(1)/$(1).v $(foreach corner,slow typical fast,$(HANDOFF)/$(1)/$(1)_$(corner).spef) \
		constraints/$(1).sdc flow/handoff_sdc.tcl $(VARS_$(1)) $(HANDOFF_MACROS_$(1))
	@echo "== $(1) $$* sdc"
	@mkdir -p $(HANDOFF)/logs
	FLOW_HOME=$(FLOW_HOME) FLOW_VARS=$(VARS_$(1)) FLOW_SDC=constraints/$(1).sdc FLOW_MODE=$$* \
	FLOW_NETLIST=$(HANDOFF)/$(1)/$(1).v FLOW_LIBRARY_COPIES=$(SIGNOFF_BUILD)/$(1)/liberty \
	FLOW_OUT=$$@.new DESIGN_NAME=$(1) \
	FLOW_SPEF="$(foreach corner,slow typical fast,$(corner) $(HANDOFF)/$(1)/$(1)_$(corner).spef)" \
	$(if $(HANDOFF_MACROS_$(1)),FLOW_TYPICAL_MACRO_LIBS="$(HANDOFF_MACROS_$(1))") \
	sta -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/handoff_sdc.tcl \
	> $(HANDOFF)/logs/$(1)_$$*_sdc.log 2>&1 || { tail -20 $(HANDOFF)/logs/$(1)_$$*_sdc.log; exit 1; }
	@tail -1 $(HANDOFF)/logs/$(1)_$$*_sdc.log
	mv $$@.new $$@

# Files of an earlier hand-off that this one does not write are removed.
$(1)-handoff: $(1)-signoff-age $(addprefix $(HANDOFF)/$(1)/,$(HANDOFF_FILES_$(1)))
	find $(HANDOFF)/$(1) -type f $(foreach file,$(HANDOFF_FILES_$(1)) MANIFEST,! -name $(file)) -print -delete
	cd $(HANDOFF) && for file in $(addprefix $(1)/,$(HANDOFF_FILES_$(1))); do \
		echo "$$$$file $$$$(stat -c %s $$$$file) $$$$(sha256sum < $$$$file | cut -d ' ' -f 1)"; \
	done > $(1)/MANIFEST
	{ echo "# file, size in bytes, SHA-256"; cat $(HANDOFF)/*/MANIFEST; } > $(HANDOFF)/MANIFEST
	cat $(HANDOFF)/$(1)/MANIFEST
endef

$(SIGNOFF_BUILD)/%.spef:
	@echo "$@ is missing: run sign-off on that level first"; exit 1

$(eval $(call handoff_views,gemm_tile))
$(eval $(call handoff_views,gemm_top))
$(eval $(call handoff_level,gemm_tile))
$(eval $(call handoff_level,gemm_top))

.PHONY: handoff handoff-tile handoff-top gemm_tile-handoff gemm_top-handoff \
	gemm_tile-signoff-age gemm_top-signoff-age
handoff: handoff-tile handoff-top
handoff-tile: gemm_tile-handoff
handoff-top: gemm_top-handoff

# Committed views
# views/LEVEL/ holds the LEF and Liberty that integration receives, and
# sign-off holds them to the ones built from its layout ([[rebuilt]]).
# $(1) level
define committed_views
$(1)-views: $(addprefix $(HANDOFF)/$(1)/,$(HANDOFF_VIEWS_$(1)))
	@mkdir -p views/$(1)
	@for file in $(HANDOFF_VIEWS_$(1)); do \
		cmp -s $(HANDOFF)/$(1)/$$$$file views/$(1)/$$$$file || { cp $(HANDOFF)/$(1)/$$$$file views/$(1)/; echo "views/$(1)/$$$$file"; }; \
	done
endef
$(eval $(call committed_views,gemm_tile))
$(eval $(call committed_views,gemm_top))

.PHONY: views views-tile views-top gemm_tile-views gemm_top-views
views: views-tile views-top
views-tile: gemm_tile-views
views-top: gemm_top-views

# Checks
# flow-ci takes the tile through global placement and stitching and stops
# on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or an unconnected supply. The floorplan check reads the
# same database, or FLOORPLAN_CHECK_DB.
FLOORPLAN_CHECK_DB ?= $(TILE)/7_stitch.odb

.PHONY: flow-ci floorplan-check tile-check top-check power-sources canonical-ci
flow-ci: $(TILE)/7_stitch.odb $(VARS_gemm_tile)
	cd $(FLOW_ROOT) && \
	FLOW_HOME=$(FLOW_HOME) FLOW_VARS=$(VARS_gemm_tile) FLOW_SETTINGS=$(SETTINGS_gemm_tile) \
	FLOW_SDC=$(FLOW_SDC_gemm_tile) FLOW_IN=$(TILE)/7_stitch.odb FLOW_OUT=$(TILE)/ci/check.odb \
	DESIGN_NAME=gemm_tile \
	$(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/ci_check.tcl \
	> $(TILE)/ci_check.log 2>&1 || { grep -A3 FAIL $(TILE)/ci_check.log | head -60; tail -5 $(TILE)/ci_check.log; exit 1; }
	@tail -1 $(TILE)/ci_check.log

# The canonical order step on copies of the tile's stitched database: a
# database rebuilt twice gives the same bytes, and one with an untouchable
# net, which neither its DEF nor its sidecar carries, fails the step.
CANONICAL_CI = $(TILE)/ci_canonical
.PHONY: canonical-ci
canonical-ci: $(TILE)/7_stitch.odb $(VARS_gemm_tile)
	rm -rf $(CANONICAL_CI) && mkdir -p $(CANONICAL_CI)
	cp $< $(CANONICAL_CI)/once.odb
	$(call canonical_run,gemm_tile,$(CANONICAL_CI)/once.odb) > $(CANONICAL_CI)/once.log 2>&1 \
		|| { tail -5 $(CANONICAL_CI)/once.log; exit 1; }
	cp $(CANONICAL_CI)/once.odb $(CANONICAL_CI)/twice.odb
	$(call canonical_run,gemm_tile,$(CANONICAL_CI)/twice.odb) > $(CANONICAL_CI)/twice.log 2>&1 \
		|| { tail -5 $(CANONICAL_CI)/twice.log; exit 1; }
	cmp $(CANONICAL_CI)/once.odb $(CANONICAL_CI)/twice.odb
	CANONICAL_BAD_IN=$< CANONICAL_BAD_OUT=$(CANONICAL_CI)/bad.odb \
		$(OPENROAD) -exit -no_init -threads 1 flow/canonical_bad.tcl > $(CANONICAL_CI)/bad_make.log 2>&1
	if $(call canonical_run,gemm_tile,$(CANONICAL_CI)/bad.odb) > $(CANONICAL_CI)/bad.log 2>&1; then \
		echo "canonical-ci: the database with an untouchable net passed"; exit 1; fi
	grep -q 'FLW-0120.*side differs' $(CANONICAL_CI)/bad.canonical.load.log
	@echo "canonical-ci: rebuilt twice the same, the bad database failed"

floorplan_check = CHECK_DB=$(1) CHECK_SETTINGS=$(2) \
	$(OPENROAD) -exit -no_init -threads 1 scripts/check_floorplan.tcl

floorplan-check: $(FLOORPLAN_CHECK_DB)
	$(call floorplan_check,$(FLOORPLAN_CHECK_DB),$(SETTINGS_gemm_tile))

tile-check: $(TILE)/9_place.odb
	$(call floorplan_check,$<,$(SETTINGS_gemm_tile))

top-check: $(TOP)/9_place.odb
	$(call floorplan_check,$<,$(SETTINGS_gemm_top))

.PHONY: tile-synth tile-floorplan tile-scan tile-pins tile-pdn tile-global-place \
	tile-stitch tile-repair tile-place tile-abstract tile-check tile-cts \
	tile-global-route tile-route tile-eco tile-final
tile-synth: $(TILE)/1_synth.v
tile-floorplan: $(TILE)/2_floorplan.odb
tile-scan: $(TILE)/3_scan.odb
tile-pins: $(TILE)/4_pins.odb
tile-pdn: $(TILE)/5_pdn.odb
tile-global-place: $(TILE)/6_global_place.odb
tile-stitch: $(TILE)/7_stitch.odb
tile-repair: $(TILE)/8_repair.odb
tile-place: $(TILE)/9_place.odb
tile-cts: $(TILE)/10_cts.odb
tile-global-route: $(TILE)/11_global_route.odb
tile-route: $(TILE)/12_route.odb
tile-eco: $(TILE)/13_eco.odb
tile-final: $(TILE)/final.odb
tile-abstract: $(TILE_VIEWS)/gemm_tile_slow.lib $(TILE_VIEWS)/gemm_tile_fast.lib $(TILE_VIEWS)/gemm_tile_typical.lib $(TILE_VIEWS)/gemm_tile.lef

FORCE:

# Supply bumps
# The committed [power] table of the top's sign-off file must be what the
# generator gives for the top's grid.
power-sources: $(TOP)/5_pdn.odb
	@mkdir -p build/checks
	SOURCES_DB=$< $(OPENROAD) -exit -no_init scripts/power_sources.tcl \
		| sed -n '/^\[power\]/,$$p' > build/checks/power_sources.toml
	sed -n '/^\[power\]/,$$p' signoff/gemm_top.toml | diff - build/checks/power_sources.toml
