# Clock analyses of the 125 MHz grade on its own layouts

.PHONY: g125_rate_mux_window g125_rate_mux_window_case g125_l2_clk_phase g125_l2_clk_phase_case \
	g125_sram_clock g125_sram_clock_case g125_clock_corners g125_clock_corners_case

G125_CLOCKS := $(G125)/clocks
G125_TILE := $(G125_WORK)/l2_data_tile/final
G125_BANK := $(G125_WORK)/l2_bank/final
G125_BANK_VIEWS := $(G125_WORK)/l2_bank/views

# Sign-off's extraction, one file a corner, where it exists; else the flow's own
G125_TILE_PARASITICS := build/signoff/$(G125_TILE_LEVEL)/parasitics
G125_BANK_PARASITICS := build/signoff/$(G125_BANK_LEVEL)/parasitics
g125_extraction = $(if $(wildcard $(1)/slow_1p08V_125C.spef),SPEF_SLOW=$(1)/slow_1p08V_125C.spef SPEF_FAST=$(1)/fast_1p32V_m40C.spef)

G125_TILE_SESSION = DESIGN=l2_data_tile FLOW_DIR=$(G125_SRC)/flow PREVIOUS=$(G125_TILE)/l2_data_tile.odb \
	SPEF=$(G125_TILE)/l2_data_tile.spef $(call g125_extraction,$(G125_TILE_PARASITICS)) \
	BANK_LEF=$(G125_BANK_VIEWS)/l2_bank.lef BANK_LIB=$(G125_BANK_VIEWS)/l2_bank_slow.lib
G125_TILE_SDC = $(G125_SRC)/constraints/l2_data_tile

# release 1.2, for the figures before
G125_BEFORE_SESSION = DESIGN=l2_data_tile FLOW_DIR=flow PREVIOUS=$(ECO2_TILE)/l2_data_tile.odb \
	SPEF=$(ECO2_TILE)/l2_data_tile.spef $(ECO2_WINDOW_BANK)
G125_BEFORE_SDC = $(ECO2_CONSTRAINTS)/l2_data_tile
G125_BEFORE_PERIOD := 8.696
G125_PERIOD := 8.0
G125_SAFE_PERIOD := 20.0

# $(call g125_tile_run,SESSION,SDC,SCRIPT,OUT,LOG NAME): one tile session into OUT/LOG NAME.log, in the SDC's mode
g125_tile_run = mkdir -p $(4) && $(1) STAGE_DIR=$(4) SDC=$(2) MODE=$(basename $(notdir $(2))) $(call layout,$(3),$(4)/$(5).log)

# The window, release and gating figures of release 1.2's window run, on the grade's top with
# its own constraints, with both legs and the stop inside a switch beside them.
g125_rate_mux_window: SHELL := /bin/bash
g125_rate_mux_window:
	@start=$$(date +%s); out=$(G125_CLOCKS)/window; failed=0; rm -rf $$out; mkdir -p $$out; \
	echo "parasitics: $(if $(call g125_extraction,$(G125_TILE_PARASITICS)),sign-off's extraction $(G125_TILE_PARASITICS),the flow's own $(G125_TILE)/l2_data_tile.spef)"; \
	sha256sum $(G125_TILE)/l2_data_tile.odb $(G125_TILE)/l2_data_tile.spef > $$out/layout.sha256; \
	( $(call g125_tile_run,$(G125_TILE_SESSION),$(G125_TILE_SDC)/full.sdc,scripts/rate_mux_release.tcl,$$out,window) ) || failed=1; \
	( $(call g125_tile_run,$(G125_TILE_SESSION),$(G125_TILE_SDC)/full.sdc,scripts/rate_mux_legs.tcl,$$out,legs) ) || failed=1; \
	( $(call g125_tile_run,$(G125_TILE_SESSION),$(G125_TILE_SDC)/safe.sdc,scripts/rate_mux_legs.tcl,$$out,legs_safe) ) || failed=1; \
	( $(call g125_tile_run,$(G125_BEFORE_SESSION),$(G125_BEFORE_SDC)/full.sdc,scripts/rate_mux_legs.tcl,$$out/before,legs) ) || failed=1; \
	( $(call g125_tile_run,$(G125_BEFORE_SESSION),$(G125_BEFORE_SDC)/safe.sdc,scripts/rate_mux_legs.tcl,$$out/before,legs_safe) ) || failed=1; \
	grep -h -e '^insertion' -e '^gating hold' -e '^window' -e '^release' $$out/window.log; \
	grep -h -e '^insertion' -e '^gating' -e '^switch stop' $$out/legs.log $$out/legs_safe.log; \
	echo "release 1.2 (ref_clk leg, safe mode):"; grep -h -e '^insertion' -e '^gating' $$out/before/legs_safe.log | sed 's/^/    /'; \
	echo "release 1.2 (stop inside a switch):"; grep -h '^switch stop' $$out/before/legs.log | grep -v point | sed 's/^/    /'; \
	( $(call window_sections,$$out/window.log,$(ECO2_WINDOW_SECTIONS_after)) ) || failed=1; \
	for log in $$out/legs.log $$out/before/legs.log; do for corner in slow fast; do \
	[ "$$(grep -c "^switch stop $$corner pll_free \(removal\|recovery\)" $$log)" -eq 2 ] \
	&& [ "$$(grep -c "^insertion $$corner \(pll\|ref\)_clk leg" $$log)" -eq 2 ] \
	&& grep -q "^gating hold $$corner " $$log && grep -q "^gating hold $$corner u_rate_mux.u_ref_gate" $${log%.log}_safe.log \
	|| { echo "FAIL  $$log lacks a leg or switch stop figure at $$corner"; failed=1; }; done; done; \
	echo "g125_rate_mux_window $$(( $$(date +%s) - start )) s"; \
	if [ $$failed -eq 0 ]; then echo "g125_rate_mux_window: pass"; else echo "g125_rate_mux_window: FAIL"; exit 1; fi

# The section check must fail on the grade's run with its release lines cut.
g125_rate_mux_window_case: SHELL := /bin/bash
g125_rate_mux_window_case:
	@out=$(G125_CLOCKS)/window; [ -s $$out/window.log ] || { echo "FAIL  no $$out/window.log: run make g125_rate_mux_window"; exit 1; }; \
	grep -v '^release' $$out/window.log > $$out/case.log; \
	if ( $(call window_sections,$$out/case.log,$(ECO2_WINDOW_SECTIONS_after)) ) > $$out/case.out 2>&1; then \
	echo "the section check passed a run with no release lines"; exit 1; fi; \
	head -2 $$out/case.out; echo "the section check failed on the missing release lines, as it must"

# The high and low phases at the tile's l2_clk pin from the rise and fall arrivals, in full
# mode on pll_clk and in safe mode on ref_clk, before (1.2) and after (the grade).
G125_PHASE_LIMIT := 3.9
g125_l2_clk_phase: SHELL := /bin/bash
g125_l2_clk_phase:
	@start=$$(date +%s); out=$(G125_CLOCKS)/phase; failed=0; rm -rf $$out; mkdir -p $$out; \
	( $(call g125_tile_run,$(G125_TILE_SESSION),$(G125_TILE_SDC)/full.sdc,scripts/rate_mux_legs.tcl,$$out,full) ) || failed=1; \
	( $(call g125_tile_run,$(G125_TILE_SESSION),$(G125_TILE_SDC)/safe.sdc,scripts/rate_mux_legs.tcl,$$out,safe) ) || failed=1; \
	( $(call g125_tile_run,$(G125_BEFORE_SESSION),$(G125_BEFORE_SDC)/full.sdc,scripts/rate_mux_legs.tcl,$$out/before,full) ) || failed=1; \
	echo "release 1.2, full mode:"; python3 scripts/clock_phases.py --period $(G125_BEFORE_PERIOD) \
	--limit $(G125_PHASE_LIMIT) $$out/before/full.log | sed 's/^/    /'; \
	echo "grade, safe mode (record):"; python3 scripts/clock_phases.py --period $(G125_SAFE_PERIOD) \
	--limit $(G125_PHASE_LIMIT) $$out/safe.log | sed 's/^/    /' || failed=1; \
	echo "grade, full mode:"; python3 scripts/clock_phases.py --period $(G125_PERIOD) --limit $(G125_PHASE_LIMIT) \
	$$out/full.log > $$out/phases.txt || failed=1; sed 's/^/    /' $$out/phases.txt; \
	echo "g125_l2_clk_phase $$(( $$(date +%s) - start )) s"; \
	if [ $$failed -eq 0 ]; then echo "g125_l2_clk_phase: pass"; else echo "g125_l2_clk_phase: FAIL"; exit 1; fi

# The same arrivals at a pll_clk of 7.7 ns give phases under the limit and must fail.
g125_l2_clk_phase_case: SHELL := /bin/bash
g125_l2_clk_phase_case:
	@log=$(G125_CLOCKS)/phase/full.log; [ -s $$log ] || { echo "FAIL  no $$log: run make g125_l2_clk_phase"; exit 1; }; \
	if python3 scripts/clock_phases.py --period 7.7 --limit $(G125_PHASE_LIMIT) $$log > $(G125_CLOCKS)/phase/case.txt; then \
	echo "the phase check passed a pll_clk of 7.7 ns"; exit 1; fi; \
	grep -m1 FAIL $(G125_CLOCKS)/phase/case.txt; echo "the phase check failed at 7.7 ns, as it must"

# The legs, phase, window and release figures come from sessions that load slow and fast together, where a
# generated clock's latency can mix the corners. The same script with one corner a session must
# give every figure line of that corner unchanged, in full and safe mode.
G125_CORNER_PAIRS = $(foreach corner,slow fast,--pair $(G125_CLOCKS)/window/legs.log \
	$(G125_CLOCKS)/corners/$(corner)/full.log $(corner) --pair $(G125_CLOCKS)/window/legs_safe.log \
	$(G125_CLOCKS)/corners/$(corner)/safe.log $(corner) --pair $(G125_CLOCKS)/window/window.log \
	$(G125_CLOCKS)/corners/$(corner)/window.log $(corner))
g125_clock_corners: SHELL := /bin/bash
g125_clock_corners:
	@start=$$(date +%s); out=$(G125_CLOCKS)/corners; failed=0; rm -rf $$out; \
	for log in $(G125_CLOCKS)/window/legs.log $(G125_CLOCKS)/window/legs_safe.log $(G125_CLOCKS)/window/window.log; do [ -s $$log ] \
	|| { echo "FAIL  no $$log: run make g125_rate_mux_window"; exit 1; }; done; \
	for corner in slow fast; do for mode in full safe; do \
	( $(call g125_tile_run,SESSION_CORNERS=$$corner $(G125_TILE_SESSION),$(G125_TILE_SDC)/$$mode.sdc,scripts/rate_mux_legs.tcl,$$out/$$corner,$$mode) ) \
	|| failed=1; done; \
	( $(call g125_tile_run,SESSION_CORNERS=$$corner $(G125_TILE_SESSION),$(G125_TILE_SDC)/full.sdc,scripts/rate_mux_release.tcl,$$out/$$corner,window) ) \
	|| failed=1; done; \
	python3 scripts/corner_sessions.py $(G125_CORNER_PAIRS) | tee $$out/compare.txt; [ $${PIPESTATUS[0]} -eq 0 ] || failed=1; \
	echo "g125_clock_corners $$(( $$(date +%s) - start )) s"; \
	if [ $$failed -eq 0 ]; then echo "g125_clock_corners: pass"; else echo "g125_clock_corners: FAIL"; exit 1; fi

# The comparison must fail on a fast-corner log whose first gating hold is changed.
g125_clock_corners_case: SHELL := /bin/bash
g125_clock_corners_case:
	@out=$(G125_CLOCKS)/corners; [ -s $$out/fast/full.log ] || { echo "FAIL  no $$out/fast/full.log: run make g125_clock_corners"; exit 1; }; \
	awk '/^gating hold fast / && !done {sub(/slack [0-9.-]+/, "slack 9.999"); done=1} {print}' $$out/fast/full.log > $$out/case.log; \
	if python3 scripts/corner_sessions.py --pair $(G125_CLOCKS)/window/legs.log $$out/case.log fast > $$out/case.txt; then \
	echo "the comparison passed a changed gating hold"; exit 1; fi; \
	grep -m1 FAIL $$out/case.txt; echo "the comparison failed on the changed gating hold, as it must"

# SRAM clock plan: the kit's views, the partition's clock pins against stage C, and the paths
# that their place sets.
G125_SRAM_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
G125_SRAM_VIEWS = $(foreach macro,$(G125_SRAM_MACROS),slow=$(call view,lib,$(macro)_slow_1p08V_125C.lib) \
	fast=$(call view,lib,$(macro)_fast_1p32V_m55C.lib))
G125_BANK_SESSION = DESIGN=l2_bank FLOW_DIR=$(G125_SRC)/flow PREVIOUS=$(G125_BANK)/l2_bank.odb \
	SPEF=$(G125_BANK)/l2_bank.spef $(call g125_extraction,$(G125_BANK_PARASITICS)) \
	SDC=$(G125_SRC)/constraints/l2_bank/full.sdc
G125_BANK_LEFS = $(TECH_LEF) $(CELL_LEF) $(call macro_lefs,$(G125_SRAM_MACROS))
G125_BANK_LIBS = $(SLOW_CELLS) $(call macro_libs,$(G125_SRAM_MACROS))
G125_BANK_CLOCK_SPEF = $(firstword $(wildcard $(G125_BANK_PARASITICS)/slow_1p08V_125C.spef) $(G125_BANK)/l2_bank.spef)

# $(call sram_figures,OUT): fails on a missing figure in OUT's logs
sram_figures = missing=0; for corner in slow fast; do \
	for macro in $(G125_SRAM_MACROS); do for figure in "A_DOUT clock to output" A_MEN.setup A_MEN.hold A_WEN.setup \
	A_WEN.hold A_REN.setup A_REN.hold A_ADDR.setup A_ADDR.hold A_DIN.setup A_DIN.hold A_BM.setup A_BM.hold; do \
	grep -q "^sram library $$macro $$corner $${figure/./ }: " $(1)/library.log \
	|| { echo "FAIL  no $$figure of $$macro at $$corner"; missing=1; }; done; done; \
	for figure in "clock $$corner stage-C mean" "clock $$corner offset" "path $$corner read" \
	"path $$corner setup A_MEN" "path $$corner setup A_WEN" "path $$corner setup A_REN" "path $$corner setup A_ADDR" \
	"path $$corner hold A_MEN" "path $$corner hold A_WEN" "path $$corner hold A_REN" "path $$corner hold A_ADDR" \
	"path $$corner hold A_DIN" "path $$corner hold A_BM"; do \
	grep -q "^sram $$figure" $(1)/sram.log || { echo "FAIL  no $$figure in $(1)/sram.log"; missing=1; }; done; done; \
	for figure in "SRAM .*A_CLK: late arrival" "stage-C registers:" "skew with OCV [0-9]"; do \
	grep -q "$$figure" $(1)/check_clock.log || { echo "FAIL  no '$$figure' in $(1)/check_clock.log"; missing=1; }; done; \
	! grep -q '^FAIL' $(1)/library.log $(1)/sram.log || { grep -h '^FAIL' $(1)/library.log $(1)/sram.log; missing=1; }; \
	[ $$missing -eq 0 ]

g125_sram_clock: SHELL := /bin/bash
g125_sram_clock:
	@start=$$(date +%s); out=$(G125_CLOCKS)/sram; failed=0; rm -rf $$out; mkdir -p $$out; \
	for entry in $(G125_SRAM_VIEWS); do python3 scripts/sram_liberty.py --corner $${entry%%=*} $${entry#*=} \
	>> $$out/library.log || failed=1; done; \
	( mkdir -p $$out/session && $(G125_BANK_SESSION) STAGE_DIR=$$out/session $(call layout,scripts/sram_clock.tcl,$$out/sram.log) ) || failed=1; \
	( DEF=$(G125_BANK)/l2_bank.def SPEF=$(G125_BANK_CLOCK_SPEF) LEF_FILES="$(G125_BANK_LEFS)" LIB_FILES="$(G125_BANK_LIBS)" \
	SDC=$(G125_SRC)/constraints/l2_bank/full.sdc FLOW_CONFIG=$(G125_SRC)/flow/l2_bank/config.tcl \
	$(call layout_check,scripts/check_clock_tree.tcl) ) > $$out/check_clock.log 2>&1; \
	echo "check_clock_tree exit $$?" >> $$out/check_clock.log; \
	echo "parasitics: $$(grep -h '^parasitics' $$out/sram.log | tr '\n' ' ')"; \
	cat $$out/library.log; grep -e '^sram' $$out/sram.log | grep -v 'late arrival'; \
	grep -e '^clock' -e '^stage-C' -e '^SRAM' -e '^pass' -e '^FAIL' -e '^worst' $$out/check_clock.log; \
	( $(call sram_figures,$$out) ) || failed=1; \
	echo "g125_sram_clock $$(( $$(date +%s) - start )) s"; \
	if [ $$failed -eq 0 ]; then echo "g125_sram_clock: pass"; else echo "g125_sram_clock: FAIL"; exit 1; fi

# The figure check must fail on the same run with the read path's lines cut.
g125_sram_clock_case: SHELL := /bin/bash
g125_sram_clock_case:
	@out=$(G125_CLOCKS)/sram; case=$(G125_CLOCKS)/sram_case; [ -s $$out/sram.log ] || { echo "FAIL  no $$out/sram.log: run make g125_sram_clock"; exit 1; }; \
	rm -rf $$case; cp -r $$out $$case; grep -v '^sram path [a-z]* read' $$out/sram.log > $$case/sram.log; \
	if ( $(call sram_figures,$$case) ) > $$case/case.out 2>&1; then \
	echo "the figure check passed a run with no read path"; exit 1; fi; \
	head -2 $$case/case.out; echo "the figure check failed on the missing read path, as it must"
