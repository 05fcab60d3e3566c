# Hand-off set of release 3.0 and its read-back
#
# The set holds the derivative's final layouts of both levels under the modules' own names, so
# that it can sit in one library beside a 2.x set. It is collected and read back as the 2.x sets
# are, with the hand-off scripts where the module names do not matter and scripts of this folder
# where they do. D30_HANDOFF_TREE names the build tree it is collected from.

D30_HANDOFF_TREE ?= $(D30)
D30_HANDOFF ?= build/handoff_3_0
D30_HANDOFF_WORK ?= build/handoff_3_0_work
D30_HANDOFF_RELEASE := 3.0
D30_HANDOFF_SRC = $(D30_HANDOFF_TREE)/src
D30_HANDOFF_LAYOUT = $(D30_HANDOFF_TREE)/work
D30_HANDOFF_FLOW = $(D30_HANDOFF_SRC)/flow
D30_HANDOFF_MODES := full safe shift
D30_HANDOFF_CORNERS := slow typ fast
D30_HANDOFF_RC := slow:max typ:nom fast:min
D30_HANDOFF_LEVELS = l2_bank:$(D30_BANK) l2_data_tile:$(D30_TILE)
D30_HANDOFF_MACROS := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist

# layouts and partition views of the tree
D30_HANDOFF_BANK_FINAL = $(D30_HANDOFF_LAYOUT)/l2_bank/final
D30_HANDOFF_TILE_FINAL = $(D30_HANDOFF_LAYOUT)/l2_data_tile/final
D30_HANDOFF_VIEWS = $(D30_HANDOFF_LAYOUT)/l2_bank/views
D30_HANDOFF_PINS = $(D30_HANDOFF_LAYOUT)/l2_data_tile/pin_order.csv
D30_HANDOFF_COPIED = $(foreach kind,odb v gds spef,$(D30_HANDOFF_BANK_FINAL)/$(D30_BANK).$(kind) \
	$(D30_HANDOFF_TILE_FINAL)/$(D30_TILE).$(kind)) $(D30_HANDOFF_PINS) $(D30_HANDOFF_VIEWS)/$(D30_BANK).lef \
	$(foreach corner,$(D30_HANDOFF_CORNERS),$(D30_HANDOFF_VIEWS)/$(D30_BANK)_$(corner).lib)

# Copies of the layouts and views, with the input sums that the flow recorded for them, so that
# a stage rerun meanwhile cannot mix two layouts. The views, the GDS and the pin order keep no
# record of their own and must be newer than what they are built from (FILE:SOURCE).
D30_HANDOFF_SOURCE = $(D30_HANDOFF_WORK)/source
D30_HANDOFF_RECORDS = $(D30_HANDOFF_TILE_FINAL)/inputs.md5 $(D30_HANDOFF_LAYOUT)/l2_data_tile/floorplan/inputs.md5 \
	$(D30_HANDOFF_BANK_FINAL)/inputs.md5 $(D30_HANDOFF_VIEWS)/inputs.md5
d30_handoff_record = $(D30_HANDOFF_SOURCE)/$(subst /,.,$(patsubst $(D30_HANDOFF_LAYOUT)/%,%,$(1)))
D30_HANDOFF_NEWER = $(foreach view,$(D30_BANK).lef $(foreach corner,$(D30_HANDOFF_CORNERS),$(D30_BANK)_$(corner).lib),\
	$(D30_HANDOFF_VIEWS)/$(view):$(D30_HANDOFF_BANK_FINAL)/$(D30_BANK).odb \
	$(D30_HANDOFF_VIEWS)/$(view):$(D30_HANDOFF_BANK_FINAL)/$(D30_BANK).spef) \
	$(D30_HANDOFF_BANK_FINAL)/$(D30_BANK).gds:$(D30_HANDOFF_BANK_FINAL)/$(D30_BANK).odb \
	$(D30_HANDOFF_TILE_FINAL)/$(D30_TILE).gds:$(D30_HANDOFF_TILE_FINAL)/$(D30_TILE).odb \
	$(D30_HANDOFF_TILE_FINAL)/$(D30_TILE).gds:$(D30_HANDOFF_BANK_FINAL)/$(D30_BANK).gds \
	$(D30_HANDOFF_PINS):$(D30_HANDOFF_LAYOUT)/l2_data_tile/floorplan/inputs.md5
D30_HANDOFF_STAGES = $(foreach level,l2_bank l2_data_tile,$(foreach stage,synth floorplan grid place cts grt route final,\
	$(D30_HANDOFF_LAYOUT)/$(level)/$(stage)/inputs.md5)) $(D30_HANDOFF_VIEWS)/inputs.md5

# One level at one corner from the copy of its final database, with the partition views of the
# set: $(call d30_handoff_session,LEVEL,MODULE,CORNER,RC), shell words allowed
d30_handoff_session = FLOW_DIR=$(D30_HANDOFF_FLOW) LEVEL=$(1) CORNER=$(3) DB=$(D30_HANDOFF_SOURCE)/$(2).odb \
	SPEF=$(D30_HANDOFF)/$(2)_$(4).spef BANK_LEF=$(D30_HANDOFF)/$(D30_BANK).lef BANK_LIB=$(D30_HANDOFF)/$(D30_BANK)_slow.lib
# the tile model of a mode at a corner: $(call d30_handoff_model,MODE,CORNER), shell words allowed
d30_handoff_model = $(D30_TILE)_$$([ $(1) = full ] || echo $(1)_)$(2)

.PHONY: d30_handoff d30_handoff_check d30_handoff_check_set d30_handoff_check_views d30_handoff_check_pins \
	d30_handoff_check_sdc d30_handoff_check_model d30_handoff_check_gds d30_handoff_check_case

d30_handoff: SHELL := /bin/bash
d30_handoff:
	@start=$$(date +%s); rm -rf $(D30_HANDOFF) $(D30_HANDOFF_WORK) \
	&& mkdir -p $(D30_HANDOFF) $(D30_HANDOFF_SOURCE) $(D30_HANDOFF_WORK)/sdc && echo $$start > $(D30_HANDOFF_WORK)/start
	@echo "hand-off set of release $(D30_HANDOFF_RELEASE) in $(D30_HANDOFF), from $(D30_HANDOFF_LAYOUT)"

# copies of the build
	@for file in $(D30_HANDOFF_COPIED); do record=$$(dirname $$file)/inputs.md5; \
	if [ ! -e $$file ]; then echo "$$file is missing"; exit 1; fi; \
	if [ -e $$record ] && [ $$record -nt $$file ]; then \
	echo "$$file is older than the inputs of its stage, which is being rerun"; exit 1; fi; done
	@for pair in $(D30_HANDOFF_NEWER); do file=$${pair%:*}; source=$${pair#*:}; \
	if [ ! -e $$file ] || [ ! -e $$source ]; then echo "$$file or $$source is missing"; exit 1; fi; \
	if [ $$source -nt $$file ]; then echo "$$file is older than $$source, which it is built from"; exit 1; fi; done
	@$(foreach record,$(D30_HANDOFF_RECORDS),cp $(record) $(call d30_handoff_record,$(record)) &&) true
	@cp $(D30_HANDOFF_COPIED) $(D30_HANDOFF_SOURCE)/
	@$(foreach record,$(D30_HANDOFF_RECORDS),cmp -s $(record) $(call d30_handoff_record,$(record)) \
	|| { echo "$(record) changed while the build was copied: a stage is being rerun"; exit 1; };) true

# layouts, netlists and the partition views
	@cd $(D30_HANDOFF_SOURCE) && cp $(D30_TILE).gds $(D30_TILE).v $(D30_BANK).gds $(D30_BANK).v $(D30_BANK).lef \
		$(foreach corner,$(D30_HANDOFF_CORNERS),$(D30_BANK)_$(corner).lib) pin_order.csv $(abspath $(D30_HANDOFF))/

# extractions
	@for module in $(D30_BANK) $(D30_TILE); do for pair in $(D30_HANDOFF_RC); do corner=$${pair%:*}; rc=$${pair#*:}; \
	if [ $$rc = nom ]; then cp $(D30_HANDOFF_SOURCE)/$$module.spef $(D30_HANDOFF)/$${module}_nom.spef || exit 1; \
	else python3 scripts/handoff/scale_spef.py --spef $(D30_HANDOFF_SOURCE)/$$module.spef \
	--library $(D30_HANDOFF_FLOW)/lib/common.tcl --corner $$corner --output $(D30_HANDOFF)/$${module}_$$rc.spef || exit 1; fi; \
	done; done

# tile abstract
	@FLOW_DIR=$(D30_HANDOFF_FLOW) DB=$(D30_HANDOFF_SOURCE)/$(D30_TILE).odb OUT=$(D30_HANDOFF)/$(D30_TILE).lef \
	$(call layout,scripts/handoff/tile_abstract.tcl,$(D30_HANDOFF_WORK)/abstract.log)
	@tail -1 $(D30_HANDOFF_WORK)/abstract.log

# tile timing models, one mode and one corner a session
# The constraints are read without set_driving_cell, which would count the port's driver into
# every arc of the model.
	@for file in $(D30_HANDOFF_SRC)/constraints/l2_data_tile/*.sdc; do \
	sed '/set_driving_cell/d' $$file > $(D30_HANDOFF_WORK)/sdc/$$(basename $$file) || exit 1; done
	@if grep -q set_driving_cell $(D30_HANDOFF_WORK)/sdc/*.sdc; then echo "set_driving_cell left in $(D30_HANDOFF_WORK)/sdc"; exit 1; fi
	@for mode in $(D30_HANDOFF_MODES); do for pair in $(D30_HANDOFF_RC); do corner=$${pair%:*}; rc=$${pair#*:}; \
	name=$(call d30_handoff_model,$${mode},$${corner}); \
	$(call d30_handoff_session,l2_data_tile,$(D30_TILE),$$corner,$$rc) SDC=$(D30_HANDOFF_WORK)/sdc/$$mode.sdc \
	LIBRARY=$$name OUT=$(D30_HANDOFF)/$$name.lib $(call layout,scripts/handoff/tile_model.tcl,$(D30_HANDOFF_WORK)/$$name.log); \
	done; done
	@echo "timing models: $$(cd $(D30_HANDOFF) && ls $(D30_TILE)*.lib | tr '\n' ' ')"

# constraints, as kept and as written back by the timer
	@for pair in $(D30_HANDOFF_LEVELS); do level=$${pair%:*}; module=$${pair#*:}; \
	mkdir -p $(D30_HANDOFF)/constraints/$$module/written \
	&& cp $(D30_HANDOFF_SRC)/constraints/$$level/*.sdc $(D30_HANDOFF)/constraints/$$module/ || exit 1; \
	for mode in $(D30_HANDOFF_MODES); do for rc_pair in $(D30_HANDOFF_RC); do corner=$${rc_pair%:*}; rc=$${rc_pair#*:}; \
	$(call d30_handoff_session,$$level,$${module},$$corner,$$rc) SDC=$(D30_HANDOFF_SRC)/constraints/$$level/$$mode.sdc \
	OUT=$(D30_HANDOFF)/constraints/$$module/written/$${mode}_$$corner.sdc \
	$(call layout,scripts/handoff/write_sdc.tcl,$(D30_HANDOFF_WORK)/$${module}_$${mode}_$$corner.log); \
	done; done; done
	@echo "constraints written back: $$(ls $(D30_HANDOFF)/constraints/*/written/*.sdc | wc -l) files"

# pin order tables
	@python3 scripts/handoff/pin_order_table.py --csv $(D30_HANDOFF)/pin_order.csv --output $(D30_HANDOFF_WORK)/pin_order.rst
	@python3 deriv30/handoff_pin_banks.py --csv $(D30_HANDOFF)/pin_order.csv $(D30_HANDOFF_BANK_EDGES) \
		--table $(D30_HANDOFF_WORK)/pin_order.rst --output $(D30_HANDOFF)/pin_order.rst

# run records, manifest and sums
	@cp -r runs $(D30_HANDOFF)/runs
	@python3 deriv30/handoff_manifest.py --handoff $(D30_HANDOFF) --library $(D30_HANDOFF_FLOW)/lib/common.tcl \
		--release $(D30_HANDOFF_RELEASE) --stages $(D30_HANDOFF_STAGES) --stage-root $(D30_HANDOFF_SRC)
	@cd $(D30_HANDOFF) && find . -type f ! -name SHA256SUMS -printf '%P\n' | sort | xargs sha256sum > SHA256SUMS
	@echo "hand-off set: $$(grep -c . $(D30_HANDOFF)/SHA256SUMS) files, $$(du -sh $(D30_HANDOFF) | cut -f1), \
	$$(( $$(date +%s) - $$(cat $(D30_HANDOFF_WORK)/start) )) s"

# read-back
# Every part runs, and the check fails if any part failed.
D30_HANDOFF_CHECK ?= $(D30_HANDOFF_WORK)/check
D30_HANDOFF_CHECK_PARTS := d30_handoff_check_set d30_handoff_check_views d30_handoff_check_pins d30_handoff_check_sdc \
	d30_handoff_check_model d30_handoff_check_gds
d30_handoff_comma := ,

# a check session that prints its verdicts and any error from its log:
# $(call d30_handoff_check_run,SCRIPT,LOG,SETTINGS)
d30_handoff_check_run = { ( FLOW_DIR=$(D30_HANDOFF_FLOW) $(3) $(call layout,$(1),$(2)) ) > /dev/null; status=$$?; \
	grep -e '^pass' -e '^FAIL' -e '^Error' $(2); [ $$status -eq 0 ]; }

d30_handoff_check: SHELL := /bin/bash
d30_handoff_check:
	@rm -rf $(D30_HANDOFF_CHECK) && mkdir -p $(D30_HANDOFF_CHECK)
	@failed=0; for part in $(D30_HANDOFF_CHECK_PARTS); do start=$$(date +%s); \
	$(MAKE) --no-print-directory -s $$part || { failed=$$((failed + 1)); echo "FAIL $$part"; }; \
	echo "$$part: $$(( $$(date +%s) - start )) s"; done; \
	echo "d30_handoff_check: $$failed of $(words $(D30_HANDOFF_CHECK_PARTS)) parts failed"; [ $$failed -eq 0 ]

# The set against its sums, and the partition views and extraction that it holds against those
# that the tile and the partition views were built from, by the records copied with the layouts:
# FILE=RECORD:INPUT, the input as the record names it.
D30_HANDOFF_AGREE = $(D30_BANK)_slow.lib=$(D30_HANDOFF_TILE_FINAL)/inputs.md5:build/l2_bank/views/$(D30_BANK)_slow.lib \
	$(D30_BANK)_fast.lib=$(D30_HANDOFF_TILE_FINAL)/inputs.md5:build/l2_bank/views/$(D30_BANK)_fast.lib \
	$(D30_BANK).lef=$(D30_HANDOFF_LAYOUT)/l2_data_tile/floorplan/inputs.md5:build/l2_bank/views/$(D30_BANK).lef \
	$(D30_BANK)_nom.spef=$(D30_HANDOFF_VIEWS)/inputs.md5:build/l2_bank/final/$(D30_BANK).spef
d30_handoff_agree = --agree $(word 1,$(subst =, ,$(1)))=$(call d30_handoff_record,$(word 1,$(subst :, ,$(word 2,$(subst =, ,$(1)))))):$(word 2,$(subst :, ,$(1)))

d30_handoff_check_set:
	@python3 scripts/handoff/check_set.py --handoff $(D30_HANDOFF) \
		$(foreach entry,$(D30_HANDOFF_AGREE),$(call d30_handoff_agree,$(entry)))

# abstracts and timing models, each level's in one session with its netlist
# The tile's outline is the plan's: a bounding square of 4,777.92 um with the notch beyond its
# corner at 2,147.04 um in x and y.
D30_HANDOFF_OUTLINE := 4777.92 2147.04 2147.04
D30_HANDOFF_TILE_LEF ?= $(D30_HANDOFF)/$(D30_TILE).lef
D30_HANDOFF_PIN_ORDER ?= $(D30_HANDOFF)/pin_order.csv
D30_HANDOFF_BANK_MODELS = $(foreach corner,$(D30_HANDOFF_CORNERS),$(D30_HANDOFF)/$(D30_BANK)_$(corner).lib)
D30_HANDOFF_TILE_MODELS = $(foreach mode,$(D30_HANDOFF_MODES),$(foreach corner,$(D30_HANDOFF_CORNERS),\
	$(D30_HANDOFF)/$(D30_TILE)_$(if $(filter full,$(mode)),,$(mode)_)$(corner).lib))
d30_handoff_check_views: SHELL := /bin/bash
d30_handoff_check_views:
	@mkdir -p $(D30_HANDOFF_CHECK)/views
	@failed=0; \
	$(call d30_handoff_check_run,deriv30/handoff_check_views.tcl,$(D30_HANDOFF_CHECK)/views/$(D30_BANK).log,MODULE=$(D30_BANK) \
	LEF_FILES="$(call macro_lefs,$(D30_HANDOFF_MACROS)) $(D30_HANDOFF)/$(D30_BANK).lef" NETLIST=$(D30_HANDOFF)/$(D30_BANK).v \
	LIB_FILES="$(call macro_libs,$(D30_HANDOFF_MACROS)) $(D30_HANDOFF_BANK_MODELS)" MODELS="$(D30_HANDOFF_BANK_MODELS)") || failed=1; \
	$(call d30_handoff_check_run,deriv30/handoff_check_views.tcl,$(D30_HANDOFF_CHECK)/views/$(D30_TILE).log,MODULE=$(D30_TILE) \
	LEF_FILES="$(D30_HANDOFF)/$(D30_BANK).lef $(D30_HANDOFF_TILE_LEF)" NETLIST=$(D30_HANDOFF)/$(D30_TILE).v \
	LIB_FILES="$(D30_HANDOFF)/$(D30_BANK)_slow.lib $(D30_HANDOFF_TILE_MODELS)" MODELS="$(D30_HANDOFF_TILE_MODELS)" \
	OUTLINE="$(D30_HANDOFF_OUTLINE)" PIN_ORDER=$(D30_HANDOFF_PIN_ORDER)) || failed=1; \
	exit $$failed

# Every signal of banks 0 and 1 on the vertical notch edge and of banks 2 and 3 on the
# horizontal one, 534 a bank, with the summary of each bank's pins there.
D30_HANDOFF_BANK_EDGES := --pins 534 --edge bank0=notch_vertical --edge bank1=notch_vertical \
	--edge bank2=notch_horizontal --edge bank3=notch_horizontal
d30_handoff_check_pins:
	@python3 deriv30/handoff_pin_banks.py --csv $(D30_HANDOFF_PIN_ORDER) $(D30_HANDOFF_BANK_EDGES)

# Each mode at each corner is timed on the set's netlist with the source constraints and then,
# in a session of its own, with the written ones, which must give the same worst setup and hold
# slack.
D30_HANDOFF_WRITTEN ?= $(D30_HANDOFF)/constraints
D30_HANDOFF_CHECK_LEVELS ?= $(D30_HANDOFF_LEVELS)
D30_HANDOFF_CHECK_MODES ?= $(D30_HANDOFF_MODES)
D30_HANDOFF_CHECK_RC ?= $(D30_HANDOFF_RC)
d30_handoff_timing = FLOW_DIR=$(D30_HANDOFF_FLOW) LEVEL=$$level CORNER=$$corner MODE=$$mode NETLIST=$(D30_HANDOFF)/$$module.v \
	SPEF=$(D30_HANDOFF)/$${module}_$$rc.spef BANK_LEF=$(D30_HANDOFF)/$(D30_BANK).lef BANK_LIB=$(D30_HANDOFF)/$(D30_BANK)_slow.lib
d30_handoff_check_sdc: SHELL := /bin/bash
d30_handoff_check_sdc:
	@mkdir -p $(D30_HANDOFF_CHECK)/sdc
	@failed=0; for pair in $(D30_HANDOFF_CHECK_LEVELS); do level=$${pair%:*}; module=$${pair#*:}; \
	for mode in $(D30_HANDOFF_CHECK_MODES); do for rc_pair in $(D30_HANDOFF_CHECK_RC); do corner=$${rc_pair%:*}; rc=$${rc_pair#*:}; \
	name=$${module}_$${mode}_$$corner; \
	( $(d30_handoff_timing) SDC=$(D30_HANDOFF)/constraints/$$module/$$mode.sdc OUT=$(D30_HANDOFF_CHECK)/sdc/$$name.source \
	$(call layout,deriv30/handoff_check_sdc.tcl,$(D30_HANDOFF_CHECK)/sdc/$$name.source.log) ) \
	|| { echo "FAIL $$name: the source constraints did not time"; failed=1; continue; }; \
	$(call d30_handoff_check_run,deriv30/handoff_check_sdc.tcl,$(D30_HANDOFF_CHECK)/sdc/$$name.written.log,\
	$(d30_handoff_timing) REFERENCE=$(D30_HANDOFF_CHECK)/sdc/$$name.source \
	SDC=$(D30_HANDOFF_WRITTEN)/$$module/written/$${mode}_$$corner.sdc OUT=$(D30_HANDOFF_CHECK)/sdc/$$name.written) || failed=1; \
	done; done; done; exit $$failed

# The tile's models in a wrapper against the tile's own timing with the source constraints,
# which d30_handoff_check_sdc writes first.
D30_HANDOFF_MODEL_DIR ?= $(D30_HANDOFF)
d30_handoff_check_model: SHELL := /bin/bash
d30_handoff_check_model:
	@mkdir -p $(D30_HANDOFF_CHECK)/model
	@failed=0; for mode in $(D30_HANDOFF_CHECK_MODES); do for pair in $(D30_HANDOFF_CHECK_RC); do corner=$${pair%:*}; \
	name=$(call d30_handoff_model,$${mode},$${corner}); reference=$(D30_HANDOFF_CHECK)/sdc/$(D30_TILE)_$${mode}_$$corner.source; \
	[ -s $$reference ] || { echo "FAIL $$name: no tile timing $$reference (d30_handoff_check_sdc)"; failed=1; continue; }; \
	mkdir -p $(D30_HANDOFF_CHECK)/model/$$name; \
	$(call d30_handoff_check_run,deriv30/handoff_check_model.tcl,$(D30_HANDOFF_CHECK)/model/$$name.log,\
	MODULE=$(D30_TILE) CORNER=$$corner MODE=$$mode MODEL=$(D30_HANDOFF_MODEL_DIR)/$$name.lib \
	WORK=$(D30_HANDOFF_CHECK)/model/$$name SDC=$(D30_HANDOFF)/constraints/$(D30_TILE)/written/$${mode}_$$corner.sdc \
	REFERENCE=$$reference) || failed=1; \
	done; done; exit $$failed

# every master of each netlist in the merged layouts
D30_HANDOFF_TILE_GDS ?= $(D30_HANDOFF)/$(D30_TILE).gds
D30_HANDOFF_BANK_GDS ?= $(D30_HANDOFF)/$(D30_BANK).gds
d30_handoff_check_gds: SHELL := /bin/bash
d30_handoff_check_gds:
	@failed=0; \
	$(GDS_TOOL) -zz -r scripts/handoff/check_gds.py -rd gds=$(D30_HANDOFF_TILE_GDS) \
	-rd modules="$(D30_TILE)=$(D30_HANDOFF)/$(D30_TILE).v $(D30_BANK)=$(D30_HANDOFF)/$(D30_BANK).v" || failed=1; \
	$(GDS_TOOL) -zz -r scripts/handoff/check_gds.py -rd gds=$(D30_HANDOFF_BANK_GDS) \
	-rd modules="$(D30_BANK)=$(D30_HANDOFF)/$(D30_BANK).v" || failed=1; \
	exit $$failed

# cases
# Each part must fail on a bad copy of one file of the set, with the verdict named: a sum that no
# longer matches, the tile abstract blocked over its whole bounding square, a pin of the pin
# order moved by one pitch, a bank pin put on the other notch edge, the full-mode constraints at
# slow with the bank outputs' late budget raised from 3.48 to 6.0 ns, a tile model whose setup
# checks are all zero, and the partition layout without the one instance of sg13g2_a21oi_2 or
# with a second definition of it, renamed to sg13g2_a21oi_2$1 or under its own name. Each case
# checks into a folder of its own. The model case needs the tile's own timing in full mode at
# slow, which is taken first.
D30_HANDOFF_CASES = $(D30_HANDOFF_WORK)/cases
D30_HANDOFF_MOVED_PIN := bank1_req_valid

# $(call d30_handoff_must_fail,NAME,VERDICT,TARGET AND SETTINGS)
d30_handoff_must_fail = if $(MAKE) --no-print-directory -s $(3) D30_HANDOFF_CHECK=$(D30_HANDOFF_CASES)/$(1) \
	> $(D30_HANDOFF_CASES)/$(1).log 2>&1; then \
	cat $(D30_HANDOFF_CASES)/$(1).log; echo "$(1): the check passed a bad input"; failed=1; \
	elif grep -q -e '$(2)' $(D30_HANDOFF_CASES)/$(1).log; then grep -e '$(2)' $(D30_HANDOFF_CASES)/$(1).log | head -2; \
	echo "$(1): failed on its case, as it must"; \
	else tail -5 $(D30_HANDOFF_CASES)/$(1).log; echo "$(1): failed, but not with $(2)"; failed=1; fi

d30_handoff_check_case: SHELL := /bin/bash
d30_handoff_check_case:
	@rm -rf $(D30_HANDOFF_CASES) && mkdir -p $(D30_HANDOFF_CASES)/set $(D30_HANDOFF_CASES)/model \
		$(D30_HANDOFF_CASES)/constraints/$(D30_TILE)/written
	@cd $(D30_HANDOFF_CASES)/set && echo tile > $(D30_TILE).v && sha256sum $(D30_TILE).v > SHA256SUMS \
		&& echo changed >> $(D30_TILE).v
	@awk -f tests/cases/handoff/square_obstruction.awk $(D30_HANDOFF)/$(D30_TILE).lef > $(D30_HANDOFF_CASES)/$(D30_TILE).lef
	@awk -F , -v OFS=, '$$3 == "$(D30_HANDOFF_MOVED_PIN)" { $$6 = sprintf("%.3f", $$6 + 1.05) } { print }' \
		$(D30_HANDOFF)/pin_order.csv > $(D30_HANDOFF_CASES)/pin_moved.csv
	@awk -F , -v OFS=, '$$3 == "$(D30_HANDOFF_MOVED_PIN)" { $$1 = "notch_horizontal" } { print }' \
		$(D30_HANDOFF)/pin_order.csv > $(D30_HANDOFF_CASES)/pin_edge.csv
	@sed -f deriv30/handoff_budget_case.sed $(D30_HANDOFF)/constraints/$(D30_TILE)/written/full_slow.sdc \
		> $(D30_HANDOFF_CASES)/constraints/$(D30_TILE)/written/full_slow.sdc
	@sed -f tests/cases/handoff/zero_setup.sed $(D30_HANDOFF)/$(D30_TILE)_slow.lib > $(D30_HANDOFF_CASES)/model/$(D30_TILE)_slow.lib
	@$(GDS_TOOL) -zz -r tests/cases/handoff/drop_master.py -rd gds=$(D30_HANDOFF)/$(D30_BANK).gds -rd master=sg13g2_a21oi_2 \
		-rd out=$(D30_HANDOFF_CASES)/$(D30_BANK).gds
	@$(GDS_TOOL) -zz -r tests/cases/handoff/second_definition.py -rd gds=$(D30_HANDOFF)/$(D30_BANK).gds \
		-rd master=sg13g2_a21oi_2 -rd out=$(D30_HANDOFF_CASES)/$(D30_BANK)_renamed.gds
	@$(GDS_TOOL) -zz -r tests/cases/handoff/second_definition.py -rd gds=$(D30_HANDOFF)/$(D30_BANK).gds \
		-rd master=sg13g2_a21oi_2 -rd out=$(D30_HANDOFF_CASES)/$(D30_BANK)_twice.gds -rd twice=1
	@for pair in $(D30_TILE).lef:$(D30_TILE).lef pin_moved.csv:pin_order.csv pin_edge.csv:pin_order.csv \
	model/$(D30_TILE)_slow.lib:$(D30_TILE)_slow.lib \
	constraints/$(D30_TILE)/written/full_slow.sdc:constraints/$(D30_TILE)/written/full_slow.sdc; do \
	if cmp -s $(D30_HANDOFF_CASES)/$${pair%:*} $(D30_HANDOFF)/$${pair#*:}; then \
	echo "d30_handoff_check_case: the case left $${pair#*:} unchanged"; exit 1; fi; done
	@$(MAKE) --no-print-directory -s d30_handoff_check_sdc D30_HANDOFF_CHECK=$(D30_HANDOFF_CASES)/model \
		D30_HANDOFF_CHECK_LEVELS=l2_data_tile:$(D30_TILE) D30_HANDOFF_CHECK_MODES=full D30_HANDOFF_CHECK_RC=slow:max \
		> $(D30_HANDOFF_CASES)/reference.log 2>&1 || { cat $(D30_HANDOFF_CASES)/reference.log; exit 1; }
	@failed=0; \
	$(call d30_handoff_must_fail,set,^FAIL SHA256SUMS: 1 files$(d30_handoff_comma) 1 changed,\
		d30_handoff_check_set D30_HANDOFF=$(D30_HANDOFF_CASES)/set); \
	$(call d30_handoff_must_fail,views,^FAIL notch free: [1-9],\
		d30_handoff_check_views D30_HANDOFF_TILE_LEF=$(D30_HANDOFF_CASES)/$(D30_TILE).lef); \
	$(call d30_handoff_must_fail,views_pin,^FAIL pin order against the abstract: [0-9]* ports$(d30_handoff_comma) 1 elsewhere $(D30_HANDOFF_MOVED_PIN),\
		d30_handoff_check_views D30_HANDOFF_PIN_ORDER=$(D30_HANDOFF_CASES)/pin_moved.csv); \
	$(call d30_handoff_must_fail,pins,^FAIL bank1: 534 pins on notch_horizontal$(d30_handoff_comma) notch_vertical,\
		d30_handoff_check_pins D30_HANDOFF_PIN_ORDER=$(D30_HANDOFF_CASES)/pin_edge.csv); \
	$(call d30_handoff_must_fail,sdc,^FAIL $(D30_TILE) full slow setup,\
		d30_handoff_check_sdc D30_HANDOFF_WRITTEN=$(D30_HANDOFF_CASES)/constraints \
		D30_HANDOFF_CHECK_LEVELS=l2_data_tile:$(D30_TILE) D30_HANDOFF_CHECK_MODES=full D30_HANDOFF_CHECK_RC=slow:max); \
	$(call d30_handoff_must_fail,model,^FAIL $(D30_TILE) model full slow input_setup,\
		d30_handoff_check_model D30_HANDOFF_MODEL_DIR=$(D30_HANDOFF_CASES)/model D30_HANDOFF_CHECK_MODES=full \
		D30_HANDOFF_CHECK_RC=slow:max); \
	$(call d30_handoff_must_fail,gds,^FAIL .*missing sg13g2_a21oi_2,\
		d30_handoff_check_gds D30_HANDOFF_BANK_GDS=$(D30_HANDOFF_CASES)/$(D30_BANK).gds); \
	$(call d30_handoff_must_fail,gds_renamed,^FAIL .*(0 twice$(d30_handoff_comma) 1 with a \$$ suffix): sg13g2_a21oi_2\$$1$$,\
		d30_handoff_check_gds D30_HANDOFF_BANK_GDS=$(D30_HANDOFF_CASES)/$(D30_BANK)_renamed.gds); \
	$(call d30_handoff_must_fail,gds_twice,^FAIL .*(1 twice$(d30_handoff_comma) 0 with a \$$ suffix): sg13g2_a21oi_2$$,\
		d30_handoff_check_gds D30_HANDOFF_BANK_GDS=$(D30_HANDOFF_CASES)/$(D30_BANK)_twice.gds); \
	exit $$failed
