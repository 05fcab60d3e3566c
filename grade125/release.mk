# Release 2.0 sign-off: the 115 MHz layouts that the grade's ports, pins and outline are held to,
# the grade's sources, both levels of the grade from synthesis to GDS with the partition signed off
# whole before the tile, then the project's checks on the 2.0 layouts and sources.

.PHONY: g125_drop_in_start
# The drop-in reference: release 1.0.1's layouts, whose ports, pins, pin order and outline 1.1
# and 1.2 kept (their sign-off [frozen] tables), and which the grade's [frozen] tables name.
g125_drop_in_start:
	@$(MAKE) --no-print-directory DESIGN=l2_bank all
	@$(MAKE) --no-print-directory DESIGN=l2_data_tile all

# The clock analyses give the grade's figures beside release 1.2's, so the 1.2 layouts are built
# as make signoff_1_2 builds them: 1.1's ECO of each level on sign-off's extraction of 1.0.1's
# layouts, then 1.2's ECO of the top on the extraction of 1.1's top. Nothing is signed off here.
.PHONY: g125_before_layouts
g125_before_layouts:
	@signoff run signoff/l2_bank.toml --only slack -j 8 --out build/signoff/l2_bank
	@$(MAKE) --no-print-directory eco_source eco_synth eco_bank eco_bank_views
	@signoff run signoff/l2_data_tile.toml --only slack -j 8 --out build/signoff/l2_data_tile
	@$(MAKE) --no-print-directory eco_tile
	@signoff run signoff/l2_data_tile_eco.toml --only slack -j 8 --out build/signoff/l2_data_tile_eco
	@$(MAKE) --no-print-directory eco2_source eco2_synth eco2_tile

G125_SIGNOFF_STEPS = \
	"115 MHz layouts|$(MAKE) --no-print-directory g125_drop_in_start" \
	"1.2 layouts|$(MAKE) --no-print-directory g125_before_layouts" \
	"grade sources|$(MAKE) --no-print-directory g125_source" \
	"partition layout|$(call g125_make,DESIGN=l2_bank all)" \
	"partition sign-off|signoff run signoff/$(G125_BANK_LEVEL).toml -j 8 $(SIGNOFF_ARGS)" \
	"tile layout|$(call g125_make,DESIGN=l2_data_tile all)" \
	"tile sign-off|signoff run signoff/$(G125_TILE_LEVEL).toml -j 8 $(SIGNOFF_ARGS)" \
	$(G125_CHECK_STEPS) \
	$(G125_CLOCK_STEPS)

G125_CLOCK_STEPS = \
	"rate mux window|$(MAKE) --no-print-directory g125_rate_mux_window g125_rate_mux_window_case" \
	"l2_clk phases|$(MAKE) --no-print-directory g125_l2_clk_phase g125_l2_clk_phase_case" \
	"SRAM clock plan|$(MAKE) --no-print-directory g125_sram_clock g125_sram_clock_case"

# The project's checks of the grade alone, on layouts already signed off
.PHONY: g125_checks
g125_checks: SHELL := /bin/bash
g125_checks:
	@$(call signoff_steps,$(G125_CHECK_STEPS) $(G125_CLOCK_STEPS),)

# Continuous integration of the grade: its partition through placement and its views, the tile's
# synthesis, and sign-off's early checks of both levels.
.PHONY: g125_ci
g125_ci: g125_source
	@$(call g125_make,DESIGN=l2_bank place timing views)
	@signoff run signoff/l2_bank_125.toml --early $(G125_WORK)/l2_bank/place/placed.def -j 8 --out $(CI_OUT)/bank_125_early
	@$(call g125_make,DESIGN=l2_data_tile synth)
	@signoff run signoff/l2_data_tile_125.toml --early $(G125_WORK)/l2_data_tile/synth/l2_data_tile.v -j 8 --out $(CI_OUT)/tile_125_early
