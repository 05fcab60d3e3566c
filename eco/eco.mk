# Late changes to the released RTL: patched sources and their reference synthesis

.PHONY: eco_source eco_synth

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_RELEASED = $(sort $(shell find rtl model tb -type f))

# Patched sources
# The copy is made afresh when a patch or a released file changes content. Patches apply in
# name order with no fuzz, and --forward makes a patch that looks reversed or already applied
# fail instead of asking.
$(ECO)/source/inputs.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(ECO_PATCHES) $(ECO_RELEASED) > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

eco_source: $(ECO)/source/patched
$(ECO)/source/patched: $(ECO)/source/inputs.md5
	@echo "patched sources in $(ECO_SRC)"
	@rm -rf $(ECO_SRC) $@ $(@D)/patch.log
	@mkdir -p $(ECO_SRC) && cp -r rtl model tb $(ECO_SRC)/
	@for file in $(ECO_PATCHES); do echo "$$file" >> $(@D)/patch.log; \
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -F0 --forward -i $(CURDIR)/$$file \
	< /dev/null >> $(@D)/patch.log 2>&1 || { cat $(@D)/patch.log; echo "$$file does not apply"; exit 1; }; done
	@rejects=$$(find $(ECO_SRC) -name '*.rej'); \
	if [ -n "$$rejects" ]; then echo "rejects left in the patched sources:" $$rejects; exit 1; fi
	@cp $< $@
	@echo "$(words $(ECO_PATCHES)) patches applied: $(notdir $(ECO_PATCHES))"

# Reference synthesis of each level, with the released script, constraints and settings. The
# tile reads the released partition's slow view, since the partition keeps its ports.
ECO_NETLISTS := $(ECO)/l2_bank/synth/l2_bank.v $(ECO)/l2_data_tile/synth/l2_data_tile.v
eco_rtl = $(foreach folder,cells $(1),$(sort $(shell find $(ECO_SRC)/rtl/$(folder) -name '*.sv')))
ECO_RTL_l2_bank = $(call eco_rtl,bank)
ECO_RTL_l2_data_tile = $(call eco_rtl,top)
INPUTS_eco_l2_bank = $(ECO_RTL_l2_bank) $(wildcard constraints/l2_bank/*.sdc) $(SYNTHESIS_SCRIPT)
INPUTS_eco_l2_data_tile = $(ECO_RTL_l2_data_tile) $(wildcard constraints/l2_data_tile/*.sdc) \
	$(SYNTHESIS_SCRIPT) $(BANK_LIB)

$(ECO)/%/synth/inputs.md5: $(ECO)/source/patched FORCE
	@mkdir -p $(@D)
	@md5sum $(sort $(INPUTS_eco_$*)) > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

eco_synth: $(ECO_NETLISTS)

$(ECO)/l2_bank/synth/l2_bank.v: $(ECO)/l2_bank/synth/inputs.md5
	@echo "synthesis of l2_bank, patched"
	@start=$$(date +%s); SYNTH_BLOCK_LIBS= \
	$(call synthesize,l2_bank,$(@D),constraints/l2_bank/$(MODE).sdc,$(ECO_RTL_l2_bank),$(MACROS_l2_bank)); \
	echo "synth $$(( $$(date +%s) - start )) s" > $(@D)/runtime.txt

$(ECO)/l2_data_tile/synth/l2_data_tile.v: $(ECO)/l2_data_tile/synth/inputs.md5
	@echo "synthesis of l2_data_tile, patched"
	@start=$$(date +%s); SYNTH_BLOCK_LIBS=$(BANK_LIB) \
	$(call synthesize,l2_data_tile,$(@D),constraints/l2_data_tile/$(MODE).sdc,$(ECO_RTL_l2_data_tile),); \
	echo "synth $$(( $$(date +%s) - start )) s" > $(@D)/runtime.txt

# ECO on the partition's released layout
# The ECO starts from the released final database with sign-off's extraction of it, and writes
# the changed database, DEF, netlist, extraction and GDS. The views follow from that layout,
# one corner a session, and the abstract must keep every pin of the released one.
.PHONY: eco_bank eco_bank_views
ECO_BANK := $(ECO)/l2_bank/layout
ECO_BANK_START := build/l2_bank/final/l2_bank.odb
ECO_BANK_PARASITICS ?= build/signoff/l2_bank/parasitics
ECO_BANK_LEFS = $(TECH_LEF) $(CELL_LEF) $(call macro_lefs,$(MACROS_l2_bank))
INPUTS_eco_bank = $(ECO_BANK_START) build/l2_bank/place/chains.txt $(wildcard $(ECO_BANK_PARASITICS)/*.spef) flow/l2_bank/eco.tcl \
	flow/l2_bank/config.tcl $(wildcard flow/lib/*.tcl) $(wildcard constraints/l2_bank/*.sdc) tools/tools.mk \
	$(LAYOUT_HOOKS)

$(ECO_BANK)/inputs.md5: $(ECO_BANK_START) FORCE
	@mkdir -p $(@D)
	@md5sum $(sort $(INPUTS_eco_bank)) > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

eco_bank: $(ECO_BANK)/l2_bank.gds
$(ECO_BANK)/l2_bank.odb: $(ECO_BANK)/inputs.md5
	@echo "ECO of l2_bank on $(ECO_BANK_START)"
	@test -s $(ECO_BANK_PARASITICS)/slow_1p08V_125C.spef || \
	{ echo "no sign-off extraction of the released partition in $(ECO_BANK_PARASITICS)"; exit 1; }
	@start=$$(date +%s); STAGE_DIR=$(ECO_BANK) DESIGN=l2_bank PREVIOUS=$(ECO_BANK_START) \
	SDC=constraints/l2_bank/full.sdc ECO_PARASITICS=$(ECO_BANK_PARASITICS) ECO_CHAINS=build/l2_bank/place/chains.txt \
	$(call layout,flow/l2_bank/eco.tcl,$(ECO_BANK)/eco.log); \
	echo "eco $$(( $$(date +%s) - start )) s" > $(ECO_BANK)/runtime.txt
	@cat $(ECO_BANK)/route_summary.txt

$(ECO_BANK)/l2_bank.gds: $(ECO_BANK)/l2_bank.odb flow/lib/merge_gds.py
	@$(call merge_gds,$(ECO_BANK)/l2_bank.def,$(ECO_BANK_LEFS),$(KIT_CELL_GDS) $(call macro_gds,$(MACROS_l2_bank)),$@,$(ECO_BANK)/gds.log)
	@tail -1 $(ECO_BANK)/gds.log

ECO_BANK_VIEWS := $(ECO)/l2_bank/views
eco_bank_views: $(ECO_BANK_VIEWS)/l2_bank.lef
$(ECO_BANK_VIEWS)/l2_bank.lef: $(ECO_BANK)/l2_bank.odb flow/l2_bank/views.tcl scripts/lef_pins.py
	@echo "views of the changed l2_bank"
	@rm -rf $(ECO_BANK_VIEWS) && mkdir -p $(ECO_BANK_VIEWS)/sdc
	@md5sum $(ECO_BANK)/l2_bank.odb $(ECO_BANK)/l2_bank.spef flow/l2_bank/views.tcl $(wildcard constraints/l2_bank/*.sdc) \
	> $(ECO_BANK_VIEWS)/inputs.md5
	@for file in $(wildcard constraints/l2_bank/*.sdc); do sed '/set_driving_cell/d' $$file > $(ECO_BANK_VIEWS)/sdc/$$(basename $$file); done
	@for corner in $(VIEW_CORNERS); do \
	STAGE_DIR=$(ECO_BANK_VIEWS) DESIGN=l2_bank PREVIOUS=$(ECO_BANK)/l2_bank.odb VIEW=lib CORNER=$$corner \
	SDC=$(ECO_BANK_VIEWS)/sdc/full.sdc SPEF=$(ECO_BANK)/l2_bank.spef \
	$(call layout,flow/l2_bank/views.tcl,$(ECO_BANK_VIEWS)/$$corner.log); done
	@STAGE_DIR=$(ECO_BANK_VIEWS)/abstract DESIGN=l2_bank PREVIOUS=$(ECO_BANK)/l2_bank.odb VIEW=lef CORNER=slow \
	$(call layout,flow/l2_bank/views.tcl,$(ECO_BANK_VIEWS)/lef.log)
	@python3 scripts/lef_pins.py build/l2_bank/views/l2_bank.lef $(ECO_BANK_VIEWS)/abstract/l2_bank.lef \
	> $(ECO_BANK_VIEWS)/lef_pins.txt || { cat $(ECO_BANK_VIEWS)/lef_pins.txt; exit 1; }
	@cat $(ECO_BANK_VIEWS)/lef_pins.txt
	@cp $(ECO_BANK_VIEWS)/abstract/l2_bank.lef $@

# ECO on the tile's released layout
# The top's change is timed with the changed partition's views, and its GDS takes the changed
# partition's layout.
.PHONY: eco_tile
ECO_TILE := $(ECO)/l2_data_tile/layout
ECO_TILE_START := build/l2_data_tile/final/l2_data_tile.odb
ECO_TILE_PARASITICS ?= build/signoff/l2_data_tile/parasitics
ECO_TILE_LEFS = $(TECH_LEF) $(CELL_LEF) $(abspath $(ECO_BANK_VIEWS)/l2_bank.lef)
INPUTS_eco_tile = $(ECO_TILE_START) $(wildcard $(ECO_TILE_PARASITICS)/*.spef) flow/l2_data_tile/eco.tcl \
	flow/l2_data_tile/config.tcl flow/l2_data_tile/setup.tcl $(wildcard flow/lib/*.tcl) \
	$(wildcard constraints/l2_data_tile/*.sdc) $(ECO_BANK_VIEWS)/l2_bank.lef \
	$(wildcard $(ECO_BANK_VIEWS)/l2_bank_*.lib) tools/tools.mk $(LAYOUT_HOOKS)

$(ECO_TILE)/inputs.md5: $(ECO_TILE_START) $(ECO_BANK_VIEWS)/l2_bank.lef FORCE
	@mkdir -p $(@D)
	@md5sum $(sort $(INPUTS_eco_tile)) > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

eco_tile: $(ECO_TILE)/l2_data_tile.gds
$(ECO_TILE)/l2_data_tile.odb: $(ECO_TILE)/inputs.md5
	@echo "ECO of l2_data_tile on $(ECO_TILE_START)"
	@test -s $(ECO_TILE_PARASITICS)/slow_1p08V_125C.spef || \
	{ echo "no sign-off extraction of the released tile in $(ECO_TILE_PARASITICS)"; exit 1; }
	@start=$$(date +%s); STAGE_DIR=$(ECO_TILE) DESIGN=l2_data_tile PREVIOUS=$(ECO_TILE_START) \
	SDC=constraints/l2_data_tile/full.sdc ECO_PARASITICS=$(ECO_TILE_PARASITICS) \
	BANK_LEF=$(ECO_BANK_VIEWS)/l2_bank.lef BANK_LIB=$(ECO_BANK_VIEWS)/l2_bank_slow.lib \
	$(call layout,flow/l2_data_tile/eco.tcl,$(ECO_TILE)/eco.log); \
	echo "eco $$(( $$(date +%s) - start )) s" > $(ECO_TILE)/runtime.txt
	@cat $(ECO_TILE)/route_summary.txt

$(ECO_TILE)/l2_data_tile.gds: $(ECO_TILE)/l2_data_tile.odb $(ECO_BANK)/l2_bank.gds flow/lib/merge_gds.py
	@$(call merge_gds,$(ECO_TILE)/l2_data_tile.def,$(ECO_TILE_LEFS),$(KIT_CELL_GDS) $(ECO_BANK)/l2_bank.gds,$@,$(ECO_TILE)/gds.log)
	@tail -1 $(ECO_TILE)/gds.log

# The abstract check must fail on a changed abstract with one pin shape moved by a site.
.PHONY: lef_pins_case
lef_pins_case:
	@mkdir -p $(ECO)/cases
	@awk -f tests/cases/eco/moved_pin.awk $(ECO_BANK_VIEWS)/l2_bank.lef > $(ECO)/cases/l2_bank.lef
	@if cmp -s $(ECO_BANK_VIEWS)/l2_bank.lef $(ECO)/cases/l2_bank.lef; then echo "lef_pins_case: the case moved nothing"; exit 1; fi
	@if python3 scripts/lef_pins.py build/l2_bank/views/l2_bank.lef $(ECO)/cases/l2_bank.lef > $(ECO)/cases/lef_pins.log; then \
	cat $(ECO)/cases/lef_pins.log; echo "lef_pins passed an abstract with a moved pin"; exit 1; fi
	@grep -q '^FAIL pin cfg_clear\[0\]: shapes differ' $(ECO)/cases/lef_pins.log \
	|| { cat $(ECO)/cases/lef_pins.log; echo "lef_pins failed, but not on the moved pin"; exit 1; }
	@grep '^FAIL' $(ECO)/cases/lef_pins.log | head -2
	@echo "lef_pins failed on the moved pin, as it must"

# Hand-off set of release 1.1
# The set is written from the changed layouts of both levels and the changed partition's views,
# and read back. Each ECO stage's own record of its inputs guards the copies, the views must be
# newer than the layout that they were built from, and the tile's GDS newer than the
# partition's GDS that it takes. The tile keeps its pin order.
.PHONY: eco_handoff
ECO_HANDOFF_VIEWS = $(ECO_BANK_VIEWS)/l2_bank.lef $(foreach corner,slow typ fast,$(ECO_BANK_VIEWS)/l2_bank_$(corner).lib)
ECO_HANDOFF_SETTINGS = HANDOFF=build/handoff_1_1 HANDOFF_WORK=build/handoff_1_1_work HANDOFF_RELEASE=1.1 \
	HANDOFF_LAYOUT_l2_bank=$(ECO_BANK) HANDOFF_LAYOUT_l2_data_tile=$(ECO_TILE) HANDOFF_BANK_VIEWS=$(ECO_BANK_VIEWS) \
	HANDOFF_RECORDS="$(ECO_BANK)/inputs.md5 $(ECO_TILE)/inputs.md5" \
	HANDOFF_NEWER="$(foreach view,$(ECO_HANDOFF_VIEWS),$(view):$(ECO_BANK)/l2_bank.odb $(view):$(ECO_BANK)/l2_bank.spef) \
	$(ECO_TILE)/l2_data_tile.gds:$(ECO_BANK)/l2_bank.gds" \
	HANDOFF_AGREE="$(foreach view,$(ECO_HANDOFF_VIEWS),$(notdir $(view))=$(ECO_TILE)/inputs.md5:$(view))" \
	HANDOFF_STAGES="$(foreach level,l2_bank l2_data_tile,$(foreach stage,synth floorplan grid place cts grt route final,\
	build/$(level)/$(stage)/inputs.md5)) $(ECO_BANK)/inputs.md5 $(ECO_BANK_VIEWS)/inputs.md5 $(ECO_TILE)/inputs.md5" \
	HANDOFF_ECO="l2_bank=$(ECO_BANK):$(ECO_BANK_START) l2_data_tile=$(ECO_TILE):$(ECO_TILE_START)" \
	HANDOFF_CHAINS=l2_bank=build/l2_bank/place/chains.txt:$(ECO_BANK)/chains.txt

eco_handoff:
	@$(MAKE) --no-print-directory handoff handoff_check handoff_check_case $(ECO_HANDOFF_SETTINGS)
