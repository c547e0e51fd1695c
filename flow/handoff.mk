# Hand-off of both levels and both revisions, and the views of the top's revision B. Kept apart
# from flow/revb.mk, which the revision B ECO stages hash.

# Threads of the top's revision B
# flow/revb.mk pins four threads for both levels. The top's post-route ECO spent 3 h 11 min in
# detailed routing on twelve (run 15), so on four its revision B would outlast a session. The
# top's revision B stages take the top's own twelve instead. The setting is private to these
# targets, so the slice's revision B stages that they depend on keep four. It stands here
# because flow/revb.mk is hashed by both revision B ECO stages.
KVC_TOP_REVB_CORES = 12
$(KVC_TOP_REVB)/eco.stamp $(KVC_TOP_REVB)/finish.stamp $(KVC_TOP_REVB)/views.stamp top-revb-check \
  handoff-top-revb: private KVC_REVB_CORES = $(KVC_TOP_REVB_CORES)

# Views of the top's revision B, one corner a session, for the hand-off
KVC_TOP_REVB_TYPICAL_LIBS = $$(TC_NLDM_LIB_FILES) $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib \
  $(KVC_SLICE_REVB)/views/kvc_slice_typical.lib
.PHONY: top-revb-views
top-revb-views: $(KVC_TOP_REVB)/views.stamp

$(KVC_TOP_REVB)/views.stamp: $(KVC_TOP_REVB)/finish.stamp kvc-always
	$(call kvc_stage,$@,$< $(KVC_SCRIPTS)/write_views.tcl, \
	  mkdir -p $(KVC_TOP_REVB)/views && \
	  for corner in slow fast typical; do \
	    $(call kvc_revb_orfs,kvc_top) $(KVC_TOP_REVB_SLICE) CORNERS=$$corner KVC_VIEWS=$(KVC_TOP_REVB)/views \
	      TYPICAL_LIB_FILES='$(KVC_TOP_REVB_TYPICAL_LIBS)' \
	      KVC_VIEWS_FROM=final RUN_SCRIPT=$(KVC_SCRIPTS)/write_views.tcl \
	      RUN_LOG_NAME_STEM=views_final_$$corner run || exit 1; \
	  done)

# Hand-off of both levels and both revisions (kvc_handoff in flow/flow.mk)
.PHONY: handoff handoff-views-slice handoff-slice handoff-top handoff-slice-revb handoff-top-revb
handoff-views-slice: $(KVC_SLICE)/views.stamp

handoff: handoff-slice handoff-top handoff-slice-revb handoff-top-revb

handoff-slice: $(KVC_SLICE)/views.stamp
	@$(call kvc_handoff,kvc_slice,$(KVC_SLICE),kvc_slice,$(KVC_HANDOFF)/reva/kvc_slice, \
	  $(call kvc_orfs,kvc_slice),)

handoff-top: $(KVC_TOP)/views.stamp
	@$(call kvc_handoff,kvc_top,$(KVC_TOP),kvc_top,$(KVC_HANDOFF)/reva/kvc_top, \
	  $(call kvc_orfs,kvc_top) KVC_SLICE_VIEWS=$(KVC_SLICE_FINAL_VIEWS),$(KVC_TOP_TYPICAL_LIBS))

handoff-slice-revb: $(KVC_SLICE_REVB)/views.stamp
	@$(call kvc_handoff,kvc_slice,$(KVC_SLICE_REVB),kvc_slice_revb,$(KVC_HANDOFF)/revb/kvc_slice, \
	  $(call kvc_revb_orfs,kvc_slice),)

handoff-top-revb: $(KVC_TOP_REVB)/views.stamp
	@$(call kvc_handoff,kvc_top,$(KVC_TOP_REVB),kvc_top_revb,$(KVC_HANDOFF)/revb/kvc_top, \
	  $(call kvc_revb_orfs,kvc_top) $(KVC_TOP_REVB_SLICE),$(KVC_TOP_REVB_TYPICAL_LIBS))
