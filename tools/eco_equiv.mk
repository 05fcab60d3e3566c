# Equivalence of each changed layout with the reference synthesis of the patched sources, the
# checks and job file of equiv.mk with that netlist as the golden design. Included after
# equiv.mk and eco/eco.mk.

.PHONY: eco_equiv eco_equiv_case
ECO_EQUIV_DB_l2_bank = $(ECO_BANK)/l2_bank.odb
ECO_EQUIV_DB_l2_data_tile = $(ECO_TILE)/l2_data_tile.odb
# The partition is a black box of the top, with its pins from its patched RTL.
ECO_EQUIV_BOX_SOURCES_l2_data_tile = $(ECO_SRC)/rtl/bank/l2_bank.sv

# one level: $(call eco_equiv_level,LEVEL,DIR,MUTATION)
eco_equiv_level = rm -rf $(2) && mkdir -p $(2)/ref $(2)/net $(2)/layout && \
	$(SYNTHESIS_TOOL) ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS_$(1))) \
	$(addprefix --blackbox ,$(EQUIV_BOXES_$(1))) --remove-port $(EQUIV_SCAN_OUT_$(1)) \
	--findings $(2)/ref/findings.txt --threads $(THREADS) -o $(2)/ref/$(1).v \
	$(ECO)/$(1)/synth/$(1).v $(ECO_EQUIV_BOX_SOURCES_$(1)) > $(2)/ref/ref.log 2>&1 && \
	PREVIOUS=$(ECO_EQUIV_DB_$(1)) LAYOUT_NETLIST=$(2)/layout/$(1).v COMPARED_NETLIST=$(2)/net/$(1).v \
	REMOVED_PORTS="$(EQUIV_SCAN_OUT_$(1))" $(call layout,flow/lib/write_netlist.tcl,$(2)/layout/write_netlist.log) && \
	$(if $(3),sed -f $(3) $(2)/net/$(1).v > $(2)/net/changed.v && ! cmp -s $(2)/net/$(1).v $(2)/net/changed.v && \
	mv $(2)/net/changed.v $(2)/net/$(1).v &&) \
	cp -r $(ECO)/$(1)/synth/stages $(2)/stages && \
	$(MAKE) --no-print-directory -s eco_equiv_jobs DESIGN=$(1) EQUIV_DIR=$(2) EQUIV_STAGE=eco && \
	status=0 && for check in $(EQUIV_CHECKS_$(1)); do \
	(cd $(2) && $(EQUIVALENCE_TOOL) --config $$check.yaml > $$check.out 2>&1); code=$$?; \
	verdict=$$(grep -h -m1 -o 'Verdict: .*' $(2)/$$check.out); \
	echo "$(1) eco $$check: exit $$code, $${verdict:0:200}"; \
	[ $$code -eq 0 ] || status=1; done; [ $$status -eq 0 ]

.PHONY: eco_equiv_jobs
eco_equiv_jobs:
	@$(foreach check,$(EQUIV_CHECKS_$(DESIGN)),$(call equiv_job,$(check)) &&) true

eco_equiv: SHELL := /bin/bash
eco_equiv: $(ECO_NETLISTS) $(ECO_EQUIV_DB_l2_bank) $(ECO_EQUIV_DB_l2_data_tile)
	@failed=0; for level in l2_bank l2_data_tile; do \
	if [ $$level = l2_bank ]; then $(call eco_equiv_level,l2_bank,$(EQUIV_ROOT)/eco/l2_bank,) || failed=1; \
	else $(call eco_equiv_level,l2_data_tile,$(EQUIV_ROOT)/eco/l2_data_tile,) || failed=1; fi; done; \
	exit $$failed

# The partition's changed netlist with one gate of the change turned, which must be found.
ECO_EQUIV_CASE := tests/cases/eco/readout_gate.sed
eco_equiv_case: SHELL := /bin/bash
eco_equiv_case:
	@if $(call eco_equiv_level,l2_bank,$(EQUIV_ROOT)/eco/case,$(ECO_EQUIV_CASE)); then \
	echo "eco_equiv passed a changed netlist with a turned gate"; exit 1; fi
	@grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(EQUIV_ROOT)/eco/case/function.out \
	|| { echo "eco_equiv failed on the turned gate, but without finding it"; exit 1; }
	@echo "eco_equiv found the turned gate, as it must: $$(grep -h -m1 -o 'suspect: .*' $(EQUIV_ROOT)/eco/case/function.out)"
