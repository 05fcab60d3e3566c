# The project's checks on the 1.3 layouts: 1.1's partition and the top changed a third time
#
# The tile checks read sign-off's final netlists and extractions from the whole runs of
# l2_data_tile_eco3 and l2_bank_eco, or from the folders that ECO3_TOP_OUT and ECO3_BANK_OUT
# name. Every check writes below build/eco3.

ECO3_TOP_OUT ?= build/signoff/l2_data_tile_eco3
ECO3_BANK_OUT ?= build/signoff/l2_bank_eco
ECO3_TILE_VARIABLES = TOP_OUT=$(ECO3_TOP_OUT) BANK_OUT=$(ECO3_BANK_OUT) \
	TILE_DEF=$(ECO3_TILE)/l2_data_tile.def BANK_DEF=build/eco/l2_bank/layout/l2_bank.def \
	BANK_LEF=build/eco/l2_bank/views/l2_bank.lef CONSTRAINTS_DIR=$(ECO3_CONSTRAINTS) TOP_BUILD=$(ECO3)/tile_checks

# The chain list is the one that the ECO wrote with its two new flops on the ring side's chain.
ECO3_SCAN_VARIABLES = SCAN_STAGE=eco3 SCAN_RUN=$(ECO3)/scan_flush SCAN_CAPTURE_RUN=$(ECO3)/scan_capture \
	SCAN_TOP_DB=$(ECO3_TILE)/l2_data_tile.odb SCAN_TOP_NETLIST=$(ECO3_TILE)/l2_data_tile.v \
	SCAN_TOP_SPEF=$(ECO3_TILE)/l2_data_tile.spef SCAN_TOP_CHAINS=$(ECO3_TILE)/chains.txt \
	SCAN_BANK_CHAINS=build/eco/l2_bank/layout/chains.txt SCAN_BANK_NETLIST=build/eco/l2_bank/layout/l2_bank.v \
	SCAN_BANK_DB=build/eco/l2_bank/layout/l2_bank.odb SCAN_BANK_SPEF=build/eco/l2_bank/layout/l2_bank.spef \
	SCAN_BANK_LIB=build/eco/l2_bank/views/l2_bank_slow.lib SCAN_MODEL="$(addprefix $(ECO3_SRC)/,$(SCAN_MODEL))"

.PHONY: eco3_tile_checks eco3_tile_check_cases eco3_scan_flush eco3_scan_capture eco3_reset_x \
	eco3_scan_enable_gate eco3_scan_enable_gate_case eco3_exception_endpoints eco3_rate_mux_window \
	eco3_rate_mux_window_case eco3_handoff

eco3_tile_checks:
	@$(MAKE) --no-print-directory DESIGN=l2_data_tile tile_checks $(ECO3_TILE_VARIABLES)

eco3_tile_check_cases:
	@mkdir -p $(ECO3)/tile_checks
	@$(MAKE) --no-print-directory DESIGN=l2_data_tile flat_timing_case clock_skew_case channel_width_case \
	partition_utilization_case scan_enable_delay_case $(ECO3_TILE_VARIABLES)

eco3_scan_flush:
	@$(MAKE) --no-print-directory scan_flush scan_flush_cases scan_settle scan_settle_case $(ECO3_SCAN_VARIABLES)

eco3_scan_capture:
	@$(MAKE) --no-print-directory scan_capture scan_capture_case $(ECO3_SCAN_VARIABLES)

eco3_reset_x: eco3_source
	@$(MAKE) --no-print-directory reset_x RESET_X=$(ECO3)/reset_x TILE_RTL="$(addprefix $(ECO3_SRC)/,$(ECO3_TILE_FILES))"

# scan enable gate
# On the final top, scan_en must reach only its test_mode gate, and the gate every chained scan
# flop and every partition's scan_en pin. The case moves one ring node flop's enable to the port
# net, and the check must fail on both counts.
ECO3_GATE_OUT := $(ECO3)/scan_enable_gate
ECO3_GATE_SESSION = PREVIOUS=$(ECO3_TILE)/l2_data_tile.odb GATE=u_scan_enable_gate.u_cell
ECO3_GATE_SCRIPT := deriv30/scan_enable_gate.tcl

eco3_scan_enable_gate: SHELL := /bin/bash
eco3_scan_enable_gate:
	@mkdir -p $(ECO3_GATE_OUT)
	@( $(ECO3_GATE_SESSION) $(call layout_check,$(ECO3_GATE_SCRIPT)) ) > $(ECO3_GATE_OUT)/check.log 2>&1; \
	status=$$?; grep -v -e '^\[INFO' -e '^\[WARNING' $(ECO3_GATE_OUT)/check.log; \
	[ $$status -eq 0 ] && grep -qx 'scan enable gate: pass' $(ECO3_GATE_OUT)/check.log

eco3_scan_enable_gate_case: SHELL := /bin/bash
eco3_scan_enable_gate_case:
	@mkdir -p $(ECO3_GATE_OUT)
	@if ( $(ECO3_GATE_SESSION) CASE=deriv30/scan_enable_gate_case.tcl $(call layout_check,$(ECO3_GATE_SCRIPT)) ) \
	> $(ECO3_GATE_OUT)/case.log 2>&1; then echo "FAIL  the scan enable check passed a flop on the port net"; exit 1; fi
	@grep -q '^moved u_ring_node\..*/SCE to the scan_en port net' $(ECO3_GATE_OUT)/case.log \
	&& grep -q '^FAIL  scan_en reaches 2 pins' $(ECO3_GATE_OUT)/case.log \
	&& grep -q '^FAIL  [0-9]* of [0-9]* chained scan flops take the gated enable' $(ECO3_GATE_OUT)/case.log \
	|| { cat $(ECO3_GATE_OUT)/case.log; echo "FAIL  the scan enable check failed, but not on the moved flop"; exit 1; }
	@grep -e '^moved' -e '^FAIL' $(ECO3_GATE_OUT)/case.log | sed 's/^/    /'
	@echo "the scan enable check failed on the flop moved to the port net, as it must"

# Exception endpoints on the 1.3 layouts, with the unmatched-line case of 1.2, whose rate mux
# 1.3 leaves as it is.
ECO3_EXCEPTION_VARIABLES = EXCEPTIONS_OUT=$(ECO3)/exception_endpoints \
	EXCEPTIONS_TILE_DB=$(ECO3_TILE)/l2_data_tile.odb EXCEPTIONS_TILE_SPEF=$(ECO3_TILE)/l2_data_tile.spef \
	EXCEPTIONS_BANK_LIB=build/eco/l2_bank/views/l2_bank_slow.lib EXCEPTIONS_BANK_DB=build/eco/l2_bank/layout/l2_bank.odb \
	EXCEPTIONS_BANK_SPEF=build/eco/l2_bank/layout/l2_bank.spef CONSTRAINTS_DIR=$(ECO3_CONSTRAINTS)

eco3_exception_endpoints: eco3_source
	@$(MAKE) --no-print-directory exception_endpoints exception_endpoints_case eco2_exception_unmatched_case \
	$(ECO3_EXCEPTION_VARIABLES)

# rate mux window
# The release of the stop flag's clears in the pll_clk leg, with the leg's insertion, gating hold
# and the detector window's delays, on the 1.3 top. The case reads the same log without its
# release lines, which the section check must refuse.
ECO3_WINDOW := $(ECO3)/window

eco3_rate_mux_window: SHELL := /bin/bash
eco3_rate_mux_window: eco3_source
	@mkdir -p $(ECO3_WINDOW)
	@sha256sum $(ECO3_TILE)/l2_data_tile.odb $(ECO3_TILE)/l2_data_tile.spef > $(ECO3_WINDOW)/layout.sha256
	@failed=0; ( STAGE_DIR=$(ECO3_WINDOW) DESIGN=l2_data_tile PREVIOUS=$(ECO3_TILE)/l2_data_tile.odb \
	SDC=$(ECO3_CONSTRAINTS)/l2_data_tile/full.sdc SPEF=$(ECO3_TILE)/l2_data_tile.spef $(ECO2_WINDOW_BANK) \
	$(call layout,scripts/rate_mux_release.tcl,$(ECO3_WINDOW)/window.log) ) || failed=1; \
	grep -e '^insertion' -e '^gating hold' -e '^window' -e '^flag net' -e '^release' $(ECO3_WINDOW)/window.log | sed 's/^/    /'; \
	( $(call window_sections,$(ECO3_WINDOW)/window.log,$(ECO2_WINDOW_SECTIONS_after)) ) || failed=1; \
	if [ $$failed -eq 0 ]; then echo "eco3_rate_mux_window: pass"; else echo "eco3_rate_mux_window: FAIL"; exit 1; fi

eco3_rate_mux_window_case: SHELL := /bin/bash
eco3_rate_mux_window_case:
	@log=$(ECO3_WINDOW)/window.log; [ -s $$log ] || { echo "FAIL  no $$log: run make eco3_rate_mux_window"; exit 1; }; \
	grep -v '^release ' $$log > $(ECO3_WINDOW)/case_window.log; \
	if ( $(call window_sections,$(ECO3_WINDOW)/case_window.log,$(ECO2_WINDOW_SECTIONS_after)) ) > $(ECO3_WINDOW)/case.log 2>&1; then \
	echo "the section check passed a run without its release lines"; exit 1; fi; \
	head -2 $(ECO3_WINDOW)/case.log; echo "the section check failed on the missing release lines, as it must"

# Hand-off set of release 1.3: 1.1's changed partition with its views, and the top changed a
# third time. The manifest compares chain lists in the partition's form only, so the top's new
# chain list is not in it.
ECO3_HANDOFF_SETTINGS = HANDOFF=$(ECO3)/handoff HANDOFF_WORK=$(ECO3)/handoff_work HANDOFF_RELEASE=1.3 \
	HANDOFF_CONSTRAINTS=$(ECO3_CONSTRAINTS) \
	HANDOFF_LAYOUT_l2_bank=$(ECO_BANK) HANDOFF_LAYOUT_l2_data_tile=$(ECO3_TILE) HANDOFF_BANK_VIEWS=$(ECO_BANK_VIEWS) \
	HANDOFF_RECORDS="$(ECO_BANK)/inputs.md5 $(ECO3_TILE)/inputs.md5" \
	HANDOFF_NEWER="$(foreach view,$(ECO_HANDOFF_VIEWS),$(view):$(ECO_BANK)/l2_bank.odb $(view):$(ECO_BANK)/l2_bank.spef) \
	$(ECO3_TILE)/l2_data_tile.gds:$(ECO_BANK)/l2_bank.gds $(ECO3_TILE)/l2_data_tile.odb:$(ECO2_TILE)/l2_data_tile.odb" \
	HANDOFF_AGREE="$(foreach view,$(ECO_HANDOFF_VIEWS),$(notdir $(view))=$(ECO3_TILE)/inputs.md5:$(view))" \
	HANDOFF_STAGES="$(foreach level,l2_bank l2_data_tile,$(foreach stage,synth floorplan grid place cts grt route final,\
	build/$(level)/$(stage)/inputs.md5)) $(ECO_BANK)/inputs.md5 $(ECO_BANK_VIEWS)/inputs.md5 $(ECO_TILE)/inputs.md5 \
	$(ECO2_TILE)/inputs.md5 $(ECO3_TILE)/inputs.md5" \
	HANDOFF_ECO="l2_bank=$(ECO_BANK):$(ECO_BANK_START) l2_data_tile=$(ECO3_TILE):$(ECO3_TILE_START)" \
	HANDOFF_CHAINS=l2_bank=build/l2_bank/place/chains.txt:$(ECO_BANK)/chains.txt

eco3_handoff: eco3_source
	@$(MAKE) --no-print-directory handoff handoff_check handoff_check_case $(ECO3_HANDOFF_SETTINGS)
