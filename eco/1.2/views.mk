# Views of release 1.2: the changed partition's views by mode, and the tile model's pessimism

.PHONY: eco_view_arcs tile_model_pessimism tile_model_pessimism_case

# Changed partition's views by mode
# The safe and shift views are written as make views writes those of 1.0.1, one corner a
# session, from the layout of 1.1's partition ECO. The full-mode views that the check holds
# them against are the ones handed over in $(ECO_BANK_VIEWS), copied beside them, and must
# have been written from the same layout, script and constraints.
ECO_MODE_VIEWS := $(ECO)/l2_bank/views_by_mode
INPUTS_eco_mode_views = $(ECO_BANK)/l2_bank.odb $(ECO_BANK)/l2_bank.spef flow/l2_bank/views.tcl \
	$(wildcard constraints/l2_bank/*.sdc) $(FLOW_LIB) tools/tools.mk

# The layout is read by its sums only, so that a missing layout fails here instead of
# starting the ECO again.
$(ECO_MODE_VIEWS)/inputs.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(sort $(INPUTS_eco_mode_views)) > $@.new || { rm -f $@.new; echo "inputs of the mode views missing"; exit 1; }
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

$(ECO_MODE_VIEWS)/modes/written: $(ECO_MODE_VIEWS)/inputs.md5
	@echo "views of the changed l2_bank in $(VIEW_CHECK_MODES)"
	@rm -rf $(ECO_MODE_VIEWS)/modes $(ECO_MODE_VIEWS)/sdc && mkdir -p $(ECO_MODE_VIEWS)/modes $(ECO_MODE_VIEWS)/sdc
	@for file in $(wildcard constraints/l2_bank/*.sdc); do \
	sed '/set_driving_cell/d' $$file > $(ECO_MODE_VIEWS)/sdc/$$(basename $$file); done
	@start=$$(date +%s); for mode in $(VIEW_CHECK_MODES); do for corner in $(VIEW_CORNERS); do \
	STAGE_DIR=$(ECO_MODE_VIEWS)/modes/$$mode DESIGN=l2_bank PREVIOUS=$(ECO_BANK)/l2_bank.odb VIEW=lib CORNER=$$corner \
	SDC=$(ECO_MODE_VIEWS)/sdc/$$mode.sdc SPEF=$(ECO_BANK)/l2_bank.spef \
	$(call layout,flow/l2_bank/views.tcl,$(ECO_MODE_VIEWS)/modes/$${mode}_$$corner.log); done; done; \
	echo "views by mode $$(( $$(date +%s) - start )) s" > $(ECO_MODE_VIEWS)/runtime.txt
	@cp $< $@

ECO_MODE_VIEW_FILES = $(foreach mode,$(VIEW_CHECK_MODES),$(foreach corner,$(VIEW_CORNERS),\
	$(ECO_MODE_VIEWS)/modes/$(mode)/l2_bank_$(corner).lib))
ECO_VIEW_ARCS = $(MAKE) --no-print-directory DESIGN=l2_bank VIEWS=$(ECO_MODE_VIEWS)

eco_view_arcs: SHELL := /bin/bash
eco_view_arcs: $(ECO_MODE_VIEWS)/modes/written
	@for file in $(ECO_MODE_VIEW_FILES); do \
	if [ ! -s $$file ]; then echo "FAIL mode view $$file is missing"; exit 1; fi; done
	@if ! md5sum -c --quiet $(ECO_BANK_VIEWS)/inputs.md5 > $(ECO_MODE_VIEWS)/full_views.log 2>&1; then \
	cat $(ECO_MODE_VIEWS)/full_views.log; \
	echo "FAIL the views in $(ECO_BANK_VIEWS) are missing or not of the current layout and constraints"; exit 1; fi
	@for corner in $(VIEW_CORNERS); do cp $(ECO_BANK_VIEWS)/l2_bank_$$corner.lib $(ECO_MODE_VIEWS)/ || exit 1; done
	@$(ECO_VIEW_ARCS) view_arcs | tee $(ECO_MODE_VIEWS)/view_arcs.log; exit $${PIPESTATUS[0]}
	@$(ECO_VIEW_ARCS) view_arcs_case

# Tile model's pessimism on the bank ports
# The read-back of the hand-off set, repeated on one tile layout and one set of partition
# views: the tile's model of each mode and corner in a wrapper, with the written budgets on its
# bank ports, against the tile's own timing with the source constraints. The figures are the
# tile's slack less the model's, for setup and hold of the bank inputs and outputs.
PESSIMISM_TILE ?= $(ECO2_TILE)
PESSIMISM_BANK_VIEWS ?= $(ECO_BANK_VIEWS)
PESSIMISM_SDC ?= constraints/l2_data_tile
PESSIMISM_OUT ?= $(ECO2)/views/model_pessimism/$(subst /,.,$(patsubst build/%,%,$(PESSIMISM_TILE)))
PESSIMISM_INPUTS = $(foreach kind,odb v spef,$(PESSIMISM_TILE)/l2_data_tile.$(kind)) $(PESSIMISM_BANK_VIEWS)/l2_bank.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(PESSIMISM_BANK_VIEWS)/l2_bank_$(corner).lib) \
	$(wildcard $(HANDOFF_SCRIPTS)/*.tcl) scripts/model_pessimism.py
PESSIMISM_CONSTRAINTS = $(PESSIMISM_OUT)/constraints

# $(call pessimism_session,CORNER,RC)
pessimism_session = LEVEL=l2_data_tile CORNER=$(1) DB=$(PESSIMISM_TILE)/l2_data_tile.odb \
	SPEF=$(PESSIMISM_OUT)/spef/l2_data_tile_$(2).spef BANK_LEF=$(PESSIMISM_BANK_VIEWS)/l2_bank.lef \
	BANK_LIB=$(PESSIMISM_BANK_VIEWS)/l2_bank_slow.lib

tile_model_pessimism: SHELL := /bin/bash
tile_model_pessimism:
	@rm -rf $(PESSIMISM_OUT) && mkdir -p $(PESSIMISM_OUT)/spef $(PESSIMISM_OUT)/sdc $(PESSIMISM_OUT)/models \
		$(PESSIMISM_OUT)/written $(PESSIMISM_OUT)/tile $(PESSIMISM_OUT)/check $(PESSIMISM_OUT)/logs $(PESSIMISM_CONSTRAINTS)
	@echo "tile model pessimism of $(PESSIMISM_TILE) with the partition views of $(PESSIMISM_BANK_VIEWS)"
	@md5sum $(PESSIMISM_INPUTS) > $(PESSIMISM_OUT)/inputs.md5 || { echo "FAIL inputs missing"; exit 1; }

# Every session reads one copy of the constraints, taken here, so that an edit during the run
# cannot reach part of it. Its sums are kept with the figures.
	@cp $(PESSIMISM_SDC)/*.sdc $(PESSIMISM_CONSTRAINTS)/ && (cd $(PESSIMISM_CONSTRAINTS) && md5sum *.sdc) > $(PESSIMISM_OUT)/constraints.md5
	@for mode in $(HANDOFF_MODES); do test -s $(PESSIMISM_CONSTRAINTS)/$$mode.sdc || { echo "FAIL no $$mode.sdc in $(PESSIMISM_SDC)"; exit 1; }; done

# extractions
	@for pair in $(HANDOFF_RC); do corner=$${pair%:*}; rc=$${pair#*:}; \
	if [ $$rc = nom ]; then cp $(PESSIMISM_TILE)/l2_data_tile.spef $(PESSIMISM_OUT)/spef/l2_data_tile_nom.spef || exit 1; \
	else python3 $(HANDOFF_SCRIPTS)/scale_spef.py --spef $(PESSIMISM_TILE)/l2_data_tile.spef \
	--library $(FLOW_DIR)/lib/common.tcl --corner $$corner --output $(PESSIMISM_OUT)/spef/l2_data_tile_$$rc.spef || exit 1; fi; done

# models, written constraints and the tile's own figures, one mode and one corner a session
	@for file in $(PESSIMISM_CONSTRAINTS)/*.sdc; do sed '/set_driving_cell/d' $$file > $(PESSIMISM_OUT)/sdc/$$(basename $$file); done
	@for mode in $(HANDOFF_MODES); do for pair in $(HANDOFF_RC); do corner=$${pair%:*}; rc=$${pair#*:}; \
	name=l2_data_tile_$$corner; if [ $$mode != full ]; then name=l2_data_tile_$${mode}_$$corner; fi; \
	$(call pessimism_session,$${corner},$${rc}) SDC=$(PESSIMISM_OUT)/sdc/$$mode.sdc LIBRARY=$$name \
	OUT=$(PESSIMISM_OUT)/models/$$name.lib $(call layout,$(HANDOFF_SCRIPTS)/tile_model.tcl,$(PESSIMISM_OUT)/logs/$$name.log); \
	$(call pessimism_session,$${corner},$${rc}) SDC=$(PESSIMISM_CONSTRAINTS)/$$mode.sdc \
	OUT=$(PESSIMISM_OUT)/written/$${mode}_$$corner.sdc \
	$(call layout,$(HANDOFF_SCRIPTS)/write_sdc.tcl,$(PESSIMISM_OUT)/logs/written_$${mode}_$$corner.log); \
	$(call pessimism_session,$${corner},$${rc}) READ_NETLIST=$(PESSIMISM_TILE)/l2_data_tile.v MODE=$$mode \
	SDC=$(PESSIMISM_CONSTRAINTS)/$$mode.sdc OUT=$(PESSIMISM_OUT)/tile/$${mode}_$$corner.source \
	$(call layout,$(HANDOFF_SCRIPTS)/check_sdc.tcl,$(PESSIMISM_OUT)/logs/tile_$${mode}_$$corner.log); \
	done; done

# models against the tile
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	name=l2_data_tile_$$corner; if [ $$mode != full ]; then name=l2_data_tile_$${mode}_$$corner; fi; \
	mkdir -p $(PESSIMISM_OUT)/check/$$name; \
	( CORNER=$$corner MODE=$$mode MODEL=$(PESSIMISM_OUT)/models/$$name.lib WORK=$(PESSIMISM_OUT)/check/$$name \
	SDC=$(PESSIMISM_OUT)/written/$${mode}_$$corner.sdc REFERENCE=$(PESSIMISM_OUT)/tile/$${mode}_$$corner.source \
	$(call layout,$(HANDOFF_SCRIPTS)/check_model.tcl,$(PESSIMISM_OUT)/check/$${mode}_$$corner.log) ) > /dev/null; \
	done; done; true

# The inputs must not have changed while the sessions ran, since a stage rerun meanwhile would
# mix two layouts.
	@md5sum -c --quiet $(PESSIMISM_OUT)/inputs.md5 || { echo "FAIL inputs changed during the run"; exit 1; }
	@python3 scripts/model_pessimism.py --label "$(PESSIMISM_TILE), $(PESSIMISM_BANK_VIEWS)" \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),--log $(mode) $(corner) $(PESSIMISM_OUT)/check/$(mode)_$(corner).log)) \
	| tee $(PESSIMISM_OUT)/pessimism.txt; exit $${PIPESTATUS[0]}

# The figures must fail on a full-mode model at slow whose setup checks are all zero, which
# makes it better than the tile, and on a check log with one figure left out.
tile_model_pessimism_case: SHELL := /bin/bash
tile_model_pessimism_case:
	@test -s $(PESSIMISM_OUT)/models/l2_data_tile_slow.lib || { echo "no models in $(PESSIMISM_OUT): run tile_model_pessimism first"; exit 1; }
	@rm -rf $(PESSIMISM_OUT)/case && mkdir -p $(PESSIMISM_OUT)/case/work
	@sed -f tests/cases/handoff/zero_setup.sed $(PESSIMISM_OUT)/models/l2_data_tile_slow.lib > $(PESSIMISM_OUT)/case/l2_data_tile_slow.lib
	@if cmp -s $(PESSIMISM_OUT)/case/l2_data_tile_slow.lib $(PESSIMISM_OUT)/models/l2_data_tile_slow.lib; then \
	echo "tile_model_pessimism_case: the case left the model unchanged"; exit 1; fi
	@( CORNER=slow MODE=full MODEL=$(PESSIMISM_OUT)/case/l2_data_tile_slow.lib WORK=$(PESSIMISM_OUT)/case/work \
	SDC=$(PESSIMISM_OUT)/written/full_slow.sdc REFERENCE=$(PESSIMISM_OUT)/tile/full_slow.source \
	$(call layout,$(HANDOFF_SCRIPTS)/check_model.tcl,$(PESSIMISM_OUT)/case/full_slow.log) ) > /dev/null; true
	@grep -v 'output_hold' $(PESSIMISM_OUT)/check/full_fast.log > $(PESSIMISM_OUT)/case/full_fast.log
	@failed=0; for case in zero_setup:full:slow:'^FAIL full slow input_setup' short_log:full:fast:'^FAIL full fast output_hold'; do \
	IFS=: read name mode corner verdict <<< "$$case"; \
	logs=""; for pair in $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode):$(corner))); do \
	log=$(PESSIMISM_OUT)/check/$${pair/:/_}.log; if [ $$pair = $$mode:$$corner ]; then log=$(PESSIMISM_OUT)/case/$${pair/:/_}.log; fi; \
	logs="$$logs --log $${pair/:/ } $$log"; done; \
	if python3 scripts/model_pessimism.py --label case $$logs > $(PESSIMISM_OUT)/case/$$name.txt 2>&1; then \
	cat $(PESSIMISM_OUT)/case/$$name.txt; echo "$$name: the figures passed a bad input"; failed=1; \
	elif grep -q -e "$$verdict" $(PESSIMISM_OUT)/case/$$name.txt; then grep -e "$$verdict" $(PESSIMISM_OUT)/case/$$name.txt | head -1; \
	echo "$$name: failed on its case, as it must"; \
	else cat $(PESSIMISM_OUT)/case/$$name.txt; echo "$$name: failed, but not with $$verdict"; failed=1; fi; done; exit $$failed
