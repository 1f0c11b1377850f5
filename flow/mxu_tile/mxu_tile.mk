# mxu_tile: synthesis, floorplan and placement, checks and views

TILE_BUILD := $(BUILD)/mxu_tile
TILE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/mxu_tile.json"))["files"]))')
TILE_SDC := constraints/mxu_tile.func.sdc
TILE_LIBERTY := $(shell echo 'source flow/lib.tcl; puts [kit_liberty SS {LVT RVT SLVT}]' | tclsh)
TILE_SESSION := flow/lib.tcl flow/mxu_tile/setup.tcl $(TILE_SDC) $(PNR_HOOKS)
TILE_SIGNOFF := signoff/mxu_tile.toml

# Each stage depends on a stamp that holds the hashes of its inputs and the
# tool's version. The stamp is rewritten only when these change, so a stage is
# redone when the content of its inputs changes, not their dates.
tile_stamp = @mkdir -p $(@D); \
  { sha256sum $(1); echo '$(2)'; } > $@.new; \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: tile-synth tile-floorplan tile-global tile-place tile-equiv tile-equiv-fail tile-check \
  tile-check-fail tile-stage-check-fail tile-early tile-views tile-ci tile-stamps-always

tile-stamps-always:

# Synthesis
$(TILE_BUILD)/stamps/synth: tile-stamps-always
	$(call tile_stamp,$(TILE_RTL) $(TILE_SDC) tools/synth.tcl flow/lib.tcl,$(synth_version))

$(TILE_BUILD)/synth/mxu_tile.v: $(TILE_BUILD)/stamps/synth
	@mkdir -p $(@D)
	$(call synth_run,mxu_tile,$(TILE_RTL),$(TILE_SDC),$(@D),$(@D)/synth.log)
	@grep -h "FLOW-040" $(@D)/synth.log

tile-synth: $(TILE_BUILD)/synth/mxu_tile.v

# Floorplan: die, pins, scan flops, taps and grid
$(TILE_BUILD)/stamps/floorplan: tile-stamps-always $(TILE_BUILD)/synth/mxu_tile.v
	$(call tile_stamp,$(TILE_BUILD)/synth/mxu_tile.v $(TILE_SESSION) flow/mxu_tile/floorplan.tcl flow/mxu_tile/pdn.tcl flow/mxu_tile/scan.tcl,$(pnr_version))

$(TILE_BUILD)/floorplan/mxu_tile.odb: $(TILE_BUILD)/stamps/floorplan
	@mkdir -p $(@D)
	BUILD=$(BUILD) $(call pnr_run,flow/mxu_tile/floorplan.tcl,$(@D)/floorplan.log)

tile-floorplan: $(TILE_BUILD)/floorplan/mxu_tile.odb

# Global placement and scan chains
$(TILE_BUILD)/stamps/global: tile-stamps-always $(TILE_BUILD)/floorplan/mxu_tile.odb
	$(call tile_stamp,$(TILE_BUILD)/floorplan/mxu_tile.odb $(TILE_SESSION) flow/mxu_tile/place.tcl flow/mxu_tile/scan.tcl,$(pnr_version))

$(TILE_BUILD)/place/global.odb: $(TILE_BUILD)/stamps/global
	@mkdir -p $(@D)
	BUILD=$(BUILD) PLACE_STEP=global $(call pnr_run,flow/mxu_tile/place.tcl,$(@D)/global.log)

tile-global: $(TILE_BUILD)/place/global.odb

# Repair and detailed placement
$(TILE_BUILD)/stamps/place: tile-stamps-always $(TILE_BUILD)/place/global.odb
	$(call tile_stamp,$(TILE_BUILD)/place/global.odb $(TILE_SESSION) flow/mxu_tile/place.tcl,$(pnr_version))

$(TILE_BUILD)/place/mxu_tile.odb: $(TILE_BUILD)/stamps/place
	BUILD=$(BUILD) PLACE_STEP=detail $(call pnr_run,flow/mxu_tile/place.tcl,$(@D)/place.log)
	@cat $(@D)/reports/summary.txt

tile-place: $(TILE_BUILD)/place/mxu_tile.odb

# Equivalence of the netlist after global placement with the RTL
$(TILE_BUILD)/stamps/equiv: tile-stamps-always $(TILE_BUILD)/place/global.odb
	$(call tile_stamp,$(TILE_BUILD)/place/global.v $(TILE_RTL) tools/equiv.sh,$(equiv_version) $(synth_version))

$(TILE_BUILD)/equiv/passed: $(TILE_BUILD)/stamps/equiv
	@rm -f $@
	@echo "equivalence: $(TILE_BUILD)/place/global.v against the RTL, scan held off"
	@$(call equiv_run,mxu_tile,$(TILE_RTL),$(TILE_BUILD)/place/global.v,$(TILE_BUILD)/synth/stages,$(@D),clk,scan_out,scan_en,$(TILE_LIBERTY))
	@touch $@

tile-equiv: $(TILE_BUILD)/equiv/passed

# The same check on a copy with one AND gate made an OR must find the
# difference (exit 1, not a refusal or no answer).
tile-equiv-fail: $(TILE_BUILD)/equiv/passed
	sed '0,/AND2x2_ASAP7_75t_/ s/AND2x2_ASAP7_75t_/OR2x2_ASAP7_75t_/' $(TILE_BUILD)/place/global.v > $(TILE_BUILD)/place/wrong_gate.v
	! cmp -s $(TILE_BUILD)/place/global.v $(TILE_BUILD)/place/wrong_gate.v
	@echo "equivalence: $(TILE_BUILD)/place/wrong_gate.v against the RTL, which must differ"
	@$(call equiv_run,mxu_tile,$(TILE_RTL),$(TILE_BUILD)/place/wrong_gate.v,$(TILE_BUILD)/synth/stages,$(TILE_BUILD)/equiv_fail,clk,scan_out,scan_en,$(TILE_LIBERTY)) > /dev/null; \
	  test $$? -eq 1
	grep -h "NOT-EQUIVALENT" $(TILE_BUILD)/equiv_fail/run.log

# Floorplan and scan targets, on the placed design
tile-check: $(TILE_BUILD)/place/global.odb
	python3 scripts/check_floorplan.py mxu_tile $(TILE_BUILD)/place/global.def

# The same check on a copy whose clock pin is moved to the south edge must fail.
tile-check-fail: $(TILE_BUILD)/place/global.odb
	sed '/^ *- clk + NET clk/,/;/ s/\(PLACED\|FIXED\) ( \([0-9-]*\) [0-9-]* ) [A-Z]*/\1 ( \2 0 ) N/' \
	  $(TILE_BUILD)/place/global.def > $(TILE_BUILD)/place/moved_clock.def
	! cmp -s $(TILE_BUILD)/place/global.def $(TILE_BUILD)/place/moved_clock.def
	python3 scripts/check_floorplan.py mxu_tile $(TILE_BUILD)/place/moved_clock.def > $(TILE_BUILD)/place/moved_clock.txt; \
	  test $$? -eq 1
	grep "FAIL clock pin clk on S edge" $(TILE_BUILD)/place/moved_clock.txt

# The stage checks must fail on constraints that name a missing port and leave
# the outputs without a delay, and on a cell whose supply pin is open.
tile-stage-check-fail: $(TILE_BUILD)/place/global.odb
	sed -e 's/^set_output_delay .*//' -e '$$a set_input_delay 0 -clock clk [get_ports no_such_port]' \
	  $(TILE_SDC) > $(TILE_BUILD)/place/broken.sdc
	! BUILD=$(BUILD) CHECK_STAGE=place/global SDC=$(TILE_BUILD)/place/broken.sdc \
	  $(call pnr_run,flow/mxu_tile/check.tcl,$(TILE_BUILD)/place/broken_sdc.log)
	grep -E "stage check: [1-9][0-9]* constraint gaps, [1-9][0-9]* unmatched" $(TILE_BUILD)/place/broken_sdc.log
	! BUILD=$(BUILD) CHECK_STAGE=place/global CHECK_OPEN_SUPPLY=1 \
	  $(call pnr_run,flow/mxu_tile/check.tcl,$(TILE_BUILD)/place/open_supply.log)
	grep -E "stage check: .* [1-9][0-9]* open supply pins" $(TILE_BUILD)/place/open_supply.log

# Constraints and taps before routing
tile-early: $(TILE_BUILD)/place/global.odb
	signoff run $(TILE_SIGNOFF) --early $(TILE_BUILD)/place/global.def --out $(BUILD)/signoff/mxu_tile.early -j $(THREADS)

# Abstract and timing views of the placed tile, one corner a session
TILE_VIEWS := $(TILE_BUILD)/views/mxu_tile.lef $(foreach corner,ss ff tt,$(TILE_BUILD)/views/mxu_tile_$(corner).lib)

$(TILE_BUILD)/stamps/views: tile-stamps-always $(TILE_BUILD)/place/mxu_tile.odb
	$(call tile_stamp,$(TILE_BUILD)/place/mxu_tile.odb $(TILE_SESSION) flow/mxu_tile/views.tcl,$(pnr_version))

$(TILE_BUILD)/views/mxu_tile_%.lib: $(TILE_BUILD)/stamps/views
	@mkdir -p $(@D)
	BUILD=$(BUILD) CORNER=$(shell echo $* | tr a-z A-Z) MXU_VIEW=1 $(call pnr_run,flow/mxu_tile/views.tcl,$(@D)/views_$*.log)

$(TILE_BUILD)/views/mxu_tile.lef: $(TILE_BUILD)/views/mxu_tile_ss.lib

tile-views: $(TILE_VIEWS)

# What CI runs: the flow through global placement, then the checks
tile-ci: tile-equiv tile-equiv-fail tile-check tile-check-fail tile-stage-check-fail tile-early
