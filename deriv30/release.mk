# Release 3.0: the 1,024-row derivative of the tile at 115 MHz
#
# The derivative's sources are 2.1.1's (1.2's RTL with the grade's, 2.1's and 2.1.1's patches)
# with the patches of this folder, in a build tree of their own (build/d30). Both levels are laid
# out there from synthesis. The copy's make runs with the copy as its root, as for the grades.

D30 := build/d30
D30_PATCHES = $(sort $(wildcard grade211/*.patch)) $(sort $(wildcard deriv30/*.patch))
D30_VARIABLES = G125=$(D30) G125_RELEASE=3.0 G125_BANK_LEVEL=l2_bank_1024 G125_TILE_LEVEL=l2_data_tile_1024 \
	G125_EXTRA=grade21 G125_MORE_PATCHES="$(D30_PATCHES)"
d30_make = $(MAKE) --no-print-directory $(D30_VARIABLES) $(1)

D30_SRC := $(D30)/src
D30_WORK := $(D30)/work

.PHONY: d30_source
d30_source:
	@$(call d30_make,g125_source)

include deriv30/tests.mk
include deriv30/layout.mk
include deriv30/tile.mk
