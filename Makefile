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

.PHONY: all synth floorplan place ci-flow check-floorplan check-floorplan-bad early ci bench signoff views clean-flow picture

all: place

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

floorplan: $(BUILD)/4_pdn.odb

place: $(BUILD)/8_place.odb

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

ci: bench ci-flow check-floorplan-bad early
	@echo "ci: 4 passed, 0 failed"

bench:
	signoff run signoff/tarsier_tsi.toml --only lock,design,bench,mutants --out build/signoff-bench

# the flow ends at placement so far, so the layout checks fail for want of a routed database
signoff: place
	signoff run signoff/tarsier_tsi.toml --out build/signoff

views:
	@echo "views: the hand-off views need the routed database, which the flow does not build yet" >&2
	@exit 1

clean-flow:
	rm -rf $(BUILD)

# layout picture, committed as runs/layout.png
PYTHON_EXE ?= /opt/eda/bin/python
picture: $(BUILD)/8_place.odb scripts/layout_boxes.tcl scripts/layout_picture.py
	BOXES=$(BUILD)/boxes.txt $(OPENROAD) -db $(BUILD)/8_place.odb scripts/layout_boxes.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/boxes.txt runs/layout.png
