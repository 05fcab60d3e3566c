# Netlist for the reset crossing check (scripts/reset_crossings.py)

RESET_CORNER := typ_1p20V_25C
reset_macro_libs = $(foreach macro,$(1),$(KIT_LIB)/sg13g2_sram/lib/$(macro)_$(RESET_CORNER).lib)

# flat generic gates and the module of each instance: $(call reset_netlist,TOP,OUT_DIR,SOURCES,MACROS)
# SOURCES may hold shell patterns (tree/rtl/top/*.sv), which expand when the step runs, after
# the recipe's earlier lines have made the tree.
reset_netlist = rm -rf $(2) && mkdir -p $(2) && export RESET_TOP=$(1) RESET_OUT=$(2) RESET_SOURCES="$$(echo $(3))" \
	RESET_LIBS="$(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_$(RESET_CORNER).lib $(call reset_macro_libs,$(4))" \
	RESET_MACRO_LIBS="$(call reset_macro_libs,$(4))" \
	&& { $(SYNTHESIS_TOOL) tools/reset_hierarchy.tcl > $(2)/hierarchy.log 2>&1 || { tail -20 $(2)/hierarchy.log; exit 1; }; } \
	&& { $(SYNTHESIS_TOOL) tools/reset_netlist.tcl > $(2)/netlist.log 2>&1 || { tail -20 $(2)/netlist.log; exit 1; }; }
