# Equivalence of each level's last netlist with its RTL

EQUIVALENCE := eqcheck
EQ_THREADS ?= 4
EQ_CPUS ?= 0-3
EQ_WALL ?= 3000
EQ_PINNED := taskset -c $(EQ_CPUS)
EQ_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Slow-corner cells, as synthesis reads them
EQ_CELL_LIBS := $(foreach vt,L R SL,$(foreach group,AO INVBUF OA SIMPLE, \
  $(wildcard $(EQ_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_2*.lib.gz)) \
  $(EQ_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)

# Read a field of a design file
eq_field = $(shell python3 -c 'import json; design = json.load(open("$(1)")); print($(2))')

# Quote a list for the job file
eq_list = [$(subst $() ,$(,) ,$(foreach item,$(1),'$(item)'))]
, := ,

# Equivalence check of one level
# $(1) is the short name in target names, $(2) the design. The check
# takes the last database that layout wrote, from routing back to
# placement, since the scan chains exist only from placement on. An ECO
# has only its final database, and its netlist is compared with the
# patched RTL of its design file. Macros with a Liberty view are compared
# at their pins, and every other macro of the design file (a partition)
# stays a black box.
define level_eqcheck
$(2)_EQ_DIR := $(REV_OUT)/$(2)/eqcheck
$(2)_EQ_RESULTS := $$($(2)_REV_RESULTS)
$(2)_EQ_HINTS := $$($(2)_REV_BUILD)/synth/stages
$(2)_EQ_STAGES := $$(if $$(filter base,$$($(2)_REV)),5_route.odb 4_cts.odb 3_place.odb,6_final.odb)
$(2)_EQ_DATABASE := $$(firstword $$(wildcard $$(addprefix $$($(2)_EQ_RESULTS)/,$$($(2)_EQ_STAGES))))
$(2)_EQ_RTL := $$(call eq_field,$$($(2)_REV_DESIGN),*design["files"])
$(2)_EQ_CLOCKS := $$(call eq_field,$$($(2)_REV_DESIGN),*[clock["port"] for clock in design["clocks"]])
$(2)_EQ_RESETS := $$(call eq_field,$$($(2)_REV_DESIGN),"$$(,) ".join("%s: %d" % (reset["port"]$$(,) reset["active"] == "high") \
  for reset in [design["reset"]] + design.get("more_resets"$$(,) [])))
$(2)_EQ_MACROS := $$(call eq_field,$$($(2)_REV_DESIGN),*design.get("macros"$$(,) []))
$(2)_EQ_LIBS := $$(EQ_CELL_LIBS) $$(wildcard $$(foreach name,$$($(2)_EQ_MACROS),$$(EQ_LIB_DIR)/$$(name).lib))
$(2)_EQ_BOXES := $$(foreach name,$$($(2)_EQ_MACROS),$$(if $$(wildcard $$(EQ_LIB_DIR)/$$(name).lib),,$$(name)))

.PHONY: equivalence-$(1)
equivalence-$(1):
	@test -n "$$($(2)_EQ_DATABASE)" || { echo "eqcheck-$(1): no placed or routed database in $$($(2)_EQ_RESULTS)"; exit 1; }
	@echo "eqcheck-$(1): $$($(2)_EQ_DATABASE)"
	rm -rf $$($(2)_EQ_DIR)
	mkdir -p $$($(2)_EQ_DIR)/in

# Write the netlist from the database, and a copy without scan outputs
	$(EQ_PINNED) env EQ_DATABASE=$$($(2)_EQ_DATABASE) EQ_NETLIST=$$($(2)_EQ_DIR)/$(2).v \
	  EQ_CANDIDATE=$$($(2)_EQ_DIR)/in/$(2).v EQ_BOXES="$$($(2)_EQ_BOXES)" \
	  $(LAYOUT) -threads $(EQ_THREADS) -no_init -no_splash -exit tools/eqcheck_netlist.tcl \
	  > $$($(2)_EQ_DIR)/netlist.log 2>&1 || (tail -20 $$($(2)_EQ_DIR)/netlist.log; exit 1)

# Write the reference without scan outputs
	$(EQ_PINNED) $(SYNTHESIS) ref --top $(2) $$(addprefix --lib ,$$($(2)_EQ_LIBS)) \
	  $$(addprefix --blackbox ,$$($(2)_EQ_BOXES)) --remove-port scan_out --threads $(EQ_THREADS) \
	  --findings $$($(2)_EQ_DIR)/in/ref.findings -o $$($(2)_EQ_DIR)/in/ref.v $$($(2)_EQ_RTL) \
	  > $$($(2)_EQ_DIR)/ref.log 2>&1 || (tail -20 $$($(2)_EQ_DIR)/ref.log; exit 1)

# Write the job
# The scan ports are held in functional mode, and the reset is held
# for 8 ticks so that it passes the partition's reset synchronizer.
# Several clocks need control_rule off, which leaves glitches and
# crossings unchecked.
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/$(2).v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: $$(call eq_list,$$($(2)_EQ_LIBS))"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $$(call eq_list,$$($(2)_EQ_CLOCKS))"; \
	  $$(if $$(word 2,$$($(2)_EQ_CLOCKS)),echo "control_rule: off";) \
	  echo "reset: {$$($(2)_EQ_RESETS)}"; \
	  echo "reset_cycles: 8"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  $$(if $$(wildcard $$($(2)_EQ_HINTS)),echo "hints: ['$$(realpath $$($(2)_EQ_HINTS))']";) \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	  echo "budget_wall_s: $(EQ_WALL)"; \
	  echo "threads: $(EQ_THREADS)"; } > $$($(2)_EQ_DIR)/in/job.yaml

# Prove, in the real folder with the inputs one below
# The tool refuses a path through a symbolic link, and build/ can be
# one. Only exit 0 passes, since a real fault can end without answer.
	cd $$$$(realpath $$($(2)_EQ_DIR)) && $(EQ_PINNED) timeout $$$$(($(EQ_WALL) + 600)) \
	  $(EQUIVALENCE) --config in/job.yaml > run.log 2>&1; \
	  status=$$$$?; grep -h "Verdict" run.log eqcheck.log | tail -1; \
	  echo "eqcheck-$(1): exit $$$$status"; test $$$$status -eq 0
endef

$(eval $(call level_eqcheck,rank,nmp_rank))
$(eval $(call level_eqcheck,top,nmp_top))
