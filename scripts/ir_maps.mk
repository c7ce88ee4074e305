# Static IR-drop maps, included by the top Makefile
#
#   make ir-maps IR_DIR=build/signoff/gemm_top/ir IR_PREFIX=runs/top-route-03
# draws the ir check's VDD.voltage.csv and VSS.voltage.csv into
# runs/top-route-03-ir-VDD.png and runs/top-route-03-ir-VSS.png. The colour
# scale runs from no drop to IR_FULL_SCALE percent of IR_SUPPLY in every
# picture, so runs can be compared by eye.
#
# A missing file, an unknown header or a row that can't be read stops it.
# It was seen to fail on a copy cut short inside a row:
#   mkdir -p build/irmap/cut
#   head -c 5000000 build/signoff/gemm_top/ir/VDD.voltage.csv > build/irmap/cut/VDD.voltage.csv
#   make ir-maps IR_DIR=build/irmap/cut IR_PREFIX=build/irmap/cut

PYTHON ?= python3

IR_DIR        ?= build/signoff/gemm_top/ir
IR_PREFIX     ?= build/irmap/gemm_top
IR_SUPPLY     ?= 0.7
IR_FULL_SCALE ?= 3
IR_BIN        ?= 1

ir_map = $(PYTHON) scripts/ir_map.py $(IR_DIR)/$(1).voltage.csv $(IR_PREFIX)-ir-$(1).png \
	--supply $(IR_SUPPLY) --full-scale $(IR_FULL_SCALE) --bin $(IR_BIN)

.PHONY: ir-maps
ir-maps:
	@mkdir -p $(dir $(IR_PREFIX))
	$(call ir_map,VDD)
	$(call ir_map,VSS)
