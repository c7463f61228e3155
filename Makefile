# Liparite-ACQ build and test entry points

SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 4
export THREADS

.PHONY: test ci lock cases check-cases unit bench bench-signoff xcheck early signoff clean-build

# CI
test: check-cases unit xcheck xcheck-selftest bench-signoff place-corr check-floorplan-corr early

# GENERATED CASES
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

check-cases:
	rm -rf build/cases
	$(PYTHON) model/gen_cases.py --out build/cases
	diff -r tests/cases build/cases
	$(PYTHON) model/test_model.py

# SIGN-OFF, FUNCTION GROUP
lock:
	signoff lock

bench-signoff:
	signoff run signoff/acq_corr.toml --only lock,design,bench --out build/signoff/acq_corr.function
	signoff run signoff/acq_top.toml --only lock,design,bench --out build/signoff/acq_top.function

early: place-corr synth-top
	signoff run signoff/acq_corr.toml --early build/flow/acq_corr/3_dpl.odb
	signoff run signoff/acq_top.toml --early build/flow/acq_top/1_synth.v

# FOUR-STATE RESET SIMULATION
include tests/xcheck/xcheck.mk

# FULL SIGN-OFF, OUTSIDE CI
signoff:
	signoff run signoff/acq_corr.toml
	signoff run signoff/acq_top.toml

-include flow/flow.mk
-include tests/unit/corr.mk
-include tests/unit/top.mk
-include tests/unit/rx.mk
-include tests/unit/bench.mk

unit: corr-unit rx-unit top-smoke
