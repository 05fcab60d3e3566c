# Release 1.3: scan_en behind test_mode, and reset domains that clear at a clock edge
#
# The patches of eco/1.3 apply after those of 1.2, to a copy of 1.2's patched sources and
# constraints in a build tree of their own, so that 1.2 is still synthesized and signed off from
# its own patches. The partition of 1.1 stands as it is.

.PHONY: eco3_source eco3_synth eco3_tile eco3_layouts

ECO3 := build/eco3
ECO3_SRC := $(ECO3)/src
ECO3_PATCHES = $(sort $(wildcard eco/1.3/*.patch))
ECO3_CONSTRAINTS := $(ECO3_SRC)/constraints

# Patched sources: 1.2's patched copy, whose stamp lists the files and patches it was made from,
# then the patches of 1.3 in name order, with no fuzz.
$(ECO3)/source/inputs.md5: $(ECO2)/source/patched FORCE
	@mkdir -p $(@D)
	@md5sum $(ECO2)/source/patched $(ECO3_PATCHES) > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

eco3_source: $(ECO3)/source/patched
$(ECO3)/source/patched: $(ECO3)/source/inputs.md5
	@echo "1.3 patched sources in $(ECO3_SRC)"
	@rm -rf $(ECO3_SRC) $@ $(@D)/patch.log
	@mkdir -p $(ECO3_SRC) && cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/model $(ECO2_SRC)/tb $(ECO2_SRC)/constraints $(ECO3_SRC)/
	@for file in $(ECO3_PATCHES); do echo "$$file" >> $(@D)/patch.log; \
	patch -d $(ECO3_SRC) -p1 --no-backup-if-mismatch -F0 --forward -i $(CURDIR)/$$file \
	< /dev/null >> $(@D)/patch.log 2>&1 || { cat $(@D)/patch.log; echo "$$file does not apply"; exit 1; }; done
	@rejects=$$(find $(ECO3_SRC) -name '*.rej'); \
	if [ -n "$$rejects" ]; then echo "rejects left in the 1.3 sources:" $$rejects; exit 1; fi
	@cp $< $@
	@echo "$(words $(ECO3_PATCHES)) patches of 1.3 applied after those of 1.2: $(notdir $(ECO3_PATCHES))"

# Reference synthesis of the top from the 1.3 sources and 1.2's constraints, with the released
# script and settings, reading the released partition's slow view as 1.1 and 1.2 do.
ECO3_RTL_l2_data_tile = $(foreach folder,cells top,$(sort $(shell find $(ECO3_SRC)/rtl/$(folder) -name '*.sv')))
INPUTS_eco3_l2_data_tile = $(ECO3_RTL_l2_data_tile) $(wildcard $(ECO3_CONSTRAINTS)/l2_data_tile/*.sdc) \
	$(SYNTHESIS_SCRIPT) $(BANK_LIB)

$(ECO3)/l2_data_tile/synth/inputs.md5: $(ECO3)/source/patched FORCE
	@mkdir -p $(@D)
	@md5sum $(sort $(INPUTS_eco3_l2_data_tile)) > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

eco3_synth: $(ECO3)/l2_data_tile/synth/l2_data_tile.v
$(ECO3)/l2_data_tile/synth/l2_data_tile.v: $(ECO3)/l2_data_tile/synth/inputs.md5
	@echo "synthesis of l2_data_tile, 1.3 sources"
	@start=$$(date +%s); SYNTH_BLOCK_LIBS=$(BANK_LIB) \
	$(call synthesize,l2_data_tile,$(@D),$(ECO3_CONSTRAINTS)/l2_data_tile/$(MODE).sdc,$(ECO3_RTL_l2_data_tile),); \
	echo "synth $$(( $$(date +%s) - start )) s" > $(@D)/runtime.txt

# ECO of the top on release 1.2's final top
# The change starts from 1.2's top with sign-off's extraction of it and is timed with 1.1's
# partition views. Neither ECO of the top touched its chains, so the chain list of the top's
# placement is the one released with 1.2, and the ECO writes the new one beside its database.
ECO3_TILE := $(ECO3)/l2_data_tile/layout
ECO3_TILE_START := $(ECO2_TILE)/l2_data_tile.odb
ECO3_TILE_PARASITICS ?= build/signoff/l2_data_tile_eco2/parasitics
ECO3_RELEASED_CHAINS := build/l2_data_tile/place/chains.txt
INPUTS_eco3_tile = $(ECO3_TILE_START) $(wildcard $(ECO3_TILE_PARASITICS)/*.spef) $(ECO3_RELEASED_CHAINS) \
	flow/l2_data_tile/eco_reset_domains.tcl flow/l2_data_tile/config.tcl flow/l2_data_tile/setup.tcl \
	$(wildcard flow/lib/*.tcl) $(wildcard $(ECO3_CONSTRAINTS)/l2_data_tile/*.sdc) $(ECO_BANK_VIEWS)/l2_bank.lef \
	$(wildcard $(ECO_BANK_VIEWS)/l2_bank_*.lib) tools/tools.mk $(LAYOUT_HOOKS)

$(ECO3_TILE)/inputs.md5: $(ECO3_TILE_START) $(ECO3)/source/patched FORCE
	@mkdir -p $(@D)
	@md5sum $(sort $(INPUTS_eco3_tile)) > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

eco3_tile: $(ECO3_TILE)/l2_data_tile.gds
$(ECO3_TILE)/l2_data_tile.odb: $(ECO3_TILE)/inputs.md5
	@echo "ECO of l2_data_tile on $(ECO3_TILE_START)"
	@for corner in slow_1p08V_125C fast_1p32V_m40C; do test -s $(ECO3_TILE_PARASITICS)/$$corner.spef || \
	{ echo "no sign-off extraction of 1.2's top at $$corner in $(ECO3_TILE_PARASITICS)"; exit 1; }; done
	@if [ $(ECO3_TILE_START) -nt $(ECO3_TILE_PARASITICS)/slow_1p08V_125C.spef ]; then \
	echo "$(ECO3_TILE_PARASITICS) is older than $(ECO3_TILE_START)"; exit 1; fi
	@start=$$(date +%s); STAGE_DIR=$(ECO3_TILE) DESIGN=l2_data_tile PREVIOUS=$(ECO3_TILE_START) \
	SDC=$(ECO3_CONSTRAINTS)/l2_data_tile/full.sdc ECO_PARASITICS=$(ECO3_TILE_PARASITICS) \
	BANK_LEF=$(ECO_BANK_VIEWS)/l2_bank.lef BANK_LIB=$(ECO_BANK_VIEWS)/l2_bank_slow.lib \
	RELEASED_CHAINS=$(ECO3_RELEASED_CHAINS) \
	$(call layout,flow/l2_data_tile/eco_reset_domains.tcl,$(ECO3_TILE)/eco.log); \
	echo "eco $$(( $$(date +%s) - start )) s" > $(ECO3_TILE)/runtime.txt
	@cat $(ECO3_TILE)/route_summary.txt

$(ECO3_TILE)/l2_data_tile.gds: $(ECO3_TILE)/l2_data_tile.odb $(ECO_BANK)/l2_bank.gds flow/lib/merge_gds.py
	@$(call merge_gds,$(ECO3_TILE)/l2_data_tile.def,$(ECO_TILE_LEFS),$(KIT_CELL_GDS) $(ECO_BANK)/l2_bank.gds,$@,$(ECO3_TILE)/gds.log)
	@tail -1 $(ECO3_TILE)/gds.log

# Layouts of 1.3 from a clean tree: 1.0.1's levels, 1.1's and 1.2's ECOs with sign-off's
# extraction of each top they start from, then the ECO of 1.3. An extraction is taken again only
# when its layout is newer, since each one stamps its own date into the ECO's inputs.
# $(call eco3_extraction,CONFIG,OUT,DATABASE)
eco3_extraction = if [ -s $(2)/parasitics/slow_1p08V_125C.spef ] && [ ! $(3) -nt $(2)/parasitics/slow_1p08V_125C.spef ]; \
	then echo "sign-off extraction in $(2) is newer than $(3)"; \
	else signoff run $(1) --only slack -j 8 --out $(2); fi

eco3_layouts: SHELL := /bin/bash
eco3_layouts:
	@$(MAKE) --no-print-directory DESIGN=l2_bank all
	@$(MAKE) --no-print-directory DESIGN=l2_data_tile all
	@$(call eco3_extraction,signoff/l2_bank.toml,build/signoff/l2_bank,build/l2_bank/final/l2_bank.odb)
	@$(MAKE) --no-print-directory eco_source eco_synth eco_bank eco_bank_views
	@$(call eco3_extraction,signoff/l2_data_tile.toml,build/signoff/l2_data_tile,build/l2_data_tile/final/l2_data_tile.odb)
	@$(MAKE) --no-print-directory eco_tile
	@$(call eco3_extraction,signoff/l2_data_tile_eco.toml,build/signoff/l2_data_tile_eco,$(ECO_TILE)/l2_data_tile.odb)
	@$(MAKE) --no-print-directory eco2_source eco2_synth eco2_tile
	@$(call eco3_extraction,signoff/l2_data_tile_eco2.toml,build/signoff/l2_data_tile_eco2,$(ECO2_TILE)/l2_data_tile.odb)
	@$(MAKE) --no-print-directory eco3_source eco3_synth eco3_tile
