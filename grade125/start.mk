# Start record of the 125 MHz grade: the routed 1.2 layouts timed with the grade's constraints

.PHONY: g125_start g125_start_sessions g125_start_case g125_start_power

G125_START := $(G125)/start
G125_CONSTRAINTS := $(G125_SRC)/constraints
G125_START_MODES := full safe shift
G125_START_CORNERS := slow fast
G125_START_LEVELS := l2_bank l2_data_tile flat
extraction_slow := slow_1p08V_125C
extraction_fast := fast_1p32V_m40C

# the 1.2 partition and top with sign-off's extraction of each
G125_START_DB_l2_bank := build/eco/l2_bank/layout/l2_bank.odb
G125_START_DB_l2_data_tile := build/eco2/l2_data_tile/layout/l2_data_tile.odb
G125_START_PARASITICS_l2_bank := build/signoff/l2_bank_eco/parasitics
G125_START_PARASITICS_l2_data_tile := build/signoff/l2_data_tile_eco2/parasitics
G125_START_BANK := BANK_LEF=build/eco/l2_bank/views/l2_bank.lef BANK_LIB=build/eco/l2_bank/views/l2_bank_slow.lib

G125_START_SESSIONS := $(foreach level,$(G125_START_LEVELS),$(foreach mode,$(G125_START_MODES),\
	$(foreach corner,$(G125_START_CORNERS),g125_session.$(level).$(mode).$(corner))))

# Two sessions run at a time, each on 4 threads.
# The copy's constraints are read as they stand, so this target never remakes the copy.
g125_start: SHELL := /bin/bash
g125_start:
	@for mode in $(G125_START_MODES); do for level in l2_bank l2_data_tile; do \
	[ -s $(G125_CONSTRAINTS)/$$level/$$mode.sdc ] || { echo "FAIL  no $(G125_CONSTRAINTS)/$$level/$$mode.sdc"; exit 1; }; done; done
	@mkdir -p $(G125_START)
	@start=$$(date +%s); $(MAKE) --no-print-directory -j 2 g125_start_sessions; \
	echo "sessions took $$(( $$(date +%s) - start )) s"
	@python3 scripts/endpoint_classes.py $(G125_START) > $(G125_START)/classes.txt \
	|| { cat $(G125_START)/classes.txt; exit 1; }; cat $(G125_START)/classes.txt
	@python3 scripts/endpoint_classes.py --sram $(G125_START)/l2_bank/full_slow/sram_read.rpt \
	> $(G125_START)/sram_read.txt || { cat $(G125_START)/sram_read.txt; exit 1; }; cat $(G125_START)/sram_read.txt

g125_start_sessions: $(G125_START_SESSIONS)

g125_session.%: SHELL := /bin/bash
g125_session.%:
	@level=$(word 1,$(subst ., ,$*)); mode=$(word 2,$(subst ., ,$*)); corner=$(word 3,$(subst ., ,$*)); \
	out=$(G125_START)/$$level/$${mode}_$$corner; rm -rf $$out; mkdir -p $$out; \
	if [ $$corner = slow ]; then extraction=$(extraction_slow); else extraction=$(extraction_fast); fi; \
	if [ $$level = flat ]; then \
	( MODE=$$mode CORNER=$$corner TOP_OUT=build/signoff/l2_data_tile_eco2 BANK_OUT=build/signoff/l2_bank_eco \
	CONSTRAINTS_DIR=$(G125_CONSTRAINTS) FLAT_REPORTS=$$out $(call layout_check,scripts/flat_timing.tcl) ) > $$out/flat.log; \
	status=$$?; [ $$status -le 1 ] && grep -q "^[a-zA-Z]*  hold $$mode $$corner:" $$out/flat.log && [ -s $$out/counts.txt ] \
	|| { tail -20 $$out/flat.log; echo "FAIL  flat $$mode $$corner did not run to its end"; exit 1; }; \
	grep -e '^pass' -e '^FAIL' $$out/flat.log | grep -e ' setup ' -e ' hold ' | sed "s/^/flat: /"; \
	else \
	STAGE_DIR=$$out DESIGN=$$level CORNER=$$corner SDC=$(G125_CONSTRAINTS)/$$level/$$mode.sdc \
	PREVIOUS=$(G125_START_DB_$(word 1,$(subst ., ,$*))) \
	SPEF=$(G125_START_PARASITICS_$(word 1,$(subst ., ,$*)))/$$extraction.spef $(G125_START_BANK) \
	$(call layout,grade125/start/level_timing.tcl,$$out/timing.log) || exit 1; \
	sed "s/^/$$level $$mode: /" $$out/counts.txt; fi

# The table must fail on a report line it cannot read and on an endpoint of no class, each made
# from a copy of the partition's full-mode session at slow.
g125_start_case: SHELL := /bin/bash
g125_start_case:
	@session=$(G125_START)/l2_bank/full_slow; [ -s $$session/setup.rpt ] || { echo "FAIL  no $$session: run make g125_start"; exit 1; }; \
	for case in garbled_line unknown_endpoint; do copy=$(G125_START)/cases/$$case; rm -rf $$copy; \
	mkdir -p $$copy/l2_bank && cp -r $$session $$copy/l2_bank/; done; \
	sed -i '0,/slack (VIOLATED)/s//slack (VIOLATED, see below)/' $(G125_START)/cases/garbled_line/l2_bank/full_slow/setup.rpt; \
	sed -i '0,/^Startpoint: rsp_data\[26\]\$$_DFF_P_/s//Startpoint: spare_flop$$_DFF_P_/; 0,/^Endpoint: rsp_data\[26\] (output port/s//Endpoint: spare_out (output port/' \
	$(G125_START)/cases/unknown_endpoint/l2_bank/full_slow/setup.rpt; \
	failed=0; for case in garbled_line=understood unknown_endpoint=spare_flop; do name=$${case%%=*}; mark=$${case#*=}; \
	if python3 scripts/endpoint_classes.py $(G125_START)/cases/$$name > $(G125_START)/cases/$$name.log; then \
	echo "endpoint_classes passed the $$name case"; failed=1; \
	elif grep -q "$$mark" $(G125_START)/cases/$$name.log; then grep -m1 -A1 FAIL $(G125_START)/cases/$$name.log; \
	echo "endpoint_classes failed on the $$name case, as it must"; \
	else cat $(G125_START)/cases/$$name.log; echo "endpoint_classes failed on the $$name case for another reason"; failed=1; fi; done; \
	exit $$failed
