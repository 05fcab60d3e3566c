# ERROR_ROW tests of release 1.2
#
# Two tests on the partition's testbench, on the 1.2 sources: a read whose response carries a corrected
# word and an uncorrectable word, and ERROR_ROW after scan test and the core reset. They write the SRAM
# models' arrays and the partition's flops by hierarchical reference, so they are compiled only with
# ERROR_ROW_PROBES, which the sign-off bench never defines.

.PHONY: eco2_error_row eco2_error_row_case

ERROR_ROW_OUT := $(ECO2)/error_row
ERROR_ROW_BENCH := $(addprefix $(ECO2_SRC)/,model/l2_tile_spec_pkg.sv model/l2_ecc_pkg.sv \
	model/l2_bank_model_pkg.sv tb/tb_l2_bank.sv)
ERROR_ROW_TESTS := mixed scan

# file list of the partition from one copy of the RTL: $(call error_row_files,RTL_DIR,FILE)
# The folder is listed by the shell, because the copy is made in the same run.
error_row_files = printf '%s\n' $(KIT_VERILOG) $$(ls $(1)/cells/*.sv | sort) $$(ls $(1)/bank/*.sv | sort) \
	$(ERROR_ROW_BENCH) > $(2)

# one test: $(call error_row_run,FILE_LIST,TEST,LOG)
error_row_run = $(call simulate_defined,$(1),tb_l2_bank,$(3),+error_row_$(2),ERROR_ROW_PROBES)

# summary line that a run must print with a non-zero count
ERROR_ROW_SUMMARY_mixed := ^mixed responses: [1-9]
ERROR_ROW_SUMMARY_scan := ^scan and reset: [1-9]

# cases as script:test, and the check that must report each one first
ERROR_ROW_CASES := mixed_uncorrectable_dropped:mixed mixed_sets_corrected:mixed mixed_counted_corrected:mixed \
	row_kept_through_reset:scan reset_from_drain:scan
ERROR_ROW_CATCH_mixed_uncorrectable_dropped := ERROR mixed: row [0-9]+ alone: ERROR_ROW reads
ERROR_ROW_CATCH_mixed_sets_corrected := ERROR mixed: row [0-9]+ alone: ERROR_ROW reads
ERROR_ROW_CATCH_mixed_counted_corrected := ERROR mixed: row [0-9]+ alone: CORRECTED reads
ERROR_ROW_CATCH_row_kept_through_reset := ERROR scan: reset after test mode: after scan and the core reset: ERROR_ROW reads
ERROR_ROW_CATCH_reset_from_drain := ERROR scan: reset in test mode: after scan and the core reset: ERROR_ROW reads

eco2_error_row: SHELL := /bin/bash
eco2_error_row: eco2_source
	@mkdir -p $(ERROR_ROW_OUT)
	@$(call error_row_files,$(ECO2_SRC)/rtl,$(ERROR_ROW_OUT)/files.f)
	@failed=0; \
	for test in $(ERROR_ROW_TESTS); do log=$(ERROR_ROW_OUT)/$$test.log; \
	case $$test in mixed) summary='$(ERROR_ROW_SUMMARY_mixed)';; scan) summary='$(ERROR_ROW_SUMMARY_scan)';; esac; \
	start=$$(date +%s%N); \
	$(call error_row_run,$(ERROR_ROW_OUT)/files.f,$$test,$$log); status=$$?; \
	tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && grep -q "$$summary" $$log; then \
	echo "pass  error_row $$test ($$((tenths / 10)).$$((tenths % 10)) s)"; \
	else echo "FAIL  error_row $$test ($$((tenths / 10)).$$((tenths % 10)) s, log $$log)"; failed=$$((failed + 1)); fi; \
	grep -e "$$summary" -e 'before the core reset' $$log | sed 's/^/        /'; \
	grep -m 8 ' ERROR ' $$log | sed 's/^/        /'; done; \
	echo "eco2_error_row: $$failed of $(words $(ERROR_ROW_TESTS)) tests failed"; \
	[ $$failed -eq 0 ]

# Each case is a copy of the 1.2 RTL changed by one script of tests/cases/error_row. Its test must fail,
# and the first error must come from the check that the case is aimed at.
# one case: $(call error_row_case,SCRIPT,TEST)
error_row_case = folder=$(ERROR_ROW_OUT)/cases/$(1); log=$$folder/$(2).log; \
	mkdir -p $$folder && cp -r $(ECO2_SRC)/rtl $$folder/ && \
	sed -f tests/cases/error_row/$(1).sed $(ECO2_SRC)/rtl/bank/l2_bank.sv > $$folder/rtl/bank/l2_bank.sv; \
	$(call error_row_files,$$folder/rtl,$$folder/files.f); \
	if cmp -s $(ECO2_SRC)/rtl/bank/l2_bank.sv $$folder/rtl/bank/l2_bank.sv; then \
	echo "FAIL  $(1): the case script left l2_bank.sv unchanged"; failed=$$((failed + 1)); \
	elif $(call error_row_run,$$folder/files.f,$(2),$$log); then \
	echo "FAIL  $(1): the $(2) test passed it (log $$log)"; failed=$$((failed + 1)); \
	else first=$$(grep -m 1 ' ERROR ' $$log); \
	if grep -q '^BENCH FAIL' $$log && echo "$$first" | grep -qE '$(ERROR_ROW_CATCH_$(1))'; then \
	echo "pass  $(1): the $(2) test fails, as it must"; \
	else echo "FAIL  $(1): the $(2) test failed elsewhere than the check it aims at (log $$log)"; \
	failed=$$((failed + 1)); fi; echo "$$first" | sed 's/^ */        /'; fi;

eco2_error_row_case: SHELL := /bin/bash
eco2_error_row_case: eco2_source
	@rm -rf $(ERROR_ROW_OUT)/cases && mkdir -p $(ERROR_ROW_OUT)/cases
	@failed=0; \
	$(foreach case,$(ERROR_ROW_CASES),$(call error_row_case,$(word 1,$(subst :, ,$(case))),$(word 2,$(subst :, ,$(case))))) \
	echo "eco2_error_row_case: $$failed of $(words $(ERROR_ROW_CASES)) cases not caught"; \
	[ $$failed -eq 0 ]
