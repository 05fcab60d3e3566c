# The project's own checks beside sign-off. Included by the Makefile.

KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
TILE_RTL := $(sort $(wildcard rtl/cells/*.sv)) $(sort $(wildcard rtl/bank/*.sv)) $(sort $(wildcard rtl/top/*.sv))

.PHONY: reset_x
# Four-state reset check: no control output of the tile is unknown after both resets, with the
# PLL running and with it off, and the check must fail on a tile whose core reset never falls.
RESET_X := build/reset_x
reset_x: SHELL := /bin/bash
reset_x:
	@mkdir -p $(RESET_X)
	@printf '%s\n' $(KIT_VERILOG) $(TILE_RTL) scripts/reset_x/tb_reset_x.sv > $(RESET_X)/files.f
	@$(call simulate_four_state,$(RESET_X)/files.f,tb_reset_x,$(RESET_X)/pll_on.log,) \
	|| { tail -5 $(RESET_X)/pll_on.log; exit 1; }
	@$(call simulate_four_state,$(RESET_X)/files.f,tb_reset_x,$(RESET_X)/pll_off.log,+pll_off) \
	|| { tail -5 $(RESET_X)/pll_off.log; exit 1; }
	@grep -q 'RESET X PASS' $(RESET_X)/pll_on.log && grep -q 'RESET X PASS' $(RESET_X)/pll_off.log
	@if $(call simulate_four_state,$(RESET_X)/files.f,tb_reset_x,$(RESET_X)/case.log,$$(cat tests/cases/reset_x/skip_core_reset.args)); \
	then echo "reset_x passed a tile without core reset"; exit 1; fi
	@grep -q 'RESET X FAIL' $(RESET_X)/case.log
	@echo "reset_x: no unknown control output after reset, PLL on and off; the case without core reset fails"
