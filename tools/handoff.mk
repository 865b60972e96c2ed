# Hand-off views of one revision: make handoff REV=base|eco_a|eco_b
#
# Into build/handoff/$(REV), one folder a level: the GDS, the LEF, the
# netlist, a Liberty view and sign-off's parasitics at each corner, and the
# constraints of each mode written out whole against the final netlist.
# scripts/handoff.py lists them in MANIFEST.txt and fails on a missing one.
# Each level comes from the last revision that changed it, as for the own
# checks. Each timing view is written in a session of its own corner, from
# constraints without set_driving_cell, as the partition's views are.
HANDOFF_DIR := build/handoff/$(REV)
HANDOFF_MODES := func scan_shift

# Timing views and LEF of the revision's top
# The top's layout times no typical corner; its Liberty comes as for the
# clock figures.
handoff_top_views := $(nmp_top_REV_BUILD)/views/nmp_top_BC.lib
$(handoff_top_views): $(nmp_top_REV_GDS) $(nmp_top_REV_BUILD)/parasitics/SS.spef flow/scripts/write_views.tcl
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $(nmp_top_REV_RESULTS)/6_final.sdc > $(@D)/views.sdc
	$(foreach corner,$(CORNER_NAMES),$(nmp_top_ORFS) $(nmp_top_REV_FLOW) $(nmp_top_FIGURE_LIBS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl \
	  RUN_LOG_NAME_STEM=views_$(corner) CORNERS=$(corner) VIEWS_DIR=$(CURDIR)/$(@D) \
	  VIEWS_SDC=$(CURDIR)/$(@D)/views.sdc VIEWS_CORNER=$(corner) \
	  VIEWS_SPEF=$(CURDIR)/$(nmp_top_REV_BUILD)/parasitics/$(SIGNOFF_CORNER_$(corner)).spef &&) true

# The partition's views: the base's from its abstract, ECO a's from its rule
handoff_rank_views := $(if $(filter base,$(nmp_rank_REV)),abstract-rank,$(nmp_rank_REV_BUILD)/views/nmp_rank_BC.lib)

# Copy a level's files under the hand-off names
# $(1) is the design, $(2) its views folder, $(3) its results folder,
# $(4) its GDS, $(5) its parasitics folder, $(6) its flow command.
define handoff_level
	rm -rf $(HANDOFF_DIR)/$(1) && mkdir -p $(HANDOFF_DIR)/$(1)
	cp $(4) $(HANDOFF_DIR)/$(1)/$(1).gds
	cp $(2)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).lef
	cp $(3)/6_final.v $(HANDOFF_DIR)/$(1)/$(1).v
	$(foreach corner,$(CORNER_NAMES),cp $(2)/$(1)_$(corner).lib $(HANDOFF_DIR)/$(1)/$(1)_$(SIGNOFF_CORNER_$(corner)).lib && \
	  cp $(5)/$(SIGNOFF_CORNER_$(corner)).spef $(HANDOFF_DIR)/$(1)/$(1)_$(SIGNOFF_CORNER_$(corner)).spef &&) true
	$(foreach mode,$(HANDOFF_MODES),$(6) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_mode_sdc.tcl \
	  RUN_LOG_NAME_STEM=handoff_sdc_$(mode) CORNERS=WC MODE_SDC_ROOT=$(CURDIR) MODE_SDC=constraints/$(1)/$(mode).sdc \
	  MODE_SDC_OUT=$(CURDIR)/$(HANDOFF_DIR)/$(1)/$(1)_$(mode).sdc > $(HANDOFF_DIR)/$(1)/sdc_$(mode).log 2>&1 \
	  || (tail -20 $(HANDOFF_DIR)/$(1)/sdc_$(mode).log; exit 1) ; \
	  rm -f $(HANDOFF_DIR)/$(1)/sdc_$(mode).log &&) true
endef

.PHONY: handoff
handoff: $(handoff_rank_views) $(handoff_top_views) $(nmp_rank_REV_RESULTS)/6_final.gds
	$(call handoff_level,nmp_rank,$(nmp_rank_REV_BUILD)/views,$(nmp_rank_REV_RESULTS),$(nmp_rank_REV_RESULTS)/6_final.gds,$(nmp_rank_REV_BUILD)/parasitics,$(nmp_rank_ORFS) $(nmp_rank_REV_FLOW))
	$(call handoff_level,nmp_top,$(nmp_top_REV_BUILD)/views,$(nmp_top_REV_RESULTS),$(nmp_top_REV_GDS),$(nmp_top_REV_BUILD)/parasitics,$(nmp_top_ORFS) $(nmp_top_REV_FLOW))
	python3 scripts/handoff.py $(HANDOFF_DIR) $(REV)
