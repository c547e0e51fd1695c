# Revision B: hold and transition ECO on the routed revision A databases of both levels

KVC_SLICE_REVB = $(KVC_BUILD)/kvc_slice_revb
KVC_TOP_REVB = $(KVC_BUILD)/kvc_top_revb
KVC_ECO_DIR = $(abspath $(KVC_FLOW_DIR)/../eco)
KVC_SLICE_RESULTS = $(KVC_SLICE)/results/asap7/kvc_slice/base
KVC_SLICE_REVB_RESULTS = $(KVC_SLICE_REVB)/results/asap7/kvc_slice/base
KVC_TOP_REVB_RESULTS = $(KVC_TOP_REVB)/results/asap7/kvc_top/base

# Routing results depend on the thread count, so revision B always runs on four
KVC_REVB_CORES = 4

# $(1) level
kvc_revb_orfs = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(KVC_FLOW_DIR)/$(1)/config.mk \
  WORK_HOME=$(KVC_BUILD)/$(1)_revb \
  DONT_USE_CELLS="$(KVC_DONT_USE)" \
  NUM_CORES=$(KVC_REVB_CORES) \
  KVC_SDC=$(KVC_FLOW_DIR)/$(1)/$(1)_revb.sdc

# Revision A's parasitics: sign-off's (slow corner with maximum RC, fast with minimum) from the
# whole sign-off run of that level, or with KVC_REVB_PARASITICS=flow the flow's own extraction
# for both corners. The choice is made here and nowhere else. Sign-off's files must be newer
# than revision A's database, else the stage stops instead of falling back to the flow's.
KVC_REVB_PARASITICS ?= signoff

# $(1) level, $(2) sign-off corner
ifeq ($(KVC_REVB_PARASITICS),flow)
kvc_revb_spef = $(KVC_BUILD)/$(1)/results/asap7/$(1)/base/6_final.spef
else
kvc_revb_spef = $(firstword $(wildcard $(KVC_BUILD)/signoff/$(1)/parasitics/$(2).spef \
  $(KVC_BUILD)/signoff/$(1)/parasitics/*$(2)*.spef))
endif

# $(1) level, $(2) slow SPEF, $(3) fast SPEF
kvc_revb_spef_check = test -n "$(2)" && test -n "$(3)" || { echo "revb: no $(KVC_REVB_PARASITICS) parasitics for $(1)"; exit 1; }; \
  for spef in $(2) $(3); do \
    test "$$spef" -nt $(KVC_BUILD)/$(1)/results/asap7/$(1)/base/6_final.odb || \
      { echo "revb: $$spef is older than revision A's database"; exit 1; }; \
  done

# Digest of the parasitics the stage reads: each file's name and content. Every extraction
# writes a new *DATE line, which is left out, so that a sign-off rerun on the same database does
# not start the ECO again; the folder is left out too, so that a build folder in another place
# does not either.
# $(1) level, $(2) digest file
kvc_revb_spef_digest = @mkdir -p $(dir $(2)); \
  sum=$$(for spef in $(call kvc_revb_spef,$(1),SS) $(call kvc_revb_spef,$(1),FF); do \
    basename "$$spef"; grep -v '^\*DATE' "$$spef"; done | sha256sum | cut -d' ' -f1); \
  if [ ! -f $(2) ] || [ "$$(cat $(2))" != "$$sum" ]; then echo "$$sum" > $(2); fi

# Revision A's own stages are brought up to date first. With KVC_REVA_STAGES=0 its results
# are taken as they stand, so that revision B can run beside a revision A build.
KVC_REVA_STAGES ?= 1
ifeq ($(KVC_REVA_STAGES),1)
KVC_SLICE_REVA_STAMP = $(KVC_SLICE)/finish.stamp
KVC_TOP_REVA_STAMP = $(KVC_TOP)/finish.stamp
endif

# $(1) level, $(2) revision B folder, $(3) slow SPEF, $(4) fast SPEF, $(5) more settings
kvc_revb_eco = $(call kvc_revb_spef_check,$(1),$(3),$(4)) && \
  mkdir -p $(2)/reva && \
  cp $(KVC_BUILD)/$(1)/results/asap7/$(1)/base/6_final.odb $(KVC_BUILD)/$(1)/results/asap7/$(1)/base/1_2_yosys.v $(2)/reva/ && \
  KVC_REVA_ODB=$(2)/reva/6_final.odb KVC_SPEF_SLOW=$(3) KVC_SPEF_FAST=$(4) \
    $(call kvc_revb_orfs,$(1)) $(5) RUN_SCRIPT=$(KVC_ECO_DIR)/revb.tcl RUN_LOG_NAME_STEM=5_4_revb run

KVC_REVB_SCRIPTS = $(KVC_ECO_DIR)/revb.tcl $(KVC_FLOW_DIR)/revb.mk $(KVC_SCRIPTS)/eco_reroute.tcl $(KVC_SCRIPTS)/eco_clock_rules.tcl

.PHONY: slice-revb slice-revb-views slice-revb-check top-revb top-revb-check
slice-revb: $(KVC_SLICE_REVB)/finish.stamp
slice-revb-views: $(KVC_SLICE_REVB)/views.stamp
top-revb: $(KVC_TOP_REVB)/finish.stamp

# kvc_slice
$(KVC_SLICE_REVB)/parasitics.sum: $(KVC_SLICE_REVA_STAMP) kvc-always
	$(call kvc_revb_spef_digest,kvc_slice,$@)

$(KVC_SLICE_REVB)/eco.stamp: $(KVC_SLICE_REVA_STAMP) $(KVC_SLICE_REVB)/parasitics.sum kvc-always
	$(call kvc_stage,$@,$(KVC_SLICE_RESULTS)/6_final.odb $(KVC_SLICE_RESULTS)/1_2_yosys.v \
	  $(KVC_SLICE_REVB)/parasitics.sum $(KVC_REVB_SCRIPTS) \
	  $(KVC_FLOW_DIR)/kvc_slice/kvc_slice.sdc $(KVC_FLOW_DIR)/kvc_slice/kvc_slice_revb.sdc, \
	  $(call kvc_revb_eco,kvc_slice,$(KVC_SLICE_REVB),$(call kvc_revb_spef,kvc_slice,SS),$(call kvc_revb_spef,kvc_slice,FF),))

$(KVC_SLICE_REVB)/finish.stamp: $(KVC_SLICE_REVB)/eco.stamp kvc-always
	$(call kvc_stage,$@,$<, \
	  $(call kvc_revb_orfs,kvc_slice) $(KVC_FINISH_STEPS))

# Views for the top: abstract and Liberty at each corner, one corner a session, then the
# netlist, parasitics and GDS beside them. The abstract is renamed apart from revision A's,
# which the top's database still holds.
$(KVC_SLICE_REVB)/views.stamp: $(KVC_SLICE_REVB)/finish.stamp kvc-always
	$(call kvc_stage,$@,$< $(KVC_SCRIPTS)/write_views.tcl, \
	  mkdir -p $(KVC_SLICE_REVB)/views && \
	  for corner in slow fast typical; do \
	    $(call kvc_revb_orfs,kvc_slice) CORNERS=$$corner KVC_VIEWS=$(KVC_SLICE_REVB)/views \
	      KVC_VIEWS_FROM=final RUN_SCRIPT=$(KVC_SCRIPTS)/write_views.tcl \
	      RUN_LOG_NAME_STEM=views_final_$$corner run || exit 1; \
	  done && \
	  cp $(KVC_SLICE_REVB)/views/kvc_slice.lef $(KVC_SLICE_REVB)/views/kvc_slice_revb.lef && \
	  for kind in v spef gds; do \
	    cp $(KVC_SLICE_REVB_RESULTS)/6_final.$$kind $(KVC_SLICE_REVB)/views/kvc_slice_revb.$$kind || exit 1; \
	  done)

# Budget against revision A, and routed timing from the flow's extraction
slice-revb-check: $(KVC_SLICE_REVB)/finish.stamp
	@status=0; \
	bash $(KVC_FLOW_DIR)/../scripts/check_eco_budget.sh --lists $(KVC_SLICE_REVB)/budget \
	  $(KVC_SLICE_REVB)/reva/6_final.odb $(KVC_SLICE_REVB_RESULTS)/6_final.odb > $(KVC_SLICE_REVB)/budget.txt || status=1; \
	cat $(KVC_SLICE_REVB)/budget.txt; \
	$(call kvc_revb_orfs,kvc_slice) KVC_REPORT=$(KVC_SLICE_REVB)/final_timing.rpt \
	  RUN_SCRIPT=$(KVC_SCRIPTS)/report_final.tcl RUN_LOG_NAME_STEM=report_final run > /dev/null || status=1; \
	head -n 9 $(KVC_SLICE_REVB)/final_timing.rpt; \
	exit $$status

# kvc_top
# The top is timed with the slice's revision B Liberty, and its slice instances take the
# revision B abstract in place of the one revision A was laid out with.
KVC_TOP_REVB_SLICE = KVC_SLICE_VIEWS=$(KVC_SLICE_REVB)/views

$(KVC_TOP_REVB)/parasitics.sum: $(KVC_TOP_REVA_STAMP) kvc-always
	$(call kvc_revb_spef_digest,kvc_top,$@)

# Flat timing of revision A's top with the slice's revision B netlist and revision B's
# constraints comes first: its hold list (endpoints under the ECO's 6 ps margin) tells the ECO
# where flat timing reads hold worse than the top's own timing. It fails while hold is under
# zero, so only its hold lists are required of it here.
KVC_TOP_REVB_FLAT = $(KVC_TOP_REVB)/flat_before
$(KVC_TOP_REVB)/eco.stamp: $(KVC_TOP_REVA_STAMP) $(KVC_TOP_REVB)/parasitics.sum $(KVC_SLICE_REVB)/views.stamp kvc-always
	$(call kvc_stage,$@,$(KVC_TOP_RESULTS)/6_final.odb $(KVC_TOP_RESULTS)/1_2_yosys.v \
	  $(KVC_TOP_REVB)/parasitics.sum $(KVC_SLICE_REVB)/views.stamp $(KVC_REVB_SCRIPTS) \
	  $(KVC_FLOW_DIR)/kvc_top/kvc_top.sdc $(KVC_FLOW_DIR)/kvc_top/kvc_top_revb.sdc \
	  $(KVC_FLOW_DIR)/../scripts/flat_timing.sh $(KVC_FLOW_DIR)/../scripts/flat_timing.tcl, \
	  env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(KVC_FLOW_DIR)/../scripts/flat_timing.sh --revision B \
	    --build $(KVC_BUILD) --out $(KVC_TOP_REVB_FLAT) --hold-list 6 \
	    $(KVC_TOP_RESULTS)/6_final.odb $(KVC_SLICE_REVB_RESULTS)/6_final.odb \
	    $(KVC_TOP_RESULTS)/6_final.spef $(KVC_SLICE_REVB_RESULTS)/6_final.spef \
	    > $(KVC_TOP_REVB)/flat_before.log 2>&1; \
	  tail -n 3 $(KVC_TOP_REVB)/flat_before.log; \
	  test $$(ls $(KVC_TOP_REVB_FLAT)/hold_list_*.txt 2> /dev/null | wc -l) -eq 4 || \
	    { echo "revb: flat timing wrote no hold lists (see $(KVC_TOP_REVB)/flat_before.log)"; exit 1; }; \
	  $(call kvc_revb_eco,kvc_top,$(KVC_TOP_REVB),$(call kvc_revb_spef,kvc_top,SS),$(call kvc_revb_spef,kvc_top,FF), \
	    $(KVC_TOP_REVB_SLICE) KVC_BLOCK_LEFS=$(KVC_SLICE_REVB)/views/kvc_slice_revb.lef \
	    KVC_FLAT_HOLD_DIR=$(KVC_TOP_REVB_FLAT)))

$(KVC_TOP_REVB)/finish.stamp: $(KVC_TOP_REVB)/eco.stamp kvc-always
	$(call kvc_stage,$@,$<, \
	  $(call kvc_revb_orfs,kvc_top) $(KVC_TOP_REVB_SLICE) \
	    ADDITIONAL_GDS=$(KVC_SLICE_REVB)/views/kvc_slice_revb.gds $(KVC_FINISH_STEPS))

top-revb-check: $(KVC_TOP_REVB)/finish.stamp
	@status=0; \
	bash $(KVC_FLOW_DIR)/../scripts/check_eco_budget.sh --lists $(KVC_TOP_REVB)/budget \
	  $(KVC_TOP_REVB)/reva/6_final.odb $(KVC_TOP_REVB_RESULTS)/6_final.odb > $(KVC_TOP_REVB)/budget.txt || status=1; \
	cat $(KVC_TOP_REVB)/budget.txt; \
	$(call kvc_revb_orfs,kvc_top) $(KVC_TOP_REVB_SLICE) KVC_REPORT=$(KVC_TOP_REVB)/final_timing.rpt \
	  RUN_SCRIPT=$(KVC_SCRIPTS)/report_final.tcl RUN_LOG_NAME_STEM=report_final run > /dev/null || status=1; \
	head -n 9 $(KVC_TOP_REVB)/final_timing.rpt; \
	exit $$status
