# window of release 1.2

.PHONY: eco2_rate_mux_window eco2_rate_mux_window_case eco2_exception_endpoints eco2_exception_unmatched_case

ECO2_WINDOW := build/eco2/window
ECO2_WINDOW_BANK := BANK_LEF=build/eco/l2_bank/views/l2_bank.lef BANK_LIB=build/eco/l2_bank/views/l2_bank_slow.lib
ECO2_WINDOW_LAYOUTS := before=build/eco/l2_data_tile/layout after=build/eco2/l2_data_tile/layout
# each database with the constraints of its release
ECO2_WINDOW_SDC_before := constraints/l2_data_tile/full.sdc
ECO2_WINDOW_SDC_after = $(ECO2_CONSTRAINTS)/l2_data_tile/full.sdc

# Sections each run must print, at slow and fast. Only the 1.2 database has the synchronizer's
# clears on the stop flag, so only its run has the release.
ECO2_WINDOW_SECTIONS_before := insertion gating_hold window flag_net
ECO2_WINDOW_SECTIONS_after := $(ECO2_WINDOW_SECTIONS_before) release

# $(call window_sections,LOG,SECTIONS): fails on a missing section or a run that printed FAIL
window_sections = missing=0; for corner in slow fast; do for section in $(2); do \
	grep -q "^=== $$(echo $$section | tr _ ' ') $$corner$$" $(1) \
	|| { echo "FAIL  no $$section section at $$corner in $(1)"; missing=1; }; done; \
	[ "$$(grep -c "^release $$corner " $(1))" -eq $$( echo "$(2)" | grep -q release && echo 6 || echo 0) ] \
	|| { echo "FAIL  $(1) has not the release lines expected at $$corner"; missing=1; }; done; \
	! grep -q '^FAIL' $(1) || { grep '^FAIL' $(1); missing=1; }; [ $$missing -eq 0 ]

# The release of the stop flag's clears in the pll_clk leg, with the leg's insertion, gating
# hold and the detector window's delays, on 1.1's database (before) and 1.2's (after).
eco2_rate_mux_window: SHELL := /bin/bash
eco2_rate_mux_window: eco2_source
	@failed=0; for pair in $(ECO2_WINDOW_LAYOUTS); do name=$${pair%%=*}; layout=$${pair#*=}; \
	out=$(ECO2_WINDOW)/$$name; mkdir -p $$out; \
	sha256sum $$layout/l2_data_tile.odb $$layout/l2_data_tile.spef > $$out/layout.sha256; \
	if [ $$name = before ]; then sdc=$(ECO2_WINDOW_SDC_before); else sdc=$(ECO2_WINDOW_SDC_after); fi; \
	( STAGE_DIR=$$out DESIGN=l2_data_tile PREVIOUS=$$layout/l2_data_tile.odb SDC=$$sdc \
	SPEF=$$layout/l2_data_tile.spef $(ECO2_WINDOW_BANK) \
	$(call layout,scripts/rate_mux_release.tcl,$$out/window.log) ) || failed=1; \
	echo "$$name: $$layout"; \
	grep -e '^insertion' -e '^gating hold' -e '^window' -e '^flag net' -e '^release' $$out/window.log | sed 's/^/    /'; \
	if [ $$name = before ]; then sections="$(ECO2_WINDOW_SECTIONS_before)"; else sections="$(ECO2_WINDOW_SECTIONS_after)"; fi; \
	( $(call window_sections,$$out/window.log,$$sections) ) || failed=1; done; \
	if [ $$failed -eq 0 ]; then echo "eco2_rate_mux_window: pass"; else echo "eco2_rate_mux_window: FAIL"; exit 1; fi

# The section check must fail on 1.1's run read as if it were 1.2's, which has no release.
eco2_rate_mux_window_case: SHELL := /bin/bash
eco2_rate_mux_window_case:
	@log=$(ECO2_WINDOW)/before/window.log; [ -s $$log ] || { echo "FAIL  no $$log: run make eco2_rate_mux_window"; exit 1; }; \
	if ( $(call window_sections,$$log,$(ECO2_WINDOW_SECTIONS_after)) ) > $(ECO2_WINDOW)/case.log 2>&1; then \
	echo "the section check passed a run with no release section"; exit 1; fi; \
	head -2 $(ECO2_WINDOW)/case.log; echo "the section check failed on the missing release sections, as it must"

# Exception endpoints on the 1.2 layouts: the tile's second ECO with 1.1's partition.
ECO2_EXCEPTION_VARIABLES = EXCEPTIONS_OUT=build/eco2/exception_endpoints \
	EXCEPTIONS_TILE_DB=build/eco2/l2_data_tile/layout/l2_data_tile.odb \
	EXCEPTIONS_TILE_SPEF=build/eco2/l2_data_tile/layout/l2_data_tile.spef \
	EXCEPTIONS_BANK_LIB=build/eco/l2_bank/views/l2_bank_slow.lib EXCEPTIONS_BANK_DB=build/eco/l2_bank/layout/l2_bank.odb \
	EXCEPTIONS_BANK_SPEF=build/eco/l2_bank/layout/l2_bank.spef CONSTRAINTS_DIR=$(ECO2_CONSTRAINTS)

eco2_exception_endpoints: eco2_source
	@$(MAKE) --no-print-directory exception_endpoints exception_endpoints_case eco2_exception_unmatched_case \
	$(ECO2_EXCEPTION_VARIABLES)

# A line that matches nothing passes only where the layout ties every pin it ends at. Of the two
# lines below, the tied one must pass and the free one must fail.
eco2_exception_unmatched_case: SHELL := /bin/bash
eco2_exception_unmatched_case:
	@out=$(EXCEPTIONS_OUT)/unmatched_case; mkdir -p $$out; case=$$out/unmatched.sdc; \
	printf '%s\n' '# tied clear of the rate select synchronizer' \
	'set_max_delay 8.0 -from [get_cells {u_rate_mux.low_seen[3]*}] -to [get_pins {u_rate_mux.u_rate_pll_sync.first*/RESET_B}]' \
	'# nothing runs from the flag to the D pin of the ref_clk leg enable' \
	'set_max_delay 8.0 -from [get_cells {u_rate_mux.low_seen[3]*}] -to [get_pins {u_rate_mux.ref_enable*/D}]' > $$case; \
	$(call exception_run,tile,full,$$out,$$case); \
	grep -e '^pass  unmatched.sdc' -e '^FAIL  unmatched.sdc' $$out/run.log; \
	if grep -q '^pass  unmatched.sdc:2: set_max_delay matches nothing, since this layout ties' $$out/run.log \
	&& grep -q '^FAIL  unmatched.sdc:4: set_max_delay matches no endpoint' $$out/run.log; then \
	echo "exception_endpoints passed the tied line and failed the free one, as it must"; \
	else echo "exception_endpoints did not tell the tied line from the free one (log $$out/run.log)"; exit 1; fi
