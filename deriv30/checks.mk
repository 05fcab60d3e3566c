# Project checks on the derivative's final layouts: spare cells, scan, the top's equivalence and
# the core clock at its pin
#
# Every check reads the final layouts of both levels in the derivative's tree and writes only to
# its own folder. The top is timed on sign-off's extraction where that is newer than the final
# layout, else on the flow's own.

.PHONY: d30_spare_reach d30_spare_reach_case d30_scan_flush d30_scan_flush_cases d30_final_scan_capture \
	d30_top_equiv d30_top_equiv_case d30_l2_clk_phase d30_l2_clk_phase_case d30_layout_checks \
	d30_scan_enable_gate d30_scan_enable_gate_case

D30_LAYOUT_OUT = $(D30)/checks_layout
D30_FINAL_TOP = $(D30_WORK)/l2_data_tile/final
D30_FINAL_BANK = $(D30_WORK)/l2_bank/final
D30_FINAL_VIEWS = $(D30_WORK)/l2_bank/views
D30_FINAL_SDC = $(D30_SRC)/constraints/l2_data_tile
D30_FINAL_SESSION = DESIGN=l2_data_tile FLOW_DIR=$(D30_SRC)/flow PREVIOUS=$(D30_FINAL_TOP)/$(D30_TILE).odb \
	BANK_LEF=$(D30_FINAL_VIEWS)/$(D30_BANK).lef BANK_LIB=$(D30_FINAL_VIEWS)/$(D30_BANK)_slow.lib

D30_CORNER_slow := slow_1p08V_125C
D30_CORNER_fast := fast_1p32V_m40C
D30_SIGNOFF_PARASITICS = build/signoff/$(D30_TILE)/parasitics
# $(call d30_final_spef,CORNER), for the shell
d30_final_spef = $$(if [ $(D30_SIGNOFF_PARASITICS)/$(D30_CORNER_$(1)).spef -nt $(D30_FINAL_TOP)/$(D30_TILE).odb ]; \
	then echo $(D30_SIGNOFF_PARASITICS)/$(D30_CORNER_$(1)).spef; else echo $(D30_FINAL_TOP)/$(D30_TILE).spef; fi)

# A check reads its inputs only where they all exist: $(call d30_inputs,FILES)
d30_inputs = for file in $(1); do [ -s $$file ] || { echo "FAIL  cannot read $$file"; exit 1; }; done

# spare cells
# The table is 2.1's, keyed by the flow's level names. The derivative's flow hangs the rate mux
# group's latch and clock gate behind the one buffer that takes the pll_clk port net's other
# loads, so the check takes them there as well as on the port net, and times their lead on
# the leg gate's clock pin as before.
D30_SPARE_OUT = $(D30_LAYOUT_OUT)/spare_reach
D30_SPARE_KEYS = $(D30_BANK)=l2_bank $(D30_TILE)=l2_data_tile
D30_SPARE_SCRIPT := deriv30/spare_reach.tcl
D30_SPARE_VERDICTS = "$(D30_BANK).log:spare reach $(D30_BANK): pass" "$(D30_TILE).log:spare reach $(D30_TILE): pass" \
	"lead_slow.log:spare clock lead $(D30_TILE) slow: pass" "lead_fast.log:spare clock lead $(D30_TILE) fast: pass"

# $(call d30_spare_check,BANK DATABASE,TILE DATABASE,OUT)
d30_spare_check = failed=0; rm -rf $(3); mkdir -p $(3); \
	cmp -s $(SPARE_TABLE) $(D30_SRC)/flow/lib/spares.tcl \
	|| { echo "FAIL  $(D30_SRC)/flow/lib/spares.tcl is not $(SPARE_TABLE)"; failed=1; }; \
	sha256sum $(1) $(2) > $(3)/layout.sha256 || failed=1; \
	for level in $(D30_BANK):$(1) $(D30_TILE):$(2); do \
	( SPARE_TABLE=$(SPARE_TABLE) SPARE_KEYS="$(D30_SPARE_KEYS)" PREVIOUS=$${level\#*:} \
	$(call layout_check,$(D30_SPARE_SCRIPT)) ) > $(3)/$${level%%:*}.log 2>&1 || failed=1; done; \
	for corner in slow fast; do \
	if [ $$corner = slow ]; then spef=$(call d30_final_spef,slow); else spef=$(call d30_final_spef,fast); fi; \
	echo "parasitics $$corner: $$spef"; mkdir -p $(3)/$$corner; \
	( SPARE_TABLE=$(SPARE_TABLE) SPARE_KEYS="$(D30_SPARE_KEYS)" SESSION_CORNERS=$$corner $(D30_FINAL_SESSION) \
	SDC=$(D30_FINAL_SDC)/full.sdc SPEF=$$spef PREVIOUS=$(2) STAGE_DIR=$(3)/$$corner \
	$(call layout_check,$(D30_SPARE_SCRIPT)) ) > $(3)/lead_$$corner.log 2>&1 || failed=1; done; \
	for log in $(D30_BANK) $(D30_TILE) lead_slow lead_fast; do echo "=== $$log"; \
	grep -v -e '^\[INFO' -e '^\[WARNING' $(3)/$$log.log | sed 's/^/    /'; done; \
	for entry in $(D30_SPARE_VERDICTS); do grep -qx "$${entry\#*:}" $(3)/$${entry%%:*} \
	|| { echo "FAIL  no '$${entry\#*:}' in $(3)/$${entry%%:*}"; failed=1; }; done; \
	[ $$failed -eq 0 ]

d30_spare_reach: SHELL := /bin/bash
d30_spare_reach:
	@$(call d30_inputs,$(D30_FINAL_BANK)/$(D30_BANK).odb $(D30_FINAL_TOP)/$(D30_TILE).odb)
	@start=$$(date +%s); \
	if ( $(call d30_spare_check,$(D30_FINAL_BANK)/$(D30_BANK).odb,$(D30_FINAL_TOP)/$(D30_TILE).odb,$(D30_SPARE_OUT)/final) ); \
	then verdict=pass; else verdict=FAIL; fi; \
	echo "$@ $$(( $$(date +%s) - start )) s"; echo "$@: $$verdict"; [ $$verdict = pass ]

# The partition's readout buffer 300 um off its group, and the top's spare latch on the leg
# gate's leaf net, which is neither the port net nor behind its shared buffer and gives no lead.
# The check must fail on both, for those reasons.
D30_SPARE_CASE_FAILURES = "$(D30_BANK).log:FAIL  reach readout buffer" \
	"$(D30_TILE).log:FAIL  spare_rate_mux_latch_0/GATE_N is on" \
	"lead_slow.log:FAIL  lead slow rate_mux spare_rate_mux_latch_0/GATE_N" \
	"lead_fast.log:FAIL  lead fast rate_mux spare_rate_mux_latch_0/GATE_N"

d30_spare_reach_case: SHELL := /bin/bash
d30_spare_reach_case:
	@$(call d30_inputs,$(D30_FINAL_BANK)/$(D30_BANK).odb $(D30_FINAL_TOP)/$(D30_TILE).odb)
	@start=$$(date +%s); case=$(D30_SPARE_OUT)/case; rm -rf $$case; mkdir -p $$case; \
	PREVIOUS=$(D30_FINAL_BANK)/$(D30_BANK).odb CASE_DATABASE=$$case/$(D30_BANK).odb \
	$(call layout,deriv30/spare_cases.tcl,$$case/$(D30_BANK)_case.log); \
	PREVIOUS=$(D30_FINAL_TOP)/$(D30_TILE).odb CASE_DATABASE=$$case/$(D30_TILE).odb \
	$(call layout,deriv30/spare_cases.tcl,$$case/$(D30_TILE)_case.log); \
	grep -h -e '^moved' -e '^spare' $$case/$(D30_BANK)_case.log $$case/$(D30_TILE)_case.log; \
	if ( $(call d30_spare_check,$$case/$(D30_BANK).odb,$$case/$(D30_TILE).odb,$$case/check) ) > $$case/check.out 2>&1; then \
	echo "the spare check passed the case databases"; exit 1; fi; \
	grep -h '^ *FAIL' $$case/check.out | sed 's/^ */    /'; missing=0; \
	for entry in $(D30_SPARE_CASE_FAILURES); do grep -q "^$${entry#*:}" $$case/check/$${entry%%:*} \
	|| { echo "FAIL  the check failed, but without '$${entry#*:}' in $$case/check/$${entry%%:*}"; missing=1; }; done; \
	[ $$missing -eq 0 ] || exit 1; \
	echo "$@ $$(( $$(date +%s) - start )) s"; \
	echo "the spare check failed on the moved readout buffer and the latch on the leaf net, as it must"

# scan flush
# All 64 chains through the codec on the final netlists of both levels, with the chain lists
# of the stitched layouts, by the project's flush bench with its top and row ports taken as
# the derivative's. The flush runs on shift_clk alone with pll_clk held low. The settle wait
# of scan_en is one of the tile's checks.
D30_FLUSH = $(D30_LAYOUT_OUT)/scan_flush
D30_FLUSH_INPUTS = $(D30_FINAL_TOP)/$(D30_TILE).v $(D30_FINAL_BANK)/$(D30_BANK).v \
	$(D30_WORK)/l2_data_tile/place/chains.txt $(D30_WORK)/l2_bank/place/chains.txt
D30_FLUSH_CELLS = $(filter-out %_512x64_c2_bm_bist.v %_512x32_c2_bm_bist.v,$(SCAN_CELLS)) $(D30_SRAM_MODELS)
D30_FLUSH_CHANNEL := 3

# $(call d30_flush_files,TOP NETLIST,FILE_LIST)
d30_flush_files = printf '%s\n' $(D30_FLUSH_CELLS) $(D30_FLUSH)/bank.v $(1) $(D30_FLUSH)/tb_scan_flush.sv > $(2)

d30_scan_flush: SHELL := /bin/bash
d30_scan_flush:
	@$(call d30_inputs,$(D30_FLUSH_INPUTS))
	@rm -rf $(D30_FLUSH) && mkdir -p $(D30_FLUSH)
	@cp $(D30_FINAL_TOP)/$(D30_TILE).v $(D30_FLUSH)/top.v && cp $(D30_FINAL_BANK)/$(D30_BANK).v $(D30_FLUSH)/bank.v \
	&& cp $(D30_WORK)/l2_data_tile/place/chains.txt $(D30_FLUSH)/top_chains.txt \
	&& cp $(D30_WORK)/l2_bank/place/chains.txt $(D30_FLUSH)/bank_chains.txt
	@grep -q '^module $(D30_TILE) ' $(D30_FLUSH)/top.v && grep -q '^module $(D30_BANK) ' $(D30_FLUSH)/bank.v \
	|| { echo "FAIL  the final netlists do not hold $(D30_TILE) and $(D30_BANK)"; exit 1; }
	@sed -e 's/^  l2_data_tile dut (/  $(D30_TILE) dut (/' -e "s/_req_row\( *\)(9'h000)/_req_row\1(10'h000)/" \
	scripts/scan_flush/tb_scan_flush.sv > $(D30_FLUSH)/tb_scan_flush.sv
	@[ "$$(grep -c -e '^  $(D30_TILE) dut (' -e "_req_row *(10'h000)" $(D30_FLUSH)/tb_scan_flush.sv)" -eq 5 ] \
	|| { echo "FAIL  the flush bench's top or row ports were not taken as the derivative's"; exit 1; }
	@echo "chain lengths of the stitched layouts:"
	@python3 deriv30/scan_chains.py --bank $(D30_FLUSH)/bank_chains.txt --top $(D30_FLUSH)/top_chains.txt \
	--bank-name $(D30_BANK) | tee $(D30_FLUSH)/chains.txt | sed 's/^/    /'; exit $${PIPESTATUS[0]}
	@$(call scan_lengths,$(D30_FLUSH)/bank_chains.txt,$(D30_FLUSH)/top_chains.txt,$(D30_FLUSH))
	@$(call d30_flush_files,$(D30_FLUSH)/top.v,$(D30_FLUSH)/files.f)
	@start=$$(date +%s); $(call simulate_flush,$(D30_FLUSH),$(D30_FLUSH)/files.f,$(D30_FLUSH)/flush.log); \
	status=$$?; echo "scan flush $$(( $$(date +%s) - start )) s"; \
	grep -e '^group' -e '^mode' -e '^clocks:' -e '^scan flush:' $(D30_FLUSH)/flush.log; \
	grep -q '^SCAN FLUSH PASS' $(D30_FLUSH)/flush.log && [ $$status -eq 0 ] \
	|| { tail -20 $(D30_FLUSH)/flush.log; echo "FAIL  scan flush, log $(D30_FLUSH)/flush.log"; exit 1; }
	@grep -q '^clocks: shift_clk 40.0 ns, pll_clk, ref_clk and ring_clk held low' $(D30_FLUSH)/flush.log \
	|| { echo "FAIL  the flush log does not show its clocks"; exit 1; }
	@echo "d30_scan_flush: pass, final netlists of $(D30_TILE) and $(D30_BANK)"

# The flush must fail on a chain list with partition chain 5 one flop short, on a top netlist
# with the scan inputs of two flops on chains 56 and 57 swapped, and on two tops whose output
# gate of scan_out[3] sees test_mode stuck: at 0 the chains of channel 3 alone must fail, and
# at 1 the windows out of test mode must.
D30_FLUSH_CASES = $(D30_FLUSH)/cases
d30_scan_flush_cases: SHELL := /bin/bash
d30_scan_flush_cases:
	@[ -s $(D30_FLUSH)/files.f ] && grep -q '^SCAN FLUSH PASS' $(D30_FLUSH)/flush.log \
	|| { echo "FAIL  no passing flush in $(D30_FLUSH): run make d30_scan_flush"; exit 1; }
	@rm -rf $(D30_FLUSH_CASES) && mkdir -p $(D30_FLUSH_CASES)/short_chain $(D30_FLUSH_CASES)/swapped_links
	@folder=$(D30_FLUSH_CASES)/short_chain; \
	awk -f tests/cases/scan_flush/short_chain.awk $(D30_FLUSH)/bank_chains.txt > $$folder/bank_chains.txt; \
	$(call scan_lengths,$$folder/bank_chains.txt,$(D30_FLUSH)/top_chains.txt,$$folder); \
	if $(call simulate_flush,$$folder,$(D30_FLUSH)/files.f,$$folder/flush.log); then \
	echo "FAIL  the flush passed a chain list with chain 5 one flop short"; exit 1; fi; \
	grep -q '^SCAN FLUSH FAIL' $$folder/flush.log || { tail -5 $$folder/flush.log; echo "FAIL  the flush did not finish"; exit 1; }; \
	grep -e 'FAIL$$' -e '^group' $$folder/flush.log; echo "pass  the flush fails on the short chain list, as it must"
	@folder=$(D30_FLUSH_CASES)/swapped_links; \
	python3 tests/cases/scan_flush/swap_links.py --netlist $(D30_FLUSH)/top.v --chains $(D30_FLUSH)/top_chains.txt \
	--first 56:10 --second 57:40 --output $$folder/top.v || exit 1; \
	$(call d30_flush_files,$$folder/top.v,$$folder/files.f); \
	if $(call simulate_flush,$(D30_FLUSH),$$folder/files.f,$$folder/flush.log); then \
	echo "FAIL  the flush passed a netlist with two scan links swapped"; exit 1; fi; \
	grep -q '^SCAN FLUSH FAIL' $$folder/flush.log || { tail -5 $$folder/flush.log; echo "FAIL  the flush did not finish"; exit 1; }; \
	grep -e 'FAIL$$' -e '^group' $$folder/flush.log; echo "pass  the flush fails on the swapped links, as it must"
	@for level in 0 1; do folder=$(D30_FLUSH_CASES)/codec_enable_$$level; mkdir -p $$folder; \
	python3 tests/cases/scan_flush/tie_codec_enable.py --netlist $(D30_FLUSH)/top.v --channel $(D30_FLUSH_CHANNEL) \
	--level $$level --output $$folder/top.v || exit 1; \
	$(call d30_flush_files,$$folder/top.v,$$folder/files.f); \
	if $(call simulate_flush,$(D30_FLUSH),$$folder/files.f,$$folder/flush.log); then \
	echo "FAIL  the flush passed test_mode stuck at $$level on the scan_out[$(D30_FLUSH_CHANNEL)] gate"; exit 1; fi; \
	grep -q '^SCAN FLUSH FAIL' $$folder/flush.log || { tail -5 $$folder/flush.log; echo "FAIL  the flush did not finish"; exit 1; }; \
	grep -e 'FAIL$$' -e '^mode check:' -e '^scan flush:' $$folder/flush.log; done
	@awk '$$1 ~ /^[0-9]+$$/ && $$NF == "FAIL" { failed++; if ($$4 != $(D30_FLUSH_CHANNEL)) other++ } \
	END { exit !(failed > 0 && !other) }' $(D30_FLUSH_CASES)/codec_enable_0/flush.log \
	|| { echo "FAIL  with test_mode stuck at 0 the flush failed, but not on the chains of channel $(D30_FLUSH_CHANNEL) alone"; exit 1; }
	@echo "pass  the flush fails on the chains of channel $(D30_FLUSH_CHANNEL) with test_mode stuck at 0, as it must"
	@grep -q -E '^mode +[0-9]+ .* FAIL$$' $(D30_FLUSH_CASES)/codec_enable_1/flush.log \
	|| { echo "FAIL  with test_mode stuck at 1 the flush failed, but not out of test mode"; exit 1; }
	@echo "pass  the flush fails out of test mode with test_mode stuck at 1, as it must"

# scan capture
# The derivative's capture run and its case, on the final netlists of both levels by their
# module names, in a folder of its own with a copy of the tree's model.
D30_CAPTURE = $(D30_LAYOUT_OUT)/scan_capture
d30_final_scan_capture: SHELL := /bin/bash
d30_final_scan_capture:
	@$(call d30_inputs,$(D30_FLUSH_INPUTS))
	@rm -rf $(D30_CAPTURE) && mkdir -p $(D30_CAPTURE)/src && cp -r $(D30_SRC)/model $(D30_CAPTURE)/src/
	@$(MAKE) --no-print-directory d30_scan_capture_run $(D30_SCAN_VARIABLES) SCAN_CAPTURE_RUN=$(D30_CAPTURE) \
	SCAN_MODEL="$(addprefix $(D30_CAPTURE)/src/,$(SCAN_MODEL))" \
	SCAN_TOP_NETLIST=$(D30_FINAL_TOP)/$(D30_TILE).v SCAN_BANK_NETLIST=$(D30_FINAL_BANK)/$(D30_BANK).v

# equivalence of the top
# The tree's own check, with the top by its module name and the partitions as black boxes by
# theirs, on the synthesized netlist and on the final layout's. It runs on the files in place,
# with no stage made again. The case changes a gate of the final netlist and must be found not
# equivalent.
D30_EQUIV = $(D30_LAYOUT_OUT)/equiv
d30_equiv_make = $(MAKE) --no-print-directory -C $(D30_SRC) DESIGN=l2_data_tile EQUIV_PREREQUISITES= \
	EQUIV_BOXES_l2_data_tile=$(D30_BANK) EQUIV_RTL_l2_data_tile='$$(RTL_l2_data_tile) rtl/bank/$(D30_BANK).sv' \
	EQUIV_ROOT=$$(realpath $(D30_EQUIV)) $(1)

d30_top_equiv: SHELL := /bin/bash
d30_top_equiv:
	@$(call d30_inputs,$(D30_WORK)/l2_data_tile/synth/$(D30_TILE).v $(D30_FINAL_TOP)/$(D30_TILE).odb $(D30_SRC)/rtl/bank/$(D30_BANK).sv)
	@rm -rf $(D30_EQUIV)/l2_data_tile && mkdir -p $(D30_EQUIV)
	@failed=0; for stage in synth final; do $(call d30_equiv_make,equiv EQUIV_STAGE=$$stage) || failed=1; done; \
	for stage in synth final; do summary=$(D30_EQUIV)/l2_data_tile/$$stage/summary.txt; \
	grep -q '^function: exit 0 .*Verdict: EQUIVALENT' $$summary 2>/dev/null \
	|| { echo "FAIL  no proof of $(D30_TILE) at $$stage in $$summary"; failed=1; }; done; \
	grep -h -o 'boxes, compared at their pins alone: [0-9]*' $(D30_EQUIV)/l2_data_tile/*/function.out | sort | uniq -c; \
	[ $$failed -eq 0 ] && echo "d30_top_equiv: pass, synthesized and final netlists of $(D30_TILE) equal to the RTL"

d30_top_equiv_case: SHELL := /bin/bash
d30_top_equiv_case:
	@$(call d30_inputs,$(D30_FINAL_TOP)/$(D30_TILE).odb)
	@rm -rf $(D30_EQUIV)/l2_data_tile/case && mkdir -p $(D30_EQUIV)
	@$(call d30_equiv_make,equiv_case EQUIV_STAGE=final)

# l2_clk at its pin
# The rise and the fall of pll_clk at the tile's l2_clk pin in full mode, one corner a session,
# give the high and low phases against the interface's 3.9 ns, with one derate on both edges and
# cross-derated (the early edge against the late one), and the input duty that each reading
# needs. The same sessions give each leg's insertion to its gate, and the sessions in safe mode
# that of the ref_clk leg to the pin.
D30_PHASE = $(D30_LAYOUT_OUT)/l2_clk_phase
D30_PHASE_PERIOD := 8.696
D30_PHASE_LIMIT := 3.9
D30_PHASE_SCRIPT = $(D30_SRC)/scripts/rate_mux_legs.tcl
D30_PHASE_2_1_1 := 3.977 ns and more with one derate, 3.724 ns cross-derated at slow, input duty 49.04 to 51.29%

# Every figure line of the sessions, with the extraction read and the period: $(call d30_phase_figures,FOLDER)
d30_phase_figures = missing=0; for corner in slow fast; do for mode in full safe; do log=$(1)/$${mode}_$$corner.log; \
	for line in "^parasitics $$corner .*\.spef$$" "^mode $$mode, core clock from " "^insertion $$corner pll_clk leg, " \
	"^insertion $$corner ref_clk leg, " "^gating hold $$corner " "^phase $$corner "; do \
	grep -q -E "$$line" $$log 2>/dev/null || { echo "FAIL  no line $$line in $$log"; missing=1; }; done; done; \
	grep -q "^mode full, core clock from pll_clk at $(D30_PHASE_PERIOD) ns" $(1)/full_$$corner.log 2>/dev/null \
	|| { echo "FAIL  $(1)/full_$$corner.log is not at $(D30_PHASE_PERIOD) ns"; missing=1; }; done; \
	[ $$missing -eq 0 ]

d30_l2_clk_phase: SHELL := /bin/bash
d30_l2_clk_phase:
	@$(call d30_inputs,$(D30_FINAL_TOP)/$(D30_TILE).odb $(D30_FINAL_VIEWS)/$(D30_BANK).lef $(D30_PHASE_SCRIPT))
	@start=$$(date +%s); out=$(D30_PHASE); failed=0; rm -rf $$out; mkdir -p $$out; \
	for corner in slow fast; do \
	if [ $$corner = slow ]; then spef=$(call d30_final_spef,slow); else spef=$(call d30_final_spef,fast); fi; \
	for mode in full safe; do mkdir -p $$out/$${mode}_$$corner; \
	( SESSION_CORNERS=$$corner $(D30_FINAL_SESSION) SDC=$(D30_FINAL_SDC)/$$mode.sdc MODE=$$mode SPEF=$$spef \
	STAGE_DIR=$$out/$${mode}_$$corner $(call layout,$(D30_PHASE_SCRIPT),$$out/$${mode}_$$corner.log) ) || failed=1; done; done; \
	cat $$out/full_slow.log $$out/full_fast.log > $$out/full.log 2>/dev/null; \
	cat $$out/safe_slow.log $$out/safe_fast.log > $$out/safe.log 2>/dev/null; \
	( $(call d30_phase_figures,$$out) ) || failed=1; \
	echo "parasitics:"; grep -h '^parasitics' $$out/full.log | sed 's/^/    /'; \
	echo "legs:"; grep -h -e '^insertion' -e '^gating hold' $$out/full.log $$out/safe.log | sort -u | sed 's/^/    /'; \
	echo "l2_clk arrivals, the fall less half a period:"; grep -h '^phase' $$out/full.log $$out/safe.log | sed 's/^/    /'; \
	echo "full mode, pll_clk at $(D30_PHASE_PERIOD) ns, one derate on both edges:"; \
	python3 scripts/clock_phases.py --period $(D30_PHASE_PERIOD) --limit $(D30_PHASE_LIMIT) $$out/full.log > $$out/phases.txt \
	|| failed=1; grep -v '^ocv bound' $$out/phases.txt | sed 's/^/    /'; \
	echo "full mode, pll_clk at $(D30_PHASE_PERIOD) ns, cross-derated:"; \
	python3 deriv30/cross_phases.py --period $(D30_PHASE_PERIOD) --limit $(D30_PHASE_LIMIT) $$out/full.log > $$out/cross.txt \
	|| failed=1; sed 's/^/    /' $$out/cross.txt; \
	echo "safe mode, ref_clk at 20 ns (record):"; python3 scripts/clock_phases.py --period 20.0 \
	--limit $(D30_PHASE_LIMIT) $$out/safe.log | grep -v '^ocv bound' | sed 's/^/    /'; \
	echo "release 2.1.1 at 8.0 ns: $(D30_PHASE_2_1_1)"; \
	echo "d30_l2_clk_phase $$(( $$(date +%s) - start )) s"; \
	if [ $$failed -eq 0 ]; then echo "d30_l2_clk_phase: pass"; else echo "d30_l2_clk_phase: FAIL"; exit 1; fi

# The same arrivals with pll_clk at 7.7 ns give phases under the limit with one derate, and at
# 8.0 ns, 2.1.1's period, cross-derated phases under it where one derate still passes. A run
# without the fast corner's phase must fail.
d30_l2_clk_phase_case: SHELL := /bin/bash
d30_l2_clk_phase_case:
	@out=$(D30_PHASE); case=$$out/case; [ -s $$out/full.log ] || { echo "FAIL  no $$out/full.log: run make d30_l2_clk_phase"; exit 1; }; \
	rm -rf $$case; mkdir -p $$case/cut; \
	if python3 scripts/clock_phases.py --period 7.7 --limit $(D30_PHASE_LIMIT) $$out/full.log > $$case/one_derate.txt; then \
	echo "FAIL  the phase check passed a pll_clk of 7.7 ns"; exit 1; fi; \
	grep -m1 -E '^FAIL  (slow|fast) (late|early): ' $$case/one_derate.txt | sed 's/^/    /' \
	|| { echo "FAIL  the phase check failed at 7.7 ns, but on no phase"; exit 1; }; echo "pass  the phases with one derate fail at 7.7 ns, as they must"; \
	python3 scripts/clock_phases.py --period 8.0 --limit $(D30_PHASE_LIMIT) $$out/full.log > $$case/one_derate_8.txt \
	|| { cat $$case/one_derate_8.txt; echo "FAIL  the phases with one derate fail at 8.0 ns, so the case shows nothing"; exit 1; }; \
	if python3 deriv30/cross_phases.py --period 8.0 --limit $(D30_PHASE_LIMIT) $$out/full.log > $$case/cross.txt; then \
	echo "FAIL  the cross-derated check passed a pll_clk of 8.0 ns"; exit 1; fi; \
	grep -m1 -E '^FAIL  (slow|fast) cross-derated: ' $$case/cross.txt | sed 's/^/    /' \
	|| { echo "FAIL  the cross-derated check failed at 8.0 ns, but on no phase"; exit 1; }; echo "pass  the cross-derated phases fail at 8.0 ns where one derate passes, as they must"; \
	cp $$out/*.log $$case/cut/; grep -v '^phase fast' $$out/full_fast.log > $$case/cut/full_fast.log; \
	if ( $(call d30_phase_figures,$$case/cut) ) > $$case/cut.txt 2>&1; then \
	echo "FAIL  the figure check passed a run without the fast phase"; exit 1; fi; \
	if python3 deriv30/cross_phases.py --period $(D30_PHASE_PERIOD) $$case/cut/full_slow.log $$case/cut/full_fast.log >> $$case/cut.txt; then \
	echo "FAIL  the cross-derated check passed a run without the fast phase"; exit 1; fi; \
	grep '^FAIL' $$case/cut.txt | sed 's/^/    /'; echo "pass  the checks fail without the fast phase, as they must"

# scan enable gate
# scan_en must reach only its test_mode gate, and the gate every chained scan flop of the top
# and every partition's scan_en pin. The case moves one ring node flop's enable to the port net
# and must fail on both counts.
D30_GATE_OUT = $(D30_LAYOUT_OUT)/scan_enable_gate
D30_GATE_SESSION = PREVIOUS=$(D30_FINAL_TOP)/$(D30_TILE).odb GATE=u_scan_enable_gate.u_cell

d30_scan_enable_gate: SHELL := /bin/bash
d30_scan_enable_gate:
	@$(call d30_inputs,$(D30_FINAL_TOP)/$(D30_TILE).odb)
	@mkdir -p $(D30_GATE_OUT)
	@( $(D30_GATE_SESSION) $(call layout_check,deriv30/scan_enable_gate.tcl) ) > $(D30_GATE_OUT)/check.log 2>&1; \
	status=$$?; grep -v -e '^\[INFO' -e '^\[WARNING' $(D30_GATE_OUT)/check.log; \
	[ $$status -eq 0 ] && grep -qx 'scan enable gate: pass' $(D30_GATE_OUT)/check.log

d30_scan_enable_gate_case: SHELL := /bin/bash
d30_scan_enable_gate_case:
	@$(call d30_inputs,$(D30_FINAL_TOP)/$(D30_TILE).odb)
	@mkdir -p $(D30_GATE_OUT)
	@if ( $(D30_GATE_SESSION) CASE=deriv30/scan_enable_gate_case.tcl $(call layout_check,deriv30/scan_enable_gate.tcl) ) \
	> $(D30_GATE_OUT)/case.log 2>&1; then echo "FAIL  the scan enable check passed a flop on the port net"; exit 1; fi
	@grep -q '^FAIL  scan_en reaches 2 pins' $(D30_GATE_OUT)/case.log \
	&& grep -q '^FAIL  [0-9]* of [0-9]* chained scan flops take the gated enable' $(D30_GATE_OUT)/case.log \
	|| { cat $(D30_GATE_OUT)/case.log; echo "FAIL  the scan enable check failed, but not on the moved flop"; exit 1; }
	@grep '^FAIL' $(D30_GATE_OUT)/case.log | sed 's/^/    /'
	@echo "the scan enable check failed on the flop moved to the port net, as it must"

# every check above with its case
D30_LAYOUT_STEPS = \
	"scan enable gate|$(MAKE) --no-print-directory d30_scan_enable_gate d30_scan_enable_gate_case" \
	"spare reach|$(MAKE) --no-print-directory d30_spare_reach d30_spare_reach_case" \
	"scan flush|$(MAKE) --no-print-directory d30_scan_flush d30_scan_flush_cases" \
	"scan capture|$(MAKE) --no-print-directory d30_final_scan_capture" \
	"top equivalence|$(MAKE) --no-print-directory d30_top_equiv d30_top_equiv_case" \
	"l2_clk phases|$(MAKE) --no-print-directory d30_l2_clk_phase d30_l2_clk_phase_case"

d30_layout_checks: SHELL := /bin/bash
d30_layout_checks: SIGNOFF_OUT = $(D30_LAYOUT_OUT)/steps
d30_layout_checks:
	@$(call signoff_steps,$(D30_LAYOUT_STEPS),)
