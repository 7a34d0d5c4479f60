# ============================================================================
# Makefile : erodium_bin checks, models and implementation stages
# ============================================================================

SHELL  := /bin/bash
CONFIG := signoff/erodium_bin.toml
JOBS   ?= 8

export TMPDIR := /tmp

include flow/flow.mk
include flow/spares.mk
include flow/signoff.mk
include flow/views.mk
include flow/paths.mk
include flow/revb.mk

.PHONY: help model cases cases-check unit bench function mutants xcheck scan-sim early ci test

help:
	@echo "make test       landing checks (what CI runs)"
	@echo "make model      Murphi models of the append protocol and pipeline"
	@echo "make cases      regenerate tests/cases from the reference model"
	@echo "make function   sign-off function checks: design, bench, mutants, coverage"
	@echo "make place      flow through detailed placement"
	@echo "make signoff    every sign-off check from a clean build"

# ----------------------------------------------------------------------------
# Models and vectors
# ----------------------------------------------------------------------------
model:
	model/murphi/run.sh

cases:
	python3 tests/gen_cases.py

# The committed cases must be what the generator and the model give today.
cases-check:
	tests/check_cases.sh

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------
unit:
	tests/unit/run.sh

bench:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/bench

function:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/function

xcheck:
	XCHECK_OUT=build/xcheck tests/xcheck/run.sh

# Flush every scan chain of the newest stitched database, or of SCAN_INPUT.
scan-sim:
	tests/scan/scan_flush.py $(SCAN_INPUT)

# ----------------------------------------------------------------------------
# Early sign-off on the placed database
# ----------------------------------------------------------------------------
early:
	signoff run $(CONFIG) -j $(JOBS) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/signoff/early

# ----------------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------------
ci test:
	tests/ci_checks.sh
