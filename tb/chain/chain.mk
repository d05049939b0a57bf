# CHAIN CASES
# The chain testbench drives zdec with the cases of tests/chain, which
# model/gen_chain_cases.py writes: frames of compressed blocks over all six
# lanes whose first matches reach into the block before, repeat offsets
# inherited across blocks and across raw and RLE blocks, and faults found
# late in a block in mid-chain. chain-cases fails when tests/chain is stale.
CHAIN := build/chain
CHAIN_CASES := tests/chain
CHAIN_NAMES := boundary repeats errors kept raw_rle
CHAIN_SEED := 1
CHAIN_FILES = $(SIM_MODELS) tb/models/fakeram_256x64.v tb/models/fakeram7_256x32.v $(RTL) \
	tb/zdec_tb_stream_check.sv tb/chain/zdec_chain_tb.sv

# $(call chain_run,DIR,CASE_DIR,CASE)
chain_run = $(call simulate,$(1)/files.f,zdec_chain_tb,$(CHAIN_SEED)) +seed=$(CHAIN_SEED) \
	+cases=$(2) +case=$(3) > $(1)/$(3).log 2>&1

# Fails unless the log holds exactly one verdict, PASS.
# $(call chain_passed,LOG)
chain_passed = test "$$(grep -c '^zdec_chain_tb: PASS' $(1))" = 1 \
	&& ! grep -qE '^zdec_chain_tb: FAIL|BENCH FAIL' $(1)

.PHONY: chain-cases chain-test chain-test-bad

chain-cases:
	rm -rf $(CHAIN)/cases
	python3 model/gen_chain_cases.py --out $(CHAIN)/cases
	diff -rq -x README.rst $(CHAIN)/cases $(CHAIN_CASES) \
		|| { echo "$(CHAIN_CASES) is stale, run python3 model/gen_chain_cases.py"; exit 1; }

chain-test: $(SIM_MODELS)
	rm -rf $(CHAIN)/good
	mkdir -p $(CHAIN)/good
	printf '%s\n' $(CHAIN_FILES) > $(CHAIN)/good/files.f
	failed=0; \
	for name in $(CHAIN_NAMES); do \
		log=$(CHAIN)/good/$$name.log; \
		$(call chain_run,$(CHAIN)/good,$(CHAIN_CASES),$$name) || true; \
		if $(call chain_passed,$$log); then \
			grep '^zdec_chain_tb: PASS' $$log; \
		else \
			echo "chain-test: $$name failed"; \
			grep -E '^zdec_chain_tb: FAIL|BENCH FAIL' $$log || tail -n 20 $$log; \
			failed=1; \
		fi; \
	done; \
	test $$failed = 0
	@echo "chain-test: PASS, $(words $(CHAIN_NAMES)) cases"

# Three runs on broken copies of case raw_rle, each of which must end with
# the testbench's FAIL verdict and the expected reason: beat 99 of packet 0
# with one data byte changed, the first status entry with code 1 in place
# of 0, and a case whose files are missing. A compile error or a crash
# gives no verdict, so it is never taken for the expected failure.
chain_bad_case := raw_rle
chain_bad_data_line := 101
chain_bad_status_line := 2

# $(call chain_expect_fail,DIR,CASE_DIR,CASE,PATTERN)
define chain_expect_fail
	if $(call chain_run,$(1),$(2),$(3)); then echo "chain-test-bad: $(1) passed"; exit 1; fi
	test "$$(grep -c '^zdec_chain_tb: PASS' $(1)/$(3).log)" = 0
	grep -qE '^zdec_chain_tb: FAIL $(3): $(4)' $(1)/$(3).log \
		|| { echo "chain-test-bad: $(1) did not fail as expected"; tail -n 20 $(1)/$(3).log; exit 1; }
	grep -E '^zdec_chain_tb: FAIL' $(1)/$(3).log
endef

chain-test-bad: $(SIM_MODELS)
	rm -rf $(CHAIN)/bad
	mkdir -p $(CHAIN)/bad/data $(CHAIN)/bad/status $(CHAIN)/bad/missing
	printf '%s\n' $(CHAIN_FILES) > $(CHAIN)/bad/files.f
	for dir in data status missing; do cp $(CHAIN)/bad/files.f $(CHAIN)/bad/$$dir/files.f; done
	cp $(CHAIN_CASES)/$(chain_bad_case)_*.hex $(CHAIN)/bad/data/
	cp $(CHAIN_CASES)/$(chain_bad_case)_*.hex $(CHAIN)/bad/status/
	awk 'NR == $(chain_bad_data_line) { digit = substr($$0, 40, 1); \
		$$0 = substr($$0, 1, 39) (digit == "0" ? "1" : "0") } 1' \
		$(CHAIN_CASES)/$(chain_bad_case)_out.hex > $(CHAIN)/bad/data/$(chain_bad_case)_out.hex
	test "$$(diff $(CHAIN_CASES)/$(chain_bad_case)_out.hex $(CHAIN)/bad/data/$(chain_bad_case)_out.hex \
		| grep -c '^>')" = 1
	awk 'NR == $(chain_bad_status_line) { $$0 = substr($$0, 1, 8) "1" substr($$0, 10) } 1' \
		$(CHAIN_CASES)/$(chain_bad_case)_status.hex > $(CHAIN)/bad/status/$(chain_bad_case)_status.hex
	test "$$(diff $(CHAIN_CASES)/$(chain_bad_case)_status.hex \
		$(CHAIN)/bad/status/$(chain_bad_case)_status.hex | grep -c '^>')" = 1
	$(call chain_expect_fail,$(CHAIN)/bad/data,$(CHAIN)/bad/data,$(chain_bad_case),packet 0 beat 99: data)
	$(call chain_expect_fail,$(CHAIN)/bad/status,$(CHAIN)/bad/status,$(chain_bad_case),frame 0: status)
	$(call chain_expect_fail,$(CHAIN)/bad/missing,$(CHAIN)/bad/missing,$(chain_bad_case),cannot read)
	@echo "chain-test-bad: all three copies fail as expected"
