# How each step calls its tool. The Makefile names steps, never tools.

SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIMULATOR_TOOL := poppy
EQUIVALENCE_TOOL := eqcheck
THREADS := 4

# Views as sign-off reads them: the flow platform's, else the kit's.
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_CELLS := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef
view = $(firstword $(wildcard $(PLATFORM)/$(1)/$(2)) $(KIT_LIB)/sg13g2_sram/$(1)/$(2))
macro_libs = $(foreach macro,$(1),$(call view,lib,$(macro)_slow_1p08V_125C.lib))
macro_lefs = $(foreach macro,$(1),$(call view,lef,$(macro).lef))

# synthesis: $(call synthesize,TOP,OUT_DIR,SDC,SOURCES,MACROS)
# Standard cells come first, since the first library sets the units.
synthesize = SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=$(3) SYNTH_SOURCES="$(4)" \
	SYNTH_LIBS="$(SLOW_CELLS) $(call macro_libs,$(5))" \
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(CELL_LEF) $(call macro_lefs,$(5))" \
	$(SYNTHESIS_TOOL) tools/synth.tcl > $(2)/synth.log 2>&1 \
	|| { tail -20 $(2)/synth.log; exit 1; }

# layout step: $(call layout,SCRIPT,LOG)
layout = $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit -log $(2) $(1) > /dev/null 2>&1 \
	|| { tail -30 $(2); exit 1; }

SYNTHESIS_SCRIPT := tools/synth.tcl tools/tools.mk

# The layout tool's own options and checks, sourced by the flow's shared procedures.
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# layout check that prints its verdicts: $(call layout_check,SCRIPT)
layout_check = $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit $(1) 2>&1 | grep -v -e '^read ' -e '^generated-by' -e 'ODB-0227' -e 'ODB-01' ; exit $${PIPESTATUS[0]}

# open tools: the GDS merge and the layout picture
GDS_TOOL := klayout
PICTURE_TOOL := openroad
KIT_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
KIT_CELL_GDS := $(KIT_LIB)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
macro_gds = $(foreach macro,$(1),$(KIT_LIB)/sg13g2_sram/gds/$(macro).gds)
GDS_ALLOW_EMPTY := RM_IHPSG13_1P_BITKIT_16x2_.*

# GDS merge: $(call merge_gds,DEF,LEFS,GDS_FILES,OUT,LOG)
merge_gds = $(GDS_TOOL) -zz -r flow/lib/merge_gds.py -rd def=$(1) -rd lefs="$(2)" -rd gds_files="$(3)" \
	-rd map=$(KIT_MAP) -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd out=$(4) > $(5) 2>&1 || { tail -20 $(5); exit 1; }

# picture of a layout: $(call picture,SCRIPT,LOG)
picture = QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 \
	|| { tail -20 $(2); exit 1; }
