# Layout of the 1,024-row derivative and its checks
#
# The partition is laid out in the copy (build/d30/src) by the copy's own make, from synthesis
# to its GDS and hand-off views. Each stage keeps its database and reruns only when its inputs
# change.

D30_PARTITION_STAGES := synth floorplan grid place cts grt route final gds picture views
d30_partition_make = $(MAKE) --no-print-directory -C $(D30_SRC) DESIGN=l2_bank $(1)
D30_PARTITION := $(D30_WORK)/l2_bank
D30_CHECKS := $(D30)/checks

.PHONY: d30_partition d30_partition_timing d30_view_arcs d30_check_floorplan d30_check_clock \
	d30_sram_offset d30_sram_offset_case d30_read_path d30_utilization d30_channel_density \
	d30_partition_equiv d30_partition_checks

d30_partition: d30_source
	@$(call d30_partition_make,$(D30_PARTITION_STAGES))

# Setup and hold at slow and fast in every mode: placed, after the tree and on the final layout
d30_partition_timing: d30_partition
	@echo "placed"; $(call d30_partition_make,timing TIMING_STAGE=place)
	@echo "after the tree"; $(call d30_partition_make,timing TIMING_STAGE=cts)
	@echo "final"; $(call d30_partition_make,timing TIMING_STAGE=final)

d30_view_arcs: d30_partition
	@$(call d30_partition_make,view_arcs view_arcs_case)

# The floorplan targets on the placed layout, whose chains still run from flop to flop
d30_check_floorplan: d30_partition
	@$(call d30_partition_make,check_floorplan check_floorplan_case)

# The final layout's utilization against 61% within 2 points, fill left out. Its case goes to
# the partition's folder.
d30_utilization: d30_partition
	@$(call d30_partition_make,partition_utilization partition_utilization_case TOP_BUILD=build/l2_bank)

d30_check_clock: d30_partition
	@$(call d30_partition_make,check_clock check_clock_case CHECK_CLOCK_STAGE=final)

d30_sram_offset: d30_partition
	@$(call d30_partition_make,sram_offset SRAM_OFFSET_STAGE=final)

d30_sram_offset_case: d30_partition
	@$(call d30_partition_make,sram_offset_case SRAM_OFFSET_STAGE=final)

d30_partition_equiv: d30_partition
	@$(call d30_partition_make,equiv equiv_case EQUIV_STAGE=final)

# The SRAM read path and the checks at the SRAM inputs at slow and fast: on the final layout with
# its extraction, and after the tree, beside a tree built from the same placement with the SRAM
# clock pins balanced to stage C. The balanced tree comes from a copy of the flow settings with no
# offset, in a folder of its own.
D30_BALANCED := $(D30_CHECKS)/balanced
D30_FINAL_PATH := $(D30_CHECKS)/final
d30_sram_session = DESIGN=l2_bank FLOW_DIR=$(D30_SRC)/flow SDC=$(D30_SRC)/constraints/l2_bank/full.sdc
d30_read_path: SHELL := /bin/bash
d30_read_path: d30_partition
	@rm -rf $(D30_BALANCED) $(D30_FINAL_PATH) && mkdir -p $(D30_BALANCED)/stage $(D30_CHECKS)/offset $(D30_FINAL_PATH)
	@$(d30_sram_session) SPEF=$(D30_PARTITION)/final/l2_bank_1024.spef PREVIOUS=$(D30_PARTITION)/final/l2_bank_1024.odb \
	STAGE_DIR=$(D30_FINAL_PATH) $(call layout,$(D30_SRC)/scripts/sram_clock.tcl,$(D30_FINAL_PATH)/sram.log)
	@echo "final layout:"; grep -e '^sram clock [a-z]* offset' -e '^sram path' $(D30_FINAL_PATH)/sram.log | sed 's/^/    /'
	@cp -r $(D30_SRC)/flow $(D30_BALANCED)/
	@sed -i 's/^set sram_clock_offset .*/set sram_clock_offset 0.0/' $(D30_BALANCED)/flow/l2_bank/config.tcl
	@grep -q '^set sram_clock_offset 0.0$$' $(D30_BALANCED)/flow/l2_bank/config.tcl
	@cd $(D30_SRC) && DESIGN=l2_bank FLOW_DIR=$(abspath $(D30_BALANCED))/flow STAGE_DIR=$(abspath $(D30_BALANCED))/stage \
	PREVIOUS=build/l2_bank/place/placed.odb SDC=constraints/l2_bank/full.sdc \
	$(call layout,flow/l2_bank/cts.tcl,$(abspath $(D30_BALANCED))/cts.log)
	@for tree in offset balanced; do database=$(D30_PARTITION)/cts/cts.odb; folder=$(D30_CHECKS)/offset; \
	if [ $$tree = balanced ]; then database=$(D30_BALANCED)/stage/cts.odb; folder=$(D30_BALANCED); fi; \
	$(d30_sram_session) SPEF=estimate PREVIOUS=$$database STAGE_DIR=$$folder \
	$(call layout,$(D30_SRC)/scripts/sram_clock.tcl,$$folder/sram.log); \
	echo "tree $$tree:"; grep -e '^sram clock [a-z]* offset' -e '^sram path' $$folder/sram.log | sed 's/^/    /'; done

# Standard-cell density in the central channel and over the free core of the placed partition,
# beside that of release 1.2's placement of the 512-row partition, which the same script gave.
D30_DENSITY_1_2 := l2_bank: channel 577.44 um high, 308007 um2 of cells in 1154972 um2 (26.7%); \
	312418 um2 of cells in 1234116 um2 outside macros and keep-outs (25.3%); utilization with macros 50.5%
D30_LEFS = $(TECH_LEF) $(CELL_LEF) $(call macro_lefs,RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist)
d30_channel_density: SHELL := /bin/bash
d30_channel_density: d30_partition
	@echo "release 1.2, placed: $(D30_DENSITY_1_2)"
	@echo -n "release 3.0, placed: "; LEF_FILES="$(D30_LEFS)" DEF=$(D30_PARTITION)/place/placed.def \
	FLOW_CONFIG=$(D30_SRC)/flow/l2_bank/config.tcl $(call layout_check,$(D30_SRC)/scripts/channel_density.tcl)

# The partition's checks, each with its case
d30_partition_checks: SHELL := /bin/bash
d30_partition_checks: SIGNOFF_OUT := $(D30_CHECKS)/steps
d30_partition_checks:
	@$(call signoff_steps, \
	"partition views by mode|$(MAKE) --no-print-directory d30_view_arcs" \
	"floorplan targets|$(MAKE) --no-print-directory d30_check_floorplan" \
	"partition utilization|$(MAKE) --no-print-directory d30_utilization" \
	"clock tree|$(MAKE) --no-print-directory d30_check_clock" \
	"SRAM clock offset|$(MAKE) --no-print-directory d30_sram_offset d30_sram_offset_case" \
	"partition equivalence|$(MAKE) --no-print-directory d30_partition_equiv",)

# Continuous integration: the partition through placement, its floorplan targets and the sign-off
# command's early checks of its constraints on the placed layout
.PHONY: d30_partition_ci
d30_partition_ci: d30_source
	@$(call d30_partition_make,place)
	@$(call d30_partition_make,check_floorplan check_floorplan_case)
	@signoff run signoff/l2_bank_1024.toml --early $(D30_PARTITION)/place/placed.def -j 8 --out $(D30)/ci/bank_early
