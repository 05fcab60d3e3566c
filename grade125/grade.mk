# Release 2.0: the 125 MHz grade
#
# The grade is the design of release 1.2 laid out again with pll_clk at 8.0 ns. Its sources are
# a copy of 1.2's (the RTL, bench and model patched by 1.1 and 1.2, and 1.2's constraints) with
# the project's flow, scripts, tools and tests, then the grade's own patches and settings. The
# copy lies in a build tree of its own, build/g125/src, whose build folder is build/g125/work,
# so no file that a 1.x build reads changes, and no 1.x target writes into the grade's tree
# or the reverse. The grade's targets run the copy's own make with the copy as its root.

.PHONY: g125_source g125_layouts

G125 := build/g125
G125_RELEASE := 2.0
G125_BANK_LEVEL := l2_bank_125
G125_TILE_LEVEL := l2_data_tile_125
# A release built on the grade (2.1) names a folder of its own patches and flow files here, and
# one built on that release (2.1.1) adds patches of its own, which apply after those.
G125_EXTRA :=
G125_MORE_PATCHES :=
G125_SRC := $(G125)/src
G125_WORK := $(G125)/work
G125_STAGING := $(G125)/staging
G125_PATCHES = $(sort $(wildcard grade125/*.patch)) $(if $(G125_EXTRA),$(sort $(wildcard $(G125_EXTRA)/*.patch))) \
	$(G125_MORE_PATCHES)
G125_EXTRA_FLOW = $(if $(G125_EXTRA),$(sort $(wildcard $(G125_EXTRA)/*.tcl)))
G125_FILES = $(G125_PATCHES) $(G125_EXTRA_FLOW) grade125/settings.tcl grade125/post_route.tcl
# what the copy takes from this checkout besides the 1.2 sources
G125_TREE := Makefile flow scripts tools tests eco grade125 grade21 grade211 grade212 deriv30

# The copy's make: $(call g125_make,TARGETS AND VARIABLES)
g125_make = $(MAKE) --no-print-directory -C $(G125_SRC) $(1)

# The copy is made afresh in a staging folder, and only the files that differ are replaced, when a 1.2 source, a grade file or a file of the tree changes content.
# Stages in the copy rerun only when their own inputs change, as in this checkout.
$(G125)/source/inputs.md5: $(ECO2)/source/patched FORCE
	@mkdir -p $(@D)
	@md5sum $(ECO2)/source/patched $(G125_FILES) $(sort $(shell find $(G125_TREE) -type f)) > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

g125_source: $(G125)/source/patched
$(G125)/source/patched: $(G125)/source/inputs.md5
	@echo "sources of release $(G125_RELEASE) in $(G125_SRC)"
	@rm -rf $(G125_STAGING) $@ $(@D)/patch.log
	@mkdir -p $(G125_STAGING) $(G125_WORK)
	@cp -r $(G125_TREE) $(G125_STAGING)/
	@cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/model $(ECO2_SRC)/tb $(ECO2_SRC)/constraints $(G125_STAGING)/
	@cp grade125/settings.tcl $(G125_STAGING)/flow/lib/grade.tcl
	@cp grade125/post_route.tcl $(G125_STAGING)/flow/lib/post_route.tcl
	@$(if $(G125_EXTRA_FLOW),cp $(G125_EXTRA_FLOW) $(G125_STAGING)/flow/lib/)
	@for file in $(G125_PATCHES); do echo "$$file" >> $(@D)/patch.log; \
	patch -d $(G125_STAGING) -p1 --no-backup-if-mismatch -F0 --forward -i $(CURDIR)/$$file \
	< /dev/null >> $(@D)/patch.log 2>&1 || { cat $(@D)/patch.log; echo "$$file does not apply"; exit 1; }; done
	@rejects=$$(find $(G125_STAGING) -name '*.rej'); \
	if [ -n "$$rejects" ]; then echo "rejects left in the grade's sources:" $$rejects; exit 1; fi
	@ln -s ../work $(G125_STAGING)/build
	@mkdir -p $(G125_SRC) && rsync -rl --checksum --delete $(G125_STAGING)/ $(G125_SRC)/
	@rm -rf $(G125_STAGING)
	@cp $< $@
	@echo "$(words $(G125_PATCHES)) patches applied: $(notdir $(G125_PATCHES))"

# Both levels from synthesis to GDS, the partition's views first, since the top reads them.
g125_layouts: g125_source
	@$(call g125_make,DESIGN=l2_bank all)
	@$(call g125_make,DESIGN=l2_data_tile all)
