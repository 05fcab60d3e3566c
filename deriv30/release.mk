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
include deriv30/runt_sim.mk
include deriv30/handoff.mk
include deriv30/checks.mk

# The base of later metal-only changes: a digest of 3.0's final databases and GDS at both levels,
# which the release run records.
.PHONY: d30_digest
D30_DIGEST_FILES = $(foreach kind,odb gds,$(D30_WORK)/l2_bank/final/l2_bank_1024.$(kind) \
	$(D30_WORK)/l2_data_tile/final/l2_data_tile_1024.$(kind))
d30_digest:
	@mkdir -p $(D30)/checks_release
	@sha256sum $(D30_DIGEST_FILES) | sed 's#  $(D30_WORK)/#  #' > $(D30)/checks_release/digest.sha256
	@cat $(D30)/checks_release/digest.sha256

# Release 3.0: both levels from synthesis, the partition signed off whole, then the tile, and the
# project's checks on the derivative's layouts and RTL
D30_MAKE_STEP := $(MAKE) --no-print-directory
D30_SIGNOFF_STEPS = \
	"partition layout|$(D30_MAKE_STEP) d30_partition" \
	"partition sign-off|signoff run signoff/l2_bank_1024.toml -j 8 $(SIGNOFF_ARGS)" \
	"partition checks|$(D30_MAKE_STEP) d30_partition_checks" \
	"tile layout|$(D30_MAKE_STEP) d30_tile_gds" \
	"tile sign-off|signoff run signoff/l2_data_tile_1024.toml -j 8 $(SIGNOFF_ARGS)" \
	"tile checks|$(D30_MAKE_STEP) d30_tile_checks d30_tile_check_cases d30_tile_reset_split_case d30_tile_ir_sources" \
	"stop latch window|$(D30_MAKE_STEP) d30_tile_stop_latch_check d30_tile_stop_latch_check_case D30_TOP_STAGE=final" \
	"layout checks|$(D30_MAKE_STEP) d30_layout_checks" \
	"runt timing simulation|$(D30_MAKE_STEP) d30_runt_sim g211_layouts d30_runt_sim_case" \
	"RTL tests|$(D30_MAKE_STEP) d30_tests" \
	"hand-off views|$(D30_MAKE_STEP) d30_handoff d30_handoff_check d30_handoff_check_case" \
	"3.0 digest|$(D30_MAKE_STEP) d30_digest"

.PHONY: d30_signoff_steps
d30_signoff_steps: SHELL := /bin/bash
d30_signoff_steps:
	@$(call signoff_steps,$(D30_SIGNOFF_STEPS),)
