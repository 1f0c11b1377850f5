# mxu_tile: synthesis to GDS, checks, views and hand-off

TILE_BUILD := $(BUILD)/mxu_tile
TILE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/mxu_tile.json"))["files"]))')
TILE_SDC := constraints/mxu_tile.func.sdc
TILE_LIBERTY := $(shell echo 'source flow/lib.tcl; puts [kit_liberty SS {LVT RVT SLVT}]' | tclsh)
TILE_SESSION := flow/lib.tcl flow/mxu_tile/setup.tcl $(TILE_SDC) $(PNR_HOOKS)
TILE_SIGNOFF := signoff/mxu_tile.toml

# At most six threads, on cores of their own
TILE_CPUS ?= 8-13
tile_pin = taskset -c $(TILE_CPUS) env

# Each stage depends on a stamp that holds the hashes of its inputs and the
# tool's version. The stamp is rewritten only when these change, so a stage is
# redone when the content of its inputs changes, not their dates.
tile_stamp = @mkdir -p $(@D); \
  { sha256sum $(1); echo '$(2)'; } > $@.new; \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: tile-synth tile-floorplan tile-global tile-place tile-cts tile-route tile-final tile-equiv tile-equiv-fail tile-check \
  tile-check-fail tile-stage-check-fail tile-early tile-views tile-early-views tile-handoff tile-ci tile-stamps-always

tile-stamps-always:

# Synthesis
$(TILE_BUILD)/stamps/synth: tile-stamps-always
	$(call tile_stamp,$(TILE_RTL) $(TILE_SDC) tools/synth.tcl flow/lib.tcl,$(synth_version))

$(TILE_BUILD)/synth/mxu_tile.v: $(TILE_BUILD)/stamps/synth
	@mkdir -p $(@D)
	$(tile_pin) $(call synth_run,mxu_tile,$(TILE_RTL),$(TILE_SDC),$(@D),$(@D)/synth.log)
	@$(call synth_summary,$(@D)/synth.log)

tile-synth: $(TILE_BUILD)/synth/mxu_tile.v

# Floorplan: die, pins, scan flops, taps and grid
$(TILE_BUILD)/stamps/floorplan: tile-stamps-always $(TILE_BUILD)/synth/mxu_tile.v
	$(call tile_stamp,$(TILE_BUILD)/synth/mxu_tile.v $(TILE_SESSION) flow/mxu_tile/floorplan.tcl flow/mxu_tile/pdn.tcl flow/scan.tcl,$(pnr_version))

$(TILE_BUILD)/floorplan/mxu_tile.odb: $(TILE_BUILD)/stamps/floorplan
	@mkdir -p $(@D)
	$(tile_pin) BUILD=$(BUILD) $(call pnr_run,flow/mxu_tile/floorplan.tcl,$(@D)/floorplan.log)

tile-floorplan: $(TILE_BUILD)/floorplan/mxu_tile.odb

# Global placement and scan chains
$(TILE_BUILD)/stamps/global: tile-stamps-always $(TILE_BUILD)/floorplan/mxu_tile.odb
	$(call tile_stamp,$(TILE_BUILD)/floorplan/mxu_tile.odb $(TILE_SESSION) flow/mxu_tile/place.tcl flow/scan.tcl flow/spares.tcl,$(pnr_version))

$(TILE_BUILD)/place/global.odb: $(TILE_BUILD)/stamps/global
	@mkdir -p $(@D)
	$(tile_pin) BUILD=$(BUILD) PLACE_STEP=global $(call pnr_run,flow/mxu_tile/place.tcl,$(@D)/global.log)

tile-global: $(TILE_BUILD)/place/global.odb

# Repair and detailed placement
$(TILE_BUILD)/stamps/place: tile-stamps-always $(TILE_BUILD)/place/global.odb
	$(call tile_stamp,$(TILE_BUILD)/place/global.odb $(TILE_SESSION) flow/mxu_tile/place.tcl,$(pnr_version))

$(TILE_BUILD)/place/mxu_tile.odb: $(TILE_BUILD)/stamps/place
	$(tile_pin) BUILD=$(BUILD) PLACE_STEP=detail $(call pnr_run,flow/mxu_tile/place.tcl,$(@D)/place.log)
	@cat $(@D)/reports/summary.txt

tile-place: $(TILE_BUILD)/place/mxu_tile.odb

# Clock tree and repair on its latencies
$(TILE_BUILD)/stamps/cts: tile-stamps-always $(TILE_BUILD)/place/mxu_tile.odb
	$(call tile_stamp,$(TILE_BUILD)/place/mxu_tile.odb $(TILE_SESSION) flow/mxu_tile/cts.tcl,$(pnr_version))

$(TILE_BUILD)/cts/mxu_tile.odb: $(TILE_BUILD)/stamps/cts
	@mkdir -p $(@D)
	$(tile_pin) BUILD=$(BUILD) $(call pnr_run,flow/mxu_tile/cts.tcl,$(@D)/cts.log)
	@cat $(@D)/reports/summary.txt $(@D)/reports/clock_tree.txt

tile-cts: $(TILE_BUILD)/cts/mxu_tile.odb

# Global and detailed route
$(TILE_BUILD)/stamps/route: tile-stamps-always $(TILE_BUILD)/cts/mxu_tile.odb
	$(call tile_stamp,$(TILE_BUILD)/cts/mxu_tile.odb $(TILE_SESSION) flow/mxu_tile/route.tcl,$(pnr_version))

$(TILE_BUILD)/route/mxu_tile.odb: $(TILE_BUILD)/stamps/route
	@mkdir -p $(@D)
	$(tile_pin) BUILD=$(BUILD) $(call pnr_run,flow/mxu_tile/route.tcl,$(@D)/route.log)
	@cat $(@D)/reports/summary.txt
	@grep -h "^route:" $(@D)/route.log

tile-route: $(TILE_BUILD)/route/mxu_tile.odb

# Fill, final database, netlist and parasitics
$(TILE_BUILD)/stamps/final: tile-stamps-always $(TILE_BUILD)/route/mxu_tile.odb
	$(call tile_stamp,$(TILE_BUILD)/route/mxu_tile.odb $(TILE_SESSION) flow/mxu_tile/final.tcl flow/mxu_tile/reroute.txt,$(pnr_version))

$(TILE_BUILD)/final/mxu_tile.odb: $(TILE_BUILD)/stamps/final
	@mkdir -p $(@D)
	$(tile_pin) BUILD=$(BUILD) $(call pnr_run,flow/mxu_tile/final.tcl,$(@D)/final.log)
	@cat $(@D)/reports/summary.txt $(@D)/reports/clock_tree.txt

# GDS: the kit's cell layouts merged under the final DEF, then written again
# without dates, so that one layout always streams to the same bytes. The
# technology file names its LEFs relative to the DEF's folder, so it is made
# there.
KIT_DIR := $(FLOW_HOME)/platforms/asap7
TILE_LEFS := $(shell echo 'source flow/lib.tcl; puts [kit_lef {LVT RVT SLVT}]' | tclsh)
TILE_CELL_GDS := $(foreach tag,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

$(TILE_BUILD)/final/mxu_tile.gds: $(TILE_BUILD)/final/mxu_tile.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_DIR)/KLayout/asap7.lyt \
	  --output $(@D)/klayout.lyt --lef-files $(TILE_LEFS) --reference-dir $(@D)
	$(tile_pin) klayout -zz -rd design_name=mxu_tile -rd in_def=$$(realpath $(@D))/mxu_tile.def \
	  -rd in_files="$(TILE_CELL_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(@D)/klayout.lyt \
	  -rd out_file=$(@D)/mxu_tile.new.gds -r $(FLOW_HOME)/util/def2stream.py > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	$(tile_pin) klayout -zz -rd gds=$(@D)/mxu_tile.new.gds -r flow/gds_undated.py >> $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	mv $(@D)/mxu_tile.new.gds $@

tile-final: $(TILE_BUILD)/final/mxu_tile.gds

# Abstract and timing views, one corner a session: from the placed tile for
# early work at the top and CI, and from the routed tile for hand-off
TILE_EARLY_VIEWS := $(TILE_BUILD)/place/views/mxu_tile.lef $(foreach corner,ss ff tt,$(TILE_BUILD)/place/views/mxu_tile_$(corner).lib)
TILE_VIEWS := $(TILE_BUILD)/views/mxu_tile.lef $(TILE_BUILD)/views/mxu_tile.gds \
  $(foreach corner,ss ff tt,$(TILE_BUILD)/views/mxu_tile_$(corner).lib)

$(TILE_BUILD)/stamps/early_views: tile-stamps-always $(TILE_BUILD)/place/mxu_tile.odb
	$(call tile_stamp,$(TILE_BUILD)/place/mxu_tile.odb $(TILE_SESSION) flow/mxu_tile/views.tcl,$(pnr_version))

$(TILE_BUILD)/place/views/mxu_tile_%.lib: $(TILE_BUILD)/stamps/early_views
	@mkdir -p $(@D)
	$(tile_pin) BUILD=$(BUILD) VIEW_STAGE=place CORNER=$(shell echo $* | tr a-z A-Z) MXU_VIEW=1 \
	  $(call pnr_run,flow/mxu_tile/views.tcl,$(@D)/views_$*.log)

$(TILE_BUILD)/place/views/mxu_tile.lef: $(TILE_BUILD)/place/views/mxu_tile_ss.lib

tile-early-views: $(TILE_EARLY_VIEWS)

$(TILE_BUILD)/stamps/views: tile-stamps-always $(TILE_BUILD)/final/mxu_tile.gds
	$(call tile_stamp,$(TILE_BUILD)/final/mxu_tile.odb $(TILE_BUILD)/final/mxu_tile.spef $(TILE_BUILD)/final/mxu_tile.gds $(TILE_SESSION) flow/mxu_tile/views.tcl,$(pnr_version))

$(TILE_BUILD)/views/mxu_tile_%.lib: $(TILE_BUILD)/stamps/views
	@mkdir -p $(@D)
	$(tile_pin) BUILD=$(BUILD) VIEW_STAGE=final CORNER=$(shell echo $* | tr a-z A-Z) MXU_VIEW=1 \
	  $(call pnr_run,flow/mxu_tile/views.tcl,$(@D)/views_$*.log)

$(TILE_BUILD)/views/mxu_tile.lef $(TILE_BUILD)/views/mxu_tile.gds: $(TILE_BUILD)/views/mxu_tile_ss.lib

tile-views: $(TILE_VIEWS)

# Hand-off: views written afresh from the signed-off tile, its netlists with
# and without supply pins, GDS and parasitics as signed off, and the
# constraints of each mode, with scan held as sign-off holds it. The stamp
# reads the final files and never remakes them, so hand-off can't start a
# layout run, and a missing file stops it. HANDOFF moves the whole set.
HANDOFF ?= $(BUILD)/views
TILE_HANDOFF := $(HANDOFF)/mxu_tile
TILE_SIGNED := $(addprefix $(TILE_BUILD)/final/mxu_tile.,odb spef gds v)
TILE_HANDOFF_FILES := $(addprefix $(TILE_HANDOFF)/,mxu_tile.gds mxu_tile.lef mxu_tile_ss.lib mxu_tile_tt.lib \
  mxu_tile_ff.lib mxu_tile.v mxu_tile_pg.v mxu_tile.spef mxu_tile.func.sdc mxu_tile.shift.sdc)

handoff_inputs = for file in $(1); do \
  test -f $$file || { echo "views: $$file is missing, the signed-off layout comes first"; exit 1; }; done

# The writers put their name and version on the first line. It is dropped,
# so that the views name no tool and compare equal across tool builds.
handoff_clean = sed -i -e '1{/^\#/d;\|^/\*.*\*/$$|d}' $(1)

$(TILE_BUILD)/stamps/handoff: tile-stamps-always
	@$(call handoff_inputs,$(TILE_SIGNED))
	$(call tile_stamp,$(TILE_SIGNED) $(TILE_SESSION) constraints/mxu_tile.shift.sdc flow/mxu_tile/views.tcl \
	  flow/mxu_tile/sdc.tcl,$(pnr_version))

$(TILE_HANDOFF)/mxu_tile_%.lib: $(TILE_BUILD)/stamps/handoff
	@mkdir -p $(@D)/logs
	$(tile_pin) BUILD=$(BUILD) VIEW_STAGE=final CORNER=$(shell echo $* | tr a-z A-Z) MXU_VIEW=1 VIEW_FOLDER=$(@D) \
	  $(call pnr_run,flow/mxu_tile/views.tcl,$(@D)/logs/views_$*.log)
	$(call handoff_clean,$@ $(if $(filter ss,$*),$(@D)/mxu_tile.lef $(@D)/mxu_tile.v $(@D)/mxu_tile_pg.v))
	$(if $(filter ss,$*),cmp $(TILE_BUILD)/final/mxu_tile.v $(@D)/mxu_tile.v)

$(TILE_HANDOFF)/mxu_tile.lef $(TILE_HANDOFF)/mxu_tile.v $(TILE_HANDOFF)/mxu_tile_pg.v: $(TILE_HANDOFF)/mxu_tile_ss.lib

$(TILE_HANDOFF)/mxu_tile.gds $(TILE_HANDOFF)/mxu_tile.spef: $(TILE_BUILD)/stamps/handoff
	@mkdir -p $(@D)
	cp $(TILE_BUILD)/final/$(@F) $@

$(TILE_HANDOFF)/mxu_tile.%.sdc: $(TILE_BUILD)/stamps/handoff
	@mkdir -p $(@D)/logs
	$(tile_pin) BUILD=$(BUILD) SIGNOFF_MODE=$* SDC=constraints/mxu_tile.$*.sdc SDC_OUT=$@ \
	  $(call pnr_run,flow/mxu_tile/sdc.tcl,$(@D)/logs/sdc_$*.log)
	$(call handoff_clean,$@)

tile-handoff: $(TILE_HANDOFF_FILES)

# Equivalence of the netlist after global placement with the RTL
$(TILE_BUILD)/stamps/equiv: tile-stamps-always $(TILE_BUILD)/place/global.odb
	$(call tile_stamp,$(TILE_BUILD)/place/global.v $(TILE_RTL) tools/equiv.sh,$(equiv_version) $(synth_version))

$(TILE_BUILD)/equiv/passed: $(TILE_BUILD)/stamps/equiv
	@rm -f $@
	@echo "equivalence: $(TILE_BUILD)/place/global.v against the RTL, scan held off"
	@$(tile_pin) $(call equiv_run,mxu_tile,$(TILE_RTL),$(TILE_BUILD)/place/global.v,$(TILE_BUILD)/synth/stages,$(@D),clk,scan_out,scan_en,$(TILE_LIBERTY))
	@touch $@

tile-equiv: $(TILE_BUILD)/equiv/passed

# The same check on a copy with one AND gate made an OR must find the
# difference (exit 1, not a refusal or no answer).
tile-equiv-fail: $(TILE_BUILD)/equiv/passed
	sed '0,/AND2x2_ASAP7_75t_/ s/AND2x2_ASAP7_75t_/OR2x2_ASAP7_75t_/' $(TILE_BUILD)/place/global.v > $(TILE_BUILD)/place/wrong_gate.v
	! cmp -s $(TILE_BUILD)/place/global.v $(TILE_BUILD)/place/wrong_gate.v
	@echo "equivalence: $(TILE_BUILD)/place/wrong_gate.v against the RTL, which must differ"
	@$(tile_pin) $(call equiv_run,mxu_tile,$(TILE_RTL),$(TILE_BUILD)/place/wrong_gate.v,$(TILE_BUILD)/synth/stages,$(TILE_BUILD)/equiv_fail,clk,scan_out,scan_en,$(TILE_LIBERTY)) > /dev/null; \
	  test $$? -eq 1
	$(call equiv_difference,$(TILE_BUILD)/equiv_fail)

# Floorplan and scan targets, on the placed design
tile-check: $(TILE_BUILD)/place/global.odb
	python3 scripts/check_floorplan.py mxu_tile $(TILE_BUILD)/place/global.def

# The same check must fail on a copy whose clock pin is moved to the south
# edge, and on one that has lost a spare group.
tile-check-fail: $(TILE_BUILD)/place/global.odb
	sed '/^ *- clk + NET clk/,/;/ s/\(PLACED\|FIXED\) ( \([0-9-]*\) [0-9-]* ) [A-Z]*/\1 ( \2 0 ) N/' \
	  $(TILE_BUILD)/place/global.def > $(TILE_BUILD)/place/moved_clock.def
	! cmp -s $(TILE_BUILD)/place/global.def $(TILE_BUILD)/place/moved_clock.def
	python3 scripts/check_floorplan.py mxu_tile $(TILE_BUILD)/place/moved_clock.def > $(TILE_BUILD)/place/moved_clock.txt; \
	  test $$? -eq 1
	grep "FAIL clock pin clk on S edge" $(TILE_BUILD)/place/moved_clock.txt
	sed '/^ *- spare_3_/d' $(TILE_BUILD)/place/global.def > $(TILE_BUILD)/place/lost_spares.def
	! cmp -s $(TILE_BUILD)/place/global.def $(TILE_BUILD)/place/lost_spares.def
	python3 scripts/check_floorplan.py mxu_tile $(TILE_BUILD)/place/lost_spares.def > $(TILE_BUILD)/place/lost_spares.txt; \
	  test $$? -eq 1
	grep "FAIL 11 spare groups" $(TILE_BUILD)/place/lost_spares.txt

# The stage checks must fail on constraints that name a missing port and leave
# the ports without a delay, and on a cell whose supply pin is open.
tile-stage-check-fail: $(TILE_BUILD)/place/global.odb
	sed -e 's/^set_output_delay .*//' -e 's/^set_input_delay .*//' \
	  -e '$$a set_input_delay 0 -clock clk [get_ports no_such_port]' \
	  $(TILE_SDC) > $(TILE_BUILD)/place/broken.sdc
	! $(tile_pin) BUILD=$(BUILD) CHECK_STAGE=place/global SDC=$(TILE_BUILD)/place/broken.sdc \
	  $(call pnr_run,flow/mxu_tile/check.tcl,$(TILE_BUILD)/place/broken_sdc.log)
	grep -E "stage check: [1-9][0-9]* constraint gaps, [1-9][0-9]* unmatched" $(TILE_BUILD)/place/broken_sdc.log
	grep "input ports missing set_input_delay" $(TILE_BUILD)/place/broken_sdc.log
	! $(tile_pin) BUILD=$(BUILD) CHECK_STAGE=place/global CHECK_OPEN_SUPPLY=1 \
	  $(call pnr_run,flow/mxu_tile/check.tcl,$(TILE_BUILD)/place/open_supply.log)
	grep -E "stage check: .* [1-9][0-9]* open supply pins" $(TILE_BUILD)/place/open_supply.log

# Constraints and taps before routing
TILE_EARLY_OUT ?= $(BUILD)/signoff/mxu_tile.early

tile-early: $(TILE_BUILD)/place/global.odb
	$(tile_pin) signoff run $(TILE_SIGNOFF) --early $(TILE_BUILD)/place/global.def --out $(TILE_EARLY_OUT) -j $(THREADS)

# What CI runs: the flow through global placement, then the checks
tile-ci: tile-equiv tile-equiv-fail tile-check tile-check-fail tile-stage-check-fail tile-early
