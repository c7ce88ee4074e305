# Murphi model of check and replay, run outside CI
#
#   make model                            the specified sequencer must pass,
#                                         and every known-bad variant must fail
#   make model-variant MODEL_VARIANT=n    one variant alone, its full trace
#                                         in build/formal/recovery_vn.log
#
# Variants are set by the constant VARIANT in recovery.m: 1 restores the
# restore beat's mask, 2 has no replay limit, 3 clears without the
# checkpoints, 4 lets a beat taken in recovery join the replay.

FORMAL_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT ?= $(abspath $(FORMAL_DIR)/..)
MODEL_BUILD  ?= $(PROJECT_ROOT)/build/formal

RUMUR         ?= rumur
MODEL_THREADS ?= 2
MODEL_CC      ?= cc
MODEL_CFLAGS  ?= -O2 -mcx16
MODEL_VARIANTS = 1 2 3 4
MODEL_VARIANT ?= 1

.PHONY: model model-variant

model: $(MODEL_BUILD)/recovery_v0 $(foreach v,$(MODEL_VARIANTS),$(MODEL_BUILD)/recovery_v$(v))
	$(MODEL_BUILD)/recovery_v0 > $(MODEL_BUILD)/recovery_v0.log 2>&1 || \
	  { tail -n 60 $(MODEL_BUILD)/recovery_v0.log; exit 1; }
	@grep -E "states, .* rules fired" $(MODEL_BUILD)/recovery_v0.log | tail -n 1
	@for v in $(MODEL_VARIANTS); do \
	  if $(MODEL_BUILD)/recovery_v$$v > $(MODEL_BUILD)/recovery_v$$v.log 2>&1; then \
	    echo "variant $$v passed but must fail"; exit 1; \
	  fi; \
	  grep -q "error trace" $(MODEL_BUILD)/recovery_v$$v.log || \
	    { echo "variant $$v failed without a trace"; exit 1; }; \
	  echo "variant $$v: $$(grep -m 1 -E 'Assertion failed|Invariant|liveness|deadlock' $(MODEL_BUILD)/recovery_v$$v.log | sed 's/^[[:space:]]*//')"; \
	done

model-variant: $(MODEL_BUILD)/recovery_v$(MODEL_VARIANT)
	$(MODEL_BUILD)/recovery_v$(MODEL_VARIANT) > $(MODEL_BUILD)/recovery_v$(MODEL_VARIANT).log 2>&1; \
	  status=$$?; grep -E "failed|violated|deadlock|fired\.$$|error\(s\)" \
	    $(MODEL_BUILD)/recovery_v$(MODEL_VARIANT).log | grep -v "^[[:space:]]*thread"; exit $$status

# The variant is written into a copy, because rumur takes no definitions
# on its command line.
$(MODEL_BUILD)/recovery_v%.m: $(FORMAL_DIR)/recovery.m
	@mkdir -p $(MODEL_BUILD)
	sed 's/^  VARIANT : 0;/  VARIANT : $*;/' $< > $@
	grep -q '^  VARIANT : $*;' $@

# Variants run on one thread, so their traces are the shortest ones.
$(MODEL_BUILD)/recovery_v%.c: $(MODEL_BUILD)/recovery_v%.m
	$(RUMUR) --quiet --threads $(if $(filter 0,$*),$(MODEL_THREADS),1) --output $@ $<

$(MODEL_BUILD)/recovery_v%: $(MODEL_BUILD)/recovery_v%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

.PRECIOUS: $(MODEL_BUILD)/recovery_v%.m $(MODEL_BUILD)/recovery_v%.c
