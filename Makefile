SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build/flow
THREADS ?= 8
export THREADS
SYNTH_RESULTS := $(BUILD)/results/asap7/tarsier_tsi/base

export FLOW_HOME
export FLOW_BUILD := $(BUILD)
export TMPDIR := /tmp

# the platform sets its own list over the design's, so the list goes on make's command line
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

RTL := $(wildcard rtl/*.sv)
CONSTRAINTS := $(wildcard constraints/*.sdc)
STAGE_COMMON := flow/common.tcl $(CONSTRAINTS)

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(BUILD) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE_CELLS)"
OPENROAD := openroad -exit -no_init -threads $(THREADS)
PYTHON_EXE ?= /opt/eda/bin/python

.PHONY: all synth floorplan place cts cts_repair global_route route eco eco-buffers final ci-flow check-floorplan check-floorplan-bad early ci bench signoff views clean-flow picture

all: views

# synthesis
synth: $(SYNTH_RESULTS)/1_2_yosys.v

$(SYNTH_RESULTS)/1_2_yosys.v: $(RTL) flow/config.mk
	mkdir -p $(BUILD)
	$(ORFS) clean_synth
	$(ORFS) synth 2>&1 | tee $(BUILD)/synth.log

# own stages, each from the previous stage's database
define stage
	mkdir -p $(BUILD)/logs
	$(OPENROAD) flow/$(1).tcl 2>&1 | tee $(BUILD)/logs/$(1).log
endef

$(BUILD)/2_floorplan.odb: $(SYNTH_RESULTS)/1_2_yosys.v flow/floorplan.tcl flow/common.tcl
	$(call stage,floorplan)

$(BUILD)/3_tapcell.odb: $(BUILD)/2_floorplan.odb flow/tapcell.tcl flow/common.tcl
	$(call stage,tapcell)

$(BUILD)/4_pdn.odb: $(BUILD)/3_tapcell.odb flow/pdn.tcl flow/common.tcl
	$(call stage,pdn)

$(BUILD)/5_scan.odb: $(BUILD)/4_pdn.odb flow/scan.tcl flow/common.tcl
	$(call stage,scan)

$(BUILD)/6_global_place.odb: $(BUILD)/5_scan.odb flow/global_place.tcl $(STAGE_COMMON)
	$(call stage,global_place)

$(BUILD)/7_stitch.odb: $(BUILD)/6_global_place.odb flow/stitch.tcl flow/common.tcl
	$(call stage,stitch)

$(BUILD)/8_place.odb: $(BUILD)/7_stitch.odb flow/place.tcl $(STAGE_COMMON)
	$(call stage,place)

$(BUILD)/9_cts.odb: $(BUILD)/8_place.odb flow/cts.tcl $(STAGE_COMMON)
	$(call stage,cts)

# repair in func25, then hold in func10 and shift, each in a session of its own mode
$(BUILD)/10_cts_repair.odb: $(BUILD)/9_cts.odb flow/cts_repair.tcl flow/mode_hold.tcl flow/mode_session.tcl $(STAGE_COMMON)
	$(call stage,cts_repair)
	MODE=func10 STAGE_IN=10_cts_repair_func25 STAGE_OUT=10_cts_repair_func10 $(OPENROAD) flow/mode_hold.tcl 2>&1 | tee $(BUILD)/logs/mode_hold_func10.log
	MODE=shift STAGE_IN=10_cts_repair_func10 STAGE_OUT=10_cts_repair $(OPENROAD) flow/mode_hold.tcl 2>&1 | tee $(BUILD)/logs/mode_hold_shift.log

$(BUILD)/11_global_route.odb: $(BUILD)/10_cts_repair.odb flow/global_route.tcl $(STAGE_COMMON)
	$(call stage,global_route)

# Detailed routing is most of the run, so it has its own thread count, pinned so that runs repeat.
# The router's peak follows its batches of work, not its threads (runs/closure.rst, router memory),
# so it takes every core.
ROUTE_THREADS ?= 14
ROUTE_PASSES ?= 30
ANTENNA_ROUNDS ?= 2
$(BUILD)/12_detail_route.odb: $(BUILD)/11_global_route.odb flow/detail_route.tcl flow/common.tcl
	mkdir -p $(BUILD)/logs
	THREADS=$(ROUTE_THREADS) ROUTE_PASSES=$(ROUTE_PASSES) ANTENNA_ROUNDS=$(ANTENNA_ROUNDS) openroad -exit -no_init -threads $(ROUTE_THREADS) flow/detail_route.tcl 2>&1 | tee $(BUILD)/logs/detail_route.log

# The last repairs on the routed database, on its extracted wires, by threshold-voltage swaps that
# keep every footprint and wire: func25 repairs setup and hold, func10 and shift hold, each in a
# session of its own mode (flow/eco_swap.tcl). On the way to final since 1.1, since the repairs before
# routing see estimated wires.
$(BUILD)/13_eco.odb: $(BUILD)/12_detail_route.odb flow/eco_extract.tcl flow/eco_swap.tcl flow/mode_session.tcl $(STAGE_COMMON)
	mkdir -p $(BUILD)/logs
	STAGE_IN=12_detail_route $(OPENROAD) flow/eco_extract.tcl 2>&1 | tee $(BUILD)/logs/eco_extract.log
	MODE=func25 STAGE_IN=12_detail_route STAGE_OUT=13_eco_func25 $(OPENROAD) flow/eco_swap.tcl 2>&1 | tee $(BUILD)/logs/eco_func25.log
	MODE=func10 STAGE_IN=13_eco_func25 STAGE_OUT=13_eco_func10 $(OPENROAD) flow/eco_swap.tcl 2>&1 | tee $(BUILD)/logs/eco_func10.log
	MODE=shift STAGE_IN=13_eco_func10 STAGE_OUT=13_eco $(OPENROAD) flow/eco_swap.tcl 2>&1 | tee $(BUILD)/logs/eco_shift.log

# The buffer ECO: the same sessions with the resizer's full repairs (new cells), then the nets that
# they touched routed again. Not on the way to final: its detailed route passes over the whole design
# again, and on route-6's database its router held 45.8 GB at 20% of the first pass (trial eco-route).
$(BUILD)/13_eco_buffers.odb: $(BUILD)/12_detail_route.odb flow/eco_extract.tcl flow/eco_repair.tcl flow/eco_route.tcl flow/mode_session.tcl $(STAGE_COMMON)
	mkdir -p $(BUILD)/logs
	STAGE_IN=12_detail_route $(OPENROAD) flow/eco_extract.tcl 2>&1 | tee $(BUILD)/logs/eco_extract.log
	MODE=func25 FIRST=1 STAGE_IN=12_detail_route STAGE_OUT=13_eco_buffers_func25 $(OPENROAD) flow/eco_repair.tcl 2>&1 | tee $(BUILD)/logs/eco_buffers_func25.log
	MODE=func10 FIRST=0 STAGE_IN=13_eco_buffers_func25 STAGE_OUT=13_eco_buffers_func10 $(OPENROAD) flow/eco_repair.tcl 2>&1 | tee $(BUILD)/logs/eco_buffers_func10.log
	MODE=shift FIRST=0 STAGE_IN=13_eco_buffers_func10 STAGE_OUT=13_eco_buffers_shift $(OPENROAD) flow/eco_repair.tcl 2>&1 | tee $(BUILD)/logs/eco_buffers_shift.log
	THREADS=$(ROUTE_THREADS) STAGE_IN=13_eco_buffers_shift STAGE_OUT=13_eco_buffers ROUTE_PASSES=$(ROUTE_PASSES) openroad -exit -no_init -threads $(ROUTE_THREADS) flow/eco_route.tcl 2>&1 | tee $(BUILD)/logs/eco_buffers_route.log

$(BUILD)/final.odb: $(BUILD)/13_eco.odb flow/final.tcl flow/common.tcl
	$(call stage,final)

$(BUILD)/final_%.sdf: $(BUILD)/final.odb flow/sdf.tcl
	CORNER=$* $(OPENROAD) flow/sdf.tcl 2>&1 | tee $(BUILD)/logs/sdf_$*.log

# GDS by KLayout from the final DEF, with the LEF paths of its technology file counted from the DEF's folder
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef

$(BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	mkdir -p $(BUILD)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(LAYOUT_LEFS) --reference-dir $(BUILD)

# the fakeram has an abstract only, so its cell stays empty in the GDS
$(BUILD)/final.gds: $(BUILD)/final.odb $(BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram_.*' klayout -zz -rd design_name=tarsier_tsi -rd in_def=$(BUILD)/final.def \
		-rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt \
		-rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/logs/gds.log

cts_repair: $(BUILD)/10_cts_repair.odb

global_route: $(BUILD)/11_global_route.odb

route: $(BUILD)/12_detail_route.odb

eco: $(BUILD)/13_eco.odb

eco-buffers: $(BUILD)/13_eco_buffers.odb

final: $(BUILD)/final.odb $(BUILD)/final.gds $(BUILD)/final_SS.sdf $(BUILD)/final_FF.sdf

floorplan: $(BUILD)/4_pdn.odb

place: $(BUILD)/8_place.odb

cts: $(BUILD)/9_cts.odb

# what CI runs: through global placement and scan stitching, then the floorplan check on that database
ci-flow: $(BUILD)/7_stitch.odb
	$(OPENROAD) -db $(BUILD)/7_stitch.odb scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_floorplan.log

check-floorplan: $(BUILD)/8_place.odb
	$(OPENROAD) -db $(BUILD)/8_place.odb scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_floorplan.log

# the check must refuse a database with one SRAM rotated
check-floorplan-bad: $(BUILD)/7_stitch.odb
	mkdir -p build/flow-cases
	CASE_DB=build/flow-cases/rotated_sram.odb $(OPENROAD) -db $(BUILD)/7_stitch.odb tests/cases/rotate_sram.tcl
	if $(OPENROAD) -db build/flow-cases/rotated_sram.odb scripts/check_floorplan.tcl > build/flow-cases/rotated_sram.log 2>&1; then \
		echo "check_floorplan passed a rotated SRAM"; exit 1; \
	fi
	grep MISS build/flow-cases/rotated_sram.log

early: $(BUILD)/7_stitch.odb
	signoff run signoff/tarsier_tsi.toml --early $(BUILD)/7_stitch.odb --out build/signoff-early

ci: bench ci-flow check-floorplan-bad early switch-delay switch-delay-bad
	@echo "ci: 6 passed, 0 failed"

bench:
	signoff run signoff/tarsier_tsi.toml --only lock,design,bench,coverage,mutants --out build/signoff-bench

# the whole sign-off on the routed database, beside the project's own checks and the hand-off views.
# Every check runs whatever the others give, and the target fails if any failed.
SIGNOFF_FLAGS ?=
signoff: $(BUILD)/final.odb $(BUILD)/final.gds
	status=0; \
	signoff run signoff/tarsier_tsi.toml $(SIGNOFF_FLAGS) --out build/signoff > build/signoff.log 2>&1 & sign_off=$$!; \
	$(MAKE) -k -j2 own-checks own-checks-bad views views-bad || status=1; \
	wait $$sign_off || status=1; \
	cat build/signoff.log; \
	exit $$status

OWN_CHECKS := scan-shift four-state rate-switch clock-tree-figures design-figures
OWN_CHECKS_BAD := scan-shift-bad four-state-bad rate-switch-bad figures-bad
.PHONY: own-checks own-checks-bad $(OWN_CHECKS) $(OWN_CHECKS_BAD)
own-checks: $(OWN_CHECKS)
own-checks-bad: $(OWN_CHECKS_BAD)

# scan shift through all 16 chains, and their balance, on the final netlist
scan-shift: $(BUILD)/final.odb
	mkdir -p build/scan-shift
	scripts/scan_shift.sh $(BUILD)/final.v 2>&1 | tee build/scan-shift/scan_shift.log
	python3 scripts/chain_balance.py --netlist $(BUILD)/final.v

scan-shift-bad: $(BUILD)/final.odb
	mkdir -p build/scan-shift/cases
	python3 tests/cases/scan_break.py $(BUILD)/final.v --mode tie
	if scripts/scan_shift.sh build/scan-shift/cases/scan_break_tie.v build/scan-shift/cases/tie > build/scan-shift/cases/tie.log 2>&1; then \
		echo "scan_shift passed a broken chain"; exit 1; \
	fi
	grep "^FAIL chain 5 reaches" build/scan-shift/cases/tie.log
	grep -m 1 "^FAIL chain 5 cycle" build/scan-shift/cases/tie.log
	if python3 scripts/chain_balance.py --chains tests/cases/chains_unbalanced.txt --out build/scan-shift/cases/chains.txt > build/scan-shift/cases/balance.log; then \
		echo "chain_balance passed unbalanced chains"; exit 1; \
	fi
	grep "^FAIL spread" build/scan-shift/cases/balance.log

# four-state reset simulation and the rate-switch phase simulation of the final netlist, with the
# SDF runs beside it that report the tree's duty-cycle distortion
four-state: $(BUILD)/final.odb
	scripts/four_state.sh $(BUILD)/final.v

rate-switch: $(BUILD)/final.odb $(BUILD)/final_SS.sdf $(BUILD)/final_FF.sdf
	scripts/rate_switch.sh $(BUILD)/final.v
	scripts/rate_switch.sh -s $(BUILD)/final_SS.sdf $(BUILD)/final.v
	scripts/rate_switch.sh -s $(BUILD)/final_FF.sdf $(BUILD)/final.v

# each case script exits 0 only when its check refused the bad netlist
four-state-bad: $(BUILD)/final.odb
	tests/cases/four_state_unknown_valid.sh $(BUILD)/final.v

rate-switch-bad: $(BUILD)/final.odb
	tests/cases/rate_switch_bypass.sh $(BUILD)/final.v
	tests/cases/rate_switch_short_reference.sh $(BUILD)/final.v

# the switch alone in cells from its RTL, with one request gate input at a time delayed within the
# reference crossing bound, and a core reset inside the switch
.PHONY: switch-delay switch-delay-bad
switch-delay:
	scripts/switch_request_delay.sh -o build/sims/switch_request_delay

# the script exits 1 on a short phase and 2 when it could not run
switch-delay-bad:
	mkdir -p build/sims/cases
	status=0; \
	scripts/switch_request_delay.sh -o build/sims/cases/switch_request_delay tests/cases/clock_switch_two_input_requests.sv \
		> build/sims/cases/switch_request_delay.log 2>&1 || status=$$?; \
	if [[ $$status -eq 0 ]]; then \
		echo "switch_request_delay passed request gates with two inputs from the other branch"; exit 1; \
	elif [[ $$status -ne 1 ]]; then \
		grep "ERROR" build/sims/cases/switch_request_delay.log; exit 1; \
	fi
	grep "^FAIL request25 input enable10 delayed by 800 ps: .* runs with a phase under 427 ps" build/sims/cases/switch_request_delay.log

# clock tree figures per functional mode for chip integration, and the design figures
FIGURES := build/figures
FIGURE_CASES := $(FIGURES)/cases
FIGURE_PARASITICS := SPEF_SS=$(BUILD)/final.spef SPEF_FF=$(BUILD)/final.spef

clock-tree-figures: $(BUILD)/final.odb
	mkdir -p $(FIGURES)
	ODB=$(BUILD)/final.odb OUT=$(FIGURES) $(FIGURE_PARASITICS) $(OPENROAD) scripts/clock_tree_figures.tcl 2>&1 | tee $(FIGURES)/clock_tree_figures.log

design-figures: $(BUILD)/final.odb
	mkdir -p $(FIGURES)
	ODB=$(BUILD)/final.odb OUT=$(FIGURES) $(OPENROAD) scripts/design_figures.tcl 2>&1 | tee $(FIGURES)/design_figures.log

# each bad database must be refused by the check that it targets
figures-bad: $(BUILD)/final.odb
	mkdir -p $(FIGURE_CASES)
	for case in slvt core_scaled core_stretched; do \
	  CASE_DB=$(FIGURE_CASES)/$$case.odb $(OPENROAD) -db $(BUILD)/final.odb tests/cases/figures_$$case.tcl || exit 1; \
	  if ODB=$(FIGURE_CASES)/$$case.odb OUT=$(FIGURE_CASES)/$$case $(OPENROAD) scripts/design_figures.tcl > $(FIGURE_CASES)/$$case.log 2>&1; then \
	    echo "design_figures passed the $$case case"; exit 1; \
	  fi; \
	done
	grep "FAIL: SLVT share" $(FIGURE_CASES)/slvt.log
	grep "FAIL: starting utilization" $(FIGURE_CASES)/core_scaled.log
	grep "FAIL: core aspect" $(FIGURE_CASES)/core_stretched.log
	for case in port_clock_delay leaf_delay; do \
	  CASE_DB=$(FIGURE_CASES)/$$case.odb $(OPENROAD) -db $(BUILD)/final.odb tests/cases/figures_$$case.tcl || exit 1; \
	  if ODB=$(FIGURE_CASES)/$$case.odb OUT=$(FIGURE_CASES)/$$case $(OPENROAD) scripts/clock_tree_figures.tcl > $(FIGURE_CASES)/$$case.log 2>&1; then \
	    echo "clock_tree_figures passed the $$case case"; exit 1; \
	  fi; \
	done
	grep "FAIL: func25 SS port register" $(FIGURE_CASES)/port_clock_delay.log | grep -F -f $(FIGURE_CASES)/port_clock_delay.registers
	grep "FAIL: func25 SS skew" $(FIGURE_CASES)/leaf_delay.log | grep -F -f $(FIGURE_CASES)/leaf_delay.registers
	if SDC_DIR=tests/cases/figures_clock_slew ODB=$(BUILD)/final.odb OUT=$(FIGURE_CASES)/clock_slew $(OPENROAD) scripts/clock_tree_figures.tcl > $(FIGURE_CASES)/clock_slew.log 2>&1; then \
	  echo "clock_tree_figures passed a clock path slew limit of 5 ps"; exit 1; \
	fi
	grep "FAIL: func25 SS slew" $(FIGURE_CASES)/clock_slew.log

# hand-off views for the top
VIEWS ?= build/views
MODES := func25 func10 shift
VIEW_CORNERS := SS FF
VIEW_LIBS := $(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/tarsier_tsi_$(mode)_$(corner).lib))
VIEW_SDCS := $(foreach mode,$(MODES),$(VIEWS)/tarsier_tsi_$(mode).sdc $(VIEWS)/tarsier_tsi_budget_$(mode).sdc)
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/tarsier_tsi_$(corner).spef)
VIEW_FILES := $(VIEWS)/tarsier_tsi.gds $(VIEWS)/tarsier_tsi.lef $(VIEWS)/tarsier_tsi.v $(VIEWS)/tarsier_tsi_physical.v \
	$(VIEW_SPEFS) $(VIEW_LIBS) $(VIEW_SDCS) $(VIEWS)/pins.csv $(VIEWS)/pins.rst $(VIEWS)/clock_tree.csv $(VIEWS)/scan_chains.txt

views: $(VIEW_FILES)
	scripts/views_check.sh $(VIEWS) 2>&1 | tee $(VIEWS)/views_check.log

# one session a mode and corner
$(VIEWS)/tarsier_tsi_%.lib: $(BUILD)/final.odb flow/views.tcl $(CONSTRAINTS)
	mkdir -p $(VIEWS)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) VIEWS=$(VIEWS) \
		$(OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS)/views_$*.log

$(VIEWS)/tarsier_tsi_%.sdc: $(BUILD)/final.odb flow/views_sdc.tcl $(CONSTRAINTS)
	mkdir -p $(VIEWS)
	MODE=$* VIEWS=$(VIEWS) $(OPENROAD) flow/views_sdc.tcl 2>&1 | tee $(VIEWS)/views_sdc_$*.log

$(VIEWS)/tarsier_tsi_budget_%.sdc: $(VIEWS)/tarsier_tsi_%.sdc $(VIEWS)/pins.csv scripts/views_budget.tcl
	tclsh scripts/views_budget.tcl $* $< $(VIEWS)/pins.csv $@

$(VIEWS)/tarsier_tsi.lef: $(BUILD)/final.odb flow/abstract.tcl
	mkdir -p $(VIEWS)
	VIEWS=$(VIEWS) $(OPENROAD) flow/abstract.tcl 2>&1 | tee $(VIEWS)/abstract.log

$(VIEWS)/tarsier_tsi_physical.v: $(VIEWS)/tarsier_tsi.lef
	test -s $@

$(VIEWS)/pins.csv: $(BUILD)/final.odb scripts/views_pins.tcl
	mkdir -p $(VIEWS)
	ODB=$(BUILD)/final.odb OUT=$(VIEWS) $(OPENROAD) scripts/views_pins.tcl 2>&1 | tee $(VIEWS)/pins.log

$(VIEWS)/pins.rst: $(VIEWS)/pins.csv
	test -s $@

$(VIEWS)/tarsier_tsi.gds: $(BUILD)/final.gds
	mkdir -p $(VIEWS)
	cp $< $@

# final.v leaves out taps, fill and decaps, so it serves simulation as it is
$(VIEWS)/tarsier_tsi.v: $(BUILD)/final.odb
	mkdir -p $(VIEWS)
	cp $(BUILD)/final.v $@

# the platform has one extraction rule set, so both corners get the same parasitics
$(VIEWS)/tarsier_tsi_%.spef: $(BUILD)/final.odb
	mkdir -p $(VIEWS)
	cp $(BUILD)/final.spef $@

# The figures script exits 1 on a missed clock tree target, and those misses stand in signoff/pending.
# The views take its figures alone, so every functional mode and corner must have its row.
$(VIEWS)/clock_tree.csv: $(BUILD)/final.odb scripts/clock_tree_figures.tcl $(CONSTRAINTS)
	mkdir -p $(VIEWS)/clock_tree
	ODB=$(BUILD)/final.odb OUT=$(VIEWS)/clock_tree $(FIGURE_PARASITICS) $(OPENROAD) scripts/clock_tree_figures.tcl \
		> $(VIEWS)/clock_tree/figures.log 2>&1 || grep "^clock_tree_figures: [0-9]* failures" $(VIEWS)/clock_tree/figures.log
	for row in func25,SS func10,SS func25,FF func10,FF; do \
	  grep -q "^$$row," $(VIEWS)/clock_tree/clock_tree.csv || { echo "no $$row row in $(VIEWS)/clock_tree/clock_tree.csv"; exit 1; }; \
	done
	cp $(VIEWS)/clock_tree/clock_tree.csv $@

$(VIEWS)/scan_chains.txt: $(BUILD)/final.odb scripts/chain_balance.py scripts/scan_trace.py
	mkdir -p $(VIEWS)
	python3 scripts/chain_balance.py --netlist $(BUILD)/final.v --out $@

# the read-back must refuse a truncated Liberty file
.PHONY: views-bad
views-bad: $(VIEW_FILES)
	rm -rf $(VIEWS)/cases/truncated_lib
	mkdir -p $(VIEWS)/cases/truncated_lib
	for file in $(VIEW_FILES); do ln -s $$(realpath $$file) $(VIEWS)/cases/truncated_lib/; done
	rm $(VIEWS)/cases/truncated_lib/tarsier_tsi_func10_FF.lib
	head -c 200000 $(VIEWS)/tarsier_tsi_func10_FF.lib > $(VIEWS)/cases/truncated_lib/tarsier_tsi_func10_FF.lib
	if scripts/views_check.sh $(VIEWS)/cases/truncated_lib > $(VIEWS)/cases/truncated_lib.log 2>&1; then \
	  echo "views_check passed a truncated Liberty file"; exit 1; \
	fi
	grep "^FAIL.*tarsier_tsi_func10_FF.lib" $(VIEWS)/cases/truncated_lib.log

clean-flow:
	rm -rf $(BUILD)

# layout picture, committed as runs/layout.png
picture: $(BUILD)/final.odb scripts/layout_boxes.tcl scripts/layout_picture.py
	BOXES=$(BUILD)/boxes.txt $(OPENROAD) -db $(BUILD)/final.odb scripts/layout_boxes.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/boxes.txt runs/layout.png
