# Rodna-MXU build

SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD := build

include tools/tools.mk
include model/model.mk
include flow/mxu_tile/mxu_tile.mk
include flow/rodna_mxu/rodna_mxu.mk
-include scripts/checks.mk

TOP_SIGNOFF ?= signoff/rodna_mxu.toml

.PHONY: help ci signoff signoff-tile signoff-top views
help:
	@echo "targets: model cases test tile-place top-place ci signoff views"

# Continuous integration
# Every step runs, each with a log of its own under build/ci/logs, and the
# last line counts them. The run fails when any step fails.
CI_BUILD := $(BUILD)/ci
CI_STEPS := model model-fault cases-check \
  tile-function top-function tile-mutants top-mutants tile-coverage top-coverage \
  tile-global tile-stage-check tile-equiv tile-equiv-fail tile-check tile-check-fail tile-early \
  top-synth top-early

ci:
	@mkdir -p $(CI_BUILD)/logs; passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory ci-$$step > $(CI_BUILD)/logs/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); result=PASS; \
	  else \
	    failed=$$((failed + 1)); result=FAIL; \
	  fi; \
	  echo "$$result $$step, $$(( $$(date +%s) - start )) s"; \
	  if [ $$result = FAIL ]; then tail -15 $(CI_BUILD)/logs/$$step.log | sed 's/^/    /'; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: $(addprefix ci-,$(CI_STEPS))

ci-model: model
ci-model-fault: model-fault
ci-cases-check: cases-check

# Sources, testbench and mutants of each level
ci-tile-function:
	$(tile_pin) signoff run $(TILE_SIGNOFF) --only lock,design,bench --out $(CI_BUILD)/tile_function -j $(THREADS)

ci-top-function:
	$(tile_pin) signoff run $(TOP_SIGNOFF) --only lock,design,bench --out $(CI_BUILD)/top_function -j $(THREADS)

ci-tile-mutants:
	$(tile_pin) signoff run $(TILE_SIGNOFF) --only mutants --out $(CI_BUILD)/tile_mutants -j $(THREADS)

ci-top-mutants:
	$(tile_pin) signoff run $(TOP_SIGNOFF) --only mutants --out $(CI_BUILD)/top_mutants -j $(THREADS)

# Coverage, from the RTL freeze on
ci-tile-coverage:
	$(tile_pin) signoff run $(TILE_SIGNOFF) --only coverage --out $(CI_BUILD)/tile_coverage -j $(THREADS)

ci-top-coverage:
	$(tile_pin) signoff run $(TOP_SIGNOFF) --only coverage --out $(CI_BUILD)/top_coverage -j $(THREADS)

# The tile through global placement, with the stage checks and the tests
# that they fail on bad input, then equivalence, floorplan and early sign-off
ci-tile-global: tile-global
ci-tile-stage-check: tile-stage-check-fail
ci-tile-equiv: tile-equiv
ci-tile-equiv-fail: tile-equiv-fail
ci-tile-check: tile-check
ci-tile-check-fail: tile-check-fail
ci-tile-early:
	$(MAKE) tile-early TILE_EARLY_OUT=$(CI_BUILD)/tile_early

# The top on its synthesized netlist, against the placed tile's views
CI_TILE_VIEWS := $(TILE_BUILD)/place/views

ci-top-synth:
	$(MAKE) top-synth TOP_TILE_LEF=$(CI_TILE_VIEWS)/mxu_tile.lef TOP_TILE_LIB=$(CI_TILE_VIEWS)/mxu_tile_ss.lib

ci-top-early: $(TILE_EARLY_VIEWS)
	$(tile_pin) signoff run $(TOP_SIGNOFF) --early $(BUILD)/rodna_mxu/synth/rodna_mxu.v --out $(CI_BUILD)/top_early \
	  -D tile_views=$(CI_TILE_VIEWS) -j $(THREADS)

# Sign-off of every level from its GDS, then the project's own checks.
# With -j2 the top's layout runs beside the tile's sign-off, on other cores.
# SIGNOFF_FLAGS=--record writes the figures of both runs to runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff: signoff-top
	$(MAKE) checks

signoff-tile: $(TILE_BUILD)/final/mxu_tile.gds
	$(tile_pin) signoff run $(TILE_SIGNOFF) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/mxu_tile -j $(THREADS)

signoff-top: signoff-tile top-gds
	$(MAKE) top-signoff

# Hand-off views of every level, under build/views
views: tile-handoff
	$(MAKE) top-views
