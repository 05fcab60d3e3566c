# Tests of release 1.2: pll_clk stopped inside a rate switch, on the 1.2 sources and netlist

.PHONY: eco2_rate_switch_stop eco2_rate_switch_stop_case eco2_rate_restart eco2_restart_sweep \
	eco2_restart_sweep_case eco2_clear_cases eco2_switch_stop_netlist eco2_switch_stop_netlist_case

ECO2_TESTS := $(ECO2)/tests
ECO2_CASES := tests/cases/rate_mux_1_2

# Each run takes its own copy of the 1.2 sources and of 1.1's RTL, so that a rebuild of
# build/eco2/src by another target cannot change the sources under a running simulation.
# $(call eco2_test_copy,FOLDER)
eco2_test_copy = rm -rf $(1)/src $(1)/rtl_1_1 && mkdir -p $(1)/src \
	&& cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/model $(ECO2_SRC)/tb $(1)/src/ && cp -r $(ECO_SRC)/rtl $(1)/rtl_1_1

# RTL file lists of a run folder's copies: $(call eco2_rtl,FOLDER) and $(call eco1_rtl,FOLDER)
eco2_rtl = $(addprefix $(1)/src/,$(TILE_RTL))
eco1_rtl = $(patsubst rtl/%,$(1)/rtl_1_1/%,$(TILE_RTL))

# file list with the 1.2 bench: $(call eco2_files,FILE_LIST,DESIGN_FILES,PROBES_FILE,FOLDER)
eco2_files = printf '%s\n' $(KIT_VERILOG) $(2) $(3) $(addprefix $(4)/src/,$(BENCH_FILES)) > $(1)

# Summary lines of a switch-stop run: $(call switch_stop_summary,LOG)
switch_stop_summary = grep -e '^switch to' -e '^[0-9]* of [0-9]* restarts failed' $(1) | sed 's/^/        /'; \
	grep '^switch stops:' $(1) || echo "        no summary line in $(1)"

# A switch-stop run that must fail: it ends with its verdict and summary, the sweep stayed in
# step, and the error names the given kind of fault. $(call switch_stop_must_fail,LOG,STATUS,PATTERN,NAME)
switch_stop_must_fail = if [ $(2) -eq 0 ] || grep -q '^BENCH PASS' $(1); then \
	echo "FAIL  $(4): the switch-stop run passed (log $(1))"; failed=$$((failed + 1)); \
	elif ! grep -q '^BENCH FAIL' $(1) || ! grep -q '^switch stops: [1-9][0-9]* stops, [1-9][0-9]* restarts' $(1); then \
	echo "FAIL  $(4): the run ended without its verdict or summary (log $(1))"; failed=$$((failed + 1)); \
	elif grep -q -e 'sweep out of step' -e 'watchdog' -e 'not on the new leg within' $(1); then \
	echo "FAIL  $(4): the sweep itself broke (log $(1))"; failed=$$((failed + 1)); \
	elif ! grep -q -E '$(3)' $(1); then \
	echo "FAIL  $(4): the run failed, but not on the rate mux's leak (log $(1))"; failed=$$((failed + 1)); \
	else echo "pass  $(4): failed as it must"; fi; \
	grep '^switch to.*restarts failed' $(1) | head -4 | sed 's/^/        /'; \
	grep -E '^[0-9]+ of [0-9]+ restarts failed|^switch stops:' $(1) | sed 's/^/        /'; \
	grep -m 1 -E '$(3)' $(1) | sed 's/^/        /'

# The bench's own error for a pll_clk pulse beside the open ref_clk leg, which needs the probes
OPEN_LEG_PULSE := ERROR \[switch_stop\] pll_clk pulse passed the PLL leg while the ref_clk leg was open

# Errors that the bench raises from the ports alone for the same leak
PORT_LEAK := ERROR \[switch_stop\] (l2_clk (low|high) phase of|l2_clk moved to|.*l2_clk changed leg)

# Switch stops on the 1.2 sources
# The project's rate_switch_stop, with the rate-mux probes, on a copy of the 1.2 sources.
ECO2_SWITCH_STOP := $(ECO2_TESTS)/switch_stop
eco2_rate_switch_stop:
	@$(MAKE) --no-print-directory eco2_source
	@$(call eco2_test_copy,$(ECO2_SWITCH_STOP))
	@$(MAKE) --no-print-directory rate_switch_stop RATE_SWITCH_STOP=$(ECO2_SWITCH_STOP) \
	TILE_RTL="$(call eco2_rtl,$(ECO2_SWITCH_STOP))" BENCH_FILES="$(addprefix $(ECO2_SWITCH_STOP)/src/,$(BENCH_FILES))" \
	|| { echo "eco2_rate_switch_stop: FAIL on the 1.2 sources"; exit 1; }
	@grep -q '^0 of [1-9][0-9]* restarts failed' $(ECO2_SWITCH_STOP)/switch_stop.log \
	|| { echo "eco2_rate_switch_stop: FAIL, no count of failed restarts"; exit 1; }
	@echo "eco2_rate_switch_stop: pass on the 1.2 sources"

# The same bench on 1.1's RTL must fail, with the pulse beside the open ref_clk leg.
ECO2_SWITCH_STOP_CASE := $(ECO2_TESTS)/switch_stop_case
eco2_rate_switch_stop_case: SHELL := /bin/bash
eco2_rate_switch_stop_case:
	@$(MAKE) --no-print-directory eco2_source
	@$(call eco2_test_copy,$(ECO2_SWITCH_STOP_CASE))
	@$(call rate_mux_probes,$(ECO2_SWITCH_STOP_CASE)/probes.sv)
	@$(call eco2_files,$(ECO2_SWITCH_STOP_CASE)/files.f,$(call eco1_rtl,$(ECO2_SWITCH_STOP_CASE)),$(ECO2_SWITCH_STOP_CASE)/probes.sv,$(ECO2_SWITCH_STOP_CASE))
	@failed=0; log=$(ECO2_SWITCH_STOP_CASE)/switch_stop.log; \
	$(call simulate_four_state,$(ECO2_SWITCH_STOP_CASE)/files.f,$(BENCH_TOP),$$log,+test=switch_stop); status=$$?; \
	$(call switch_stop_must_fail,$$log,$$status,$(OPEN_LEG_PULSE),1.1 RTL with the 1.2 bench); \
	if [ $$failed -eq 0 ]; then echo "eco2_rate_switch_stop_case: pass, the 1.1 rate mux fails with a pulse beside the open ref_clk leg"; \
	else echo "eco2_rate_switch_stop_case: FAIL"; exit 1; fi

# Mutants of the new clear
# Each copy of the 1.2 RTL gets one script of tests/cases/rate_mux_1_2, applied to the file
# named beside it, and switch_stop with the probes must fail on it with the pulse beside the
# open ref_clk leg.
ECO2_CLEAR_CASES := $(ECO2_TESTS)/clear_cases
CLEAR_MUTANTS := clear_removed:top/rate_mux.sv clear_value_zero:top/rate_mux.sv \
	clear_first_stage_only:cells/sync_bit.sv clear_second_stage_only:cells/sync_bit.sv

eco2_clear_cases: SHELL := /bin/bash
eco2_clear_cases:
	@$(MAKE) --no-print-directory eco2_source
	@$(call eco2_test_copy,$(ECO2_CLEAR_CASES))
	@$(call rate_mux_probes,$(ECO2_CLEAR_CASES)/probes.sv)
	@failed=0; \
	for mutant in $(CLEAR_MUTANTS); do name=$${mutant%%:*}; file=$${mutant#*:}; folder=$(ECO2_CLEAR_CASES)/$$name; \
	rm -rf $$folder && mkdir -p $$folder && cp -r $(ECO2_CLEAR_CASES)/src/rtl $$folder/rtl; \
	sed -f $(ECO2_CASES)/$$name.sed $(ECO2_CLEAR_CASES)/src/rtl/$$file > $$folder/rtl/$$file; \
	if cmp -s $(ECO2_CLEAR_CASES)/src/rtl/$$file $$folder/rtl/$$file; then \
	echo "FAIL  $$name: the case script left $$file unchanged"; failed=$$((failed + 1)); continue; fi; \
	$(call eco2_files,$$folder/files.f,$(addprefix $$folder/,$(TILE_RTL)),$(ECO2_CLEAR_CASES)/probes.sv,$(ECO2_CLEAR_CASES)); \
	log=$$folder/switch_stop.log; \
	$(call simulate_four_state,$$folder/files.f,$(BENCH_TOP),$$log,+test=switch_stop); status=$$?; \
	$(call switch_stop_must_fail,$$log,$$status,$(OPEN_LEG_PULSE),$$name); done; \
	echo "eco2_clear_cases: $$failed of $(words $(CLEAR_MUTANTS)) mutants of the stop's clear survived or failed for another reason"; \
	if [ $$failed -eq 0 ]; then echo "eco2_clear_cases: pass"; else echo "eco2_clear_cases: FAIL"; exit 1; fi

# Restart runs on the 1.2 sources
# The project's rate_restart: stale starts, random starts from seeds 1 to 3, the rate switch and
# safe runs, each with the allow-pin assertion.
ECO2_RATE_RESTART := $(ECO2_TESTS)/rate_restart
eco2_rate_restart:
	@$(MAKE) --no-print-directory eco2_source
	@$(call eco2_test_copy,$(ECO2_RATE_RESTART))
	@$(MAKE) --no-print-directory rate_restart RATE_RESTART=$(ECO2_RATE_RESTART) \
	TILE_RTL="$(call eco2_rtl,$(ECO2_RATE_RESTART))" BENCH_FILES="$(addprefix $(ECO2_RATE_RESTART)/src/,$(BENCH_FILES))" \
	|| { echo "eco2_rate_restart: FAIL on the 1.2 sources"; exit 1; }
	@grep -e '^forced switch' -e 'reads answered' $(ECO2_RATE_RESTART)/rate_switch.log | sed 's/^/rate_switch run: /'
	@echo "eco2_rate_restart: pass on the 1.2 sources"

# Random-start sweep
# +test=pll_restart from random two-state starts of the tile, seeds 1 to 60, with the probes, at
# most 8 simulations at once. Every seed must pass and must have checked the allow pin.
SWEEP_SEEDS := $(shell seq 1 60)
SWEEP_JOBS := 8

# runs of the sweep, each job skipped once STOP_FILE exists if given:
# $(call restart_sweep,FOLDER,FILE_LIST,STOP_FILE)
restart_sweep = printf '%s\n' $(SWEEP_SEEDS) | xargs -P $(SWEEP_JOBS) -n 1 bash -c \
	'seed=$$1; [ -n "$(3)" ] && [ -e "$(3)" ] && exit 0; \
	$(call simulate_random_start,$(2),$(BENCH_TOP),$(1)/random_$$seed.log,+test=pll_restart,$$seed,l2_data_tile); \
	status=$$?; echo $$status > $(1)/random_$$seed.status; \
	if [ -n "$(3)" ] && { [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $(1)/random_$$seed.log; }; then touch $(3); fi' _

# verdict of one seed: $(call sweep_seed_passed,FOLDER,SEED)
sweep_seed_passed = [ "$$(cat $(1)/random_$(2).status 2>/dev/null)" = 0 ] && grep -q '^BENCH PASS' $(1)/random_$(2).log \
	&& grep -q '^allow pin: [1-9][0-9]* rises and [1-9][0-9]* falls checked' $(1)/random_$(2).log

ECO2_SWEEP := $(ECO2_TESTS)/restart_sweep
eco2_restart_sweep: SHELL := /bin/bash
eco2_restart_sweep:
	@$(MAKE) --no-print-directory eco2_source
	@$(call eco2_test_copy,$(ECO2_SWEEP))
	@rm -f $(ECO2_SWEEP)/random_*
	@$(call rate_mux_probes,$(ECO2_SWEEP)/probes.sv)
	@$(call eco2_files,$(ECO2_SWEEP)/files.f,$(call eco2_rtl,$(ECO2_SWEEP)),$(ECO2_SWEEP)/probes.sv,$(ECO2_SWEEP))
	@start=$$(date +%s); $(call restart_sweep,$(ECO2_SWEEP),$(ECO2_SWEEP)/files.f,); \
	echo "sweep $$(( $$(date +%s) - start )) s" > $(ECO2_SWEEP)/runtime.txt
	@passed=0; failing=""; \
	for seed in $(SWEEP_SEEDS); do \
	if $(call sweep_seed_passed,$(ECO2_SWEEP),$$seed); then passed=$$((passed + 1)); \
	else failing="$$failing $$seed"; grep -m 2 'ERROR' $(ECO2_SWEEP)/random_$$seed.log | sed "s/^/        seed $$seed: /"; fi; done; \
	echo "random starts of the tile: $$passed of $(words $(SWEEP_SEEDS)) seeds passed, $$(cat $(ECO2_SWEEP)/runtime.txt)"; \
	if [ $$passed -eq $(words $(SWEEP_SEEDS)) ]; then echo "eco2_restart_sweep: pass on the 1.2 sources"; \
	else echo "eco2_restart_sweep: FAIL, seeds$$failing"; exit 1; fi

# The same sweep on 1.1's RTL must find a seed that fails on the rate mux's restart. Jobs not yet
# begun are skipped once a seed has failed.
ECO2_SWEEP_CASE := $(ECO2_TESTS)/restart_sweep_case
RESTART_LEAK := ERROR \[pll_restart\] (l2_clk moved to pll_clk|.*l2_clk changed leg [0-9]+ times)
eco2_restart_sweep_case: SHELL := /bin/bash
eco2_restart_sweep_case:
	@$(MAKE) --no-print-directory eco2_source
	@$(call eco2_test_copy,$(ECO2_SWEEP_CASE))
	@rm -f $(ECO2_SWEEP_CASE)/random_* $(ECO2_SWEEP_CASE)/stop
	@$(call rate_mux_probes,$(ECO2_SWEEP_CASE)/probes.sv)
	@$(call eco2_files,$(ECO2_SWEEP_CASE)/files.f,$(call eco1_rtl,$(ECO2_SWEEP_CASE)),$(ECO2_SWEEP_CASE)/probes.sv,$(ECO2_SWEEP_CASE))
	@$(call restart_sweep,$(ECO2_SWEEP_CASE),$(ECO2_SWEEP_CASE)/files.f,$(ECO2_SWEEP_CASE)/stop)
	@ran=0; passed=0; leaks=""; other=""; \
	for seed in $(SWEEP_SEEDS); do [ -e $(ECO2_SWEEP_CASE)/random_$$seed.status ] || continue; ran=$$((ran + 1)); \
	if $(call sweep_seed_passed,$(ECO2_SWEEP_CASE),$$seed); then passed=$$((passed + 1)); \
	elif grep -q '^BENCH FAIL' $(ECO2_SWEEP_CASE)/random_$$seed.log && grep -q -E '$(RESTART_LEAK)' $(ECO2_SWEEP_CASE)/random_$$seed.log; then \
	leaks="$$leaks $$seed"; grep -m 2 'ERROR' $(ECO2_SWEEP_CASE)/random_$$seed.log | sed "s/^/        seed $$seed: /"; \
	else other="$$other $$seed"; fi; done; \
	echo "random starts of the tile on 1.1's RTL: $$ran seeds run, $$passed passed, restart leak at seeds:$${leaks:- none}, other failures:$${other:- none}"; \
	if [ -n "$$leaks" ] && [ -z "$$other" ]; then echo "eco2_restart_sweep_case: pass, the sweep finds the 1.1 rate mux's restart leak"; \
	else echo "eco2_restart_sweep_case: FAIL"; exit 1; fi

# Switch stops without the probes
# The sign-off bench runs without the rate-mux probes, so these runs judge only what the ports and
# clock pins show: l2_clk phases, the leg of each l2_clk rise and the leg changes. The 1.2 RTL and
# the top's changed netlist must pass. The netlist's partitions are black boxes, filled by 1.1's
# partition RTL, or with SWITCH_STOP_BANK=netlist by 1.1's partition netlist, which takes about
# 20 times as long.
ECO2_NETLIST_RUN := $(ECO2_TESTS)/switch_stop_netlist
ECO2_TOP_NETLIST ?= $(ECO2)/l2_data_tile/layout/l2_data_tile.v
ECO1_TOP_NETLIST ?= $(ECO)/l2_data_tile/layout/l2_data_tile.v
ECO_BANK_NETLIST ?= $(ECO)/l2_bank/layout/l2_bank.v
SWITCH_STOP_BANK ?= rtl

# partition and top of a netlist run, copied into its folder: $(call netlist_design,FOLDER,TOP_NETLIST)
netlist_design = cp $(2) $(1)/top.v && if [ $(SWITCH_STOP_BANK) = netlist ]; then cp $(ECO_BANK_NETLIST) $(1)/bank.v; fi
netlist_design_files = $(if $(filter netlist,$(SWITCH_STOP_BANK)),$(1)/bank.v,\
	$(filter $(1)/rtl_1_1/cells/% $(1)/rtl_1_1/bank/%,$(call eco1_rtl,$(1)))) $(1)/top.v

# verdict of a run without probes, which must show that the probes were off:
# $(call no_probe_verdict,LOG,STATUS,NAME)
no_probe_verdict = $(call switch_stop_summary,$(1)); \
	if grep -q -e '^allow pin' -e 'ref_enable fell after' $(1); then \
	echo "FAIL  $(3): the run had the probes on (log $(1))"; failed=$$((failed + 1)); \
	elif [ $(2) -eq 0 ] && grep -q '^BENCH PASS' $(1) && grep -q '^switch stops: [1-9][0-9]* stops, [1-9][0-9]* restarts, 0 errors' $(1) \
	&& grep -q '^switch to pll_clk: l2_clk on the new leg after pll_clk edge' $(1); then echo "pass  $(3)"; \
	else grep -m 6 'ERROR' $(1) | sed 's/^/        /'; echo "FAIL  $(3) (log $(1))"; failed=$$((failed + 1)); fi

eco2_switch_stop_netlist: SHELL := /bin/bash
eco2_switch_stop_netlist:
	@$(MAKE) --no-print-directory eco2_source
	@$(call eco2_test_copy,$(ECO2_NETLIST_RUN))
	@test -r $(ECO2_TOP_NETLIST) || { echo "eco2_switch_stop_netlist: FAIL, cannot read $(ECO2_TOP_NETLIST)"; exit 1; }
	@$(call netlist_design,$(ECO2_NETLIST_RUN),$(ECO2_TOP_NETLIST))
	@$(call eco2_files,$(ECO2_NETLIST_RUN)/rtl.f,$(call eco2_rtl,$(ECO2_NETLIST_RUN)),,$(ECO2_NETLIST_RUN))
	@$(call eco2_files,$(ECO2_NETLIST_RUN)/netlist.f,$(call netlist_design_files,$(ECO2_NETLIST_RUN)),,$(ECO2_NETLIST_RUN))
	@echo "switch_stop without the rate-mux probes: judged on l2_clk phases and leg changes at the ports alone"
	@rm -f $(ECO2_NETLIST_RUN)/runtime.txt; failed=0; for run in rtl netlist; do log=$(ECO2_NETLIST_RUN)/$$run.log; start=$$(date +%s); \
	$(call simulate_four_state,$(ECO2_NETLIST_RUN)/$$run.f,$(BENCH_TOP),$$log,+test=switch_stop); status=$$?; \
	echo "$$run $$(( $$(date +%s) - start )) s" >> $(ECO2_NETLIST_RUN)/runtime.txt; \
	name="1.2 $$run, no probes ($$(( $$(date +%s) - start )) s)"; \
	[ $$run = netlist ] && name="$$name, top $(ECO2_TOP_NETLIST), partition $(SWITCH_STOP_BANK)"; \
	$(call no_probe_verdict,$$log,$$status,$$name); done; \
	if [ $$failed -eq 0 ]; then echo "eco2_switch_stop_netlist: pass, 1.2 RTL and top netlist, ports only"; \
	else echo "eco2_switch_stop_netlist: FAIL"; exit 1; fi

# Without the probes the same bench must still fail on 1.1's RTL and on 1.1's changed top netlist,
# from what the ports show.
ECO2_NETLIST_CASE := $(ECO2_TESTS)/switch_stop_netlist_case
eco2_switch_stop_netlist_case: SHELL := /bin/bash
eco2_switch_stop_netlist_case:
	@$(MAKE) --no-print-directory eco2_source
	@$(call eco2_test_copy,$(ECO2_NETLIST_CASE))
	@test -r $(ECO1_TOP_NETLIST) || { echo "eco2_switch_stop_netlist_case: FAIL, cannot read $(ECO1_TOP_NETLIST)"; exit 1; }
	@$(call netlist_design,$(ECO2_NETLIST_CASE),$(ECO1_TOP_NETLIST))
	@$(call eco2_files,$(ECO2_NETLIST_CASE)/rtl.f,$(call eco1_rtl,$(ECO2_NETLIST_CASE)),,$(ECO2_NETLIST_CASE))
	@$(call eco2_files,$(ECO2_NETLIST_CASE)/netlist.f,$(call netlist_design_files,$(ECO2_NETLIST_CASE)),,$(ECO2_NETLIST_CASE))
	@failed=0; for run in rtl netlist; do log=$(ECO2_NETLIST_CASE)/$$run.log; \
	$(call simulate_four_state,$(ECO2_NETLIST_CASE)/$$run.f,$(BENCH_TOP),$$log,+test=switch_stop); status=$$?; \
	if grep -q -e '^allow pin' -e 'ref_enable fell after' $$log; then \
	echo "FAIL  1.1 $$run: the run had the probes on (log $$log)"; failed=$$((failed + 1)); continue; fi; \
	$(call switch_stop_must_fail,$$log,$$status,$(PORT_LEAK),1.1 $$run without probes); done; \
	if [ $$failed -eq 0 ]; then echo "eco2_switch_stop_netlist_case: pass, 1.1 RTL and top netlist fail from the ports alone"; \
	else echo "eco2_switch_stop_netlist_case: FAIL"; exit 1; fi
