# RELEASE
# The package names its commit, so release refuses a tree that differs from
# it. Sign-off then changes runs/signoff.csv and the pictures, which the
# package takes as the run left them.
RELEASE_NUMBER := $(shell cat RELEASE)
RELEASE_NAME := zdec-release-$(RELEASE_NUMBER)
RELEASE_DIR := build/$(RELEASE_NAME)
RELEASE_STEPS ?= signoff prove-survivors prove-survivors-bad output-probe test-model test-checks \
	test-no-256x128 test-floorplan test-pin-table test-handoff-manifest test-release handoff package

# The README quotes the recorded figures.
release_flags_signoff := RECORD=1

.PHONY: release package test-release

release:
	@test -n "$(RELEASE_NUMBER)" || { echo "release: RELEASE holds no number" >&2; exit 1; }
	scripts/release_tree.sh .
	rm -rf $(RELEASE_DIR) $(RELEASE_DIR).tar.gz
	mkdir -p $(RELEASE_DIR)/logs
	{ echo "release $(RELEASE_NUMBER), commit $$(git rev-parse HEAD)"; \
		echo "started $$(date -u +%FT%TZ), $$(nproc) cores, JOBS=$(JOBS) THREADS=$(THREADS)"; \
		echo "steps: $(strip $(RELEASE_STEPS))"; \
		echo; printf '%-22s %-21s %8s  %s\n' step start seconds result; } > $(RELEASE_DIR)/release.log
	$(foreach step,$(RELEASE_STEPS),scripts/release_step.sh $(RELEASE_DIR) $(step) \
		$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(step) $(release_flags_$(step));)
	{ echo; echo "steps finished $$(date -u +%FT%TZ)"; echo; echo "files the run changed against the commit:"; \
		git status --short | grep . || echo "none"; } >> $(RELEASE_DIR)/release.log
	tar -C build -czf $(RELEASE_DIR).tar.gz $(RELEASE_NAME)
	@echo "release: $(RELEASE_DIR) and $(RELEASE_DIR).tar.gz of commit $$(git rev-parse --short HEAD)"
	@grep '^SIGNOFF ' $(RELEASE_DIR)/verdicts.txt

# PACKAGE
# The views come as hard links to build/handoff, which make handoff
# replaces as a whole rather than edits.
package:
	test -f build/handoff/MANIFEST.txt || { echo "package: build/handoff has no MANIFEST.txt" >&2; exit 1; }
	mkdir -p $(RELEASE_DIR)
	scripts/release_verdicts.py build/signoff/zdec_lane/report.json build/signoff/zdec/report.json > $(RELEASE_DIR)/verdicts.txt
	rm -rf $(RELEASE_DIR)/handoff $(RELEASE_DIR)/doc $(RELEASE_DIR)/signoff $(RELEASE_DIR)/runs
	cp -al build/handoff $(RELEASE_DIR)/handoff
	mkdir -p $(RELEASE_DIR)/doc/plan $(RELEASE_DIR)/signoff $(RELEASE_DIR)/runs
	cp doc/*.rst $(RELEASE_DIR)/doc/
	cp doc/plan/*.rst $(RELEASE_DIR)/doc/plan/
	cp -r doc/images $(RELEASE_DIR)/doc/
	cp README.rst $(RELEASE_DIR)/
	cp signoff/pending $(RELEASE_DIR)/signoff/
	cp build/signoff/zdec_lane/report.json $(RELEASE_DIR)/signoff/zdec_lane.report.json
	cp build/signoff/zdec/report.json $(RELEASE_DIR)/signoff/zdec.report.json
	cp runs/signoff.csv $(RELEASE_DIR)/runs/
	cat $(RELEASE_DIR)/verdicts.txt

test-release:
	scripts/test_release.sh
