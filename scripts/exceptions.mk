# Endpoints under each timing exception, both levels in every mode, on the final layouts

.PHONY: exception_endpoints exception_endpoints_case

EXCEPTIONS_OUT ?= build/exception_endpoints
EXCEPTIONS_MODES := full safe shift
EXCEPTIONS_TILE_DB ?= build/l2_data_tile/final/l2_data_tile.odb
EXCEPTIONS_TILE_SPEF ?= build/l2_data_tile/final/l2_data_tile.spef
EXCEPTIONS_BANK_LIB ?= build/l2_bank/views/l2_bank_slow.lib
EXCEPTIONS_BANK_DB ?= build/l2_bank/final/l2_bank.odb
EXCEPTIONS_BANK_SPEF ?= build/l2_bank/final/l2_bank.spef
EXCEPTIONS_LAYOUTS := $(EXCEPTIONS_TILE_DB) $(EXCEPTIONS_TILE_SPEF) $(EXCEPTIONS_BANK_LIB) \
	$(EXCEPTIONS_BANK_DB) $(EXCEPTIONS_BANK_SPEF)
EXCEPTIONS_CASE := tests/cases/exception_endpoints/same_clock_false_path.sdc

# one level in one mode: $(call exception_run,LEVEL,MODE,OUT,CASE)
exception_run = if [ $(1) = tile ]; then inputs="DB=$(EXCEPTIONS_TILE_DB) SPEF=$(EXCEPTIONS_TILE_SPEF) \
	BANK_LIB=$(EXCEPTIONS_BANK_LIB)"; else inputs="DB=$(EXCEPTIONS_BANK_DB) SPEF=$(EXCEPTIONS_BANK_SPEF)"; fi; \
	mkdir -p $(3) && ( env $$inputs LEVEL=$(1) MODE=$(2) OUT=$(3) CASE=$(4) \
	$(call layout_check,scripts/exception_endpoints.tcl) ) > $(3)/run.log 2>&1

# The layouts are summed before and after, since a stage rerun meanwhile would mix two layouts
# in one table. Endpoints that a case value hides within one clock, and that no mode times,
# are listed after the runs.
exception_endpoints: SHELL := /bin/bash
exception_endpoints:
	@mkdir -p $(EXCEPTIONS_OUT)
	@sha256sum $(EXCEPTIONS_LAYOUTS) > $(EXCEPTIONS_OUT)/layouts.sha256
	@failed=0; for level in tile partition; do for mode in $(EXCEPTIONS_MODES); do \
	out=$(EXCEPTIONS_OUT)/$$level/$$mode; \
	$(call exception_run,$$level,$$mode,$$out,) || failed=1; \
	grep -e '^FAIL' $$out/run.log; \
	grep -e '^tile ' -e '^partition ' $$out/run.log || { tail -5 $$out/run.log; failed=1; }; \
	done; \
	cat $(EXCEPTIONS_OUT)/$$level/*/timed.txt | sort -u > $(EXCEPTIONS_OUT)/$$level/timed_any_mode.txt; \
	for mode in $(EXCEPTIONS_MODES); do \
	awk -F'\t' -v level=$$level -v mode=$$mode 'FNR == NR { timed[$$0] = 1; next } \
	!(($$2 "\t" $$5) in timed) { print "note  " level " " mode " " $$1 ": " $$2 " " $$3 " to " $$4 \
	" at " $$5 " is hidden by a case value and timed in no mode" }' \
	$(EXCEPTIONS_OUT)/$$level/timed_any_mode.txt $(EXCEPTIONS_OUT)/$$level/$$mode/case_hidden.txt; \
	done; done; \
	sha256sum --check --quiet $(EXCEPTIONS_OUT)/layouts.sha256 || { echo "FAIL  the layouts changed during the run"; failed=1; }; \
	( $(call exception_tables,$(EXCEPTIONS_OUT)) ) > $(EXCEPTIONS_OUT)/tables.rst; \
	echo "exception_endpoints: tables in $(EXCEPTIONS_OUT)/tables.rst, reports in $(EXCEPTIONS_OUT)/LEVEL/MODE/exceptions.txt"; \
	exit $$failed

# Tables for the document: the counts, then each level and mode.
exception_tables = echo "=========== ======== ================= ======================== ======================="; \
	echo "level       mode     timed endpoints   under a path exception   summed over the lines"; \
	echo "=========== ======== ================= ======================== ======================="; \
	for level in tile partition; do for mode in $(EXCEPTIONS_MODES); do \
	awk -v level=$$level -v mode=$$mode '$$1 == level && $$2 == mode ":" { \
	printf "%-11s %-8s %-17s %-24s %s\n", level, mode, $$5, $$3, $$12 }' $(1)/$$level/$$mode/run.log; done; done; \
	echo "=========== ======== ================= ======================== ======================="; \
	for level in tile partition; do for mode in $(EXCEPTIONS_MODES); do \
	title="$$( [ $$level = tile ] && echo Tile || echo Partition ), $$mode mode"; \
	printf '\n%s\n%s\n\n' "$$title" "$$(printf '%*s' $${\#title} '' | tr ' ' '~')"; \
	cat $(1)/$$level/$$mode/table.rst; done; done

# The tile's full mode with an unproven false path inside pll_clk_core added, which must fail
# on that line.
exception_endpoints_case: SHELL := /bin/bash
exception_endpoints_case:
	@out=$(EXCEPTIONS_OUT)/case; \
	if $(call exception_run,tile,full,$$out,$(EXCEPTIONS_CASE)); then \
	grep -e '^case:' -e '^FAIL' $$out/run.log; echo "exception_endpoints passed an unproven false path inside one clock"; exit 1; fi; \
	grep -e '^FAIL' $$out/run.log; \
	grep -q -e '^FAIL  $(notdir $(EXCEPTIONS_CASE)):[0-9]*: set_false_path hides paths within one clock' $$out/run.log \
	|| { echo "exception_endpoints failed, but not on the case's false path (log $$out/run.log)"; exit 1; }; \
	echo "exception_endpoints failed on the unproven false path inside one clock, as it must"
