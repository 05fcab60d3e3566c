# The project's own checks beside sign-off. Included by the Makefile.

KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
TILE_RTL := $(sort $(wildcard rtl/cells/*.sv)) $(sort $(wildcard rtl/bank/*.sv)) $(sort $(wildcard rtl/top/*.sv))

.PHONY: reset_x
# Four-state reset check: no control output of the tile is unknown after both resets, with the
# PLL running and with it off, and the check must fail on a tile whose core reset never falls.
RESET_X := build/reset_x
reset_x: SHELL := /bin/bash
reset_x:
	@mkdir -p $(RESET_X)
	@printf '%s\n' $(KIT_VERILOG) $(TILE_RTL) scripts/reset_x/tb_reset_x.sv > $(RESET_X)/files.f
	@$(call simulate_four_state,$(RESET_X)/files.f,tb_reset_x,$(RESET_X)/pll_on.log,) \
	|| { tail -5 $(RESET_X)/pll_on.log; exit 1; }
	@$(call simulate_four_state,$(RESET_X)/files.f,tb_reset_x,$(RESET_X)/pll_off.log,+pll_off) \
	|| { tail -5 $(RESET_X)/pll_off.log; exit 1; }
	@grep -q 'RESET X PASS' $(RESET_X)/pll_on.log && grep -q 'RESET X PASS' $(RESET_X)/pll_off.log
	@if $(call simulate_four_state,$(RESET_X)/files.f,tb_reset_x,$(RESET_X)/case.log,$$(cat tests/cases/reset_x/skip_core_reset.args)); \
	then echo "reset_x passed a tile without core reset"; exit 1; fi
	@grep -q 'RESET X FAIL' $(RESET_X)/case.log
	@echo "reset_x: no unknown control output after reset, PLL on and off; the case without core reset fails"

# Continuous integration: the function of the RTL with mutants, the partition's flow through
# placement with its constraints, floorplan, scan and equivalence checks, the tile's
# constraints on its synthesized netlist, the four-state reset check, and the rate mux's
# stops inside a switch and restarts on the 1.2 sources, and the 125 MHz grade's partition through
# placement with both levels' early checks. Every step runs,
# and the target fails if any step failed.
CI_OUT := build/ci
CI_STEPS := \
	"tile function|signoff run signoff/l2_data_tile.toml --only lock,design,bench,coverage,mutants -j 8 --out $(CI_OUT)/tile_function" \
	"partition placement|$(MAKE) --no-print-directory DESIGN=l2_bank place timing" \
	"partition floorplan targets|$(MAKE) --no-print-directory DESIGN=l2_bank check_floorplan check_floorplan_case" \
	"partition equivalence|$(MAKE) --no-print-directory DESIGN=l2_bank equiv equiv_case" \
	"partition constraints|signoff run signoff/l2_bank.toml --early build/l2_bank/place/placed.def -j 8 --out $(CI_OUT)/bank_early" \
	"partition views|$(MAKE) --no-print-directory DESIGN=l2_bank views" \
	"tile synthesis|$(MAKE) --no-print-directory DESIGN=l2_data_tile synth" \
	"tile constraints|signoff run signoff/l2_data_tile.toml --early build/l2_data_tile/synth/l2_data_tile.v -j 8 --out $(CI_OUT)/tile_early" \
	"tile equivalence|$(MAKE) --no-print-directory DESIGN=l2_data_tile EQUIV_STAGE=synth equiv" \
	"four-state reset|$(MAKE) --no-print-directory reset_x" \
	"rate mux restarts|$(MAKE) --no-print-directory rate_restart rate_restart_case allow_assertion_case" \
	"rate mux of 1.2|$(MAKE) --no-print-directory eco2_rate_switch_stop eco2_rate_switch_stop_case eco2_rate_restart" \
	"125 MHz grade constraints|$(MAKE) --no-print-directory g125_ci" \
	"2.1.1 rate mux|$(MAKE) --no-print-directory g211_ci" \
	"3.0 derivative RTL|$(MAKE) --no-print-directory d30_ci" \
	"3.0 partition placement|$(MAKE) --no-print-directory d30_partition_ci"

.PHONY: ci
ci: SHELL := /bin/bash
ci:
	@mkdir -p $(CI_OUT); passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	name=$${step%%|*}; command=$${step#*|}; log=$(CI_OUT)/$${name// /_}.log; \
	start=$$(date +%s); \
	if $$command > $$log 2>&1; then passed=$$((passed + 1)); verdict=pass; \
	else failed=$$((failed + 1)); verdict=FAIL; fi; \
	echo "$$verdict  $$name ($$(( $$(date +%s) - start )) s)"; \
	grep -E '^(PASS|FAIL|ERROR|SIGNOFF)|: (pass|fail)' $$log | tail -8 | sed 's/^/        /'; \
	if [ $$verdict = FAIL ]; then tail -15 $$log | sed 's/^/        /'; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Sign-off of release 1.0.1 from a clean checkout: each level rebuilt to GDS, the sign-off
# command on it, then the project's own checks. Every step runs, and the target fails if any
# step failed, so a miss is reported with the rest. make signoff_1_1 runs the same for release
# 1.1, whose levels are the released ones changed by ECO (ECO_SIGNOFF_STEPS), make signoff_1_2
# for release 1.2, whose top is changed again, make signoff_2_0 for release 2.0, make
# signoff_2_1 for release 2.1 and make signoff for release 2.1.1.
SIGNOFF_OUT := build/signoff_steps
SIGNOFF_ARGS ?=
SIGNOFF_STEPS := \
	"partition layout|$(MAKE) --no-print-directory DESIGN=l2_bank all" \
	"partition sign-off|signoff run signoff/l2_bank.toml -j 8 $(SIGNOFF_ARGS)" \
	"tile layout|$(MAKE) --no-print-directory DESIGN=l2_data_tile all" \
	"tile sign-off|signoff run signoff/l2_data_tile.toml -j 8 $(SIGNOFF_ARGS)" \
	"partition clock tree|$(MAKE) --no-print-directory DESIGN=l2_bank check_clock check_clock_case" \
	"partition views by mode|$(MAKE) --no-print-directory DESIGN=l2_bank view_arcs view_arcs_case" \
	"tile checks|$(MAKE) --no-print-directory DESIGN=l2_data_tile tile_checks" \
	"tile check cases|$(MAKE) --no-print-directory DESIGN=l2_data_tile flat_timing_case clock_skew_case channel_width_case partition_utilization_case scan_enable_delay_case" \
	"scan flush|$(MAKE) --no-print-directory SCAN_STAGE=final scan_flush scan_flush_cases scan_settle scan_settle_case" \
	"scan capture|$(MAKE) --no-print-directory SCAN_STAGE=final scan_capture scan_capture_case" \
	"rate mux restarts|$(MAKE) --no-print-directory rate_restart rate_restart_case allow_assertion_case" \
	"four-state reset|$(MAKE) --no-print-directory reset_x" \
	"timing exceptions|$(MAKE) --no-print-directory exception_endpoints exception_endpoints_case" \
	"hand-off views|$(MAKE) --no-print-directory handoff handoff_check handoff_check_case"

# Tests that fail on the released design, each an open defect with its run record. They run
# after the steps and are reported, and their verdict does not change the target's.
LISTED_MISSES := \
	"pll_clk stopped in a switch|$(MAKE) --no-print-directory rate_switch_stop"

# The steps of a sign-off and its listed misses: $(call signoff_steps,STEPS,MISSES)
signoff_steps = mkdir -p $(SIGNOFF_OUT); passed=0; failed=0; \
	for step in $(1); do \
	name=$${step%%|*}; command=$${step\#*|}; log=$(SIGNOFF_OUT)/$${name// /_}.log; \
	start=$$(date +%s); \
	if $$command > $$log 2>&1; then passed=$$((passed + 1)); verdict=pass; \
	else failed=$$((failed + 1)); verdict=FAIL; fi; \
	echo "$$verdict  $$name ($$(( $$(date +%s) - start )) s)"; \
	grep -E '^(FAIL|ERROR|SIGNOFF)|^fail' $$log | tail -12 | sed 's/^/        /'; \
	done; \
	for step in $(2); do \
	name=$${step%%|*}; command=$${step\#*|}; log=$(SIGNOFF_OUT)/$${name// /_}.log; \
	if $$command > $$log 2>&1; then echo "pass  $$name (a listed miss, which now passes)"; \
	else echo "miss  $$name (listed, log $$log)"; fi; \
	grep -E '^switch stops|^[a-z_]+: FAIL' $$log | sed 's/^/        /'; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

.PHONY: signoff signoff_1_0_1 signoff_1_1 signoff_1_2 signoff_2_0 signoff_2_1 signoff_2_1_1 signoff_3_0
signoff_1_0_1: SHELL := /bin/bash
signoff_1_0_1:
	@$(call signoff_steps,$(SIGNOFF_STEPS),$(LISTED_MISSES))

signoff_1_1: SHELL := /bin/bash
signoff_1_1:
	@$(call signoff_steps,$(ECO_SIGNOFF_STEPS),$(LISTED_MISSES))

# Release 1.2 (ECO2_SIGNOFF_STEPS in eco/1.2/release.mk) fixes the listed miss, which is one of
# its steps.
signoff_1_2: SHELL := /bin/bash
signoff_1_2:
	@$(call signoff_steps,$(ECO2_SIGNOFF_STEPS),)

# Release 2.0, the 125 MHz grade (G125_SIGNOFF_STEPS in grade125/release.mk)
signoff_2_0: SHELL := /bin/bash
signoff_2_0: SIGNOFF_OUT := build/signoff_steps_2_0
signoff_2_0:
	@$(call signoff_steps,$(G125_SIGNOFF_STEPS),)

# Release 2.1, the grade with spare cells (grade21/release.mk)
signoff_2_1:
	@$(call g21_make,SIGNOFF_OUT=build/signoff_steps_2_1 g21_signoff_steps)

# Release 2.1.1, the first metal-only change of the grade (grade211/release.mk)
signoff_2_1_1:
	@$(call g211_make,g211_signoff_steps)

# Release 3.0, the 1,024-row derivative (deriv30/release.mk). Releases 1.3 and 2.1.2 have
# their own targets, signoff_1_3 (eco/1.3/release.mk) and signoff_2_1_2 (grade212/release.mk).
signoff_3_0:
	@$(MAKE) --no-print-directory d30_signoff_steps SIGNOFF_ARGS="$(SIGNOFF_ARGS)"

# The current release: 3.0
signoff: signoff_3_0

# Release 1.1: the released layouts of 1.0.1 are built, sign-off's extraction of each is taken,
# and the ECO of each level runs on them. The partition's ECO is signed off whole before the
# tile's, and the project's checks then run on the changed layouts and patched sources.
ECO_SIGNOFF_STEPS := \
	"partition layout|$(MAKE) --no-print-directory DESIGN=l2_bank all" \
	"partition extraction|signoff run signoff/l2_bank.toml --only slack -j 8 --out build/signoff/l2_bank" \
	"partition ECO|$(MAKE) --no-print-directory eco_source eco_synth eco_bank eco_bank_views lef_pins_case" \
	"partition ECO sign-off|signoff run signoff/l2_bank_eco.toml -j 8 $(SIGNOFF_ARGS)" \
	"tile layout|$(MAKE) --no-print-directory DESIGN=l2_data_tile all" \
	"tile extraction|signoff run signoff/l2_data_tile.toml --only slack -j 8 --out build/signoff/l2_data_tile" \
	"tile ECO|$(MAKE) --no-print-directory eco_tile eco_equiv eco_equiv_case" \
	"tile ECO sign-off|signoff run signoff/l2_data_tile_eco.toml -j 8 $(SIGNOFF_ARGS)" \
	"partition clock tree|$(MAKE) --no-print-directory eco_clock_checks" \
	"tile checks|$(MAKE) --no-print-directory eco_tile_checks" \
	"tile check cases|$(MAKE) --no-print-directory eco_tile_check_cases" \
	"scan flush|$(MAKE) --no-print-directory eco_scan_flush" \
	"scan capture|$(MAKE) --no-print-directory eco_scan_capture" \
	"rate mux restarts|$(MAKE) --no-print-directory eco_rate_restart rate_restart_case allow_assertion_case" \
	"four-state reset|$(MAKE) --no-print-directory eco_reset_x" \
	"timing exceptions|$(MAKE) --no-print-directory eco_exception_endpoints" \
	"hand-off views|$(MAKE) --no-print-directory eco_handoff"

# The project's checks on the changed layouts
ECO_CLOCK_VARIABLES = CHECK_CLOCK_DEF=build/eco/l2_bank/layout/l2_bank.def CHECK_CLOCK_SPEF=build/eco/l2_bank/layout/l2_bank.spef
ECO_TILE_VARIABLES = TOP_OUT=build/signoff/l2_data_tile_eco BANK_OUT=build/signoff/l2_bank_eco \
	TILE_DEF=build/eco/l2_data_tile/layout/l2_data_tile.def BANK_DEF=build/eco/l2_bank/layout/l2_bank.def \
	BANK_LEF=build/eco/l2_bank/views/l2_bank.lef
ECO_SCAN_VARIABLES = SCAN_STAGE=eco SCAN_TOP_DB=build/eco/l2_data_tile/layout/l2_data_tile.odb \
	SCAN_TOP_NETLIST=build/eco/l2_data_tile/layout/l2_data_tile.v SCAN_TOP_SPEF=build/eco/l2_data_tile/layout/l2_data_tile.spef \
	SCAN_BANK_CHAINS=build/eco/l2_bank/layout/chains.txt SCAN_BANK_NETLIST=build/eco/l2_bank/layout/l2_bank.v \
	SCAN_BANK_DB=build/eco/l2_bank/layout/l2_bank.odb SCAN_BANK_SPEF=build/eco/l2_bank/layout/l2_bank.spef \
	SCAN_BANK_LIB=build/eco/l2_bank/views/l2_bank_slow.lib SCAN_MODEL="$(addprefix build/eco/src/,$(SCAN_MODEL))"
ECO_EXCEPTION_VARIABLES = EXCEPTIONS_OUT=build/exception_endpoints_eco \
	EXCEPTIONS_TILE_DB=build/eco/l2_data_tile/layout/l2_data_tile.odb EXCEPTIONS_TILE_SPEF=build/eco/l2_data_tile/layout/l2_data_tile.spef \
	EXCEPTIONS_BANK_LIB=build/eco/l2_bank/views/l2_bank_slow.lib EXCEPTIONS_BANK_DB=build/eco/l2_bank/layout/l2_bank.odb \
	EXCEPTIONS_BANK_SPEF=build/eco/l2_bank/layout/l2_bank.spef

.PHONY: eco_clock_checks eco_tile_checks eco_tile_check_cases eco_scan_flush eco_scan_capture eco_exception_endpoints
eco_clock_checks:
	@$(MAKE) --no-print-directory DESIGN=l2_bank check_clock check_clock_case $(ECO_CLOCK_VARIABLES)

eco_tile_checks:
	@$(MAKE) --no-print-directory DESIGN=l2_data_tile tile_checks $(ECO_TILE_VARIABLES)

eco_tile_check_cases:
	@$(MAKE) --no-print-directory DESIGN=l2_data_tile flat_timing_case clock_skew_case channel_width_case \
	partition_utilization_case scan_enable_delay_case $(ECO_TILE_VARIABLES)

eco_scan_flush:
	@$(MAKE) --no-print-directory scan_flush scan_flush_cases scan_settle scan_settle_case $(ECO_SCAN_VARIABLES)

eco_scan_capture:
	@$(MAKE) --no-print-directory scan_capture scan_capture_case $(ECO_SCAN_VARIABLES)

eco_exception_endpoints:
	@$(MAKE) --no-print-directory exception_endpoints exception_endpoints_case $(ECO_EXCEPTION_VARIABLES)

# The RTL runs on the patched sources, in folders of their own. The cases stand as they are,
# since they test the checks on the released rate mux, which the change leaves as it is.
.PHONY: eco_rate_restart eco_reset_x
eco_rate_restart:
	@$(MAKE) --no-print-directory eco_source
	@$(MAKE) --no-print-directory rate_restart RATE_RESTART=build/rate_restart_eco \
	TILE_RTL="$(addprefix build/eco/src/,$(TILE_RTL))" BENCH_FILES="$(addprefix build/eco/src/,$(BENCH_FILES))"

eco_reset_x:
	@$(MAKE) --no-print-directory eco_source
	@$(MAKE) --no-print-directory reset_x RESET_X=build/reset_x_eco TILE_RTL="$(addprefix build/eco/src/,$(TILE_RTL))"

# PLL starts and restarts at swept phases of ref_clk, on the RTL: from a rate mux forced to a stale
# state with pll_clk held low and held high, from random starts of the tile for three seeds, and in
# the rate switch and safe-mode runs. These runs also check the PLL leg's allow pin, whose probes
# reach inside the rate mux and are therefore left out of netlist runs and of the sign-off bench.
RATE_RESTART := build/rate_restart
RATE_RESTART_SEEDS := 1 2 3
RATE_RESTART_TESTS := rate_switch safe
BENCH_FILES := $(shell cat tb/bench.f)
BENCH_TOP := tb_l2_data_tile

# source that turns on the bench's rate-mux probes: $(call rate_mux_probes,FILE)
rate_mux_probes = printf '`define RATE_MUX_PROBES\n' > $(1)

# verdict of one run, which must have checked the allow pin: $(call restart_verdict,LOG,NAME,EXIT_STATUS)
restart_verdict = if [ $(3) -eq 0 ] && grep -q '^BENCH PASS' $(1) \
	&& grep -q '^allow pin: [1-9][0-9]* rises and [1-9][0-9]* falls checked' $(1); then echo "pass  $(2)"; \
	else echo "FAIL  $(2) (log $(1))"; failed=$$((failed + 1)); fi; \
	grep -e 'PLL starts' -e '^allow pin' $(1) | sed 's/^/        /'; grep -m 6 'ERROR' $(1) | sed 's/^/        /'

.PHONY: rate_restart rate_restart_case allow_assertion_case
rate_restart: SHELL := /bin/bash
rate_restart:
	@mkdir -p $(RATE_RESTART)
	@$(call rate_mux_probes,$(RATE_RESTART)/probes.sv)
	@printf '%s\n' $(KIT_VERILOG) $(TILE_RTL) $(RATE_RESTART)/probes.sv $(BENCH_FILES) > $(RATE_RESTART)/files.f
	@failed=0; \
	for held in 0 1; do log=$(RATE_RESTART)/stale_held_$$held.log; \
	$(call simulate_defined,$(RATE_RESTART)/files.f,$(BENCH_TOP),$$log,+test=pll_restart +pll_held=$$held,STALE_RATE_MUX); \
	status=$$?; $(call restart_verdict,$$log,stale rate mux with pll_clk held $$held,$$status); done; \
	for seed in $(RATE_RESTART_SEEDS); do log=$(RATE_RESTART)/random_$$seed.log; \
	$(call simulate_random_start,$(RATE_RESTART)/files.f,$(BENCH_TOP),$$log,+test=pll_restart,$$seed,l2_data_tile); \
	status=$$?; $(call restart_verdict,$$log,random start of the tile from seed $$seed,$$status); done; \
	for test in $(RATE_RESTART_TESTS); do log=$(RATE_RESTART)/$$test.log; \
	$(call simulate_four_state,$(RATE_RESTART)/files.f,$(BENCH_TOP),$$log,+test=$$test); \
	status=$$?; $(call restart_verdict,$$log,$$test run,$$status); done; \
	echo "rate_restart: $$failed of $$(( 2 + $(words $(RATE_RESTART_SEEDS) $(RATE_RESTART_TESTS)) )) runs failed"; \
	[ $$failed -eq 0 ]

# On a copy of the RTL whose PLL leg enable the stop detector cannot clear, the stale start with
# pll_clk held low must fail at power-up or at the first PLL start, and the allow pin must be seen to
# rise with the enable high.
RATE_RESTART_CASE := $(RATE_RESTART)/case
rate_restart_case: SHELL := /bin/bash
rate_restart_case:
	@rm -rf $(RATE_RESTART_CASE) && mkdir -p $(RATE_RESTART_CASE) && cp -r rtl $(RATE_RESTART_CASE)/
	@sed -f tests/cases/rate_restart/pll_enable_without_clear.sed rtl/top/rate_mux.sv > $(RATE_RESTART_CASE)/rtl/top/rate_mux.sv
	@if cmp -s rtl/top/rate_mux.sv $(RATE_RESTART_CASE)/rtl/top/rate_mux.sv; then \
	echo "rate_restart_case: the case script left rate_mux.sv unchanged"; exit 1; fi
	@$(call rate_mux_probes,$(RATE_RESTART_CASE)/probes.sv)
	@printf '%s\n' $(KIT_VERILOG) $(addprefix $(RATE_RESTART_CASE)/,$(TILE_RTL)) $(RATE_RESTART_CASE)/probes.sv \
	$(BENCH_FILES) > $(RATE_RESTART_CASE)/files.f
	@log=$(RATE_RESTART_CASE)/stale_held_0.log; \
	if $(call simulate_defined,$(RATE_RESTART_CASE)/files.f,$(BENCH_TOP),$$log,+test=pll_restart +pll_held=0,STALE_RATE_MUX); then \
	echo "rate_restart_case: the stale start with pll_clk held low passed a PLL leg enable without clear"; exit 1; fi; \
	first=$$(awk '/ERROR \[pll_restart\]/ { print "start"; exit } /^first start after power-up:/ { print "later"; exit }' $$log); \
	if [ "$$first" != start ]; then \
	echo "rate_restart_case: the stale start ran to its first restart without an error (log $$log)"; exit 1; fi; \
	if ! grep -q 'ERROR \[pll_restart\] allow pin rose with the PLL leg enable at 1' $$log; then \
	echo "rate_restart_case: no allow pin error for a rise with the enable high (log $$log)"; exit 1; fi; \
	echo "stale start with pll_clk held low failed at the first PLL start, as it must:"; \
	grep -m 3 'ERROR' $$log | sed 's/^/        /'; grep -m 1 'allow pin rose' $$log | sed 's/^/        /'

# On a copy of the RTL whose stop flag comes from the detector's third stage, a restart run must fail,
# and its first error must be the allow pin's own.
ALLOW_CASE := $(RATE_RESTART)/allow_case
allow_assertion_case: SHELL := /bin/bash
allow_assertion_case:
	@rm -rf $(ALLOW_CASE) && mkdir -p $(ALLOW_CASE) && cp -r rtl $(ALLOW_CASE)/
	@sed -f tests/cases/rate_restart/stop_detector_three_stages.sed rtl/top/rate_mux.sv > $(ALLOW_CASE)/rtl/top/rate_mux.sv
	@if cmp -s rtl/top/rate_mux.sv $(ALLOW_CASE)/rtl/top/rate_mux.sv; then \
	echo "allow_assertion_case: the case script left rate_mux.sv unchanged"; exit 1; fi
	@$(call rate_mux_probes,$(ALLOW_CASE)/probes.sv)
	@printf '%s\n' $(KIT_VERILOG) $(addprefix $(ALLOW_CASE)/,$(TILE_RTL)) $(ALLOW_CASE)/probes.sv \
	$(BENCH_FILES) > $(ALLOW_CASE)/files.f
	@log=$(ALLOW_CASE)/pll_restart.log; \
	if $(call simulate_four_state,$(ALLOW_CASE)/files.f,$(BENCH_TOP),$$log,+test=pll_restart +pll_held=0); then \
	echo "allow_assertion_case: the restart run passed a stop detector one stage short"; exit 1; fi; \
	if ! grep -q '^BENCH FAIL' $$log; then \
	echo "allow_assertion_case: the restart run ended without its verdict (log $$log)"; exit 1; fi; \
	first=$$(grep -m 1 'ERROR' $$log); \
	if [[ "$$first" != *'ERROR [pll_restart] allow pin fell after'* ]]; then \
	echo "allow_assertion_case: the first error is not the allow pin's (log $$log)"; exit 1; fi; \
	echo "restart run with a stop detector one stage short failed on the allow pin, as it must:"; \
	grep -m 3 'ERROR' $$log | sed 's/^/        /'

# pll_clk stopped after every edge of a rate switch either way, held past the stop detector's window and
# briefly, then restarted at phases across a ref_clk period, on the RTL with the rate-mux probes. The
# released rate mux fails it, because a pll_clk held high from the first rise after the ref_clk leg's
# enable fell lets one pulse through beside the open ref_clk leg at the restart. Kept out of CI and
# sign-off for that reason.
RATE_SWITCH_STOP := build/rate_switch_stop

.PHONY: rate_switch_stop
rate_switch_stop: SHELL := /bin/bash
rate_switch_stop:
	@mkdir -p $(RATE_SWITCH_STOP)
	@$(call rate_mux_probes,$(RATE_SWITCH_STOP)/probes.sv)
	@printf '%s\n' $(KIT_VERILOG) $(TILE_RTL) $(RATE_SWITCH_STOP)/probes.sv $(BENCH_FILES) > $(RATE_SWITCH_STOP)/files.f
	@log=$(RATE_SWITCH_STOP)/switch_stop.log; \
	$(call simulate_four_state,$(RATE_SWITCH_STOP)/files.f,$(BENCH_TOP),$$log,+test=switch_stop); status=$$?; \
	grep -e '^switch to' -e '^[0-9]* of [0-9]* restarts failed' $$log | sed 's/^/        /'; \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && grep -q '^switch stops: [1-9][0-9]* stops' $$log; then \
	grep '^switch stops:' $$log; echo "rate_switch_stop: pass"; \
	else grep -m 12 'ERROR' $$log | sed 's/^/        /'; grep '^switch stops:' $$log; \
	echo "rate_switch_stop: FAIL (log $$log)"; exit 1; fi

# The delays behind the stop detector's race window in the plan, on the final tile.
.PHONY: rate_mux_window
rate_mux_window:
	@mkdir -p build/rate_mux_window
	@STAGE_DIR=build/rate_mux_window DESIGN=l2_data_tile PREVIOUS=build/l2_data_tile/final/l2_data_tile.odb \
	SDC=constraints/l2_data_tile/full.sdc SPEF=build/l2_data_tile/final/l2_data_tile.spef \
	$(call layout,scripts/rate_mux_window.tcl,build/rate_mux_window/window.log)
	@grep -e '^===' -e 'data arrival' -e '^Delay =' build/rate_mux_window/window.log

# Pictures of the region that each level's ECO changed, from its list of added cells.
.PHONY: eco_pictures
ECO_PICTURE_LEFS_l2_bank = $(TECH_LEF) $(CELL_LEF) $(call macro_lefs,$(MACROS_l2_bank))
ECO_PICTURE_LEFS_l2_data_tile = $(TECH_LEF) $(CELL_LEF) $(abspath build/eco/l2_bank/views/l2_bank.lef)
eco_pictures: SHELL := /bin/bash
eco_pictures:
	@for level in l2_bank l2_data_tile; do folder=build/eco/$$level/layout; \
	area=$$(python3 scripts/eco_region.py $$folder/$$level.def $$folder/eco_changes.txt 15) || exit 1; \
	lefs="$(ECO_PICTURE_LEFS_l2_bank)"; [ $$level = l2_data_tile ] && lefs="$(ECO_PICTURE_LEFS_l2_data_tile)"; \
	DEF=$$folder/$$level.def LEF_FILES="$$lefs" PICTURE=$$folder/$${level}_eco.png PICTURE_WIDTH=800 PICTURE_AREA="$$area" \
	$(call picture,flow/lib/picture.tcl,$$folder/picture.log); echo "picture $$folder/$${level}_eco.png of $$area um"; done
