# Release 1.3: the top changed a third time by ECO, on 1.2's final top, with 1.1's partition

include eco/1.3/eco3.mk
include tools/eco3_equiv.mk
include eco/1.3/tests.mk
include eco/1.3/checks.mk

# Release 1.3 sign-off: 1.0.1's layouts built, 1.1's ECOs run on them and the partition's signed
# off, 1.2's ECO of the top on 1.1's changed top, then the third ECO on 1.2's top, its sign-off,
# and the project's checks on the 1.3 layouts and sources. The tops of 1.1 and 1.2 are only
# extracted, since each is the start of the next change.
ECO3_SIGNOFF_STEPS := \
	"partition layout|$(MAKE) --no-print-directory DESIGN=l2_bank all" \
	"partition extraction|signoff run signoff/l2_bank.toml --only slack -j 8 --out build/signoff/l2_bank" \
	"partition ECO|$(MAKE) --no-print-directory eco_source eco_synth eco_bank eco_bank_views lef_pins_case" \
	"partition ECO sign-off|signoff run signoff/l2_bank_eco.toml -j 8 $(SIGNOFF_ARGS)" \
	"tile layout|$(MAKE) --no-print-directory DESIGN=l2_data_tile all" \
	"tile extraction|signoff run signoff/l2_data_tile.toml --only slack -j 8 --out build/signoff/l2_data_tile" \
	"tile ECO of 1.1|$(MAKE) --no-print-directory eco_tile eco_equiv eco_equiv_case" \
	"tile ECO of 1.1 extraction|signoff run signoff/l2_data_tile_eco.toml --only slack -j 8 --out build/signoff/l2_data_tile_eco" \
	"tile ECO of 1.2|$(MAKE) --no-print-directory eco2_source eco2_synth eco2_tile eco2_equiv eco2_equiv_case" \
	"tile ECO of 1.2 extraction|signoff run signoff/l2_data_tile_eco2.toml --only slack -j 8 --out build/signoff/l2_data_tile_eco2" \
	"tile ECO of 1.3|$(MAKE) --no-print-directory eco3_source eco3_synth eco3_tile eco3_equiv eco3_equiv_case" \
	"tile ECO of 1.3 sign-off|signoff run signoff/l2_data_tile_eco3.toml -j 8 $(SIGNOFF_ARGS)" \
	"partition clock tree|$(MAKE) --no-print-directory eco_clock_checks" \
	"partition views by mode|$(MAKE) --no-print-directory eco_view_arcs" \
	"tile checks|$(MAKE) --no-print-directory eco3_tile_checks" \
	"tile check cases|$(MAKE) --no-print-directory eco3_tile_check_cases" \
	"scan enable gate|$(MAKE) --no-print-directory eco3_scan_enable_gate eco3_scan_enable_gate_case" \
	"scan flush|$(MAKE) --no-print-directory eco3_scan_flush" \
	"scan capture|$(MAKE) --no-print-directory eco3_scan_capture" \
	"rate mux restarts|$(MAKE) --no-print-directory eco3_rate_restart" \
	"pll_clk stopped in a switch|$(MAKE) --no-print-directory eco3_rate_switch_stop eco3_rate_switch_stop_case" \
	"mend tests|$(MAKE) --no-print-directory eco3_mend_tests eco3_mend_tests_case eco3_mend_netlist eco3_mend_netlist_case" \
	"reset crossings|$(MAKE) --no-print-directory eco3_reset_crossings eco3_reset_crossings_case" \
	"four-state reset|$(MAKE) --no-print-directory eco3_reset_x" \
	"timing exceptions|$(MAKE) --no-print-directory eco3_exception_endpoints" \
	"rate mux window|$(MAKE) --no-print-directory eco3_rate_mux_window eco3_rate_mux_window_case" \
	"hand-off views|$(MAKE) --no-print-directory eco3_handoff"

.PHONY: signoff_1_3
signoff_1_3: SHELL := /bin/bash
signoff_1_3: SIGNOFF_OUT := $(ECO3)/signoff_steps
signoff_1_3:
	@$(call signoff_steps,$(ECO3_SIGNOFF_STEPS),)
