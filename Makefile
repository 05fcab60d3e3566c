# L2 data-array tile build. 'make' alone prints the targets.

.DEFAULT_GOAL := help

DESIGN ?= l2_bank
BUILD := build/$(DESIGN)
FLOW_DIR := flow
MODE ?= full

include tools/tools.mk
include tools/sim.mk
include tools/runt_sim.mk
include tools/scan.mk
include tools/reset_crossings.mk
include scripts/handoff.mk
include scripts/exceptions.mk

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
CTS := $(BUILD)/cts/cts.odb
GRT := $(BUILD)/grt/grt.odb
ROUTED := $(BUILD)/route/route.odb
FINAL := $(BUILD)/final/$(DESIGN).odb

FLOW_LIB := $(wildcard $(FLOW_DIR)/lib/*.tcl) $(LAYOUT_HOOKS)
FLOW_CONFIG := $(FLOW_DIR)/$(DESIGN)/config.tcl

export DESIGN FLOW_DIR
export SDC := $(SDC)
export NETLIST := $(NETLIST)

.PHONY: help all synth floorplan grid place cts grt route final gds picture views timing \
	check_floorplan check_floorplan_case check_clock check_clock_case FORCE
help:
	@echo "make synth        synthesis of $(DESIGN) ($(NETLIST))"
	@echo "make floorplan    outline, macros, pins and scan flops ($(FLOORPLAN))"
	@echo "make grid         power grid ($(GRID))"
	@echo "make place        placement with scan chains and port buffers ($(PLACED) and placed.def)"
	@echo "make cts          clock tree, SRAM clock balance, repair at slow and fast ($(CTS))"
	@echo "make grt          global route, timing repair, antenna diodes ($(GRT))"
	@echo "make route        detailed route and fill ($(ROUTED))"
	@echo "make final        final database, DEF, netlist, extraction and timing ($(FINAL))"
	@echo "make gds          GDS merged with the kit's cell and SRAM layouts ($(BUILD)/final/$(DESIGN).gds)"
	@echo "make picture      layout picture ($(BUILD)/final/$(DESIGN).png)"
	@echo "make views        LEF abstract and Liberty by corner ($(BUILD)/views/); VIEW_STAGE=cts for an early one"
	@echo "make timing       a stage timed in every mode; TIMING_STAGE=place (default) or final"
	@echo "make check_floorplan   placed design against the floorplan and scan targets"
	@echo "make check_clock  insertion and skew at slow with OCV; CHECK_CLOCK_STAGE=final (default) or cts"
	@echo "make equiv        netlist of a stage against the RTL; EQUIV_STAGE=place (default), cts, grt, route, final or synth"
	@echo "make equiv_case   the same check on a netlist with one gate changed, which must fail"
	@echo "make all          all of the above"
	@echo "Stages rerun when the content of their inputs changes. DESIGN=$(DESIGN) MODE=$(MODE)"

# The floorplan and clock-tree checks and the views are the partition's; the tile has its own
# checks in tile_checks.
ALL_TARGETS_l2_bank := place timing check_floorplan final gds picture views check_clock
ALL_TARGETS_l2_data_tile := place timing final gds picture
all: $(ALL_TARGETS_$(DESIGN))

# Each stage's inputs are summed into BUILD/STAGE/inputs.md5, which is rewritten only when the
# sums change, so a stage reruns on new content and not on a new date.
INPUTS_synth := $(RTL) $(SDC_ALL) $(SYNTHESIS_SCRIPT)
INPUTS_floorplan := $(NETLIST) $(SDC_ALL) $(FLOW_DIR)/$(DESIGN)/floorplan.tcl $(FLOW_CONFIG) $(FLOW_LIB) tools/tools.mk
INPUTS_grid := $(FLOORPLAN) $(FLOW_DIR)/$(DESIGN)/grid.tcl $(FLOW_CONFIG) $(FLOW_LIB) tools/tools.mk
INPUTS_place := $(GRID) $(SDC_ALL) $(FLOW_DIR)/$(DESIGN)/place.tcl $(FLOW_CONFIG) $(FLOW_LIB) tools/tools.mk
INPUTS_cts := $(PLACED) $(SDC_ALL) $(FLOW_DIR)/$(DESIGN)/cts.tcl $(FLOW_CONFIG) $(FLOW_LIB) tools/tools.mk
INPUTS_grt := $(CTS) $(SDC_ALL) $(FLOW_DIR)/$(DESIGN)/grt.tcl $(FLOW_CONFIG) $(FLOW_LIB) tools/tools.mk
INPUTS_route := $(GRT) $(SDC_ALL) $(FLOW_DIR)/$(DESIGN)/route.tcl $(FLOW_CONFIG) $(FLOW_LIB) tools/tools.mk
INPUTS_final := $(ROUTED) $(SDC_ALL) $(FLOW_DIR)/$(DESIGN)/final.tcl $(FLOW_CONFIG) $(FLOW_LIB) tools/tools.mk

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

cts: $(CTS)
$(CTS): $(BUILD)/cts/inputs.md5
	@echo "clock tree of $(DESIGN)"
	@start=$$(date +%s); STAGE_DIR=$(@D) PREVIOUS=$(PLACED) $(call layout,$(FLOW_DIR)/$(DESIGN)/cts.tcl,$(@D)/cts.log); \
	echo "cts $$(( $$(date +%s) - start )) s" > $(@D)/runtime.txt; cat $(@D)/reports/summary.txt

grt: $(GRT)
$(GRT): $(BUILD)/grt/inputs.md5
	@echo "global route of $(DESIGN)"
	@start=$$(date +%s); STAGE_DIR=$(@D) PREVIOUS=$(CTS) $(call layout,$(FLOW_DIR)/$(DESIGN)/grt.tcl,$(@D)/grt.log); \
	echo "grt $$(( $$(date +%s) - start )) s" > $(@D)/runtime.txt; cat $(@D)/reports/summary.txt

route: $(ROUTED)
$(ROUTED): $(BUILD)/route/inputs.md5
	@echo "detailed route of $(DESIGN)"
	@start=$$(date +%s); STAGE_DIR=$(@D) PREVIOUS=$(GRT) $(call layout,$(FLOW_DIR)/$(DESIGN)/route.tcl,$(@D)/route.log); \
	echo "route $$(( $$(date +%s) - start )) s" > $(@D)/runtime.txt; cat $(@D)/route_summary.txt

final: $(FINAL)
$(FINAL): $(BUILD)/final/inputs.md5
	@echo "final views of $(DESIGN)"
	@start=$$(date +%s); STAGE_DIR=$(@D) PREVIOUS=$(ROUTED) $(call layout,$(FLOW_DIR)/$(DESIGN)/final.tcl,$(@D)/final.log); \
	echo "final $$(( $$(date +%s) - start )) s" > $(@D)/runtime.txt; cat $(@D)/reports/summary.txt

# GDS: the final DEF with the kit's cell and SRAM layouts
GDS := $(BUILD)/final/$(DESIGN).gds
gds: $(GDS)
$(GDS): $(FINAL) flow/lib/merge_gds.py tools/tools.mk
	@echo "GDS of $(DESIGN)"
	@start=$$(date +%s); $(call merge_gds,$(BUILD)/final/$(DESIGN).def,$(CHECK_LEFS),$(KIT_CELL_GDS) $(call macro_gds,$(MACROS)) $(BLOCK_GDS),$@,$(BUILD)/final/gds.log); \
	echo "gds $$(( $$(date +%s) - start )) s" >> $(BUILD)/final/runtime.txt; tail -1 $(BUILD)/final/gds.log

# picture of the final layout, 800 px wide
PICTURE := $(BUILD)/final/$(DESIGN).png
picture: $(PICTURE)
$(PICTURE): $(FINAL) flow/lib/picture.tcl tools/tools.mk
	@DEF=$(BUILD)/final/$(DESIGN).def LEF_FILES="$(CHECK_LEFS)" PICTURE=$@ PICTURE_WIDTH=800 \
	$(call picture,flow/lib/picture.tcl,$(BUILD)/final/picture.log)
	@echo "picture $@"

$(BUILD)/floorplan/inputs.md5: $(NETLIST)
$(BUILD)/grid/inputs.md5: $(FLOORPLAN)
$(BUILD)/place/inputs.md5: $(GRID)
$(BUILD)/cts/inputs.md5: $(PLACED)
$(BUILD)/grt/inputs.md5: $(CTS)
$(BUILD)/route/inputs.md5: $(GRT)
$(BUILD)/final/inputs.md5: $(ROUTED)

# hand-off views: LEF abstract and one timing model a corner, each corner in a session of its own
VIEW_STAGE ?= final
VIEW_DB_cts := $(CTS)
VIEW_DB_final := $(BUILD)/final/$(DESIGN).odb
VIEW_SPEF_final := $(BUILD)/final/$(DESIGN).spef
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typ fast
INPUTS_views := $(VIEW_DB_$(VIEW_STAGE)) $(VIEW_SPEF_$(VIEW_STAGE)) $(SDC_ALL) $(FLOW_DIR)/$(DESIGN)/views.tcl \
	scripts/views_readme.sh scripts/view_arcs.py $(FLOW_CONFIG) $(FLOW_LIB) tools/tools.mk
$(VIEWS)/inputs.md5: $(VIEW_DB_$(VIEW_STAGE))

views: $(VIEWS)/$(DESIGN).lef
$(VIEWS)/$(DESIGN).lef: $(VIEWS)/inputs.md5
	@echo "views of $(DESIGN) from the $(VIEW_STAGE) stage"
	@mkdir -p $(VIEWS)/sdc $(VIEWS)/modes
	@for file in $(SDC_ALL); do sed '/set_driving_cell/d' $$file > $(VIEWS)/sdc/$$(basename $$file); done
	@start=$$(date +%s); for corner in $(VIEW_CORNERS); do \
	STAGE_DIR=$(VIEWS) PREVIOUS=$(VIEW_DB_$(VIEW_STAGE)) VIEW=lib CORNER=$$corner SDC=$(VIEWS)/sdc/full.sdc \
	SPEF=$(VIEW_SPEF_$(VIEW_STAGE)) $(call layout,$(FLOW_DIR)/$(DESIGN)/views.tcl,$(VIEWS)/$$corner.log); done; \
	STAGE_DIR=$(VIEWS) PREVIOUS=$(VIEW_DB_$(VIEW_STAGE)) VIEW=lef CORNER=slow \
	$(call layout,$(FLOW_DIR)/$(DESIGN)/views.tcl,$(VIEWS)/lef.log); \
	for mode in $(VIEW_CHECK_MODES); do for corner in $(VIEW_CORNERS); do \
	STAGE_DIR=$(VIEWS)/modes/$$mode PREVIOUS=$(VIEW_DB_$(VIEW_STAGE)) VIEW=lib CORNER=$$corner \
	SDC=$(VIEWS)/sdc/$$mode.sdc SPEF=$(VIEW_SPEF_$(VIEW_STAGE)) \
	$(call layout,$(FLOW_DIR)/$(DESIGN)/views.tcl,$(VIEWS)/modes/$${mode}_$$corner.log); done; done; \
	echo "views $$(( $$(date +%s) - start )) s" > $(VIEWS)/runtime.txt
	@scripts/views_readme.sh $(DESIGN) $(VIEW_STAGE) $(VIEWS) $(VIEW_CORNERS) > $(VIEWS)/README.txt
	@cat $(VIEWS)/README.txt
	@$(MAKE) --no-print-directory view_arcs

# The tile reads the full-mode view in every mode. Views written under the safe and shift
# constraints show that it carries each of their arcs, with the same delays and checks at
# least as large. scan_en needs no arc, since every mode holds it constant.
VIEW_CHECK_MODES := safe shift
VIEW_NEEDS := --needs safe 'req_*,rsp_*,bist_*,inject_*,cfg_*,rst_n' --needs shift 'chain_in*,chain_out*,req_*,rsp_*'
view_arcs = for corner in $(VIEW_CORNERS); do echo "corner $$corner"; \
	python3 scripts/view_arcs.py --full $(1)/$(DESIGN)_$$corner.lib \
	$(foreach mode,$(VIEW_CHECK_MODES),--mode $(mode) $(VIEWS)/modes/$(mode)/$(DESIGN)_$$corner.lib) \
	$(VIEW_NEEDS) || exit 1; done
.PHONY: view_arcs view_arcs_case
view_arcs:
	@$(call view_arcs,$(VIEWS))

# The check must fail on a full-mode view whose hold checks on chain_in[0] are cut to zero.
view_arcs_case:
	@mkdir -p $(VIEWS)/case
	@for corner in $(VIEW_CORNERS); do sed -f tests/cases/view_arcs/cut_chain_hold.sed \
	$(VIEWS)/$(DESIGN)_$$corner.lib > $(VIEWS)/case/$(DESIGN)_$$corner.lib; done
	@if ( $(call view_arcs,$(VIEWS)/case) ) > $(VIEWS)/case/view_arcs.log 2>&1; then \
	echo "view_arcs passed a view with the chain_in[0] hold checks cut"; exit 1; fi
	@grep FAIL $(VIEWS)/case/view_arcs.log | head -3
	@echo "view_arcs failed on the cut view, as it must"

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

# clock insertion and skew, at slow with the full-mode derates
CHECK_CLOCK_STAGE ?= final
CHECK_CLOCK_DEF_final := $(BUILD)/final/$(DESIGN).def
CHECK_CLOCK_SPEF_final := $(BUILD)/final/$(DESIGN).spef
CHECK_CLOCK_DEF_cts := $(BUILD)/cts/cts.def
CHECK_CLOCK_DEF ?= $(CHECK_CLOCK_DEF_$(CHECK_CLOCK_STAGE))
CHECK_CLOCK_SPEF ?= $(CHECK_CLOCK_SPEF_$(CHECK_CLOCK_STAGE))
CHECK_LIBS := $(SLOW_CELLS) $(call macro_libs,$(MACROS))
check_clock: SHELL := /bin/bash
check_clock:
	@DEF=$(CHECK_CLOCK_DEF) SPEF=$(CHECK_CLOCK_SPEF) LEF_FILES="$(CHECK_LEFS)" LIB_FILES="$(CHECK_LIBS)" \
	SDC=constraints/$(DESIGN)/full.sdc FLOW_CONFIG=$(FLOW_CONFIG) $(call layout_check,scripts/check_clock_tree.tcl)

# The same check with the check-bit SRAM clocked straight from the port, which must fail.
check_clock_case: SHELL := /bin/bash
check_clock_case: $(CTS)
	@mkdir -p $(BUILD)/cases
	@STAGE_DIR=$(BUILD)/cases PREVIOUS=$(CTS) $(call layout,tests/cases/check_clock_tree/unbalance_sink.tcl,$(BUILD)/cases/unbalance_sink.log)
	@if $(MAKE) --no-print-directory check_clock CHECK_CLOCK_DEF=$(BUILD)/cases/unbalanced.def CHECK_CLOCK_SPEF=; then \
	echo "check_clock passed an unbalanced sink"; exit 1; else echo "check_clock failed on the unbalanced sink, as it must"; fi

# a saved stage in each mode: TIMING_STAGE=place (default) or final, which reads its extraction
TIMING_STAGE ?= place
TIMING_DB_place := $(PLACED)
TIMING_DB_final := $(FINAL)
TIMING_SPEF_final := $(BUILD)/final/$(DESIGN).spef
TIMING_TREE_place := 0
TIMING_TREE_final := 1
timing: $(TIMING_DB_$(TIMING_STAGE))
	@for mode in full safe shift; do \
	STAGE_DIR=$(BUILD)/$(TIMING_STAGE)/$$mode PREVIOUS=$(TIMING_DB_$(TIMING_STAGE)) SDC=constraints/$(DESIGN)/$$mode.sdc \
	SPEF=$(TIMING_SPEF_$(TIMING_STAGE)) TREE=$(TIMING_TREE_$(TIMING_STAGE)) \
	$(call layout,$(FLOW_DIR)/$(DESIGN)/report.tcl,$(BUILD)/$(TIMING_STAGE)/$$mode.log); \
	echo "$$mode: $$(tr '\n' ' ' < $(BUILD)/$(TIMING_STAGE)/$$mode/summary.txt)"; done
include flow/l2_data_tile/top.mk
include scripts/checks.mk
include tools/equiv.mk
include eco/eco.mk
include tools/eco_equiv.mk
include eco/1.2/eco2.mk
include tools/eco2_equiv.mk
include eco/1.2/tests.mk
include eco/1.2/window.mk
include eco/1.2/views.mk
include eco/1.2/error_tests.mk
include eco/1.2/release.mk
include eco/1.3/release.mk
include grade125/grade.mk
include grade125/release.mk
include grade125/start.mk
include grade125/clocks.mk
include grade125/checks.mk
include grade21/release.mk
include grade21/checks.mk
include grade211/release.mk
include grade211/runt_sim.mk
include grade212/release.mk
include deriv30/release.mk
