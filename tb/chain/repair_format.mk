# FORMAT REPAIR CASES
# The chain testbench on the cases of tests/cases/repair_format, which
# model/gen_repair_format_cases.py writes: frames that end exactly where
# their stream ends, a block above a 1 KiB window, offsets beyond a 1 KiB
# window and compressed literals of regenerated size 0. repair-format-cases
# fails when the folder is stale.
REPAIR := build/repair_format
REPAIR_CASES := tests/cases/repair_format
REPAIR_NAMES := end_software_raw end_software_empty end_software_reserved end_decoded_empty_last \
	end_empty_input end_control window_over window_exact offset_over_window offset_at_window \
	offset_over_window_literals offset_at_window_literals offset_single_segment \
	empty_literals empty_treeless
REPAIR_SEED := 1
REPAIR_FILES = $(SIM_MODELS) tb/models/fakeram_256x64.v tb/models/fakeram7_256x32.v $(RTL) \
	tb/zdec_tb_stream_check.sv tb/chain/zdec_chain_tb.sv

# $(call repair_run,DIR,CASE_DIR,CASE)
repair_run = $(call simulate,$(1)/files.f,zdec_chain_tb,$(REPAIR_SEED)) +seed=$(REPAIR_SEED) \
	+cases=$(2) +case=$(3) > $(1)/$(3).log 2>&1

# Fails unless the log holds exactly one verdict, PASS.
# $(call repair_passed,LOG)
repair_passed = test "$$(grep -c '^zdec_chain_tb: PASS' $(1))" = 1 \
	&& ! grep -qE '^zdec_chain_tb: FAIL|BENCH FAIL' $(1)

.PHONY: repair-format-cases repair-format-test repair-format-test-bad

repair-format-cases:
	rm -rf $(REPAIR)/cases
	python3 model/gen_repair_format_cases.py --out $(REPAIR)/cases
	diff -r $(REPAIR)/cases $(REPAIR_CASES) \
		|| { echo "$(REPAIR_CASES) is stale, run python3 model/gen_repair_format_cases.py"; exit 1; }

# Every case runs, also after a failure, and the target fails if any did.
repair-format-test: $(SIM_MODELS)
	rm -rf $(REPAIR)/good
	mkdir -p $(REPAIR)/good
	printf '%s\n' $(REPAIR_FILES) > $(REPAIR)/good/files.f
	failed=0; \
	for name in $(REPAIR_NAMES); do \
		log=$(REPAIR)/good/$$name.log; \
		$(call repair_run,$(REPAIR)/good,$(REPAIR_CASES),$$name) || true; \
		if $(call repair_passed,$$log); then \
			grep '^zdec_chain_tb: PASS' $$log; \
		else \
			echo "repair-format-test: $$name failed"; \
			grep -E '^zdec_chain_tb: FAIL|BENCH FAIL' $$log || tail -n 20 $$log; \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	if [ $$failed != 0 ]; then echo "repair-format-test: FAIL, $$failed of $(words $(REPAIR_NAMES)) cases"; exit 1; fi
	@echo "repair-format-test: PASS, $(words $(REPAIR_NAMES)) cases"

# Three runs on broken copies of the control cases, which pass on the RTL
# with or without the repairs. Each must end with the testbench's FAIL
# verdict and the expected reason: beat 10 of window_exact with one data
# byte changed, the software frame of end_control expected with code 3 in
# place of 5, and a case whose files are missing. A compile error or a
# crash gives no verdict, so it is never taken for the expected failure.
repair_bad_data_case := window_exact
repair_bad_data_line := 12
repair_bad_status_case := end_control
repair_bad_status_line := 2

# $(call repair_expect_fail,DIR,CASE,PATTERN)
define repair_expect_fail
	if $(call repair_run,$(1),$(1),$(2)); then echo "repair-format-test-bad: $(1) passed"; exit 1; fi
	test "$$(grep -c '^zdec_chain_tb: PASS' $(1)/$(2).log)" = 0
	grep -qE '^zdec_chain_tb: FAIL $(2): $(3)' $(1)/$(2).log \
		|| { echo "repair-format-test-bad: $(1) did not fail as expected"; tail -n 20 $(1)/$(2).log; exit 1; }
	grep -E '^zdec_chain_tb: FAIL' $(1)/$(2).log
endef

repair-format-test-bad: $(SIM_MODELS)
	rm -rf $(REPAIR)/bad
	mkdir -p $(REPAIR)/bad/data $(REPAIR)/bad/status $(REPAIR)/bad/missing
	for dir in data status missing; do printf '%s\n' $(REPAIR_FILES) > $(REPAIR)/bad/$$dir/files.f; done
	cp $(REPAIR_CASES)/$(repair_bad_data_case)_*.hex $(REPAIR)/bad/data/
	cp $(REPAIR_CASES)/$(repair_bad_status_case)_*.hex $(REPAIR)/bad/status/
	awk 'NR == $(repair_bad_data_line) { digit = substr($$0, 40, 1); \
		$$0 = substr($$0, 1, 39) (digit == "0" ? "1" : "0") } 1' \
		$(REPAIR_CASES)/$(repair_bad_data_case)_out.hex > $(REPAIR)/bad/data/$(repair_bad_data_case)_out.hex
	test "$$(diff $(REPAIR_CASES)/$(repair_bad_data_case)_out.hex \
		$(REPAIR)/bad/data/$(repair_bad_data_case)_out.hex | grep -c '^>')" = 1
	awk 'NR == $(repair_bad_status_line) { if (substr($$0, 9, 1) != "5") exit 1; \
		$$0 = substr($$0, 1, 8) "3" substr($$0, 10) } 1' \
		$(REPAIR_CASES)/$(repair_bad_status_case)_status.hex \
		> $(REPAIR)/bad/status/$(repair_bad_status_case)_status.hex
	test "$$(diff $(REPAIR_CASES)/$(repair_bad_status_case)_status.hex \
		$(REPAIR)/bad/status/$(repair_bad_status_case)_status.hex | grep -c '^>')" = 1
	$(call repair_expect_fail,$(REPAIR)/bad/data,$(repair_bad_data_case),packet 0 beat 10: data)
	$(call repair_expect_fail,$(REPAIR)/bad/status,$(repair_bad_status_case),frame 0: status 0x5)
	$(call repair_expect_fail,$(REPAIR)/bad/missing,$(repair_bad_data_case),cannot read)
	@echo "repair-format-test-bad: all three copies fail as expected"
