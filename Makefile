# pineapple-kvc build, test and sign-off targets
SHELL := /bin/bash
export TMPDIR := /tmp
PYTHON ?= python3
BUILD := build

.PHONY: all test test-model test-flow test-early check-floorplan model cases xcheck signoff-function signoff-mutants clean

all: test

# Reference model and its directed cases
cases:
	$(PYTHON) model/gen_cases.py

test-model:
	$(PYTHON) tests/test_model.py
	$(PYTHON) model/gen_cases.py --check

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

# Mutants, once every bench run passes
signoff-mutants:
	signoff run signoff/kvc_top.toml --only mutants --out $(BUILD)/signoff_ci/kvc_top_mutants

# The slice through placement, then the slice views and the top's synthesis
test-flow: slice-place slice-views top-synth

# Floorplan, supply and scan targets on the placed slice
check-floorplan-slice: slice-place
	bash scripts/check_floorplan.sh kvc_slice $(KVC_SLICE)/results/asap7/kvc_slice/base/3_place.odb

# Both levels, once the top is placed
check-floorplan: top-place
	@status=0; \
	bash scripts/check_floorplan.sh kvc_slice $(KVC_SLICE)/results/asap7/kvc_slice/base/3_place.odb || status=1; \
	bash scripts/check_floorplan.sh kvc_top $(KVC_TOP)/results/asap7/kvc_top/base/3_place.odb \
	  $(KVC_SLICE)/results/asap7/kvc_slice/base/3_place.odb || status=1; \
	exit $$status

# Constraints and taps of each level before routing
test-early: test-flow
	signoff run signoff/kvc_slice.toml --early $(KVC_SLICE)/results/asap7/kvc_slice/base/3_place.odb
	signoff run signoff/kvc_top.toml --early $(KVC_TOP)/results/asap7/kvc_top/base/1_2_yosys.v

test: test-model xcheck signoff-function signoff-mutants test-flow check-floorplan-slice test-early

clean:
	rm -rf $(BUILD)/*
