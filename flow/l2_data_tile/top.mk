# l2_data_tile: partition views, extra stage inputs, service-strip route, floorplan cases and
# the tile's own checks.
# Included by the Makefile after the stage inputs are set.

# The partition is a black box in the top's synthesis: its RTL stays out, and the cell comes
# from the partition's slow timing view.
RTL_l2_data_tile ?= $(sort $(wildcard rtl/cells/*.sv)) $(sort $(wildcard rtl/top/*.sv))
MACROS_l2_data_tile :=

# The partition's abstract and slow timing view come from its own flow.
BANK_LEF ?= build/l2_bank/views/l2_bank.lef
BANK_LIB ?= build/l2_bank/views/l2_bank_slow.lib
BANK_VIEWS := $(BANK_LIB) $(subst _slow.lib,_fast.lib,$(BANK_LIB))
BANK_GDS ?= build/l2_bank/final/l2_bank.gds
export BANK_LEF BANK_LIB

TOP_FLOW := $(FLOW_DIR)/l2_data_tile
TOP_BUILD := build/l2_data_tile
TOP_SCRIPTS := $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/config.tcl

ifeq ($(DESIGN),l2_data_tile)
RTL := $(RTL_l2_data_tile)
export SYNTH_BLOCK_LIBS := $(BANK_LIB)
INPUTS_synth += $(RTL) $(BANK_LIB)
INPUTS_floorplan += $(BANK_LEF) $(BANK_LIB) $(TOP_SCRIPTS) $(TOP_FLOW)/pin_order.tcl $(TOP_FLOW)/scan.tcl
INPUTS_grid += $(BANK_LIB) $(TOP_SCRIPTS)
INPUTS_place += $(BANK_LIB) $(TOP_SCRIPTS) $(TOP_FLOW)/scan.tcl
INPUTS_cts += $(BANK_VIEWS) $(TOP_SCRIPTS)
INPUTS_grt += $(BANK_VIEWS) $(TOP_SCRIPTS)
INPUTS_route += $(BANK_VIEWS) $(TOP_SCRIPTS)
INPUTS_final += $(BANK_VIEWS) $(TOP_SCRIPTS)

# The partitions' abstract serves the picture and the checks, and their layout the GDS. The GDS
# merge finds a LEF by a relative path from the DEF's folder, so the abstract is named in full.
CHECK_LEFS += $(abspath $(BANK_LEF))
BLOCK_GDS := $(BANK_GDS)
$(GDS): $(BANK_GDS)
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

# Project checks of the tile, on sign-off's own final netlists and extractions of both levels
# (a whole run writes them to build/signoff/NAME/), each seen to fail on its case in tests/cases/.
.PHONY: tile_checks flat_timing clock_skew channel_width partition_utilization scan_enable_delay \
	flat_timing_case clock_skew_case channel_width_case partition_utilization_case scan_enable_delay_case
TOP_OUT ?= build/signoff/l2_data_tile
BANK_OUT ?= build/signoff/l2_bank
BANK_DEF ?= build/l2_bank/final/l2_bank.def
BANK_CHECK_LEFS := $(TECH_LEF) $(CELL_LEF) $(call macro_lefs,$(MACROS_l2_bank))
TILE_DEF ?= build/l2_data_tile/final/l2_data_tile.def
flat_check = TOP_OUT=$(TOP_OUT) BANK_OUT=$(BANK_OUT) $(call layout_check,$(1))

tile_checks: flat_timing clock_skew channel_width partition_utilization scan_enable_delay

# The partition's extractions may be taken from another folder than its sign-off run.
BANK_PARASITICS ?= $(BANK_OUT)/parasitics

flat_timing: SHELL := /bin/bash
flat_timing:
	@failed=0; for mode in full safe shift; do for corner in slow fast; do \
	( MODE=$$mode CORNER=$$corner BANK_PARASITICS=$(BANK_PARASITICS) $(call flat_check,scripts/flat_timing.tcl) ) \
	|| failed=1; done; done; exit $$failed

clock_skew: SHELL := /bin/bash
clock_skew:
	@failed=0; for mode in full safe; do \
	( MODE=$$mode $(call flat_check,scripts/clock_skew.tcl) ) || failed=1; done; exit $$failed

scan_enable_delay: SHELL := /bin/bash
scan_enable_delay:
	@$(call flat_check,scripts/scan_enable_delay.tcl)

channel_width: SHELL := /bin/bash
channel_width:
	@LEF_FILES="$(CHECK_LEFS)" DEF=$(TILE_DEF) $(call layout_check,scripts/channel_width.tcl)

partition_utilization: SHELL := /bin/bash
partition_utilization:
	@LEF_FILES="$(BANK_CHECK_LEFS)" DEF=$(BANK_DEF) $(call layout_check,scripts/partition_utilization.tcl)

# Each case must make its check fail.
must_fail = if $(1) > $(TOP_BUILD)/cases/$(2).log 2>&1; then cat $(TOP_BUILD)/cases/$(2).log; \
	echo "$(2) passed a bad input"; exit 1; else grep FAIL $(TOP_BUILD)/cases/$(2).log; \
	echo "$(2) failed on its case, as it must"; fi

# Partition extractions that the flat timing must refuse: an entry for a net that the netlist
# lacks, an entry written twice, a load cut from its driver and a coupling to no node.
FLAT_SPEF_CASES := unplaced_entry doubled_entry cut_resistor stray_coupling
flat_timing_case: SHELL := /bin/bash
flat_timing_case:
	@mkdir -p $(TOP_BUILD)/cases
	@$(call must_fail,MODE=full CORNER=slow CASE=tests/cases/flat_timing/loaded_bank_input.tcl $(MAKE) --no-print-directory -s flat_timing_one,flat_timing)
	@for case in $(FLAT_SPEF_CASES); do mkdir -p $(TOP_BUILD)/cases/$$case; \
	awk -f tests/cases/flat_timing/$$case.awk $(BANK_PARASITICS)/slow_1p08V_125C.spef \
	> $(TOP_BUILD)/cases/$$case/slow_1p08V_125C.spef || exit 1; \
	$(call must_fail,MODE=full CORNER=slow $(MAKE) --no-print-directory -s flat_timing_one BANK_PARASITICS=$(TOP_BUILD)/cases/$$case,flat_timing_$$case) \
	|| exit 1; grep -q -e 'not placed as written' -e 'extractions are not whole' $(TOP_BUILD)/cases/flat_timing_$$case.log \
	|| { echo "flat_timing_$$case failed for another reason than its extraction"; exit 1; }; done

clock_skew_case: SHELL := /bin/bash
clock_skew_case:
	@mkdir -p $(TOP_BUILD)/cases
	@$(call must_fail,MODE=full CASE=tests/cases/clock_skew/loaded_partition_pin.tcl $(MAKE) --no-print-directory -s clock_skew_one,clock_skew)

scan_enable_delay_case: SHELL := /bin/bash
scan_enable_delay_case:
	@mkdir -p $(TOP_BUILD)/cases
	@$(call must_fail,CASE=tests/cases/scan_enable_delay/loaded_port.tcl $(MAKE) --no-print-directory -s scan_enable_delay,scan_enable_delay)

channel_width_case: SHELL := /bin/bash
channel_width_case:
	@mkdir -p $(TOP_BUILD)/cases
	@sed -f tests/cases/channel_width/bank0_set_back.sed $(TILE_DEF) > $(TOP_BUILD)/cases/bank0_set_back.def
	@$(call must_fail,$(MAKE) --no-print-directory -s channel_width TILE_DEF=$(TOP_BUILD)/cases/bank0_set_back.def,channel_width)

partition_utilization_case: SHELL := /bin/bash
partition_utilization_case:
	@mkdir -p $(TOP_BUILD)/cases
	@sed -f tests/cases/partition_utilization/wide_rows.sed $(BANK_DEF) > $(TOP_BUILD)/cases/wide_rows.def
	@$(call must_fail,$(MAKE) --no-print-directory -s partition_utilization BANK_DEF=$(TOP_BUILD)/cases/wide_rows.def,partition_utilization)

# one mode and corner, as the cases run them
.PHONY: flat_timing_one clock_skew_one
flat_timing_one: SHELL := /bin/bash
flat_timing_one:
	@BANK_PARASITICS=$(BANK_PARASITICS) $(call flat_check,scripts/flat_timing.tcl)
clock_skew_one: SHELL := /bin/bash
clock_skew_one:
	@$(call flat_check,scripts/clock_skew.tcl)
