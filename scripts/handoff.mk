# Hand-off set for chip integration and its read-back. Included by the Makefile.

HANDOFF ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_RELEASE ?= 1.0.1
HANDOFF_SCRIPTS := scripts/handoff
HANDOFF_LEVELS := l2_bank l2_data_tile
HANDOFF_MODES := full safe shift
HANDOFF_CORNERS := slow typ fast
HANDOFF_BANK_VIEWS ?= build/l2_bank/views
# constraints of the release, one folder a level
HANDOFF_CONSTRAINTS ?= constraints

# layouts of the set
# Each level's database, netlist, GDS and extraction come from its layout folder, and any one
# of them can be given alone as HANDOFF_<level>.<kind> (HANDOFF_l2_bank.gds).
HANDOFF_LAYOUT_l2_bank ?= build/l2_bank/final
HANDOFF_LAYOUT_l2_data_tile ?= build/l2_data_tile/final
handoff_layout = $(or $(HANDOFF_$(1).$(2)),$(HANDOFF_LAYOUT_$(1))/$(1).$(2))

# Each corner is timed with its own extraction: slow with max RC, typical with the flow's
# nominal extraction and fast with min RC.
HANDOFF_RC := slow:max typ:nom fast:min

# A build tree of its own writes the paths in its stage records from its own root.
HANDOFF_STAGE_ROOT ?=
HANDOFF_STAGES ?= $(foreach level,$(HANDOFF_LEVELS),$(foreach stage,synth floorplan grid place cts grt route final,\
	build/$(level)/$(stage)/inputs.md5)) $(HANDOFF_BANK_VIEWS)/inputs.md5

# Copies of each level's layout and of the partition views, with the input sums that the
# flow recorded for them, so that a stage rerun meanwhile cannot mix two layouts.
HANDOFF_SOURCE := $(HANDOFF_WORK)/source
HANDOFF_RECORDS ?= build/l2_data_tile/final/inputs.md5 build/l2_data_tile/floorplan/inputs.md5 \
	build/l2_bank/final/inputs.md5 $(HANDOFF_BANK_VIEWS)/inputs.md5
HANDOFF_COPIED := $(foreach level,$(HANDOFF_LEVELS),$(foreach kind,odb v gds spef,$(call handoff_layout,$(level),$(kind)))) \
	build/l2_data_tile/pin_order.csv $(HANDOFF_BANK_VIEWS)/l2_bank.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BANK_VIEWS)/l2_bank_$(corner).lib)
handoff_record = $(HANDOFF_SOURCE)/$(subst /,.,$(patsubst build/%,%,$(1)))

# A stage that keeps no record of its inputs is guarded by the times of its outputs instead.
# Each FILE:SOURCE pair fails the set if FILE is older than SOURCE.
HANDOFF_NEWER ?=

# One level at one corner, from the copy of its final database, with the partition views of
# the set: $(call handoff_session,LEVEL,CORNER,RC)
handoff_session = LEVEL=$(1) CORNER=$(2) DB=$(HANDOFF_SOURCE)/$(1).odb SPEF=$(HANDOFF)/$(1)_$(3).spef \
	BANK_LEF=$(HANDOFF)/l2_bank.lef BANK_LIB=$(HANDOFF)/l2_bank_slow.lib

# The same from the netlist of the set, for its read-back.
handoff_netlist_session = $(call handoff_session,$(1),$(2),$(3)) READ_NETLIST=$(HANDOFF)/$(1).v

.PHONY: handoff handoff_check handoff_check_set handoff_check_views handoff_check_sdc handoff_check_model \
	handoff_check_gds handoff_check_case

handoff: SHELL := /bin/bash
handoff:
	@rm -rf $(HANDOFF) $(HANDOFF_WORK) && mkdir -p $(HANDOFF) $(HANDOFF_SOURCE) $(HANDOFF_WORK)/sdc
	@echo "hand-off set in $(HANDOFF)"

# copies of the build
	@for file in $(HANDOFF_COPIED); do record=$$(dirname $$file)/inputs.md5; \
	if [ ! -e $$file ]; then echo "$$file is missing"; exit 1; fi; \
	if [ -e $$record ] && [ $$record -nt $$file ]; then \
	echo "$$file is older than the inputs of its stage, which is being rerun"; exit 1; fi; done
	@for pair in $(HANDOFF_NEWER); do file=$${pair%:*}; source=$${pair#*:}; \
	if [ ! -e $$file ] || [ ! -e $$source ]; then echo "$$file or $$source is missing"; exit 1; fi; \
	if [ $$source -nt $$file ]; then echo "$$file is older than $$source, which it is built from"; exit 1; fi; done
	@for record in $(HANDOFF_RECORDS); do cp $$record $(HANDOFF_SOURCE)/$$(echo $${record#build/} | tr / .) || exit 1; done
	@cp $(HANDOFF_COPIED) $(HANDOFF_SOURCE)/
	@for record in $(HANDOFF_RECORDS); do if ! cmp -s $$record $(HANDOFF_SOURCE)/$$(echo $${record#build/} | tr / .); then \
	echo "$$record changed while the build was copied: a stage is being rerun"; exit 1; fi; done

# layouts, netlists and the partition views
	@cd $(HANDOFF_SOURCE) && cp l2_data_tile.gds l2_data_tile.v pin_order.csv l2_bank.gds l2_bank.v l2_bank.lef \
		$(foreach corner,$(HANDOFF_CORNERS),l2_bank_$(corner).lib) $(abspath $(HANDOFF))/

# extractions
	@for level in $(HANDOFF_LEVELS); do \
	for pair in $(HANDOFF_RC); do corner=$${pair%:*}; rc=$${pair#*:}; \
	if [ $$rc = nom ]; then cp $(HANDOFF_SOURCE)/$$level.spef $(HANDOFF)/$${level}_nom.spef || exit 1; \
	else python3 $(HANDOFF_SCRIPTS)/scale_spef.py --spef $(HANDOFF_SOURCE)/$$level.spef \
	--library $(FLOW_DIR)/lib/common.tcl --corner $$corner --output $(HANDOFF)/$${level}_$$rc.spef || exit 1; fi; \
	done; done

# tile abstract
	@DB=$(HANDOFF_SOURCE)/l2_data_tile.odb OUT=$(HANDOFF)/l2_data_tile.lef \
	$(call layout,$(HANDOFF_SCRIPTS)/tile_abstract.tcl,$(HANDOFF_WORK)/abstract.log)
	@tail -1 $(HANDOFF_WORK)/abstract.log

# tile timing models, one mode and one corner a session
	@for file in $(HANDOFF_CONSTRAINTS)/l2_data_tile/*.sdc; do sed '/set_driving_cell/d' $$file > $(HANDOFF_WORK)/sdc/$$(basename $$file); done
	@if grep -q set_driving_cell $(HANDOFF_WORK)/sdc/*.sdc; then echo "set_driving_cell left in $(HANDOFF_WORK)/sdc"; exit 1; fi
	@for mode in $(HANDOFF_MODES); do for pair in $(HANDOFF_RC); do corner=$${pair%:*}; rc=$${pair#*:}; \
	name=l2_data_tile_$$corner; if [ $$mode != full ]; then name=l2_data_tile_$${mode}_$$corner; fi; \
	$(call handoff_session,l2_data_tile,$${corner},$${rc}) SDC=$(HANDOFF_WORK)/sdc/$$mode.sdc LIBRARY=$$name \
	OUT=$(HANDOFF)/$$name.lib $(call layout,$(HANDOFF_SCRIPTS)/tile_model.tcl,$(HANDOFF_WORK)/$$name.log); \
	done; done
	@echo "timing models: $$(cd $(HANDOFF) && ls l2_data_tile*.lib | tr '\n' ' ')"

# constraints, as kept and as written back
	@for level in $(HANDOFF_LEVELS); do mkdir -p $(HANDOFF)/constraints/$$level/written \
	&& cp $(HANDOFF_CONSTRAINTS)/$$level/*.sdc $(HANDOFF)/constraints/$$level/ || exit 1; \
	for mode in $(HANDOFF_MODES); do for pair in $(HANDOFF_RC); do corner=$${pair%:*}; rc=$${pair#*:}; \
	$(call handoff_session,$${level},$${corner},$${rc}) SDC=$(HANDOFF_CONSTRAINTS)/$$level/$$mode.sdc \
	OUT=$(HANDOFF)/constraints/$$level/written/$${mode}_$$corner.sdc \
	$(call layout,$(HANDOFF_SCRIPTS)/write_sdc.tcl,$(HANDOFF_WORK)/$${level}_$${mode}_$$corner.log); \
	done; done; done
	@echo "constraints written back: $$(ls $(HANDOFF)/constraints/*/written/*.sdc | wc -l) files"

# pin order, run records, manifest and sums
	@python3 $(HANDOFF_SCRIPTS)/pin_order_table.py --csv $(HANDOFF)/pin_order.csv --output $(HANDOFF)/pin_order.rst
	@cp -r runs $(HANDOFF)/runs
	@python3 $(HANDOFF_SCRIPTS)/manifest.py --handoff $(HANDOFF) --library $(FLOW_DIR)/lib/common.tcl \
		--release $(HANDOFF_RELEASE) --stages $(HANDOFF_STAGES) \
		$(if $(HANDOFF_ECO),--eco $(HANDOFF_ECO)) $(if $(HANDOFF_CHAINS),--chains $(HANDOFF_CHAINS)) \
		$(if $(HANDOFF_STAGE_ROOT),--stage-root $(HANDOFF_STAGE_ROOT))
	@cd $(HANDOFF) && find . -type f ! -name SHA256SUMS -printf '%P\n' | sort | xargs sha256sum > SHA256SUMS
	@echo "hand-off set: $$(grep -c . $(HANDOFF)/SHA256SUMS) files, $$(du -sh $(HANDOFF) | cut -f1)"

# Read-back of the latest set. Every part runs, and the target fails if any part failed.
HANDOFF_CHECK := $(HANDOFF_WORK)/check
handoff_comma := ,

# a check session that prints its verdicts and any error from its log:
# $(call handoff_check_run,SCRIPT,LOG,SETTINGS)
handoff_check_run = { ( $(3) $(call layout,$(1),$(2)) ) > /dev/null; status=$$?; \
	grep -e '^pass' -e '^FAIL' -e '^Error' $(2); [ $$status -eq 0 ]; }
HANDOFF_CHECK_PARTS := handoff_check_set handoff_check_views handoff_check_sdc handoff_check_model handoff_check_gds

handoff_check: SHELL := /bin/bash
handoff_check:
	@rm -rf $(HANDOFF_CHECK) && mkdir -p $(HANDOFF_CHECK)
	@failed=0; for part in $(HANDOFF_CHECK_PARTS); do \
	$(MAKE) --no-print-directory -s $$part || { failed=$$((failed + 1)); echo "FAIL $$part"; }; done; \
	echo "handoff_check: $$failed of $(words $(HANDOFF_CHECK_PARTS)) parts failed"; [ $$failed -eq 0 ]

# The set against its sums, and the partition views, abstract and extraction that it holds
# against those that the tile and the partition views were built from. Each agreement is
# FILE=RECORD:INPUT, and the record is read from its copy in the work folder.
HANDOFF_AGREE ?= l2_bank_slow.lib=build/l2_data_tile/final/inputs.md5:$(HANDOFF_BANK_VIEWS)/l2_bank_slow.lib \
	l2_bank_fast.lib=build/l2_data_tile/final/inputs.md5:$(HANDOFF_BANK_VIEWS)/l2_bank_fast.lib \
	l2_bank.lef=build/l2_data_tile/floorplan/inputs.md5:$(HANDOFF_BANK_VIEWS)/l2_bank.lef \
	l2_bank_nom.spef=$(HANDOFF_BANK_VIEWS)/inputs.md5:$(call handoff_layout,l2_bank,spef)
handoff_agree = --agree $(word 1,$(subst =, ,$(1)))=$(call handoff_record,$(word 1,$(subst :, ,$(word 2,$(subst =, ,$(1)))))):$(word 2,$(subst :, ,$(1)))

handoff_check_set:
	@python3 $(HANDOFF_SCRIPTS)/check_set.py --handoff $(HANDOFF) \
		$(foreach entry,$(HANDOFF_AGREE),$(call handoff_agree,$(entry)))

# abstracts and timing models, each level's in one session with its netlist
HANDOFF_TILE_LEF ?= $(HANDOFF)/l2_data_tile.lef
HANDOFF_BANK_MODELS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/l2_bank_$(corner).lib)
HANDOFF_TILE_MODELS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(HANDOFF)/l2_data_tile_$(if $(filter full,$(mode)),,$(mode)_)$(corner).lib))
handoff_check_views: SHELL := /bin/bash
handoff_check_views:
	@mkdir -p $(HANDOFF_CHECK)/views
	@failed=0; \
	$(call handoff_check_run,$(HANDOFF_SCRIPTS)/check_views.tcl,$(HANDOFF_CHECK)/views/l2_bank.log,LEVEL=l2_bank \
	LEF_FILES="$(call macro_lefs,$(MACROS_l2_bank)) $(HANDOFF)/l2_bank.lef" NETLIST=$(HANDOFF)/l2_bank.v \
	LIB_FILES="$(call macro_libs,$(MACROS_l2_bank)) $(HANDOFF_BANK_MODELS)" MODELS="$(HANDOFF_BANK_MODELS)") || failed=1; \
	$(call handoff_check_run,$(HANDOFF_SCRIPTS)/check_views.tcl,$(HANDOFF_CHECK)/views/l2_data_tile.log,LEVEL=l2_data_tile \
	LEF_FILES="$(HANDOFF)/l2_bank.lef $(HANDOFF_TILE_LEF)" NETLIST=$(HANDOFF)/l2_data_tile.v \
	LIB_FILES="$(HANDOFF)/l2_bank_slow.lib $(HANDOFF_TILE_MODELS)" MODELS="$(HANDOFF_TILE_MODELS)") || failed=1; \
	exit $$failed

# Each mode at each corner is timed on the netlist of the set with the source constraints and
# then, in a session of its own, with the written ones, which must give the same worst setup
# and hold slack.
HANDOFF_WRITTEN ?= $(HANDOFF)/constraints
HANDOFF_CHECK_LEVELS ?= $(HANDOFF_LEVELS)
HANDOFF_CHECK_MODES ?= $(HANDOFF_MODES)
HANDOFF_CHECK_RC ?= $(HANDOFF_RC)
handoff_check_sdc: SHELL := /bin/bash
handoff_check_sdc:
	@mkdir -p $(HANDOFF_CHECK)/sdc
	@failed=0; for level in $(HANDOFF_CHECK_LEVELS); do for mode in $(HANDOFF_CHECK_MODES); do \
	for pair in $(HANDOFF_CHECK_RC); do corner=$${pair%:*}; rc=$${pair#*:}; name=$${level}_$${mode}_$$corner; \
	( $(call handoff_netlist_session,$${level},$${corner},$${rc}) MODE=$$mode SDC=$(HANDOFF)/constraints/$$level/$$mode.sdc \
	OUT=$(HANDOFF_CHECK)/sdc/$$name.source \
	$(call layout,$(HANDOFF_SCRIPTS)/check_sdc.tcl,$(HANDOFF_CHECK)/sdc/$$name.source.log) ) \
	|| { echo "FAIL $$name: the source constraints did not time"; failed=1; continue; }; \
	$(call handoff_check_run,$(HANDOFF_SCRIPTS)/check_sdc.tcl,$(HANDOFF_CHECK)/sdc/$$name.written.log,\
	$(call handoff_netlist_session,$${level},$${corner},$${rc}) MODE=$$mode REFERENCE=$(HANDOFF_CHECK)/sdc/$$name.source \
	SDC=$(HANDOFF_WRITTEN)/$$level/written/$${mode}_$$corner.sdc OUT=$(HANDOFF_CHECK)/sdc/$$name.written) || failed=1; \
	done; done; done; exit $$failed

# The tile's models in a wrapper against its own timing with the source constraints, which
# handoff_check_sdc writes first.
HANDOFF_MODEL_DIR ?= $(HANDOFF)
handoff_check_model: SHELL := /bin/bash
handoff_check_model:
	@mkdir -p $(HANDOFF_CHECK)/model
	@failed=0; for mode in $(HANDOFF_CHECK_MODES); do for pair in $(HANDOFF_CHECK_RC); do corner=$${pair%:*}; \
	name=l2_data_tile_$$corner; if [ $$mode != full ]; then name=l2_data_tile_$${mode}_$$corner; fi; \
	mkdir -p $(HANDOFF_CHECK)/model/$$name; \
	$(call handoff_check_run,$(HANDOFF_SCRIPTS)/check_model.tcl,$(HANDOFF_CHECK)/model/$$name.log,\
	CORNER=$$corner MODE=$$mode MODEL=$(HANDOFF_MODEL_DIR)/$$name.lib WORK=$(HANDOFF_CHECK)/model/$$name \
	SDC=$(HANDOFF)/constraints/l2_data_tile/written/$${mode}_$$corner.sdc \
	REFERENCE=$(HANDOFF_CHECK)/sdc/l2_data_tile_$${mode}_$$corner.source) || failed=1; \
	done; done; exit $$failed

# every master of each netlist in the merged layout
HANDOFF_TILE_GDS ?= $(HANDOFF)/l2_data_tile.gds
HANDOFF_BANK_GDS ?= $(HANDOFF)/l2_bank.gds
handoff_check_gds: SHELL := /bin/bash
handoff_check_gds:
	@failed=0; \
	$(GDS_TOOL) -zz -r $(HANDOFF_SCRIPTS)/check_gds.py -rd gds=$(HANDOFF_TILE_GDS) \
	-rd modules="l2_data_tile=$(HANDOFF)/l2_data_tile.v l2_bank=$(HANDOFF)/l2_bank.v" || failed=1; \
	$(GDS_TOOL) -zz -r $(HANDOFF_SCRIPTS)/check_gds.py -rd gds=$(HANDOFF_BANK_GDS) \
	-rd modules="l2_bank=$(HANDOFF)/l2_bank.v" || failed=1; \
	exit $$failed

# Each part must fail on a bad copy of one file of the set, with the verdict named: a sum that
# no longer matches, the tile abstract blocked over its whole bounding square, the full-mode
# constraints at slow with a smaller output budget, a tile model whose setup checks are all
# zero, the partition layout without the one instance of sg13g2_a21oi_2, and the partition
# layout with a second definition of sg13g2_a21oi_2, once renamed to sg13g2_a21oi_2$1 and once
# under its own name. The model case needs the tile's own timing in full mode at slow, which
# is taken first. A grade whose worst setup slack lies elsewhere than at the bank outputs gives
# another budget case (HANDOFF_BUDGET_CASE).
HANDOFF_CASES := $(HANDOFF_CHECK)/cases
HANDOFF_BUDGET_CASE ?= tests/cases/handoff/small_output_budget.sed

# $(call handoff_must_fail,TARGET AND SETTINGS,NAME,VERDICT)
handoff_must_fail = if $(MAKE) --no-print-directory -s $(1) > $(HANDOFF_CASES)/$(2).log 2>&1; then \
	cat $(HANDOFF_CASES)/$(2).log; echo "$(2): the check passed a bad input"; failed=1; \
	elif grep -q -e '$(3)' $(HANDOFF_CASES)/$(2).log; then grep -e '$(3)' $(HANDOFF_CASES)/$(2).log | head -2; \
	echo "$(2): failed on its case, as it must"; \
	else tail -5 $(HANDOFF_CASES)/$(2).log; echo "$(2): failed, but not with $(3)"; failed=1; fi

handoff_check_case: SHELL := /bin/bash
handoff_check_case:
	@rm -rf $(HANDOFF_CASES) && mkdir -p $(HANDOFF_CASES)/set $(HANDOFF_CASES)/model \
		$(HANDOFF_CASES)/constraints/l2_data_tile/written
	@cd $(HANDOFF_CASES)/set && echo tile > l2_data_tile.v && sha256sum l2_data_tile.v > SHA256SUMS \
		&& echo changed >> l2_data_tile.v
	@awk -f tests/cases/handoff/square_obstruction.awk $(HANDOFF)/l2_data_tile.lef > $(HANDOFF_CASES)/l2_data_tile.lef
	@sed -f $(HANDOFF_BUDGET_CASE) $(HANDOFF)/constraints/l2_data_tile/written/full_slow.sdc \
		> $(HANDOFF_CASES)/constraints/l2_data_tile/written/full_slow.sdc
	@sed -f tests/cases/handoff/zero_setup.sed $(HANDOFF)/l2_data_tile_slow.lib > $(HANDOFF_CASES)/model/l2_data_tile_slow.lib
	@$(GDS_TOOL) -zz -r tests/cases/handoff/drop_master.py -rd gds=$(HANDOFF)/l2_bank.gds -rd master=sg13g2_a21oi_2 \
		-rd out=$(HANDOFF_CASES)/l2_bank.gds
	@$(GDS_TOOL) -zz -r tests/cases/handoff/second_definition.py -rd gds=$(HANDOFF)/l2_bank.gds \
		-rd master=sg13g2_a21oi_2 -rd out=$(HANDOFF_CASES)/l2_bank_renamed.gds
	@$(GDS_TOOL) -zz -r tests/cases/handoff/second_definition.py -rd gds=$(HANDOFF)/l2_bank.gds \
		-rd master=sg13g2_a21oi_2 -rd out=$(HANDOFF_CASES)/l2_bank_twice.gds -rd twice=1
	@for pair in l2_data_tile.lef:l2_data_tile.lef model/l2_data_tile_slow.lib:l2_data_tile_slow.lib \
	constraints/l2_data_tile/written/full_slow.sdc:constraints/l2_data_tile/written/full_slow.sdc; do \
	if cmp -s $(HANDOFF_CASES)/$${pair%:*} $(HANDOFF)/$${pair#*:}; then \
	echo "handoff_check_case: the case left $${pair#*:} unchanged"; exit 1; fi; done
	@$(MAKE) --no-print-directory -s handoff_check_sdc HANDOFF_CHECK_LEVELS=l2_data_tile HANDOFF_CHECK_MODES=full \
		HANDOFF_CHECK_RC=slow:max > $(HANDOFF_CASES)/reference.log 2>&1 || { cat $(HANDOFF_CASES)/reference.log; exit 1; }
	@failed=0; \
	$(call handoff_must_fail,handoff_check_set HANDOFF=$(HANDOFF_CASES)/set,set,^FAIL SHA256SUMS: 1 files$(handoff_comma) 1 changed); \
	$(call handoff_must_fail,handoff_check_views HANDOFF_TILE_LEF=$(HANDOFF_CASES)/l2_data_tile.lef,views,^FAIL notch quarter free); \
	$(call handoff_must_fail,handoff_check_sdc HANDOFF_WRITTEN=$(HANDOFF_CASES)/constraints \
		HANDOFF_CHECK_LEVELS=l2_data_tile HANDOFF_CHECK_MODES=full HANDOFF_CHECK_RC=slow:max,sdc,^FAIL l2_data_tile full slow setup); \
	$(call handoff_must_fail,handoff_check_model HANDOFF_MODEL_DIR=$(HANDOFF_CASES)/model \
		HANDOFF_CHECK_MODES=full HANDOFF_CHECK_RC=slow:max,model,^FAIL l2_data_tile model full slow input_setup); \
	$(call handoff_must_fail,handoff_check_gds HANDOFF_BANK_GDS=$(HANDOFF_CASES)/l2_bank.gds,gds,^FAIL .*missing sg13g2_a21oi_2); \
	$(call handoff_must_fail,handoff_check_gds \
		HANDOFF_BANK_GDS=$(HANDOFF_CASES)/l2_bank_renamed.gds,gds_renamed,^FAIL .*(0 twice$(handoff_comma) 1 with a \$$ suffix): sg13g2_a21oi_2\$$1$$); \
	$(call handoff_must_fail,handoff_check_gds \
		HANDOFF_BANK_GDS=$(HANDOFF_CASES)/l2_bank_twice.gds,gds_twice,^FAIL .*(1 twice$(handoff_comma) 0 with a \$$ suffix): sg13g2_a21oi_2$$); \
	exit $$failed
