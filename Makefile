
SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 4
export THREADS

.PHONY: test lock cases check-cases unit function early signoff picture

# CI
test: check-cases unit xcheck xcheck-selftest function place-corr check-floorplan-corr check-floorplan-corr-fault scan-shift-ci antenna-check-test early

# GENERATED CASES
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# The committed cases must be what the generator gives for the RTL's LANES.
# tests/cases/scan_edges is written by hand for the scan shift self-test, and
# tests/cases/antenna holds the antenna check's layout generator.
RTL_LANES = $(shell sed -n "s/.*parameter int LANES = \([0-9]*\).*/\1/p" rtl/acq_pkg.sv)

check-cases:
	$(PYTHON) -c "import sys; sys.path.insert(0, 'model'); import acq_model; sys.exit(acq_model.DEFAULT_LANES != $(RTL_LANES))"
	rm -rf build/cases
	$(PYTHON) model/gen_cases.py --out build/cases
	diff <(ls build/cases) <(ls tests/cases | grep -vx -e scan_edges -e antenna)
	for case in build/cases/*; do diff -r $$case tests/cases/$$(basename $$case) || exit 1; done
	$(PYTHON) model/test_model.py

# SIGN-OFF, FUNCTION GROUP
lock:
	signoff lock

function:
	signoff run signoff/acq_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/acq_top.function
	signoff run signoff/acq_corr.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/acq_corr.function

# CI checks the top early on the placed partition's views.
early:
	$(MAKE) --no-print-directory VIEW_STAGE=3_dpl place-corr abstract-corr synth-top
	signoff run signoff/acq_corr.toml --early build/flow/acq_corr/3_dpl.odb
	signoff run signoff/acq_top.toml --early build/flow/acq_top/1_synth.v

# FOUR-STATE RESET SIMULATION
include tests/xcheck/xcheck.mk

# LAYOUT PICTURES FOR THE README AND RUN RECORDS
picture: route-top
	mkdir -p build/picture
	for level in acq_corr acq_top; do \
	  DB=build/flow/$$level/6_final.odb DEF=build/picture/$$level.def openroad -no_init -exit scripts/write_def.tcl > build/picture/$$level.log 2>&1 || exit 1; \
	done
	$$PYTHON_EXE scripts/layout_picture.py build/picture/acq_corr.def runs/acq_corr_routed.png
	$$PYTHON_EXE scripts/layout_picture.py build/picture/acq_top.def runs/acq_top_routed.png build/flow/acq_corr/views/acq_corr.lef
	DB=build/flow/acq_top/3_dpl.odb BOXES=build/picture/acq_top_units.txt openroad -no_init -exit scripts/unit_boxes.tcl \
	  > build/picture/acq_top_units.log 2>&1
	$$PYTHON_EXE scripts/unit_picture.py build/picture/acq_top_units.txt runs/acq_top_units.png

# FULL SIGN-OFF, OUTSIDE CI
# Both levels are built to GDS; the partition's sign-off runs while the top
# is built, and ends before the top's, whose 'levels' check reads it. The
# project's own reports follow, then the scan shift simulation. The
# stricter antenna reading of each level's GDS (flow/reports.mk) runs
# beside the sign-off runs, from the moment that level's GDS is written. A
# failing verdict or report does not stop the rest, but the target fails at
# the end if any step failed. A release run records
# both verdicts in runs/signoff.csv: make signoff SIGNOFF_FLAGS=--record.
SIGNOFF_FLAGS ?=
signoff:
	@status=0; \
	$(MAKE) --no-print-directory gds-corr abstract-corr || status=1; \
	mkdir -p build/signoff; \
	signoff run signoff/acq_corr.toml -j $(THREADS) $(SIGNOFF_FLAGS) > build/signoff/acq_corr.log 2>&1 & corr=$$!; \
	$(MAKE) --no-print-directory antenna-corr > build/signoff/antenna_corr.log 2>&1 & antenna_corr=$$!; \
	$(MAKE) --no-print-directory gds-top || status=1; \
	wait $$corr || status=1; cat build/signoff/acq_corr.log; \
	$(MAKE) --no-print-directory antenna-top > build/signoff/antenna_top.log 2>&1 & antenna_top=$$!; \
	signoff run signoff/acq_top.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-reports || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	wait $$antenna_corr || status=1; cat build/signoff/antenna_corr.log; \
	wait $$antenna_top || status=1; cat build/signoff/antenna_top.log; \
	exit $$status

-include flow/flow.mk
-include flow/reports.mk
-include tests/scan/scan.mk
-include tests/unit/corr.mk
-include tests/unit/top.mk
-include tests/unit/rx.mk
-include tests/unit/bench.mk

unit: corr-unit rx-unit top-smoke
