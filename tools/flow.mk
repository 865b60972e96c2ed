# Synthesis and layout stages

# Tools, threads and cores
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
CPUS ?= 0-7
PINNED := taskset -c $(CPUS)
SYNTHESIS := gatesyn
LAYOUT := /usr/local/bin/laypnr
VIEWER := openroad
CORNER_NAMES := WC TC BC
# Sign-off's names of the same corners
SIGNOFF_CORNERS := SS TT FF
SIGNOFF_CORNER_WC := SS
SIGNOFF_CORNER_TC := TT
SIGNOFF_CORNER_BC := FF

# Cells that no layout step may pick
# This is the kit's own list and the flops without a scan twin. SDF*
# stays free, so that repair can size the scan flops that the floorplan
# hook puts in.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*

# Hook for the global route of a level that holds hardened blocks
# PNR_AIM_PARTS on the stock flow's command line was seen to change
# nothing, so the setting goes in through the flow's pre-route hook.
BLOCK_LEVEL_HOOK := tools/block_level.tcl

# Rewrite a content sum only when its inputs change
# A stage depends on the sum, not on the files, so that make redoes it
# for a change of content and never for a new timestamp alone.
update_sum = mkdir -p $(dir $(1)) && sha256sum $(2) > $(1).new && \
  if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(1): inputs changed"; fi

# Files that a level's config names in the variables of one stage
stage_files = $(sort $(wildcard $(shell sed -nE 's/^export ($(2))[[:space:]]*=[[:space:]]*//p' $(1))))
FLOORPLAN_VARS := (PRE|POST)_(FLOORPLAN|MACRO_PLACE|TAPCELL|PDN)_TCL|FOOTPRINT_TCL|MACRO_PLACEMENT_TCL|PDN_TCL|LAYER_PARASITICS_FILE
PLACE_VARS := (PRE|POST)_(GLOBAL_PLACE_SKIP_IO|IO_PLACEMENT|GLOBAL_PLACE|RESIZE|DETAIL_PLACE)_TCL|LAYER_PARASITICS_FILE
CTS_VARS := (PRE|POST)_CTS_TCL|LAYER_PARASITICS_FILE
ROUTE_VARS := (PRE|POST)_(GLOBAL_ROUTE|DETAIL_ROUTE|FILLCELL)_TCL|FASTROUTE_TCL|LAYER_PARASITICS_FILE
FINISH_VARS := (PRE|POST)_(DENSITY_FILL|FINAL_REPORT)_TCL|LAYER_PARASITICS_FILE

.PHONY: FORCE
FORCE:

# Stages of one level
# $(1) is the short name in target names, $(2) the design. The level
# gives $(2)_RTL (sources, package first) and the LEF and slow-corner
# Liberty files of its macros in $(2)_MACRO_LEFS and $(2)_MACRO_LIBS.
# A level with hardened blocks names them in $(2)_BLOCKS, and the views
# and scripts that its layout reads beyond the config's hooks in
# $(2)_LAYOUT_INPUTS.
# It keeps its layout settings in flow/$(2)/config.mk, its synthesis
# and layout constraints in flow/$(2)/flow.sdc, and its sign-off modes
# in constraints/$(2).
define level_flow
$(2)_BUILD := build/$(2)
$(2)_CONFIG := flow/$(2)/config.mk
$(2)_SDC := $$(sort $$(wildcard flow/$(2)/*.sdc constraints/$(2)/*.sdc))
$(2)_RESULTS := $$($(2)_BUILD)/orfs/results/asap7/$(2)/base
$(2)_LOGS := $$($(2)_BUILD)/orfs/logs/asap7/$(2)/base
$(2)_REPORTS := $$($(2)_BUILD)/orfs/reports/asap7/$(2)/base
$(2)_ORFS := $(PINNED) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$$($(2)_CONFIG) WORK_HOME=$(CURDIR)/$$($(2)_BUILD)/orfs \
  BUILD_DIR=$(CURDIR)/$$($(2)_BUILD) OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="$(DONT_USE)" SKIP_REPORT_METRICS=1 \
  $$(if $$($(2)_BLOCKS),PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/$(BLOCK_LEVEL_HOOK))

.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) route-$(1) gds-$(1)
.PHONY: abstract-$(1) views-$(1) timing-$(1) image-$(1) check-floorplan-$(1)
synth-$(1): $$($(2)_BUILD)/synth/$(2).v
floorplan-$(1): $$($(2)_RESULTS)/2_floorplan.odb
place-$(1): $$($(2)_RESULTS)/3_place.odb
cts-$(1): $$($(2)_RESULTS)/4_cts.odb
route-$(1): $$($(2)_RESULTS)/5_route.odb
gds-$(1): $$($(2)_RESULTS)/6_final.gds

# Synthesis at the slow corner
$$($(2)_BUILD)/synth.sum: FORCE
	@$$(call update_sum,$$@,$$($(2)_RTL) $$($(2)_SDC) $$($(2)_MACRO_LIBS) tools/synth.tcl)

$$($(2)_BUILD)/synth/$(2).v: $$($(2)_BUILD)/synth.sum
	@mkdir -p $$(@D)
	@echo "synthesis: $(2)"
	$(PINNED) env THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) \
	  MACRO_LIBS="$$($(2)_MACRO_LIBS)" MACRO_LEFS="$$($(2)_MACRO_LEFS)" \
	  $(SYNTHESIS) tools/synth.tcl $(2) $$@ flow/$(2)/flow.sdc $$($(2)_RTL) > $$(@D)/synth.log 2>&1 \
	  || (tail -20 $$(@D)/synth.log; exit 1)
	@grep -E "FLOW-040|FLOW-042" $$(@D)/synth.log || true
	@awk '$$$$1 ~ /_ASAP7_75t_/ { total++; if ($$$$1 ~ /_SL$$$$/) slvt++ } \
	  END { printf "synthesis: %d cells, %.1f%% SLVT\n", total, 100 * slvt / total }' $$@

# Floorplan, macros, taps, grid and scan swap
$$($(2)_BUILD)/floorplan.sum: $$($(2)_BUILD)/synth/$(2).v FORCE
	@$$(call update_sum,$$@,$$< $$($(2)_SDC) $$($(2)_CONFIG) $$(wildcard flow/$(2)/*.tcl) \
	  $$(call stage_files,$$($(2)_CONFIG),$(FLOORPLAN_VARS)) $$($(2)_LAYOUT_INPUTS))

$$($(2)_RESULTS)/2_floorplan.odb: $$($(2)_BUILD)/floorplan.sum
	$$($(2)_ORFS) do-yosys do-1_synth do-floorplan

# Placement and scan stitching
$$($(2)_BUILD)/place.sum: $$($(2)_RESULTS)/2_floorplan.odb FORCE
	@$$(call update_sum,$$@,$$< $$($(2)_SDC) $$($(2)_CONFIG) \
	  $$(call stage_files,$$($(2)_CONFIG),$(PLACE_VARS)))

$$($(2)_RESULTS)/3_place.odb: $$($(2)_BUILD)/place.sum
	$$($(2)_ORFS) do-place

# Clock tree and repair at both corners
$$($(2)_BUILD)/cts.sum: $$($(2)_RESULTS)/3_place.odb FORCE
	@$$(call update_sum,$$@,$$< $$($(2)_SDC) $$($(2)_CONFIG) \
	  $$(call stage_files,$$($(2)_CONFIG),$(CTS_VARS)))

$$($(2)_RESULTS)/4_cts.odb: $$($(2)_BUILD)/cts.sum
	$$($(2)_ORFS) do-cts

# Global and detailed routing
$$($(2)_BUILD)/route.sum: $$($(2)_RESULTS)/4_cts.odb FORCE
	@$$(call update_sum,$$@,$$< $$($(2)_SDC) $$($(2)_CONFIG) \
	  $$(call stage_files,$$($(2)_CONFIG),$(ROUTE_VARS)) $$(if $$($(2)_BLOCKS),$(BLOCK_LEVEL_HOOK)))

$$($(2)_RESULTS)/5_route.odb: $$($(2)_BUILD)/route.sum
	$$($(2)_ORFS) do-route

# Fill, final report and the merged GDS
$$($(2)_BUILD)/finish.sum: $$($(2)_RESULTS)/5_route.odb FORCE
	@$$(call update_sum,$$@,$$< $$($(2)_SDC) $$($(2)_CONFIG) \
	  $$(call stage_files,$$($(2)_CONFIG),$(FINISH_VARS)))

$$($(2)_RESULTS)/6_final.gds: $$($(2)_BUILD)/finish.sum
	$$($(2)_ORFS) do-finish do-gds

# Final layout as DEF, which sign-off reads
$$($(2)_BUILD)/6_final.def: $$($(2)_RESULTS)/6_final.gds
	$$($(2)_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/save_def.tcl RUN_LOG_NAME_STEM=def_6_final \
	  DEF_STAGE=6_final DEF_FILE=$(CURDIR)/$$@

# Parasitics of the final layout at each corner, extracted by sign-off
$$($(2)_BUILD)/parasitics/SS.spef: $$($(2)_BUILD)/6_final.def
	rm -rf $$($(2)_BUILD)/parasitics $$($(2)_BUILD)/parasitics_run
	$(PINNED) signoff run signoff/$(2).toml --only parasitics -j $(THREADS) --out $$($(2)_BUILD)/parasitics_run \
	  > $$($(2)_BUILD)/parasitics.log 2>&1 || (tail -20 $$($(2)_BUILD)/parasitics.log; exit 1)
	mkdir -p $$(@D)
	for corner in $(SIGNOFF_CORNERS); do cp $$($(2)_BUILD)/parasitics_run/parasitics/$$$$corner.spef $$(@D)/ || exit 1; done

# Abstract: LEF, and a Liberty view for each corner in its own session
# The views come from the final constraints without set_driving_cell,
# whose slow buffer would otherwise count in every arc.
$$($(2)_BUILD)/views/views.sdc: $$($(2)_RESULTS)/6_final.gds
	@mkdir -p $$(@D)
	sed '/set_driving_cell/d' $$($(2)_RESULTS)/6_final.sdc > $$@

abstract-$(1): $$($(2)_BUILD)/views/views.sdc $$($(2)_BUILD)/parasitics/SS.spef
	$$(foreach corner,$(CORNER_NAMES),$$($(2)_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl \
	  RUN_LOG_NAME_STEM=views_$$(corner) CORNERS=$$(corner) VIEWS_DIR=$(CURDIR)/$$($(2)_BUILD)/views \
	  VIEWS_SDC=$(CURDIR)/$$< VIEWS_CORNER=$$(corner) \
	  VIEWS_SPEF=$(CURDIR)/$$($(2)_BUILD)/parasitics/$$(SIGNOFF_CORNER_$$(corner)).spef &&) true

# Hand-off views: GDS, LEF, Liberty, netlist, parasitics and constraints
views-$(1): abstract-$(1)
	cp $$($(2)_RESULTS)/6_final.gds $$($(2)_BUILD)/views/$(2).gds
	cp $$($(2)_RESULTS)/6_final.v $$($(2)_BUILD)/views/$(2).v
	cp $$($(2)_RESULTS)/6_final.sdc $$($(2)_BUILD)/views/$(2).sdc
	ls -l $$($(2)_BUILD)/views

# Timing of a saved stage at both corners (STAGE=3_place by default)
# Each corner is timed in a session of its own, as sign-off times them,
# and the stage's summary takes the worst of both.
timing-$(1):
	rm -f $$($(2)_BUILD)/timing/$$(or $$(STAGE),3_place).*
	$$(foreach corner,WC BC,$$($(2)_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_paths.tcl \
	  RUN_LOG_NAME_STEM=timing_$$(or $$(STAGE),3_place)_$$(corner) CORNERS=$$(corner) \
	  REPORT_STAGE=$$(or $$(STAGE),3_place) REPORT_DIR=$(CURDIR)/$$($(2)_BUILD)/timing \
	  REPORT_SDC=$(CURDIR)/constraints/$(2)/func.sdc &&) true

# Picture of a saved stage
# The layout tool draws none, so the viewer reads the stage as DEF.
image-$(1):
	$$($(2)_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/save_def.tcl RUN_LOG_NAME_STEM=def_$$(or $$(STAGE),3_place) \
	  DEF_STAGE=$$(or $$(STAGE),3_place) DEF_FILE=$(CURDIR)/$$($(2)_BUILD)/$$(or $$(STAGE),3_place).def
	$(PINNED) env QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) IMAGE_DEF=$$($(2)_BUILD)/$$(or $$(STAGE),3_place).def \
	  IMAGE_FILE=$$($(2)_BUILD)/$$(or $$(STAGE),3_place).png IMAGE_LEFS="$$($(2)_MACRO_LEFS)" \
	  $(VIEWER) -no_splash -exit flow/scripts/layout_image.tcl

# Floorplan and scan targets on a saved stage (STAGE=3_place by default)
check-floorplan-$(1): $$($(2)_RESULTS)/3_place.odb
	$$($(2)_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_STAGE=$$(or $$(STAGE),3_place)
endef
