# Scan flush and capture simulations and the scan_en settle check, on the layouts of the top

.PHONY: scan_flush scan_flush_cases scan_settle scan_settle_case

# layout inputs: SCAN_STAGE=place (default), cts, grt, route or final
SCAN_STAGE ?= place
SCAN_RUN := build/scan_flush/$(SCAN_STAGE)
SCAN_TOP := build/l2_data_tile
SCAN_BANK := build/l2_bank
SCAN_TOP_DB_place := $(SCAN_TOP)/place/placed.odb
SCAN_TOP_DB_cts := $(SCAN_TOP)/cts/cts.odb
SCAN_TOP_DB_grt := $(SCAN_TOP)/grt/grt.odb
SCAN_TOP_DB_route := $(SCAN_TOP)/route/route.odb
SCAN_TOP_DB_final := $(SCAN_TOP)/final/l2_data_tile.odb
SCAN_TOP_NETLIST_final := $(SCAN_TOP)/final/l2_data_tile.v
SCAN_TOP_SPEF_final := $(SCAN_TOP)/final/l2_data_tile.spef
SCAN_TOP_DB ?= $(SCAN_TOP_DB_$(SCAN_STAGE))
SCAN_TOP_NETLIST ?= $(SCAN_TOP_NETLIST_$(SCAN_STAGE))
SCAN_TOP_SPEF ?= $(SCAN_TOP_SPEF_$(SCAN_STAGE))
SCAN_TOP_CHAINS ?= $(SCAN_TOP)/place/chains.txt
SCAN_BANK_CHAINS ?= $(SCAN_BANK)/place/chains.txt
SCAN_BANK_NETLIST ?= $(SCAN_BANK)/final/l2_bank.v
SCAN_BANK_DB ?= $(SCAN_BANK)/final/l2_bank.odb
SCAN_BANK_SPEF ?= $(SCAN_BANK)/final/l2_bank.spef
SCAN_BANK_LIB ?= $(SCAN_BANK)/views/l2_bank_slow.lib
SCAN_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v

# Copies of the inputs, so that a stage rerun by the flow meanwhile cannot mix two layouts. A
# chain list newer than its database means the stage is being rerun, and the run stops.
scan_snapshot = mkdir -p $(SCAN_RUN) \
	&& for file in $(SCAN_TOP_DB) $(SCAN_TOP_CHAINS) $(SCAN_BANK_CHAINS) $(SCAN_BANK_NETLIST); do \
	test -r $$file || { echo "cannot read $$file"; exit 1; }; done \
	&& if [ $(SCAN_TOP_CHAINS) -nt $(SCAN_TOP_DB) ]; then echo "$(SCAN_TOP_CHAINS) is newer than $(SCAN_TOP_DB)"; exit 1; fi \
	&& if [ $(SCAN_BANK_CHAINS) -nt $(SCAN_BANK_NETLIST) ]; then echo "$(SCAN_BANK_CHAINS) is newer than $(SCAN_BANK_NETLIST)"; exit 1; fi \
	&& cp $(SCAN_TOP_DB) $(SCAN_RUN)/top.odb && cp $(SCAN_TOP_CHAINS) $(SCAN_RUN)/top_chains.txt \
	&& cp $(SCAN_BANK_CHAINS) $(SCAN_RUN)/bank_chains.txt && cp $(SCAN_BANK_NETLIST) $(SCAN_RUN)/bank.v

# chain lengths include: $(call scan_lengths,BANK_CHAINS,TOP_CHAINS,DIR)
scan_lengths = mkdir -p $(3) && python3 scripts/scan_flush/chain_lengths.py --bank $(1) --top $(2) \
	--output $(3)/chain_lengths.svh

# file list of the netlists: $(call scan_files,BANK_NETLIST,TOP_NETLIST,FILE_LIST)
scan_files = printf '%s\n' $(SCAN_CELLS) $(1) $(2) scripts/scan_flush/tb_scan_flush.sv > $(3)

# netlist from X with the cells' paths and checks off: $(call simulate_flush,INCLUDE_DIR,FILE_LIST,LOG)
simulate_flush = $(SIMULATOR_TOOL) sim -nospecify -DFUNCTIONAL -I$(1) -f $(2) --top tb_scan_flush \
	--seed 1 --threads $(THREADS) $(SIM_ARGS) > $(3) 2>&1

# Flush of all 64 chains through the codec, each chain's length seen at scan_out, and scan_out
# held low in windows out of test mode.
scan_flush: SHELL := /bin/bash
scan_flush:
	@$(scan_snapshot)
	@if [ -n "$(SCAN_TOP_NETLIST)" ] && [ -r "$(SCAN_TOP_NETLIST)" ]; then cp $(SCAN_TOP_NETLIST) $(SCAN_RUN)/top.v; \
	else DB=$(SCAN_RUN)/top.odb NETLIST=$(SCAN_RUN)/top.v $(call layout,scripts/scan_flush/write_netlist.tcl,$(SCAN_RUN)/netlist.log); fi
	@$(call scan_lengths,$(SCAN_RUN)/bank_chains.txt,$(SCAN_RUN)/top_chains.txt,$(SCAN_RUN))
	@$(call scan_files,$(SCAN_RUN)/bank.v,$(SCAN_RUN)/top.v,$(SCAN_RUN)/files.f)
	@start=$$(date +%s); $(call simulate_flush,$(SCAN_RUN),$(SCAN_RUN)/files.f,$(SCAN_RUN)/flush.log) \
	|| { tail -20 $(SCAN_RUN)/flush.log; exit 1; }; \
	echo "scan flush $$(( $$(date +%s) - start )) s" > $(SCAN_RUN)/runtime.txt
	@grep -e '^group' -e '^mode' -e '^scan flush:' $(SCAN_RUN)/flush.log
	@grep -q 'SCAN FLUSH PASS' $(SCAN_RUN)/flush.log
	@echo "scan_flush: $(SCAN_STAGE) layout of the top, log $(SCAN_RUN)/flush.log"

# The flush must fail on a chain list with partition chain 5 one flop short, on a top netlist
# with the scan inputs of two flops on chains 56 and 57 swapped, and on two top netlists whose
# output gate of scan_out[3] sees test_mode stuck: at 0 the chains of channel 3 must fail, and
# at 1 the windows out of test mode must.
SCAN_CASES := $(SCAN_RUN)/cases
SCAN_CODEC_CHANNEL := 3
scan_flush_cases: SHELL := /bin/bash
scan_flush_cases: scan_flush
	@mkdir -p $(SCAN_CASES)/short_chain $(SCAN_CASES)/swapped_links
	@awk -f tests/cases/scan_flush/short_chain.awk $(SCAN_RUN)/bank_chains.txt > $(SCAN_CASES)/short_chain/bank_chains.txt
	@$(call scan_lengths,$(SCAN_CASES)/short_chain/bank_chains.txt,$(SCAN_RUN)/top_chains.txt,$(SCAN_CASES)/short_chain)
	@if $(call simulate_flush,$(SCAN_CASES)/short_chain,$(SCAN_RUN)/files.f,$(SCAN_CASES)/short_chain/flush.log); then \
	echo "scan_flush passed a chain list with chain 5 one flop short"; exit 1; fi
	@grep -q 'SCAN FLUSH FAIL' $(SCAN_CASES)/short_chain/flush.log
	@grep -e 'FAIL$$' -e '^group' $(SCAN_CASES)/short_chain/flush.log
	@echo "scan_flush failed on the short chain list, as it must"
	@python3 tests/cases/scan_flush/swap_links.py --netlist $(SCAN_RUN)/top.v --chains $(SCAN_RUN)/top_chains.txt \
	--first 56:10 --second 57:40 --output $(SCAN_CASES)/swapped_links/top.v
	@$(call scan_files,$(SCAN_RUN)/bank.v,$(SCAN_CASES)/swapped_links/top.v,$(SCAN_CASES)/swapped_links/files.f)
	@if $(call simulate_flush,$(SCAN_RUN),$(SCAN_CASES)/swapped_links/files.f,$(SCAN_CASES)/swapped_links/flush.log); then \
	echo "scan_flush passed a netlist with two scan links swapped"; exit 1; fi
	@grep -q 'SCAN FLUSH FAIL' $(SCAN_CASES)/swapped_links/flush.log
	@grep -e 'FAIL$$' -e '^group' $(SCAN_CASES)/swapped_links/flush.log
	@echo "scan_flush failed on the swapped links, as it must"
	@for level in 0 1; do \
	folder=$(SCAN_CASES)/codec_enable_$$level; mkdir -p $$folder; \
	python3 tests/cases/scan_flush/tie_codec_enable.py --netlist $(SCAN_RUN)/top.v --channel $(SCAN_CODEC_CHANNEL) \
	--level $$level --output $$folder/top.v || exit 1; \
	$(call scan_files,$(SCAN_RUN)/bank.v,$$folder/top.v,$$folder/files.f); \
	if $(call simulate_flush,$(SCAN_RUN),$$folder/files.f,$$folder/flush.log); then \
	echo "scan_flush passed a netlist with test_mode stuck at $$level on the scan_out[$(SCAN_CODEC_CHANNEL)] gate"; exit 1; fi; \
	grep -q 'SCAN FLUSH FAIL' $$folder/flush.log || { tail -5 $$folder/flush.log; echo "scan_flush did not finish"; exit 1; }; \
	grep -e 'FAIL$$' -e '^mode check:' -e '^scan flush:' $$folder/flush.log; done
	@awk '$$1 ~ /^[0-9]+$$/ && $$NF == "FAIL" { failed++; if ($$4 != $(SCAN_CODEC_CHANNEL)) other++ } \
	END { exit !(failed > 0 && !other) }' $(SCAN_CASES)/codec_enable_0/flush.log \
	|| { echo "scan_flush failed on test_mode stuck at 0, but not on the chains of channel $(SCAN_CODEC_CHANNEL) alone"; exit 1; }
	@echo "scan_flush failed on the chains of channel $(SCAN_CODEC_CHANNEL) with test_mode stuck at 0, as it must"
	@grep -q -E '^mode +[0-9]+ .* FAIL$$' $(SCAN_CASES)/codec_enable_1/flush.log \
	|| { echo "scan_flush failed on test_mode stuck at 1, but not out of test mode"; exit 1; }
	@echo "scan_flush failed out of test mode with test_mode stuck at 1, as it must"

# scan_en at slow to the farthest SCE pin, top then partition, against 16 pll_clk cycles of
# settle wait (SETTLE_CYCLES sets another CAPTURE[15:8])
scan_enable_run = ( DB=$(SCAN_RUN)/top.odb SPEF=$(SCAN_TOP_SPEF) LEVEL=top BANK_LIB=$(SCAN_BANK_LIB) \
	RESULT=$(1)/enable_top.txt CASE=$(2) $(call layout_check,scripts/scan_enable_delay.tcl) ) \
	&& ( DB=$(SCAN_BANK_DB) SPEF=$(SCAN_BANK_SPEF) LEVEL=partition TOP_RESULT=$(1)/enable_top.txt \
	RESULT=$(1)/enable.txt $(call layout_check,scripts/scan_enable_delay.tcl) )
scan_settle: SHELL := /bin/bash
scan_settle:
	@$(scan_snapshot)
	@$(call scan_enable_run,$(SCAN_RUN),)
	@echo "scan_settle: $(SCAN_STAGE) layout of the top, result $(SCAN_RUN)/enable.txt"

# The check must fail with 100 pF on the top's wire into u_bank2/scan_en.
scan_settle_case: SHELL := /bin/bash
scan_settle_case:
	@$(scan_snapshot) && mkdir -p $(SCAN_CASES)/loaded_bank_enable
	@if ( $(call scan_enable_run,$(SCAN_CASES)/loaded_bank_enable,tests/cases/scan_flush/loaded_bank_enable.tcl) ) \
	> $(SCAN_CASES)/loaded_bank_enable/settle.log 2>&1; then cat $(SCAN_CASES)/loaded_bank_enable/settle.log; \
	echo "scan_settle passed a loaded partition enable"; exit 1; fi
	@grep -e '^FAIL' $(SCAN_CASES)/loaded_bank_enable/settle.log
	@echo "scan_settle failed on the loaded partition enable, as it must"

# Load, at-speed capture and unload on the top's netlist with the partition's, CAPTURE written
# through the ring first. The inputs follow SCAN_STAGE as for the flush, and SCAN_TOP_NETLIST,
# SCAN_BANK_NETLIST, SCAN_TOP_CHAINS and SCAN_BANK_CHAINS can point elsewhere.
# SCAN_CAPTURE_RESETS=0 leaves out the ring resets in test mode.
.PHONY: scan_capture scan_capture_case
SCAN_CAPTURE_RUN := build/scan_capture/$(SCAN_STAGE)
SCAN_CAPTURE_RESETS ?= 1
SCAN_CAPTURE_ARGS := $(if $(filter 0,$(SCAN_CAPTURE_RESETS)),+no_ring_reset)
SCAN_CAPTURE_LOG := $(SCAN_CAPTURE_RUN)/capture$(if $(filter 0,$(SCAN_CAPTURE_RESETS)),_no_ring_reset).log
SCAN_MODEL := model/l2_tile_spec_pkg.sv model/l2_ecc_pkg.sv model/l2_bank_model_pkg.sv model/l2_tile_model_pkg.sv

# Copies of the inputs, and the chain lengths. A stage without a netlist file has one written
# from its database. A chain list newer than its netlist or database stops the run, but only
# where the flow's own stage files are read, because copies made elsewhere carry the time of
# the copy.
SCAN_FROM_STAGE := $(if $(filter-out file undefined,$(foreach variable,SCAN_TOP_NETLIST SCAN_TOP_DB \
	SCAN_TOP_CHAINS SCAN_BANK_NETLIST SCAN_BANK_CHAINS,$(origin $(variable)))),no,yes)
scan_capture_snapshot = mkdir -p $(SCAN_CAPTURE_RUN) \
	&& for file in $(SCAN_TOP_CHAINS) $(SCAN_BANK_CHAINS) $(SCAN_BANK_NETLIST); do \
	test -r $$file || { echo "cannot read $$file"; exit 1; }; done \
	&& if [ $(SCAN_FROM_STAGE) = yes ] && [ $(SCAN_BANK_CHAINS) -nt $(SCAN_BANK_NETLIST) ]; then \
	echo "$(SCAN_BANK_CHAINS) is newer than $(SCAN_BANK_NETLIST)"; exit 1; fi \
	&& if [ -n "$(SCAN_TOP_NETLIST)" ]; then \
	test -r $(SCAN_TOP_NETLIST) || { echo "cannot read $(SCAN_TOP_NETLIST)"; exit 1; }; \
	if [ $(SCAN_FROM_STAGE) = yes ] && [ $(SCAN_TOP_CHAINS) -nt $(SCAN_TOP_NETLIST) ]; then \
	echo "$(SCAN_TOP_CHAINS) is newer than $(SCAN_TOP_NETLIST)"; exit 1; fi; \
	cp $(SCAN_TOP_NETLIST) $(SCAN_CAPTURE_RUN)/top.v; \
	else test -r "$(SCAN_TOP_DB)" || { echo "no netlist and no database for stage $(SCAN_STAGE)"; exit 1; }; \
	if [ $(SCAN_FROM_STAGE) = yes ] && [ $(SCAN_TOP_CHAINS) -nt $(SCAN_TOP_DB) ]; then \
	echo "$(SCAN_TOP_CHAINS) is newer than $(SCAN_TOP_DB)"; exit 1; fi; \
	cp $(SCAN_TOP_DB) $(SCAN_CAPTURE_RUN)/top.odb \
	&& DB=$(SCAN_CAPTURE_RUN)/top.odb NETLIST=$(SCAN_CAPTURE_RUN)/top.v \
	$(call layout,scripts/scan_flush/write_netlist.tcl,$(SCAN_CAPTURE_RUN)/netlist.log); fi \
	&& cp $(SCAN_TOP_CHAINS) $(SCAN_CAPTURE_RUN)/top_chains.txt && cp $(SCAN_BANK_CHAINS) $(SCAN_CAPTURE_RUN)/bank_chains.txt \
	&& cp $(SCAN_BANK_NETLIST) $(SCAN_CAPTURE_RUN)/bank.v \
	&& $(call scan_lengths,$(SCAN_CAPTURE_RUN)/bank_chains.txt,$(SCAN_CAPTURE_RUN)/top_chains.txt,$(SCAN_CAPTURE_RUN))

# file list: $(call scan_capture_files,BANK_NETLIST,TOP_NETLIST,FILE_LIST)
scan_capture_files = printf '%s\n' $(SCAN_CELLS) $(SCAN_MODEL) $(1) $(2) scripts/scan_capture/tb_scan_capture.sv > $(3)

# $(call simulate_capture,INCLUDE_DIR,FILE_LIST,LOG,PLUSARGS)
simulate_capture = $(SIMULATOR_TOOL) sim -nospecify -DFUNCTIONAL -I$(1) -f $(2) --top tb_scan_capture \
	--seed 1 --threads $(THREADS) $(4) $(SIM_ARGS) > $(3) 2>&1

scan_capture: SHELL := /bin/bash
scan_capture:
	@$(scan_capture_snapshot)
	@$(call scan_capture_files,$(SCAN_CAPTURE_RUN)/bank.v,$(SCAN_CAPTURE_RUN)/top.v,$(SCAN_CAPTURE_RUN)/files.f)
	@start=$$(date +%s); $(call simulate_capture,$(SCAN_CAPTURE_RUN),$(SCAN_CAPTURE_RUN)/files.f,$(SCAN_CAPTURE_LOG),$(SCAN_CAPTURE_ARGS)); \
	status=$$?; echo "scan capture $$(( $$(date +%s) - start )) s" > $(SCAN_CAPTURE_LOG:.log=_runtime.txt); \
	if grep -q '^SCAN CAPTURE' $(SCAN_CAPTURE_LOG); then sed -n '/^capture  session/,/^SCAN CAPTURE/p' $(SCAN_CAPTURE_LOG); \
	else tail -20 $(SCAN_CAPTURE_LOG); fi; \
	grep -q '^SCAN CAPTURE PASS' $(SCAN_CAPTURE_LOG) && [ $$status -eq 0 ] \
	|| { echo "scan_capture failed, log $(SCAN_CAPTURE_LOG)"; exit 1; }
	@echo "scan_capture: $(SCAN_STAGE) netlist of the top, log $(SCAN_CAPTURE_LOG)"

# The run must fail on a copy of the top whose CAPTURE registers lose their test-mode reset
# hold (u_test_hold with B tied low), and fail with bursts at the reset default.
SCAN_CAPTURE_CASE := $(SCAN_CAPTURE_RUN)/cases/no_test_hold
scan_capture_case: SHELL := /bin/bash
scan_capture_case:
	@$(scan_capture_snapshot)
	@mkdir -p $(SCAN_CAPTURE_CASE)
	@python3 tests/cases/scan_capture/drop_test_hold.py --netlist $(SCAN_CAPTURE_RUN)/top.v --output $(SCAN_CAPTURE_CASE)/top.v
	@$(call scan_capture_files,$(SCAN_CAPTURE_RUN)/bank.v,$(SCAN_CAPTURE_CASE)/top.v,$(SCAN_CAPTURE_CASE)/files.f)
	@if $(call simulate_capture,$(SCAN_CAPTURE_RUN),$(SCAN_CAPTURE_CASE)/files.f,$(SCAN_CAPTURE_CASE)/capture.log,); then \
	echo "scan_capture passed a top without the test-mode hold on CAPTURE"; exit 1; fi
	@grep -q '^SCAN CAPTURE FAIL' $(SCAN_CAPTURE_CASE)/capture.log \
	|| { tail -5 $(SCAN_CAPTURE_CASE)/capture.log; echo "scan_capture did not finish on the case"; exit 1; }
	@grep -q -E ' [1-9][0-9]* bursts at the reset default' $(SCAN_CAPTURE_CASE)/capture.log \
	|| { echo "scan_capture failed on the case, but with no burst at the reset default"; exit 1; }
	@grep -e '^scan capture:' $(SCAN_CAPTURE_CASE)/capture.log
	@echo "scan_capture failed on the top without the test-mode hold, as it must"
