SURVIVORS_BUILD ?= build/formal/survivors
SURVIVORS_JOBS ?= 2
SURVIVORS_TIME_LIMIT ?= 120

.PHONY: prove-survivors prove-survivors-bad

# Invariants behind the surviving mutants, proved by k-induction on the RTL.
prove-survivors:
	SURVIVORS_JOBS=$(SURVIVORS_JOBS) SURVIVORS_TIME_LIMIT=$(SURVIVORS_TIME_LIMIT) \
		formal/survivors/run.sh $(SURVIVORS_BUILD) prove

# The same proofs on broken copies, each of which must give a counterexample.
prove-survivors-bad:
	SURVIVORS_JOBS=$(SURVIVORS_JOBS) SURVIVORS_TIME_LIMIT=$(SURVIVORS_TIME_LIMIT) \
		formal/survivors/run.sh $(SURVIVORS_BUILD) bad
