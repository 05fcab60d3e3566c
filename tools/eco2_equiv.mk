# Equivalence of the top after the second ECO (release 1.2) with the reference synthesis of the
# 1.2 sources, with the checks and job file of equiv.mk. Included after eco_equiv.mk and
# eco/1.2/eco2.mk. The partition is a black box, with its pins from 1.1's patched RTL.

.PHONY: eco2_equiv eco2_equiv_case
ECO2_EQUIV_DIR = $(EQUIV_ROOT)/eco2/l2_data_tile
ECO2_EQUIV_CASE_DIR = $(EQUIV_ROOT)/eco2/case

# the top: $(call eco2_equiv_run,DIR,MUTATION)
eco2_equiv_run = rm -rf $(1) && mkdir -p $(1)/ref $(1)/net $(1)/layout && \
	$(SYNTHESIS_TOOL) ref --top l2_data_tile $(addprefix --lib ,$(EQUIV_LIBS_l2_data_tile)) \
	$(addprefix --blackbox ,$(EQUIV_BOXES_l2_data_tile)) --remove-port $(EQUIV_SCAN_OUT_l2_data_tile) \
	--findings $(1)/ref/findings.txt --threads $(THREADS) -o $(1)/ref/l2_data_tile.v \
	$(ECO2)/l2_data_tile/synth/l2_data_tile.v $(ECO_SRC)/rtl/bank/l2_bank.sv > $(1)/ref/ref.log 2>&1 && \
	PREVIOUS=$(ECO2_TILE)/l2_data_tile.odb LAYOUT_NETLIST=$(1)/layout/l2_data_tile.v \
	COMPARED_NETLIST=$(1)/net/l2_data_tile.v REMOVED_PORTS="$(EQUIV_SCAN_OUT_l2_data_tile)" \
	$(call layout,flow/lib/write_netlist.tcl,$(1)/layout/write_netlist.log) && \
	$(if $(2),sed -f $(2) $(1)/net/l2_data_tile.v > $(1)/net/changed.v && \
	! cmp -s $(1)/net/l2_data_tile.v $(1)/net/changed.v && mv $(1)/net/changed.v $(1)/net/l2_data_tile.v &&) \
	cp -r $(ECO2)/l2_data_tile/synth/stages $(1)/stages && \
	$(MAKE) --no-print-directory -s eco_equiv_jobs DESIGN=l2_data_tile EQUIV_DIR=$(1) EQUIV_STAGE=eco && \
	status=0 && for check in $(EQUIV_CHECKS_l2_data_tile); do \
	(cd $(1) && $(EQUIVALENCE_TOOL) --config $$check.yaml > $$check.out 2>&1); code=$$?; \
	verdict=$$(grep -h -m1 -o 'Verdict: .*' $(1)/$$check.out); \
	echo "l2_data_tile eco2 $$check: exit $$code, $${verdict:0:200}"; \
	[ $$code -eq 0 ] || status=1; done; [ $$status -eq 0 ]

eco2_equiv: SHELL := /bin/bash
eco2_equiv: $(ECO2)/l2_data_tile/synth/l2_data_tile.v $(ECO2_TILE)/l2_data_tile.odb
	@$(call eco2_equiv_run,$(ECO2_EQUIV_DIR),)

# The changed top's netlist with the new inverter turned into a buffer, which must be found.
ECO2_EQUIV_CASE := tests/cases/eco/rate_mux_inverter.sed
eco2_equiv_case: SHELL := /bin/bash
eco2_equiv_case:
	@if $(call eco2_equiv_run,$(ECO2_EQUIV_CASE_DIR),$(ECO2_EQUIV_CASE)); then \
	echo "eco2_equiv passed a changed netlist with the new inverter turned into a buffer"; exit 1; fi
	@grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(ECO2_EQUIV_CASE_DIR)/function.out \
	|| { echo "eco2_equiv failed on the turned inverter, but without finding it"; exit 1; }
	@echo "eco2_equiv found the turned inverter, as it must: $$(grep -h -m1 -o 'suspect: .*' $(ECO2_EQUIV_CASE_DIR)/function.out)"
