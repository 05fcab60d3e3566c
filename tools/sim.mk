# Simulator calls for the project's own checks. SIM_ARGS reaches every run, so that a grade can
# give its period (+period_ns=8.0) to each bench that reads it.
SIM_ARGS ?=

# four-state run of a testbench: $(call simulate_four_state,FILE_LIST,TOP,LOG,PLUSARGS)
# FUNCTIONAL selects the behavioural body of the kit's SRAM models.
simulate_four_state = $(SIMULATOR_TOOL) sim -DFUNCTIONAL -f $(1) --top $(2) --seed 1 $(4) $(SIM_ARGS) > $(3) 2>&1

# four-state run with macros defined: $(call simulate_defined,FILE_LIST,TOP,LOG,PLUSARGS,MACROS)
simulate_defined = $(SIMULATOR_TOOL) sim -DFUNCTIONAL $(addprefix -D,$(5)) -f $(1) --top $(2) --seed 1 $(4) $(SIM_ARGS) > $(3) 2>&1

# run with one module started from random two-state values:
# $(call simulate_random_start,FILE_LIST,TOP,LOG,PLUSARGS,SEED,MODULE)
simulate_random_start = $(SIMULATOR_TOOL) sim -DFUNCTIONAL -f $(1) --top $(2) --seed $(5) \
	--two-state=random:$(5) --two-state-module $(6) $(4) $(SIM_ARGS) > $(3) 2>&1
