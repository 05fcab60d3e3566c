# l2_data_tile: partition views, extra stage inputs, service-strip route and floorplan cases.
# Included by the Makefile after the stage inputs are set.

RTL_l2_data_tile ?= $(sort $(wildcard rtl/cells/*.sv)) $(sort $(wildcard rtl/top/*.sv)) rtl/bank/l2_bank.sv
MACROS_l2_data_tile :=

# The partition's abstract and slow timing view come from its own flow.
BANK_LEF ?= build/l2_bank/views/l2_bank.lef
BANK_LIB ?= build/l2_bank/views/l2_bank_slow.lib
export BANK_LEF BANK_LIB

TOP_FLOW := $(FLOW_DIR)/l2_data_tile
TOP_BUILD := build/l2_data_tile
TOP_SCRIPTS := $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/config.tcl

ifeq ($(DESIGN),l2_data_tile)
INPUTS_floorplan += $(BANK_LEF) $(BANK_LIB) $(TOP_SCRIPTS) $(TOP_FLOW)/pin_order.tcl $(TOP_FLOW)/scan.tcl
INPUTS_grid += $(BANK_LIB) $(TOP_SCRIPTS)
INPUTS_place += $(BANK_LIB) $(TOP_SCRIPTS) $(TOP_FLOW)/scan.tcl
endif

.PHONY: pin_order strips floorplan_cases

# The pin order is written by the floorplan stage.
pin_order: $(TOP_BUILD)/floorplan/floorplan.odb
	@echo "$(TOP_BUILD)/pin_order.csv: $$(( $$(grep -c , $(TOP_BUILD)/pin_order.csv) - 1 )) ports"

# Global route of the placed floorplan, with the load on the west and south service strips.
STRIPS := $(TOP_BUILD)/strips/routed.odb
INPUTS_strips := $(TOP_BUILD)/place/placed.odb $(BANK_LIB) $(TOP_SCRIPTS) $(TOP_FLOW)/strips.tcl \
	$(FLOW_LIB) tools/tools.mk
strips: $(STRIPS)
$(STRIPS): $(TOP_BUILD)/strips/inputs.md5
	@echo "service strips of l2_data_tile"
	@STAGE_DIR=$(@D) PREVIOUS=$(TOP_BUILD)/place/placed.odb \
	$(call layout,$(TOP_FLOW)/strips.tcl,$(@D)/strips.log); tail -7 $(@D)/strips.txt
$(TOP_BUILD)/strips/inputs.md5: $(TOP_BUILD)/place/placed.odb

# The floorplan's own rules, each seen to fail on a copy of the settings that breaks it:
# a port channel wider than 30 um, and a least pin pitch wider than the partition's.
FLOORPLAN_CASES := port_gap=35.0 pin_least_pitch=2.0
floorplan_cases: SHELL := /bin/bash
floorplan_cases: $(TOP_BUILD)/floorplan/floorplan.odb
	@for case in $(FLOORPLAN_CASES); do \
	name=$${case%%=*}; value=$${case#*=}; copy=$(TOP_BUILD)/cases/$$name; \
	rm -rf $$copy && mkdir -p $$copy/flow $$copy/stage && cp -r $(FLOW_DIR)/lib $(TOP_FLOW) $$copy/flow/; \
	sed -i "s/^set $$name .*/set $$name $$value/" $$copy/flow/l2_data_tile/config.tcl; \
	if FLOW_DIR=$$copy/flow STAGE_DIR=$$copy/stage $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit \
	-log $$copy/floorplan.log $$copy/flow/l2_data_tile/floorplan.tcl > /dev/null 2>&1; \
	then echo "floorplan took $$name $$value"; exit 1; \
	else echo "floorplan refused $$name $$value: $$(grep -m1 '^Error' $$copy/floorplan.log)"; fi; done
