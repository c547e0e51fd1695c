# pineapple-kvc build, test and sign-off targets
SHELL := /bin/bash
export TMPDIR := /tmp
PYTHON ?= python3
BUILD := build
# Cores for sign-off's checks in the test targets (CI time)
SIGNOFF_JOBS ?= $(shell nproc)

.PHONY: all test test-model test-flow test-early check-floorplan model cases xcheck formal-hash signoff-function signoff-mutants formal-mutants scan-shift scan-shift-final power-sources signoff signoff-own clean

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

# Proof that keys which differ only in bits 31:0 never share all four sketch counters
formal-hash:
	bash scripts/prove_hash_rows.sh -o $(BUILD)/formal/hash_rows

# Sign-off function checks on the RTL (each run gets its own output folder)
signoff-function: signoff-function-slice signoff-function-top
signoff-function-slice:
	signoff run signoff/kvc_slice.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage --out $(BUILD)/signoff_ci/kvc_slice
signoff-function-top:
	signoff run signoff/kvc_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage --out $(BUILD)/signoff_ci/kvc_top

# Protocol model check, outside CI
model:
	bash scripts/run_murphi.sh

include flow/flow.mk
include flow/revb.mk
include flow/handoff.mk

# Mutants, once every bench run passes
signoff-mutants:
	signoff run signoff/kvc_top.toml -j $(SIGNOFF_JOBS) --only mutants --out $(BUILD)/signoff_ci/kvc_top_mutants

# Proofs that the two surviving mutants are equivalent, outside CI (about 20 minutes)
# SBY takes the file list relative to the folder it runs in
formal-mutants:
	cd formal && sby -f -d $(abspath $(BUILD))/formal/mutant23 mutant23.sby
	cd formal && sby -f --prefix $(abspath $(BUILD))/formal/mutant25 mutant25.sby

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

# The test set in three lanes side by side. Run one after another on commit 4b7717e (run 17, one
# single-threaded flow process beside it) they took 2,411 s: the slice's function run 363 s, the
# top's 394 s, the mutants 438 s, and the layout lane about 20 minutes (slice through placement
# and views, top synthesis, scan shift, the early runs). No check of one lane reads another
# lane's results; each lane's steps run in order, one make each (-j1).
TEST_LANES = test-lane-rtl test-lane-top test-lane-layout
test:
	$(MAKE) --no-print-directory -j3 --output-sync=target $(TEST_LANES)

.PHONY: $(TEST_LANES) signoff-function-slice signoff-function-top
test-lane-rtl:
	$(MAKE) --no-print-directory -j1 test-model
	$(MAKE) --no-print-directory -j1 xcheck
	$(MAKE) --no-print-directory -j1 formal-hash
	$(MAKE) --no-print-directory -j1 signoff-function-slice

# The mutants once the top's bench has passed
test-lane-top:
	$(MAKE) --no-print-directory -j1 signoff-function-top
	$(MAKE) --no-print-directory -j1 signoff-mutants

test-lane-layout:
	$(MAKE) --no-print-directory -j1 test-flow
	$(MAKE) --no-print-directory -j1 check-floorplan-slice
	$(MAKE) --no-print-directory -j1 scan-shift
	$(MAKE) --no-print-directory -j1 test-early

# Both levels and both revisions rebuilt from a clean checkout, each configuration's whole
# sign-off run as soon as its layout stands (revision B starts from revision A's sign-off
# parasitics), then the hand-off and the project's own scripts. Every step runs, and the
# target fails at the end if any of them did. Each step is a recipe line of its own, since
# make -n runs every line that calls $(MAKE), sign-off commands on it included.
SIGNOFF_OUT = $(BUILD)/signoff
SIGNOFF_FAILED = $(BUILD)/signoff.failed
kvc_step = || echo "$(1)" >> $(SIGNOFF_FAILED)
signoff:
	@rm -f $(SIGNOFF_FAILED)
	@$(MAKE) --no-print-directory handoff-views-slice $(call kvc_step,slice layout)
	@signoff run signoff/kvc_slice.toml --record --out $(SIGNOFF_OUT)/kvc_slice $(call kvc_step,kvc_slice sign-off)
	@$(MAKE) --no-print-directory top-views $(call kvc_step,top layout)
	@signoff run signoff/kvc_top.toml --record --out $(SIGNOFF_OUT)/kvc_top $(call kvc_step,kvc_top sign-off)
	@$(MAKE) --no-print-directory slice-revb-views $(call kvc_step,slice revision B layout)
	@signoff run signoff/kvc_slice_revb.toml --record --out $(SIGNOFF_OUT)/kvc_slice_revb $(call kvc_step,kvc_slice_revb sign-off)
	@$(MAKE) --no-print-directory top-revb-views $(call kvc_step,top revision B layout)
	@signoff run signoff/kvc_top_revb.toml --record --out $(SIGNOFF_OUT)/kvc_top_revb $(call kvc_step,kvc_top_revb sign-off)
	@$(MAKE) --no-print-directory handoff $(call kvc_step,hand-off)
	@$(MAKE) --no-print-directory signoff-own $(call kvc_step,own scripts)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff: failed:"; cat $(SIGNOFF_FAILED); exit 1; fi

# The project's own checks on the routed databases of both levels and both revisions, and
# revision B's budgets. Revision B's outputs go to folders of their own (*_revb).
signoff-own:
	@rm -f $(BUILD)/signoff-own.failed
	@bash scripts/check_targets.sh --spef $(KVC_SLICE)/results/asap7/kvc_slice/base/6_final.spef \
	  kvc_slice $(KVC_SLICE)/results/asap7/kvc_slice/base/6_final.odb || echo check_targets kvc_slice >> $(BUILD)/signoff-own.failed
	@bash scripts/check_targets.sh --spef $(KVC_TOP)/results/asap7/kvc_top/base/6_final.spef \
	  --slice-odb $(KVC_SLICE)/results/asap7/kvc_slice/base/6_final.odb \
	  kvc_top $(KVC_TOP)/results/asap7/kvc_top/base/6_final.odb || echo check_targets kvc_top >> $(BUILD)/signoff-own.failed
	@bash scripts/check_floorplan.sh kvc_top $(KVC_TOP)/results/asap7/kvc_top/base/6_final.odb \
	  $(KVC_SLICE)/results/asap7/kvc_slice/base/6_final.odb || echo check_floorplan >> $(BUILD)/signoff-own.failed
	@bash scripts/scan_shift.sh -o $(BUILD)/scan_shift_final/kvc_slice kvc_slice $(KVC_SLICE)/results/asap7/kvc_slice/base/6_final.odb \
	  || echo scan_shift kvc_slice >> $(BUILD)/signoff-own.failed
	@bash scripts/scan_shift.sh -o $(BUILD)/scan_shift_final/kvc_top kvc_top $(KVC_TOP)/results/asap7/kvc_top/base/6_final.odb \
	  $(KVC_SLICE)/results/asap7/kvc_slice/base/6_final.odb || echo scan_shift kvc_top >> $(BUILD)/signoff-own.failed
	@bash scripts/flat_timing.sh --build $(KVC_BUILD) --out $(BUILD)/flat_timing || echo flat_timing >> $(BUILD)/signoff-own.failed
	@bash scripts/check_targets.sh --revision B --spef $(KVC_SLICE_REVB_RESULTS)/6_final.spef \
	  --base-odb $(KVC_SLICE_REVB)/reva/6_final.odb \
	  kvc_slice $(KVC_SLICE_REVB_RESULTS)/6_final.odb || echo check_targets kvc_slice revision B >> $(BUILD)/signoff-own.failed
	@KVC_SLICE_VIEWS=$(KVC_SLICE_REVB)/views bash scripts/check_targets.sh --revision B --spef $(KVC_TOP_REVB_RESULTS)/6_final.spef \
	  --base-odb $(KVC_TOP_REVB)/reva/6_final.odb --slice-odb $(KVC_SLICE_REVB_RESULTS)/6_final.odb \
	  --slice-base-odb $(KVC_SLICE_REVB)/reva/6_final.odb \
	  kvc_top $(KVC_TOP_REVB_RESULTS)/6_final.odb || echo check_targets kvc_top revision B >> $(BUILD)/signoff-own.failed
	@bash scripts/check_floorplan.sh kvc_top $(KVC_TOP_REVB_RESULTS)/6_final.odb \
	  $(KVC_SLICE_REVB_RESULTS)/6_final.odb || echo check_floorplan revision B >> $(BUILD)/signoff-own.failed
	@bash scripts/scan_shift.sh -o $(BUILD)/scan_shift_final_revb/kvc_slice kvc_slice $(KVC_SLICE_REVB_RESULTS)/6_final.odb \
	  || echo scan_shift kvc_slice revision B >> $(BUILD)/signoff-own.failed
	@bash scripts/scan_shift.sh -o $(BUILD)/scan_shift_final_revb/kvc_top kvc_top $(KVC_TOP_REVB_RESULTS)/6_final.odb \
	  $(KVC_SLICE_REVB_RESULTS)/6_final.odb || echo scan_shift kvc_top revision B >> $(BUILD)/signoff-own.failed
	@bash scripts/flat_timing.sh --revision B --build $(KVC_BUILD) --out $(BUILD)/flat_timing_revb \
	  || echo flat_timing revision B >> $(BUILD)/signoff-own.failed
	@$(MAKE) --no-print-directory slice-revb-check || echo slice-revb-check >> $(BUILD)/signoff-own.failed
	@$(MAKE) --no-print-directory top-revb-check || echo top-revb-check >> $(BUILD)/signoff-own.failed
	@if [ -s $(BUILD)/signoff-own.failed ]; then echo "signoff-own: failed:"; cat $(BUILD)/signoff-own.failed; exit 1; fi

clean:
	rm -rf $(BUILD)/*
