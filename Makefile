# pineapple-kvc build, test and sign-off targets
SHELL := /bin/bash
export TMPDIR := /tmp
PYTHON ?= python3
BUILD := build
# Cores for sign-off's checks in the test targets (CI time)
SIGNOFF_JOBS ?= $(shell nproc)

.PHONY: all test test-model test-flow test-early check-floorplan model cases xcheck signoff-function signoff-mutants formal-mutants scan-shift scan-shift-final power-sources signoff signoff-own clean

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
	signoff run signoff/kvc_slice.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage --out $(BUILD)/signoff_ci/kvc_slice
	signoff run signoff/kvc_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage --out $(BUILD)/signoff_ci/kvc_top

# Protocol model check, outside CI
model:
	bash scripts/run_murphi.sh

include flow/flow.mk
include flow/revb.mk

# Mutants, once every bench run passes
signoff-mutants:
	signoff run signoff/kvc_top.toml -j $(SIGNOFF_JOBS) --only mutants --out $(BUILD)/signoff_ci/kvc_top_mutants

# Proofs that the two surviving mutants are equivalent, outside CI (about 20 minutes)
formal-mutants:
	sby -f -d $(BUILD)/formal/mutant23 formal/mutant23.sby
	sby -f --prefix $(BUILD)/formal/mutant25 formal/mutant25.sby

# The slice through placement, then its placed views and the top's synthesis
test-flow:
	$(MAKE) KVC_SLICE_VIEWS_FROM=place slice-place slice-views top-synth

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

# Scan shift through every chain of the placed slice, and the check seen to fail on a bad copy
scan-shift: test-flow
	bash scripts/scan_shift.sh kvc_slice $(KVC_SLICE)/results/asap7/kvc_slice/base/3_place.odb
	bash tests/test_scan_shift.sh $(KVC_SLICE)/results/asap7/kvc_slice/base/3_place.odb

# Every chain of the top, the four slices' included, on the routed databases
scan-shift-final: top-finish
	bash scripts/scan_shift.sh kvc_slice $(KVC_SLICE)/results/asap7/kvc_slice/base/6_final.odb
	bash scripts/scan_shift.sh kvc_top $(KVC_TOP)/results/asap7/kvc_top/base/6_final.odb \
	  $(KVC_SLICE)/results/asap7/kvc_slice/base/6_final.odb

# Feed points of the die's M8 grid on the routed top's M7 straps, for sign-off's IR analysis
power-sources: top-finish
	KVC_ODB=$(KVC_TOP)/results/asap7/kvc_top/base/6_final.odb KVC_POWER_TOML=signoff/kvc_top.power.toml \
	  openroad -exit -no_init scripts/power_sources.tcl

# Constraints and taps of each level before routing
test-early: test-flow
	signoff run signoff/kvc_slice.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_ci/kvc_slice_early \
	  --early $(KVC_SLICE)/results/asap7/kvc_slice/base/3_place.odb
	signoff run signoff/kvc_top.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_ci/kvc_top_early \
	  --early $(KVC_TOP)/results/asap7/kvc_top/base/1_2_yosys.v

test: test-model xcheck signoff-function signoff-mutants test-flow check-floorplan-slice scan-shift test-early

# Both levels and both revisions rebuilt from a clean checkout, each configuration's whole
# sign-off run as soon as its layout stands (revision B starts from revision A's sign-off
# parasitics), then the hand-off and the project's own scripts. Every step runs; the target
# fails if any of them does.
SIGNOFF_OUT = $(BUILD)/signoff
signoff:
	@status=0; \
	$(MAKE) --no-print-directory handoff-views-slice || status=1; \
	signoff run signoff/kvc_slice.toml --record --out $(SIGNOFF_OUT)/kvc_slice || status=1; \
	$(MAKE) --no-print-directory top-views || status=1; \
	signoff run signoff/kvc_top.toml --record --out $(SIGNOFF_OUT)/kvc_top || status=1; \
	$(MAKE) --no-print-directory slice-revb-views || status=1; \
	signoff run signoff/kvc_slice_revb.toml --record --out $(SIGNOFF_OUT)/kvc_slice_revb || status=1; \
	$(MAKE) --no-print-directory top-revb-views || status=1; \
	signoff run signoff/kvc_top_revb.toml --record --out $(SIGNOFF_OUT)/kvc_top_revb || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory signoff-own || status=1; \
	exit $$status

# The project's own checks on the routed databases of both levels, and revision B's budgets
signoff-own:
	@status=0; \
	bash scripts/check_targets.sh --spef $(KVC_SLICE)/results/asap7/kvc_slice/base/6_final.spef \
	  kvc_slice $(KVC_SLICE)/results/asap7/kvc_slice/base/6_final.odb || status=1; \
	bash scripts/check_targets.sh --spef $(KVC_TOP)/results/asap7/kvc_top/base/6_final.spef \
	  --slice-odb $(KVC_SLICE)/results/asap7/kvc_slice/base/6_final.odb \
	  kvc_top $(KVC_TOP)/results/asap7/kvc_top/base/6_final.odb || status=1; \
	bash scripts/check_floorplan.sh kvc_top $(KVC_TOP)/results/asap7/kvc_top/base/6_final.odb \
	  $(KVC_SLICE)/results/asap7/kvc_slice/base/6_final.odb || status=1; \
	bash scripts/scan_shift.sh -o $(BUILD)/scan_shift_final/kvc_slice kvc_slice $(KVC_SLICE)/results/asap7/kvc_slice/base/6_final.odb || status=1; \
	bash scripts/scan_shift.sh -o $(BUILD)/scan_shift_final/kvc_top kvc_top $(KVC_TOP)/results/asap7/kvc_top/base/6_final.odb \
	  $(KVC_SLICE)/results/asap7/kvc_slice/base/6_final.odb || status=1; \
	bash scripts/flat_timing.sh --out $(BUILD)/flat_timing || status=1; \
	$(MAKE) --no-print-directory slice-revb-check || status=1; \
	$(MAKE) --no-print-directory top-revb-check || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
