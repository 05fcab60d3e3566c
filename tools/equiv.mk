# Equivalence of a saved stage's netlist with the RTL. Included by the Makefile after the stages.

# stage: place, cts, grt, route, final or synth
EQUIV_STAGE ?= place
EQUIV_WALL := 600
EQUIV_JOB := tools/equiv_job.yaml.in

# The checker refuses a path through a symbolic link, and build is often one.
# It also refuses inputs in its own folder, so they go one folder below.
EQUIV_ROOT := $(or $(realpath build),$(realpath .)/build)/equiv
EQUIV_DIR = $(EQUIV_ROOT)/$(DESIGN)/$(EQUIV_STAGE)
# The module compared, where a build names it apart from its flow key
EQUIV_TOP = $(or $(MODULE),$(DESIGN))

# saved stages
EQUIV_DB_place = $(PLACED)
EQUIV_DB_cts = $(CTS)
EQUIV_DB_grt = $(GRT)
EQUIV_DB_route = $(ROUTED)
EQUIV_DB_final = $(FINAL)

# partition
EQUIV_LIBS_l2_bank = $(SLOW_CELLS) $(call macro_libs,$(MACROS_l2_bank))
EQUIV_RTL_l2_bank = $(RTL_l2_bank)
EQUIV_CLOCKS_l2_bank := clk
EQUIV_SCAN_OUT_l2_bank := chain_out
EQUIV_CHECKS_l2_bank := function mission test

# top
# The partitions are black boxes, with their pins from the partition's own RTL.
EQUIV_LIBS_l2_data_tile = $(SLOW_CELLS)
EQUIV_RTL_l2_data_tile = $(RTL_l2_data_tile) rtl/bank/l2_bank.sv
EQUIV_BOXES_l2_data_tile := l2_bank
EQUIV_CLOCKS_l2_data_tile := pll_clk ref_clk ring_clk shift_clk
EQUIV_SCAN_OUT_l2_data_tile := scan_out
EQUIV_CHECKS_l2_data_tile := function

# checks
# The function check runs without the pulse guard, so that test_mode can stay free, and
# because the guard gives no answer across the top's several clocks. The partition's reset
# mux (a kit mux2 after synthesis) may pulse the reset while test_mode switches, which the
# guard flags, so the guarded checks hold test_mode at each of its values.
EQUIV_CONTROL_function := off
EQUIV_CONTROL_mission := on
EQUIV_CONTROL_test := on
EQUIV_HOLD_mission := test_mode=0
EQUIV_HOLD_test := test_mode=1

# Stitched stages are compared in capture, with the scan enable low and without the scan
# outputs, which the chains reach only in the layout.
EQUIV_SCAN = $(if $(filter synth,$(EQUIV_STAGE)),,yes)
EQUIV_REMOVED = $(if $(EQUIV_SCAN),$(EQUIV_SCAN_OUT_$(DESIGN)))
EQUIV_HOLD_SCAN = $(if $(EQUIV_SCAN),scan_en=0)
EQUIV_INPUT = $(if $(EQUIV_SCAN),$(EQUIV_DB_$(EQUIV_STAGE)),$(NETLIST))
EQUIV_PREREQUISITES = $(EQUIV_INPUT) $(NETLIST)

# job file lists and maps
EQUIV_EMPTY :=
EQUIV_SPACE := $(EQUIV_EMPTY) $(EQUIV_EMPTY)
EQUIV_COMMA := ,
equiv_list = [$(subst $(EQUIV_SPACE),$(EQUIV_COMMA)$(EQUIV_SPACE),$(strip $(foreach item,$(1),'$(item)')))]
equiv_map = {$(subst :,: ,$(subst $(EQUIV_SPACE),$(EQUIV_COMMA)$(EQUIV_SPACE),$(strip $(subst =,:,$(1)))))}

# job file of one check: $(call equiv_job,CHECK)
equiv_job = sed -e 's|@TOP@|$(EQUIV_TOP)|g' -e 's|@CHECK@|$(1)|g' \
	-e "s|@LIBERTY@|$(call equiv_list,$(EQUIV_LIBS_$(DESIGN)))|" \
	-e "s|@CLOCKS@|$(call equiv_list,$(EQUIV_CLOCKS_$(DESIGN)))|" \
	-e "s|@CONSTANTS@|$(call equiv_map,$(EQUIV_HOLD_SCAN) $(EQUIV_HOLD_$(1)))|" \
	-e 's|@CONTROL_RULE@|$(EQUIV_CONTROL_$(1))|' -e 's|@WALL@|$(EQUIV_WALL)|' -e 's|@THREADS@|$(THREADS)|' \
	$(EQUIV_JOB) > $(EQUIV_DIR)/$(1).yaml

.PHONY: equiv equiv_case
equiv: SHELL := /bin/bash
equiv: $(EQUIV_PREREQUISITES)
	@echo "equivalence of $(DESIGN) at $(EQUIV_STAGE) with the RTL"
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/ref $(EQUIV_DIR)/net $(EQUIV_DIR)/layout

	@$(SYNTHESIS_TOOL) ref --top $(EQUIV_TOP) $(addprefix --lib ,$(EQUIV_LIBS_$(DESIGN))) \
	$(addprefix --blackbox ,$(EQUIV_BOXES_$(DESIGN))) $(addprefix --remove-port ,$(EQUIV_REMOVED)) \
	--findings $(EQUIV_DIR)/ref/findings.txt --threads $(THREADS) -o $(EQUIV_DIR)/ref/$(EQUIV_TOP).v \
	$(EQUIV_RTL_$(DESIGN)) > $(EQUIV_DIR)/ref/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref/ref.log; exit 1; }
	@test -s $(EQUIV_DIR)/ref/$(EQUIV_TOP).v && test -f $(EQUIV_DIR)/ref/$(EQUIV_TOP).v.boxes

	@$(if $(EQUIV_SCAN),PREVIOUS=$(EQUIV_DB_$(EQUIV_STAGE)) LAYOUT_NETLIST=$(EQUIV_DIR)/layout/$(EQUIV_TOP).v \
	COMPARED_NETLIST=$(EQUIV_DIR)/net/$(EQUIV_TOP).v REMOVED_PORTS="$(EQUIV_REMOVED)" \
	$(call layout,flow/lib/write_netlist.tcl,$(EQUIV_DIR)/layout/write_netlist.log),cp $(NETLIST) $(EQUIV_DIR)/net/$(EQUIV_TOP).v)
	@test -s $(EQUIV_DIR)/net/$(EQUIV_TOP).v

# A case's change to the netlist must take, or the case would prove the netlist unchanged.
	@$(if $(EQUIV_MUTATION),sed -f $(EQUIV_MUTATION) $(EQUIV_DIR)/net/$(EQUIV_TOP).v > $(EQUIV_DIR)/net/changed.v \
	&& ! cmp -s $(EQUIV_DIR)/net/$(EQUIV_TOP).v $(EQUIV_DIR)/net/changed.v \
	&& mv $(EQUIV_DIR)/net/changed.v $(EQUIV_DIR)/net/$(EQUIV_TOP).v \
	|| { echo "$(EQUIV_MUTATION) changed nothing"; exit 1; },true)

	@cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/stages
	@$(foreach check,$(EQUIV_CHECKS_$(DESIGN)),$(call equiv_job,$(check)) &&) true

# Only exit 0 is a proof. A real difference can also end as 2, no answer.
	@status=0; for check in $(EQUIV_CHECKS_$(DESIGN)); do \
	start=$$(date +%s); \
	(cd $(EQUIV_DIR) && $(EQUIVALENCE_TOOL) --config $$check.yaml > $$check.out 2>&1); code=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	verdict=$$(grep -h -m1 -o 'Verdict: .*' $(EQUIV_DIR)/$$check.out); \
	echo "$$check: exit $$code in $$seconds s: $${verdict:-no verdict}" >> $(EQUIV_DIR)/summary.txt; \
	echo "$(DESIGN) $(EQUIV_STAGE) $$check: exit $$code in $$seconds s, $${verdict:0:240}"; \
	[ $$code -eq 0 ] || status=1; done; exit $$status

# The same check on a copy of the placed netlist with one gate changed, which must be found
# not equivalent. Another failure, such as no answer, does not count.
EQUIV_CASE := tests/cases/equiv/nand_to_nor.sed
EQUIV_CASE_DIR = $(EQUIV_ROOT)/$(DESIGN)/case
equiv_case: SHELL := /bin/bash
equiv_case:
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory equiv EQUIV_MUTATION=$(EQUIV_CASE) EQUIV_DIR=$(EQUIV_CASE_DIR); then \
	echo "equiv passed a netlist with a changed gate"; exit 1; fi
	@grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(EQUIV_CASE_DIR)/function.out \
	|| { echo "equiv failed on the changed gate, but without finding it"; exit 1; }
	@echo "equiv found the changed gate, as it must: $$(grep -h -m1 -o 'suspect: .*' $(EQUIV_CASE_DIR)/function.out)"
