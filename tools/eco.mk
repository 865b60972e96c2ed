# ECO revisions: synthesis of the patched RTL and the layout stages

# Synthesis of one level's patched RTL
# $(1) is the revision letter, $(2) the design. The patched copy under
# build/eco_$(1)/src keeps the frozen sources' relative paths.
define eco_synth
eco_$(1)_$(2)_DIR := build/eco_$(1)/$(2)
eco_$(1)_$(2)_RTL = $$(addprefix build/eco_$(1)/src/,$$($(2)_RTL))

$$(eco_$(1)_$(2)_DIR)/synth.sum: FORCE
	@$$(call update_sum,$$@,$$(eco_$(1)_$(2)_RTL) $$($(2)_SDC) $$($(2)_MACRO_LIBS) tools/synth.tcl)

$$(eco_$(1)_$(2)_DIR)/synth/$(2).v: $$(eco_$(1)_$(2)_DIR)/synth.sum
	@mkdir -p $$(@D)
	@echo "synthesis: $(2), ECO $(1)"
	$(PINNED) env THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) \
	  MACRO_LIBS="$$($(2)_MACRO_LIBS)" MACRO_LEFS="$$($(2)_MACRO_LEFS)" \
	  $(SYNTHESIS) tools/synth.tcl $(2) $$@ flow/$(2)/flow.sdc $$(eco_$(1)_$(2)_RTL) > $$(@D)/synth.log 2>&1 \
	  || (tail -20 $$(@D)/synth.log; exit 1)
endef

# Layout ECO of one level on its routed base
# $(1) is the revision letter, $(2) the design, $(3) the base revision's
# results folder, and $(4) "held" for a route between the base's held
# wires. The patch is bound to the base netlist, synthesized in its
# wrapper, and its cells go into the routed database as a flow variant of
# its own (eco_$(1)_route), which the base's final stages finish. Where
# ECO_$(1)_REPAIR_MARGIN is set, threshold swaps on that routed database,
# timed on its extracted parasitics, give the variant eco_$(1); otherwise
# eco_$(1) is the routed patch itself. The ECO runs at a thread count of
# its own, since the router's result follows it.
#
# The held-wire route: the patch is placed and repaired in the routed
# database, then every net whose pins are unchanged and whose wires on M1
# and M2 cross no new cell keeps the base's wiring, made special so that
# the router takes it as fixed; the router routes the rest in a scratch
# session from the DEF, and the wiring is spliced back
# (scripts/eco_hold_wires.py). The base's DEF is build/$(2)/6_final.def.
ECO_THREADS ?= 4
ECO_CPUS ?= 0-3
ECO_TOP_HOLD_MARGIN ?= 10
PLATFORM_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
ECO_HELD_LEFS = $(PLATFORM_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
define eco_layout
eco_$(1)_$(2)_PATCH := build/eco_$(1)/$(2)/patch
eco_$(1)_$(2)_BASE := $(3)
eco_$(1)_$(2)_ROUTED := $$($(2)_BUILD)/orfs/results/asap7/$(2)/eco_$(1)$$(if $$(ECO_$(1)_REPAIR_MARGIN),_route)
eco_$(1)_$(2)_RESULTS := $$($(2)_BUILD)/orfs/results/asap7/$(2)/eco_$(1)
eco_$(1)_$(2)_ORFS = taskset -c $(ECO_CPUS) $$(subst $(PINNED) ,,$$(subst NUM_CORES=$(THREADS),NUM_CORES=$(ECO_THREADS),$$($(2)_ORFS))) $$(ECO_$(1)_FINISH_ARGS)

.PHONY: eco-layout-$(1)
eco-layout-$(1): build/eco_$(1)/$(2)/6_final.def

$$(eco_$(1)_$(2)_PATCH)/edits.tcl: eco/eco_$(1)_patch.sv eco/eco_$(1)_ports.py scripts/eco_patch.py scripts/eco_netlist.py \
  tools/eco_patch.tcl $$(eco_$(1)_$(2)_BASE)/6_final.odb
	@mkdir -p $$(@D)
	python3 scripts/eco_patch.py bind --ports eco/eco_$(1)_ports.py --netlist $$(eco_$(1)_$(2)_BASE)/6_final.v \
	  --def $$(eco_$(1)_$(2)_BASE)/6_final.def --out $$(@D)
	cd $$(@D) && taskset -c $(ECO_CPUS) env THREADS=$(ECO_THREADS) FLOW_HOME=$(FLOW_HOME) \
	  $(SYNTHESIS) $(CURDIR)/tools/eco_patch.tcl . $(CURDIR)/eco/eco_$(1)_patch.sv > synth.log 2>&1 || (tail -20 synth.log; exit 1)
	@grep FLOW-040 $$(@D)/synth.log
	python3 scripts/eco_patch.py apply --ports eco/eco_$(1)_ports.py --binding $$(@D)/binding.json \
	  --patch $$(@D)/patch.v --netlist $$(eco_$(1)_$(2)_BASE)/6_final.v --def $$(eco_$(1)_$(2)_BASE)/6_final.def --out $$@

ifeq ($(4),held)
eco_$(1)_$(2)_HELD := build/eco_$(1)/$(2)

$$(eco_$(1)_$(2)_HELD)/placed.def: $$(eco_$(1)_$(2)_PATCH)/edits.tcl flow/scripts/eco_apply.tcl
	@mkdir -p $$(@D)
	$$(eco_$(1)_$(2)_ORFS) FLOW_VARIANT=$$(notdir $$(eco_$(1)_$(2)_ROUTED)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_apply.tcl RUN_LOG_NAME_STEM=eco_apply \
	  ECO_BASE_DB=$(CURDIR)/$$(eco_$(1)_$(2)_BASE)/6_final.odb ECO_BASE_SDC=$(CURDIR)/$$(eco_$(1)_$(2)_BASE)/6_final.sdc \
	  ECO_EDITS=$(CURDIR)/$$< $$(ECO_$(1)_APPLY_ARGS) ECO_HELD_DEF_OUT=$(CURDIR)/$$@

$$(eco_$(1)_$(2)_HELD)/held.def: $$(eco_$(1)_$(2)_HELD)/placed.def build/$(2)/6_final.def scripts/eco_hold_wires.py
	python3 scripts/eco_hold_wires.py hold --base build/$(2)/6_final.def --eco $$< \
	  --tech $(PLATFORM_LEF_DIR)/asap7_tech_1x_201209.lef --cell-lef $(ECO_HELD_LEFS) \
	  --free-layers M1,M2 --free-margin 0 --out $$@ --list $$(@D)/free_nets.txt

$$(eco_$(1)_$(2)_HELD)/routed.def: $$(eco_$(1)_$(2)_HELD)/held.def flow/scripts/eco_held_route.tcl
	$$(eco_$(1)_$(2)_ORFS) FLOW_VARIANT=$$(notdir $$(eco_$(1)_$(2)_ROUTED)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_held_route.tcl \
	  RUN_LOG_NAME_STEM=eco_held_route ECO_HELD_DEF=$(CURDIR)/$$< ECO_HELD_OUT=$(CURDIR)/$$@

$$(eco_$(1)_$(2)_HELD)/spliced.def: $$(eco_$(1)_$(2)_HELD)/routed.def
	python3 scripts/eco_hold_wires.py splice --held $$(eco_$(1)_$(2)_HELD)/held.def --routed $$< \
	  --base build/$(2)/6_final.def --out $$@

$$(eco_$(1)_$(2)_ROUTED)/6_1_fill.odb: $$(eco_$(1)_$(2)_HELD)/spliced.def flow/scripts/eco_held_finish.tcl
	@mkdir -p $$(@D)
	$$(eco_$(1)_$(2)_ORFS) FLOW_VARIANT=$$(notdir $$(@D)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_held_finish.tcl RUN_LOG_NAME_STEM=eco_held_finish \
	  ECO_SPLICED_DEF=$(CURDIR)/$$< ECO_BASE_SDC=$(CURDIR)/$$(eco_$(1)_$(2)_BASE)/6_final.sdc
else
$$(eco_$(1)_$(2)_ROUTED)/6_1_fill.odb: $$(eco_$(1)_$(2)_PATCH)/edits.tcl flow/scripts/eco_apply.tcl
	@mkdir -p $$(@D)
	$$(eco_$(1)_$(2)_ORFS) FLOW_VARIANT=$$(notdir $$(@D)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_apply.tcl RUN_LOG_NAME_STEM=eco_apply \
	  ECO_BASE_DB=$(CURDIR)/$$(eco_$(1)_$(2)_BASE)/6_final.odb ECO_BASE_SDC=$(CURDIR)/$$(eco_$(1)_$(2)_BASE)/6_final.sdc \
	  ECO_EDITS=$(CURDIR)/$$< $$(ECO_$(1)_APPLY_ARGS)

endif

$$(eco_$(1)_$(2)_ROUTED)/6_final.gds: $$(eco_$(1)_$(2)_ROUTED)/6_1_fill.odb
	$$(eco_$(1)_$(2)_ORFS) FLOW_VARIANT=$$(notdir $$(@D)) do-6_final.sdc do-6_report do-gds

ifneq ($$(ECO_$(1)_REPAIR_MARGIN),)
$$(eco_$(1)_$(2)_RESULTS)/6_1_fill.odb: $$(eco_$(1)_$(2)_ROUTED)/6_final.gds flow/scripts/eco_repair.tcl
	@mkdir -p $$(@D)
	$$(eco_$(1)_$(2)_ORFS) FLOW_VARIANT=eco_$(1) CORNERS=WC run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_repair.tcl RUN_LOG_NAME_STEM=eco_repair \
	  ECO_FIX_DB=$(CURDIR)/$$(eco_$(1)_$(2)_ROUTED)/6_final.odb ECO_FIX_SPEF=$(CURDIR)/$$(eco_$(1)_$(2)_ROUTED)/6_final.spef \
	  ECO_BASE_SDC=$(CURDIR)/$$(eco_$(1)_$(2)_BASE)/6_final.sdc ECO_SETUP_MARGIN=$$(ECO_$(1)_REPAIR_MARGIN)

$$(eco_$(1)_$(2)_RESULTS)/6_final.gds: $$(eco_$(1)_$(2)_RESULTS)/6_1_fill.odb
	$$(eco_$(1)_$(2)_ORFS) FLOW_VARIANT=eco_$(1) do-6_final.sdc do-6_report do-gds
endif

build/eco_$(1)/$(2)/6_final.def: $$(eco_$(1)_$(2)_RESULTS)/6_final.gds
	@mkdir -p $$(@D)
	$$(eco_$(1)_$(2)_ORFS) FLOW_VARIANT=eco_$(1) run RUN_SCRIPT=$(CURDIR)/flow/scripts/save_def.tcl RUN_LOG_NAME_STEM=def_6_final \
	  DEF_STAGE=6_final DEF_FILE=$(CURDIR)/$$@
endef

# Parasitics and abstract of an ECO revision of the partition
# $(1) is the revision letter. Each corner's timing view is written in a
# session of its own, from constraints without set_driving_cell, as for
# the base.
define eco_views
build/eco_$(1)/nmp_rank/parasitics/SS.spef: build/eco_$(1)/nmp_rank/6_final.def
	rm -rf build/eco_$(1)/nmp_rank/parasitics build/eco_$(1)/nmp_rank/parasitics_run
	$(PINNED) signoff run signoff/nmp_rank_eco_$(1).toml --only parasitics -j $(THREADS) --out build/eco_$(1)/nmp_rank/parasitics_run \
	  > build/eco_$(1)/nmp_rank/parasitics.log 2>&1 || (tail -20 build/eco_$(1)/nmp_rank/parasitics.log; exit 1)
	mkdir -p $$(@D)
	for corner in $(SIGNOFF_CORNERS); do cp build/eco_$(1)/nmp_rank/parasitics_run/parasitics/$$$$corner.spef $$(@D)/ || exit 1; done

build/eco_$(1)/nmp_rank/views/views.sdc: build/eco_$(1)/nmp_rank/6_final.def
	@mkdir -p $$(@D)
	sed '/set_driving_cell/d' $$(eco_$(1)_nmp_rank_RESULTS)/6_final.sdc > $$@

.PHONY: eco-views-$(1)
eco-views-$(1): build/eco_$(1)/nmp_rank/views/nmp_rank_BC.lib

build/eco_$(1)/nmp_rank/views/nmp_rank_BC.lib: build/eco_$(1)/nmp_rank/views/views.sdc build/eco_$(1)/nmp_rank/parasitics/SS.spef
	$$(foreach corner,$(CORNER_NAMES),$$(nmp_rank_ORFS) FLOW_VARIANT=eco_$(1) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl \
	  RUN_LOG_NAME_STEM=views_$$(corner) CORNERS=$$(corner) VIEWS_DIR=$(CURDIR)/build/eco_$(1)/nmp_rank/views \
	  VIEWS_SDC=$(CURDIR)/$$< VIEWS_CORNER=$$(corner) \
	  VIEWS_SPEF=$(CURDIR)/build/eco_$(1)/nmp_rank/parasitics/$$(SIGNOFF_CORNER_$$(corner)).spef &&) true
	cp $$(eco_$(1)_nmp_rank_RESULTS)/6_final.v build/eco_$(1)/nmp_rank/views/nmp_rank.v

# The top of ECO a: the base top with the new partition in all four places
# The partition's new views ask more hold at some inputs, so the top's
# ends that keep less than ECO_TOP_HOLD_MARGIN at the fast corner get a
# hold buffer, with every other cell held, and only their nets are routed
# again.
eco_$(1)_nmp_top_RESULTS := $$(nmp_top_BUILD)/orfs/results/asap7/nmp_top/eco_$(1)
eco_$(1)_nmp_top_ORFS = taskset -c $(ECO_CPUS) $$(subst $(PINNED) ,,$$(subst NUM_CORES=$(THREADS),NUM_CORES=$(ECO_THREADS),$$(nmp_top_ORFS))) \
  FLOW_VARIANT=eco_$(1) RANK_VIEWS=$(CURDIR)/build/eco_$(1)/nmp_rank/views RANK_GDS=$(CURDIR)/$$(eco_$(1)_nmp_rank_RESULTS)/6_final.gds

$$(eco_$(1)_nmp_top_RESULTS)/6_1_fill.odb: build/eco_$(1)/nmp_rank/views/nmp_rank_BC.lib flow/scripts/eco_hold.tcl
	mkdir -p $$(@D)
	$$(eco_$(1)_nmp_top_ORFS) CORNERS=BC run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_hold.tcl RUN_LOG_NAME_STEM=eco_hold \
	  ECO_BASE_DB=$(CURDIR)/$$(nmp_top_RESULTS)/6_final.odb ECO_BASE_SDC=$(CURDIR)/$$(nmp_top_RESULTS)/6_final.sdc \
	  ECO_HOLD_SDC=$(CURDIR)/constraints/nmp_top/func.sdc ECO_HOLD_MARGIN=$(ECO_TOP_HOLD_MARGIN)

$$(eco_$(1)_nmp_top_RESULTS)/6_final.gds: $$(eco_$(1)_nmp_top_RESULTS)/6_1_fill.odb
	$$(eco_$(1)_nmp_top_ORFS) do-6_final.sdc do-6_report do-gds

build/eco_$(1)/nmp_top/6_final.def: $$(eco_$(1)_nmp_top_RESULTS)/6_final.gds
	@mkdir -p $$(@D)
	$$(eco_$(1)_nmp_top_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/save_def.tcl RUN_LOG_NAME_STEM=def_6_final \
	  DEF_STAGE=6_final DEF_FILE=$(CURDIR)/$$@

build/eco_$(1)/nmp_top/6_final.gds: build/eco_$(1)/nmp_top/6_final.def
	cp $$(eco_$(1)_nmp_top_RESULTS)/6_final.gds $$@

.PHONY: eco-top-$(1)
eco-top-$(1): build/eco_$(1)/nmp_top/6_final.gds
endef

# Parasitics of an ECO revision of the top, extracted by sign-off
# $(1) is the revision letter. The own checks and the hand-off views read
# them.
define eco_top_parasitics
build/eco_$(1)/nmp_top/parasitics/SS.spef: build/eco_$(1)/nmp_top/6_final.def
	rm -rf build/eco_$(1)/nmp_top/parasitics build/eco_$(1)/nmp_top/parasitics_run
	$(PINNED) signoff run signoff/nmp_top_eco_$(1).toml --only parasitics -j $(THREADS) --out build/eco_$(1)/nmp_top/parasitics_run \
	  > build/eco_$(1)/nmp_top/parasitics.log 2>&1 || (tail -20 build/eco_$(1)/nmp_top/parasitics.log; exit 1)
	mkdir -p $$(@D)
	for corner in $(SIGNOFF_CORNERS); do cp build/eco_$(1)/nmp_top/parasitics_run/parasitics/$$$$corner.spef $$(@D)/ || exit 1; done
endef
