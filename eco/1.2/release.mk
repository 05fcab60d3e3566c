# Release 1.2 sign-off: 1.0.1's layouts built, 1.1's ECOs run on them and the partition's signed
# off, then the top's second ECO on 1.1's changed top, its sign-off, and the project's checks on
# the 1.2 layouts and sources.
ECO2_SIGNOFF_STEPS := \
	"partition layout|$(MAKE) --no-print-directory DESIGN=l2_bank all" \
	"partition extraction|signoff run signoff/l2_bank.toml --only slack -j 8 --out build/signoff/l2_bank" \
	"partition ECO|$(MAKE) --no-print-directory eco_source eco_synth eco_bank eco_bank_views lef_pins_case" \
	"partition ECO sign-off|signoff run signoff/l2_bank_eco.toml -j 8 $(SIGNOFF_ARGS)" \
	"tile layout|$(MAKE) --no-print-directory DESIGN=l2_data_tile all" \
	"tile extraction|signoff run signoff/l2_data_tile.toml --only slack -j 8 --out build/signoff/l2_data_tile" \
	"tile ECO of 1.1|$(MAKE) --no-print-directory eco_tile eco_equiv eco_equiv_case" \
	"tile ECO of 1.1 extraction|signoff run signoff/l2_data_tile_eco.toml --only slack -j 8 --out build/signoff/l2_data_tile_eco" \
	"tile ECO of 1.2|$(MAKE) --no-print-directory eco2_source eco2_synth eco2_tile eco2_equiv eco2_equiv_case eco2_wire_changes eco2_wire_changes_case" \
	"tile ECO of 1.2 sign-off|signoff run signoff/l2_data_tile_eco2.toml -j 8 $(SIGNOFF_ARGS)" \
	"partition clock tree|$(MAKE) --no-print-directory eco_clock_checks" \
	"partition views by mode|$(MAKE) --no-print-directory eco_view_arcs" \
	"tile checks|$(MAKE) --no-print-directory eco2_tile_checks" \
	"tile check cases|$(MAKE) --no-print-directory eco2_tile_check_cases" \
	"scan flush|$(MAKE) --no-print-directory eco2_scan_flush" \
	"scan capture|$(MAKE) --no-print-directory eco2_scan_capture" \
	"rate mux restarts|$(MAKE) --no-print-directory eco2_rate_restart rate_restart_case allow_assertion_case" \
	"pll_clk stopped in a switch|$(MAKE) --no-print-directory eco2_rate_switch_stop eco2_rate_switch_stop_case eco2_clear_cases" \
	"random starts|$(MAKE) --no-print-directory eco2_restart_sweep eco2_restart_sweep_case" \
	"switch stops at the ports|$(MAKE) --no-print-directory eco2_switch_stop_netlist" \
	"error row|$(MAKE) --no-print-directory eco2_error_row eco2_error_row_case" \
	"four-state reset|$(MAKE) --no-print-directory eco2_reset_x" \
	"timing exceptions|$(MAKE) --no-print-directory eco2_exception_endpoints" \
	"rate mux window|$(MAKE) --no-print-directory eco2_rate_mux_window" \
	"hand-off views|$(MAKE) --no-print-directory eco2_handoff"

# The project's checks on the 1.2 layouts: the partition of 1.1 and the top changed again
ECO2_TILE_VARIABLES = TOP_OUT=build/signoff/l2_data_tile_eco2 BANK_OUT=build/signoff/l2_bank_eco \
	TILE_DEF=$(ECO2_TILE)/l2_data_tile.def BANK_DEF=build/eco/l2_bank/layout/l2_bank.def \
	BANK_LEF=build/eco/l2_bank/views/l2_bank.lef CONSTRAINTS_DIR=$(ECO2_CONSTRAINTS)
ECO2_SCAN_VARIABLES = SCAN_STAGE=eco2 SCAN_TOP_DB=$(ECO2_TILE)/l2_data_tile.odb \
	SCAN_TOP_NETLIST=$(ECO2_TILE)/l2_data_tile.v SCAN_TOP_SPEF=$(ECO2_TILE)/l2_data_tile.spef \
	SCAN_BANK_CHAINS=build/eco/l2_bank/layout/chains.txt SCAN_BANK_NETLIST=build/eco/l2_bank/layout/l2_bank.v \
	SCAN_BANK_DB=build/eco/l2_bank/layout/l2_bank.odb SCAN_BANK_SPEF=build/eco/l2_bank/layout/l2_bank.spef \
	SCAN_BANK_LIB=build/eco/l2_bank/views/l2_bank_slow.lib SCAN_MODEL="$(addprefix $(ECO2_SRC)/,$(SCAN_MODEL))"

.PHONY: eco2_tile_checks eco2_tile_check_cases eco2_scan_flush eco2_scan_capture eco2_reset_x
eco2_tile_checks:
	@$(MAKE) --no-print-directory DESIGN=l2_data_tile tile_checks $(ECO2_TILE_VARIABLES)

eco2_tile_check_cases:
	@$(MAKE) --no-print-directory DESIGN=l2_data_tile flat_timing_case clock_skew_case channel_width_case \
	partition_utilization_case scan_enable_delay_case $(ECO2_TILE_VARIABLES)

eco2_scan_flush:
	@$(MAKE) --no-print-directory scan_flush scan_flush_cases scan_settle scan_settle_case $(ECO2_SCAN_VARIABLES)

eco2_scan_capture:
	@$(MAKE) --no-print-directory scan_capture scan_capture_case $(ECO2_SCAN_VARIABLES)

eco2_reset_x:
	@$(MAKE) --no-print-directory eco2_source
	@$(MAKE) --no-print-directory reset_x RESET_X=build/eco2/reset_x TILE_RTL="$(addprefix $(ECO2_SRC)/,$(TILE_RTL))"

# Hand-off set of release 1.2: 1.1's changed partition with its views, and the top changed again
.PHONY: eco2_handoff
ECO2_HANDOFF_SETTINGS = HANDOFF=build/handoff_1_2 HANDOFF_WORK=build/handoff_1_2_work HANDOFF_RELEASE=1.2 \
	HANDOFF_CONSTRAINTS=$(ECO2_CONSTRAINTS) \
	HANDOFF_LAYOUT_l2_bank=$(ECO_BANK) HANDOFF_LAYOUT_l2_data_tile=$(ECO2_TILE) HANDOFF_BANK_VIEWS=$(ECO_BANK_VIEWS) \
	HANDOFF_RECORDS="$(ECO_BANK)/inputs.md5 $(ECO2_TILE)/inputs.md5" \
	HANDOFF_NEWER="$(foreach view,$(ECO_HANDOFF_VIEWS),$(view):$(ECO_BANK)/l2_bank.odb $(view):$(ECO_BANK)/l2_bank.spef) \
	$(ECO2_TILE)/l2_data_tile.gds:$(ECO_BANK)/l2_bank.gds $(ECO2_TILE)/l2_data_tile.odb:$(ECO_TILE)/l2_data_tile.odb" \
	HANDOFF_AGREE="$(foreach view,$(ECO_HANDOFF_VIEWS),$(notdir $(view))=$(ECO2_TILE)/inputs.md5:$(view))" \
	HANDOFF_STAGES="$(foreach level,l2_bank l2_data_tile,$(foreach stage,synth floorplan grid place cts grt route final,\
	build/$(level)/$(stage)/inputs.md5)) $(ECO_BANK)/inputs.md5 $(ECO_BANK_VIEWS)/inputs.md5 $(ECO_TILE)/inputs.md5 \
	$(ECO2_TILE)/inputs.md5" \
	HANDOFF_ECO="l2_bank=$(ECO_BANK):$(ECO_BANK_START) l2_data_tile=$(ECO2_TILE):$(ECO2_TILE_START)" \
	HANDOFF_CHAINS=l2_bank=build/l2_bank/place/chains.txt:$(ECO_BANK)/chains.txt

eco2_handoff: eco2_source
	@$(MAKE) --no-print-directory handoff handoff_check handoff_check_case $(ECO2_HANDOFF_SETTINGS)

# Picture of the region that the top's second ECO changed: its new cell in the first colour and the
# cells whose pins it moved in the second. The marks need the viewer's window, drawn off screen.
.PHONY: eco2_picture
eco2_picture: SHELL := /bin/bash
eco2_picture:
	@folder=$(ECO2_TILE); \
	area=$$(python3 scripts/eco_region.py $$folder/l2_data_tile.def $$folder/eco_changes.txt 8 changed) || exit 1; \
	added=$$(awk '$$1 == "added" { print $$2 }' $$folder/eco_changes.txt); \
	changed=$$(awk '$$1 == "moved_pin" { sub(/\/[^\/]*$$/, "", $$2); print $$2 }' $$folder/eco_changes.txt | sort -u); \
	[ -n "$$added" ] && [ -n "$$changed" ] || { echo "eco2_picture: no added or changed cell listed"; exit 1; }; \
	DEF=$$folder/l2_data_tile.def LEF_FILES="$(ECO_PICTURE_LEFS_l2_data_tile)" PICTURE=$$folder/l2_data_tile_eco2.png \
	PICTURE_WIDTH=800 PICTURE_AREA="$$area" PICTURE_ADDED="$$added" PICTURE_CHANGED="$$changed" \
	QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -gui -no_splash -exit flow/lib/picture.tcl > $$folder/picture.log 2>&1 \
	|| { tail -20 $$folder/picture.log; exit 1; }; \
	if grep -q 'not usable in non-GUI mode' $$folder/picture.log; then echo "eco2_picture: no marks drawn"; exit 1; fi; \
	echo "picture $$folder/l2_data_tile_eco2.png of $$area um"

# The top's second ECO must leave every clock net's connections and wires as in 1.1's changed top.
# Its case moves one wire of a pll_clk leaf in a copy of the DEF, which must fail.
.PHONY: eco2_wire_changes eco2_wire_changes_case
eco2_wire_changes:
	@python3 scripts/def_wire_changes.py $(ECO_TILE)/l2_data_tile.def $(ECO2_TILE)/l2_data_tile.def \
	> $(ECO2_TILE)/wire_changes.txt || { cat $(ECO2_TILE)/wire_changes.txt; exit 1; }
	@grep -v -e '^added' -e '^changed' -e '^removed' $(ECO2_TILE)/wire_changes.txt
	@grep -e '^added' -e '^changed' -e '^removed' $(ECO2_TILE)/wire_changes.txt | tr '\n' ' '; echo

eco2_wire_changes_case:
	@mkdir -p $(ECO2)/cases
	@awk -f tests/cases/eco/moved_clock_wire.awk $(ECO2_TILE)/l2_data_tile.def > $(ECO2)/cases/l2_data_tile.def
	@if cmp -s $(ECO2_TILE)/l2_data_tile.def $(ECO2)/cases/l2_data_tile.def; then \
	echo "eco2_wire_changes_case: the case moved nothing"; exit 1; fi
	@if python3 scripts/def_wire_changes.py $(ECO_TILE)/l2_data_tile.def $(ECO2)/cases/l2_data_tile.def \
	> $(ECO2)/cases/wire_changes.txt; then echo "def_wire_changes passed a moved clock wire"; exit 1; fi
	@grep -q '^FAIL  1 clock nets changed: clknet_leaf_2_pll_clk' $(ECO2)/cases/wire_changes.txt \
	|| { cat $(ECO2)/cases/wire_changes.txt; echo "def_wire_changes failed, but not on the moved wire"; exit 1; }
	@echo "def_wire_changes failed on the moved clock wire, as it must"
