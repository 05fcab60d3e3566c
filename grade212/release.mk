# Release 2.1.2 of the 125 MHz grade: the top's scan enable and resets mended on 2.1.1's top
#
# scan_en is qualified by test_mode ahead of every load, the ring node's response holding
# registers lose their reset, and every reset synchronizer of the top but the ring output's is
# asserted at a clock edge. The sources are 2.1.1's with the patches of this folder, in a build
# tree of their own (build/g212). The partition is 2.1's, unchanged, through the same links as
# 2.1.1's tree. The top is 2.1.1's routed database changed by a placement ECO that puts its new
# cells in gaps of the placement and moves no placed cell.

G212 := build/g212
G212_PATCHES = $(G211_PATCHES) $(sort $(wildcard grade212/*.patch))
G212_VARIABLES = G125=$(G212) G125_RELEASE=2.1.2 G125_BANK_LEVEL=l2_bank_125_spare \
	G125_TILE_LEVEL=l2_data_tile_125_reset G125_EXTRA=grade21 G125_MORE_PATCHES="$(G212_PATCHES)"
g212_make = $(MAKE) --no-print-directory $(G212_VARIABLES) $(1)

G212_SRC := $(G212)/src
G212_WORK := $(G212)/work
G212_SDC := $(G212_SRC)/constraints/l2_data_tile
G212_BASE := $(G211)/work/l2_data_tile/final
G212_TILE := $(G212_WORK)/l2_data_tile/final
G212_BANK_VIEWS := $(G21)/work/l2_bank/views
G212_BANK := $(G21)/work/l2_bank/final
G212_CHECKS := $(G212)/checks

.PHONY: g212_source g212_synth g212_eco g212_layouts

# The patched sources, and the links to 2.1's partition and to the top's floorplan and placement
# records. The chain list of the placement record is 2.1's, which the ECO starts from; its own
# list is written beside the changed top.
g212_source:
	@$(call g212_make,g125_source)
	@mkdir -p $(G212_WORK)/l2_data_tile
	@ln -sfn ../../g21/work/l2_bank $(G212_WORK)/l2_bank
	@ln -sfn ../../../g21/work/l2_data_tile/place $(G212_WORK)/l2_data_tile/place
	@ln -sfn ../../../g21/work/l2_data_tile/floorplan $(G212_WORK)/l2_data_tile/floorplan
	@ln -sfn ../../../g21/work/l2_data_tile/pin_order.csv $(G212_WORK)/l2_data_tile/pin_order.csv

# Reference synthesis of the mended top, by the copy's own synthesis stage, with 2.1's
# partition view
g212_synth: g212_source
	@$(MAKE) --no-print-directory -C $(G212_SRC) DESIGN=l2_data_tile synth

# The placement ECO of the top
# A stage of its own on 2.1.1's final database with the flow's own extraction of it and 2.1's
# partition views. New cells go into gaps of the placement, and the fill is put back around them.
G212_ECO_SCRIPT := flow/l2_data_tile/eco_reset_domains.tcl
G212_RELEASED_CHAINS := $(G212_WORK)/l2_data_tile/place/chains.txt
INPUTS_g212_eco = $(G212_BASE)/l2_data_tile.odb $(G212_BASE)/l2_data_tile.spef $(G212_ECO_SCRIPT) \
	$(G212_RELEASED_CHAINS) $(wildcard $(G212_SDC)/*.sdc) $(G212_SRC)/flow/l2_data_tile/config.tcl \
	$(G212_SRC)/flow/l2_data_tile/setup.tcl $(wildcard $(G212_SRC)/flow/lib/*.tcl) \
	$(G212_BANK_VIEWS)/l2_bank.lef $(wildcard $(G212_BANK_VIEWS)/l2_bank_*.lib) tools/tools.mk $(LAYOUT_HOOKS)
G212_ECO_SESSION = DESIGN=l2_data_tile FLOW_DIR=$(G212_SRC)/flow PREVIOUS=$(G212_BASE)/l2_data_tile.odb \
	SDC=$(G212_SDC)/full.sdc ECO_PARASITICS=$(G212_BASE)/l2_data_tile.spef \
	BANK_LEF=$(G212_BANK_VIEWS)/l2_bank.lef BANK_LIB=$(G212_BANK_VIEWS)/l2_bank_slow.lib \
	RELEASED_CHAINS=$(G212_RELEASED_CHAINS)
G212_TILE_LEFS = $(TECH_LEF) $(CELL_LEF) $(abspath $(G212_BANK_VIEWS)/l2_bank.lef)

# 2.1.1's top is read, never made, here: it has no prerequisite of its own in this rule, so
# that no target of this release can start 2.1.1's change again.
$(G212_TILE)/inputs.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(sort $(INPUTS_g212_eco)) > $@.new || { rm -f $@.new; echo "FAIL  an input of the ECO is missing"; exit 1; }
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

g212_eco: $(G212_TILE)/l2_data_tile.gds $(G212_TILE)/l2_data_tile.png
$(G212_TILE)/l2_data_tile.odb: $(G212_TILE)/inputs.md5
	@echo "placement ECO of l2_data_tile on $(G212_BASE)/l2_data_tile.odb"
	@start=$$(date +%s); STAGE_DIR=$(G212_TILE) $(G212_ECO_SESSION) \
	$(call layout,$(G212_ECO_SCRIPT),$(G212_TILE)/eco.log); \
	echo "eco $$(( $$(date +%s) - start )) s" > $(G212_TILE)/runtime.txt
	@cat $(G212_TILE)/route_summary.txt
	@grep -h '^eco:' $(G212_TILE)/eco.log

$(G212_TILE)/l2_data_tile.gds: $(G212_TILE)/l2_data_tile.odb $(G212_BANK)/l2_bank.gds flow/lib/merge_gds.py
	@$(call merge_gds,$(G212_TILE)/l2_data_tile.def,$(G212_TILE_LEFS),$(KIT_CELL_GDS) $(G212_BANK)/l2_bank.gds,$@,$(G212_TILE)/gds.log)
	@tail -1 $(G212_TILE)/gds.log

$(G212_TILE)/l2_data_tile.png: $(G212_TILE)/l2_data_tile.odb flow/lib/picture.tcl
	@DEF=$(G212_TILE)/l2_data_tile.def LEF_FILES="$(G212_TILE_LEFS)" PICTURE=$@ PICTURE_WIDTH=800 \
	$(call picture,flow/lib/picture.tcl,$(G212_TILE)/picture.log)

# 2.1's layouts, checked against the digest, 2.1.1's change on them, then this release's
g212_layouts:
	@$(MAKE) --no-print-directory g211_layouts
	@$(MAKE) --no-print-directory g212_synth g212_eco

# scan enable gate
# On the final top, scan_en must reach only its test_mode gate, and the gate every chained scan
# flop and every partition's scan_en pin. The check must fail on a ring node flop moved to the
# port net, and on 2.1.1's top, which has no gate.
G212_GATE := $(G212_CHECKS)/scan_enable_gate
G212_GATE_CHECK = GATE=u_scan_enable_gate.u_cell $(call layout_check,deriv30/scan_enable_gate.tcl)

.PHONY: g212_scan_enable_gate g212_scan_enable_gate_case
g212_scan_enable_gate: SHELL := /bin/bash
g212_scan_enable_gate:
	@mkdir -p $(G212_GATE)
	@( PREVIOUS=$(G212_TILE)/l2_data_tile.odb $(G212_GATE_CHECK) ) > $(G212_GATE)/check.log 2>&1; \
	status=$$?; grep -v -e '^\[INFO' -e '^\[WARNING' $(G212_GATE)/check.log; \
	[ $$status -eq 0 ] && grep -qx 'scan enable gate: pass' $(G212_GATE)/check.log

g212_scan_enable_gate_case: SHELL := /bin/bash
g212_scan_enable_gate_case:
	@mkdir -p $(G212_GATE)
	@if ( PREVIOUS=$(G212_TILE)/l2_data_tile.odb CASE=deriv30/scan_enable_gate_case.tcl $(G212_GATE_CHECK) ) \
	> $(G212_GATE)/case.log 2>&1; then echo "FAIL  the scan enable check passed a flop on the port net"; exit 1; fi
	@grep -q '^FAIL  scan_en reaches 2 pins' $(G212_GATE)/case.log \
	&& grep -q '^FAIL  [0-9]* of [0-9]* chained scan flops take the gated enable' $(G212_GATE)/case.log \
	|| { cat $(G212_GATE)/case.log; echo "FAIL  the scan enable check failed, but not on the moved flop"; exit 1; }
	@grep '^FAIL' $(G212_GATE)/case.log | sed 's/^/    /'
	@if ( PREVIOUS=$(G212_BASE)/l2_data_tile.odb $(G212_GATE_CHECK) ) > $(G212_GATE)/case_2_1_1.log 2>&1; then \
	echo "FAIL  the scan enable check passed 2.1.1's top"; exit 1; fi
	@grep -q '^FAIL  no scan enable gate' $(G212_GATE)/case_2_1_1.log \
	|| { cat $(G212_GATE)/case_2_1_1.log; echo "FAIL  the scan enable check failed on 2.1.1's top, but not for its gate"; exit 1; }
	@grep '^FAIL' $(G212_GATE)/case_2_1_1.log | sed 's/^/    /'
	@echo "the scan enable check failed on the moved flop and on 2.1.1's top, as it must"

# reset-domain crossings
# No register may sample, on its own clock, a register of another reset that clears
# asynchronously, but for the listed rate mux pairs. The case runs on the same sources with the
# mend taken off, which are 2.1.1's, where the core registers that the partitions sample and the
# ring side's registers must show.
G212_RDC := $(G212_CHECKS)/reset_crossings
G212_RTL_PATCH := grade212/rtl.patch
G212_RDC_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
G212_RDC_CHECK = python3 scripts/reset_crossings.py --top l2_data_tile $(addprefix --macro ,$(G212_RDC_MACROS)) \
	--allow grade212/reset_crossings.allow
# netlist of a tree's RTL for the check: $(call g212_rdc_netlist,TREE,OUT_DIR)
g212_rdc_netlist = $(call reset_netlist,l2_data_tile,$(2),$(foreach folder,cells bank top,$(1)/rtl/$(folder)/*.sv),$(G212_RDC_MACROS))

# the 2.1.2 RTL with the mend taken off: $(call g212_before_mend,FOLDER)
g212_before_mend = rm -rf $(1)/rtl && mkdir -p $(1) && cp -r $(G212_SRC)/rtl $(1)/ \
	&& patch -d $(1) -p1 -R -E -F0 --no-backup-if-mismatch -i $(CURDIR)/$(G212_RTL_PATCH) > $(1)/patch.log 2>&1 \
	&& [ ! -e $(1)/rtl/cells/scan_and2.sv ] || { cat $(1)/patch.log; echo "FAIL  the mend does not come off $(1)/rtl"; exit 1; }

.PHONY: g212_reset_crossings g212_reset_crossings_case
g212_reset_crossings: SHELL := /bin/bash
g212_reset_crossings:
	@mkdir -p $(G212_RDC)
	@$(call g212_rdc_netlist,$(G212_SRC),$(G212_RDC)/work)
	@$(G212_RDC_CHECK) $(G212_RDC)/work > $(G212_RDC)/check.log 2>&1; status=$$?; \
	sed -n '/^Crossings/,$$p' $(G212_RDC)/check.log | cut -c1-160; \
	if [ $$status -eq 0 ]; then echo "g212_reset_crossings: pass"; else echo "g212_reset_crossings: FAIL (status $$status)"; exit 1; fi

g212_reset_crossings_case: SHELL := /bin/bash
g212_reset_crossings_case:
	@$(call g212_before_mend,$(G212_RDC)/case)
	@$(call g212_rdc_netlist,$(G212_RDC)/case,$(G212_RDC)/case/work)
	@if $(G212_RDC_CHECK) $(G212_RDC)/case/work > $(G212_RDC)/case.log 2>&1; then \
	echo "FAIL  the crossing check passed the sources without the mend"; exit 1; fi
	@grep -q '^  u_march_sequencer\.bist_start .* -> u_bank0\.' $(G212_RDC)/case.log \
	&& grep -q '^  u_registers\.cfg_addr .* -> u_bank3\.' $(G212_RDC)/case.log \
	&& grep -q '^  u_request_fifo\..* -> u_ring_node\.' $(G212_RDC)/case.log \
	&& tail -1 $(G212_RDC)/case.log | grep -q ' [1-9][0-9]* not allowed' \
	|| { tail -20 $(G212_RDC)/case.log; echo "FAIL  the crossing check failed, but not on the core and ring registers"; exit 1; }
	@sed -n '/^By block/,$$p' $(G212_RDC)/case.log | sed 's/^/    /'
	@echo "the crossing check failed on the sources without the mend, as it must"

# bench runs of the mend
# The two runs of the tile bench that the mend answers, at 8.0 ns, on a copy of the 2.1.2
# sources. The case runs them on the same copy with the mend taken off (2.1.1's RTL), where
# each must fail on what it checks: the MISR of a bank that scan_en changes in mission use, and
# the answer to the first read after a ring reset that cut a response.
G212_BENCH := $(G212_CHECKS)/bench
G212_BENCH_TESTS := scan_en_mission ring_reset_cut
G212_BENCH_SHOWS_scan_en_mission := ^scan_en held at 1 in mission use
G212_BENCH_SHOWS_ring_reset_cut := ^ring reset held .* 16 answers exact
G212_BENCH_CATCH_scan_en_mission := MISR reads
G212_BENCH_CATCH_ring_reset_cut := ELEMENT\[3\] answered
# r1 over solid on 512 rows, as the model gives it
G212_BENCH_MISR := 5500005500555500

# file list: $(call g212_bench_files,RTL FOLDER,FILE LIST)
g212_bench_files = printf '%s\n' $(KIT_VERILOG) $$(for folder in cells bank top; do ls $(1)/$$folder/*.sv | sort; done) \
	$(addprefix $(G212_BENCH)/src/,$(BENCH_FILES)) grade125/tile_period.sv > $(2)

.PHONY: g212_bench g212_bench_case
g212_bench: SHELL := /bin/bash
g212_bench:
	@rm -rf $(G212_BENCH)/src && mkdir -p $(G212_BENCH)/src && cp -r $(G212_SRC)/rtl $(G212_SRC)/model $(G212_SRC)/tb $(G212_BENCH)/src/
	@$(call g212_bench_files,$(G212_BENCH)/src/rtl,$(G212_BENCH)/files.f)
	@failed=0; for test in $(G212_BENCH_TESTS); do log=$(G212_BENCH)/$$test.log; start=$$(date +%s); \
	$(call simulate_four_state,$(G212_BENCH)/files.f,$(BENCH_TOP),$$log,+test=$$test $(G125_CHECK_SIM)); status=$$?; \
	case $$test in scan_en_mission) shows='$(G212_BENCH_SHOWS_scan_en_mission)';; ring_reset_cut) shows='$(G212_BENCH_SHOWS_ring_reset_cut)';; esac; \
	if [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ] && ! grep -q ' ERROR ' $$log && grep -q "$$shows" $$log \
	&& grep -q '^pll_clk period $(G125_CHECK_PRINTED) ns' $$log; then echo "pass  $$test ($$(( $$(date +%s) - start )) s)"; \
	else echo "FAIL  $$test (log $$log)"; failed=$$((failed + 1)); grep -m 6 ' ERROR ' $$log | sed 's/^ */        /'; fi; \
	grep -e '^MISR of' -e '^scan_en held' -e '^ring reset held' $$log | sed 's/^/        /'; done; \
	grep -q '^MISR of r1 over solid on 512 rows: $(G212_BENCH_MISR)$$' $(G212_BENCH)/scan_en_mission.log \
	|| { echo "FAIL  scan_en_mission does not give the MISR $(G212_BENCH_MISR) of 512 rows"; failed=$$((failed + 1)); }; \
	echo "g212_bench: $$failed failed"; [ $$failed -eq 0 ]

g212_bench_case: SHELL := /bin/bash
g212_bench_case:
	@test -d $(G212_BENCH)/src || { echo "FAIL  no copy in $(G212_BENCH)/src: run make g212_bench"; exit 1; }
	@$(call g212_before_mend,$(G212_BENCH)/before)
	@$(call g212_bench_files,$(G212_BENCH)/before/rtl,$(G212_BENCH)/before/files.f)
	@failed=0; for test in $(G212_BENCH_TESTS); do log=$(G212_BENCH)/before/$$test.log; \
	$(call simulate_four_state,$(G212_BENCH)/before/files.f,$(BENCH_TOP),$$log,+test=$$test $(G125_CHECK_SIM)); status=$$?; \
	case $$test in scan_en_mission) catch='$(G212_BENCH_CATCH_scan_en_mission)';; ring_reset_cut) catch='$(G212_BENCH_CATCH_ring_reset_cut)';; esac; \
	if [ $$status -eq 0 ] && ! grep -q '^BENCH FAIL' $$log; then echo "FAIL  $$test passed 2.1.1's RTL"; failed=$$((failed + 1)); \
	elif grep -q '^BENCH FAIL' $$log && grep -q " ERROR \[$$test\] .*$$catch" $$log \
	&& grep -q '^pll_clk period $(G125_CHECK_PRINTED) ns' $$log; then echo "pass  $$test fails on 2.1.1's RTL, as it must"; \
	else echo "FAIL  $$test failed on 2.1.1's RTL, but not on what it checks (log $$log)"; failed=$$((failed + 1)); fi; \
	grep -m 3 ' ERROR ' $$log | sed 's/^ */        /'; done; \
	[ $$failed -eq 0 ]

# Scan flush and capture on the changed top with the ECO's chain list, which holds the two new
# flops of the ring output's reset synchronizer. Each runs in the release's variables
# (make signoff_2_1_2, or g212_checks).
G212_SCAN_VARIABLES := $(subst $(G125_WORK)/l2_data_tile/place/chains.txt,$(G212_TILE)/chains.txt,$(G125_CHECK_SCAN_VARIABLES))
.PHONY: g212_scan_flush g212_scan_capture
g212_scan_flush g212_scan_capture: G125_CHECK_SCAN_VARIABLES := $(G212_SCAN_VARIABLES)
g212_scan_flush: g125_scan_flush
g212_scan_capture: g125_scan_capture

# The flush of the changed top must fail with 2.1's chain list, which lacks the two new flops.
G212_OLD_CHAINS_RUN := $(G212_CHECKS)/scan_flush_2_1_chains
G212_OLD_CHAINS_VARIABLES := $(subst SCAN_RUN=$(G125_CHECKS)/scan_flush ,SCAN_RUN=$(G212_OLD_CHAINS_RUN) ,$(G125_CHECK_SCAN_VARIABLES))
.PHONY: g212_scan_flush_chains_case
g212_scan_flush_chains_case: SHELL := /bin/bash
g212_scan_flush_chains_case:
	@mkdir -p $(G212_OLD_CHAINS_RUN)
	@if $(MAKE) --no-print-directory scan_flush $(G212_OLD_CHAINS_VARIABLES) > $(G212_OLD_CHAINS_RUN)/case.log 2>&1; then \
	echo "FAIL  the flush passed the changed top with 2.1's chain list"; exit 1; fi
	@grep -q 'SCAN FLUSH FAIL' $(G212_OLD_CHAINS_RUN)/flush.log && grep -qE '^ *63 +top .*FAIL$$' $(G212_OLD_CHAINS_RUN)/flush.log \
	&& ! grep -qE '^ *([0-9]|[1-5][0-9]|6[0-2]) .*FAIL$$' $(G212_OLD_CHAINS_RUN)/flush.log \
	|| { tail -20 $(G212_OLD_CHAINS_RUN)/case.log; echo "FAIL  the flush failed, but not on chain 63 alone"; exit 1; }
	@grep -e 'FAIL$$' -e '^scan flush:' $(G212_OLD_CHAINS_RUN)/flush.log | sed 's/^/    /'
	@echo "the flush failed on chain 63 with 2.1's chain list, as it must"

# Hand-off set of 2.1.2 with its read-back. The records name 2.1's partition, the reference
# synthesis of the 2.1.2 sources and the ECO's start database with its sum.
G212_HANDOFF_VARIABLES = HANDOFF_ECO="l2_data_tile=$(G212_TILE):$(G212_BASE)/l2_data_tile.odb" \
	HANDOFF_AGREE="l2_bank_slow.lib=$(G212_TILE)/inputs.md5:$(G212_BANK_VIEWS)/l2_bank_slow.lib \
	l2_bank_fast.lib=$(G212_TILE)/inputs.md5:$(G212_BANK_VIEWS)/l2_bank_fast.lib \
	l2_bank.lef=$(G212_TILE)/inputs.md5:$(G212_BANK_VIEWS)/l2_bank.lef \
	l2_bank_nom.spef=$(G212_WORK)/l2_bank/views/inputs.md5:build/l2_bank/final/l2_bank.spef" \
	HANDOFF_STAGES="$(foreach stage,synth floorplan grid place cts grt route final,$(G212_WORK)/l2_bank/$(stage)/inputs.md5) \
	$(G212_WORK)/l2_data_tile/synth/inputs.md5 $(G212_WORK)/l2_bank/views/inputs.md5"
.PHONY: g212_handoff g212_handoff_set
g212_handoff:
	@$(call g212_make,g212_handoff_set)

g212_handoff_set:
	@$(MAKE) --no-print-directory handoff handoff_check handoff_check_case $(G125_HANDOFF_SETTINGS) $(G212_HANDOFF_VARIABLES)

# Clock analyses of 2.1.1's stop latch on the 2.1.2 top, beside 2.1's window, by 2.1.1's target
# with its top, sources and output folder pointed here. Its log names the after column 2.1.1.
G212_WINDOW := $(G212)/clocks/window
G212_WINDOW_VARIABLES = G211_WINDOW=$(G212_WINDOW) G211_TILE=$(abspath $(G212_TILE)) G211_SRC=$(G212_SRC) G211_SDC=$(G212_SDC)
G212_IR_SOURCES = IR_SOURCES=$(G212_CHECKS)/ir_sources IR_SOURCES_TOML=signoff/l2_data_tile_125_reset.toml \
	IR_SOURCES_ODB=$(G212_TILE)/l2_data_tile.odb

.PHONY: g212_rate_mux_window g212_ir_sources
g212_rate_mux_window:
	@$(MAKE) --no-print-directory g211_rate_mux_window g211_rate_mux_window_case $(G212_WINDOW_VARIABLES)

g212_ir_sources:
	@$(MAKE) --no-print-directory g21_ir_sources g21_ir_sources_case $(G212_IR_SOURCES)

# Timing simulation of the rate mux's restart race on the 2.1.2 top
# The sweeps of 2.1's top and of this one run in a folder of this release, by 2.1.1's rules
# with their folder moved. Every runt on 2.1.2 must lie inside the static window of its latch,
# and its range must be narrower than 2.1's; the same judgement of 2.1's top must fail.
G212_RUNT_SIM := $(G212)/runt_sim
RUNT_SIM_ODB_g212 := $(G212_TILE)/l2_data_tile.odb
RUNT_SIM_SPEF_g212 := $(G212_TILE)/l2_data_tile.spef
RUNT_SIM_SDC_g212 := $(G212_SDC)/full.sdc
ifeq ($(RUNT_SIM),$(G212_RUNT_SIM))
$(foreach corner,$(RUNT_SIM_CORNERS),$(eval $(call runt_sim_cut,g212,$(corner))))
endif

# $(call g212_runt_judge,CHECKED_TOP,LABEL)
g212_runt_judge = python3 scripts/runt_sim/runt_range.py judge --checked $(RUNT_SIM)/$(1) --reference $(RUNT_SIM)/g21 \
	--label $(2) --name g212_runt_sim --corners $(RUNT_SIM_CORNERS) --tolerance $(RUNT_SIM_TOLERANCE) \
	$(foreach corner,$(RUNT_SIM_CORNERS),--window $(corner) $(call runt_sim_window,$(G212_WINDOW)/latch_$(corner).log,$(corner)) \
	--reference-window $(corner) $(call runt_sim_window,$(G212_WINDOW)/before/window.log,$(corner)))
G212_RUNT_SUMMARIES = $(foreach top,g21 g212,$(foreach corner,$(RUNT_SIM_CORNERS),$(G212_RUNT_SIM)/$(top)/summary_$(corner).txt))

.PHONY: g212_runt_sim g212_runt_sim_case g212_runt_sim_verdict g212_runt_sim_case_verdict
g212_runt_sim:
	@$(MAKE) --no-print-directory RUNT_SIM=$(G212_RUNT_SIM) g212_runt_sim_verdict

g212_runt_sim_case:
	@$(MAKE) --no-print-directory RUNT_SIM=$(G212_RUNT_SIM) g212_runt_sim_case_verdict

g212_runt_sim_verdict: SHELL := /bin/bash
g212_runt_sim_verdict: $(G212_RUNT_SUMMARIES)
	@for corner in $(RUNT_SIM_CORNERS); do grep -h '^cut' $(RUNT_SIM)/g212/netlist_$$corner.log | sed "s/^/$$corner  2.1.2 /"; done
	@$(call g212_runt_judge,g212,2.1.2) | tee $(RUNT_SIM)/verdict.txt; exit $${PIPESTATUS[0]}

g212_runt_sim_case_verdict: SHELL := /bin/bash
g212_runt_sim_case_verdict: $(G212_RUNT_SUMMARIES)
	@if $(call g212_runt_judge,g21,2.1) > $(RUNT_SIM)/case.log 2>&1; then \
	cat $(RUNT_SIM)/case.log; echo "the runt check passed 2.1's layout"; exit 1; fi
	@grep -e OUTSIDE -e 'NOT narrower' -e FAIL $(RUNT_SIM)/case.log
	@echo "the runt check failed on 2.1's layout, as it must"

# Sign-off of release 2.1.2: 2.1's layouts, checked against the digest of 2.1's release, the
# partition signed off whole, 2.1.1's change made again on them, then this release's ECO and
# its sign-off, the grade's checks on the 2.1.2 top with the ECO's chain list, 2.1.1's latch
# window, the mend's own checks and the runt simulation. 2.1.1's layouts are rebuilt with this
# release's tree, whose copy of the Makefile includes this folder.
G212_MEND_STEPS = \
	"scan enable gate|$(MAKE) --no-print-directory g212_scan_enable_gate g212_scan_enable_gate_case" \
	"reset crossings|$(MAKE) --no-print-directory g212_reset_crossings g212_reset_crossings_case" \
	"mend bench runs|$(MAKE) --no-print-directory g212_bench g212_bench_case"
G212_CLOCK_STEPS = \
	"rate mux window|$(MAKE) --no-print-directory g212_rate_mux_window" \
	"l2_clk phases|$(MAKE) --no-print-directory g125_l2_clk_phase g125_l2_clk_phase_case" \
	"SRAM clock plan|$(MAKE) --no-print-directory g125_sram_clock g125_sram_clock_case"
G212_CHECK_STEPS = $(subst g125_scan_flush,g212_scan_flush g212_scan_flush_chains_case,$(subst g125_scan_capture,g212_scan_capture,\
	$(subst g125_handoff,g212_handoff_set,$(G125_CHECK_STEPS))))
G212_SIGNOFF_STEPS = \
	"115 MHz layouts|$(MAKE) --no-print-directory g125_drop_in_start" \
	"1.2 layouts|$(MAKE) --no-print-directory g125_before_layouts" \
	"2.1 sources|$(MAKE) --no-print-directory g21_source" \
	"2.1 partition layout|$(call g21_make,-C $(G21)/src DESIGN=l2_bank all)" \
	"partition sign-off|signoff run signoff/l2_bank_125_spare.toml -j 8 $(SIGNOFF_ARGS)" \
	"2.1 tile layout|$(call g21_make,-C $(G21)/src DESIGN=l2_data_tile all)" \
	"2.1 digest|$(MAKE) --no-print-directory g211_base_check g211_base_check_case" \
	"2.1.1 sources and reference synthesis|$(MAKE) --no-print-directory g211_synth" \
	"metal-only change of 2.1.1|$(MAKE) --no-print-directory g211_eco g211_wire_changes g211_wire_changes_case" \
	"2.1.2 sources and reference synthesis|$(MAKE) --no-print-directory g212_synth" \
	"placement ECO|$(MAKE) --no-print-directory g212_eco" \
	"tile sign-off|signoff run signoff/l2_data_tile_125_reset.toml -j 8 $(SIGNOFF_ARGS)" \
	$(G212_MEND_STEPS) \
	$(G212_CHECK_STEPS) \
	$(G212_CLOCK_STEPS) \
	"IR drop feed|$(MAKE) --no-print-directory g212_ir_sources" \
	"runt timing simulation|$(MAKE) --no-print-directory g212_runt_sim g212_runt_sim_case"

.PHONY: g212_signoff_steps g212_check_steps g212_checks signoff_2_1_2
g212_signoff_steps: SHELL := /bin/bash
g212_signoff_steps:
	@$(call signoff_steps,$(G212_SIGNOFF_STEPS),)

# The checks alone, on the 2.1.2 top and sign-off's run of it
g212_check_steps: SHELL := /bin/bash
g212_check_steps:
	@$(call signoff_steps,$(G212_MEND_STEPS) $(G212_CHECK_STEPS) $(G212_CLOCK_STEPS) \
	"IR drop feed|$(MAKE) --no-print-directory g212_ir_sources" \
	"runt timing simulation|$(MAKE) --no-print-directory g212_runt_sim g212_runt_sim_case",)

g212_checks:
	@$(call g212_make,SIGNOFF_OUT=$(G212)/check_steps g212_check_steps)

signoff_2_1_2:
	@$(call g212_make,SIGNOFF_OUT=$(G212)/signoff_steps g212_signoff_steps)
