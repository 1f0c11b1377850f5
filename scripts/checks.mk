# Checks of the targets that sign-off does not measure

CHECKS := $(BUILD)/checks

# At most two threads, on cores of their own. A run that outlives the
# time-out fails.
CHECK_CPUS ?= 12-13
CHECK_TIMEOUT ?= 1800
check_pin = timeout $(CHECK_TIMEOUT) taskset -c $(CHECK_CPUS) env
check-estimates check-flat check-timing-fail check-clock-fail check-power check-power-fail: THREADS := 2

# Inputs: the sign-off runs of both levels, or with CHECK_STAGE=place the
# placed databases, parasitics estimated from placement and ideal clocks.
# check_tile_spef and check_top_spef give a level's SPEF at a corner (SS, FF
# or TT). A SPEF under CHECKS/estimate is estimated from CHECK_TILE_DB or
# CHECK_TOP_DB.
CHECK_STAGE ?= final
ifeq ($(CHECK_STAGE),place)
CHECK_TILE_NETLIST ?= $(TILE_BUILD)/place/mxu_tile.v
CHECK_TOP_NETLIST ?= $(TOP_BUILD)/place/rodna_mxu.v
CHECK_TILE_DEF ?= $(TILE_BUILD)/place/mxu_tile.def
CHECK_TOP_DEF ?= $(TOP_BUILD)/place/rodna_mxu.def
check_tile_spef = $(CHECKS)/estimate/mxu_tile.spef
check_top_spef = $(CHECKS)/estimate/rodna_mxu.spef
CHECK_TREE ?= 0
CHECK_NOTE ?= placed netlists, estimated parasitics, ideal clocks
else
CHECK_TILE_RUN ?= $(BUILD)/signoff/mxu_tile
CHECK_TOP_RUN ?= $(BUILD)/signoff/rodna_mxu
CHECK_TILE_NETLIST ?= $(CHECK_TILE_RUN)/layout/final.v
CHECK_TOP_NETLIST ?= $(CHECK_TOP_RUN)/layout/final.v
CHECK_TILE_DEF ?= $(CHECK_TILE_RUN)/layout/final.def
CHECK_TOP_DEF ?= $(CHECK_TOP_RUN)/layout/final.def
check_tile_spef = $(CHECK_TILE_RUN)/parasitics/$(1).spef
check_top_spef = $(CHECK_TOP_RUN)/parasitics/$(1).spef
CHECK_TREE ?= 1
CHECK_NOTE ?= routed netlists, extracted parasitics
endif
CHECK_TILE_DB ?= $(TILE_BUILD)/place/mxu_tile.odb
CHECK_TOP_DB ?= $(TOP_BUILD)/place/rodna_mxu.odb
CHECK_TILE_LEF ?= $(TILE_BUILD)/views/mxu_tile.lef
CHECK_TILE_SYNTH ?= $(TILE_BUILD)/synth/mxu_tile.v
CHECK_TOP_SYNTH ?= $(TOP_BUILD)/synth/rodna_mxu.v

CHECK_PACKAGE := rtl/mxu_pkg.sv
CHECK_CELLS := $(CHECKS)/cells.v

# Each check's lines also go to CHECKS/NAME.txt.
check_log = set -o pipefail; mkdir -p $(CHECKS); $(1) 2>&1 | tee $(CHECKS)/$(2).txt

# A missing input fails the check that needs it.
check_inputs = for file in $(1); do \
  test -s $$file || { echo "CHECK $(2) FAIL missing input $$file"; exit 1; }; done

.PHONY: sizes checks checks-fail check-flat check-timing check-timing-fail check-clock check-clock-fail \
  check-floorplan check-floorplan-fail check-vt check-vt-fail check-power check-power-fail \
  check-scan check-scan-tile check-scan-top check-scan-fail check-reset check-reset-fail check-powerup-fail \
  check-estimates

checks: check-timing check-clock check-floorplan check-vt check-power check-scan check-reset check-gates

checks-fail: check-gates-fail check-timing-fail check-clock-fail check-floorplan-fail check-vt-fail check-power-fail \
  check-scan-fail check-reset-fail check-powerup-fail

# Cell models for the simulator, every flavour, from the kit's RVT models
$(CHECK_CELLS): scripts/cell_models.py
	@mkdir -p $(@D)
	python3 scripts/cell_models.py $@

# Estimated parasitics, for the levels whose SPEF lies under CHECKS/estimate
# $(call check_estimate,DATABASE,SPEF)
check_estimate = $(if $(findstring $(CHECKS)/estimate/,$(2)), \
  $(call check_inputs,$(1),estimates); mkdir -p $(CHECKS)/estimate; \
  $(check_pin) ESTIMATE_DB=$(1) ESTIMATE_SPEF=$(2) $(call pnr_run,scripts/estimate_spef.tcl,$(2:.spef=.log)),true)

check-estimates:
	@$(call check_estimate,$(CHECK_TILE_DB),$(call check_tile_spef,SS))
	@$(call check_estimate,$(CHECK_TOP_DB),$(call check_top_spef,SS))

# Flat sessions of the top and its 16 tiles, at SS and FF
# $(call check_flat_run,CORNER,FOLDER,SDC,EXTRA_TCL)
check_flat_run = rm -rf $(2) $(2).log; mkdir -p $(2); \
  ( $(check_pin) FLAT_CORNER=$(1) FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) FLAT_TILE_NETLIST=$(CHECK_TILE_NETLIST) \
  FLAT_TOP_SPEF=$(call check_top_spef,$(1)) FLAT_TILE_SPEF=$(call check_tile_spef,$(1)) \
  FLAT_SDC=$(3) FLAT_TREE=$(CHECK_TREE) FLAT_REPORTS=$(2) FLAT_EXTRA=$(4) \
  $(call pnr_run,scripts/flat_timing.tcl,$(2).log) )

check_levels = --top-netlist $(CHECK_TOP_NETLIST) --tile-netlist $(CHECK_TILE_NETLIST)

check_flat_inputs = $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) \
  $(foreach corner,$(1),$(call check_top_spef,$(corner)) $(call check_tile_spef,$(corner)))

check-flat: check-estimates
	@$(call check_inputs,$(call check_flat_inputs,SS FF),flat_timing)
	@for corner in SS FF; do \
	  echo "flat: $$corner session"; \
	  $(call check_flat_run,$$corner,$(CHECKS)/flat/$$corner,$(TOP_SDC),) \
	    || { echo "CHECK flat_timing FAIL the $$corner session stopped"; exit 1; }; \
	done

check-timing: check-flat
	@$(call check_log,python3 scripts/check_flat.py timing $(CHECKS)/flat/SS $(CHECKS)/flat/FF $(check_levels) --note "$(CHECK_NOTE)",timing)

check-clock: check-flat
	@$(call check_log,python3 scripts/check_flat.py clock $(CHECKS)/flat/SS $(CHECKS)/flat/FF $(check_levels) --note "$(CHECK_NOTE)",clock)

# A clock period of 300 ps must fail flat timing.
check-timing-fail: check-estimates
	@$(call check_inputs,$(call check_flat_inputs,SS FF),flat_timing)
	mkdir -p $(CHECKS)/fail
	sed 's/^set clk_period .*/set clk_period 300.0/' $(TOP_SDC) > $(CHECKS)/fail/fast_clock.sdc
	! cmp -s $(TOP_SDC) $(CHECKS)/fail/fast_clock.sdc
	@for corner in SS FF; do \
	  $(call check_flat_run,$$corner,$(CHECKS)/fail/flat_$$corner,$(CHECKS)/fail/fast_clock.sdc,) || exit 1; \
	done
	! python3 scripts/check_flat.py timing $(CHECKS)/fail/flat_SS $(CHECKS)/fail/flat_FF $(check_levels) > $(CHECKS)/fail/timing.txt
	grep "CHECK flat_timing FAIL setup" $(CHECKS)/fail/timing.txt

# 300 ps more on the clock of one tile's registers must fail the spread.
check-clock-fail: check-estimates
	@$(call check_inputs,$(call check_flat_inputs,SS FF),clock_tree)
	mkdir -p $(CHECKS)/fail
	@for corner in SS FF; do \
	  $(call check_flat_run,$$corner,$(CHECKS)/fail/skew_$$corner,$(TOP_SDC),scripts/late_tile_clock.tcl) || exit 1; \
	done
	! python3 scripts/check_flat.py clock $(CHECKS)/fail/skew_SS $(CHECKS)/fail/skew_FF $(check_levels) > $(CHECKS)/fail/clock.txt
	grep "CHECK clock_tree FAIL.* spread" $(CHECKS)/fail/clock.txt

# Utilization, outline, channels and pins, by the placement checks on the final DEFs
check-floorplan:
	@$(call check_inputs,$(CHECK_TILE_DEF) $(CHECK_TOP_DEF) $(CHECK_TILE_LEF),floorplan)
	@mkdir -p $(CHECKS); status=0; \
	python3 scripts/check_floorplan.py mxu_tile $(CHECK_TILE_DEF) > $(CHECKS)/floorplan_tile.log || status=1; \
	python3 scripts/check_floorplan_top.py $(CHECK_TOP_DEF) --lef $(CHECK_TILE_LEF) > $(CHECKS)/floorplan_top.log || status=1; \
	{ grep -h "^FAIL" $(CHECKS)/floorplan_tile.log $(CHECKS)/floorplan_top.log; \
	  sed -n 's/^[A-Z]* utilization \([0-9.]*\)%.*/FIGURE tile_utilization_pct \1/p' $(CHECKS)/floorplan_tile.log; \
	  sed -n 's/^[A-Z]* outline .* aspect \([0-9.]*\) .*/FIGURE top_aspect \1/p' $(CHECKS)/floorplan_top.log; \
	  if [ $$status = 0 ]; then echo "CHECK floorplan PASS tile and top targets met on $(CHECK_TILE_DEF) and $(CHECK_TOP_DEF)"; \
	  else echo "CHECK floorplan FAIL $$(cat $(CHECKS)/floorplan_*.log | grep -c '^FAIL') targets missed, see $(CHECKS)/floorplan_*.log"; fi; \
	} | tee $(CHECKS)/floorplan.txt; exit $$status

# A top outline 20% wider must fail.
check-floorplan-fail:
	@$(call check_inputs,$(CHECK_TOP_DEF) $(CHECK_TILE_LEF),floorplan)
	mkdir -p $(CHECKS)/fail
	awk '$$1 == "DIEAREA" { $$7 = int($$7 * 1.2) } { print }' $(CHECK_TOP_DEF) > $(CHECKS)/fail/wide.def
	! python3 scripts/check_floorplan_top.py $(CHECKS)/fail/wide.def --lef $(CHECK_TILE_LEF) > $(CHECKS)/fail/floorplan.txt
	grep "^FAIL outline" $(CHECKS)/fail/floorplan.txt

# SLVT share of the whole unit
check-vt:
	@$(call check_inputs,$(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST),slvt_share)
	@$(call check_log,python3 scripts/check_vt.py $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST),vt)

# Every RVT cell of the tile made SLVT must fail.
check-vt-fail:
	@$(call check_inputs,$(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST),slvt_share)
	mkdir -p $(CHECKS)/fail
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(CHECK_TILE_NETLIST) > $(CHECKS)/fail/slvt_tile.v
	! python3 scripts/check_vt.py $(CHECK_TOP_NETLIST) $(CHECKS)/fail/slvt_tile.v > $(CHECKS)/fail/vt.txt
	grep "CHECK slvt_share FAIL" $(CHECKS)/fail/vt.txt

# Idle and full-load activity of the whole unit's netlist, and its power at TT
CHECK_POWER_CLKS ?= 288
CHECK_POWER_CASES ?= tests/cases/workload

# $(call check_power_sim,WINDOW)
check_power_sim = printf '%s\n' $(CHECK_PACKAGE) $(CHECK_CELLS) $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) \
  tests/power/power_tb.sv +window=$(1) +cases=$(CHECK_POWER_CASES) +vcd=$(CHECKS)/power/$(1).vcd \
  +bounds=$(CHECKS)/power/$(1).bounds +clks=$(CHECK_POWER_CLKS) > $(CHECKS)/power/$(1).f; \
  $(check_pin) $(call sim_run,$(CHECKS)/power/$(1).f,power_tb,1) > $(CHECKS)/power/$(1).log 2>&1 \
  || { tail -5 $(CHECKS)/power/$(1).log; echo "CHECK idle_power FAIL the $(1) simulation stopped"; exit 1; }

# $(call check_power_run,WINDOW)
check_power_run = ( $(check_pin) FLAT_CORNER=TT FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) FLAT_TILE_NETLIST=$(CHECK_TILE_NETLIST) \
  FLAT_TOP_SPEF=$(call check_top_spef,TT) FLAT_TILE_SPEF=$(call check_tile_spef,TT) \
  FLAT_SDC=$(TOP_SDC) FLAT_TREE=$(CHECK_TREE) POWER_SCOPE=power_tb/dut POWER_VCD=$(CHECKS)/power/$(1).vcd \
  POWER_BOUNDS=$(CHECKS)/power/$(1).bounds POWER_REPORT=$(CHECKS)/power/$(1).power \
  $(call pnr_run,scripts/flat_power.tcl,$(CHECKS)/power/power_$(1).log) )

check-power: $(CHECK_CELLS) check-estimates
	@$(call check_inputs,$(call check_flat_inputs,TT),idle_power)
	@rm -rf $(CHECKS)/power; mkdir -p $(CHECKS)/power
	@for window in idle full; do \
	  echo "power: $$window simulation and analysis"; \
	  $(call check_power_sim,$$window); \
	  $(call check_power_run,$$window) || { echo "CHECK idle_power FAIL the $$window power analysis stopped"; exit 1; }; \
	  rm -f $(CHECKS)/power/$$window.vcd; \
	done
	@$(call check_log,python3 scripts/check_power.py $(CHECKS)/power/idle.power $(CHECKS)/power/full.power \
	  --idle-log $(CHECKS)/power/idle.log --full-log $(CHECKS)/power/full.log $(check_levels) --note "$(CHECK_NOTE)",power)

# The full-load report given as the idle one must fail on the ratio.
check-power-fail: check-power
	mkdir -p $(CHECKS)/fail
	! python3 scripts/check_power.py $(CHECKS)/power/full.power $(CHECKS)/power/full.power \
	  --idle-log $(CHECKS)/power/idle.log --full-log $(CHECKS)/power/full.log $(check_levels) > $(CHECKS)/fail/power.txt
	grep "CHECK idle_power FAIL idle .* is 100.00% of full load" $(CHECKS)/fail/power.txt

# Scan shift through every chain, tile and top
# $(call check_scan_run,LEVEL,TOP,NETLISTS,DEFINES)
check_scan_run = rm -rf $(CHECKS)/scan_$(1); \
  python3 scripts/check_scan.py prepare $(1) $(CHECKS)/scan_$(1) $(3) --top $(2) && \
  printf '%s\n' $(CHECK_CELLS) $(3) tests/scan/scan_shift_tb.sv $(4) +pattern=$(CHECKS)/scan_$(1)/pattern.txt \
    +out=$(CHECKS)/scan_$(1)/out.txt +cycles=$$(python3 -c 'import json; print(json.load(open("$(CHECKS)/scan_$(1)/chains.json"))["cycles"])') \
    > $(CHECKS)/scan_$(1)/files.f && \
  { $(check_pin) $(call sim_run,$(CHECKS)/scan_$(1)/files.f,scan_shift_tb,1) > $(CHECKS)/scan_$(1)/sim.log 2>&1 \
    || echo "scan: the simulation stopped, see $(CHECKS)/scan_$(1)/sim.log"; } && \
  python3 scripts/check_scan.py judge $(1) $(CHECKS)/scan_$(1)

check-scan: check-scan-tile check-scan-top

check-scan-tile: $(CHECK_CELLS)
	@$(call check_inputs,$(CHECK_TILE_NETLIST),scan_shift_tile)
	@$(call check_log,$(call check_scan_run,tile,mxu_tile,$(CHECK_TILE_NETLIST),),scan_tile)

check-scan-top: $(CHECK_CELLS)
	@$(call check_inputs,$(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST),scan_shift_top)
	@$(call check_log,$(call check_scan_run,top,rodna_mxu,$(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST),+define+SCAN_TOP),scan_top)

# A tile whose first scan flop has its enable held low must fail.
check-scan-fail: $(CHECK_CELLS)
	@$(call check_inputs,$(CHECK_TILE_NETLIST),scan_shift_tile)
	mkdir -p $(CHECKS)/fail
	python3 scripts/check_scan.py tie $(CHECK_TILE_NETLIST) $(CHECKS)/fail/tied_tile.v
	! { $(call check_scan_run,tile_tied,mxu_tile,$(CHECKS)/fail/tied_tile.v,); } > $(CHECKS)/fail/scan.txt
	grep "CHECK scan_shift_tile_tied FAIL" $(CHECKS)/fail/scan.txt

# Four-state reset of the RTL and of the synthesized netlists, with both resets
# low from time 0 and in order A (both pins high at power-up and falling
# together, rst_n released first)
# $(call check_reset_run,NAME,SOURCES,PLUSARGS)
check_reset_run = rm -rf $(CHECKS)/reset_$(1); mkdir -p $(CHECKS)/reset_$(1); \
  printf '%s\n' $(CHECK_PACKAGE) $(CHECK_CELLS) $(2) tests/reset/reset_tb.sv $(3) > $(CHECKS)/reset_$(1)/files.f; \
  $(check_pin) $(call sim_run,$(CHECKS)/reset_$(1)/files.f,reset_tb,1) > $(CHECKS)/reset_$(1)/sim.log 2>&1; \
  python3 scripts/check_reset.py judge $(1) $(CHECKS)/reset_$(1)/sim.log

# The unit after a power-up whose APB side sends its stale configuration,
# with two power-up values of PASS_LEN and in four orders of the resets. In A
# both pins fall together, in B a short rst_n pulse comes before preset_n, in C
# clk stays stopped until the APB reset has ended, and in D rst_n is followed
# by a preset_n pulse shorter than a pclk period. The netlist runs set the
# same registers through a copy of the top netlist (check_powerup_netlist_run).
# $(call check_powerup_run,ORDER,PASS_LEN)
check_powerup_run = rm -rf $(CHECKS)/powerup_$(1)_$(2); mkdir -p $(CHECKS)/powerup_$(1)_$(2); \
  printf '%s\n' $(CHECK_PACKAGE) $(CHECK_CELLS) $(check_reset_rtl) tests/reset/powerup_tb.sv \
    +order=$(1) +pass_len=$(2) > $(CHECKS)/powerup_$(1)_$(2)/files.f; \
  $(check_pin) $(call sim_run,$(CHECKS)/powerup_$(1)_$(2)/files.f,powerup_tb,1) > $(CHECKS)/powerup_$(1)_$(2)/sim.log 2>&1; \
  python3 scripts/check_reset.py powerup $(1)_$(2) $(CHECKS)/powerup_$(1)_$(2)/sim.log

# Power-up runs of the synthesized netlists. The kit's flops keep their state
# in a UDP, which no force can leave a value in, so the registers that the
# bench sets become flops with a variable for their state, in a copy of the
# top netlist. The copy's powerup_state.svh sets them by their cells' names,
# and the register record of the top's synthesis confirms their polarity.
# $(call check_powerup_prepare,NETLIST,FOLDER)
check_powerup_prepare = rm -rf $(2); \
  python3 scripts/powerup_netlist.py prepare tests/reset/powerup_tb.sv $(1) $(2) \
    --registers $(dir $(CHECK_TOP_SYNTH))reports/registers.tsv \
  || { echo "CHECK powerup_netlist FAIL no copy of $(1) for the power-up runs"; false; }

# $(call check_powerup_netlist_run,NAME,FOLDER,ORDER,PASS_LEN)
check_powerup_netlist_run = rm -rf $(CHECKS)/powerup_$(1); mkdir -p $(CHECKS)/powerup_$(1); \
  printf '%s\n' +define+POWERUP_NETLIST +incdir+$(2) $(CHECK_PACKAGE) $(CHECK_CELLS) $(2)/rodna_mxu.v $(2)/flops.v \
    $(CHECK_TILE_SYNTH) tests/reset/powerup_tb.sv +order=$(3) +pass_len=$(4) > $(CHECKS)/powerup_$(1)/files.f; \
  $(check_pin) $(call sim_run,$(CHECKS)/powerup_$(1)/files.f,powerup_tb,1) > $(CHECKS)/powerup_$(1)/sim.log 2>&1; \
  python3 scripts/check_reset.py powerup $(1) $(CHECKS)/powerup_$(1)/sim.log

# Every power-up run, on the RTL and on the netlist, for the recipe of
# check-reset, whose shell variable status they set on a failure
check_powerup_runs = { $(call check_powerup_prepare,$(CHECK_TOP_SYNTH),$(CHECKS)/powerup_state); } || status=1; \
  for order in A B C D; do for length in 10 100; do \
    $(call check_powerup_run,$${order},$${length}) || status=1; \
    $(call check_powerup_netlist_run,netlist_$${order}_$${length},$(CHECKS)/powerup_state,$${order},$${length}) \
      || status=1; \
  done; done

# The unit after a W1C of STATUS.SAT that ends before preset_n falls, with
# the core running on. Once SYNC is back at 0 after the APB reset, SAT must
# read 0. The fall comes (a) within the pclk cycle after the write's last
# edge, (b) up to 3 ns after one of the three pclk edges that follow, (c) up
# to 3 ns after the next edge, with the write right behind a CTRL or PASS_LEN
# write whose transfer is still in flight, and (d) as in (a), with the write
# behind a CTRL and a PASS_LEN write. It runs on the RTL and the netlists.
# $(call check_w1c_run,NAME,SOURCES)
check_w1c_run = rm -rf $(CHECKS)/w1c_$(1); mkdir -p $(CHECKS)/w1c_$(1); \
  printf '%s\n' $(CHECK_PACKAGE) $(CHECK_CELLS) $(2) tests/reset/w1c_tb.sv > $(CHECKS)/w1c_$(1)/files.f; \
  $(check_pin) $(call sim_run,$(CHECKS)/w1c_$(1)/files.f,w1c_tb,1) > $(CHECKS)/w1c_$(1)/sim.log 2>&1; \
  python3 scripts/check_reset.py w1c $(1) $(CHECKS)/w1c_$(1)/sim.log

# Every reset run. The check fails if any of them fails.
check_reset_rtl = $(filter-out $(CHECK_PACKAGE),$(TOP_RTL))
check_reset_netlists = $(CHECK_TOP_SYNTH) $(CHECK_TILE_SYNTH)

check-reset: $(CHECK_CELLS)
	@$(call check_inputs,$(check_reset_netlists),reset)
	@$(call check_log,{ status=0; \
	  $(call check_reset_run,rtl,$(check_reset_rtl),) || status=1; \
	  $(call check_reset_run,rtl_order_a,$(check_reset_rtl),+order=A) || status=1; \
	  $(call check_reset_run,netlist,$(check_reset_netlists),) || status=1; \
	  $(call check_reset_run,netlist_order_a,$(check_reset_netlists),+order=A) || status=1; \
	  $(call check_w1c_run,rtl,$(check_reset_rtl)) || status=1; \
	  $(call check_w1c_run,netlist,$(check_reset_netlists)) || status=1; \
	  $(check_powerup_runs); exit $$status; },reset)

# The netlist whose registers behind res_valid have no reset must fail.
check-reset-fail: $(CHECK_CELLS)
	@$(call check_inputs,$(CHECK_TOP_SYNTH) $(CHECK_TILE_SYNTH),reset)
	mkdir -p $(CHECKS)/fail
	python3 scripts/check_reset.py unreset $(CHECK_TOP_SYNTH) rodna_mxu res_valid $(CHECKS)/fail/unreset.v
	! { $(call check_reset_run,unreset,$(CHECKS)/fail/unreset.v $(CHECK_TILE_SYNTH)); } > $(CHECKS)/fail/reset.txt
	grep "CHECK reset_unreset FAIL unknown after reset: res_valid" $(CHECKS)/fail/reset.txt

# A netlist whose core ignores the APB reset must fail order A.
check-powerup-fail: $(CHECK_CELLS)
	@$(call check_inputs,$(CHECK_TOP_SYNTH) $(CHECK_TILE_SYNTH),powerup)
	mkdir -p $(CHECKS)/fail
	python3 scripts/powerup_netlist.py stuck $(CHECK_TOP_SYNTH) $(CHECKS)/fail/apb_reset_ignored.v \
	  u_apb_pin_reset_sync.reset_n=1 u_apb_domain_reset_sync.reset_n=1
	$(call check_powerup_prepare,$(CHECKS)/fail/apb_reset_ignored.v,$(CHECKS)/fail/powerup_state)
	! { $(call check_powerup_netlist_run,ignored_A_10,$(CHECKS)/fail/powerup_state,A,10); } > $(CHECKS)/fail/powerup.txt
	grep "CHECK powerup_ignored_A_10 FAIL" $(CHECKS)/fail/powerup.txt

# Placed cells of the top by kind, and its repeaters and hold buffers by the
# units that their nets join (the specification's Sizes section), then the
# steps, cells and nets of the eight largest classes of each. Their wire is
# read from the routed DEF beside the netlist, so it is left out at
# CHECK_STAGE=place and when sign-off kept no DEF. The tile's pins sit in a
# variable because a comma written out in the call would end its argument.
sizes_block := mxu_tile:out_valid,out_mant,out_lsc,out_sat,scan_out
sizes_def = $(if $(filter place,$(CHECK_STAGE)),,$(wildcard $(CHECK_TOP_DEF)))

sizes:
	@$(call check_inputs,$(CHECK_TOP_NETLIST),sizes)
	@$(call check_log,python3 scripts/size_breakdown.py $(CHECK_TOP_NETLIST) --block $(sizes_block) \
	  --detail 8 $(sizes_def:%=--def %),sizes)

# Clock gate enables, by the bench's own checks, which read the enables
# inside the design and so run on RTL alone (MXU_GATE_CHECKS). Every run of
# the bench's list must pass and report the cycles it checked.
GATE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/rodna_mxu.json"))["files"]))')
GATE_RUNS := $(shell python3 -c 'import json; print(" ".join(r.replace(" ", ",") for r in json.load(open("designs/rodna_mxu.json"))["bench"]["plusargs"]))')

# $(call gate_bench,RTL_FOLDER,FOLDER,RUNS)
gate_bench = mkdir -p $(2); \
  { echo +define+MXU_GATE_CHECKS; echo $(CHECK_PACKAGE:rtl/%=$(1)/%); echo $(CHECK_CELLS); \
    for file in $(filter-out $(CHECK_PACKAGE),$(GATE_RTL)); do echo $(1)/$${file\#rtl/}; done; \
    echo tb/rodna_mxu_tb.sv; } > $(2)/files.f; \
  for run in $(3); do \
    $(check_pin) $(SIM) sim -f $(2)/files.f --top rodna_mxu_tb --seed 1 --threads 1 --cache $(2)/cache \
      $$(echo $$run | tr , ' ') +period_ns=1.01725 > $(2)/$$run.log 2>&1; \
    echo "$$run $$? $$(grep -h '^gate enable checks' $(2)/$$run.log | tail -1) $$(tail -1 $(2)/$$run.log)"; \
  done

.PHONY: check-gates check-gates-fail
check-gates: $(CHECK_CELLS)
	@mkdir -p $(CHECKS)/gates
	@$(call check_log,{ $(call gate_bench,rtl,$(CHECKS)/gates,$(GATE_RUNS)); } | tee $(CHECKS)/gates/runs.txt; \
	  passed=$$(grep -c " 0 gate enable checks: root gate in [1-9][0-9]* cycles, tiles in [1-9][0-9]* tile cycles BENCH PASS$$" $(CHECKS)/gates/runs.txt); \
	  if [ $$passed -eq $(words $(GATE_RUNS)) ]; then echo "CHECK gate_enables PASS $$passed of $(words $(GATE_RUNS)) runs"; \
	  else echo "CHECK gate_enables FAIL $$passed of $(words $(GATE_RUNS)) runs pass with their gates checked"; exit 1; fi,gates)

# A tile whose product gate no longer opens in reset must fail.
check-gates-fail: $(CHECK_CELLS)
	rm -rf $(CHECKS)/fail/gates_rtl; mkdir -p $(CHECKS)/fail; cp -r rtl $(CHECKS)/fail/gates_rtl
	sed -i 's/assign product_enable = t0_update || !rst_n;/assign product_enable = t0_update;/' $(CHECKS)/fail/gates_rtl/mxu_tile.sv
	! cmp -s rtl/mxu_tile.sv $(CHECKS)/fail/gates_rtl/mxu_tile.sv
	$(call gate_bench,$(CHECKS)/fail/gates_rtl,$(CHECKS)/fail/gates,+test=workload)
	! grep -q "BENCH PASS" $(CHECKS)/fail/gates/+test=workload.log
	grep -m1 "product gate enable 0, expected 1" $(CHECKS)/fail/gates/+test=workload.log

# The kit's deck on every spare group of the top, for the rule that the
# router's M1 pieces on the tie nets broke; sign-off's DRC sees only sampled
# windows. A layout whose tie nets were not routed again must fail.
SPARE_DRC_RULE ?= V0.M1.AUX.3
check-spare-drc:
	@$(call check_inputs,$(TOP_BUILD)/final/rodna_mxu.gds $(TOP_BUILD)/final/rodna_mxu.def,spare_drc)
	@$(call check_log,$(check_pin) $(PYTHON_EXE) scripts/spare_drc.py $(TOP_BUILD)/final/rodna_mxu.gds \
	  $(TOP_BUILD)/final/rodna_mxu.def $(CHECKS)/spare_drc --rule $(SPARE_DRC_RULE) --jobs $(THREADS),spare_drc)

# Crosstalk: setup at SS and hold at FF, in both modes, at the tile, the top
# and flat, each timed with the router's coupling model and without it on an
# extraction with coupling capacitance (scripts/crosstalk.tcl, judged by
# scripts/check_crosstalk.py). The tile and the top are extracted in their
# sessions from the final DEF; flat timing reads both levels' SPEF files with
# their couplings. XT_JOBS sessions run side by side on XT_CPUS, two threads
# each. The tile's views are those that the top's sign-off reads.
XT := $(CHECKS)/crosstalk
XT_CPUS ?= 10-13
XT_JOBS ?= 2
xt_pin = timeout $(CHECK_TIMEOUT) taskset -c $(XT_CPUS) env
XT_INPUTS = $(CHECK_TILE_DEF) $(CHECK_TOP_DEF) $(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST) $(CHECK_TILE_LEF) \
  $(TOP_TILE_LIB) $(TOP_TILE_LIB_FF)
xt_env = XT_TILE_DEF=$(CHECK_TILE_DEF) XT_TOP_DEF=$(CHECK_TOP_DEF) XT_TILE_NETLIST=$(CHECK_TILE_NETLIST) \
  XT_TOP_NETLIST=$(CHECK_TOP_NETLIST) XT_TILE_LEF=$(CHECK_TILE_LEF) XT_TILE_SPEF=$(1)/spef/mxu_tile.spef \
  XT_TOP_SPEF=$(1)/spef/rodna_mxu.spef

# $(call xt_sessions,FOLDER,TOP_SDC_OF_MODE,TILE_SDC_OF_MODE): extraction of both levels, then twelve sessions
xt_sessions = rm -rf $(1); mkdir -p $(1)/spef; \
  $(xt_pin) XT_DEF=$(CHECK_TILE_DEF) XT_TILE_LEF= XT_SPEF=$(1)/spef/mxu_tile.spef THREADS=2 \
    $(call pnr_run,scripts/crosstalk_extract.tcl,$(1)/spef/mxu_tile.log) & \
  $(xt_pin) XT_DEF=$(CHECK_TOP_DEF) XT_TILE_LEF=$(CHECK_TILE_LEF) XT_SPEF=$(1)/spef/rodna_mxu.spef \
    $(call pnr_run,scripts/crosstalk_extract.tcl,$(1)/spef/rodna_mxu.log) & \
  wait; test -s $(1)/spef/mxu_tile.spef && test -s $(1)/spef/rodna_mxu.spef || exit 1; \
  for level in tile top flat; do for corner in SS FF; do for mode in func shift; do \
    echo "$$level $$corner $$mode"; done; done; done | \
  xargs -P $(XT_JOBS) -L 1 sh -c 'level=$$0 corner=$$1 mode=$$2; \
    lib=$(TOP_TILE_LIB); [ $$corner = FF ] && lib=$(TOP_TILE_LIB_FF); \
    sdc=$(2); [ $$level = tile ] && sdc=$(3); sdc=$$(echo $$sdc | sed "s/MODE/$$mode/"); \
    $(xt_pin) $(call xt_env,$(1)) XT_LEVEL=$$level XT_CORNER=$$corner XT_MODE=$$mode XT_TILE_LIB=$$lib \
      XT_SDC=$$sdc XT_OUT=$(1)/$${level}_$${corner}_$$mode FLOW_HOOKS=$(PNR_HOOKS) \
      $(PNR) -exit -no_splash -threads 2 scripts/crosstalk.tcl > $(1)/$${level}_$${corner}_$$mode.log 2>&1 \
      || { echo "crosstalk: session $$level $$corner $$mode stopped"; tail -5 $(1)/$${level}_$${corner}_$$mode.log; }'

.PHONY: check-crosstalk check-crosstalk-fail
check-crosstalk check-crosstalk-fail: THREADS := 2
check-crosstalk:
	@$(call check_inputs,$(XT_INPUTS),crosstalk)
	@$(call xt_sessions,$(XT),constraints/rodna_mxu.MODE.sdc,constraints/mxu_tile.MODE.sdc)
	@$(call check_log,python3 scripts/check_crosstalk.py $(XT) --note "$(CHECK_NOTE)",crosstalk)

# A functional clock period of 700 ps must put endpoints below the floor, and
# a session taken away must fail the check.
check-crosstalk-fail:
	@$(call check_inputs,$(XT_INPUTS),crosstalk)
	mkdir -p $(CHECKS)/fail
	for level in rodna_mxu mxu_tile; do \
	  sed -e 's/^set clk_period .*/set clk_period 700.0/' -e 's/^set period .*/set period 700.0/' \
	    constraints/$$level.func.sdc > $(CHECKS)/fail/xt_$$level.func.sdc; \
	  ! cmp -s constraints/$$level.func.sdc $(CHECKS)/fail/xt_$$level.func.sdc || exit 1; \
	  cp constraints/$$level.shift.sdc $(CHECKS)/fail/xt_$$level.shift.sdc; done
	@$(call xt_sessions,$(CHECKS)/fail/crosstalk,$(CHECKS)/fail/xt_rodna_mxu.MODE.sdc,$(CHECKS)/fail/xt_mxu_tile.MODE.sdc)
	! python3 scripts/check_crosstalk.py $(CHECKS)/fail/crosstalk > $(CHECKS)/fail/crosstalk.txt
	grep "CHECK crosstalk FAIL .* endpoints below 0 ps" $(CHECKS)/fail/crosstalk.txt
	rm -rf $(CHECKS)/fail/crosstalk/flat_FF_shift
	! python3 scripts/check_crosstalk.py $(CHECKS)/fail/crosstalk > $(CHECKS)/fail/crosstalk_missing.txt
	grep "CHECK crosstalk FAIL missing or unreadable result" $(CHECKS)/fail/crosstalk_missing.txt
