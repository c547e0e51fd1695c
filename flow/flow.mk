# Implementation of kvc_slice and kvc_top with the installed OpenROAD flow scripts

KVC_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
KVC_BUILD ?= $(abspath $(KVC_FLOW_DIR)/../build)
FLOW_HOME ?= /opt/orfs/flow

# The platform sets DONT_USE_CELLS with '=', so only the command line can extend it.
# DFFHQx4 has no scan equivalent.
KVC_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# $(1) level
kvc_orfs = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(KVC_FLOW_DIR)/$(1)/config.mk \
  WORK_HOME=$(KVC_BUILD)/$(1) \
  DONT_USE_CELLS="$(KVC_DONT_USE)"

# A stage runs again only when the content of its inputs changes: each stamp holds
# the hash of the inputs and the settings, and an upstream stamp is one of the inputs.
# $(1) stamp, $(2) inputs, $(3) command
kvc_stage = @mkdir -p $(dir $(1)); \
  sum=$$({ echo "$(KVC_DONT_USE)"; cat $(2); } | sha256sum | cut -d' ' -f1); \
  if [ -f $(1) ] && [ "$$(cat $(1))" = "$$sum" ]; then \
    echo "$(notdir $(1)): unchanged"; \
  else \
    rm -f $(1); \
    start=$$(date +%s); \
    $(3) && echo "$$sum" > $(1) && \
    echo "$(notdir $(1)): done in $$(( $$(date +%s) - start )) s"; \
  fi; \
  test -f $(1)

KVC_SLICE_RTL = $(addprefix $(KVC_FLOW_DIR)/../rtl/, \
  kvc_pkg.sv kvc_clock_gate.sv kvc_reset_pipe.sv kvc_sram_256x128.sv kvc_sram_256x32.sv \
  kvc_way.sv kvc_wbuf.sv kvc_slice.sv)
KVC_TOP_RTL = $(addprefix $(KVC_FLOW_DIR)/../rtl/, \
  kvc_pkg.sv kvc_clock_gate.sv kvc_reset_pipe.sv kvc_regfile_128x64.sv kvc_hash.sv \
  kvc_req_in.sv kvc_sketch.sv kvc_promote.sv kvc_merge.sv kvc_axil.sv kvc_top.sv)

KVC_SLICE = $(KVC_BUILD)/kvc_slice
KVC_TOP = $(KVC_BUILD)/kvc_top
KVC_SCRIPTS = $(KVC_FLOW_DIR)/scripts

# Views of the slice for the top
# The routed slice's views are the ones the top is signed off with. Those of the globally
# routed slice (KVC_SLICE_VIEWS_FROM=grt) let the top's layout start while the slice is in
# detailed routing, and those of the placed slice (place) let the top's synthesis start early.
KVC_SLICE_VIEWS_FROM ?= final
ifeq ($(KVC_SLICE_VIEWS_FROM),final)
KVC_SLICE_VIEWS_DIR = $(KVC_SLICE)/views
KVC_SLICE_VIEWS_INPUT = $(KVC_SLICE)/finish.stamp
else ifeq ($(KVC_SLICE_VIEWS_FROM),grt)
KVC_SLICE_VIEWS_DIR = $(KVC_SLICE)/views_grt
KVC_SLICE_VIEWS_INPUT = $(KVC_SLICE)/grt.stamp
else
KVC_SLICE_VIEWS_DIR = $(KVC_SLICE)/views_placed
KVC_SLICE_VIEWS_INPUT = $(KVC_SLICE)/place.stamp
endif
KVC_SLICE_VIEWS_STAMP = $(KVC_SLICE_VIEWS_DIR).stamp

.PHONY: slice-synth slice-floorplan slice-place slice-views top-synth top-floorplan top-place kvc-always
kvc-always:

# kvc_slice
slice-synth: $(KVC_SLICE)/synth.stamp
slice-floorplan: $(KVC_SLICE)/floorplan.stamp
slice-place: $(KVC_SLICE)/place.stamp
slice-views: $(KVC_SLICE_VIEWS_DIR).content

$(KVC_SLICE)/synth.stamp: kvc-always
	$(call kvc_stage,$@,$(KVC_SLICE_RTL) $(KVC_FLOW_DIR)/kvc_slice/config.mk $(KVC_FLOW_DIR)/kvc_slice/kvc_slice.sdc \
	  $(KVC_SCRIPTS)/wire_rc.tcl, \
	  $(call kvc_orfs,kvc_slice) do-yosys-canonicalize do-yosys do-1_synth)

$(KVC_SLICE)/floorplan.stamp: $(KVC_SLICE)/synth.stamp kvc-always
	$(call kvc_stage,$@,$< $(addprefix $(KVC_SCRIPTS)/,scan_replace.tcl floorplan_slice.tcl pdn_slice.tcl), \
	  $(call kvc_orfs,kvc_slice) do-floorplan)

$(KVC_SLICE)/place.stamp: $(KVC_SLICE)/floorplan.stamp kvc-always
	$(call kvc_stage,$@,$< $(KVC_SCRIPTS)/post_detail_place.tcl $(KVC_SCRIPTS)/scan_stitch.tcl, \
	  $(call kvc_orfs,kvc_slice) do-place)

# Views of the slice for the top, one corner a session
# $(1) views folder, $(2) input stamp, $(3) source stage (final, grt or place)
define kvc_slice_views_rule
$(1).stamp: $(2) kvc-always
	$$(call kvc_stage,$$@,$$< $$(KVC_SCRIPTS)/write_views.tcl, \
	  mkdir -p $(1) && \
	  for corner in slow fast typical; do \
	    $$(call kvc_orfs,kvc_slice) CORNERS=$$$$corner KVC_VIEWS=$(1) \
	      KVC_VIEWS_FROM=$(3) RUN_SCRIPT=$$(KVC_SCRIPTS)/write_views.tcl \
	      RUN_LOG_NAME_STEM=views_$(3)_$$$$corner run || exit 1; \
	  done)
endef
$(eval $(call kvc_slice_views_rule,$(KVC_SLICE)/views,$(KVC_SLICE)/finish.stamp,final))

# What the top's stages hash in place of the views' stamp: a change to the slice that leaves
# its abstract and Liberty files as they were (a threshold-voltage swap inside it, say) then
# does not start the top again; only the top's GDS merge follows the slice's GDS. The file
# holds the stamp under which the views' present content was first written, and
# views.outhash the hash of that content.
$(KVC_SLICE)/%.content: $(KVC_SLICE)/%.stamp kvc-always
	@views="$(addprefix $(KVC_SLICE)/$*/,kvc_slice.lef kvc_slice_slow.lib kvc_slice_fast.lib kvc_slice_typical.lib)"; \
	for view in $$views; do test -s $$view || { echo "$(notdir $@): $$view missing"; exit 1; }; done; \
	sum=$$(cat $$views | sha256sum | cut -d' ' -f1); \
	if [ -f $@ ] && [ -f $(KVC_SLICE)/$*.outhash ] && [ "$$(cat $(KVC_SLICE)/$*.outhash)" = "$$sum" ]; then \
	  echo "$(notdir $@): views unchanged"; \
	else \
	  cp $< $@ && echo "$$sum" > $(KVC_SLICE)/$*.outhash && echo "$(notdir $@): views changed"; \
	fi
$(eval $(call kvc_slice_views_rule,$(KVC_SLICE)/views_grt,$(KVC_SLICE)/grt.stamp,grt))
$(eval $(call kvc_slice_views_rule,$(KVC_SLICE)/views_placed,$(KVC_SLICE)/place.stamp,place))

# kvc_top
top-synth: $(KVC_TOP)/synth.stamp
top-floorplan: $(KVC_TOP)/floorplan.stamp
top-place: $(KVC_TOP)/place.stamp

$(KVC_TOP)/synth.stamp: $(KVC_SLICE_VIEWS_DIR).content kvc-always
	$(call kvc_stage,$@,$< $(KVC_TOP_RTL) $(KVC_FLOW_DIR)/kvc_top/config.mk $(KVC_FLOW_DIR)/kvc_top/kvc_top.sdc \
	  $(KVC_SCRIPTS)/wire_rc.tcl, \
	  $(call kvc_orfs,kvc_top) KVC_SLICE_VIEWS=$(KVC_SLICE_VIEWS_DIR) do-yosys-canonicalize do-yosys do-1_synth)

$(KVC_TOP)/floorplan.stamp: $(KVC_TOP)/synth.stamp kvc-always
	$(call kvc_stage,$@,$< $(addprefix $(KVC_SCRIPTS)/,scan_replace.tcl floorplan_top.tcl pdn_top.tcl), \
	  $(call kvc_orfs,kvc_top) KVC_SLICE_VIEWS=$(KVC_SLICE_VIEWS_DIR) do-floorplan)

$(KVC_TOP)/place.stamp: $(KVC_TOP)/floorplan.stamp kvc-always
	$(call kvc_stage,$@,$< $(KVC_SCRIPTS)/pins_top.tcl $(KVC_SCRIPTS)/post_detail_place.tcl $(KVC_SCRIPTS)/scan_stitch_top.tcl, \
	  $(call kvc_orfs,kvc_top) KVC_SLICE_VIEWS=$(KVC_SLICE_VIEWS_DIR) do-place)

# Placed timing reports, slow corner, func mode
.PHONY: slice-report top-report
slice-report: $(KVC_SLICE)/report.stamp
top-report: $(KVC_TOP)/report.stamp

$(KVC_SLICE)/report.stamp: $(KVC_SLICE)/place.stamp kvc-always
	$(call kvc_stage,$@,$< $(KVC_SCRIPTS)/report_placed.tcl, \
	  $(call kvc_orfs,kvc_slice) CORNERS=slow KVC_REPORT=$(KVC_SLICE)/placed_timing.rpt \
	    RUN_SCRIPT=$(KVC_SCRIPTS)/report_placed.tcl RUN_LOG_NAME_STEM=report_placed run)

$(KVC_TOP)/report.stamp: $(KVC_TOP)/place.stamp kvc-always
	$(call kvc_stage,$@,$< $(KVC_SCRIPTS)/report_placed.tcl, \
	  $(call kvc_orfs,kvc_top) KVC_SLICE_VIEWS=$(KVC_SLICE_VIEWS_DIR) CORNERS=slow KVC_REPORT=$(KVC_TOP)/placed_timing.rpt \
	    RUN_SCRIPT=$(KVC_SCRIPTS)/report_placed.tcl RUN_LOG_NAME_STEM=report_placed run)

# Clock tree, routing and GDS
# Global routing is a stage of its own, so that congestion and timing are judged there
# before detailed routing starts.
.PHONY: slice-cts slice-grt slice-route slice-eco slice-finish top-cts top-grt top-route top-eco top-eco-final top-finish
slice-cts: $(KVC_SLICE)/cts.stamp
slice-grt: $(KVC_SLICE)/grt.stamp
slice-route: $(KVC_SLICE)/route.stamp
slice-eco: $(KVC_SLICE)/eco.stamp
slice-finish: $(KVC_SLICE)/finish.stamp
top-cts: $(KVC_TOP)/cts.stamp
top-grt: $(KVC_TOP)/grt.stamp
top-route: $(KVC_TOP)/route.stamp
top-eco: $(KVC_TOP)/eco.stamp
top-eco-final: $(KVC_TOP)/eco_final.stamp
top-finish: $(KVC_TOP)/finish.stamp

KVC_ROUTE_STEPS = do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
KVC_FINISH_STEPS = do-finish do-gds

$(KVC_SLICE)/cts.stamp: $(KVC_SLICE)/place.stamp kvc-always
	$(call kvc_stage,$@,$< $(KVC_FLOW_DIR)/kvc_slice/backend.mk $(KVC_SCRIPTS)/pre_cts.tcl $(KVC_SCRIPTS)/post_cts.tcl $(KVC_SCRIPTS)/macro_clock_buffers.tcl $(KVC_SCRIPTS)/scan_stitch.tcl $(KVC_SCRIPTS)/clock_balance.tcl, \
	  $(call kvc_orfs,kvc_slice) do-cts)

$(KVC_SLICE)/grt.stamp: $(KVC_SLICE)/cts.stamp kvc-always
	$(call kvc_stage,$@,$< $(KVC_FLOW_DIR)/kvc_slice/route.mk, \
	  $(call kvc_orfs,kvc_slice) do-grt)

$(KVC_SLICE)/route.stamp: $(KVC_SLICE)/grt.stamp kvc-always
	$(call kvc_stage,$@,$<, \
	  $(call kvc_orfs,kvc_slice) $(KVC_ROUTE_STEPS))

# Hold and transition ECO on the routed database: reads 5_3_fillcell.odb and writes
# 5_route.odb. Threshold-voltage swaps come first and change no wire; the delay cells then
# take the worst KVC_SLICE_ECO_MAX_ENDPOINTS of what is left, and transition drivers still
# over the limit get a larger size or a buffer. With neither, the swapped database goes on.
include $(KVC_FLOW_DIR)/kvc_slice/eco.mk
KVC_SLICE_RESULTS = $(KVC_SLICE)/results/asap7/kvc_slice/base
KVC_SLICE_ECO_LIST = $(KVC_SLICE_RESULTS)/5_4_eco_hold.txt
$(KVC_SLICE)/eco.stamp: $(KVC_SLICE)/route.stamp kvc-always
	$(call kvc_stage,$@,$< $(KVC_SCRIPTS)/eco_hold.tcl $(KVC_SCRIPTS)/eco_reroute.tcl $(KVC_FLOW_DIR)/kvc_slice/eco.mk, \
	  for step in extract analyze swap edit; do \
	    if [ $$step = edit ]; then \
	      echo "eco: $$(wc -l < $(KVC_SLICE_ECO_LIST)) endpoints listed; the worst $(KVC_SLICE_ECO_MAX_ENDPOINTS) taken"; \
	      head -n $(KVC_SLICE_ECO_MAX_ENDPOINTS) $(KVC_SLICE_ECO_LIST) > $(KVC_SLICE_ECO_LIST).taken && \
	      cp $(KVC_SLICE_ECO_LIST) $(KVC_SLICE_ECO_LIST).all && mv $(KVC_SLICE_ECO_LIST).taken $(KVC_SLICE_ECO_LIST) || exit 1; \
	      slew=$(KVC_SLICE_RESULTS)/5_4_eco_slew.txt; \
	      echo "eco: $$(wc -l < $$slew) transition drivers listed; the first $(KVC_SLICE_ECO_MAX_SLEW_DRIVERS) taken"; \
	      cp $$slew $$slew.all && head -n $(KVC_SLICE_ECO_MAX_SLEW_DRIVERS) $$slew.all > $$slew || exit 1; \
	      if [ ! -s $(KVC_SLICE_ECO_LIST) ] && [ ! -s $(KVC_SLICE_RESULTS)/5_4_eco_slew.txt ]; then \
	        cp $(KVC_SLICE_RESULTS)/5_4_eco_swap.odb $(KVC_SLICE_RESULTS)/5_route.odb || exit 1; \
	        continue; \
	      fi; \
	    fi; \
	    $(call kvc_orfs,kvc_slice) KVC_ECO_STEP=$$step RUN_SCRIPT=$(KVC_SCRIPTS)/eco_hold.tcl \
	      RUN_LOG_NAME_STEM=5_4_eco_hold_$$step run || exit 1; \
	  done)

$(KVC_SLICE)/finish.stamp: $(KVC_SLICE)/eco.stamp kvc-always
	$(call kvc_stage,$@,$<, \
	  $(call kvc_orfs,kvc_slice) $(KVC_FINISH_STEPS))

$(KVC_TOP)/cts.stamp: $(KVC_TOP)/place.stamp kvc-always
	$(call kvc_stage,$@,$< $(KVC_FLOW_DIR)/kvc_top/backend.mk $(KVC_SCRIPTS)/pre_cts.tcl $(KVC_SCRIPTS)/post_cts.tcl $(KVC_SCRIPTS)/macro_clock_buffers.tcl $(KVC_SCRIPTS)/scan_stitch_top.tcl $(KVC_SCRIPTS)/clock_balance.tcl $(KVC_SCRIPTS)/post_cts_top.tcl \
	  $(KVC_SCRIPTS)/pre_cts_top.tcl $(KVC_SCRIPTS)/clone_clock_gates.tcl, \
	  $(call kvc_orfs,kvc_top) KVC_SLICE_VIEWS=$(KVC_SLICE_VIEWS_DIR) do-cts)

# The repairs at global route leave the moved cells' routes stale; the whole design is then
# routed again in a process of its own (flow/scripts/global_route_again_top.tcl, run 18).
$(KVC_TOP)/grt.stamp: $(KVC_TOP)/cts.stamp kvc-always
	$(call kvc_stage,$@,$< $(KVC_FLOW_DIR)/kvc_top/route.mk $(KVC_SCRIPTS)/pre_grt_top.tcl $(KVC_SCRIPTS)/post_grt_top.tcl \
	  $(KVC_SCRIPTS)/global_route_again_top.tcl $(KVC_SCRIPTS)/legalize_changed.tcl, \
	  $(call kvc_orfs,kvc_top) KVC_SLICE_VIEWS=$(KVC_SLICE_VIEWS_DIR) do-grt && \
	  $(call kvc_orfs,kvc_top) KVC_SLICE_VIEWS=$(KVC_SLICE_VIEWS_DIR) \
	    RUN_SCRIPT=$(KVC_SCRIPTS)/global_route_again_top.tcl RUN_LOG_NAME_STEM=5_1_grt_again run)

# The routed slice's edge strips blocked for the top's router (flow/scripts/pre_route_top.tcl)
$(KVC_TOP)/route.stamp: $(KVC_TOP)/grt.stamp kvc-always
	$(call kvc_stage,$@,$< $(KVC_SCRIPTS)/pre_route_top.tcl, \
	  $(call kvc_orfs,kvc_top) KVC_SLICE_VIEWS=$(KVC_SLICE_VIEWS_DIR) \
	    PRE_DETAIL_ROUTE_TCL=$(KVC_SCRIPTS)/pre_route_top.tcl $(KVC_ROUTE_STEPS))

# From the hold ECO on, the top is timed with the routed slice's views, the ones sign-off
# reads, whichever views its layout started from: the routed slice's clock reaches its
# flip-flops 6 to 13 ps earlier than the globally routed slice's did (run 10's views).
KVC_SLICE_FINAL_VIEWS = $(KVC_SLICE)/views

# The top's ECO: threshold-voltage swaps by eco_hold.tcl, then its own list and edit
# (flow/scripts/eco_top.tcl), which take the worst KVC_TOP_ECO_MAX_ENDPOINTS and the first
# KVC_TOP_ECO_MAX_SLEW_DRIVERS, and reroute KVC_TOP_ECO_REROUTE_NETS.
include $(KVC_FLOW_DIR)/kvc_top/eco.mk
KVC_TOP_ECO_LIST = $(KVC_TOP)/results/asap7/kvc_top/base/5_4_eco_hold.txt
# With none taken, the routed database goes on as it is. The scan output nets are then
# renamed apart from their ports (flow/scripts/port_nets_top.tcl).
KVC_TOP_RESULTS = $(KVC_TOP)/results/asap7/kvc_top/base
$(KVC_TOP)/eco.stamp: $(KVC_TOP)/route.stamp $(KVC_SLICE_FINAL_VIEWS).content kvc-always
	$(call kvc_stage,$@,$< $(KVC_SLICE_FINAL_VIEWS).content $(KVC_SCRIPTS)/eco_hold.tcl $(KVC_SCRIPTS)/eco_top.tcl $(KVC_SCRIPTS)/eco_reroute.tcl $(KVC_SCRIPTS)/eco_clock_rules.tcl $(KVC_SCRIPTS)/slice_abstract.tcl $(KVC_SCRIPTS)/port_nets_top.tcl $(KVC_FLOW_DIR)/kvc_top/eco.mk, \
	  for step in extract analyze swap; do \
	    $(call kvc_orfs,kvc_top) KVC_SLICE_VIEWS=$(KVC_SLICE_FINAL_VIEWS) KVC_ECO_STEP=$$step \
	      RUN_SCRIPT=$(KVC_SCRIPTS)/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco_hold_$$step run || exit 1; \
	  done && \
	  $(call kvc_orfs,kvc_top) KVC_SLICE_VIEWS=$(KVC_SLICE_FINAL_VIEWS) KVC_ECO_STEP=relist \
	    RUN_SCRIPT=$(KVC_SCRIPTS)/eco_top.tcl RUN_LOG_NAME_STEM=5_4_eco_top_relist run && \
	  echo "eco: $$(wc -l < $(KVC_TOP_ECO_LIST)) endpoints listed; the worst $(KVC_TOP_ECO_MAX_ENDPOINTS) taken" && \
	  cp $(KVC_TOP_ECO_LIST) $(KVC_TOP_ECO_LIST).all && \
	  head -n $(KVC_TOP_ECO_MAX_ENDPOINTS) $(KVC_TOP_ECO_LIST).all > $(KVC_TOP_ECO_LIST) && \
	  slew=$(KVC_TOP_RESULTS)/5_4_eco_slew.txt && \
	  echo "eco: $$(wc -l < $$slew) transition drivers listed; the first $(KVC_TOP_ECO_MAX_SLEW_DRIVERS) taken" && \
	  cp $$slew $$slew.all && head -n $(KVC_TOP_ECO_MAX_SLEW_DRIVERS) $$slew.all > $$slew && \
	  if [ ! -s $(KVC_TOP_ECO_LIST) ] && [ ! -s $$slew ] && [ -z "$(strip $(KVC_TOP_ECO_REROUTE_NETS))" ]; then \
	    cp $(KVC_TOP_RESULTS)/5_4_eco_swap.odb $(KVC_TOP_RESULTS)/5_route.odb; \
	  else \
	    $(call kvc_orfs,kvc_top) KVC_SLICE_VIEWS=$(KVC_SLICE_FINAL_VIEWS) KVC_ECO_STEP=edit \
	      KVC_ECO_REROUTE_NETS='$(KVC_TOP_ECO_REROUTE_NETS)' \
	      RUN_SCRIPT=$(KVC_SCRIPTS)/eco_top.tcl RUN_LOG_NAME_STEM=5_4_eco_top_edit run; \
	  fi && \
	  $(call kvc_orfs,kvc_top) KVC_SLICE_VIEWS=$(KVC_SLICE_FINAL_VIEWS) \
	    RUN_SCRIPT=$(KVC_SCRIPTS)/port_nets_top.tcl RUN_LOG_NAME_STEM=5_5_port_nets run)

# The top's last ECO round on the database that the ECO wrote (flow/scripts/eco_final_top.tcl):
# the slices take the routed slice's abstract where the ECO's edit did not already swap it,
# the nets that it blocks are routed again, and
# each hold endpoint still under 2 ps, in the top's own timing or in flat timing, takes one
# delay cell. Flat timing (scripts/flat_timing.sh) reads the extracted database and the routed
# slice; it fails while hold is under zero, so only its hold lists are required of it here.
KVC_TOP_FLAT_HOLD = $(KVC_TOP)/eco_final_flat
$(KVC_TOP)/eco_final.stamp: $(KVC_TOP)/eco.stamp $(KVC_SLICE_FINAL_VIEWS).content kvc-always
	$(call kvc_stage,$@,$< $(KVC_SLICE_FINAL_VIEWS).content $(KVC_SCRIPTS)/eco_final_top.tcl $(KVC_SCRIPTS)/eco_reroute.tcl $(KVC_SCRIPTS)/eco_clock_rules.tcl $(KVC_SCRIPTS)/slice_abstract.tcl \
	  $(KVC_FLOW_DIR)/../scripts/flat_timing.sh $(KVC_FLOW_DIR)/../scripts/flat_timing.tcl, \
	  for step in extract list edit; do \
	    if [ $$step = list ]; then \
	      env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(KVC_FLOW_DIR)/../scripts/flat_timing.sh --build $(KVC_BUILD) \
	        --out $(KVC_TOP_FLAT_HOLD) --hold-list 2 \
	        $(KVC_TOP_RESULTS)/5_route.odb $(KVC_SLICE_RESULTS)/6_final.odb \
	        $(KVC_TOP_RESULTS)/5_6_eco_final.spef $(KVC_SLICE_RESULTS)/6_final.spef \
	        > $(KVC_TOP)/eco_final_flat.log 2>&1; \
	      tail -n 3 $(KVC_TOP)/eco_final_flat.log; \
	      test $$(ls $(KVC_TOP_FLAT_HOLD)/hold_list_*.txt 2> /dev/null | wc -l) -eq 4 || \
	        { echo "eco_final: flat timing wrote no hold lists (see $(KVC_TOP)/eco_final_flat.log)"; exit 1; }; \
	    fi; \
	    $(call kvc_orfs,kvc_top) KVC_SLICE_VIEWS=$(KVC_SLICE_FINAL_VIEWS) KVC_ECO_STEP=$$step \
	      KVC_FLAT_HOLD_DIR=$(KVC_TOP_FLAT_HOLD) \
	      RUN_SCRIPT=$(KVC_SCRIPTS)/eco_final_top.tcl RUN_LOG_NAME_STEM=5_6_eco_final_$$step run || exit 1; \
	  done)

# The top's GDS takes the routed slice's own.
$(KVC_TOP)/finish.stamp: $(KVC_TOP)/eco_final.stamp $(KVC_SLICE)/finish.stamp kvc-always
	$(call kvc_stage,$@,$< $(KVC_SLICE)/finish.stamp, \
	  $(call kvc_orfs,kvc_top) KVC_SLICE_VIEWS=$(KVC_SLICE_FINAL_VIEWS) \
	    ADDITIONAL_GDS=$(KVC_SLICE)/results/asap7/kvc_slice/base/6_final.gds $(KVC_FINISH_STEPS))

# Views of the routed top, one corner a session, as for the slice. The top's configuration
# names no typical Liberty, so the views stage gives it here: the configuration is hashed
# by the top's synthesis, and every stage would run again.
KVC_TOP_TYPICAL_LIBS = $$(TC_NLDM_LIB_FILES) $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib \
  $(KVC_SLICE_FINAL_VIEWS)/kvc_slice_typical.lib
.PHONY: top-views
top-views: $(KVC_TOP)/views.stamp

$(KVC_TOP)/views.stamp: $(KVC_TOP)/finish.stamp kvc-always
	$(call kvc_stage,$@,$< $(KVC_SCRIPTS)/write_views.tcl, \
	  mkdir -p $(KVC_TOP)/views && \
	  for corner in slow fast typical; do \
	    $(call kvc_orfs,kvc_top) KVC_SLICE_VIEWS=$(KVC_SLICE_FINAL_VIEWS) CORNERS=$$corner KVC_VIEWS=$(KVC_TOP)/views \
	      TYPICAL_LIB_FILES='$(KVC_TOP_TYPICAL_LIBS)' \
	      KVC_VIEWS_FROM=final RUN_SCRIPT=$(KVC_SCRIPTS)/write_views.tcl \
	      RUN_LOG_NAME_STEM=views_final_$$corner run || exit 1; \
	  done)

# Hand-off of both levels and both revisions: GDS, netlist, abstract, Liberty at each corner,
# sign-off's SPEF at each corner, the constraints of each mode as resolved, and the worst setup
# and hold paths with the transition and capacitance checks of each mode at each corner. The
# SPEF comes from each configuration's whole sign-off run, so that run must be newer than the
# layout. The targets are in flow/handoff.mk, after revision B's folders are named.
KVC_HANDOFF = $(KVC_BUILD)/handoff
KVC_HANDOFF_CORNERS = slow:SS fast:FF typical:TT

# $(1) level, $(2) work folder, $(3) sign-off configuration, $(4) hand-off folder,
# $(5) flow call for the level, $(6) typical Liberty files
kvc_handoff = results=$(2)/results/asap7/$(1)/base; views=$(2)/views; parasitics=$(KVC_BUILD)/signoff/$(3)/parasitics; \
  dest=$(4); rm -rf $$dest; mkdir -p $$dest && \
  cp $$results/6_final.gds $$dest/$(1).gds && cp $$results/6_final.v $$dest/$(1).v && \
  cp $$views/$(1).lef $$dest/$(1).lef && \
  for pair in $(KVC_HANDOFF_CORNERS); do \
    corner=$${pair%%:*}; name=$${pair\#*:}; \
    test $$parasitics/$$name.spef -nt $$results/6_final.odb || \
      { echo "handoff: $(3) has no sign-off SPEF at $$name newer than its layout"; exit 1; }; \
    cp $$views/$(1)_$$corner.lib $$dest/ && cp $$parasitics/$$name.spef $$dest/$(1)_$$name.spef || exit 1; \
    for mode in func shift; do \
      $(5) CORNERS=$$corner $(if $(6),TYPICAL_LIB_FILES='$(6)') KVC_HANDOFF_DIR=$$dest KVC_HANDOFF_MODE=$$mode \
        KVC_HANDOFF_SPEF=$$parasitics/$$name.spef RUN_SCRIPT=$(KVC_SCRIPTS)/report_handoff.tcl \
        RUN_LOG_NAME_STEM=handoff_$${mode}_$$corner run > /dev/null || exit 1; \
      test -s $$dest/reports/$(1)_$${mode}_$$corner.rpt || exit 1; \
    done; \
  done && \
  echo "handoff: $(3) in $$dest" && ls $$dest
