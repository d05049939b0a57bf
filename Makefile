# Sitatunga-ZDEC: build, layout and sign-off of zdec and zdec_lane

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
export TMPDIR := /tmp

include flow/flow.mk
include formal/model.mk
include formal/survivors.mk
include release.mk
include model/rate.mk
include tb/profile/rate_steps.mk
include tb/late/late.mk
include tb/unit/huf.mk
include tb/chain/chain.mk
include tb/unit/seq.mk
include tb/chain/repair_ring.mk
include tb/chain/repair_format.mk
include tb/reset/reset.mk
include tb/unit/lit.mk

SIGNOFF := signoff
JOBS ?= 4

.PHONY: ci test-model bench-signoff bench-signoff-top bench-signoff-lane early-signoff early-signoff-lane \
	early-signoff-top signoff exec-queue-long rate-profile output-probe

# CI
# Three groups run side by side, with the cores shared out among them: the
# top's sign-off run, the lane's followed by the top's early run, and the
# rest one after another. Each step writes build/ci/STEP.log and its verdict
# to build/ci/STEP.status. A failed step does not stop the others, and ci
# fails at the end if any step failed or left no verdict.
CORES ?= $(shell nproc)
CI_TOP_JOBS := $(shell echo $$(( ($(CORES) * 9 + 19) / 20 )))
CI_LANE_JOBS := $(shell echo $$(( ($(CORES) + 2) / 3 )))
CI_REST_JOBS := $(shell echo $$(( $(CORES) - $(CI_TOP_JOBS) - $(CI_LANE_JOBS) )))
ifeq ($(filter-out -% 0,$(CI_REST_JOBS)),)
CI_REST_JOBS := 1
endif
CI_LOG := build/ci
CI_STEPS := bench-signoff-top bench-signoff-lane model test-model test-release rate-calibration rate-model-bad rate-steps-check rate-steps-check-bad chain-cases chain-test chain-test-bad seq-unit seq-unit-bad repair-ring-cases repair-ring-test repair-ring-test-bad repair-format-cases repair-format-test repair-format-test-bad reset-test reset-test-bad lit-unit-cases lit-unit lit-unit-bad huf-table-check huf-table-check-bad \
	prove-survivors prove-survivors-bad ci-flow eq-lane eq-lane-bad early-signoff-lane early-signoff-top

ci_flags_bench-signoff-top = JOBS=$(CI_TOP_JOBS)
ci_flags_bench-signoff-lane = JOBS=$(CI_LANE_JOBS)
ci_flags_model = MODEL_THREADS=$(CI_REST_JOBS) MODEL_TIME_LIMIT=900
ci_flags_prove-survivors = SURVIVORS_JOBS=$(CI_REST_JOBS)
ci_flags_prove-survivors-bad = SURVIVORS_JOBS=$(CI_REST_JOBS)
ci_flags_ci-flow = THREADS=$(CI_REST_JOBS)
ci_flags_early-signoff-lane = JOBS=$(CI_REST_JOBS)
ci_flags_early-signoff-top = JOBS=$(CI_LANE_JOBS)

ci:
	rm -rf $(CI_LOG)
	mkdir -p $(CI_LOG)
	@echo "ci: $(CORES) cores, top $(CI_TOP_JOBS), lane $(CI_LANE_JOBS), other steps $(CI_REST_JOBS)"
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -j 3 $(addprefix ci-step-,$(CI_STEPS)) CORES=$(CORES)
	@grep -h '^SIGNOFF ' $(CI_LOG)/*.log || true
	@status=0; \
	for step in $(CI_STEPS); do \
		verdict=$$(cat $(CI_LOG)/$$step.status 2>/dev/null || echo "no verdict"); \
		printf '%-22s %s\n' "$$step" "$$verdict"; \
		case "$$verdict" in passed*) ;; *) status=1 ;; esac; \
	done; \
	exit $$status

# The rest run in this order, so that they keep to their share of the cores.
# The top's early run waits for ci-flow too, so that no two steps build the
# platform at once.
ci-step-test-model: ci-step-model
ci-step-test-release: ci-step-test-model
ci-step-rate-calibration: ci-step-test-release
ci-step-rate-model-bad: ci-step-rate-calibration
ci-step-rate-steps-check: ci-step-rate-model-bad
ci-step-rate-steps-check-bad: ci-step-rate-steps-check
ci-step-chain-cases: ci-step-rate-steps-check-bad
ci-step-chain-test: ci-step-chain-cases
ci-step-chain-test-bad: ci-step-chain-test
ci-step-seq-unit: ci-step-chain-test-bad
ci-step-seq-unit-bad: ci-step-seq-unit
ci-step-repair-ring-cases: ci-step-seq-unit-bad
ci-step-repair-ring-test: ci-step-repair-ring-cases
ci-step-repair-ring-test-bad: ci-step-repair-ring-test
ci-step-repair-format-cases: ci-step-repair-ring-test-bad
ci-step-repair-format-test: ci-step-repair-format-cases
ci-step-repair-format-test-bad: ci-step-repair-format-test
ci-step-reset-test: ci-step-repair-format-test-bad
ci-step-reset-test-bad: ci-step-reset-test
ci-step-lit-unit-cases: ci-step-reset-test-bad
ci-step-lit-unit: ci-step-lit-unit-cases
ci-step-lit-unit-bad: ci-step-lit-unit
ci-step-huf-table-check: ci-step-lit-unit-bad
ci-step-huf-table-check-bad: ci-step-huf-table-check
ci-step-prove-survivors: ci-step-huf-table-check-bad
ci-step-prove-survivors-bad: ci-step-prove-survivors
ci-step-ci-flow: ci-step-prove-survivors-bad
ci-step-eq-lane: ci-step-ci-flow
ci-step-eq-lane-bad: ci-step-eq-lane
ci-step-early-signoff-lane: ci-step-eq-lane-bad
ci-step-early-signoff-top: ci-step-bench-signoff-lane ci-step-ci-flow

.PHONY: $(addprefix ci-step-,$(CI_STEPS))
$(addprefix ci-step-,$(CI_STEPS)): ci-step-%:
	@echo "ci: $* started at $$(date -u +%T)"
	@start=$$(date +%s); \
	if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) -j1 $* $(ci_flags_$*) > $(CI_LOG)/$*.log 2>&1; then \
		echo "passed in $$(( $$(date +%s) - start )) s" > $(CI_LOG)/$*.status; \
		echo "ci: $* passed in $$(( $$(date +%s) - start )) s"; \
	else \
		echo "FAILED after $$(( $$(date +%s) - start )) s, see $(CI_LOG)/$*.log" > $(CI_LOG)/$*.status; \
		echo "ci: $* FAILED after $$(( $$(date +%s) - start )) s, see $(CI_LOG)/$*.log"; \
		tail -n 20 $(CI_LOG)/$*.log; \
	fi

test-model:
	python3 -m pytest -q tests/test_model.py

# The testbench, its design rules, coverage, mutants and the lock at both
# levels.
bench-signoff: bench-signoff-top bench-signoff-lane

bench-signoff-top:
	$(SIGNOFF) run signoff/zdec.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci_zdec

bench-signoff-lane:
	$(SIGNOFF) run signoff/zdec_lane.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci_zdec_lane

# The executor's phase 4 bound with long matches of 96 to 112 bytes. It is
# an open item, so it stays out of the sign-off runs, whose benches must pass.
EXEC_LONG := build/exec_queue_long
exec-queue-long: $(SIM_MODELS)
	@mkdir -p $(EXEC_LONG)
	printf '%s\n' $(SIM_MODELS) tb/models/fakeram_256x64.v tb/models/fakeram7_256x32.v $(RTL) \
		tb/zdec_tb_stream_check.sv tb/zdec_tb.sv > $(EXEC_LONG)/files.f
	$(call simulate,$(EXEC_LONG)/files.f,zdec_tb,1) +test=exec_queue_long > $(EXEC_LONG)/simulation.log 2>&1
	grep -E 'LANE_EXEC_CYCLES|FIGURE|BENCH' $(EXEC_LONG)/simulation.log
	test "$$(grep -c '^BENCH PASS' $(EXEC_LONG)/simulation.log)" = 1
	! grep -q 'BENCH FAIL' $(EXEC_LONG)/simulation.log

# The output port's history reads against the clear of its unit, in every
# run of the testbench. A read still open at the clear would wrap the port's
# count of reads in flight. Outside CI, since it repeats the sign-off runs.
OUTPUT_PROBE := build/output_probe
OUTPUT_PROBE_RUNS := workload long_frame formats passthrough errors order oversized reset_core reset_apb \
	backpressure registers exec_queue exec_queue_long
output-probe: $(SIM_MODELS)
	@mkdir -p $(OUTPUT_PROBE)
	printf '%s\n' $(SIM_MODELS) tb/models/fakeram_256x64.v tb/models/fakeram7_256x32.v $(RTL) \
		tb/zdec_tb_stream_check.sv tb/zdec_tb.sv tb/profile/output_probe.sv > $(OUTPUT_PROBE)/files.f
	for run in $(OUTPUT_PROBE_RUNS); do \
		$(call simulate,$(OUTPUT_PROBE)/files.f,zdec_tb,1) +test=$$run > $(OUTPUT_PROBE)/$$run.log 2>&1; \
		test "$$(grep -c '^BENCH PASS' $(OUTPUT_PROBE)/$$run.log)" = 1 || exit 1; \
		test "$$(grep -c '^PROBE .*grants_at_clear 0 reads_open_at_clear 0 count_wraps 0 reads_after_end 0$$' \
			$(OUTPUT_PROBE)/$$run.log)" = 6 || { grep '^PROBE' $(OUTPUT_PROBE)/$$run.log; exit 1; }; \
		echo "$$run: six output ports, no read open at a clear"; \
	done

# Where the executor's cycles go in the sustained workload and the long
# frame. The figures are a profile, not a check, so it stays out of CI.
PROFILE := build/rate_profile
rate-profile: $(SIM_MODELS)
	@mkdir -p $(PROFILE)
	printf '%s\n' $(SIM_MODELS) tb/models/fakeram_256x64.v tb/models/fakeram7_256x32.v $(RTL) \
		tb/zdec_tb_stream_check.sv tb/zdec_tb.sv tb/profile/exec_profile.sv > $(PROFILE)/files.f
	for run in workload long_frame; do \
		$(call simulate,$(PROFILE)/files.f,zdec_tb,1) +test=$$run > $(PROFILE)/$$run.log 2>&1; \
		test "$$(grep -c '^BENCH PASS' $(PROFILE)/$$run.log)" = 1; \
		grep -E '^(FIGURE|PROFILE)' $(PROFILE)/$$run.log | tee $(PROFILE)/$$run.txt; \
	done

# Constraints and taps of both levels before routing.
early-signoff: early-signoff-lane early-signoff-top

early-signoff-lane: global-place-lane
	$(SIGNOFF) run signoff/zdec_lane.toml -j $(JOBS) --early $(LANE)/4_global_place.def

early-signoff-top: synth-top
	$(SIGNOFF) run signoff/zdec.toml -j $(JOBS) --early $(TOP)/1_synth/zdec.v

# WHOLE SIGN-OFF
# Every level from the committed files to GDS and views, the project's own
# checks, then the sign-off command on the lane and on the top, one at a
# time (each needs up to 36 GB). RECORD=1 writes the runs' figures into
# runs/signoff.csv. Every step runs even when an earlier one fails, and the
# target fails if any did.
RECORD ?=
OWN_CHECKS := check-slvt flat-timing scan-shift reset-xcheck check-bump-sources exec-queue-long
signoff: layout views-lane views-top images
	status=0; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	$(SIGNOFF) run signoff/zdec_lane.toml -j $(JOBS) $(if $(RECORD),--record) --out build/signoff/zdec_lane || status=1; \
	$(SIGNOFF) run signoff/zdec.toml -j $(JOBS) $(if $(RECORD),--record) --out build/signoff/zdec || status=1; \
	exit $$status
