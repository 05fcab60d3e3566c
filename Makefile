# L2 data-array tile build. 'make' alone prints the targets.

DESIGN ?= l2_bank
BUILD := build/$(DESIGN)
FLOW_DIR := flow
MODE ?= full

include tools/tools.mk

MACROS_l2_bank := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
RTL_l2_bank ?= $(sort $(wildcard rtl/cells/*.sv)) $(sort $(wildcard rtl/bank/*.sv))
MACROS := $(MACROS_$(DESIGN))
RTL := $(RTL_$(DESIGN))
SDC := constraints/$(DESIGN)/$(MODE).sdc
SDC_ALL := $(wildcard constraints/$(DESIGN)/*.sdc)

NETLIST := $(BUILD)/synth/$(DESIGN).v
FLOORPLAN := $(BUILD)/floorplan/floorplan.odb
GRID := $(BUILD)/grid/grid.odb
PLACED := $(BUILD)/place/placed.odb

FLOW_LIB := $(wildcard $(FLOW_DIR)/lib/*.tcl)
FLOW_CONFIG := $(FLOW_DIR)/$(DESIGN)/config.tcl

export DESIGN FLOW_DIR
export SDC := $(SDC)
export NETLIST := $(NETLIST)

.PHONY: help all synth floorplan grid place timing check_floorplan check_floorplan_case FORCE
help:
	@echo "make synth        synthesis of $(DESIGN) ($(NETLIST))"
	@echo "make floorplan    outline, macros, pins and scan flops ($(FLOORPLAN))"
	@echo "make grid         power grid ($(GRID))"
	@echo "make place        placement with scan chains ($(PLACED) and placed.def)"
	@echo "make timing       placed design timed in every mode ($(BUILD)/place/MODE/)"
	@echo "make check_floorplan   placed design against the floorplan and scan targets"
	@echo "make all          all of the above"
	@echo "Stages rerun when the content of their inputs changes. DESIGN=$(DESIGN) MODE=$(MODE)"

all: place timing check_floorplan

# Each stage's inputs are summed into BUILD/STAGE/inputs.md5, which is rewritten only when the
# sums change, so a stage reruns on new content and not on a new date.
INPUTS_synth := $(RTL) $(SDC_ALL) $(SYNTHESIS_SCRIPT)
INPUTS_floorplan := $(NETLIST) $(SDC) $(FLOW_DIR)/$(DESIGN)/floorplan.tcl $(FLOW_CONFIG) $(FLOW_LIB) tools/tools.mk
INPUTS_grid := $(FLOORPLAN) $(FLOW_DIR)/$(DESIGN)/grid.tcl $(FLOW_CONFIG) $(FLOW_LIB) tools/tools.mk
INPUTS_place := $(GRID) $(SDC) $(FLOW_DIR)/$(DESIGN)/place.tcl $(FLOW_CONFIG) $(FLOW_LIB) tools/tools.mk

$(BUILD)/%/inputs.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(sort $(INPUTS_$*)) > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

synth: $(NETLIST)
$(NETLIST): $(BUILD)/synth/inputs.md5
	@echo "synthesis of $(DESIGN)"
	@start=$$(date +%s); $(call synthesize,$(DESIGN),$(@D),$(SDC),$(RTL),$(MACROS)); \
	echo "synth $$(( $$(date +%s) - start )) s" > $(@D)/runtime.txt

floorplan: $(FLOORPLAN)
$(FLOORPLAN): $(BUILD)/floorplan/inputs.md5
	@echo "floorplan of $(DESIGN)"
	@start=$$(date +%s); STAGE_DIR=$(@D) $(call layout,$(FLOW_DIR)/$(DESIGN)/floorplan.tcl,$(@D)/floorplan.log); \
	echo "floorplan $$(( $$(date +%s) - start )) s" > $(@D)/runtime.txt

grid: $(GRID)
$(GRID): $(BUILD)/grid/inputs.md5
	@echo "power grid of $(DESIGN)"
	@start=$$(date +%s); STAGE_DIR=$(@D) PREVIOUS=$(FLOORPLAN) $(call layout,$(FLOW_DIR)/$(DESIGN)/grid.tcl,$(@D)/grid.log); \
	echo "grid $$(( $$(date +%s) - start )) s" > $(@D)/runtime.txt

place: $(PLACED)
$(PLACED): $(BUILD)/place/inputs.md5
	@echo "placement of $(DESIGN)"
	@start=$$(date +%s); STAGE_DIR=$(@D) PREVIOUS=$(GRID) $(call layout,$(FLOW_DIR)/$(DESIGN)/place.tcl,$(@D)/place.log); \
	echo "place $$(( $$(date +%s) - start )) s" > $(@D)/runtime.txt; cat $(@D)/reports/summary.txt

$(BUILD)/floorplan/inputs.md5: $(NETLIST)
$(BUILD)/grid/inputs.md5: $(FLOORPLAN)
$(BUILD)/place/inputs.md5: $(GRID)

# floorplan and scan targets
CHECK_DEF ?= $(BUILD)/place/placed.def
CHECK_LEFS := $(TECH_LEF) $(CELL_LEF) $(call macro_lefs,$(MACROS))
check_floorplan: SHELL := /bin/bash
check_floorplan:
	@DEF=$(CHECK_DEF) LEF_FILES="$(CHECK_LEFS)" FLOW_CONFIG=$(FLOW_CONFIG) TARGET_UTILISATION=53 \
	$(call layout_check,scripts/check_floorplan.tcl)

# The same check on a placed design with its south row flipped, which must fail.
check_floorplan_case: SHELL := /bin/bash
check_floorplan_case:
	@mkdir -p $(BUILD)/cases
	@sed -f tests/cases/check_floorplan/flip_south_row.sed $(BUILD)/place/placed.def > $(BUILD)/cases/flipped.def
	@if $(MAKE) --no-print-directory check_floorplan CHECK_DEF=$(BUILD)/cases/flipped.def; then \
	echo "check_floorplan passed a flipped south row"; exit 1; else echo "check_floorplan failed on the flipped south row, as it must"; fi

# placed design in each mode
timing: $(PLACED)
	@for mode in full safe shift; do \
	STAGE_DIR=$(BUILD)/place/$$mode PREVIOUS=$(PLACED) SDC=constraints/$(DESIGN)/$$mode.sdc \
	$(call layout,$(FLOW_DIR)/$(DESIGN)/report.tcl,$(BUILD)/place/$$mode.log); \
	echo "$$mode: $$(tr '\n' ' ' < $(BUILD)/place/$$mode/summary.txt)"; done
