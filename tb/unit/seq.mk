# SEQUENCES DECODER UNIT TEST
# The decoder with its resolve pass against records, repeat offsets and
# resolve errors from seq_cases.py. Run from the top of the repository with
# make -f tb/unit/seq.mk, or include it.
ifndef SIM
SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
export TMPDIR := /tmp
include tools/tools.mk
endif

SEQ := build/seq_unit
SEQ_SEED := 1
SEQ_CASES := tests/cases/unit_seq/cases.txt
SEQ_RESOLVE := rtl/zdec_seq_resolve.sv
SEQ_RTL = rtl/zdec_fse_builder.sv rtl/zdec_seq_header.sv rtl/zdec_seq_engine.sv $(1) \
	rtl/zdec_ram_256x64.sv rtl/zdec_ram_256x32.sv rtl/zdec_seq_decoder.sv
SEQ_FILES = $(call SEQ_RTL,$(1)) tb/models/fakeram_256x64.v tb/models/fakeram7_256x32.v tb/unit/seq_tb.sv

# $(call seq_run,DIR)
seq_run = $(call simulate,$(1)/seq_tb.f,seq_tb,$(SEQ_SEED)) +cases=$(SEQ)/cases.txt > $(1)/simulation.log 2>&1

.PHONY: seq-unit seq-unit-bad seq-unit-cases seq-unit-generate

seq-unit-generate:
	mkdir -p $(SEQ)
	python3 tb/unit/seq_cases.py --out $(SEQ)/cases.txt > $(SEQ)/cases.log

seq-unit-cases:
	python3 tb/unit/seq_cases.py --out $(SEQ_CASES)

seq-unit: seq-unit-generate
	if test -e $(SEQ_CASES); then \
		cmp -s $(SEQ)/cases.txt $(SEQ_CASES) || { echo "$(SEQ_CASES) is stale, run make seq-unit-cases"; exit 1; }; \
	fi
	rm -rf $(SEQ)/good
	mkdir -p $(SEQ)/good
	printf '%s\n' $(call SEQ_FILES,$(SEQ_RESOLVE)) > $(SEQ)/good/seq_tb.f
	$(call seq_run,$(SEQ)/good) || { grep -E '^(FAIL|seq_tb|  )' $(SEQ)/good/simulation.log | tail -n 20; exit 1; }
	test "$$(grep -c '^seq_tb: PASS' $(SEQ)/good/simulation.log)" = 1
	! grep -qE '^(FAIL |seq_tb: FAIL)' $(SEQ)/good/simulation.log
	grep -E '^(PASS rate_|seq_tb: )' $(SEQ)/good/simulation.log

# The copy takes repeat code 2 without swapping the first two offsets, so a
# later repeat code resolves to the wrong offset. Only a record mismatch after
# the testbench's FAIL verdict counts, so a compile error or a crash is never
# taken for the expected failure.
seq_bad_edit := s/next_1 = cur_2;/next_1 = cur_1;/
seq_bad_expect := ^  record [0-9]+: got [0-9]+ [0-9]+ [0-9a-f]+, expected

seq-unit-bad: seq-unit-generate
	rm -rf $(SEQ)/bad
	mkdir -p $(SEQ)/bad
	sed '$(seq_bad_edit)' $(SEQ_RESOLVE) > $(SEQ)/bad/$(notdir $(SEQ_RESOLVE))
	test "$$(diff $(SEQ_RESOLVE) $(SEQ)/bad/$(notdir $(SEQ_RESOLVE)) | grep -c '^>')" = 1
	printf '%s\n' $(call SEQ_FILES,$(SEQ)/bad/$(notdir $(SEQ_RESOLVE))) > $(SEQ)/bad/seq_tb.f
	if $(call seq_run,$(SEQ)/bad); then echo "seq-unit-bad: the run passed"; exit 1; fi
	test "$$(grep -c '^seq_tb: FAIL' $(SEQ)/bad/simulation.log)" = 1 \
		|| { echo "seq-unit-bad: no verdict"; tail -n 20 $(SEQ)/bad/simulation.log; exit 1; }
	grep -qE '$(seq_bad_expect)' $(SEQ)/bad/simulation.log \
		|| { echo "seq-unit-bad: not a record mismatch"; grep -E '^(FAIL|  )' $(SEQ)/bad/simulation.log | head -n 5; exit 1; }
	grep -E '$(seq_bad_expect)' $(SEQ)/bad/simulation.log | head -n 1
	grep -E '^(FAIL |seq_tb: )' $(SEQ)/bad/simulation.log
	@echo "seq-unit-bad: fails as expected"
