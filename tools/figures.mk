# Figures of each level's final layout

FIGURE_CPUS ?= $(CPUS)
FIGURE_PINNED := taskset -c $(FIGURE_CPUS)
FIGURE_MODES := func scan_shift
SLVT_LIMIT := 28

# Parts of the summary, in order
figure_parts = vt_share layout $(foreach mode,$(FIGURE_MODES),$(foreach corner,$(CORNER_NAMES),clock_$(mode)_$(corner)))

# Merge a level's parts into figures.json and summary.txt
define FIGURES_MERGE
import json, pathlib, sys

def merge(into, part):
    for key, value in part.items():
        if isinstance(value, dict) and isinstance(into.get(key), dict):
            merge(into[key], value)
        else:
            into[key] = value

folder = pathlib.Path(sys.argv[1])
figures = {"design": sys.argv[2]}
texts = []
for name in sys.argv[3:]:
    part = folder / "parts" / name
    if part.with_suffix(".json").exists():
        merge(figures, json.loads(part.with_suffix(".json").read_text()))
    if part.with_suffix(".txt").exists():
        texts.append(part.with_suffix(".txt").read_text().strip() + "\n")
(folder / "figures.json").write_text(json.dumps(figures, indent=1) + "\n")
(folder / "summary.txt").write_text(f"Figures of {sys.argv[2]}\n\n" + "\n".join(texts))
print(f"figures: {folder}/summary.txt, {folder}/figures.json")
endef
export FIGURES_MERGE
figures_merge = python3 -c "$$FIGURES_MERGE" $(REV_OUT)/figures/$(1) $(1) $(figure_parts)

# Liberty of the top's typical corner
# The top's layout does not time that corner, so its config names no
# Liberty for it, and the partition's typical view comes in here.
nmp_top_FIGURE_LIBS := TC_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(MACRO_LIBS) $$(RANK_VIEWS)/nmp_rank_TC.lib'

# One session of the layout tool: level, design, mode and corner
# An ECO revision's database is the flow variant of its name, and the
# top reads the partition's views of the same revision.
figure_session = echo "clock-figures-$(1): $(3) mode, corner $(4)" && \
  { $(FIGURE_PINNED) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(2)/config.mk WORK_HOME=$(CURDIR)/build/$(2)/orfs BUILD_DIR=$(CURDIR)/build/$(2) \
  LOG_DIR=$(CURDIR)/$(REV_OUT)/figures/$(2)/logs OPENROAD_EXE=$(LAYOUT) NUM_CORES=1 CORNERS=$(4) \
  run RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_figures.tcl RUN_LOG_NAME_STEM=clock_$(3)_$(4) \
  FIGURE_MODE=$(3) FIGURE_DIR=$(CURDIR)/$(REV_OUT)/figures/$(2)/parts FIGURE_SDC=constraints/$(2)/$(3).sdc \
  FIGURE_SPEF=$(CURDIR)/$($(2)_REV_BUILD)/parasitics/$(SIGNOFF_CORNER_$(4)).spef \
  $($(2)_FIGURE_LIBS)$(if $($(2)_REV_FLOW), $($(2)_REV_FLOW)) > /dev/null || { tail -20 $(REV_OUT)/figures/$(2)/logs/clock_$(3)_$(4).log; exit 1; }; } && \
  cat $(REV_OUT)/figures/$(2)/parts/clock_$(3)_$(4).txt

# Figures of one level
# $(1) is the short name in target names, $(2) the design. Macros and
# hardened blocks, which the share leaves out, come from the level's
# $(2)_MACROS and $(2)_BLOCKS.
define level_figures
$(2)_FINAL := $$($(2)_REV_RESULTS)
$(2)_FIGURES := $(REV_OUT)/figures/$(2)

.PHONY: vt-share-$(1) clock-figures-$(1)
vt-share-$(1):
	@test -f $$($(2)_FINAL)/6_final.v || { echo "vt-share-$(1): no $$($(2)_FINAL)/6_final.v"; exit 1; }
	@mkdir -p $$($(2)_FIGURES)/parts
	@rm -f $$($(2)_FIGURES)/parts/vt_share.*
	@$(FIGURE_PINNED) python3 scripts/vt_share.py --limit $(SLVT_LIMIT) \
	  $$(addprefix --macro ,$$($(2)_MACROS) $$($(2)_BLOCKS)) --json $$($(2)_FIGURES)/parts/vt_share.json \
	  $$($(2)_FINAL)/6_final.v > $$($(2)_FIGURES)/parts/vt_share.txt; \
	  status=$$$$?; cat $$($(2)_FIGURES)/parts/vt_share.txt; \
	  $$(call figures_merge,$(2)) && test $$$$status -eq 0

# The base's parasitics are extracted on demand. An ECO layout brings its
# own, and the target stops where they are missing.
clock-figures-$(1): $$(if $$(filter base,$$($(2)_REV)),$$($(2)_REV_BUILD)/parasitics/SS.spef)
	$$(if $$(filter base,$$($(2)_REV)),,@test -f $$($(2)_REV_BUILD)/parasitics/SS.spef || \
	  { echo "clock-figures-$(1): no $$($(2)_REV_BUILD)/parasitics/SS.spef"; exit 1; })
	@test -f $$($(2)_FINAL)/6_final.odb || { echo "clock-figures-$(1): no $$($(2)_FINAL)/6_final.odb"; exit 1; }
	@mkdir -p $$($(2)_FIGURES)/parts $$($(2)_FIGURES)/logs
	@rm -f $$($(2)_FIGURES)/parts/layout.* $$($(2)_FIGURES)/parts/clock_*
	@$$(foreach mode,$(FIGURE_MODES),$$(foreach corner,$(CORNER_NAMES),$$(call figure_session,$(1),$(2),$$(mode),$$(corner)) &&)) true
	@cat $$($(2)_FIGURES)/parts/layout.txt
	@$$(call figures_merge,$(2))
endef

$(eval $(call level_figures,rank,nmp_rank))
$(eval $(call level_figures,top,nmp_top))

# The share check on bad netlists
# A copy of the partition's netlist with every other cell made SLVT must
# fail on the limit (exit 1), and netlists with a cell of no known
# flavour or with no cells must be refused (exit 2).
VT_BAD := $(REV_OUT)/figures/vt_share_bad
.PHONY: vt-share-bad
vt-share-bad:
	@test -f $(nmp_rank_FINAL)/6_final.v || { echo "vt-share-bad: no $(nmp_rank_FINAL)/6_final.v"; exit 1; }
	@mkdir -p $(VT_BAD)
	awk '/ [A-Za-z0-9]+_ASAP7_75t_(R|L) / && count++ % 2 == 0 { sub(/_ASAP7_75t_(R|L) /, "_ASAP7_75t_SL ") } { print }' \
	  $(nmp_rank_FINAL)/6_final.v > $(VT_BAD)/slvt.v
	sed '0,/_ASAP7_75t_R /s//_ASAP7_75t_Q /' $(nmp_rank_FINAL)/6_final.v > $(VT_BAD)/unknown.v
	printf 'module nmp_rank (clk);\n  input clk;\nendmodule\n' > $(VT_BAD)/empty.v
	@for case in slvt:1 unknown:2 empty:2; do \
	  name=$${case%:*}; expected=$${case#*:}; \
	  echo "vt-share-bad: $$name.v, expecting exit $$expected"; \
	  $(FIGURE_PINNED) python3 scripts/vt_share.py --limit $(SLVT_LIMIT) $(addprefix --macro ,$(nmp_rank_MACROS)) \
	    $(VT_BAD)/$$name.v > $(VT_BAD)/$$name.log; \
	  status=$$?; tail -1 $(VT_BAD)/$$name.log; \
	  test $$status -eq $$expected || { echo "vt-share-bad: $$name.v gave exit $$status"; exit 1; }; \
	done
	@echo "vt-share-bad: every bad netlist failed the check"
