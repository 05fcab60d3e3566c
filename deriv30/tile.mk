# Top of the 1,024-row derivative: layout from synthesis to GDS, its records and checks
#
# The top is laid out in the derivative's tree, on the partition's final views there. With
# D30_TOP set to a tree of its own, made like the derivative's with the same patches, it can run
# beside the partition's closing on copies of those views.

D30_TOP := $(D30)
D30_TOP_SRC := $(D30_TOP)/src
D30_TOP_WORK := $(D30_TOP)/work
D30_TOP_BUILD := $(D30_TOP_WORK)/l2_data_tile
# The partition views are named here, since this checkout's make exports its own.
d30_top_make = $(MAKE) --no-print-directory -C $(D30_TOP_SRC) DESIGN=l2_data_tile \
	BANK_LEF=build/l2_bank/views/$(D30_BANK).lef BANK_LIB=build/l2_bank/views/$(D30_BANK)_slow.lib $(1)

.PHONY: d30_tile_source d30_tile_bank_views d30_tile_synth d30_tile_floorplan d30_tile_place d30_tile_cts \
	d30_tile_timing d30_tile_paths d30_tile_clocks d30_tile_stop_latch d30_tile_strips d30_tile_grt \
	d30_tile_route d30_tile_final d30_tile_gds d30_tile_pictures d30_tile_floorplan_cases

d30_tile_source:
	@$(MAKE) --no-print-directory d30_source D30=$(D30_TOP)

# partition views
# The top reads copies of the partition's final views (LEF, Liberty by corner and by mode) and
# its GDS and DEF, taken from the derivative's tree only while the views' record matches the
# final layout there. The arcs check runs again on the copies, and the sums of the copies go to
# source.md5, so that a later change of the partition shows as a changed sum.
D30_TOP_BANK := $(D30_TOP_WORK)/l2_bank
D30_TOP_BANK_VIEWS := $(D30_TOP_BANK)/views
D30_BANK_COPIES = views/$(D30_BANK).lef $(foreach corner,slow typ fast,views/$(D30_BANK)_$(corner).lib \
	$(foreach mode,safe shift,views/modes/$(mode)/$(D30_BANK)_$(corner).lib)) \
	final/$(D30_BANK).gds final/$(D30_BANK).def final/$(D30_BANK).v final/$(D30_BANK).spef

d30_tile_bank_views: SHELL := /bin/bash
d30_tile_bank_views: d30_tile_source
	@( cd $(D30_SRC) && md5sum -c --quiet build/l2_bank/views/inputs.md5 ) > /dev/null 2>&1 \
	|| { echo "FAIL  the views in $(D30_PARTITION)/views are not of its final layout"; exit 1; }
	@$(if $(filter $(D30_TOP),$(D30)),echo "views of $(D30_BANK) read in place from $(D30_PARTITION)"; exit 0;) \
	mkdir -p $(D30_TOP_BANK)/views/modes/safe $(D30_TOP_BANK)/views/modes/shift $(D30_TOP_BANK)/final
	@$(if $(filter $(D30_TOP),$(D30)),exit 0;) cd $(D30_PARTITION) && md5sum $(D30_BANK_COPIES) > $(CURDIR)/$(D30_TOP_BANK)/source.md5.new
	@$(if $(filter $(D30_TOP),$(D30)),exit 0;) if cmp -s $(D30_TOP_BANK)/source.md5.new $(D30_TOP_BANK)/source.md5 \
	&& ( cd $(D30_TOP_BANK) && md5sum -c --quiet source.md5 ); then rm $(D30_TOP_BANK)/source.md5.new; \
	echo "views of $(D30_BANK) are the copies of $(D30_PARTITION)"; else \
	for file in $(D30_BANK_COPIES); do cp $(D30_PARTITION)/$$file $(D30_TOP_BANK)/$$file || exit 1; done; \
	( cd $(D30_TOP_BANK) && md5sum -c --quiet source.md5.new ) || exit 1; \
	if [ -s $(D30_TOP_BANK)/source.md5 ]; then echo "views of $(D30_BANK) changed:"; \
	diff $(D30_TOP_BANK)/source.md5 $(D30_TOP_BANK)/source.md5.new | sed -n 's/^> /    /p'; fi; \
	mv $(D30_TOP_BANK)/source.md5.new $(D30_TOP_BANK)/source.md5; \
	echo "views of $(D30_BANK) copied from $(D30_PARTITION)"; fi
	@$(MAKE) --no-print-directory -C $(D30_TOP_SRC) DESIGN=l2_bank view_arcs > $(D30_TOP_BANK)/views/view_arcs.log 2>&1 \
	|| { grep FAIL $(D30_TOP_BANK)/views/view_arcs.log | head; exit 1; }
	@echo "view arcs of the copies: $$(grep -c '^view_arcs: PASS' $(D30_TOP_BANK)/views/view_arcs.log) corners pass"

# top stages
# Each runs the copy's make, which redoes a stage only when its inputs' content changed.
d30_tile_synth: d30_tile_bank_views
	@$(call d30_top_make,synth)

d30_tile_floorplan: d30_tile_synth
	@$(call d30_top_make,floorplan pin_order)
	@cat $(D30_TOP_BUILD)/floorplan/floorplan.txt

d30_tile_place: d30_tile_floorplan
	@$(call d30_top_make,place)

d30_tile_cts: d30_tile_place
	@$(call d30_top_make,cts)

# Setup and hold at slow and fast in every mode, placed (ideal clocks) and after the tree
d30_tile_timing: d30_tile_cts
	@echo "placed"; $(call d30_top_make,timing TIMING_STAGE=place)
	@echo "after the tree"; $(call d30_top_make,timing TIMING_STAGE=cts)

# records of a stage (the tree by default, or final), each session from the copy's root
D30_TOP_STAGE ?= cts
D30_TOP_DB = build/l2_data_tile/$(D30_TOP_STAGE)/$(if $(filter final,$(D30_TOP_STAGE)),$(D30_TILE),$(D30_TOP_STAGE)).odb
D30_TOP_RECORDS = build/l2_data_tile/records/$(D30_TOP_STAGE)
# The final layout is timed on sign-off's extraction, one file a corner, where that is newer
# than the layout, else on the flow's own. Earlier stages estimate their wires.
D30_TOP_SIGNOFF_SPEF = $(CURDIR)/build/signoff/$(D30_TILE)/parasitics
D30_TOP_FINAL = $(D30_TOP_BUILD)/final/$(D30_TILE)
D30_TOP_SIGNED = $(shell [ $(D30_TOP_SIGNOFF_SPEF)/slow_1p08V_125C.spef -nt $(D30_TOP_FINAL).odb ] \
	&& [ $(D30_TOP_SIGNOFF_SPEF)/fast_1p32V_m40C.spef -nt $(D30_TOP_FINAL).odb ] && echo yes)
D30_TOP_FLOW_SPEF = build/l2_data_tile/final/$(D30_TILE).spef
D30_TOP_SPEF_slow = $(if $(D30_TOP_SIGNED),$(D30_TOP_SIGNOFF_SPEF)/slow_1p08V_125C.spef,$(D30_TOP_FLOW_SPEF))
D30_TOP_SPEF_fast = $(if $(D30_TOP_SIGNED),$(D30_TOP_SIGNOFF_SPEF)/fast_1p32V_m40C.spef,$(D30_TOP_FLOW_SPEF))
# $(call d30_top_spef,,CORNER) for a session of one corner, else both
d30_top_spef = $(if $(filter final,$(D30_TOP_STAGE)),$(if $(2),SPEF=$(D30_TOP_SPEF_$(2)),SPEF=$(D30_TOP_FLOW_SPEF) \
	SPEF_SLOW=$(D30_TOP_SPEF_slow) SPEF_FAST=$(D30_TOP_SPEF_fast)))
d30_top_session = cd $(D30_TOP_SRC) && mkdir -p $(D30_TOP_RECORDS) && DESIGN=l2_data_tile FLOW_DIR=flow \
	BANK_LEF=build/l2_bank/views/$(D30_BANK).lef BANK_LIB=build/l2_bank/views/$(D30_BANK)_slow.lib \
	PREVIOUS=$(D30_TOP_DB) STAGE_DIR=$(D30_TOP_RECORDS)
# $(call d30_top_run,SCRIPT,MODE,LOG NAME,MORE SETTINGS)
d30_top_run = ( $(d30_top_session) MODE=$(2) SDC=constraints/l2_data_tile/$(2).sdc $(4) \
	$(if $(findstring SESSION_CORNERS=,$(4)),,$(call d30_top_spef)) $(call layout,$(1),$(D30_TOP_RECORDS)/$(3).log) )

# Bank ports at the tile pins, the partitions' service pins and the reset inputs' share up to
# each partition, in every mode.
d30_tile_paths: SHELL := /bin/bash
d30_tile_paths: d30_tile_$(D30_TOP_STAGE)
	@$(call d30_top_run,flow/l2_data_tile/paths.tcl,full,paths)
	@cat $(D30_TOP_SRC)/$(D30_TOP_RECORDS)/paths.txt

# Insertion through each rate mux leg, skew and the partition clock pins' window.
d30_tile_clocks: SHELL := /bin/bash
d30_tile_clocks: d30_tile_$(D30_TOP_STAGE)
	@$(call d30_top_run,flow/l2_data_tile/clocks.tcl,full,clocks)
	@cat $(D30_TOP_SRC)/$(D30_TOP_RECORDS)/clocks.txt

# The stop latch's lead on the leg gate, its window and the checks of the pll_clk leg, one corner a
# session, and both legs with the l2_clk phases.
d30_tile_stop_latch: SHELL := /bin/bash
d30_tile_stop_latch: d30_tile_$(D30_TOP_STAGE)
	@$(if $(filter final,$(D30_TOP_STAGE)),echo "parasitics: $(if $(D30_TOP_SIGNED),sign-off's extraction,the flow's own)")
	@$(call d30_top_run,scripts/stop_latch_window.tcl,full,latch_slow,SESSION_CORNERS=slow $(call d30_top_spef,,slow))
	@$(call d30_top_run,scripts/stop_latch_window.tcl,full,latch_fast,SESSION_CORNERS=fast $(call d30_top_spef,,fast))
	@$(call d30_top_run,scripts/rate_mux_legs.tcl,full,legs)
	@$(call d30_top_run,scripts/rate_mux_legs.tcl,safe,legs_safe)
	@cd $(D30_TOP_SRC)/$(D30_TOP_RECORDS) && grep -h -e '^stop latch' -e '^check' -e '^window' -e '^release' \
	latch_slow.log latch_fast.log && grep -h -e '^insertion' -e '^gating' -e '^switch stop' -e '^phase' legs.log legs_safe.log

# Global route of the placed floorplan with the load on the service strips, and of the tree with
# its repair and antenna diodes (the copy's grt stage); no detailed route.
d30_tile_strips: d30_tile_place
	@$(call d30_top_make,strips)

d30_tile_grt: d30_tile_cts
	@$(call d30_top_make,grt)
	@grep -h -e 'Total' -e 'overflow' $(D30_TOP_BUILD)/grt/grt.log | tail -6

# Detailed route and fill, the final database with its netlist, extraction and timing, the GDS
# merged with the partitions' and the picture
d30_tile_route: d30_tile_grt
	@$(call d30_top_make,route)

d30_tile_final: d30_tile_route
	@$(call d30_top_make,final)
	@echo "final, after extraction"; $(call d30_top_make,timing TIMING_STAGE=final)

d30_tile_gds: d30_tile_final
	@$(call d30_top_make,gds picture)

# Pictures of the tree, the global route and the final layout, drawn from their DEF, the whole
# tile and the top logic's quarter with the notch corner
D30_TOP_LEFS = $(TECH_LEF) $(CELL_LEF) $(abspath $(D30_TOP_BANK_VIEWS)/$(D30_BANK).lef)
D30_TOP_CORNER_AREA := 0 0 2400 2400
d30_tile_pictures: SHELL := /bin/bash
d30_tile_pictures: d30_tile_final
	@for stage in cts grt final; do for view in tile corner; do \
	area=$$([ $$view = corner ] && echo "$(D30_TOP_CORNER_AREA)"); \
	def=$$([ $$stage = final ] && echo $(D30_TILE) || echo $$stage); \
	DEF=$(D30_TOP_BUILD)/$$stage/$$def.def LEF_FILES="$(D30_TOP_LEFS)" PICTURE_AREA="$$area" \
	PICTURE=$(D30_TOP_BUILD)/$$stage/$(D30_TILE)_$$view.png PICTURE_WIDTH=1000 \
	$(call picture,$(D30_TOP_SRC)/flow/l2_data_tile/picture.tcl,$(D30_TOP_BUILD)/$$stage/picture_$$view.log) || exit 1; \
	echo "picture $(D30_TOP_BUILD)/$$stage/$(D30_TILE)_$$view.png"; done; done

# The window that the stop latch leaves must be narrower than 2.1.1's at both corners, with every
# gating hold and every removal and recovery of the pll_clk leg's clears positive. A missing
# figure fails.
D30_TOP_WINDOW_slow := 0.215
D30_TOP_WINDOW_fast := 0.087
# $(call d30_latch_judge,LOG,CORNER)
d30_latch_judge = awk -v corner=$(2) -v slow=$(D30_TOP_WINDOW_slow) -v fast=$(D30_TOP_WINDOW_fast) ' \
	function figure(pattern) { return match($$0, pattern) ? substr($$0, RSTART, RLENGTH) : "" } \
	BEGIN { limit = corner == "slow" ? slow : fast } \
	$$1 == "window" && $$2 == corner && /D to Q \+ Q to the allow pin \+ hold - lead:/ { window = $$(NF-1) + 0; seen++ } \
	$$1 == "check" && $$2 == corner && $$4 == "hold" { holds++; value = figure("slack -?[0-9.]+"); \
	  if (value == "" || substr(value, 7) + 0 <= 0) { print "FAIL  " $$0; bad++ } } \
	$$1 == "release" && $$2 == corner && ($$5 == "removal" || $$5 == "recovery") { releases++; \
	  if ($$(NF-1) + 0 <= 0) { print "FAIL  " $$0; bad++ } } \
	END { if (seen != 1) { print "FAIL  no window at " corner " in " FILENAME; exit 1 } \
	  if (holds < 3 || releases != 16) { print "FAIL  " holds + 0 " gating holds and " releases + 0 " releases at " corner " in " FILENAME; exit 1 } \
	  if (window >= limit) { print "FAIL  window at " corner " " window " ns, not under 2.1.1'"'"'s " limit " ns"; bad++ } \
	  else print "pass  window at " corner " " window " ns, under 2.1.1'"'"'s " limit " ns; " holds " gating holds and " releases " releases positive"; \
	  exit bad > 0 }' $(1)

.PHONY: d30_tile_stop_latch_check d30_tile_stop_latch_check_case
d30_tile_stop_latch_check: SHELL := /bin/bash
d30_tile_stop_latch_check: d30_tile_stop_latch
	@failed=0; for corner in slow fast; do \
	$(call d30_latch_judge,$(D30_TOP_SRC)/$(D30_TOP_RECORDS)/latch_$$corner.log,$$corner) || failed=1; done; exit $$failed

# The judge must fail on a fast run whose window is widened past 2.1.1's and on one whose
# releases are cut.
d30_tile_stop_latch_check_case: SHELL := /bin/bash
d30_tile_stop_latch_check_case:
	@log=$(D30_TOP_SRC)/$(D30_TOP_RECORDS)/latch_fast.log; case=$(D30_TOP_SRC)/$(D30_TOP_RECORDS)/case; \
	[ -s $$log ] || { echo "FAIL  no $$log: run make d30_tile_stop_latch"; exit 1; }; \
	sed 's/^\(window fast D to Q + Q to the allow pin + hold - lead:\) .* ns$$/\1 0.090 ns/' $$log > $$case.wide.log; \
	grep -v '^release fast' $$log > $$case.cut.log; \
	for name in wide cut; do if ( $(call d30_latch_judge,$$case.$$name.log,fast) ) > $$case.$$name.out 2>&1; then \
	echo "the stop latch judge passed the $$name case"; exit 1; fi; head -1 $$case.$$name.out; done; \
	echo "the stop latch judge failed on the widened window and the cut releases, as it must"

# The floorplan's own rules, each seen to fail on a copy of the settings that breaks it.
d30_tile_floorplan_cases: d30_tile_floorplan
	@$(call d30_top_make,floorplan_cases)

# sign-off of the top in this tree
# A copy of the tile's sign-off configuration and design file with the derivative's build paths
# turned to this tree's, for runs on the layout and partition copies here.
D30_TOP_SIGNOFF := $(D30_TOP)/signoff
.PHONY: d30_tile_signoff_files
d30_tile_signoff_files:
	@mkdir -p $(D30_TOP_SIGNOFF)
	@sed -e 's#build/d30/#$(D30_TOP)/#g' -e 's#^design = .*#design = "$(D30_TOP_SIGNOFF)/$(D30_TILE).json"#' \
	signoff/$(D30_TILE).toml > $(D30_TOP_SIGNOFF)/$(D30_TILE).toml
	@sed 's#build/d30/#$(D30_TOP)/#g' designs/$(D30_TILE).json > $(D30_TOP_SIGNOFF)/$(D30_TILE).json
	@grep -c '$(D30_TOP)/' $(D30_TOP_SIGNOFF)/$(D30_TILE).toml $(D30_TOP_SIGNOFF)/$(D30_TILE).json

# project checks on the final layout
# The tile's checks on sign-off's final netlists and extractions of both levels (flat timing
# with the reset bound's split, clock insertion and skew from each leg with the partition clock
# pins' window, scan_en's settle wait), the channels and strips of the final tile and the
# partition's utilization, each with its case.
D30_TOP_CHECKS := $(D30_TOP)/tile_checks
D30_TOP_CHECK_VARIABLES = TOP_OUT=$(CURDIR)/build/signoff/$(D30_TILE) BANK_OUT=$(CURDIR)/build/signoff/$(D30_BANK) \
	TILE_DEF=build/l2_data_tile/final/$(D30_TILE).def BANK_DEF=build/l2_bank/final/$(D30_BANK).def \
	TOP_BUILD=$(CURDIR)/$(D30_TOP_CHECKS)
.PHONY: d30_tile_checks d30_tile_check_cases d30_tile_reset_split_case d30_tile_ir_sources
d30_tile_checks: SHELL := /bin/bash
d30_tile_checks:
	@mkdir -p $(D30_TOP_CHECKS)
	@$(call d30_top_make,tile_checks $(D30_TOP_CHECK_VARIABLES)) | tee $(D30_TOP_CHECKS)/tile_checks.log; \
	exit $${PIPESTATUS[0]}

d30_tile_check_cases:
	@mkdir -p $(D30_TOP_CHECKS)
	@$(call d30_top_make,flat_timing_case clock_skew_case channel_width_case partition_utilization_case \
	scan_enable_delay_case $(D30_TOP_CHECK_VARIABLES))

# The split must fail on the flat tile with 1.5 pF on the first net of u_bank3's reset tree,
# and fail there on its reset line.
d30_tile_reset_split_case: SHELL := /bin/bash
d30_tile_reset_split_case:
	@mkdir -p $(D30_TOP_CHECKS)/cases
	@if $(call d30_top_make,-s flat_timing_one MODE=full CORNER=slow CASE=tests/cases/flat_timing/loaded_bank_reset.tcl \
	$(D30_TOP_CHECK_VARIABLES)) > $(D30_TOP_CHECKS)/cases/reset_split.log 2>&1; then \
	cat $(D30_TOP_CHECKS)/cases/reset_split.log; echo "the reset split passed a loaded reset tree"; exit 1; fi
	@grep '^FAIL  reset full u_bank3' $(D30_TOP_CHECKS)/cases/reset_split.log \
	|| { cat $(D30_TOP_CHECKS)/cases/reset_split.log; echo "the reset split failed, but not on u_bank3's reset"; exit 1; }
	@echo "the reset split failed on the loaded reset tree, as it must"

# IR drop feed
# The [power] sources of the tile's sign-off must be the feed points of its final database. The
# case drops one point and must fail.
D30_TOP_IR = IR_SOURCES=$(D30_TOP_CHECKS)/ir_sources IR_SOURCES_TOML=signoff/$(D30_TILE).toml \
	IR_SOURCES_ODB=$(D30_TOP_BUILD)/final/$(D30_TILE).odb
d30_tile_ir_sources:
	@$(MAKE) --no-print-directory g21_ir_sources g21_ir_sources_case $(D30_TOP_IR)
