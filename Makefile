# Embedding gather-reduce engine

.DEFAULT_GOAL := help

# Revision that the own checks read: base, eco_a or eco_b
# ECO a changes only the partition and ECO b only the top, so each level
# is read from the last revision that changed it. The design files of an
# ECO revision name its patched sources (make eco-designs-a, eco-designs-b).
REV ?= base
ifeq ($(filter base eco_a eco_b,$(REV)),)
$(error REV is "$(REV)", not base, eco_a or eco_b)
endif
nmp_rank_REV := $(if $(filter base,$(REV)),base,eco_a)
REV_DESIGNS := build/$(REV)/designs
nmp_top_REV := $(REV)
REV_OUT := $(if $(filter base,$(REV)),build,build/$(REV))

# Inputs of each level in the revision
define level_revision
$(1)_REV_BUILD := $$(if $$(filter base,$$($(1)_REV)),build/$(1),build/$$($(1)_REV)/$(1))
$(1)_REV_RESULTS := build/$(1)/orfs/results/asap7/$(1)/$$($(1)_REV)
$(1)_REV_DESIGN := $$(if $$(filter base,$(REV)),designs/$(1).json,$(REV_DESIGNS)/$(1).json)
$(1)_REV_SIGNOFF := build/signoff/$(1)$$(if $$(filter base,$(2)),,_$(2))
endef
$(eval $(call level_revision,nmp_rank,$(nmp_rank_REV)))
$(eval $(call level_revision,nmp_top,$(REV)))

# Final GDS of the top, and the settings that point the layout tool at a
# revision's database. The top of ECO a keeps the base's database, with
# the partition's new GDS merged in.
nmp_top_REV_GDS := $(if $(filter eco_a,$(REV)),build/$(REV)/nmp_top/6_final.gds,$(nmp_top_REV_RESULTS)/6_final.gds)
nmp_rank_REV_FLOW := $(if $(filter base,$(REV)),,FLOW_VARIANT=$(nmp_rank_REV))
nmp_top_REV_FLOW := $(if $(filter base,$(REV)),,FLOW_VARIANT=$(nmp_top_REV) RANK_VIEWS=$(CURDIR)/$(nmp_rank_REV_BUILD)/views)

include tools/flow.mk
include tools/equivalence.mk
include tools/scan_shift.mk
include tools/four_state.mk
include tools/flat_timing.mk
include tools/figures.mk
include tools/eco.mk
include tools/handoff.mk

# Rank partition sources and macros
nmp_rank_RTL := rtl/common/nmp_pkg.sv \
  $(sort $(filter-out rtl/common/nmp_pkg.sv,$(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/rank/*.sv))
nmp_rank_MACROS := fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64
nmp_rank_MACRO_LEFS := $(foreach name,$(nmp_rank_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(name).lef)
nmp_rank_MACRO_LIBS := $(foreach name,$(nmp_rank_MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(name).lib)
$(eval $(call level_flow,rank,nmp_rank))

# Top level sources, macros and the partition's abstract
# The partition is a black box of the top, read from its views, which
# `make abstract-rank` writes.
nmp_rank_VIEWS := build/nmp_rank/views
nmp_top_RTL := rtl/common/nmp_pkg.sv \
  $(sort $(filter-out rtl/common/nmp_pkg.sv,$(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/top/*.sv))
nmp_top_MACROS := fakeram_256x64 fakeregfile_128x64
nmp_top_MACRO_LEFS := $(foreach name,$(nmp_top_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(name).lef) \
  $(nmp_rank_VIEWS)/nmp_rank.lef
nmp_top_MACRO_LIBS := $(foreach name,$(nmp_top_MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(name).lib) \
  $(nmp_rank_VIEWS)/nmp_rank_WC.lib
nmp_top_BLOCKS := nmp_rank
nmp_top_LAYOUT_INPUTS := $(nmp_rank_VIEWS)/nmp_rank.lef $(nmp_rank_VIEWS)/nmp_rank_WC.lib $(nmp_rank_VIEWS)/nmp_rank_BC.lib \
  flow/scripts/scan_swap.tcl
$(eval $(call level_flow,top,nmp_top))

# Patched RTL of each ECO, synthesized as the base is
$(eval $(call eco_synth,a,nmp_rank))
$(eval $(call eco_synth,b,nmp_top))

# Layout ECOs on the routed bases; ECO b goes on the ECO a top, which is
# the base top with hold buffers for the new partition's views. ECO a
# routes only its own nets and those whose wires cross a new cell, between
# the base's held wires (runs/eco-a.rst), and closes setup by threshold
# swaps; ECO b routes only the nets that it changes. ECO b's top is
# finished with ECO a's partition views and GDS.
ECO_a_APPLY_ARGS := ECO_REPAIR=1 ECO_SETUP_MARGIN=0 ECO_SLEW_MARGIN=0
ECO_a_REPAIR_MARGIN := 10
ECO_b_APPLY_ARGS := ECO_REPAIR=1 ECO_SETUP_MARGIN=0 ECO_HOLD_MARGIN=10
ECO_b_FINISH_ARGS = RANK_VIEWS=$(CURDIR)/build/eco_a/nmp_rank/views \
  RANK_GDS=$(CURDIR)/build/nmp_rank/orfs/results/asap7/nmp_rank/eco_a/6_final.gds
$(eval $(call eco_layout,a,nmp_rank,$(nmp_rank_RESULTS),held))
$(eval $(call eco_views,a))
$(eval $(call eco_layout,b,nmp_top,build/nmp_top/orfs/results/asap7/nmp_top/eco_a))
$(eval $(call eco_top_parasitics,a))
$(eval $(call eco_top_parasitics,b))

.PHONY: help
help:
	@echo "make synth-rank floorplan-rank place-rank cts-rank route-rank gds-rank"
	@echo "make abstract-rank views-rank timing-rank image-rank check-floorplan-rank"
	@echo "make synth-top floorplan-top place-top cts-top route-top timing-top image-top"

# Murphi models of the command protocol and the pick pipeline
# Debian's rumur writes each verifier, which exits 1 on an error or a
# deadlock. They run outside CI.
MODEL_DIR := build/model
MODEL_THREADS ?= 2
.PHONY: model
model:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (Debian package rumur)"; exit 1; }
	mkdir -p $(MODEL_DIR)
	for name in protocol pick; do \
	  echo "model: $$name"; \
	  rumur --threads $(MODEL_THREADS) model/murphi/$$name.m -o $(MODEL_DIR)/$$name.c || exit 1; \
	  cc -O2 -mcx16 -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread || exit 1; \
	  timeout 300 $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; status=$$?; \
	  tail -5 $(MODEL_DIR)/$$name.log; \
	  test $$status -eq 0 || { echo "model: $$name failed ($$status)"; exit 1; }; \
	done

# Continuous integration, as .ci/run calls it
.PHONY: ci
ci:
	bash scripts/ci.sh

# Sign-off of both levels to GDS, with the project's own checks
# It runs outside CI; the verdicts are the last lines.
.PHONY: signoff
signoff:
	bash scripts/signoff.sh

# The bench on the 8-lane build
# The sign-off command builds the bench at the default 16 lanes only. The
# runs go side by side, the workload at four seeds, and the workload's rate
# is then held to the target scaled to 8 lanes.
LANES8_DIR := build/bench_lanes8
LANES8_RUNS := workload:1 workload:2 workload:3 workload:4 stream256:1 small_bags:1
lanes8_log = $(LANES8_DIR)/$(subst :,_seed,$(1)).log
.PHONY: bench-lanes8
bench-lanes8:
	mkdir -p $(LANES8_DIR)
	verilator --binary --timing -j 4 -Wno-fatal --top-module tb_nmp -Mdir $(LANES8_DIR) +define+NMP_LANES=8 \
	  tb/macros/*.v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  $$(python3 -c 'import json; d = json.load(open("designs/nmp_top.json")); print(" ".join(d["files"] + d["bench"]["files"]))') \
	  > $(LANES8_DIR)/build.log 2>&1 || (tail -20 $(LANES8_DIR)/build.log; exit 1)
	$(foreach run,$(LANES8_RUNS),$(LANES8_DIR)/Vtb_nmp +test=$(word 1,$(subst :, ,$(run))) +seed=$(word 2,$(subst :, ,$(run))) \
	  +period_ns=0.952 > $(call lanes8_log,$(run)) 2>&1 &) wait
	for log in $(foreach run,$(LANES8_RUNS),$(call lanes8_log,$(run))); do \
	  echo "bench-lanes8: $$log"; \
	  grep -E "FIGURE" $$log; \
	  if grep -q "BENCH FAIL" $$log || ! grep -q "^BENCH PASS" $$log; then \
	    tail -5 $$log; exit 1; \
	  fi; \
	done
	@echo "bench-lanes8: all runs passed"
	python3 scripts/lanes8_rate.py $(foreach run,$(filter workload:%,$(LANES8_RUNS)),$(call lanes8_log,$(run)))

# The workload at many seeds and two read latencies, on both lane builds
# Outside CI. Each build runs the workload at seeds 1 to 1,200 with the
# default tRL of 24 and at seeds 1 to 100 with tRL 40, fourteen runs at a
# time (about two seconds each), and scripts/throughput_seeds.py gives the
# range, mean, lowest runs and the range that the documents state, and
# every run's rates in runs.csv.
# With -j 2 the two builds go side by side.
SEEDS_DIR := build/throughput_seeds
SEEDS_SOURCES := tb/macros/*.v $(shell python3 -c 'import json; d = json.load(open("designs/nmp_top.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
SEEDS_RUNS := $(foreach lanes,16 8,$(foreach seed,$(shell seq 1 1200),$(lanes):24:$(seed)) \
  $(foreach seed,$(shell seq 1 100),$(lanes):40:$(seed)))
seeds_log = $(SEEDS_DIR)/lanes$(word 1,$(subst :, ,$(1)))_trl$(word 2,$(subst :, ,$(1)))_seed$(word 3,$(subst :, ,$(1))).log
$(SEEDS_DIR)/lanes%/Vtb_nmp: $(SEEDS_SOURCES)
	mkdir -p $(@D)
	verilator --binary --timing -j 4 -Wno-fatal --top-module tb_nmp -Mdir $(@D) +define+NMP_LANES=$* \
	  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(SEEDS_SOURCES) \
	  > $(@D)/build.log 2>&1 || (tail -20 $(@D)/build.log; exit 1)
.PHONY: throughput-seeds
throughput-seeds: $(SEEDS_DIR)/lanes16/Vtb_nmp $(SEEDS_DIR)/lanes8/Vtb_nmp
	rm -f $(SEEDS_DIR)/*.log
	printf '%s\n' $(foreach run,$(SEEDS_RUNS),"$(SEEDS_DIR)/lanes$(word 1,$(subst :, ,$(run)))/Vtb_nmp +test=workload \
	  +trl=$(word 2,$(subst :, ,$(run))) +seed=$(word 3,$(subst :, ,$(run))) +period_ns=0.952 > $(call seeds_log,$(run)) 2>&1") \
	  | xargs -P 14 -I{} sh -c '{}' || true
	python3 scripts/throughput_seeds.py --limits signoff/nmp_top.limits.toml --table $(SEEDS_DIR)/runs.csv \
	  $(foreach run,$(SEEDS_RUNS),$(call seeds_log,$(run))) > $(SEEDS_DIR)/summary.rst
	cat $(SEEDS_DIR)/summary.rst

# Bad inputs of the seeds summary: a log without BENCH PASS, one without its
# tRL line, one without the whole-interval figure, and a single run, which
# has no spread to state, must each stop it. It reads the workload logs of
# make bench-lanes8, which runs first in CI.
SEEDS_BAD := build/throughput_seeds_bad
.PHONY: throughput-seeds-bad
throughput-seeds-bad:
	@test -f $(call lanes8_log,workload:1) || { echo "throughput-seeds-bad: run make bench-lanes8 first"; exit 1; }
	mkdir -p $(SEEDS_BAD)
	python3 scripts/throughput_seeds.py $(foreach run,$(filter workload:%,$(LANES8_RUNS)),$(call lanes8_log,$(run))) \
	  > $(SEEDS_BAD)/good.rst
	cp $(call lanes8_log,workload:1) $(SEEDS_BAD)/alone_seed1.log
	grep -v '^BENCH PASS' $(call lanes8_log,workload:1) > $(SEEDS_BAD)/no_pass_seed1.log
	grep -v 'workload: tRL' $(call lanes8_log,workload:1) > $(SEEDS_BAD)/no_trl_seed1.log
	grep -v '^FIGURE module_gbps_avg ' $(call lanes8_log,workload:1) > $(SEEDS_BAD)/no_average_seed1.log
	for case in 'no_pass:did not end with BENCH PASS' 'no_trl:gives no tRL' \
	    'no_average:has no FIGURE module_gbps_avg' 'alone:no spread to state'; do \
	  log=$${case%%:*}; reason=$${case#*:}; \
	  ! python3 scripts/throughput_seeds.py $(SEEDS_BAD)/$${log}_seed1.log > /dev/null 2> $(SEEDS_BAD)/$$log.err || \
	    { echo "throughput-seeds-bad: $$log passed"; exit 1; }; \
	  grep -q "$$reason" $(SEEDS_BAD)/$$log.err || \
	    { echo "throughput-seeds-bad: $$log failed for another reason:"; cat $(SEEDS_BAD)/$$log.err; exit 1; }; \
	done
	@echo "throughput-seeds-bad: every bad input failed"

# Bad inputs of the 8-lane rate check: the miss without its pending row, a
# 16-lane log and a log without its rate must each fail
LANES8_BAD := build/bench_lanes8_bad
.PHONY: lanes8-rate-bad
lanes8-rate-bad:
	@test -f $(call lanes8_log,workload:1) || { echo "lanes8-rate-bad: run make bench-lanes8 first"; exit 1; }
	mkdir -p $(LANES8_BAD)
	grep -v '^lanes8:' signoff/pending > $(LANES8_BAD)/pending
	sed 's/^FIGURE lanes 8$$/FIGURE lanes 16/' $(call lanes8_log,workload:1) > $(LANES8_BAD)/lanes16.log
	grep -v '^FIGURE module_gbps ' $(call lanes8_log,workload:1) > $(LANES8_BAD)/no_rate.log
	! python3 scripts/lanes8_rate.py --pending $(LANES8_BAD)/pending $(call lanes8_log,workload:1)
	! python3 scripts/lanes8_rate.py $(LANES8_BAD)/lanes16.log
	! python3 scripts/lanes8_rate.py $(LANES8_BAD)/no_rate.log
	@echo "lanes8-rate-bad: every bad input failed"

# M4 width at the top with the SRAMs' pins drawn
# It stands in for the top's drc item rule/M4.W.3 (see signoff/pending):
# sign-off leaves out the pins of the SRAMs inside the partitions. The bad
# input adds a lone 0.216 x 0.096 um M4 pad, which must fail the check.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
M4_PADS_GDS := $(nmp_top_REV_GDS)
M4_PADS_LEFS := $(foreach name,fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64,$(FLOW_HOME)/platforms/asap7/lef/$(name).lef)
.PHONY: m4-pads-top m4-pads-bad
m4-pads-top:
	$(KLAYOUT_PYTHON) scripts/m4_pads.py $(M4_PADS_GDS) $(M4_PADS_LEFS)

m4-pads-bad:
	! $(KLAYOUT_PYTHON) scripts/m4_pads.py $(M4_PADS_GDS) $(M4_PADS_LEFS) --inject 350 220.01

# Setup slack of the scheduler's pick loop on the routed partition
# The starvation cap of ECO a goes into this loop. Its trial on the base
# (runs/starvation-trial.rst) added no gate between the ready registers
# and the grant, only loads on the grant and valid nets, so the routed
# base must keep 20 ps in the loop. With the cap built in, the loop of an
# ECO revision need only close. The bad input cuts the clock by 100 ps
# and must fail.
PICK_BAR := $(if $(filter base,$(nmp_rank_REV)),20,0)
PICK_SPEF := $(nmp_rank_REV_BUILD)/parasitics/SS.spef
PICK_RUN = $(nmp_rank_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/pick_loop_slack.tcl CORNERS=WC PICK_STAGE=6_final \
  PICK_SDC=$(CURDIR)/constraints/nmp_rank/func.sdc PICK_SPEF=$(CURDIR)/$(PICK_SPEF) PICK_BAR=$(PICK_BAR)$(if $(nmp_rank_REV_FLOW), \
  $(nmp_rank_REV_FLOW) LOG_DIR=$(CURDIR)/$(REV_OUT)/pick_loop)

# The base's parasitics are extracted on demand, and an ECO layout brings
# its own
PICK_NEEDS := $(if $(filter base,$(nmp_rank_REV)),$(PICK_SPEF))
PICK_FOUND = @test -f $(PICK_SPEF) || { echo "pick-loop: no $(PICK_SPEF)"; exit 1; }
.PHONY: pick-loop-rank pick-loop-bad
pick-loop-rank: $(PICK_NEEDS)
	$(if $(PICK_NEEDS),,$(PICK_FOUND))
	$(PICK_RUN) RUN_LOG_NAME_STEM=pick_loop

pick-loop-bad: $(PICK_NEEDS)
	$(if $(PICK_NEEDS),,$(PICK_FOUND))
	! $(PICK_RUN) RUN_LOG_NAME_STEM=pick_loop_bad PICK_TIGHTEN=100

# Offset between the rising edges of clk and s_axi_aclk that the paths
# between the two clocks allow, at the slow and fast corners
# The sign-off command times the top's slack and the worst path each way
# is read from the same inputs. The edge of s_axi_aclk may come later than
# clk's by the smaller of the clk to axi_clk hold slack and the axi_clk to
# clk setup slack, and earlier by the smaller of the other two.
OFFSET_CONFIG := nmp_top$(if $(filter base,$(REV)),,_$(REV))
OFFSET_DIR := build/signoff/offset_$(OFFSET_CONFIG)
.PHONY: clock-offset
clock-offset:
	$(PINNED) signoff run signoff/$(OFFSET_CONFIG).toml --only parasitics,slack -j $(THREADS) --out $(OFFSET_DIR) \
	  > $(OFFSET_DIR).log 2>&1 || (tail -20 $(OFFSET_DIR).log; exit 1)
	grep -E "^(PASS|FAIL|ERROR)|^figures" $(OFFSET_DIR).log
	for corner in SS FF; do \
	  OFFSET_TIMING=$(CURDIR)/$(OFFSET_DIR)/timing/func/$$corner $(PINNED) $(VIEWER) -no_init -exit \
	    flow/scripts/clock_offset.tcl > $(OFFSET_DIR)/offset_$$corner.log 2>&1 || { tail -5 $(OFFSET_DIR)/offset_$$corner.log; exit 1; }; \
	  grep "^clock_offset:" $(OFFSET_DIR)/offset_$$corner.log | sed "s/^clock_offset:/clock-offset: $$corner/"; \
	done | tee $(OFFSET_DIR)/offset.txt
	awk '{ slack[$$2 " " $$3 " " $$5] = $$6; read++ } \
	  END { if (read != 8) { print "clock-offset: " read " of 8 figures read"; exit 1 } \
	    late = 1e9; early = 1e9; split("SS FF", corners); \
	    for (i = 1; i <= 2; i++) { c = corners[i]; \
	      after = slack[c " clk min"] < slack[c " axi_clk max"] ? slack[c " clk min"] : slack[c " axi_clk max"]; \
	      before = slack[c " clk max"] < slack[c " axi_clk min"] ? slack[c " clk max"] : slack[c " axi_clk min"]; \
	      printf "clock-offset: %s allows s_axi_aclk %.1f ps after clk and %.1f ps before it\n", c, after, before; \
	      if (after < late) late = after; if (before < early) early = before }; \
	    printf "clock-offset: $(OFFSET_CONFIG) allows s_axi_aclk up to %.1f ps after clk and %.1f ps before it\n", late, early; \
	    if (late < 0 || early < 0) exit 1 }' $(OFFSET_DIR)/offset.txt

# Hand-off views of the base and both ECO revisions (tools/handoff.mk
# writes one revision: make handoff REV=...)
.PHONY: handoff-all
handoff-all:
	for rev in base eco_a eco_b; do $(MAKE) --no-print-directory handoff REV=$$rev || exit 1; done

# The hand-off list must fail on a missing view: the bad input is a copy
# of the revision's hand-off folder with the partition's LEF emptied.
.PHONY: handoff-bad
handoff-bad:
	test -f build/handoff/$(REV)/MANIFEST.txt || { echo "handoff-bad: run make handoff REV=$(REV) first"; exit 1; }
	rm -rf build/handoff/bad && mkdir -p build/handoff/bad
	cp -r build/handoff/$(REV)/nmp_rank build/handoff/$(REV)/nmp_top build/handoff/bad/
	: > build/handoff/bad/nmp_rank/nmp_rank.lef
	! python3 scripts/handoff.py build/handoff/bad $(REV)-bad
	rm -rf build/handoff/bad

# ECO revisions
# The frozen sources build the base. Each ECO's RTL and bench changes are
# patches in eco/, applied to a copy of the sources under build/. ECO b
# applies on top of ECO a, since the second stepping holds both.
ECO_a_PATCHES := eco/eco_a_rtl.patch eco/eco_a_bench.patch
ECO_b_PATCHES := $(ECO_a_PATCHES) eco/eco_b_rtl.patch eco/eco_b_bench.patch
ECO_BENCH_JOBS ?= 4
.PHONY: eco-sources-a eco-sources-b eco-bench-a eco-bench-b
eco-sources-a eco-sources-b: eco-sources-%:
	rm -rf build/eco_$*/src
	mkdir -p build/eco_$*/src
	cp -r rtl model tb designs build/eco_$*/src/
	for patch in $(ECO_$*_PATCHES); do \
	  echo "eco-sources-$*: $$patch"; \
	  patch -p1 -s -d build/eco_$*/src < $$patch || exit 1; \
	done

# Design files that name the patched copies, for sign-off and the own
# checks. ECO b names the partition's sources from ECO a's copy.
.PHONY: eco-designs-a eco-designs-b
eco-designs-a eco-designs-b: eco-designs-%: eco-sources-%
	python3 scripts/eco_designs.py eco_$*

eco-designs-b: eco-sources-a

# Every run of the patched bench on the patched RTL
eco-bench-a eco-bench-b: eco-bench-%: eco-sources-%
	cd build/eco_$*/src && verilator --binary --timing -j $(ECO_BENCH_JOBS) -Wno-fatal --top-module tb_nmp -Mdir ../bench \
	  tb/macros/*.v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  $$(python3 -c 'import json; d = json.load(open("designs/nmp_top.json")); print(" ".join(d["files"] + d["bench"]["files"]))') \
	  > ../bench.log 2>&1 || (tail -20 ../bench.log; exit 1)
	python3 -c 'import json; [print(line) for line in json.load(open("build/eco_$*/src/designs/nmp_top.json"))["bench"]["plusargs"]]' \
	  | awk '{ print NR, $$0 }' > build/eco_$*/runs.txt
	while read -r index args; do \
	  echo "build/eco_$*/bench/Vtb_nmp $$args +period_ns=0.952 > build/eco_$*/run_$$index.log 2>&1"; \
	done < build/eco_$*/runs.txt | xargs -P $(ECO_BENCH_JOBS) -I{} sh -c '{}'
	status=0; while read -r index args; do \
	  if grep -q "^BENCH PASS" build/eco_$*/run_$$index.log && ! grep -q "BENCH FAIL" build/eco_$*/run_$$index.log; then \
	    echo "eco-bench-$*: pass $$args"; \
	  else \
	    echo "eco-bench-$*: FAIL $$args"; tail -3 build/eco_$*/run_$$index.log; status=1; \
	  fi; \
	done < build/eco_$*/runs.txt; exit $$status
