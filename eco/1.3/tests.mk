# Tests of release 1.3: the mend's two bench runs on the sources and the top's netlist, reset-domain
# crossings, and the rate mux's restarts and switch stops, each with a case

.PHONY: eco3_mend_tests eco3_mend_tests_case eco3_mend_netlist eco3_mend_netlist_case eco3_reset_crossings \
	eco3_reset_crossings_case eco3_rate_restart eco3_rate_switch_stop eco3_rate_switch_stop_case

ECO3_TESTS := $(ECO3)/tests

# The 1.3 sources hold one file more than the released RTL, the scan enable gate's cell.
ECO3_TILE_FILES := $(sort $(TILE_RTL) rtl/cells/scan_and2.sv)

# Each run takes its own copy of the 1.3 sources, so that a rebuild of build/eco3/src by another
# target cannot change the sources under a running simulation.
# $(call eco3_test_copy,FOLDER)
eco3_test_copy = rm -rf $(1)/src && mkdir -p $(1)/src && cp -r $(ECO3_SRC)/rtl $(ECO3_SRC)/model $(ECO3_SRC)/tb $(1)/src/

# file list of a run folder's copy with the 1.3 bench: $(call eco3_files,FILE_LIST,DESIGN_FILES,PROBES_FILE,FOLDER)
eco3_files = printf '%s\n' $(KIT_VERILOG) $(2) $(3) $(addprefix $(4)/src/,$(BENCH_FILES)) > $(1)

# mend tests
# scan_en held high in mission use, and ring resets that cut a response, on the 1.3 sources.
# Each run must pass with its own summary line.
ECO3_MEND := $(ECO3_TESTS)/mend
ECO3_MEND_TESTS := scan_en_mission ring_reset_cut
ECO3_MEND_SUMMARY_scan_en_mission := ^scan_en held at 1 in mission use: bank 0 MISR [0-9a-f]+ read twice
ECO3_MEND_SUMMARY_ring_reset_cut := ^ring reset held [0-9]+ ns after a read: [1-9][0-9]* rounds, [1-9][0-9]* reads cut

# one run, which sets log, status and seconds: $(call mend_run,FOLDER,FILE_LIST,TEST)
mend_run = log=$(1)/$(3).log; start=$$(date +%s); \
	$(call simulate_four_state,$(2),$(BENCH_TOP),$$log,+test=$(3)); status=$$?; \
	seconds=$$(( $$(date +%s) - start ))

eco3_mend_tests: SHELL := /bin/bash
eco3_mend_tests: eco3_source
	@$(call eco3_test_copy,$(ECO3_MEND))
	@$(call eco3_files,$(ECO3_MEND)/files.f,$(addprefix $(ECO3_MEND)/src/,$(ECO3_TILE_FILES)),,$(ECO3_MEND))
	@failed=0; for test in $(ECO3_MEND_TESTS); do \
	case $$test in scan_en_mission) summary='$(ECO3_MEND_SUMMARY_scan_en_mission)';; \
	ring_reset_cut) summary='$(ECO3_MEND_SUMMARY_ring_reset_cut)';; esac; \
	$(call mend_run,$(ECO3_MEND),$(ECO3_MEND)/files.f,$$test); \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && grep -qE "$$summary" $$log; then \
	echo "pass  $$test ($$seconds s)"; else echo "FAIL  $$test ($$seconds s, log $$log)"; failed=$$((failed + 1)); fi; \
	grep -E "$$summary" $$log | sed 's/^/        /'; grep -m 6 ' ERROR ' $$log | sed 's/^ */        /'; done; \
	echo "eco3_mend_tests: $$failed of $(words $(ECO3_MEND_TESTS)) runs failed on the 1.3 sources"; [ $$failed -eq 0 ]

# The same runs on 1.2's RTL must fail within the run itself, each also on the fault that it is
# aimed at: a fail log entry that took the row held on the request port (0a8) while scan_en was
# high, and a read after the ring reset whose answer is not its own.
ECO3_MEND_CASE := $(ECO3_TESTS)/mend_case
ECO3_MEND_CATCH_scan_en_mission := ERROR \[scan_en_mission\]
ECO3_MEND_CATCH_ring_reset_cut := ERROR \[ring_reset_cut\]
ECO3_MEND_FAULT_scan_en_mission := ERROR \[scan_en_mission\] read of 1[0-9a-f]{2} returned 000000a8,
ECO3_MEND_FAULT_ring_reset_cut := ERROR \[ring_reset_cut\] round [0-9]+, reset held [0-9]+ ns: ELEMENT\[3\] answered

eco3_mend_tests_case: SHELL := /bin/bash
eco3_mend_tests_case: eco3_source
	@$(call eco3_test_copy,$(ECO3_MEND_CASE))
	@rm -rf $(ECO3_MEND_CASE)/rtl_1_2 && cp -r $(ECO2_SRC)/rtl $(ECO3_MEND_CASE)/rtl_1_2
	@$(call eco3_files,$(ECO3_MEND_CASE)/files.f,$(patsubst rtl/%,$(ECO3_MEND_CASE)/rtl_1_2/%,$(TILE_RTL)),,$(ECO3_MEND_CASE))
	@failed=0; for test in $(ECO3_MEND_TESTS); do \
	case $$test in scan_en_mission) catch='$(ECO3_MEND_CATCH_scan_en_mission)'; fault='$(ECO3_MEND_FAULT_scan_en_mission)';; \
	ring_reset_cut) catch='$(ECO3_MEND_CATCH_ring_reset_cut)'; fault='$(ECO3_MEND_FAULT_ring_reset_cut)';; esac; \
	$(call mend_run,$(ECO3_MEND_CASE),$(ECO3_MEND_CASE)/files.f,$$test); \
	first=$$(grep -m 1 ' ERROR ' $$log); \
	if [ $$status -eq 0 ] || grep -q '^BENCH PASS' $$log; then \
	echo "FAIL  $$test passed on 1.2's RTL (log $$log)"; failed=$$((failed + 1)); \
	elif ! grep -q '^BENCH FAIL' $$log || ! echo "$$first" | grep -qE "$$catch" || ! grep -qE "$$fault" $$log; then \
	echo "FAIL  $$test failed on 1.2's RTL, but not on the fault it is aimed at (log $$log)"; failed=$$((failed + 1)); \
	else echo "pass  $$test fails on 1.2's RTL, as it must ($$seconds s)"; fi; \
	grep -m 2 ' ERROR ' $$log | sed 's/^ */        /'; grep -m 1 -E "$$fault" $$log | sed 's/^ */        /'; done; \
	echo "eco3_mend_tests_case: $$failed of $(words $(ECO3_MEND_TESTS)) runs did not fail as they must"; [ $$failed -eq 0 ]

# The same runs on the top's netlists, with 1.1's partition RTL. The equivalence checks hold
# scan_en low, so these runs are what shows the ECO's gate at work with scan_en high in mission
# use. The 1.3 top must pass and 1.2's must fail.
ECO3_MEND_NETLIST := $(ECO3_TESTS)/mend_netlist
ECO3_MEND_NETLIST_CASE := $(ECO3_TESTS)/mend_netlist_case

# copies and file list of a netlist run: $(call mend_netlist_setup,FOLDER,TOP_NETLIST)
mend_netlist_setup = $(call eco3_test_copy,$(1)) && rm -rf $(1)/rtl_1_1 && cp -r $(ECO_SRC)/rtl $(1)/rtl_1_1 \
	&& cp $(2) $(1)/top.v && $(call eco3_files,$(1)/files.f,$(filter $(1)/rtl_1_1/cells/% $(1)/rtl_1_1/bank/%,\
	$(patsubst rtl/%,$(1)/rtl_1_1/%,$(TILE_RTL))) $(1)/top.v,,$(1))

eco3_mend_netlist: SHELL := /bin/bash
eco3_mend_netlist: eco3_source
	@test -r $(ECO3_TILE)/l2_data_tile.v || { echo "FAIL  cannot read $(ECO3_TILE)/l2_data_tile.v"; exit 1; }
	@$(call mend_netlist_setup,$(ECO3_MEND_NETLIST),$(ECO3_TILE)/l2_data_tile.v)
	@failed=0; for test in $(ECO3_MEND_TESTS); do \
	case $$test in scan_en_mission) summary='$(ECO3_MEND_SUMMARY_scan_en_mission)';; \
	ring_reset_cut) summary='$(ECO3_MEND_SUMMARY_ring_reset_cut)';; esac; \
	$(call mend_run,$(ECO3_MEND_NETLIST),$(ECO3_MEND_NETLIST)/files.f,$$test); \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && grep -qE "$$summary" $$log; then \
	echo "pass  $$test on the 1.3 top's netlist ($$seconds s)"; \
	else echo "FAIL  $$test on the 1.3 top's netlist (log $$log)"; failed=$$((failed + 1)); fi; \
	grep -E "$$summary" $$log | sed 's/^/        /'; grep -m 6 ' ERROR ' $$log | sed 's/^ */        /'; done; \
	echo "eco3_mend_netlist: $$failed of $(words $(ECO3_MEND_TESTS)) runs failed on $(ECO3_TILE)/l2_data_tile.v"; \
	[ $$failed -eq 0 ]

# On 1.2's top the partitions shift while the resets act, so scan_en_mission may fail before it
# reads a log. Either run must fail inside its own test, and ring_reset_cut on a foreign answer.
eco3_mend_netlist_case: SHELL := /bin/bash
eco3_mend_netlist_case: eco3_source
	@test -r $(ECO2_TILE)/l2_data_tile.v || { echo "FAIL  cannot read $(ECO2_TILE)/l2_data_tile.v"; exit 1; }
	@$(call mend_netlist_setup,$(ECO3_MEND_NETLIST_CASE),$(ECO2_TILE)/l2_data_tile.v)
	@failed=0; for test in $(ECO3_MEND_TESTS); do \
	case $$test in scan_en_mission) catch='$(ECO3_MEND_CATCH_scan_en_mission)'; fault='$(ECO3_MEND_CATCH_scan_en_mission)';; \
	ring_reset_cut) catch='$(ECO3_MEND_CATCH_ring_reset_cut)'; fault='$(ECO3_MEND_FAULT_ring_reset_cut)';; esac; \
	$(call mend_run,$(ECO3_MEND_NETLIST_CASE),$(ECO3_MEND_NETLIST_CASE)/files.f,$$test); \
	first=$$(grep -m 1 ' ERROR ' $$log); \
	if [ $$status -eq 0 ] || grep -q '^BENCH PASS' $$log; then \
	echo "FAIL  $$test passed on 1.2's top netlist (log $$log)"; failed=$$((failed + 1)); \
	elif ! grep -q '^BENCH FAIL' $$log || ! echo "$$first" | grep -qE "$$catch" || ! grep -qE "$$fault" $$log; then \
	echo "FAIL  $$test failed on 1.2's top netlist, but not inside its own test (log $$log)"; failed=$$((failed + 1)); \
	else echo "pass  $$test fails on 1.2's top netlist, as it must ($$seconds s)"; fi; \
	grep -m 2 ' ERROR ' $$log | sed 's/^ */        /'; done; \
	echo "eco3_mend_netlist_case: $$failed of $(words $(ECO3_MEND_TESTS)) runs did not fail as they must"; [ $$failed -eq 0 ]

# reset-domain crossings
# No register may sample, on its own clock, a register of another reset that clears
# asynchronously, but for the rate mux pairs of the allowlist. The check reads a flat netlist of
# generic gates that synthesis makes from the RTL. The pre-mend sources of 1.2 must fail, with
# the core registers that the partitions sample and the ring node's holding registers.
ECO3_RDC := $(ECO3_TESTS)/reset_crossings
ECO3_RDC_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
ECO3_RDC_CHECK = python3 scripts/reset_crossings.py --top l2_data_tile $(addprefix --macro ,$(ECO3_RDC_MACROS)) \
	--allow eco/1.3/reset_crossings.allow
# RTL of a tree as shell patterns, which expand when the step runs: $(call eco3_rdc_rtl,TREE)
eco3_rdc_rtl = $(foreach folder,cells bank top,$(1)/rtl/$(folder)/*.sv)

eco3_reset_crossings: SHELL := /bin/bash
eco3_reset_crossings: eco3_source
	@mkdir -p $(ECO3_RDC)
	@$(call reset_netlist,l2_data_tile,$(ECO3_RDC)/netlist,$(call eco3_rdc_rtl,$(ECO3_SRC)),$(ECO3_RDC_MACROS))
	@$(ECO3_RDC_CHECK) $(ECO3_RDC)/netlist > $(ECO3_RDC)/check.log 2>&1; status=$$?; \
	sed -n '/^Crossings/,$$p' $(ECO3_RDC)/check.log | cut -c1-160; \
	if [ $$status -eq 0 ]; then echo "eco3_reset_crossings: pass"; \
	else tail -3 $(ECO3_RDC)/check.log; echo "eco3_reset_crossings: FAIL (status $$status)"; exit 1; fi

eco3_reset_crossings_case: SHELL := /bin/bash
eco3_reset_crossings_case: eco3_source
	@mkdir -p $(ECO3_RDC)
	@$(call reset_netlist,l2_data_tile,$(ECO3_RDC)/case_netlist,$(call eco3_rdc_rtl,$(ECO2_SRC)),$(ECO3_RDC_MACROS))
	@$(ECO3_RDC_CHECK) $(ECO3_RDC)/case_netlist > $(ECO3_RDC)/case.log 2>&1; status=$$?; \
	if [ $$status -ne 1 ]; then tail -5 $(ECO3_RDC)/case.log; \
	echo "FAIL  the crossing check gave status $$status on 1.2's sources, not 1"; exit 1; fi
	@grep -q '^  u_registers\.inject_load .* -> u_bank0\.' $(ECO3_RDC)/case.log \
	&& grep -q '^  u_march_sequencer\.bist_start .* -> u_bank3\.' $(ECO3_RDC)/case.log \
	&& grep -q '^  u_response_fifo\..* -> u_ring_node\.unload_header ' $(ECO3_RDC)/case.log \
	|| { tail -20 $(ECO3_RDC)/case.log; echo "FAIL  the crossing check failed, but not on the crossings that 1.3 mends"; exit 1; }
	@sed -n '/^By block/,$$p' $(ECO3_RDC)/case.log | sed 's/^/    /'
	@echo "the crossing check failed on 1.2's sources, as it must"

# rate mux restarts and switch stops
# The project's rate_restart and rate_switch_stop on a copy of the 1.3 sources, with the cases of
# the released rate mux. The switch-stop case runs the 1.3 bench on 1.1's rate mux, which must
# leak a pll_clk pulse beside the open ref_clk leg.
ECO3_RATE_RESTART := $(ECO3_TESTS)/rate_restart
eco3_rate_restart: eco3_source
	@$(call eco3_test_copy,$(ECO3_RATE_RESTART))
	@$(MAKE) --no-print-directory rate_restart RATE_RESTART=$(ECO3_RATE_RESTART) \
	TILE_RTL="$(addprefix $(ECO3_RATE_RESTART)/src/,$(ECO3_TILE_FILES))" \
	BENCH_FILES="$(addprefix $(ECO3_RATE_RESTART)/src/,$(BENCH_FILES))" \
	|| { echo "eco3_rate_restart: FAIL on the 1.3 sources"; exit 1; }
	@grep -e '^forced switch' -e 'reads answered' $(ECO3_RATE_RESTART)/rate_switch.log | sed 's/^/rate_switch run: /'
	@$(MAKE) --no-print-directory rate_restart_case allow_assertion_case RATE_RESTART=$(ECO3_RATE_RESTART)
	@echo "eco3_rate_restart: pass on the 1.3 sources"

ECO3_SWITCH_STOP := $(ECO3_TESTS)/switch_stop
eco3_rate_switch_stop: eco3_source
	@$(call eco3_test_copy,$(ECO3_SWITCH_STOP))
	@$(MAKE) --no-print-directory rate_switch_stop RATE_SWITCH_STOP=$(ECO3_SWITCH_STOP) \
	TILE_RTL="$(addprefix $(ECO3_SWITCH_STOP)/src/,$(ECO3_TILE_FILES))" \
	BENCH_FILES="$(addprefix $(ECO3_SWITCH_STOP)/src/,$(BENCH_FILES))" \
	|| { echo "eco3_rate_switch_stop: FAIL on the 1.3 sources"; exit 1; }
	@grep -q '^0 of [1-9][0-9]* restarts failed' $(ECO3_SWITCH_STOP)/switch_stop.log \
	|| { echo "eco3_rate_switch_stop: FAIL, no count of failed restarts"; exit 1; }
	@echo "eco3_rate_switch_stop: pass on the 1.3 sources"

ECO3_SWITCH_STOP_CASE := $(ECO3_TESTS)/switch_stop_case
eco3_rate_switch_stop_case: SHELL := /bin/bash
eco3_rate_switch_stop_case: eco3_source
	@$(call eco3_test_copy,$(ECO3_SWITCH_STOP_CASE))
	@rm -rf $(ECO3_SWITCH_STOP_CASE)/rtl_1_1 && cp -r $(ECO_SRC)/rtl $(ECO3_SWITCH_STOP_CASE)/rtl_1_1
	@$(call rate_mux_probes,$(ECO3_SWITCH_STOP_CASE)/probes.sv)
	@$(call eco3_files,$(ECO3_SWITCH_STOP_CASE)/files.f,$(patsubst rtl/%,$(ECO3_SWITCH_STOP_CASE)/rtl_1_1/%,$(TILE_RTL)),\
	$(ECO3_SWITCH_STOP_CASE)/probes.sv,$(ECO3_SWITCH_STOP_CASE))
	@failed=0; log=$(ECO3_SWITCH_STOP_CASE)/switch_stop.log; \
	$(call simulate_four_state,$(ECO3_SWITCH_STOP_CASE)/files.f,$(BENCH_TOP),$$log,+test=switch_stop); status=$$?; \
	$(call switch_stop_must_fail,$$log,$$status,$(OPEN_LEG_PULSE),1.1 RTL with the 1.3 bench); \
	if [ $$failed -eq 0 ]; then echo "eco3_rate_switch_stop_case: pass, the 1.1 rate mux fails with a pulse beside the open ref_clk leg"; \
	else echo "eco3_rate_switch_stop_case: FAIL"; exit 1; fi
