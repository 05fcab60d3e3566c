# Tests of the 1,024-row derivative on its RTL, at 8.696 ns

.PHONY: d30_tests d30_ci d30_bench d30_bank d30_error_row d30_rate_restart d30_rate_switch_stop \
	d30_restart_sweep d30_reset_x d30_scan_capture d30_fail_log_case d30_rows_512_case \
	d30_reset_crossings d30_reset_crossings_case d30_mend_cases

D30_TESTS := $(D30)/tests
D30_PRINTED := 8.696
D30_TILE := l2_data_tile_1024
D30_BANK := l2_bank_1024
D30_JOBS := 6

# Limits read from the logs
D30_GBPS_MIN := 14.7
D30_LATENCY_MAX := 7
D30_PHASE_MIN := 3.9

D30_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v
D30_KIT_VERILOG = $(filter-out %_512x64_c2_bm_bist.v %_512x32_c2_bm_bist.v,$(KIT_VERILOG)) $(D30_SRAM_MODELS)
D30_RTL = $(foreach folder,cells bank top,$(sort $(wildcard $(D30_SRC)/rtl/$(folder)/*.sv)))
D30_BANK_BENCH_FILES := model/l2_tile_spec_pkg.sv model/l2_ecc_pkg.sv model/l2_bank_model_pkg.sv tb/tb_l2_bank.sv

# Each test folder takes its own copy of the tree's RTL, model and bench, so that a new copy of
# the sources cannot change them under a running simulation.
# $(call d30_test_copy,FOLDER), then $(call d30_rtl,FOLDER)
d30_test_copy = rm -rf $(1)/src && mkdir -p $(1)/src && cp -r $(D30_SRC)/rtl $(D30_SRC)/model $(D30_SRC)/tb $(1)/src/ \
	&& { grep -q '^module $(D30_TILE) ' $(1)/src/rtl/top/$(D30_TILE).sv \
	|| { echo "FAIL  no module $(D30_TILE) in $(1)/src/rtl/top"; exit 1; }; }
d30_rtl = $(patsubst $(D30_SRC)/%,$(1)/src/%,$(D30_RTL))

# file list with the derivative's bench: $(call d30_files,FILE_LIST,DESIGN_FILES,PROBES_FILE,FOLDER)
d30_files = printf '%s\n' $(D30_KIT_VERILOG) $(2) $(3) $(addprefix $(4)/src/,$(BENCH_FILES)) > $(1)

# partition file list from one RTL folder, listed by the shell: $(call d30_bank_files,RTL_DIR,BENCH_DIR,FILE_LIST)
d30_bank_files = printf '%s\n' $(D30_KIT_VERILOG) $$(ls $(1)/cells/*.sv | sort) $$(ls $(1)/bank/*.sv | sort) \
	$(addprefix $(2)/,$(D30_BANK_BENCH_FILES)) > $(3)

# Every log must show the derivative's period: $(call d30_period_seen,LOGS)
d30_period_seen = for log in $(1); do grep -q '^pll_clk period $(D30_PRINTED) ns' $$log \
	|| { echo "FAIL  $$log does not show pll_clk at $(D30_PRINTED) ns"; exit 1; }; done; \
	echo "pll_clk at $(D30_PRINTED) ns in $(words $(1)) runs"

d30_seconds = $$(( $$(date +%s) - start ))

# tile bench
# The runs of the tile's bench, side by side. Each must end with its verdict, show the period,
# hold the latency and l2_clk phase limits and print the lines that show its own checks ran.
D30_BENCH := $(D30_TESTS)/bench
D30_BENCH_RUNS := workload ecc march bist_takeover core_reset ring_reset ring_reset_packet reset_random \
	rate_switch safe registers capture pll_restart switch_stop error_row scan_en_mission ring_reset_cut
D30_BENCH_SHORT := workload march bist_takeover core_reset ring_reset_packet rate_switch safe error_row \
	scan_en_mission ring_reset_cut
D30_LINE_workload := ^FIGURE tile_gbps [0-9]
D30_LINE_ecc := ^[0-9]+ reads answered \([1-9][0-9]* corrected, [1-9][0-9]* uncorrectable\)
D30_LINE_march := ^fail log: [1-9][0-9]* entries at their rows and elements, [1-9][0-9]* of them with row bit 9 set
D30_LINE_bist_takeover := ^[1-9][0-9]* bank releases after BIST checked to the edge
D30_LINE_core_reset := ^req_ready fell at most [0-9]+ and rose at most [0-9]+ l2_clk edges
D30_LINE_ring_reset := ^[0-9]+ writes cut by a ring reset: .* 0 dropped after their last byte
D30_LINE_rate_switch := ^forced switch began at most
D30_LINE_safe := ^runs of a few cycles between stops: [1-9][0-9]* PLL starts, 0 errors
D30_LINE_pll_restart := ^runs of a few cycles between stops: [1-9][0-9]* PLL starts, 0 errors
D30_LINE_switch_stop := ^switch stops: [1-9][0-9]* stops, [1-9][0-9]* restarts, 0 errors
D30_LINE_error_row := ^clears at pll_clk: [0-9]
D30_LINE_scan_en_mission := ^scan_en held at 1 in mission use: bank 0 MISR [0-9a-f]+ read twice, 2 log entries
D30_LINE_ring_reset_cut := ^ring reset held 640 ns after a read: 16 rounds, [1-9][0-9]* reads cut before their answer, 16 answers exact

# verdict of one run: $(call d30_tile_verdict,FOLDER,RUN)
d30_tile_verdict = log=$(1)/$(2).log; problem=""; \
	[ "$$(cat $(1)/$(2).status 2>/dev/null)" = 0 ] || problem="$$problem exit status $$(cat $(1)/$(2).status 2>/dev/null),"; \
	for line in '^pll_clk period $(D30_PRINTED) ns' '^FIGURE read_latency_cycles [0-9]' \
	'^FIGURE l2_clk_min_phase_ns [0-9]' '^[0-9]+ reads answered' '^BENCH PASS' $(if $(D30_LINE_$(2)),'$(D30_LINE_$(2))'); do \
	grep -q -E "$$line" $$log || problem="$$problem no line $$line,"; done; \
	! grep -q ' ERROR ' $$log || problem="$$problem $$(grep -c ' ERROR ' $$log) errors,"; \
	problem="$$problem$$(awk '$$1 == "FIGURE" { value[$$2] = $$3 } END { \
	if (value["read_latency_cycles"] + 0 > $(D30_LATENCY_MAX)) printf " read latency %s cycles,", value["read_latency_cycles"]; \
	if (value["l2_clk_min_phase_ns"] + 0 < $(D30_PHASE_MIN)) printf " l2_clk phase of %s ns,", value["l2_clk_min_phase_ns"]; \
	if ("tile_gbps" in value && value["tile_gbps"] + 0 < $(D30_GBPS_MIN)) printf " %s GB/s,", value["tile_gbps"] }' $$log)"; \
	if [ -z "$$problem" ]; then echo "pass  $(2) ($$(cat $(1)/$(2).seconds) s)"; \
	else echo "FAIL  $(2) ($$(cat $(1)/$(2).seconds 2>/dev/null) s):$${problem%,} (log $$log)"; failed=$$((failed + 1)); \
	grep -m 4 ' ERROR ' $$log | sed 's/^ */        /'; fi; \
	grep -E '$(or $(D30_LINE_$(2)),^[0-9]+ reads answered)' $$log | head -1 | sed 's/^/        /';

# $(call d30_bench_runs,FOLDER,RUNS)
d30_bench_runs = printf '%s\n' $(2) | xargs -P $(D30_JOBS) -I{} bash -c 'start=$$(date +%s); \
	$(call simulate_four_state,$(1)/files.f,$(BENCH_TOP),$(1)/{}.log,+test={}); echo $$? > $(1)/{}.status; \
	echo $(d30_seconds) > $(1)/{}.seconds'

# key figures over the runs: $(call d30_figures,FOLDER,RUNS)
d30_figures = awk '$$1 == "FIGURE" && $$2 == "tile_gbps" { gbps = $$3 } \
	$$1 == "FIGURE" && $$2 == "read_latency_cycles" && $$3 + 0 > latency { latency = $$3 } \
	$$1 == "FIGURE" && $$2 == "l2_clk_min_phase_ns" && (phase == "" || $$3 + 0 < phase) { phase = $$3 } \
	END { printf "figures: tile_gbps %s GB/s, read latency at most %s cycles, shortest l2_clk phase %s ns\n", \
	gbps == "" ? "not measured" : gbps, latency, phase }' $(foreach run,$(2),$(1)/$(run).log)

# $(call d30_bench_set,FOLDER,RUNS)
d30_bench_set = $(call d30_test_copy,$(1)) && rm -f $(1)/*.log $(1)/*.status $(1)/*.seconds \
	&& $(call d30_files,$(1)/files.f,$(call d30_rtl,$(1)),,$(1)) \
	&& start=$$(date +%s) && $(call d30_bench_runs,$(1),$(2)); \
	echo "tile bench: $(words $(2)) runs in $(d30_seconds) s, $(D30_JOBS) at once"; \
	failed=0; $(foreach run,$(2),$(call d30_tile_verdict,$(1),$(run))) \
	$(call d30_figures,$(1),$(2)); \
	echo "tile bench: $$failed of $(words $(2)) runs failed"; [ $$failed -eq 0 ]

d30_bench: SHELL := /bin/bash
d30_bench: d30_source
	@$(call d30_bench_set,$(D30_BENCH),$(D30_BENCH_RUNS))

# the short set of continuous integration
.PHONY: d30_bench_short
d30_bench_short: SHELL := /bin/bash
d30_bench_short: d30_source
	@$(call d30_bench_set,$(D30_TESTS)/bench_short,$(D30_BENCH_SHORT))

# partition bench
# The partition's own bench, from four seeds.
D30_BANK_RUN := $(D30_TESTS)/bank
D30_BANK_SEEDS := 1 2 3 4
d30_bank: SHELL := /bin/bash
d30_bank: d30_source
	@$(call d30_test_copy,$(D30_BANK_RUN))
	@$(call d30_bank_files,$(D30_BANK_RUN)/src/rtl,$(D30_BANK_RUN)/src,$(D30_BANK_RUN)/files.f)
	@failed=0; for seed in $(D30_BANK_SEEDS); do log=$(D30_BANK_RUN)/seed_$$seed.log; start=$$(date +%s); \
	$(call simulate_four_state,$(D30_BANK_RUN)/files.f,tb_l2_bank,$$log,+seed=$$seed); status=$$?; \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q ' ERROR ' $$log \
	&& grep -q -E '^[1-9][0-9]* elements, [1-9][0-9]* takeovers' $$log; then \
	echo "pass  partition bench, seed $$seed ($(d30_seconds) s)"; \
	else echo "FAIL  partition bench, seed $$seed (log $$log)"; failed=$$((failed + 1)); \
	grep -m 4 ' ERROR ' $$log | sed 's/^ */        /'; fi; \
	grep -E '^[0-9]+ elements' $$log | sed 's/^/        /'; done; \
	echo "d30_bank: $$failed of $(words $(D30_BANK_SEEDS)) runs failed"; [ $$failed -eq 0 ]
	@$(call d30_period_seen,$(foreach seed,$(D30_BANK_SEEDS),$(D30_BANK_RUN)/seed_$(seed).log))

# ERROR_ROW with the partition's probes
# The tests and cases of release 1.2 on the derivative's partition. Its row resets to 10'd0, so
# the case scripts are read with 9'd0 as 10'd0.
D30_ERROR_ROW := $(D30_TESTS)/error_row
d30_error_row_run = $(call simulate_defined,$(1),tb_l2_bank,$(3),+error_row_$(2),ERROR_ROW_PROBES)

# one case: $(call d30_error_row_case,SCRIPT,TEST)
d30_error_row_case = folder=$(D30_ERROR_ROW)/cases/$(1); log=$$folder/$(2).log; \
	rm -rf $$folder && mkdir -p $$folder && cp -r $(D30_ERROR_ROW)/src/rtl $$folder/ && \
	sed "s/9'd0/10'd0/g" tests/cases/error_row/$(1).sed > $$folder/case.sed && \
	sed -f $$folder/case.sed $(D30_ERROR_ROW)/src/rtl/bank/$(D30_BANK).sv > $$folder/rtl/bank/$(D30_BANK).sv; \
	$(call d30_bank_files,$$folder/rtl,$(D30_ERROR_ROW)/src,$$folder/files.f); \
	if cmp -s $(D30_ERROR_ROW)/src/rtl/bank/$(D30_BANK).sv $$folder/rtl/bank/$(D30_BANK).sv; then \
	echo "FAIL  $(1): the case script left $(D30_BANK).sv unchanged"; failed=$$((failed + 1)); \
	elif $(call d30_error_row_run,$$folder/files.f,$(2),$$log); then \
	echo "FAIL  $(1): the $(2) test passed it (log $$log)"; failed=$$((failed + 1)); \
	else first=$$(grep -m 1 ' ERROR ' $$log); \
	if grep -q '^BENCH FAIL' $$log && echo "$$first" | grep -qE '$(ERROR_ROW_CATCH_$(1))' \
	&& grep -q '^pll_clk period $(D30_PRINTED) ns' $$log; then \
	echo "pass  $(1): the $(2) test fails, as it must"; \
	else echo "FAIL  $(1): the $(2) test failed elsewhere than the check it aims at (log $$log)"; \
	failed=$$((failed + 1)); fi; echo "$$first" | sed 's/^ */        /'; fi;

d30_error_row: SHELL := /bin/bash
d30_error_row: d30_source
	@$(call d30_test_copy,$(D30_ERROR_ROW))
	@rm -rf $(D30_ERROR_ROW)/cases $(D30_ERROR_ROW)/*.log && mkdir -p $(D30_ERROR_ROW)/cases
	@$(call d30_bank_files,$(D30_ERROR_ROW)/src/rtl,$(D30_ERROR_ROW)/src,$(D30_ERROR_ROW)/files.f)
	@failed=0; \
	for test in $(ERROR_ROW_TESTS); do log=$(D30_ERROR_ROW)/$$test.log; \
	case $$test in mixed) summary='$(ERROR_ROW_SUMMARY_mixed)';; scan) summary='$(ERROR_ROW_SUMMARY_scan)';; esac; \
	start=$$(date +%s); $(call d30_error_row_run,$(D30_ERROR_ROW)/files.f,$$test,$$log); status=$$?; \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && grep -q "$$summary" $$log; then \
	echo "pass  error_row $$test ($(d30_seconds) s)"; \
	else echo "FAIL  error_row $$test (log $$log)"; failed=$$((failed + 1)); fi; \
	grep -e "$$summary" -e 'before the core reset' $$log | sed 's/^/        /'; \
	grep -m 8 ' ERROR ' $$log | sed 's/^/        /'; done; \
	echo "d30_error_row: $$failed of $(words $(ERROR_ROW_TESTS)) tests failed"; [ $$failed -eq 0 ]
	@$(call d30_period_seen,$(foreach test,$(ERROR_ROW_TESTS),$(D30_ERROR_ROW)/$(test).log))
	@failed=0; \
	$(foreach case,$(ERROR_ROW_CASES),$(call d30_error_row_case,$(word 1,$(subst :, ,$(case))),$(word 2,$(subst :, ,$(case))))) \
	echo "d30_error_row: $$failed of $(words $(ERROR_ROW_CASES)) cases not caught"; [ $$failed -eq 0 ]

# rate mux restarts
# The stale starts, random starts and the rate switch and safe runs, with the rate-mux probes. On
# two copies of the derivative's rate mux, one whose PLL leg enable the stop detector cannot
# clear and one whose stop flag comes from the detector's third stage, the restart run must fail
# on the allow pin. The derivative's low stop term goes through the stop latch, so the second
# copy is made by an expression of its own.
D30_RATE_RESTART := $(D30_TESTS)/rate_restart
D30_RESTART_SEEDS := 1 2 3
D30_THIRD_STAGE := s/^\( *assign pll_stopped *= \)high_seen\[3\] | low_stop_held;/\1high_seen[2] | low_seen[2];/

# copy of the RTL with rate_mux.sv changed by a sed script: $(call d30_rate_mux_case,FOLDER,SED_ARGUMENTS)
d30_rate_mux_case = rm -rf $(1) && mkdir -p $(1) && cp -r $(D30_RATE_RESTART)/src/rtl $(1)/ \
	&& sed $(2) $(D30_RATE_RESTART)/src/rtl/top/rate_mux.sv > $(1)/rtl/top/rate_mux.sv \
	&& if cmp -s $(D30_RATE_RESTART)/src/rtl/top/rate_mux.sv $(1)/rtl/top/rate_mux.sv; then \
	echo "FAIL  $(1): the case script left rate_mux.sv unchanged"; exit 1; fi \
	&& $(call rate_mux_probes,$(1)/probes.sv) \
	&& $(call d30_files,$(1)/files.f,$(patsubst $(D30_RATE_RESTART)/src/%,$(1)/%,$(call d30_rtl,$(D30_RATE_RESTART))),$(1)/probes.sv,$(D30_RATE_RESTART))

d30_rate_restart: SHELL := /bin/bash
d30_rate_restart: d30_source
	@$(call d30_test_copy,$(D30_RATE_RESTART))
	@rm -f $(D30_RATE_RESTART)/*.log && $(call rate_mux_probes,$(D30_RATE_RESTART)/probes.sv)
	@$(call d30_files,$(D30_RATE_RESTART)/files.f,$(call d30_rtl,$(D30_RATE_RESTART)),$(D30_RATE_RESTART)/probes.sv,$(D30_RATE_RESTART))
	@failed=0; folder=$(D30_RATE_RESTART); start=$$(date +%s); \
	for held in 0 1; do log=$$folder/stale_held_$$held.log; \
	$(call simulate_defined,$$folder/files.f,$(BENCH_TOP),$$log,+test=pll_restart +pll_held=$$held,STALE_RATE_MUX); \
	status=$$?; $(call restart_verdict,$$log,stale rate mux with pll_clk held $$held,$$status); done; \
	for seed in $(D30_RESTART_SEEDS); do log=$$folder/random_$$seed.log; \
	$(call simulate_random_start,$$folder/files.f,$(BENCH_TOP),$$log,+test=pll_restart,$$seed,$(D30_TILE)); \
	status=$$?; $(call restart_verdict,$$log,random start of $(D30_TILE) from seed $$seed,$$status); done; \
	for test in $(RATE_RESTART_TESTS); do log=$$folder/$$test.log; \
	$(call simulate_four_state,$$folder/files.f,$(BENCH_TOP),$$log,+test=$$test); \
	status=$$?; $(call restart_verdict,$$log,$$test run,$$status); done; \
	echo "d30_rate_restart: $$failed of $$(( 2 + $(words $(D30_RESTART_SEEDS) $(RATE_RESTART_TESTS)) )) runs failed ($(d30_seconds) s)"; \
	[ $$failed -eq 0 ]
	@$(call d30_period_seen,$(addprefix $(D30_RATE_RESTART)/,stale_held_0.log stale_held_1.log \
	$(foreach seed,$(D30_RESTART_SEEDS),random_$(seed).log) $(addsuffix .log,$(RATE_RESTART_TESTS))))
	@folder=$(D30_RATE_RESTART)/case; $(call d30_rate_mux_case,$$folder,-f tests/cases/rate_restart/pll_enable_without_clear.sed); \
	log=$$folder/stale_held_0.log; \
	if $(call simulate_defined,$$folder/files.f,$(BENCH_TOP),$$log,+test=pll_restart +pll_held=0,STALE_RATE_MUX); then \
	echo "FAIL  the stale start with pll_clk held low passed a PLL leg enable without clear"; exit 1; fi; \
	first=$$(awk '/ERROR \[pll_restart\]/ { print "start"; exit } /^first start after power-up:/ { print "later"; exit }' $$log); \
	[ "$$first" = start ] || { echo "FAIL  the stale start ran to its first restart without an error (log $$log)"; exit 1; }; \
	grep -q 'ERROR \[pll_restart\] allow pin rose with the PLL leg enable at 1' $$log \
	|| { echo "FAIL  no allow pin error for a rise with the enable high (log $$log)"; exit 1; }; \
	$(call d30_period_seen,$$log) > /dev/null; \
	echo "pass  the stale start with a PLL leg enable without clear fails at the first PLL start, as it must:"; \
	grep -m 2 'ERROR' $$log | sed 's/^ */        /'
	@folder=$(D30_RATE_RESTART)/allow_case; $(call d30_rate_mux_case,$$folder,-e '$(D30_THIRD_STAGE)'); \
	log=$$folder/pll_restart.log; \
	if $(call simulate_four_state,$$folder/files.f,$(BENCH_TOP),$$log,+test=pll_restart +pll_held=0); then \
	echo "FAIL  the restart run passed a stop detector one stage short"; exit 1; fi; \
	grep -q '^BENCH FAIL' $$log || { echo "FAIL  the restart run ended without its verdict (log $$log)"; exit 1; }; \
	first=$$(grep -m 1 'ERROR' $$log); \
	[[ "$$first" == *'ERROR [pll_restart] allow pin fell after'* ]] \
	|| { echo "FAIL  the first error is not the allow pin's (log $$log)"; exit 1; }; \
	$(call d30_period_seen,$$log) > /dev/null; \
	echo "pass  the restart run with a stop detector one stage short fails on the allow pin, as it must:"; \
	echo "$$first" | sed 's/^ */        /'

# pll_clk stopped in a switch
# The derivative's RTL must pass. With release 1.1's rate mux in its place, and with each mutant
# of the stop's clear, the run must fail with a pulse beside the open ref_clk leg.
D30_SWITCH_STOP := $(D30_TESTS)/switch_stop

# Release 1.1's rate mux with the derivative's leg clock output, taken from the port net as the
# clock controller took it then: $(call d30_rate_mux_1_1,FILE)
d30_rate_mux_1_1 = sed -e 's/^  output logic clk_out$$/  output logic clk_out,\n  output logic pll_leg_clk/' \
	-e 's/^endmodule$$/  assign pll_leg_clk = pll_clk;\n\nendmodule/' $(ECO_SRC)/rtl/top/rate_mux.sv > $(1)

d30_rate_switch_stop: SHELL := /bin/bash
d30_rate_switch_stop: d30_source
	@$(call d30_test_copy,$(D30_SWITCH_STOP))
	@rm -rf $(D30_SWITCH_STOP)/cases && $(call rate_mux_probes,$(D30_SWITCH_STOP)/probes.sv)
	@$(call d30_files,$(D30_SWITCH_STOP)/files.f,$(call d30_rtl,$(D30_SWITCH_STOP)),$(D30_SWITCH_STOP)/probes.sv,$(D30_SWITCH_STOP))
	@log=$(D30_SWITCH_STOP)/switch_stop.log; start=$$(date +%s); \
	$(call simulate_four_state,$(D30_SWITCH_STOP)/files.f,$(BENCH_TOP),$$log,+test=switch_stop); status=$$?; \
	$(call switch_stop_summary,$$log); \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && grep -q '^0 of [1-9][0-9]* restarts failed' $$log \
	&& grep -q '^switch stops: [1-9][0-9]* stops, [1-9][0-9]* restarts, 0 errors' $$log; then \
	echo "pass  switch stops on the derivative's RTL ($(d30_seconds) s)"; \
	else grep -m 8 'ERROR' $$log | sed 's/^/        /'; echo "FAIL  switch stops on the derivative's RTL (log $$log)"; exit 1; fi
	@$(call d30_period_seen,$(D30_SWITCH_STOP)/switch_stop.log)
	@failed=0; source=$(D30_SWITCH_STOP)/src/rtl; \
	for mutant in rate_mux_1_1:top/rate_mux.sv $(CLEAR_MUTANTS); do name=$${mutant%%:*}; file=$${mutant#*:}; \
	folder=$(D30_SWITCH_STOP)/cases/$$name; mkdir -p $$folder && cp -r $$source $$folder/rtl; \
	if [ $$name = rate_mux_1_1 ]; then $(call d30_rate_mux_1_1,$$folder/rtl/top/rate_mux.sv); \
	else sed -f $(ECO2_CASES)/$$name.sed $$source/$$file > $$folder/rtl/$$file; fi; \
	if cmp -s $$source/$$file $$folder/rtl/$$file; then \
	echo "FAIL  $$name: the case left $$file unchanged"; failed=$$((failed + 1)); continue; fi; \
	$(call d30_files,$$folder/files.f,$(patsubst $(D30_SWITCH_STOP)/src/%,$$folder/%,$(call d30_rtl,$(D30_SWITCH_STOP))),$(D30_SWITCH_STOP)/probes.sv,$(D30_SWITCH_STOP)); \
	log=$$folder/switch_stop.log; \
	$(call simulate_four_state,$$folder/files.f,$(BENCH_TOP),$$log,+test=switch_stop); status=$$?; \
	$(call switch_stop_must_fail,$$log,$$status,$(OPEN_LEG_PULSE),$$name); \
	grep -q '^pll_clk period $(D30_PRINTED) ns' $$log || { echo "FAIL  $$name: not run at $(D30_PRINTED) ns"; failed=$$((failed + 1)); }; done; \
	echo "d30_rate_switch_stop: $$failed of $(words rate_mux_1_1 $(CLEAR_MUTANTS)) cases passed or failed for another reason"; \
	[ $$failed -eq 0 ]

# random starts
# Seeds 1 to 60 from random two-state starts of the derivative's top, with the probes, must all
# pass, and the same sweep with release 1.1's rate mux must find the restart leak.
D30_SWEEP := $(D30_TESTS)/restart_sweep

# runs of a sweep, each job skipped once STOP_FILE exists if given: $(call d30_sweep,FOLDER,FILE_LIST,STOP_FILE)
d30_sweep = printf '%s\n' $(SWEEP_SEEDS) | xargs -P $(D30_JOBS) -n 1 bash -c \
	'seed=$$1; [ -n "$(3)" ] && [ -e "$(3)" ] && exit 0; \
	$(call simulate_random_start,$(2),$(BENCH_TOP),$(1)/random_$$seed.log,+test=pll_restart,$$seed,$(D30_TILE)); \
	status=$$?; echo $$status > $(1)/random_$$seed.status; \
	if [ -n "$(3)" ] && { [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $(1)/random_$$seed.log; }; then touch $(3); fi' _

d30_restart_sweep: SHELL := /bin/bash
d30_restart_sweep: d30_source
	@$(call d30_test_copy,$(D30_SWEEP))
	@rm -rf $(D30_SWEEP)/random_* $(D30_SWEEP)/case && mkdir -p $(D30_SWEEP)/case/rtl
	@$(call rate_mux_probes,$(D30_SWEEP)/probes.sv)
	@$(call d30_files,$(D30_SWEEP)/files.f,$(call d30_rtl,$(D30_SWEEP)),$(D30_SWEEP)/probes.sv,$(D30_SWEEP))
	@start=$$(date +%s); $(call d30_sweep,$(D30_SWEEP),$(D30_SWEEP)/files.f,); \
	echo "sweep $(d30_seconds) s" > $(D30_SWEEP)/runtime.txt
	@passed=0; failing=""; \
	for seed in $(SWEEP_SEEDS); do \
	if $(call sweep_seed_passed,$(D30_SWEEP),$$seed) && grep -q '^pll_clk period $(D30_PRINTED) ns' $(D30_SWEEP)/random_$$seed.log; \
	then passed=$$((passed + 1)); \
	else failing="$$failing $$seed"; grep -m 2 'ERROR' $(D30_SWEEP)/random_$$seed.log | sed "s/^/        seed $$seed: /"; fi; done; \
	echo "random starts of $(D30_TILE) at $(D30_PRINTED) ns: $$passed of $(words $(SWEEP_SEEDS)) seeds passed, $$(cat $(D30_SWEEP)/runtime.txt), $(D30_JOBS) at once"; \
	[ $$passed -eq $(words $(SWEEP_SEEDS)) ] || { echo "d30_restart_sweep: FAIL, seeds$$failing"; exit 1; }
	@cp -r $(D30_SWEEP)/src/rtl/* $(D30_SWEEP)/case/rtl/ && $(call d30_rate_mux_1_1,$(D30_SWEEP)/case/rtl/top/rate_mux.sv)
	@$(call d30_files,$(D30_SWEEP)/case/files.f,$(patsubst $(D30_SWEEP)/src/%,$(D30_SWEEP)/case/%,$(call d30_rtl,$(D30_SWEEP))),$(D30_SWEEP)/probes.sv,$(D30_SWEEP))
	@$(call d30_sweep,$(D30_SWEEP)/case,$(D30_SWEEP)/case/files.f,$(D30_SWEEP)/case/stop)
	@ran=0; passed=0; leaks=""; other=""; \
	for seed in $(SWEEP_SEEDS); do log=$(D30_SWEEP)/case/random_$$seed.log; \
	[ -e $(D30_SWEEP)/case/random_$$seed.status ] || continue; ran=$$((ran + 1)); \
	if $(call sweep_seed_passed,$(D30_SWEEP)/case,$$seed); then passed=$$((passed + 1)); \
	elif grep -q '^BENCH FAIL' $$log && grep -q -E '$(RESTART_LEAK)' $$log \
	&& grep -q '^pll_clk period $(D30_PRINTED) ns' $$log; then \
	leaks="$$leaks $$seed"; grep -m 2 'ERROR' $$log | sed "s/^/        seed $$seed: /"; \
	else other="$$other $$seed"; fi; done; \
	echo "random starts with 1.1's rate mux: $$ran seeds run, $$passed passed, restart leak at seeds:$${leaks:- none}, other failures:$${other:- none}"; \
	if [ -n "$$leaks" ] && [ -z "$$other" ]; then echo "d30_restart_sweep: pass, and the sweep finds the 1.1 rate mux's restart leak"; \
	else echo "d30_restart_sweep: FAIL, the case"; exit 1; fi

# four-state reset
# The project's check with its bench's top and row ports taken as the derivative's. The case
# without core reset must fail.
D30_RESET_X := $(D30_TESTS)/reset_x
d30_reset_x: SHELL := /bin/bash
d30_reset_x: d30_source
	@$(call d30_test_copy,$(D30_RESET_X))
	@sed -e 's/^  l2_data_tile dut (/  $(D30_TILE) dut (/' -e "s/_req_row\( *\)(9'd0)/_req_row\1(10'd0)/" \
	scripts/reset_x/tb_reset_x.sv > $(D30_RESET_X)/tb_reset_x.sv
	@[ "$$(grep -c -e '^  $(D30_TILE) dut (' -e "_req_row *(10'd0)" $(D30_RESET_X)/tb_reset_x.sv)" -eq 5 ] \
	|| { echo "FAIL  the reset bench's top or row ports were not taken as the derivative's"; exit 1; }
	@printf '%s\n' $(D30_KIT_VERILOG) $(call d30_rtl,$(D30_RESET_X)) $(D30_RESET_X)/tb_reset_x.sv > $(D30_RESET_X)/files.f
	@failed=0; for run in pll_on pll_off; do log=$(D30_RESET_X)/$$run.log; \
	$(call simulate_four_state,$(D30_RESET_X)/files.f,tb_reset_x,$$log,$$([ $$run = pll_off ] && echo +pll_off)); status=$$?; \
	if [ $$status -eq 0 ] && grep -q 'RESET X PASS' $$log; then echo "pass  four-state reset, $$run"; \
	else tail -5 $$log; echo "FAIL  four-state reset, $$run (log $$log)"; failed=$$((failed + 1)); fi; done; \
	[ $$failed -eq 0 ]
	@log=$(D30_RESET_X)/case.log; \
	if $(call simulate_four_state,$(D30_RESET_X)/files.f,tb_reset_x,$$log,$$(cat tests/cases/reset_x/skip_core_reset.args)); then \
	echo "FAIL  the four-state reset check passed a tile without core reset"; exit 1; fi; \
	grep -q 'RESET X FAIL' $$log || { tail -5 $$log; echo "FAIL  the case ended without its verdict"; exit 1; }; \
	echo "pass  the case without core reset fails, as it must"
	@$(call d30_period_seen,$(addprefix $(D30_RESET_X)/,pll_on.log pll_off.log case.log))

# scan capture
# Load, capture and unload on the derivative's routed top with its partition's netlist, by the
# project's capture bench with its top and row ports taken as the derivative's. The case drops
# the CAPTURE registers' test-mode hold and must fail with bursts at the reset default.
D30_SCAN := $(D30_TESTS)/scan_capture
D30_SCAN_TOP_NETLIST := $(D30_WORK)/l2_data_tile/final/$(D30_TILE).v
D30_SCAN_TOP_CHAINS := $(D30_WORK)/l2_data_tile/place/chains.txt
D30_SCAN_BANK_NETLIST := $(D30_WORK)/l2_bank/final/$(D30_BANK).v
D30_SCAN_BANK_CHAINS := $(D30_WORK)/l2_bank/place/chains.txt
D30_SCAN_VARIABLES = SCAN_STAGE=d30 SCAN_CAPTURE_RUN=$(D30_SCAN) SCAN_CELLS="$(filter-out %_512x64_c2_bm_bist.v \
	%_512x32_c2_bm_bist.v,$(SCAN_CELLS)) $(D30_SRAM_MODELS)" SCAN_MODEL="$(addprefix $(D30_SCAN)/src/,$(SCAN_MODEL))" \
	SCAN_TOP_NETLIST=$(D30_SCAN_TOP_NETLIST) SCAN_TOP_CHAINS=$(D30_SCAN_TOP_CHAINS) \
	SCAN_BANK_NETLIST=$(D30_SCAN_BANK_NETLIST) SCAN_BANK_CHAINS=$(D30_SCAN_BANK_CHAINS)

d30_scan_capture: SHELL := /bin/bash
d30_scan_capture: d30_source
	@$(call d30_test_copy,$(D30_SCAN))
	@$(MAKE) --no-print-directory d30_scan_capture_run $(D30_SCAN_VARIABLES)

.PHONY: d30_scan_capture_run
d30_scan_capture_run: SHELL := /bin/bash
d30_scan_capture_run:
	@$(scan_capture_snapshot)
	@grep -q '^module $(D30_TILE)\b' $(SCAN_CAPTURE_RUN)/top.v \
	|| { echo "FAIL  $(SCAN_TOP_NETLIST) has no module $(D30_TILE)"; exit 1; }
	@sed -e 's/^  l2_data_tile dut (/  $(D30_TILE) dut (/' -e "s/_req_row\( *\)(9'h000)/_req_row\1(10'h000)/" \
	scripts/scan_capture/tb_scan_capture.sv > $(SCAN_CAPTURE_RUN)/tb_scan_capture.sv
	@[ "$$(grep -c -e '^  $(D30_TILE) dut (' -e "_req_row *(10'h000)" $(SCAN_CAPTURE_RUN)/tb_scan_capture.sv)" -eq 5 ] \
	|| { echo "FAIL  the capture bench's top or row ports were not taken as the derivative's"; exit 1; }
	@printf '%s\n' $(SCAN_CELLS) $(SCAN_MODEL) $(SCAN_CAPTURE_RUN)/bank.v $(SCAN_CAPTURE_RUN)/top.v \
	$(SCAN_CAPTURE_RUN)/tb_scan_capture.sv > $(SCAN_CAPTURE_RUN)/files.f
	@start=$$(date +%s); $(call simulate_capture,$(SCAN_CAPTURE_RUN),$(SCAN_CAPTURE_RUN)/files.f,$(SCAN_CAPTURE_RUN)/capture.log,); \
	status=$$?; echo "scan capture $(d30_seconds) s"; \
	if grep -q '^SCAN CAPTURE' $(SCAN_CAPTURE_RUN)/capture.log; then \
	sed -n '/^capture  session/,/^SCAN CAPTURE/p' $(SCAN_CAPTURE_RUN)/capture.log; else tail -20 $(SCAN_CAPTURE_RUN)/capture.log; fi; \
	grep -q '^SCAN CAPTURE PASS' $(SCAN_CAPTURE_RUN)/capture.log && [ $$status -eq 0 ] \
	|| { echo "FAIL  scan capture, log $(SCAN_CAPTURE_RUN)/capture.log"; exit 1; }
	@folder=$(SCAN_CAPTURE_RUN)/cases/no_test_hold; mkdir -p $$folder; \
	python3 tests/cases/scan_capture/drop_test_hold.py --netlist $(SCAN_CAPTURE_RUN)/top.v --output $$folder/top.v || exit 1; \
	printf '%s\n' $(SCAN_CELLS) $(SCAN_MODEL) $(SCAN_CAPTURE_RUN)/bank.v $$folder/top.v \
	$(SCAN_CAPTURE_RUN)/tb_scan_capture.sv > $$folder/files.f; \
	if $(call simulate_capture,$(SCAN_CAPTURE_RUN),$$folder/files.f,$$folder/capture.log,); then \
	echo "FAIL  scan capture passed a top without the test-mode hold on CAPTURE"; exit 1; fi; \
	grep -q '^SCAN CAPTURE FAIL' $$folder/capture.log || { tail -5 $$folder/capture.log; echo "FAIL  scan capture did not finish on the case"; exit 1; }; \
	grep -q -E ' [1-9][0-9]* bursts at the reset default' $$folder/capture.log \
	|| { echo "FAIL  scan capture failed on the case, but with no burst at the reset default"; exit 1; }; \
	grep -e '^scan capture:' $$folder/capture.log; echo "pass  scan capture fails on the top without the test-mode hold, as it must"
	@$(call d30_period_seen,$(SCAN_CAPTURE_RUN)/capture.log $(SCAN_CAPTURE_RUN)/cases/no_test_hold/capture.log)

# cases of the bench
# With the fail log's row field cut to 9 bits, the March run of the tile's bench and the
# partition's bench must fail, each first on a fail log entry.
D30_FAIL_LOG_CASE := $(D30_TESTS)/fail_log_case
D30_FAIL_LOG_CUT := s/^    logic \[9:0\]   row;$$/    logic [8:0]   row;/
D30_LOG_READ := ERROR \[march\] (read of [123][1-69a-e]0 returned|bank [0-3]: LOG\[[0-5]\] reads)
D30_BANK_LOG_READ := ERROR (LOG\[[0-5]\] reads|.*LOG\[0\] reads)

d30_fail_log_case: SHELL := /bin/bash
d30_fail_log_case: d30_source
	@$(call d30_test_copy,$(D30_FAIL_LOG_CASE))
	@folder=$(D30_FAIL_LOG_CASE); \
	sed -e '$(D30_FAIL_LOG_CUT)' $$folder/src/rtl/bank/bist_fail_log.sv > $$folder/bist_fail_log.sv; \
	if cmp -s $$folder/src/rtl/bank/bist_fail_log.sv $$folder/bist_fail_log.sv; then \
	echo "FAIL  the case left bist_fail_log.sv unchanged"; exit 1; fi; \
	mv $$folder/bist_fail_log.sv $$folder/src/rtl/bank/bist_fail_log.sv
	@$(call d30_files,$(D30_FAIL_LOG_CASE)/tile.f,$(call d30_rtl,$(D30_FAIL_LOG_CASE)),,$(D30_FAIL_LOG_CASE))
	@$(call d30_bank_files,$(D30_FAIL_LOG_CASE)/src/rtl,$(D30_FAIL_LOG_CASE)/src,$(D30_FAIL_LOG_CASE)/bank.f)
	@failed=0; folder=$(D30_FAIL_LOG_CASE); \
	for run in march bank; do log=$$folder/$$run.log; \
	if [ $$run = march ]; then $(call simulate_four_state,$$folder/tile.f,$(BENCH_TOP),$$log,+test=march); status=$$?; \
	pattern='$(D30_LOG_READ)'; else $(call simulate_four_state,$$folder/bank.f,tb_l2_bank,$$log,); status=$$?; \
	pattern='$(D30_BANK_LOG_READ)'; fi; first=$$(grep -m 1 ' ERROR ' $$log); \
	if [ $$status -eq 0 ] || grep -q '^BENCH PASS' $$log; then echo "FAIL  $$run: passed a 9-bit fail log row (log $$log)"; failed=$$((failed + 1)); \
	elif ! grep -q '^BENCH FAIL' $$log || ! grep -q '^pll_clk period $(D30_PRINTED) ns' $$log; then \
	echo "FAIL  $$run: ended without its verdict or period (log $$log)"; failed=$$((failed + 1)); \
	elif ! echo "$$first" | grep -q -E "$$pattern"; then \
	echo "FAIL  $$run: failed first elsewhere than on a fail log entry (log $$log)"; failed=$$((failed + 1)); \
	else echo "pass  $$run fails on a 9-bit fail log row, as it must"; fi; echo "$$first" | sed 's/^ */        /'; done; \
	[ $$failed -eq 0 ]

# The 512-row RTL of release 2.1.1, its two hardened modules named as the derivative's, must
# fail the March run of the derivative's bench on the release edge of a program.
D30_ROWS_512_CASE := $(D30_TESTS)/rows_512_case
D30_RELEASE_EDGE := ERROR \[march\] bank [0-3]: req_ready rose [0-9]+ cycles (before the program could end|after the last selected bank)
d30_rows_512_case: SHELL := /bin/bash
d30_rows_512_case: d30_source
	@$(call g211_make,g125_source)
	@$(call d30_test_copy,$(D30_ROWS_512_CASE))
	@folder=$(D30_ROWS_512_CASE); rm -rf $$folder/rtl && cp -r $(G211_SRC)/rtl $$folder/rtl; \
	sed -i -e 's/^module l2_data_tile (/module $(D30_TILE) (/' -e 's/^\( *\)l2_bank u_bank/\1$(D30_BANK) u_bank/' $$folder/rtl/top/l2_data_tile.sv; \
	sed -i -e 's/^module l2_bank #(/module $(D30_BANK) #(/' $$folder/rtl/bank/l2_bank.sv; \
	[ "$$(grep -c -e '^module $(D30_TILE) (' -e '^ *$(D30_BANK) u_bank[0-3] (' $$folder/rtl/top/l2_data_tile.sv)" -eq 5 ] \
	&& grep -q '^module $(D30_BANK) #(' $$folder/rtl/bank/l2_bank.sv \
	|| { echo "FAIL  the 2.1.1 modules were not renamed"; exit 1; }; \
	printf '%s\n' $(KIT_VERILOG) $$(ls $$folder/rtl/cells/*.sv | sort) $$(ls $$folder/rtl/bank/*.sv | sort) \
	$$(ls $$folder/rtl/top/*.sv | sort) $(addprefix $$folder/src/,$(BENCH_FILES)) > $$folder/files.f; \
	log=$$folder/march.log; $(call simulate_four_state,$$folder/files.f,$(BENCH_TOP),$$log,+test=march); status=$$?; \
	first=$$(grep -m 1 ' ERROR ' $$log); \
	if [ $$status -eq 0 ] || grep -q '^BENCH PASS' $$log; then echo "FAIL  the derivative's bench passed the 512-row RTL (log $$log)"; exit 1; fi; \
	grep -q '^BENCH FAIL' $$log && grep -q '^pll_clk period $(D30_PRINTED) ns' $$log \
	|| { echo "FAIL  the run ended without its verdict or period (log $$log)"; exit 1; }; \
	echo "$$first" | grep -q -E '$(D30_RELEASE_EDGE)' \
	|| { echo "FAIL  the run failed first elsewhere than on the release edge (log $$log)"; echo "$$first"; exit 1; }; \
	echo "pass  the 512-row RTL of 2.1.1 fails the derivative's March run, as it must:"; \
	grep -m 2 ' ERROR ' $$log | sed 's/^ */        /'

# The mended faults put back
# scan_en wired to the partitions and the clock controller past its gate, and the response
# holding registers cleared by the ring reset again: each new run must fail on its fault.
D30_MEND := $(D30_TESTS)/mend_cases
D30_MEND_CASES := scan_en_mission:deriv30/mend_case_scan_en.sed ring_reset_cut:deriv30/mend_case_holding_reset.sed

d30_mend_cases: SHELL := /bin/bash
d30_mend_cases: d30_source
	@failed=0; for entry in $(D30_MEND_CASES); do run=$${entry%%:*}; script=$${entry#*:}; folder=$(D30_MEND)/$$run; \
	rm -rf $$folder && mkdir -p $$folder/src && cp -r $(D30_SRC)/rtl $(D30_SRC)/model $(D30_SRC)/tb $$folder/src/; \
	for file in $(D30_TILE) ring_node; do sed -f $$script $(D30_SRC)/rtl/top/$$file.sv > $$folder/src/rtl/top/$$file.sv; done; \
	if diff -q -r $(D30_SRC)/rtl $$folder/src/rtl > /dev/null; then echo "FAIL  $$script changed nothing"; failed=1; continue; fi; \
	$(call d30_files,$$folder/files.f,$(call d30_rtl,$$folder),,$$folder); \
	if $(call simulate_four_state,$$folder/files.f,$(BENCH_TOP),$$folder/$$run.log,+test=$$run); then \
	echo "FAIL  $$run passed with $$script"; failed=1; \
	elif grep -q '^BENCH FAIL' $$folder/$$run.log; then echo "pass  $$run failed with $$script, as it must"; \
	grep -m 2 ' ERROR ' $$folder/$$run.log | sed 's/^ */        /'; \
	else echo "FAIL  $$run stopped with $$script, but not on its checks (log $$folder/$$run.log)"; failed=1; fi; done; \
	[ $$failed -eq 0 ]

# reset-domain crossings
# No register may sample, on its own clock, a register of another reset that clears
# asynchronously, but for the listed rate mux pairs. The check reads a flat netlist of generic
# gates that synthesis makes from the RTL. The case asserts the core registers' reset
# asynchronously again, and the core registers that the partitions sample must show.
D30_RDC := $(D30_TESTS)/reset_crossings
D30_RDC_MACROS := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist
D30_RDC_CHECK = python3 scripts/reset_crossings.py --top $(D30_TILE) $(addprefix --macro ,$(D30_RDC_MACROS)) \
	--allow deriv30/reset_crossings.allow

d30_reset_crossings: SHELL := /bin/bash
d30_reset_crossings: d30_source
	@mkdir -p $(D30_RDC)
	@$(call reset_netlist,$(D30_TILE),$(D30_RDC)/netlist,$(D30_RTL),$(D30_RDC_MACROS))
	@$(D30_RDC_CHECK) $(D30_RDC)/netlist > $(D30_RDC)/check.log 2>&1; status=$$?; \
	sed -n '/^Crossings/,$$p' $(D30_RDC)/check.log | cut -c1-160; \
	if [ $$status -eq 0 ]; then echo "d30_reset_crossings: pass"; else echo "d30_reset_crossings: FAIL (status $$status)"; exit 1; fi

d30_reset_crossings_case: SHELL := /bin/bash
d30_reset_crossings_case: d30_source
	@rm -rf $(D30_RDC)/case && mkdir -p $(D30_RDC)/case/src && cp -r $(D30_SRC)/rtl $(D30_RDC)/case/src/
	@sed -f deriv30/reset_crossings_case.sed $(D30_SRC)/rtl/top/$(D30_TILE).sv > $(D30_RDC)/case/src/rtl/top/$(D30_TILE).sv
	@grep -B1 ') u_core_reset_sync' $(D30_RDC)/case/src/rtl/top/$(D30_TILE).sv | grep -q "1'b1" \
	|| { echo "FAIL  the case did not make the core reset asynchronous"; exit 1; }
	@$(call reset_netlist,$(D30_TILE),$(D30_RDC)/case/netlist,$(call d30_rtl,$(D30_RDC)/case),$(D30_RDC_MACROS))
	@if $(D30_RDC_CHECK) $(D30_RDC)/case/netlist > $(D30_RDC)/case.log 2>&1; then \
	echo "FAIL  the crossing check passed an asynchronous core reset"; exit 1; fi
	@grep -q '^  u_registers\.inject_load .* -> u_bank0\.' $(D30_RDC)/case.log \
	&& grep -q '^  u_march_sequencer\.bist_start .* -> u_bank3\.' $(D30_RDC)/case.log \
	|| { tail -20 $(D30_RDC)/case.log; echo "FAIL  the crossing check failed, but not on the core registers"; exit 1; }
	@tail -1 $(D30_RDC)/case.log | sed 's/^/    /'
	@echo "the crossing check failed on the asynchronous core reset, as it must"

# Steps of a set: every step runs, and the target fails if any failed.
# $(call d30_steps,OUT,STEPS)
d30_steps = mkdir -p $(1); passed=0; failed=0; \
	for step in $(2); do \
	name=$${step%%|*}; command=$${step\#*|}; log=$(1)/$${name// /_}.log; start=$$(date +%s); \
	if $$command > $$log 2>&1; then passed=$$((passed + 1)); verdict=pass; \
	else failed=$$((failed + 1)); verdict=FAIL; fi; \
	echo "$$verdict  $$name ($(d30_seconds) s)"; \
	grep -E '^(pass|FAIL|figures|random starts|pll_clk at|tile bench:)|: (pass|FAIL)' $$log | grep -v '^pass  [a-z_]* ([0-9]* s)$$' \
	| tail -12 | sed 's/^/        /'; \
	if [ $$verdict = FAIL ]; then tail -4 $$log | sed 's/^/        /'; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

D30_MAKE := $(MAKE) --no-print-directory
D30_CI_STEPS := \
	"derivative sources|$(D30_MAKE) d30_source" \
	"tile bench, short runs|$(D30_MAKE) d30_bench_short D30_JOBS=4" \
	"partition bench|$(D30_MAKE) d30_bank D30_BANK_SEEDS=1" \
	"rate mux restarts|$(D30_MAKE) d30_rate_restart" \
	"fail log row case|$(D30_MAKE) d30_fail_log_case" \
	"reset crossings|$(D30_MAKE) d30_reset_crossings d30_reset_crossings_case"

D30_TEST_STEPS := \
	"derivative sources|$(D30_MAKE) d30_source" \
	"tile bench|$(D30_MAKE) d30_bench" \
	"partition bench|$(D30_MAKE) d30_bank" \
	"error row|$(D30_MAKE) d30_error_row" \
	"rate mux restarts|$(D30_MAKE) d30_rate_restart" \
	"pll_clk stopped in a switch|$(D30_MAKE) d30_rate_switch_stop" \
	"random starts|$(D30_MAKE) d30_restart_sweep" \
	"four-state reset|$(D30_MAKE) d30_reset_x" \
	"scan capture|$(D30_MAKE) d30_scan_capture" \
	"fail log row case|$(D30_MAKE) d30_fail_log_case" \
	"512-row case|$(D30_MAKE) d30_rows_512_case" \
	"mended faults put back|$(D30_MAKE) d30_mend_cases" \
	"reset crossings|$(D30_MAKE) d30_reset_crossings d30_reset_crossings_case"

d30_ci: SHELL := /bin/bash
d30_ci:
	@$(call d30_steps,$(D30_TESTS)/ci,$(D30_CI_STEPS))

d30_tests: SHELL := /bin/bash
d30_tests:
	@$(call d30_steps,$(D30_TESTS)/steps,$(D30_TEST_STEPS))
