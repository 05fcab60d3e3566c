# Simulator calls for the project's own checks.

# four-state run of a testbench: $(call simulate_four_state,FILE_LIST,TOP,LOG,PLUSARGS)
# FUNCTIONAL selects the behavioural body of the kit's SRAM models.
simulate_four_state = $(SIMULATOR_TOOL) sim -DFUNCTIONAL -f $(1) --top $(2) --seed 1 $(4) > $(3) 2>&1
