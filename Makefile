# pineapple-kvc build, test and sign-off targets
SHELL := /bin/bash
export TMPDIR := /tmp
PYTHON ?= python3
BUILD := build

.PHONY: all test test-function test-flow test-early model cases lint xcheck signoff-function clean

all: test

# Reference model and its directed cases
cases:
	$(PYTHON) model/gen_cases.py

test-model:
	$(PYTHON) tests/test_model.py

# Four-state check of the control outputs after reset
xcheck:
	bash scripts/xcheck.sh

# Sign-off function checks on the RTL (each run gets its own output folder)
signoff-function:
	signoff run signoff/kvc_slice.toml --only lock,design,bench --out $(BUILD)/signoff_ci/kvc_slice
	signoff run signoff/kvc_top.toml --only lock,design,bench --out $(BUILD)/signoff_ci/kvc_top

# Protocol model check, outside CI
model:
	bash scripts/run_murphi.sh

include flow/flow.mk

test: test-model xcheck signoff-function test-flow test-early

clean:
	rm -rf $(BUILD)/*
