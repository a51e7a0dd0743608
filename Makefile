# Suwannee-TM build

SHELL       := /bin/bash
NUM_THREADS ?= 4
export TMPDIR := /tmp

.PHONY: all test ci bench model early check-floorplan signoff

all: test

# CI entry point
test: ci

ci:
	bash scripts/ci.sh

# Testbench on the RTL
bench:
	bash tb/run.sh

# Function checks by signoff, while working
check-bench:
	signoff run signoff/suwannee_tm.toml --only lock,design,bench --out build/check/bench

-include model/model.mk
-include flow/flow.mk
-include tests/sims.mk
-include scripts/checks/checks.mk
-include flow/release.mk
