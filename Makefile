SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

PYTHON ?= /usr/bin/python3
SIGNOFF ?= signoff

include flow/flow.mk

.PHONY: ci model-test cases function early

# LANDING CHECKS
ci:
	scripts/ci.sh

model-test:
	$(PYTHON) model/test_model.py

function: sram-views
	$(SIGNOFF) run signoff/nprach.toml --only lock,design,bench,mutants

early:
	$(SIGNOFF) run signoff/nprach.toml --early $(BASE_RESULTS)/3_5_place_dp.odb

# REFERENCE MODEL
cases:
	$(PYTHON) model/make_cases.py
