# Timing simulation of the rate mux's restart race on the derivative's final top

D30_RUNT := $(D30)/runt_sim
D30_RUNT_CORNERS := slow fast
D30_RUNT_SCRIPTS := scripts/runt_sim/rate_mux_cut.tcl scripts/runt_sim/cut_netlist.py scripts/runt_sim/runt_range.py \
	deriv30/runt_tb.sv deriv30/runt_judge.py tools/runt_sim.mk

# A runt is a phase of l2_clk, or a pass of the leg gate, shorter than this (ns). It is the half
# period less 0.1 ns, as 2.1.1 took 3.9 ns at 8.0 ns.
D30_RUNT_PHASE := 4.248
# sweep of delta (ps): from, to, step
D30_RUNT_SWEEP_slow := -600 1400 10
D30_RUNT_SWEEP_fast := -300 600 10
D30_RUNT_TOLERANCE = $(RUNT_SIM_TOLERANCE)

# The static window is the tile's stop latch record of the final layout (make d30_tile_stop_latch
# D30_TOP_STAGE=final), which must be newer than the layout and extraction swept here.
D30_RUNT_RECORDS = $(D30_TOP_SRC)/build/l2_data_tile/records/final

# the derivative's final top, on sign-off's extraction where that is newer than the layout
D30_RUNT_ODB_d30 = $(D30_TOP_FINAL).odb
D30_RUNT_SPEF_d30_slow = $(if $(D30_TOP_SIGNED),$(D30_TOP_SIGNOFF_SPEF)/slow_1p08V_125C.spef,$(D30_TOP_FINAL).spef)
D30_RUNT_SPEF_d30_fast = $(if $(D30_TOP_SIGNED),$(D30_TOP_SIGNOFF_SPEF)/fast_1p32V_m40C.spef,$(D30_TOP_FINAL).spef)
D30_RUNT_SDC_d30 = $(D30_TOP_SRC)/constraints/l2_data_tile/full.sdc
D30_RUNT_FLOW_d30 = $(D30_TOP_SRC)/flow
D30_RUNT_LEF_d30 = $(D30_TOP_BANK_VIEWS)/$(D30_BANK).lef
D30_RUNT_LIB_d30 = $(D30_TOP_BANK_VIEWS)/$(D30_BANK)_slow.lib
D30_RUNT_MISSING_d30 = the derivative's final top or its extraction is missing

# The case runs on 2.1.1's final top and 2.1's partition views, with the extraction that 2.1.1's
# own simulation used. Both come from make signoff_2_1_1, which the release runs after 3.0's steps
# in the same checkout, so the case fails until 2.1.1 has been built there.
D30_RUNT_ODB_g211 = $(RUNT_SIM_ODB_g211)
D30_RUNT_SPEF_g211_slow = $(RUNT_SIM_SPEF_g211)
D30_RUNT_SPEF_g211_fast = $(RUNT_SIM_SPEF_g211)
D30_RUNT_SDC_g211 = $(RUNT_SIM_SDC_g211)
D30_RUNT_FLOW_g211 = $(G211_SRC)/flow
D30_RUNT_LEF_g211 = $(G211_BANK_VIEWS)/l2_bank.lef
D30_RUNT_LIB_g211 = $(G211_BANK_VIEWS)/l2_bank_slow.lib
D30_RUNT_MISSING_g211 = 2.1.1's layout is missing (build/g211 and build/g21): run make signoff_2_1_1 first

# cell models at 1 ps
D30_RUNT_CELLS := $(D30_RUNT)/cells
$(D30_RUNT_CELLS)/sg13g2_stdcell.v $(D30_RUNT_CELLS)/sg13g2_udp.v: $(D30_RUNT_CELLS)/%: $(RUNT_SIM_MODELS)/%
	@mkdir -p $(@D)
	@sed 's|`timescale 1ns/10ps|`timescale 1ns/1ps|' $< > $@
	@grep -q 'timescale 1ns/1ps' $@ || { echo "FAIL  no timescale changed in $@"; rm -f $@; exit 1; }

# Cut and sweep of one top at one corner: $(call d30_runt_cut,TOP,CORNER)
# The layouts are read as they stand, by their digests, and never built here.
define d30_runt_cut
$(D30_RUNT)/$(1)/inputs_$(2).md5: FORCE
	@mkdir -p $$(@D)
	@md5sum $(D30_RUNT_ODB_$(1)) $(D30_RUNT_SPEF_$(1)_$(2)) $(D30_RUNT_SDC_$(1)) $(D30_RUNT_LIB_$(1)) \
	$(D30_RUNT_FLOW_$(1))/l2_data_tile/setup.tcl scripts/runt_sim/rate_mux_cut.tcl > $$@.new 2> $$@.missing \
	|| { echo "FAIL  $(D30_RUNT_MISSING_$(1))"; sed 's/^/    /' $$@.missing; rm -f $$@.new; exit 1; }
	@rm -f $$@.missing
	@if cmp -s $$@ $$@.new; then rm $$@.new; else mv $$@.new $$@; fi

$(D30_RUNT)/$(1)/cut_$(2).txt: $(D30_RUNT)/$(1)/inputs_$(2).md5
	@( DESIGN=l2_data_tile FLOW_DIR=$(D30_RUNT_FLOW_$(1)) PREVIOUS=$(D30_RUNT_ODB_$(1)) SPEF=$(D30_RUNT_SPEF_$(1)_$(2)) \
	BANK_LEF=$(D30_RUNT_LEF_$(1)) BANK_LIB=$(D30_RUNT_LIB_$(1)) STAGE_DIR=$(D30_RUNT)/$(1) SDC=$(D30_RUNT_SDC_$(1)) \
	MODE=full SESSION_CORNERS=$(2) $$(call layout,scripts/runt_sim/rate_mux_cut.tcl,$(D30_RUNT)/$(1)/cut_$(2).log) ) \
	|| { rm -f $$@; exit 1; }
	@test -s $(D30_RUNT)/$(1)/l2_data_tile_$(2).sdf || { echo "FAIL  no SDF written for $(1) at $(2)"; rm -f $$@; exit 1; }

$(D30_RUNT)/$(1)/summary_$(2).txt: $(D30_RUNT)/$(1)/cut_$(2).txt $(D30_RUNT_SCRIPTS) \
		$(D30_RUNT_CELLS)/sg13g2_stdcell.v $(D30_RUNT_CELLS)/sg13g2_udp.v
	@python3 scripts/runt_sim/cut_netlist.py $$< $(D30_RUNT)/$(1)/l2_data_tile_$(2).sdf \
	$(D30_RUNT)/$(1)/rate_mux_cut_$(2).v $(D30_RUNT)/$(1)/rate_mux_cut_$(2).sdf \
	$(D30_RUNT)/$(1)/wires_$(2).txt --sdc $(D30_RUNT_SDC_$(1)) > $(D30_RUNT)/$(1)/netlist_$(2).log \
	|| { cat $(D30_RUNT)/$(1)/netlist_$(2).log; exit 1; }
	@printf '%s\n' $(abspath $(D30_RUNT_CELLS)/sg13g2_udp.v $(D30_RUNT_CELLS)/sg13g2_stdcell.v \
	$(D30_RUNT)/$(1)/rate_mux_cut_$(2).v deriv30/runt_tb.sv) > $(D30_RUNT)/$(1)/files_$(2).f
	@python3 scripts/runt_sim/runt_range.py deltas $(D30_RUNT_SWEEP_$(2)) > $(D30_RUNT)/$(1)/deltas_$(2).txt
	@$$(call runt_simulate,$(D30_RUNT)/$(1)/files_$(2).f,$(D30_RUNT)/$(1)/rate_mux_cut_$(2).sdf,$(D30_RUNT)/$(1)/deltas_$(2).txt,$(D30_RUNT)/$(1)/sweep_$(2).log)
	@python3 scripts/runt_sim/runt_range.py refine $(D30_RUNT)/$(1)/sweep_$(2).log --phase $(D30_RUNT_PHASE) \
	> $(D30_RUNT)/$(1)/fine_deltas_$(2).txt
	@fine=; rm -f $(D30_RUNT)/$(1)/fine_$(2).log; if [ -s $(D30_RUNT)/$(1)/fine_deltas_$(2).txt ]; then fine=$(D30_RUNT)/$(1)/fine_$(2).log; \
	$$(call runt_simulate,$(D30_RUNT)/$(1)/files_$(2).f,$(D30_RUNT)/$(1)/rate_mux_cut_$(2).sdf,$(D30_RUNT)/$(1)/fine_deltas_$(2).txt,$$$$fine); fi; \
	python3 scripts/runt_sim/runt_range.py summarize $(D30_RUNT)/$(1)/sweep_$(2).log $$$$fine --phase $(D30_RUNT_PHASE) \
	--top $(1) --corner $(2) > $$@.new || { cat $$@.new; rm -f $$@.new; exit 1; }
	@mv $$@.new $$@
endef
$(foreach top,d30 g211,$(foreach corner,$(D30_RUNT_CORNERS),$(eval $(call d30_runt_cut,$(top),$(corner)))))

D30_RUNT_SUMMARIES_d30 = $(foreach corner,$(D30_RUNT_CORNERS),$(D30_RUNT)/d30/summary_$(corner).txt)
D30_RUNT_SUMMARIES_g211 = $(foreach corner,$(D30_RUNT_CORNERS),$(D30_RUNT)/g211/summary_$(corner).txt)

# verdict of one top's sweep against the derivative's window: $(call d30_runt_judge,TOP,LABEL)
d30_runt_judge = python3 deriv30/runt_judge.py judge --checked $(D30_RUNT)/$(1) --label $(2) --name d30_runt_sim \
	--root $(D30_TOP_SRC) --database $(D30_RUNT_ODB_d30) --tolerance $(D30_RUNT_TOLERANCE) \
	$(foreach corner,$(D30_RUNT_CORNERS),--corner $(corner) $(D30_RUNT_RECORDS)/latch_$(corner).log \
	$(D30_RUNT_SPEF_d30_$(corner)) $(D30_TOP_WINDOW_$(corner)))

# figures of both releases, with whatever sweeps have been run
d30_runt_summary = python3 deriv30/runt_judge.py summary --corners $(D30_RUNT_CORNERS) \
	$(foreach corner,$(D30_RUNT_CORNERS),--record 3.0 $(corner) $(D30_RUNT_RECORDS)/latch_$(corner).log \
	--record 2.1.1 $(corner) $(G211_WINDOW)/latch_$(corner).log) \
	--sweep 3.0 $(D30_RUNT)/d30 --sweep 2.1.1 $(RUNT_SIM)/g211 --sweep "2.1.1 at 8.696 ns" $(D30_RUNT)/g211 \
	--note "3.0 layout" $(D30_RUNT_ODB_d30) --note "3.0 window record" $(D30_RUNT_RECORDS) \
	$(foreach corner,$(D30_RUNT_CORNERS),--note "3.0 extraction, $(corner)" $(D30_RUNT_SPEF_d30_$(corner))) \
	--note "2.1.1 layout" $(D30_RUNT_ODB_g211) --note "2.1.1 window record" $(G211_WINDOW) \
	--verdict $(D30_RUNT)/verdict.txt > $(D30_RUNT)/summary.txt

# Every runt on the derivative must lie inside its static window, which must be narrower than
# 2.1.1's at each corner.
.PHONY: d30_runt_sim d30_runt_sim_case
d30_runt_sim: SHELL := /bin/bash
d30_runt_sim: $(D30_RUNT_SUMMARIES_d30)
	@for corner in $(D30_RUNT_CORNERS); do grep -h '^cut' $(D30_RUNT)/d30/netlist_$$corner.log | sed "s/^/$$corner  3.0 /"; done
	@$(call d30_runt_judge,d30,3.0) > $(D30_RUNT)/verdict.txt; status=$$?; \
	$(d30_runt_summary) || status=1; cat $(D30_RUNT)/summary.txt; exit $$status

# The same judgement of 2.1.1's layout, swept by the same testbench, must fail on its runts.
d30_runt_sim_case: SHELL := /bin/bash
d30_runt_sim_case: $(D30_RUNT_SUMMARIES_g211)
	@if $(call d30_runt_judge,g211,2.1.1) > $(D30_RUNT)/case.log 2>&1; then \
	cat $(D30_RUNT)/case.log; echo "the runt check passed 2.1.1's layout"; exit 1; fi
	@for corner in $(D30_RUNT_CORNERS); do grep "^$$corner .*OUTSIDE" $(D30_RUNT)/case.log \
	|| { cat $(D30_RUNT)/case.log; echo "FAIL  the runt check failed on 2.1.1's layout, but not on its runts at $$corner"; exit 1; }; done
	@$(d30_runt_summary)
	@echo "the runt check failed on 2.1.1's layout, as it must"
