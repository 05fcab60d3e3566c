# Release 1.2: the rate mux's stop inside a switch, fixed by a second ECO of the top
#
# The patches of eco/1.2 apply after those of release 1.1, to a copy of 1.1's patched sources in
# a build tree of their own, so that release 1.1 is still synthesized and signed off from its own
# patches alone. The copy also takes the constraints, which 1.2 changes for the tile's new clear
# while the layouts of 1.0.1 and 1.1 are still built and signed off from the released ones. The
# partition of 1.1 stands as it is.

.PHONY: eco2_source eco2_synth

ECO2 := build/eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES = $(sort $(wildcard eco/1.2/*.patch))
ECO2_CONSTRAINTS := $(ECO2_SRC)/constraints

# Patched sources: 1.1's patched copy (whose stamp lists every released file and 1.1 patch) and
# the released constraints, then the patches of 1.2 in name order, with no fuzz.
$(ECO2)/source/inputs.md5: $(ECO)/source/patched FORCE
	@mkdir -p $(@D)
	@md5sum $(ECO)/source/patched $(ECO2_PATCHES) $(sort $(shell find constraints -type f)) > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

eco2_source: $(ECO2)/source/patched
$(ECO2)/source/patched: $(ECO2)/source/inputs.md5
	@echo "1.2 patched sources in $(ECO2_SRC)"
	@rm -rf $(ECO2_SRC) $@ $(@D)/patch.log
	@mkdir -p $(ECO2_SRC) && cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb constraints $(ECO2_SRC)/
	@for file in $(ECO2_PATCHES); do echo "$$file" >> $(@D)/patch.log; \
	patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch -F0 --forward -i $(CURDIR)/$$file \
	< /dev/null >> $(@D)/patch.log 2>&1 || { cat $(@D)/patch.log; echo "$$file does not apply"; exit 1; }; done
	@rejects=$$(find $(ECO2_SRC) -name '*.rej'); \
	if [ -n "$$rejects" ]; then echo "rejects left in the 1.2 sources:" $$rejects; exit 1; fi
	@cp $< $@
	@echo "$(words $(ECO2_PATCHES)) patches of 1.2 applied after those of 1.1: $(notdir $(ECO2_PATCHES))"

# Reference synthesis of the top from the 1.2 sources and constraints, with the released script
# and settings. The partition is unchanged, so the top reads the released partition's slow view, as
# the reference synthesis of 1.1 does.
ECO2_RTL_l2_data_tile = $(foreach folder,cells top,$(sort $(shell find $(ECO2_SRC)/rtl/$(folder) -name '*.sv')))
INPUTS_eco2_l2_data_tile = $(ECO2_RTL_l2_data_tile) $(wildcard $(ECO2_CONSTRAINTS)/l2_data_tile/*.sdc) \
	$(SYNTHESIS_SCRIPT) $(BANK_LIB)

$(ECO2)/l2_data_tile/synth/inputs.md5: $(ECO2)/source/patched FORCE
	@mkdir -p $(@D)
	@md5sum $(sort $(INPUTS_eco2_l2_data_tile)) > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

eco2_synth: $(ECO2)/l2_data_tile/synth/l2_data_tile.v
$(ECO2)/l2_data_tile/synth/l2_data_tile.v: $(ECO2)/l2_data_tile/synth/inputs.md5
	@echo "synthesis of l2_data_tile, 1.2 sources"
	@start=$$(date +%s); SYNTH_BLOCK_LIBS=$(BANK_LIB) \
	$(call synthesize,l2_data_tile,$(@D),$(ECO2_CONSTRAINTS)/l2_data_tile/$(MODE).sdc,$(ECO2_RTL_l2_data_tile),); \
	echo "synth $$(( $$(date +%s) - start )) s" > $(@D)/runtime.txt

# ECO of the top on release 1.1's changed layout
# The top's second change starts from 1.1's changed top with sign-off's extraction of it, and is
# timed with 1.1's changed partition views. Its GDS takes 1.1's changed partition layout.
.PHONY: eco2_tile
ECO2_TILE := $(ECO2)/l2_data_tile/layout
ECO2_TILE_START := $(ECO_TILE)/l2_data_tile.odb
ECO2_TILE_PARASITICS ?= build/signoff/l2_data_tile_eco/parasitics
INPUTS_eco2_tile = $(ECO2_TILE_START) $(wildcard $(ECO2_TILE_PARASITICS)/*.spef) flow/l2_data_tile/eco_rate_mux.tcl \
	flow/l2_data_tile/config.tcl flow/l2_data_tile/setup.tcl $(wildcard flow/lib/*.tcl) \
	$(wildcard $(ECO2_CONSTRAINTS)/l2_data_tile/*.sdc) $(ECO_BANK_VIEWS)/l2_bank.lef \
	$(wildcard $(ECO_BANK_VIEWS)/l2_bank_*.lib) tools/tools.mk $(LAYOUT_HOOKS)

$(ECO2_TILE)/inputs.md5: $(ECO2_TILE_START) $(ECO2)/source/patched FORCE
	@mkdir -p $(@D)
	@md5sum $(sort $(INPUTS_eco2_tile)) > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

eco2_tile: $(ECO2_TILE)/l2_data_tile.gds
$(ECO2_TILE)/l2_data_tile.odb: $(ECO2_TILE)/inputs.md5
	@echo "ECO of l2_data_tile on $(ECO2_TILE_START)"
	@test -s $(ECO2_TILE_PARASITICS)/slow_1p08V_125C.spef || \
	{ echo "no sign-off extraction of 1.1's changed tile in $(ECO2_TILE_PARASITICS)"; exit 1; }
	@start=$$(date +%s); STAGE_DIR=$(ECO2_TILE) DESIGN=l2_data_tile PREVIOUS=$(ECO2_TILE_START) \
	SDC=$(ECO2_CONSTRAINTS)/l2_data_tile/full.sdc ECO_PARASITICS=$(ECO2_TILE_PARASITICS) \
	BANK_LEF=$(ECO_BANK_VIEWS)/l2_bank.lef BANK_LIB=$(ECO_BANK_VIEWS)/l2_bank_slow.lib \
	$(call layout,flow/l2_data_tile/eco_rate_mux.tcl,$(ECO2_TILE)/eco.log); \
	echo "eco $$(( $$(date +%s) - start )) s" > $(ECO2_TILE)/runtime.txt
	@cat $(ECO2_TILE)/route_summary.txt

$(ECO2_TILE)/l2_data_tile.gds: $(ECO2_TILE)/l2_data_tile.odb $(ECO_BANK)/l2_bank.gds flow/lib/merge_gds.py
	@$(call merge_gds,$(ECO2_TILE)/l2_data_tile.def,$(ECO_TILE_LEFS),$(KIT_CELL_GDS) $(ECO_BANK)/l2_bank.gds,$@,$(ECO2_TILE)/gds.log)
	@tail -1 $(ECO2_TILE)/gds.log
