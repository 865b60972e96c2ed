# Flat timing of the top with its partitions

FLAT_CPUS ?= 8-10
FLAT_THREADS ?= 3
FLAT_PINNED := taskset -c $(FLAT_CPUS)
FLAT_DIR := $(REV_OUT)/flat_timing
FLAT_SCRIPT := flow/scripts/flat_timing.tcl
FLAT_MODES := func scan_shift
FLAT_COPIES := u_rank0 u_rank1 u_rank2 u_rank3

# Inputs of both levels
# By default they come from the whole sign-off runs. Set FLAT_RANK_RUN or
# FLAT_TOP_RUN to another run folder, or empty to take that level from its
# own flow: the final netlist, with the parasitics that sign-off extracted
# from the final layout for the partition's views (make abstract-rank, and
# make build/nmp_top/parasitics/SS.spef for the top). An ECO revision
# reads the runs of its own configurations.
FLAT_RANK_RUN ?= $(nmp_rank_REV_SIGNOFF)
FLAT_TOP_RUN ?= $(nmp_top_REV_SIGNOFF)
FLAT_RANK_FLOW := $(nmp_rank_REV_RESULTS)
FLAT_TOP_FLOW := $(nmp_top_REV_RESULTS)

# Process corner of each Liberty corner, also the sign-off runs' names
flat_process = $(if $(filter WC,$(1)),SS,$(if $(filter TC,$(1)),TT,FF))

flat_rank_netlist = $(if $(FLAT_RANK_RUN),$(FLAT_RANK_RUN)/layout/final.v,$(FLAT_RANK_FLOW)/6_final.v)
flat_rank_spef = $(if $(FLAT_RANK_RUN),$(FLAT_RANK_RUN)/parasitics,$(nmp_rank_REV_BUILD)/parasitics)/$(call flat_process,$(1)).spef
flat_top_netlist = $(if $(FLAT_TOP_RUN),$(FLAT_TOP_RUN)/layout/final.v,$(FLAT_TOP_FLOW)/6_final.v)
flat_top_spef = $(if $(FLAT_TOP_RUN),$(FLAT_TOP_RUN)/parasitics,$(nmp_top_REV_BUILD)/parasitics)/$(call flat_process,$(1)).spef

# Cells of one corner
# Every threshold voltage that layout may pick, and the macros' typical
# view, the only one they have.
FLAT_KIT := $(FLOW_HOME)/platforms/asap7
flat_libs = $(foreach vt,RVT LVT SLVT, \
  $(FLAT_KIT)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(call flat_process,$(1))_nldm_211120.lib.gz \
  $(FLAT_KIT)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(call flat_process,$(1))_nldm_220122.lib.gz \
  $(FLAT_KIT)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(call flat_process,$(1))_nldm_211120.lib.gz \
  $(FLAT_KIT)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(call flat_process,$(1))_nldm_211120.lib.gz \
  $(FLAT_KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(call flat_process,$(1))_nldm_220123.lib) \
  $(nmp_rank_MACRO_LIBS)
FLAT_LEFS = $(FLAT_KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(FLAT_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(nmp_rank_MACRO_LEFS)

# One timing session
# $(1) is the mode, $(2) the corner, $(3) the step (alone or flat), $(4)
# the output folder and $(5) more settings. The session's log goes to the
# output folder, and its own progress lines to the screen.
flat_session = $(FLAT_PINNED) env FLAT_STEP=$(3) FLAT_OUT=$(4) FLAT_MODE=$(1) FLAT_CORNER=$(2) \
  FLAT_LEFS="$(FLAT_LEFS)" FLAT_LIBS="$(call flat_libs,$(2))" FLAT_COPIES="$(FLAT_COPIES)" \
  FLAT_SDC=constraints/$(if $(filter alone,$(3)),nmp_rank,nmp_top)/$(1).sdc FLAT_ALONE=$(4)/alone.tsv \
  FLAT_RANK_NETLIST=$(call flat_rank_netlist) FLAT_RANK_SPEF=$(call flat_rank_spef,$(2)) \
  FLAT_TOP_NETLIST=$(call flat_top_netlist) FLAT_TOP_SPEF=$(call flat_top_spef,$(2)) $(5) \
  $(LAYOUT) -threads $(FLAT_THREADS) -exit $(FLAT_SCRIPT) > $(4)/$(3).log 2>&1; \
  status=$$?; grep "^flat_timing:" $(4)/$(3).log; test $$status = 0

# Partition alone, then the flat design, in one mode and corner
# The flat session's verdict goes to figures.tsv; the recipe fails only
# where that file is not written (a missing input, or a crash).
define flat_check
$(FLAT_DIR)/$(1)/$(2)/figures.tsv: FORCE
	@mkdir -p $$(@D)
	@rm -f $$@
	@echo "timing-flat: $(1) at $(2)"
	@$$(call flat_session,$(1),$(2),alone,$$(@D)) || { tail -5 $$(@D)/alone.log; exit 1; }
	@$$(call flat_session,$(1),$(2),flat,$$(@D)) || test -s $$@ || { tail -5 $$(@D)/flat.log; exit 1; }
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(CORNER_NAMES),$(eval $(call flat_check,$(mode),$(corner)))))

FLAT_FIGURES := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(CORNER_NAMES),$(FLAT_DIR)/$(mode)/$(corner)/figures.tsv))

# Summary of every mode and corner
# Its figures are in ps. A fail column gives the failing endpoints and,
# after the slash, those of them whose worst path crosses a partition's
# edge. "No RC" counts the drivers whose loaded nets got no parasitics,
# and the inside columns give the worst hold slack of paths wholly inside
# a copy, flat and alone, and the largest loss at one end.
.PHONY: timing-flat
timing-flat: $(FLAT_FIGURES)
	@{ echo "Flat timing of nmp_top with its four partitions"; \
	  echo "Partition: $(call flat_rank_netlist) $(foreach corner,$(CORNER_NAMES),$(call flat_rank_spef,$(corner)))"; \
	  echo "Top: $(call flat_top_netlist) $(foreach corner,$(CORNER_NAMES),$(call flat_top_spef,$(corner)))"; \
	  echo; \
	  printf "%-10s %-6s %9s %10s %9s %9s %9s %9s %8s %9s %6s %8s %8s %8s %7s %s\n" \
	    mode corner "setup WNS" "setup TNS" fail "hold WNS" "hold TNS" fail unconstr unclocked "no RC" \
	    "in flat" "in alone" "in loss" seconds verdict; \
	  cat $(FLAT_FIGURES) | awk -F '\t' '{ printf "%-10s %-6s %9s %10s %9s %9s %9s %9s %8s %9s %6s %8s %8s %8s %7s %s\n", \
	    $$1, $$2, $$3, $$4, $$5, $$6, $$7, $$8, $$9, $$10, $$11, $$12, $$13, $$14, $$15, $$16 }'; \
	  echo; \
	  cat $(FLAT_FIGURES) | awk -F '\t' '$$17 != "" { print $$1 " " $$2 ": " $$17 }'; \
	  for figures in $(FLAT_FIGURES); do \
	    echo; echo "Worst paths, $$(dirname $$figures | sed 's|$(FLAT_DIR)/||')"; \
	    for kind in setup hold; do grep -A2 "^Path [0-9]" $$(dirname $$figures)/$$kind.rpt \
	      | sed -e 's/^  \(from\|to\)/      \1/' -e "s/^Path/  $$kind/" | grep -v "^--"; done; \
	  done; } > $(FLAT_DIR)/summary.txt
	@sed -n '1,/^$$/d; /^$$/q; p' $(FLAT_DIR)/summary.txt
	@if grep -q FAIL $(FLAT_FIGURES); then echo "timing-flat: FAIL, see $(FLAT_DIR)/summary.txt"; exit 1; fi
	@echo "timing-flat: PASS, see $(FLAT_DIR)/summary.txt"

# The check on bad inputs
# One corner is timed with a copy's parasitics left out, and again with
# the core clock cut to FLAT_BAD_PERIOD. The target passes only where
# each run fails, and for the fault that was put in.
FLAT_BAD_CORNER ?= WC
FLAT_BAD_COPY ?= u_rank2
FLAT_BAD_PERIOD ?= 600

define flat_bad
@mkdir -p $(FLAT_DIR)/bad/$(1)
@rm -f $(FLAT_DIR)/bad/$(1)/figures.tsv
@echo "timing-flat-bad: $(2) at $(FLAT_BAD_CORNER), $(3)"
@$(call flat_session,$(2),$(FLAT_BAD_CORNER),alone,$(FLAT_DIR)/bad/$(1)) || { tail -5 $(FLAT_DIR)/bad/$(1)/alone.log; exit 1; }
@if $(call flat_session,$(2),$(FLAT_BAD_CORNER),flat,$(FLAT_DIR)/bad/$(1),$(4)); then \
  echo "timing-flat-bad: FAIL, the check passed with $(3)"; exit 1; fi
@grep -q "$(5)" $(FLAT_DIR)/bad/$(1)/figures.tsv \
  || { echo "timing-flat-bad: FAIL, the check failed but not for $(5)"; exit 1; }
@echo "timing-flat-bad: the check failed for $(5), as it should"
endef

.PHONY: timing-flat-bad
timing-flat-bad:
	$(call flat_bad,spef,func,parasitics of $(FLAT_BAD_COPY) left out,FLAT_SKIP_SPEF=$(FLAT_BAD_COPY),drivers without parasitics)
	$(call flat_bad,period,scan_shift,clk cut to $(FLAT_BAD_PERIOD) ps,FLAT_PERIOD=$(FLAT_BAD_PERIOD),negative setup slack)
	@echo "timing-flat-bad: PASS"
