# rodna_mxu: synthesis to GDS of the top, checks, picture and sign-off

TOP_BUILD := $(BUILD)/rodna_mxu
TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/rodna_mxu.json"))["files"]))')
TOP_SDC := constraints/rodna_mxu.func.sdc
TOP_SHIFT_SDC := constraints/rodna_mxu.shift.sdc
TOP_SESSION := flow/lib.tcl flow/rodna_mxu/setup.tcl $(TOP_SDC) $(PNR_HOOKS)
TOP_SIGNOFF := signoff/rodna_mxu.toml

# The tile's abstract, timing views, netlist and layout, from the tile flow.
# TOP_TILE_VIEWS are the prerequisites that make the tile flow run first,
# the fast corner's view too, which the ECO stage times.
TOP_TILE_LEF ?= $(TILE_BUILD)/views/mxu_tile.lef
TOP_TILE_LIB ?= $(TILE_BUILD)/views/mxu_tile_ss.lib
TOP_TILE_LIB_FF ?= $(TILE_BUILD)/views/mxu_tile_ff.lib
TOP_TILE_GDS ?= $(TILE_BUILD)/views/mxu_tile.gds
TOP_TILE_NETLIST ?= $(TILE_BUILD)/place/mxu_tile.v
TOP_TILE_VIEWS ?= $(TOP_TILE_LEF) $(TOP_TILE_LIB) $(TOP_TILE_LIB_FF)
top_tile_files = $(TOP_TILE_LEF) $(wildcard $(TOP_TILE_LIB) $(TOP_TILE_LIB_FF) $(TOP_TILE_NETLIST))
top_env = BUILD=$(BUILD) RCX_EXE=$(RCX) TILE_LEF=$(TOP_TILE_LEF) TILE_LIB_SS=$(TOP_TILE_LIB) TILE_LIB_FF=$(TOP_TILE_LIB_FF) \
  TILE_NETLIST=$(TOP_TILE_NETLIST)

# At most four threads, on cores of their own
TOP_CPUS ?= 4-7
$(TOP_BUILD)/%: THREADS := 4
top_pin = taskset -c $(TOP_CPUS) env

# Each stage depends on a stamp that holds the hashes of its inputs and the
# tool's version, rewritten only when these change.
top_stamp = @mkdir -p $(@D); \
  { sha256sum $(1); echo '$(2)'; } > $@.new; \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# One layout stage: $(call top_stage,SCRIPT,LOG,SETTINGS)
top_stage = @mkdir -p $(@D); $(top_env) $(3) $(top_pin) $(call pnr_run,$(1),$(2))

.PHONY: top-synth top-floorplan top-global top-place top-clock top-route top-eco top-final top-gds top-image \
  top-check top-check-fail top-early top-signoff top-ci top-views top-stamps-always

top-stamps-always:

# Synthesis of the top's own logic, the tiles as cells of their view
$(TOP_BUILD)/stamps/synth: top-stamps-always $(TOP_TILE_VIEWS)
	$(call top_stamp,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl flow/lib.tcl $(wildcard $(TOP_TILE_LIB)),$(synth_version))

$(TOP_BUILD)/synth/rodna_mxu.v: $(TOP_BUILD)/stamps/synth
	@mkdir -p $(@D)
	TILE_LIB=$(TOP_TILE_LIB) $(top_pin) $(call synth_run,rodna_mxu,$(TOP_RTL),$(TOP_SDC),$(@D),$(@D)/synth.log)
	@$(call synth_summary,$(@D)/synth.log)

top-synth: $(TOP_BUILD)/synth/rodna_mxu.v

# Floorplan: outline, tiles, rows and taps, regions, pins, scan flops and grid
$(TOP_BUILD)/stamps/floorplan: top-stamps-always $(TOP_BUILD)/synth/rodna_mxu.v
	$(call top_stamp,$(TOP_BUILD)/synth/rodna_mxu.v $(TOP_SESSION) $(top_tile_files) flow/rodna_mxu/floorplan.tcl flow/rodna_mxu/pdn.tcl flow/scan.tcl,$(pnr_version))

$(TOP_BUILD)/floorplan/rodna_mxu.odb: $(TOP_BUILD)/stamps/floorplan
	$(call top_stage,flow/rodna_mxu/floorplan.tcl,$(@D)/floorplan.log)

top-floorplan: $(TOP_BUILD)/floorplan/rodna_mxu.odb

# Global placement and scan chains
$(TOP_BUILD)/stamps/global: top-stamps-always $(TOP_BUILD)/floorplan/rodna_mxu.odb
	$(call top_stamp,$(TOP_BUILD)/floorplan/rodna_mxu.odb $(TOP_SESSION) $(top_tile_files) flow/rodna_mxu/place.tcl flow/rodna_mxu/scan.tcl flow/scan.tcl flow/spares.tcl,$(pnr_version))

$(TOP_BUILD)/place/global.odb: $(TOP_BUILD)/stamps/global
	$(call top_stage,flow/rodna_mxu/place.tcl,$(@D)/global.log,PLACE_STEP=global)

top-global: $(TOP_BUILD)/place/global.odb

# Repair and detailed placement
$(TOP_BUILD)/stamps/place: top-stamps-always $(TOP_BUILD)/place/global.odb
	$(call top_stamp,$(TOP_BUILD)/place/global.odb $(TOP_SESSION) $(top_tile_files) flow/rodna_mxu/place.tcl,$(pnr_version))

$(TOP_BUILD)/place/rodna_mxu.odb: $(TOP_BUILD)/stamps/place
	$(call top_stage,flow/rodna_mxu/place.tcl,$(@D)/place.log,PLACE_STEP=detail)
	@cat $(@D)/reports/summary.txt

top-place: $(TOP_BUILD)/place/rodna_mxu.odb

# Clock trees and repair on them
$(TOP_BUILD)/stamps/clock: top-stamps-always $(TOP_BUILD)/place/rodna_mxu.odb
	$(call top_stamp,$(TOP_BUILD)/place/rodna_mxu.odb $(TOP_SESSION) $(top_tile_files) flow/rodna_mxu/clock.tcl flow/rodna_mxu/tree.tcl,$(pnr_version))

$(TOP_BUILD)/clock/rodna_mxu.odb: $(TOP_BUILD)/stamps/clock
	$(call top_stage,flow/rodna_mxu/clock.tcl,$(@D)/clock.log)
	@cat $(@D)/reports/summary.txt $(@D)/reports/insertion.txt

top-clock: $(TOP_BUILD)/clock/rodna_mxu.odb

# Global and detailed routing
$(TOP_BUILD)/stamps/route: top-stamps-always $(TOP_BUILD)/clock/rodna_mxu.odb
	$(call top_stamp,$(TOP_BUILD)/clock/rodna_mxu.odb $(TOP_SESSION) $(top_tile_files) flow/rodna_mxu/route.tcl,$(pnr_version))

$(TOP_BUILD)/route/rodna_mxu.odb: $(TOP_BUILD)/stamps/route
	$(call top_stage,flow/rodna_mxu/route.tcl,$(@D)/route.log)
	@cat $(@D)/reports/summary.txt

top-route: $(TOP_BUILD)/route/rodna_mxu.odb

# ECO at the slow and fast corners: hold and setup on the extracted top
$(TOP_BUILD)/stamps/eco: top-stamps-always $(TOP_BUILD)/route/rodna_mxu.odb
	$(call top_stamp,$(TOP_BUILD)/route/rodna_mxu.odb $(TOP_SESSION) $(top_tile_files) flow/rodna_mxu/eco.tcl flow/rodna_mxu/tree.tcl,$(pnr_version))

$(TOP_BUILD)/eco/rodna_mxu.odb: $(TOP_BUILD)/stamps/eco
	$(call top_stage,flow/rodna_mxu/eco.tcl,$(@D)/eco.log)
	@cat $(@D)/reports/summary.txt

top-eco: $(TOP_BUILD)/eco/rodna_mxu.odb

# Insertion on the routed tree, fill, final database, DEF and netlist
$(TOP_BUILD)/stamps/final: top-stamps-always $(TOP_BUILD)/eco/rodna_mxu.odb
	$(call top_stamp,$(TOP_BUILD)/eco/rodna_mxu.odb $(TOP_SESSION) $(top_tile_files) flow/rodna_mxu/final.tcl flow/rodna_mxu/tree.tcl flow/rodna_mxu/reroute.txt flow/rcx.tcl flow/rodna_mxu/hold_ends.tcl,$(pnr_version) $(rcx_version))

$(TOP_BUILD)/final/rodna_mxu.odb: $(TOP_BUILD)/stamps/final
	$(call top_stage,flow/rodna_mxu/final.tcl,$(@D)/final.log)
	@cat $(@D)/reports/summary.txt

top-final: $(TOP_BUILD)/final/rodna_mxu.odb

# GDS: the kit's cell layouts and the tile's GDS merged under the final DEF,
# then written again without dates like the tile's. The technology file names
# its LEFs relative to the DEF's folder, so it is made there.
TOP_KIT_DIR := $(FLOW_HOME)/platforms/asap7
TOP_LEFS = $(shell echo 'source flow/lib.tcl; puts [kit_lef {LVT RVT SLVT}]' | tclsh) $(abspath $(TOP_TILE_LEF))
TOP_CELL_GDS = $(foreach tag,L R SL,$(TOP_KIT_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds) $(abspath $(TOP_TILE_GDS))
TOP_GDS := $(TOP_BUILD)/final/rodna_mxu.gds

$(TOP_GDS): $(TOP_BUILD)/final/rodna_mxu.odb $(TOP_TILE_GDS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_KIT_DIR)/KLayout/asap7.lyt \
	  --output $(@D)/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(@D)
	$(top_pin) klayout -zz -rd design_name=rodna_mxu -rd in_def=$$(realpath $(@D))/rodna_mxu.def \
	  -rd in_files="$(TOP_CELL_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(@D)/klayout.lyt \
	  -rd out_file=$(@D)/rodna_mxu.new.gds -r $(FLOW_HOME)/util/def2stream.py > $(@D)/gds.log 2>&1 \
	  || { tail -20 $(@D)/gds.log; exit 1; }
	$(top_pin) klayout -zz -rd gds=$(@D)/rodna_mxu.new.gds -r flow/gds_undated.py >> $(@D)/gds.log 2>&1 \
	  || { tail -20 $(@D)/gds.log; exit 1; }
	mv $(@D)/rodna_mxu.new.gds $@

top-gds: $(TOP_GDS)

# Hand-off: views written afresh from the signed-off top, one corner a
# session, timed against the tile's hand-off model of the same corner, its
# netlists with and without supply pins, GDS and parasitics as signed off,
# and the constraints of each mode. The models are written from constraints
# without the ports' driving cell, which they would count into every arc,
# and with scan_en free, so that they hold the arcs of both modes. The stamp
# reads the final files and never remakes them, so hand-off can't start a
# layout run.
TOP_HANDOFF := $(HANDOFF)/rodna_mxu
$(TOP_HANDOFF)/%: THREADS := 4
TOP_SIGNED := $(addprefix $(TOP_BUILD)/final/rodna_mxu.,odb spef gds v)
TOP_HANDOFF_FILES := $(addprefix $(TOP_HANDOFF)/,rodna_mxu.gds rodna_mxu.lef rodna_mxu_ss.lib rodna_mxu_tt.lib \
  rodna_mxu_ff.lib rodna_mxu.v rodna_mxu_pg.v rodna_mxu.spef rodna_mxu.func.sdc rodna_mxu.shift.sdc)
top_handoff_env = $(top_env) TILE_LIB_SS=$(TILE_HANDOFF)/mxu_tile_ss.lib TILE_LIB_TT=$(TILE_HANDOFF)/mxu_tile_tt.lib \
  TILE_LIB_FF=$(TILE_HANDOFF)/mxu_tile_ff.lib

$(TOP_BUILD)/stamps/handoff: top-stamps-always
	@$(call handoff_inputs,$(TOP_SIGNED))
	$(call top_stamp,$(TOP_SIGNED) $(TOP_SESSION) $(TOP_SHIFT_SDC) flow/rodna_mxu/views.tcl flow/rodna_mxu/sdc.tcl,$(pnr_version))

$(TOP_HANDOFF)/logs/view.sdc: $(TOP_SDC)
	@mkdir -p $(@D)
	grep -v -e '^set_driving_cell' -e '^set_case_analysis .*scan_en' $< > $@

$(TOP_HANDOFF)/rodna_mxu_%.lib: $(TOP_BUILD)/stamps/handoff $(TOP_HANDOFF)/logs/view.sdc $(TILE_HANDOFF)/mxu_tile_%.lib
	$(top_handoff_env) SDC=$(TOP_HANDOFF)/logs/view.sdc CORNER=$(shell echo $* | tr a-z A-Z) VIEW_FOLDER=$(@D) \
	  $(top_pin) $(call pnr_run,flow/rodna_mxu/views.tcl,$(@D)/logs/views_$*.log)
	$(call handoff_clean,$@ $(if $(filter ss,$*),$(@D)/rodna_mxu.lef $(@D)/rodna_mxu.v $(@D)/rodna_mxu_pg.v))
	$(if $(filter ss,$*),cmp $(TOP_BUILD)/final/rodna_mxu.v $(@D)/rodna_mxu.v)

$(TOP_HANDOFF)/rodna_mxu.lef $(TOP_HANDOFF)/rodna_mxu.v $(TOP_HANDOFF)/rodna_mxu_pg.v: $(TOP_HANDOFF)/rodna_mxu_ss.lib

$(TOP_HANDOFF)/rodna_mxu.gds $(TOP_HANDOFF)/rodna_mxu.spef: $(TOP_BUILD)/stamps/handoff
	@mkdir -p $(@D)
	cp $(TOP_BUILD)/final/$(@F) $@

$(TOP_HANDOFF)/rodna_mxu.%.sdc: $(TOP_BUILD)/stamps/handoff
	@mkdir -p $(@D)/logs
	$(top_env) SDC=constraints/rodna_mxu.$*.sdc SDC_OUT=$(abspath $@) \
	  $(top_pin) $(call pnr_run,flow/rodna_mxu/sdc.tcl,$(@D)/logs/sdc_$*.log)
	$(call handoff_clean,$@)

top-views: $(TOP_HANDOFF_FILES)

# Picture of the routed top
$(TOP_BUILD)/final/rodna_mxu.png: $(TOP_BUILD)/final/rodna_mxu.odb flow/rodna_mxu/image.tcl
	BUILD=$(BUILD) TILE_LEF=$(TOP_TILE_LEF) IMAGE_DEF=$(abspath $(TOP_BUILD)/final/rodna_mxu.def) IMAGE_FILE=$(abspath $@) \
	  QT_QPA_PLATFORM=offscreen $(top_pin) openroad -exit -no_init -gui flow/rodna_mxu/image.tcl > $(@D)/image.log 2>&1

top-image: $(TOP_BUILD)/final/rodna_mxu.png

# Floorplan targets, on the placed design
top-check: $(TOP_BUILD)/place/global.odb
	python3 scripts/check_floorplan_top.py $(TOP_BUILD)/place/global.def --lef $(TOP_TILE_LEF)

# The same check on a copy whose clock pin is moved to the south edge must fail.
top-check-fail: $(TOP_BUILD)/place/global.odb
	sed '/^ *- clk + NET clk/,/;/ s/\(PLACED\|FIXED\) ( \([0-9-]*\) [0-9-]* ) [A-Z]*/\1 ( \2 0 ) N/' \
	  $(TOP_BUILD)/place/global.def > $(TOP_BUILD)/place/moved_clock.def
	! cmp -s $(TOP_BUILD)/place/global.def $(TOP_BUILD)/place/moved_clock.def
	python3 scripts/check_floorplan_top.py $(TOP_BUILD)/place/moved_clock.def --lef $(TOP_TILE_LEF) \
	  > $(TOP_BUILD)/place/moved_clock.txt; test $$? -eq 1
	grep "FAIL clk on the north edge" $(TOP_BUILD)/place/moved_clock.txt

# Constraints and taps before routing
top-early: $(TOP_BUILD)/place/global.odb
	signoff run $(TOP_SIGNOFF) --early $(TOP_BUILD)/place/global.def --out $(BUILD)/signoff/rodna_mxu.early

# The whole sign-off run on the routed top, with the machine to itself
TOP_SIGNOFF_THREADS ?= 12

top-signoff: $(TOP_GDS)
	signoff run $(TOP_SIGNOFF) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/rodna_mxu -j $(TOP_SIGNOFF_THREADS)

# What CI runs: the flow through global placement, then the checks
top-ci:
	$(MAKE) top-global
	$(MAKE) top-check
	$(MAKE) top-check-fail
	$(MAKE) top-early
