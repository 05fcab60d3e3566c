# Equivalence of the top after the third ECO (release 1.3) with the reference synthesis of the
# 1.3 sources, with the checks and job file of equiv.mk. Included after eco_equiv.mk and
# eco/1.3/eco3.mk. The partition is a black box, with its pins from 1.1's patched RTL.

.PHONY: eco3_equiv eco3_equiv_case
ECO3_EQUIV_ROOT = $(or $(realpath build),$(realpath .)/build)/eco3/equiv
ECO3_EQUIV_DIR = $(ECO3_EQUIV_ROOT)/l2_data_tile
ECO3_EQUIV_CASE_DIR = $(ECO3_EQUIV_ROOT)/case

# the top: $(call eco3_equiv_run,DIR,MUTATION)
eco3_equiv_run = rm -rf $(1) && mkdir -p $(1)/ref $(1)/net $(1)/layout && \
	$(SYNTHESIS_TOOL) ref --top l2_data_tile $(addprefix --lib ,$(EQUIV_LIBS_l2_data_tile)) \
	$(addprefix --blackbox ,$(EQUIV_BOXES_l2_data_tile)) --remove-port $(EQUIV_SCAN_OUT_l2_data_tile) \
	--findings $(1)/ref/findings.txt --threads $(THREADS) -o $(1)/ref/l2_data_tile.v \
	$(ECO3)/l2_data_tile/synth/l2_data_tile.v $(ECO_SRC)/rtl/bank/l2_bank.sv > $(1)/ref/ref.log 2>&1 && \
	PREVIOUS=$(ECO3_TILE)/l2_data_tile.odb LAYOUT_NETLIST=$(1)/layout/l2_data_tile.v \
	COMPARED_NETLIST=$(1)/net/l2_data_tile.v REMOVED_PORTS="$(EQUIV_SCAN_OUT_l2_data_tile)" \
	$(call layout,flow/lib/write_netlist.tcl,$(1)/layout/write_netlist.log) && \
	$(if $(2),sed -f $(2) $(1)/net/l2_data_tile.v > $(1)/net/changed.v && \
	! cmp -s $(1)/net/l2_data_tile.v $(1)/net/changed.v && mv $(1)/net/changed.v $(1)/net/l2_data_tile.v &&) \
	cp -r $(ECO3)/l2_data_tile/synth/stages $(1)/stages && \
	$(MAKE) --no-print-directory -s eco_equiv_jobs DESIGN=l2_data_tile EQUIV_DIR=$(1) EQUIV_STAGE=eco && \
	status=0 && for check in $(EQUIV_CHECKS_l2_data_tile); do \
	(cd $(1) && $(EQUIVALENCE_TOOL) --config $$check.yaml > $$check.out 2>&1); code=$$?; \
	verdict=$$(grep -h -m1 -o 'Verdict: .*' $(1)/$$check.out); \
	echo "l2_data_tile eco3 $$check: exit $$code, $${verdict:0:200}"; \
	[ $$code -eq 0 ] || status=1; done; [ $$status -eq 0 ]

eco3_equiv: SHELL := /bin/bash
eco3_equiv: $(ECO3)/l2_data_tile/synth/l2_data_tile.v $(ECO3_TILE)/l2_data_tile.odb
	@$(call eco3_equiv_run,$(ECO3_EQUIV_DIR),)

# The changed top's netlist with the new scan enable gate turned into an OR, which must be found.
ECO3_EQUIV_CASE := tests/cases/eco/scan_enable_or.sed
eco3_equiv_case: SHELL := /bin/bash
eco3_equiv_case:
	@if $(call eco3_equiv_run,$(ECO3_EQUIV_CASE_DIR),$(ECO3_EQUIV_CASE)); then \
	echo "eco3_equiv passed a changed netlist with the scan enable gate turned into an OR"; exit 1; fi
	@grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(ECO3_EQUIV_CASE_DIR)/function.out \
	|| { echo "eco3_equiv failed on the turned gate, but without finding it"; exit 1; }
	@echo "eco3_equiv found the turned gate, as it must: $$(grep -h -m1 -o 'suspect: .*' $(ECO3_EQUIV_CASE_DIR)/function.out)"
