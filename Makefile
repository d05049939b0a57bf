# Sitatunga-ZDEC: build, layout and sign-off of zdec and zdec_lane

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
export TMPDIR := /tmp

include flow/flow.mk
include formal/model.mk

SIGNOFF := signoff
JOBS ?= 4

.PHONY: ci test-model bench-signoff early-signoff signoff

# CI
ci: test-model bench-signoff ci-flow early-signoff

test-model:
	python3 -m pytest -q tests/test_model.py

# The testbench, its design rules, coverage and the lock at both levels, and
# the mutants of the lane.
bench-signoff:
	$(SIGNOFF) run signoff/zdec.toml -j $(JOBS) --only lock,design,bench,coverage --out build/signoff/ci_zdec
	$(SIGNOFF) run signoff/zdec_lane.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci_zdec_lane

# Constraints and taps of both levels before routing.
early-signoff: global-place-lane synth-top
	$(SIGNOFF) run signoff/zdec_lane.toml -j $(JOBS) --early $(LANE)/4_global_place.def
	$(SIGNOFF) run signoff/zdec.toml -j $(JOBS) --early $(TOP)/1_synth/zdec.v
