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
# last line counts them. The run fails when any step fails, or when a step
# leaves no result. The two mutant steps, which spend most of their time in
# one simulator build and one proof at a time, run in a second lane beside
# the other steps; each lane keeps its own order.
CI_BUILD := $(BUILD)/ci
CI_STEPS := model model-fault cases-check \
  tile-function top-function tile-mutants top-mutants tile-coverage top-coverage \
  tile-global tile-stage-check tile-equiv tile-equiv-fail tile-check tile-check-fail tile-early \
  top-synth top-early gates views
CI_LANE_MUTANTS := tile-mutants top-mutants
CI_LANE_MAIN := $(filter-out $(CI_LANE_MUTANTS),$(CI_STEPS))

ci:
	@mkdir -p $(CI_BUILD)/logs; rm -f $(CI_BUILD)/logs/*.result; \
	lane() { for step in "$$@"; do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory ci-$$step > $(CI_BUILD)/logs/$$step.log 2>&1; then result=PASS; \
	    else result=FAIL; fi; \
	    echo "$$result $$step, $$(( $$(date +%s) - start )) s" > $(CI_BUILD)/logs/$$step.result; \
	  done; }; \
	begin=$$(date +%s); \
	lane $(CI_LANE_MUTANTS) & lane $(CI_LANE_MAIN); wait; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ -s $(CI_BUILD)/logs/$$step.result ]; then line=$$(cat $(CI_BUILD)/logs/$$step.result); \
	  else line="FAIL $$step, no result"; fi; \
	  echo "$$line"; \
	  case $$line in PASS*) passed=$$((passed + 1));; \
	    *) failed=$$((failed + 1)); tail -15 $(CI_BUILD)/logs/$$step.log 2>/dev/null | sed 's/^/    /';; esac; \
	done; \
	echo "$$passed passed, $$failed failed, $$(( $$(date +%s) - begin )) s"; \
	test $$failed -eq 0

.PHONY: $(addprefix ci-,$(CI_STEPS))

ci-model: model
ci-gates: check-gates check-gates-fail
ci-views: check-views check-views-fail
ci-model-fault: model-fault
ci-cases-check: cases-check

# Sources, testbench and mutants of each level
# The sign-off steps take up to 14 cores (fewer where the machine has
# fewer), and share them with the mutant lane. The mutants are judged one by
# one, so their figures do not depend on the count.
CI_THREADS := $(shell n=$$(nproc); echo $$(( n < 14 ? n : 14 )))
ci_pin = taskset -c 0-$(shell echo $$(( $(CI_THREADS) - 1 ))) env

ci-tile-function:
	$(ci_pin) signoff run $(TILE_SIGNOFF) --only lock,design,bench --out $(CI_BUILD)/tile_function -j $(CI_THREADS)

ci-top-function:
	$(ci_pin) signoff run $(TOP_SIGNOFF) --only lock,design,bench --out $(CI_BUILD)/top_function -j $(CI_THREADS)

ci-tile-mutants:
	$(ci_pin) signoff run $(TILE_SIGNOFF) --only mutants --out $(CI_BUILD)/tile_mutants -j $(CI_THREADS)

ci-top-mutants:
	$(ci_pin) signoff run $(TOP_SIGNOFF) --only mutants --out $(CI_BUILD)/top_mutants -j $(CI_THREADS)

# Coverage, from the RTL freeze on
ci-tile-coverage:
	$(ci_pin) signoff run $(TILE_SIGNOFF) --only coverage --out $(CI_BUILD)/tile_coverage -j $(CI_THREADS)

ci-top-coverage:
	$(ci_pin) signoff run $(TOP_SIGNOFF) --only coverage --out $(CI_BUILD)/top_coverage -j $(CI_THREADS)

# The tile through global placement, with the stage checks and the tests
# that they fail on bad input, then equivalence, floorplan and early sign-off
ci-tile-global: tile-global
ci-tile-stage-check: tile-stage-check-fail
ci-tile-equiv: tile-equiv
ci-tile-equiv-fail: tile-equiv-fail
ci-tile-check: tile-check
ci-tile-check-fail: tile-check-fail
ci-tile-early:
	$(MAKE) tile-early TILE_EARLY_OUT=$(CI_BUILD)/tile_early TILE_CPUS=0-$(shell echo $$(( $(CI_THREADS) - 1 ))) \
	  THREADS=$(CI_THREADS)

# The top on its synthesized netlist, against the placed tile's views
CI_TILE_VIEWS := $(TILE_BUILD)/place/views

ci-top-synth:
	$(MAKE) top-synth TOP_TILE_LEF=$(CI_TILE_VIEWS)/mxu_tile.lef TOP_TILE_LIB=$(CI_TILE_VIEWS)/mxu_tile_ss.lib \
	  TOP_TILE_LIB_FF=$(CI_TILE_VIEWS)/mxu_tile_ff.lib

ci-top-early: $(TILE_EARLY_VIEWS)
	$(ci_pin) signoff run $(TOP_SIGNOFF) --early $(BUILD)/rodna_mxu/synth/rodna_mxu.v --out $(CI_BUILD)/top_early \
	  -D tile_views=$(CI_TILE_VIEWS) -j $(CI_THREADS)

# Sign-off of every level from its GDS, then the project's own checks.
# With -j2 the top's layout runs beside the tile's sign-off, on other cores.
# SIGNOFF_FLAGS=--record writes the figures of both runs to runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff: signoff-top
	$(MAKE) checks check-views CHECK_VIEWS_DIR=$(HANDOFF)

signoff-tile: $(TILE_BUILD)/final/mxu_tile.gds
	$(MAKE) tile-handoff
	$(tile_pin) signoff run $(TILE_SIGNOFF) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/mxu_tile -j $(THREADS)

signoff-top: signoff-tile top-gds
	$(MAKE) tile-views handoff
	$(MAKE) top-signoff

# Hand-off views of every level, under build/views, with a manifest of the
# GDS, netlists and parasitics by size and checksum. make views also copies
# the LEF, Liberty, SDC and the manifest into views/ for the repository.
# Sign-off builds the hand-off set alone and compares views/ with it, so it
# never copies.
VIEW_LEVELS := mxu_tile rodna_mxu
VIEWS_KEPT := $(foreach level,$(VIEW_LEVELS),$(addprefix $(level)/,$(level).lef \
  $(foreach corner,ss tt ff,$(level)_$(corner).lib) $(level).func.sdc $(level).shift.sdc))
VIEWS_LISTED := $(foreach level,$(VIEW_LEVELS),$(addprefix $(level)/,$(level).gds $(level).v $(level)_pg.v $(level).spef))

.PHONY: handoff
handoff: tile-handoff top-views
	{ echo "# file, bytes and sha256 of the views that stay out of the repository"; \
	  cd $(HANDOFF) && for file in $(VIEWS_LISTED); do \
	    echo "$$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d ' ' -f 1)"; done | LC_ALL=C sort; \
	} > $(HANDOFF)/manifest.txt

views: handoff
	for file in $(VIEWS_KEPT); do mkdir -p views/$$(dirname $$file); cp $(HANDOFF)/$$file views/$$file; done
	cp $(HANDOFF)/manifest.txt views/manifest.txt
	@cat views/manifest.txt

# The views read back as integration reads them, at every corner, the LEF and
# Liberty in OpenROAD and the Liberty alone in OpenSTA
CHECK_VIEWS_DIR ?= views
check_views = LEVEL=$(1) CORNER=$(2) VIEWS_DIR=$(3)/$(1) $(tile_pin) $(4) -no_init -no_splash -exit scripts/check_views.tcl

.PHONY: check-views check-views-fail

check-views:
	@runs=0; failed=0; \
	for level in $(VIEW_LEVELS); do for corner in SS TT FF; do for tool in openroad sta; do \
	  runs=$$((runs + 1)); \
	  $(call check_views,$$level,$$corner,$(CHECK_VIEWS_DIR),$$tool) || failed=$$((failed + 1)); \
	done; done; done; \
	echo "check-views: $$failed of $$runs sessions failed"; test $$failed -eq 0

# The check must fail on a Liberty without the APB ports, on a LEF that has
# lost one pin, and on a folder without the FF model.
VIEWS_DAMAGED := $(BUILD)/views_damaged

check-views-fail:
	rm -rf $(VIEWS_DAMAGED)
	mkdir -p $(addprefix $(VIEWS_DAMAGED)/,liberty/rodna_mxu lef/rodna_mxu missing/rodna_mxu)
	for kind in liberty lef missing; do cp $(CHECK_VIEWS_DIR)/rodna_mxu/* $(VIEWS_DAMAGED)/$$kind/rodna_mxu/; done
	awk '!skip && /^ *(pin|bus) *\("apb_/ { skip = 1; depth = 0 } \
	  skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth == 0) skip = 0; next } { print }' \
	  $(CHECK_VIEWS_DIR)/rodna_mxu/rodna_mxu_ss.lib > $(VIEWS_DAMAGED)/liberty/rodna_mxu/rodna_mxu_ss.lib
	! cmp -s $(CHECK_VIEWS_DIR)/rodna_mxu/rodna_mxu_ss.lib $(VIEWS_DAMAGED)/liberty/rodna_mxu/rodna_mxu_ss.lib
	sed '/^  PIN res_data\[7\]$$/,/^  END res_data\[7\]$$/d' $(CHECK_VIEWS_DIR)/rodna_mxu/rodna_mxu.lef \
	  > $(VIEWS_DAMAGED)/lef/rodna_mxu/rodna_mxu.lef
	! cmp -s $(CHECK_VIEWS_DIR)/rodna_mxu/rodna_mxu.lef $(VIEWS_DAMAGED)/lef/rodna_mxu/rodna_mxu.lef
	rm $(VIEWS_DAMAGED)/missing/rodna_mxu/rodna_mxu_ff.lib
	$(call check_views,rodna_mxu,SS,$(VIEWS_DAMAGED)/liberty,sta) > $(VIEWS_DAMAGED)/liberty.txt; test $$? -eq 1
	grep "FAIL rodna_mxu SS sta: port apb_psel missing from the Liberty" $(VIEWS_DAMAGED)/liberty.txt
	grep "FAIL rodna_mxu SS sta: no path through apb_" $(VIEWS_DAMAGED)/liberty.txt
	$(call check_views,rodna_mxu,SS,$(VIEWS_DAMAGED)/lef,openroad) > $(VIEWS_DAMAGED)/lef.txt; test $$? -eq 1
	grep "FAIL rodna_mxu SS openroad: pin res_data\[7\] missing from the LEF" $(VIEWS_DAMAGED)/lef.txt
	$(call check_views,rodna_mxu,FF,$(VIEWS_DAMAGED)/missing,sta) > $(VIEWS_DAMAGED)/missing.txt; test $$? -eq 1
	grep "FAIL rodna_mxu FF sta: .*rodna_mxu_ff.lib is missing" $(VIEWS_DAMAGED)/missing.txt
